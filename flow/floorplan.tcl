# area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# site of the rows
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
if {$site eq "NULL"} { error "no site $::env(PLACE_SITE) in the libraries" }
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# core for the target utilization inside a die of the given width over height;
# the die height h solves (ratio h - 2 margin) (h - 2 margin) = core area
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set ratio $::env(FLOORPLAN_DIE_RATIO)
set margin $::env(FLOORPLAN_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($ratio + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]

# a fixed outline replaces the derived one once the RTL is frozen
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  lassign $::env(FLOORPLAN_DIE) fixed_width die_height
  set ratio [expr {$fixed_width / $die_height}]
}

# whole rows and sites; the die keeps its ratio exactly and the spare width goes east
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($ratio * $die_height * $dbu) / double($dbu)}]
set sites [expr {int(($die_width - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_area [expr {$core_width * $core_height}]

# the flow makes the die, core and rows from these two once this script returns
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
