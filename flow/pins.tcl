set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner_space [expr {round(2.0 * $dbu)}]

# the bits of a bus by index, or a single port
proc port_bits {block name} {
  set found {}
  foreach term [$block getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      lappend found [list 0 $term_name]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $term_name -> base index] && $base eq $name} {
      lappend found [list $index $term_name]
    }
  }
  if {![llength $found]} { error "pins: no port $name" }
  return [lmap bit [lsort -integer -index 0 $found] { lindex $bit 1 }]
}

# stream ports from north to south: side band first, then each byte lane with its keep bit
proc stream_order {block prefix} {
  set order {}
  foreach name {tuser tvalid tready tlast} { lappend order {*}[port_bits $block ${prefix}_$name] }
  set data [port_bits $block ${prefix}_tdata]
  set keep [port_bits $block ${prefix}_tkeep]
  for {set lane 0} {$lane < [llength $keep]} {incr lane} {
    lappend order [lindex $keep $lane] {*}[lrange $data [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  }
  return $order
}

# evenly spread pins over a stretch of edge, each on its own track of the layer
proc spread {block layer axis low high names} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach track [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
    if {$track >= $low && $track <= $high} { lappend tracks $track }
  }
  set count [llength $names]
  if {$count > [llength $tracks] / 2} { error "pins: [llength $tracks] tracks of $layer for $count pins" }
  set places {}
  set taken -1
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set slot [expr {$count > 1 ? round($index * ([llength $tracks] - 1.0) / ($count - 1)) : [llength $tracks] / 2}]
    set slot [expr {max($slot, $taken + 2)}]
    if {$slot >= [llength $tracks]} { error "pins: $layer runs out of tracks at $name" }
    lappend places $name [lindex $tracks $slot]
    set taken $slot
  }
  return $places
}

# a pin four widths long reaches in from the die edge
proc place_at {block name layer x y dbu} {
  set die [$block getDieArea]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set length [expr {4 * $width}]
  if {$x == [$die xMin]} { set x [expr {$x + $length / 2}]; set size [list $length $width] }
  if {$x == [$die xMax]} { set x [expr {$x - $length / 2}]; set size [list $length $width] }
  if {$y == [$die yMax]} { set y [expr {$y - $length / 2}]; set size [list $width $length] }
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [lmap value $size { expr {double($value) / $dbu} }]
}

# packet in on the west edge, packet out on the east edge, both on M4
set low [expr {[$die yMin] + $corner_space}]
set high [expr {[$die yMax] - $corner_space}]
foreach {prefix x} [list s_axis [$die xMin] m_axis [$die xMax]] {
  set names [lreverse [stream_order $block $prefix]]
  foreach {name y} [spread $block M4 y $low $high $names] { place_at $block $name M4 $x $y $dbu }
}

# clocks at the middle of the north edge, on M5
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_stretch [expr {round(1.0 * $dbu)}]
foreach {name x} [spread $block M5 x [expr {$middle - $clock_stretch}] [expr {$middle + $clock_stretch}] {core_clk axil_clk}] {
  place_at $block $name M5 $x [$die yMax] $dbu
}

# resets, register port and scan on the north edge east of the macro row, on M5
set row_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set row_east [expr {max($row_east, [[$inst getBBox] xMax])}] }
}
set north {}
foreach name {core_rst_n axil_rst_n s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb
              s_axil_wvalid s_axil_wready s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arvalid
              s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready scan_en scan_in scan_out} {
  lappend north {*}[port_bits $block $name]
}
set west_end [expr {$row_east + round(4.0 * $dbu)}]
if {[info exists ::env(NORTH_PINS_WEST)]} { set west_end [expr {[$die xMin] + round($::env(NORTH_PINS_WEST) * $dbu)}] }
foreach {name x} [spread $block M5 x $west_end [expr {[$die xMax] - $corner_space}] $north] {
  place_at $block $name M5 $x [$die yMax] $dbu
}

# every port has its place
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "pins: [$term getName] has no place"
  }
}
