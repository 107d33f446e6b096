# Stage clock order: the copy groups of CLOCK_STAGE_GROUPS (gates joined by '+' share a group, in
# pipeline order), the registers behind each group's gates, their clock arrivals at each corner and
# the hold slack of the copies from each group to the next. Sourced in a session whose clocks are
# propagated, with the corners slow and fast loaded, after the sign-off's clock arrival helper.

namespace eval ::stage_order {}

# {group {gate ...}} in pipeline order
proc ::stage_order::groups {} {
  set groups {}
  set index 0
  foreach group $::env(CLOCK_STAGE_GROUPS) {
    set name [lindex [split [lindex [split $group +] 0] /] end]
    regsub {^u_gate_} $name {} name
    dict set groups $name [split $group +]
  }
  return $groups
}

# register clock pins behind a gate, through the buffers and inverters of its subtree
proc ::stage_order::registers {gate} {
  set inst [[ord::get_db_block] findInst $gate/u_icg]
  if {$inst eq "NULL"} {
    set inst ""
    foreach candidate [[ord::get_db_block] getInsts] {
      set name [string map {\\ ""} [$candidate getName]]
      if {[string match ICG* [[$candidate getMaster] getName]] && [file dirname $name] eq $gate} {
        set inst $candidate
        break
      }
    }
    if {$inst eq ""} { error "stage order: no clock gate cell for $gate" }
  }
  set pins {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set cell [$term getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$cell findITerm Y] getNet]
        } elseif {[regexp {^(DFF|SDF)} $master] && [[$term getMTerm] getName] eq "CLK"} {
          lappend pins [get_pins -of_objects [get_cells [$cell getName]] -filter "name == CLK"]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# midway arrivals of core_clk at these pins at one corner, in ps, from the sign-off helper's table
proc ::stage_order::arrivals {sinks pins corner} {
  lmap pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $sinks $corner $name]} { error "stage order: no $corner arrival at $name" }
    dict get $sinks $corner $name
  }
}

# planned latency at SS of the group with this index, in ps below the head's base: the sum of the
# steps (STAGE_CLOCK_STEPS, one for each copy from the group ahead) up to it
proc ::stage_order::planned {index} {
  set steps $::env(STAGE_CLOCK_STEPS)
  if {[llength $steps] != [llength $::env(CLOCK_STAGE_GROUPS)] - 1} {
    error "stage order: [llength $steps] steps for [llength $::env(CLOCK_STAGE_GROUPS)] groups"
  }
  expr {$index ? [tcl::mathop::+ {*}[lrange $steps 0 [expr {$index - 1}]]] : 0}
}

proc ::stage_order::mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# hold slack at FF of the paths from one group's registers into the next one's, one per end
proc ::stage_order::copy_slacks {launch capture} {
  set data [lmap pin $capture { get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && name != CLK && name != SE" }]
  set paths [find_timing_paths -path_delay min -corner fast -from $launch -to [concat {*}$data] \
    -group_path_count 100000 -endpoint_path_count 1]
  return [lmap path $paths { get_property $path slack }]
}

# The report: each group's registers and arrivals, its plan at SS (the steps of STAGE_CLOCK_STEPS
# after the head; a group may stand earlier than its plan, never later), and each copy's worst FF
# hold slack and the ends under the hold margin (ps). Returns the number of groups later than plan.
proc ::stage_order::report {file margin} {
  set groups [::stage_order::groups]
  set out [open $file w]
  # {corner {pin name ps}} of every rising-edge register, midway between early and late
  set sinks {}
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    dict for {pin time} $pins { dict set sinks $corner [get_full_name $pin] $time }
  }
  foreach corner {slow fast} {
    if {![dict exists $sinks $corner]} { error "stage order: core_clk has no propagated arrivals at $corner" }
    set register_mean($corner) [::stage_order::mean [dict values [dict get $sinks $corner]]]
  }
  puts $out "stage clock order: mean midway arrival of core_clk, in ps, at SS and FF"
  puts $out [format "all registers: %d, SS %.1f, FF %.1f" [dict size [dict get $sinks slow]] $register_mean(slow) $register_mean(fast)]
  puts $out [format "%-8s %6s %8s %8s %8s %8s %8s %8s %8s" group regs "SS mean" "SS min" "SS max" "SS plan" "SS over" "FF mean" "FF min"]
  set late 0
  set index 0
  dict for {name gates} $groups {
    set pins {}
    foreach gate $gates { lappend pins {*}[::stage_order::registers $gate] }
    if {![llength $pins]} { error "stage order: no registers behind $gates" }
    dict set members $name $pins
    set slow [::stage_order::arrivals $sinks $pins slow]
    set fast [::stage_order::arrivals $sinks $pins fast]
    set mean(slow,$name) [::stage_order::mean $slow]
    set mean(fast,$name) [::stage_order::mean $fast]
    if {$index == 0} { set head $mean(slow,$name) }
    set planned [expr {$head - [::stage_order::planned $index]}]
    set over [expr {$mean(slow,$name) - $planned}]
    if {$over > 0.05} { incr late }
    puts $out [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %+8.1f %8.1f %8.1f" $name [llength $pins] $mean(slow,$name) \
      [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] $planned $over $mean(fast,$name) [tcl::mathfunc::min {*}$fast]]
    incr index
  }
  puts $out [format "head after the register mean: SS %+.1f ps, FF %+.1f ps" \
    [expr {$head - $register_mean(slow)}] [expr {$mean(fast,[lindex [dict keys $groups] 0]) - $register_mean(fast)}]]
  puts $out ""
  puts $out [format "%-18s %8s %8s %8s %8s %10s" copy ends "FF worst" "under" "FF step" "SS step"]
  set names [dict keys $groups]
  set under_total 0
  for {set i 0} {$i + 1 < [llength $names]} {incr i} {
    set from [lindex $names $i]
    set to [lindex $names [expr {$i + 1}]]
    set slacks [::stage_order::copy_slacks [dict get $members $from] [dict get $members $to]]
    if {![llength $slacks]} { error "stage order: no path from $from to $to" }
    set under 0
    foreach slack $slacks { if {$slack < $margin} { incr under } }
    incr under_total $under
    puts $out [format "%-18s %8d %8.2f %8d %8.1f %10.1f" "$from to $to" [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
      $under [expr {$mean(fast,$from) - $mean(fast,$to)}] [expr {$mean(slow,$from) - $mean(slow,$to)}]]
  }
  puts $out [format "copy ends under the %.1f ps hold margin at FF: %d" $margin $under_total]
  puts $out [format "groups later than their plan at SS: %d" $late]
  close $out
  return $late
}

# clock gate cells of one group's gates
proc ::stage_order::gate_cells {gates} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $gates [file dirname [string map {\\ ""} [$inst getName]]]] >= 0} { lappend cells $inst }
  }
  if {[llength $cells] != [llength $gates]} { error "stage order: [llength $cells] clock gate cells for $gates" }
  return $cells
}

# The latencies that the tree builder is asked to build as skew (clock_tree_synthesis
# -latency_as_skew takes them off again): the head at STAGE_CLOCK_HEAD ps, each later group its
# steps (STAGE_CLOCK_STEPS) before 0, and every other core_clk register at STAGE_CLOCK_OTHERS ps.
proc ::stage_order::ask_latencies {} {
  set grouped {}
  set index 0
  dict for {name gates} [::stage_order::groups] {
    set pins {}
    foreach gate $gates { lappend pins {*}[::stage_order::registers $gate] }
    foreach pin $pins { dict set grouped [get_full_name $pin] 1 }
    set_clock_latency [expr {$index ? -[::stage_order::planned $index] : $::env(STAGE_CLOCK_HEAD)}] $pins
    incr index
  }
  set others {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    if {![dict exists $grouped [get_full_name $pin]]} { lappend others $pin }
  }
  set_clock_latency $::env(STAGE_CLOCK_OTHERS) $others
  puts [format "stage clocks: %d groups asked %s ps apart at SS, the head %s ps more, %d other registers at %s ps" $index \
    [join $::env(STAGE_CLOCK_STEPS) /] $::env(STAGE_CLOCK_HEAD) [llength $others] $::env(STAGE_CLOCK_OTHERS)]
}

# The stage buffer, the tree between it and the stage gates, the gates and their subtrees are held,
# so that no later repair clones, resizes or moves them. Returns the count of cells held.
proc ::stage_order::hold {} {
  set block [ord::get_db_block]
  set buffer [$block findInst stage_clock_buffer]
  if {$buffer eq "NULL"} { error "stage order: no stage_clock_buffer" }
  set held [list $buffer]
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      $net setDoNotTouch 1
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set cell [$term getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend held $cell
          lappend next [[$cell findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
          lappend held $cell
          lappend next [[$cell findITerm GCLK] getNet]
        }
      }
    }
    set nets $next
  }
  foreach cell $held { $cell setDoNotTouch 1 }
  puts "stage clocks: [llength $held] cells of the stage trees held"
  return [llength $held]
}
