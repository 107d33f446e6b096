set block [ord::get_db_block]
set db [ord::get_db]

# a rough placement to stitch by, where the cells have none yet
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# scan flops of each clock, traced from its port through buffers, inverters and clock gates
set domains {}
foreach clock $::env(SCAN_CLOCKS) {
  set nets [list [[$block findBTerm $clock] getNet]]
  set flops {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^((CK)?(BUF|INV)|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  dict set domains $clock $flops
}
set found 0
foreach clock [dict keys $domains] { incr found [llength [dict get $domains $clock]] }
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$found != $scan_flops} {
  error "scan stitch: $found of $scan_flops scan flops traced to $::env(SCAN_CLOCKS)"
}

# a chain runs south along the west half of its strip and back north along the east half,
# so that both ends lie near the north edge
proc chain_order {flops} {
  set places [lmap inst $flops { list $inst {*}[$inst getLocation] }]
  set places [lsort -integer -index 1 $places]
  set middle [expr {[llength $places] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $places 0 [expr {$middle - 1}]]]
  set east [lsort -integer -index 2 [lrange $places $middle end]]
  return [lmap place [concat $west $east] { lindex $place 0 }]
}

# flops of a clock in strips of equal count from west to east, one chain each
set chains {}
foreach clock $::env(SCAN_CLOCKS) count $::env(SCAN_CHAINS) {
  set flops [lmap inst [dict get $domains $clock] { list $inst {*}[$inst getLocation] }]
  set flops [lmap place [lsort -integer -index 1 $flops] { lindex $place 0 }]
  set total [llength $flops]
  if {$total < $count} { error "scan stitch: $total flops of $clock for $count chains" }
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend chains [list $clock [chain_order [lrange $flops $first $last]]]
  }
}

# the net of an output pin, made where the pin drives nothing
proc output_net {block inst pin} {
  set term [$inst findITerm $pin]
  if {[$term getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $term connect $net
  }
  return [$term getNet]
}

# the net behind the port buffer of an input; the port gets a buffer where the flow put none,
# since its ports were buffered while the scan inputs still read nothing
proc port_input_net {block port buffer_master} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads [$term getInst] }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# the net that the tie cell of an output drives, through the port buffer if there is one;
# the tie cell goes
proc tied_output_net {port} {
  set net [$port getNet]
  while {1} {
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { lappend drivers [$term getInst] }
    }
    if {[llength $drivers] != 1} { error "scan stitch: [$port getName] has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      return $net
    }
    if {![regexp {^BUF} $master]} { error "scan stitch: [$port getName] is driven by [$driver getName], not by a tie cell" }
    set net [[$driver findITerm A] getNet]
  }
}

# stitch: scan_in[i] to the first flop, each flop's QN to the next one's SI, the last QN to
# scan_out[i] through a buffer in place of the tie cell of the RTL
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_index 0
set report {}
set description {}
foreach chain $chains {
  lassign $chain clock flops
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: no scan_in or scan_out for chain $chain_index" }

  set net [port_input_net $block $scan_in $buffer_master]
  foreach inst $flops {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $net
    set net [output_net $block $inst QN]
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [tied_output_net $scan_out]
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  set input_buffer [$block findInst [string map {[ _ ] {}} [$scan_in getName]]_buffer]
  if {$input_buffer ne "NULL"} {
    $input_buffer setLocation {*}[[lindex $flops 0] getLocation]
    $input_buffer setPlacementStatus PLACED
  }

  lappend report [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain_index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  lappend description "chain $chain_index clock $clock in [$scan_in getName] out [$scan_out getName] length [llength $flops]"
  foreach inst $flops { lappend description "  [string map {\\ {}} [$inst getName]]" }
  incr chain_index
}
puts "scan stitch:\n[join $report \n]"

# chain description, shift order from scan_in to scan_out; each flop passes on QN, so the
# data inverts at every stage
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $description \n]
close $channel
