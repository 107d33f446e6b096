# hook scripts run inside a proc, so what the procs below share is global
set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set block $::spare_block
set dbu $::spare_dbu
set core [$block getCoreArea]

# cluster mix in four lines, each line a row of its own with SPARE_LINE_STEP rows between lines
set ::spare_lines {
  {nand0 NAND2xp5 nand1 NAND2xp5 nor0 NOR2xp33 nor1 NOR2xp33 inv0 INVx2}
  {aoi AOI22xp5 tielo TIELOx1 oai OAI22xp5 and AND2x2}
  {or OR2x2 tiehi TIEHIx1 xnor XNOR2xp5 inv1 INVx2}
  {flop SDFHx1 buf0 BUFx4 buf1 BUFx4}
}
set ::spare_cell_gap [expr {round($::env(SPARE_CELL_GAP) * $dbu)}]
set ::spare_line_step $::env(SPARE_LINE_STEP)

# inputs of AND-like cells go high, all others low, so that each tie drives about half the pins
set ::spare_high_kinds {nand0 nand1 aoi and}

# rows by lower edge, each as {x_min x_max site_width orient}
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_rows]]
set row_height [expr {[lindex $::spare_row_ys 1] - [lindex $::spare_row_ys 0]}]
set ::spare_row_height $row_height

# spans already held in each row: fixed cells (taps, end caps, placed gates) and spares
set ::spare_taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
  }
}

proc row_at {y x_min x_max} {
  if {![dict exists $::spare_rows $y]} { return {} }
  foreach row [dict get $::spare_rows $y] {
    if {[lindex $row 0] <= $x_min && [lindex $row 1] >= $x_max} { return $row }
  }
  return {}
}

proc span_free {y x_min x_max} {
  if {![dict exists $::spare_taken $y]} { return 1 }
  foreach span [dict get $::spare_taken $y] {
    if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} { return 0 }
  }
  return 1
}

# cell places of a cluster centred near (x, y), or {} where the cluster does not fit there; every
# line is centred on x and snapped to its row's sites
proc cluster_places {x y} {
  set height [expr {(($::spare_line_step * ([llength $::spare_lines] - 1)) + 1) * $::spare_row_height}]
  set index [lsearch -sorted -integer -bisect $::spare_row_ys [expr {$y - $height / 2}]]
  if {$index < 0 || $index + $::spare_line_step * ([llength $::spare_lines] - 1) >= [llength $::spare_row_ys]} { return {} }
  set places {}
  foreach line $::spare_lines {
    set row_y [lindex $::spare_row_ys $index]
    set width [expr {-$::spare_cell_gap}]
    foreach {kind master} $line {
      incr width [expr {[[$::spare_db findMaster ${master}_ASAP7_75t_L] getWidth] + $::spare_cell_gap}]
    }
    set row [row_at $row_y [expr {$x - $width / 2}] [expr {$x + $width / 2}]]
    if {$row eq {}} { return {} }
    lassign $row row_min row_max site orient
    set cursor [expr {$row_min + round(double($x - $width / 2 - $row_min) / $site) * $site}]
    if {$cursor < $row_min || $cursor + $width > $row_max} { return {} }
    if {![span_free $row_y $cursor [expr {$cursor + $width}]]} { return {} }
    foreach {kind master} $line {
      lappend places $kind $master $cursor $row_y $orient
      incr cursor [expr {[[$::spare_db findMaster ${master}_ASAP7_75t_L] getWidth] + $::spare_cell_gap}]
    }
    incr index $::spare_line_step
  }
  return $places
}

# offsets from a target, nearest first, on a grid of a site row and half a micron
set offsets {}
set reach [expr {round($::env(SPARE_MOVE) * $dbu)}]
set step_x [expr {$dbu / 2}]
for {set dy [expr {-($reach / $row_height) * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
  for {set dx [expr {-($reach / $step_x) * $step_x}]} {$dx <= $reach} {incr dx $step_x} {
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $reach} { lappend offsets [list $distance $dx $dy] }
  }
}
set ::spare_offsets [lsort -real -index 0 $offsets]

set ::spare_clock_net [[$block findBTerm core_clk] getNet]
if {$::spare_clock_net eq "NULL"} { error "spare cells: port core_clk has no net" }

proc place_cluster {name x y} {
  foreach offset $::spare_offsets {
    lassign $offset distance dx dy
    set places [cluster_places [expr {$x + $dx}] [expr {$y + $dy}]]
    if {$places ne {}} break
  }
  if {$places eq {}} { return 0 }

  set low [odb::dbNet_create $::spare_block ${name}_lo]
  set high [odb::dbNet_create $::spare_block ${name}_hi]
  foreach {kind master cell_x cell_y orient} $places {
    set inst [odb::dbInst_create $::spare_block [$::spare_db findMaster ${master}_ASAP7_75t_L] ${name}_$kind]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict lappend ::spare_taken $cell_y [list [$box xMin] [$box xMax]]
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set pin [[$term getMTerm] getName]
      if {$kind eq "tielo" && $pin eq "L"} {
        $term connect $low
      } elseif {$kind eq "tiehi" && $pin eq "H"} {
        $term connect $high
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        $term connect $::spare_clock_net
      } elseif {[$term isInputSignal]} {
        $term connect [expr {$kind in $::spare_high_kinds ? $high : $low}]
      }
    }
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "spare cells: %-14s at (%.2f, %.2f) um, %.2f um from its point" $name \
    [expr {double($x + $dx) / $::spare_dbu}] [expr {double($y + $dy) / $::spare_dbu}] [expr {double($distance) / $::spare_dbu}]]
  return 1
}

# lattice over the core, from an origin that puts one row just south of the macro row and one
# column near the east edge; points with no room within SPARE_MOVE are skipped
lassign $::env(SPARE_ORIGIN) origin_x origin_y
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set clusters 0
set skipped {}
set row 0
for {set y [expr {[$core yMin] + round($origin_y * $dbu)}]} {$y < [$core yMax]} {incr y $pitch} {
  set column 0
  for {set x [expr {[$core xMin] + round($origin_x * $dbu)}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[place_cluster spare_r${row}c${column} $x $y]} {
      incr clusters
    } else {
      lappend skipped r${row}c${column}
    }
    incr column
  }
  incr row
}
puts "spare cells: [llength $skipped] lattice points skipped: $skipped"

# a macro channel that holds rows gets a cluster at mid-depth
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] $inst] }
}
set macros [lmap entry [lsort -integer -index 0 $macros] { lindex $entry 1 }]
set channels 0
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  if {[$left_box yMin] != [$right_box yMin] || [$right_box xMin] <= [$left_box xMax]} continue
  set occupied 0
  foreach y $::spare_row_ys {
    if {$y < [$left_box yMin] || $y >= [$left_box yMax]} continue
    foreach span [dict get $::spare_rows $y] {
      if {[lindex $span 0] < [$right_box xMin] && [lindex $span 1] > [$left_box xMax]} { set occupied 1 }
    }
  }
  if {!$occupied} continue
  set x [expr {([$left_box xMax] + [$right_box xMin]) / 2}]
  set y [expr {([$left_box yMin] + [$left_box yMax]) / 2}]
  if {![place_cluster spare_ch$channels $x $y]} { error "spare cells: no room in the channel east of [$left getName]" }
  incr channels
  incr clusters
}
puts "spare cells: $channels macro channels hold rows"

# one cluster beside each unit named in SPARE_UNITS (cluster:prefix,prefix), at the centre of its
# named cells as global placement left them
foreach entry $::env(SPARE_UNITS) {
  lassign [split $entry :] unit prefixes
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix [split $prefixes ,] {
      if {[string match $prefix/* $name]} {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
        break
      }
    }
  }
  if {!$count} { error "spare cells: no placed cell under $prefixes" }
  if {![place_cluster spare_$unit [expr {$sum_x / $count}] [expr {$sum_y / $count}]]} {
    error "spare cells: no room near the centre of $prefixes"
  }
  incr clusters
}

global_connect
puts "spare cells: $clusters clusters, [expr {$clusters * [llength [concat {*}$::spare_lines]] / 2}] cells"
