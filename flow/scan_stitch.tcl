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

# scan flops of each clock, traced from its port through buffers, inverters and clock gates and
# grouped by the gate above them; flops under no gate form a group named after the clock
set domains {}
set found 0
foreach clock $::env(SCAN_CLOCKS) {
  set nets [list [[$block findBTerm $clock] getNet] $clock]
  set groups {}
  while {[llength $nets]} {
    set nets [lassign $nets net owner]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "CLK"} {
        dict lappend groups $owner $inst
        incr found
      } elseif {[regexp {^((CK)?(BUF|INV)|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] $owner }
        }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet] [$inst getName]
      }
    }
  }
  dict set domains $clock $groups
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$found != $scan_flops} {
  error "scan stitch: $found of $scan_flops scan flops traced to $::env(SCAN_CLOCKS)"
}

# path through flops from the one nearest (x, y): the box is halved across its longer side, the
# half that holds that flop goes first, and the last few flops are taken nearest first
proc halving_path {places x y} {
  if {[llength $places] <= 8} {
    set order {}
    while {[llength $places]} {
      set nearest [nearest_place $places $x $y]
      lappend order [lindex $places $nearest]
      lassign [lindex $places $nearest] - x y
      set places [lreplace $places $nearest $nearest]
    }
    return $order
  }
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set places [lsort -integer -index [expr {$width > $height ? 1 : 2}] $places]
  set half [expr {[llength $places] / 2}]
  set first [lrange $places 0 [expr {$half - 1}]]
  set second [lrange $places $half end]
  if {[nearest_place $places $x $y] >= $half} {
    lassign [list $second $first] first second
  }
  set order [halving_path $first $x $y]
  lassign [lindex $order end] - x y
  return [concat $order [halving_path $second $x $y]]
}

proc nearest_place {places x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach place $places {
    set distance [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# two-opt moves within a window of 20 flops, both ends kept
proc untangle {order} {
  set count [llength $order]
  set xs [lmap place $order { lindex $place 1 }]
  set ys [lmap place $order { lindex $place 2 }]
  for {set round 0} {$round < 2} {incr round} {
    for {set i 0} {$i < $count - 3} {incr i} {
      set next [expr {$i + 1}]
      for {set j [expr {$i + 2}]} {$j < min($count - 1, $i + 20)} {incr j} {
        set after [expr {$j + 1}]
        set now [expr {abs([lindex $xs $i] - [lindex $xs $next]) + abs([lindex $ys $i] - [lindex $ys $next])
                       + abs([lindex $xs $j] - [lindex $xs $after]) + abs([lindex $ys $j] - [lindex $ys $after])}]
        set swapped [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j])
                           + abs([lindex $xs $next] - [lindex $xs $after]) + abs([lindex $ys $next] - [lindex $ys $after])}]
        if {$swapped < $now} {
          set order [lreplace $order $next $j {*}[lreverse [lrange $order $next $j]]]
          set xs [lreplace $xs $next $j {*}[lreverse [lrange $xs $next $j]]]
          set ys [lreplace $ys $next $j {*}[lreverse [lrange $ys $next $j]]]
        }
      }
    }
  }
  return $order
}

# path through a group from its northernmost flop, or reversed to end there
proc group_path {places direction} {
  set north [lindex [lsort -integer -decreasing -index 2 $places] 0]
  set order [untangle [halving_path $places [lindex $north 1] [lindex $north 2]]]
  return [expr {$direction eq "south" ? $order : [lreverse $order]}]
}

proc mean_x {places} {
  return [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places])}]
}

proc top_y {places} {
  return [tcl::mathfunc::max {*}[lmap place $places { lindex $place 2 }]]
}

# planned clock latency of a gate group at SS (flow/stage_order.tcl): the stage clock groups in
# pipeline order from the head on, every other group at STAGE_CLOCK_OTHERS
proc planned_latency {owner} {
  set gate [file dirname [string map {\\ ""} $owner]]
  set index 0
  foreach group $::env(CLOCK_STAGE_GROUPS) {
    if {[lsearch -exact [split $group +] $gate] >= 0} {
      return [expr {$index ? -[tcl::mathop::+ {*}[lrange $::env(STAGE_CLOCK_STEPS) 0 [expr {$index - 1}]]] : $::env(STAGE_CLOCK_HEAD)}]
    }
    incr index
  }
  return $::env(STAGE_CLOCK_OTHERS)
}

# A chain whose groups have different planned latencies runs through them from the latest to the
# earliest, so that no link between groups is launched earlier than it is captured; each group is
# entered at its flop nearest the chain's end so far, the first from its northernmost flop, and the
# last leaves from its northernmost flop. The scan ports lie on the north edge, so that order is
# taken only where the first and the last group reach the chain's northern fifth; elsewhere the
# chain keeps chain_order below. Returns an empty list where the order does not fit.
proc planned_order {segments} {
  set ranked [lsort -real -decreasing -index 0 [lmap segment $segments {
    list [planned_latency [lindex $segment 0 3]] [mean_x $segment] $segment }]]
  set heights [lsort -integer [lmap place [concat {*}$segments] { lindex $place 2 }]]
  set north [lindex $heights [expr {int(0.8 * ([llength $heights] - 1))}]]
  if {[top_y [lindex $ranked 0 2]] < $north || [top_y [lindex $ranked end 2]] < $north} { return {} }
  set order [group_path [lindex $ranked 0 2] south]
  foreach item [lrange $ranked 1 end-1] {
    lassign [lrange [lindex $order end] 1 2] x y
    lappend order {*}[untangle [halving_path [lindex $item 2] $x $y]]
  }
  lappend order {*}[group_path [lindex $ranked end 2] north]
  return [lmap place $order { lindex $place 0 }]
}

# A chain runs south through its first part and back north through its last, so that both ends
# lie among its northernmost flops. Those parts are the two groups that reach that far north;
# where only one does, its west and east halves serve, at the cost of one more crossing.
proc chain_order {segments} {
  set heights [lsort -integer [lmap place [concat {*}$segments] { lindex $place 2 }]]
  set north [lindex $heights [expr {int(0.8 * ([llength $heights] - 1))}]]
  set reaching {}
  foreach segment $segments {
    if {[top_y $segment] >= $north} { lappend reaching [list [top_y $segment] $segment] }
  }
  set middle {}
  if {[llength $segments] > 1 && [llength $reaching] > 1} {
    set ends [lmap item [lrange [lsort -integer -decreasing -index 0 $reaching] 0 1] { lindex $item 1 }]
    lassign [lsort -real -index 0 [lmap segment $ends { list [mean_x $segment] $segment }]] first last
    set first [lindex $first 1]
    set last [lindex $last 1]
    foreach segment $segments {
      if {$segment ne $first && $segment ne $last} { lappend middle [list [mean_x $segment] $segment] }
    }
  } else {
    set largest {}
    foreach item $reaching {
      if {[llength [lindex $item 1]] > [llength $largest]} { set largest [lindex $item 1] }
    }
    set places [lsort -integer -index 1 $largest]
    set half [expr {[llength $places] / 2}]
    set first [lrange $places 0 [expr {$half - 1}]]
    set last [lrange $places $half end]
    foreach segment $segments {
      if {$segment ne $largest} { lappend middle [list [mean_x $segment] $segment] }
    }
  }

  # middle groups west to east, each entered at its flop nearest the chain's end so far
  set order [group_path $first south]
  foreach item [lsort -real -index 0 $middle] {
    set segment [lindex $item 1]
    lassign [lrange [lindex $order end] 1 2] x y
    lappend order {*}[untangle [halving_path $segment $x $y]]
  }
  lappend order {*}[group_path $last north]
  return [lmap place $order { lindex $place 0 }]
}

# The gate groups of a clock, west to east by their mean x and each west to east inside, are cut
# into chains of equal count. A chain then holds whole groups and at most one part of a group at
# each end, so the chains together cross between gates no more often than there are group borders.
# Where the count does not divide, the eastern chains are the short ones, so that a flop added by
# a metal revision near the register port joins a chain that keeps the lengths within one.
set chains {}
set owner_of {}
set planned_chains 0
foreach clock $::env(SCAN_CLOCKS) count $::env(SCAN_CHAINS) {
  set groups {}
  dict for {owner flops} [dict get $domains $clock] {
    set places [lmap inst $flops { list $inst {*}[$inst getLocation] $owner }]
    lappend groups [list [mean_x $places] [lsort -integer -index 1 $places]]
    foreach inst $flops { dict set owner_of $inst $owner }
  }
  set sequence [concat {*}[lmap group [lsort -real -index 0 $groups] { lindex $group 1 }]]
  set total [llength $sequence]
  if {$total < $count} { error "scan stitch: $total flops of $clock for $count chains" }
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($index * $total + $count - 1) / $count}]
    set last [expr {(($index + 1) * $total + $count - 1) / $count - 1}]
    set segments {}
    set segment {}
    foreach place [lrange $sequence $first $last] {
      if {[llength $segment] && [lindex $place 3] ne [lindex $segment 0 3]} {
        lappend segments $segment
        set segment {}
      }
      lappend segment $place
    }
    lappend segments $segment
    set latencies [lsort -unique [lmap segment $segments { planned_latency [lindex $segment 0 3] }]]
    set order [expr {[llength $latencies] > 1 ? [planned_order $segments] : {}}]
    if {![llength $order]} { set order [chain_order $segments] } else { incr planned_chains }
    lappend chains [list $clock $order]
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
set all_crossings 0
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

  set crossings 0
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    if {[dict get $owner_of $previous] ne [dict get $owner_of $inst]} { incr crossings }
  }
  incr all_crossings $crossings
  lappend report [format "chain %2d  %-8s %5d flops  %2d gate crossings  first %s  last %s" $chain_index $clock \
    [llength $flops] $crossings [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  lappend description "chain $chain_index clock $clock in [$scan_in getName] out [$scan_out getName] length [llength $flops]"
  foreach inst $flops { lappend description "  [string map {\\ {}} [$inst getName]]" }
  incr chain_index
}
puts "scan stitch:\n[join $report \n]"
puts "scan stitch: $all_crossings links between flops of different clock gates, $planned_chains chains in planned clock order"

# chain description, shift order from scan_in to scan_out; each flop passes on QN, so the
# data inverts at every stage
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $description \n]
close $channel
