foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set corner unknown
regexp {_(SS|TT|FF)_} $::env(LIB_FILES) -> corner

# instance power in W, by unescaped instance name
set power {}
if {[info exists ::env(POWER_FILE)] && $::env(POWER_FILE) ne ""} {
  set file [open $::env(POWER_FILE)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set power $name $total
  }
  close $file
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }

proc cell_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match ICG* $master_name]} {
    return [expr {$pin eq "CLK" ? "gate" : "other"}]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
    return buffer
  }
  if {[$master isBlock]} {
    return [expr {$pin eq "clk" ? "sink" : "other"}]
  }
  if {[get_property [get_pins [$inst getName]/$pin] is_clock]} {
    return sink
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {pin} { get_property $pin arrival_max_rise }

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {double([$wire getLength]) / $::dbu}
}

# sinks below a net, through buffers and inverters only
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [cell_kind $iterm] {
          buffer {
            set out [output_net [$iterm getInst]]
            if {$out ne "NULL"} { lappend next $out }
          }
          sink { lappend sinks [sta_pin $iterm] }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc spread {values} {
  if {![llength $values]} { return {- - -} }
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

proc shown {value format} {
  expr {$value eq "-" ? "-" : [format $format $value]}
}

puts "clock tree of $::env(ODB_FILE)"
puts "corner $corner, constraints $::env(SDC_FILE), parasitics $::env(SPEF_FILE)"
puts "power [expr {[dict size $power] ? $::env(POWER_FILE) : {-}}]"
puts "arrivals are rising-edge, propagated, late (max) with the constraints' derates, in ps"

foreach clock {core_clk axil_clk} {
  set root [[$block findBTerm $clock] getNet]

  # nets by level
  set level 0
  set current [list $root]
  set levels {}
  set gate_level {}
  while {[llength $current]} {
    set buffers 0
    set gates 0
    set sinks 0
    set others 0
    set length 0.0
    set capacitance 0.0
    set watts 0.0
    set powered 0
    set next {}
    foreach net $current {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { incr gates } else { incr buffers }
        if {[dict exists $power [plain [$inst getName]]]} {
          set watts [expr {$watts + [dict get $power [plain [$inst getName]]]}]
          incr powered
        }
      }
      set length [expr {$length + [wire_length $net]}]
      set sta_net [get_nets -of_objects [sta_pin [lindex [$net getITerms] 0]]]
      set capacitance [expr {$capacitance + [get_property $sta_net capacitance]}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [cell_kind $iterm]
        if {$kind eq "gate"} {
          dict set gate_level [$iterm getInst] $level
        }
        if {$kind in {buffer gate}} {
          set out [output_net [$iterm getInst]]
          if {$out ne "NULL"} { lappend next $out }
        } elseif {$kind eq "sink"} {
          incr sinks
        } else {
          incr others
        }
      }
    }
    lappend levels [list $level [llength $current] $buffers $gates $sinks $others $length $capacitance \
      [expr {$powered ? $watts * 1e6 : "-"}]]
    set current $next
    incr level
  }

  puts ""
  puts "$clock tree by level (buffers and gates drive the level's nets, power in uW)"
  puts [format "%5s %6s %8s %6s %6s %6s %10s %10s %9s" level nets buffers gates sinks other "wire um" "cap fF" power]
  set totals {0 0 0 0 0 0.0 0.0 0.0}
  foreach row $levels {
    lassign $row level nets buffers gates sinks others length capacitance watts
    puts [format "%5d %6d %8d %6d %6d %6d %10.1f %10.1f %9s" $level $nets $buffers $gates $sinks $others \
      $length $capacitance [shown $watts %.1f]]
    set totals [lmap total $totals value [lrange $row 1 end] { expr {$value eq "-" ? $total : $total + $value} }]
  }
  lassign $totals nets buffers gates sinks others length capacitance watts
  if {![dict size $power]} { set watts - }
  puts [format "%5s %6d %8d %6d %6d %6d %10.1f %10.1f %9s" total $nets $buffers $gates $sinks $others \
    $length $capacitance [shown $watts %.1f]]

  # gated branches
  puts ""
  puts "$clock gated branches (level of the net at CLK, insertion is the sink mean less the CLK arrival)"
  puts [format "%-32s %-32s %5s %6s %8s %8s %8s %8s %8s %9s" gate enable level sinks CLK GCLK \
    "sink min" mean max insertion]
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $gate_level]] {
    set enable_net [[$gate findITerm ENA] getNet]
    set enable -
    if {$enable_net ne "NULL"} {
      if {[set driver [$enable_net getFirstOutput]] ne "NULL"} {
        set enable [plain [[$driver getInst] getName]]
      } elseif {[llength [$enable_net getBTerms]]} {
        set enable "port [[lindex [$enable_net getBTerms] 0] getName]"
      }
    }
    set clock_arrival [arrival [sta_pin [$gate findITerm CLK]]]
    set gated_arrival [arrival [sta_pin [$gate findITerm GCLK]]]
    set sinks [branch_sinks [output_net $gate]]
    lassign [spread [lmap pin $sinks { arrival $pin }]] low mean high
    puts [format "%-32s %-32s %5d %6d %8.1f %8.1f %8s %8s %8s %9s" [plain [$gate getName]] $enable \
      [dict get $gate_level $gate] [llength $sinks] $clock_arrival $gated_arrival [shown $low %.1f] \
      [shown $mean %.1f] [shown $high %.1f] [expr {$mean eq "-" ? "-" : [format %.1f [expr {$mean - $clock_arrival}]]}]]
  }
  set sinks [branch_sinks $root]
  lassign [spread [lmap pin $sinks { arrival $pin }]] low mean high
  puts [format "%-32s %-32s %5s %6d %8s %8s %8s %8s %8s %9s" "(no gate)" - - [llength $sinks] - - \
    [shown $low %.1f] [shown $mean %.1f] [shown $high %.1f] -]
}
