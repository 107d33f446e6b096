# flops on a clock net, through the buffers and inverters of its tree but not through a gate
proc tree_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^((CK)?(BUF|INV)|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $flops
}

# the input on a scan output's net that leads, through buffers and inverters, to the next
# scan input or to a scan_out port
proc leads_to_scan {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { return [expr {[[$term getMTerm] getName] eq "SI"}] }
  if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach port [[$out getNet] getBTerms] {
      if {[string match scan_out* [$port getName]]} { return 1 }
    }
    foreach next [[$out getNet] getITerms] {
      if {[$next isInputSignal] && [leads_to_scan $next]} { return 1 }
    }
  }
  return 0
}

proc scan_successor {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [leads_to_scan $term]} { lappend found $term }
  }
  if {[llength $found] != 1} { error "eco scan: [$net getName] leads to [llength $found] scan inputs" }
  return [lindex $found 0]
}

# each new flop takes the clock leaf and scan enable of the nearest release 1.0 flop under the
# same gate, and follows it in its chain
set inserted {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance inf
  foreach flop [tree_flops [[$inst findITerm CLK] getNet]] {
    if {![dict exists $base [$flop getName]]} continue
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} { error "eco scan: no release 1.0 flop shares the clock of [$inst getName]" }

  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "[$inst getName]_scan"] }
  set scan_net [[$nearest findITerm QN] getNet]
  set successor [scan_successor $scan_net]
  $successor disconnect
  $successor connect [$output getNet]
  [$inst findITerm SI] connect $scan_net
  dict set inserted [string map {\\ {}} [$nearest getName]] [string map {\\ {}} [$inst getName]]
  puts "eco scan: [$inst getName] follows [$nearest getName], [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
}

# chain description of release 1.0 with the new flops in their places
set channel [open $::env(SCAN_CHAINS_IN)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set chains {}
set header ""
set flops {}
foreach line [concat $lines [list "end"]] {
  if {[regexp {^chain } $line] || $line eq "end"} {
    if {$header ne ""} {
      regsub {length \d+} $header "length [llength $flops]" header
      lappend chains $header {*}[lmap flop $flops { string cat "  " $flop }]
    }
    set header $line
    set flops {}
  } else {
    set flop [string trim $line]
    lappend flops $flop
    if {[dict exists $inserted $flop]} { lappend flops [dict get $inserted $flop] }
  }
}
set channel [open $::env(SCAN_CHAINS_OUT) w]
puts $channel [join $chains \n]
close $channel
