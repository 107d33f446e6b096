set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros, and the clock gate that drives each one's clock pin
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halo [[lindex $macros 0] getHalo]
if {$halo eq "NULL"} { error "macro gates: [[lindex $macros 0] getName] has no halo" }
set halo_x [$halo xMin]
set halo_y [$halo yMin]
set gates {}
foreach macro $macros {
  set found {}
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend found [list [$driver getInst] $term]
      }
    }
  }
  if {[llength $found] != 1} { error "macro gates: [$macro getName] has [llength $found] clock gates" }
  lappend gates [list $macro {*}[lindex $found 0]]
}

# cells already placed (taps and end caps), by row
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# A pin that faces open rows is reached from beside it. A pin in a channel is reached from
# the channel mouth below the row, since the channel keeps no rows.
proc gate_target {block macro term halo_x halo_y} {
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && [$box yMax] >= $y && [$box xMin] <= $x + 2 * $halo_x && [$box xMax] >= $x - 2 * $halo_x} {
      return [list $x $y]
    }
  }
  return [list $x [expr {[[$macro getBBox] yMin] - $halo_y}]]
}

# the free site nearest to the target, in any row
proc nearest_site {block width height target_x target_y taken_var} {
  upvar $taken_var taken
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set distance_y [expr {abs($row_y + $height / 2 - $target_y)}]
    if {$distance_y >= $best_distance} continue
    set step [$row getSpacing]
    set origin [$row_box xMin]
    set last [expr {([$row_box xMax] - $width - $origin) / $step}]
    if {$last < 0} continue
    set start [expr {max(0, min($last, round(double($target_x - $width / 2 - $origin) / $step)))}]
    set occupied [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    foreach direction {1 -1} {
      for {set site [expr {$direction > 0 ? $start : $start - 1}]} {$site >= 0 && $site <= $last} {incr site $direction} {
        set x [expr {$origin + $site * $step}]
        set distance [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
        if {$distance >= $best_distance} break
        set free 1
        foreach span $occupied {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
        }
        if {$free} {
          set best [list $x $row_y [$row getOrient]]
          set best_distance $distance
          break
        }
      }
    }
  }
  if {![llength $best]} { error "macro gates: no free site" }
  return $best
}

# each gate is fixed next to its macro's clock pin, so that neither the placer nor the
# legalizer carries it and its enable logic over the macro row
foreach gate $gates {
  lassign $gate macro inst term
  lassign [gate_target $block $macro $term $halo_x $halo_y] target_x target_y
  set master [$inst getMaster]
  lassign [nearest_site $block [$master getWidth] [$master getHeight] $target_x $target_y taken] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
  puts [format "macro gates: %s at %.3f %.3f for %s" [string map {\\ {}} [$inst getName]] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [string map {\\ {}} [$macro getName]]]
}

