foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# buffer levels from the core_clk port to each register, clock gates passed through
set block [ord::get_db_block]
set depths {}
set buffers 0
set frontier [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net depth
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend next [list [$out getNet] [expr {$depth + 1}]] }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} { lappend next [list [$out getNet] $depth] }
      } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
        dict incr depths $depth
      }
    }
  }
  set frontier $next
}
puts "tree: $buffers buffers under core_clk"
puts "depth: [lsort -integer -stride 2 -index 0 $depths]"

# register clock arrival at SS, midway between early and late as the sign-off counts it
set late {}
set early {}
set spare_late {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set arrival [get_property $pin arrival_max_rise]
  lappend late $arrival
  lappend early [get_property $pin arrival_min_rise]
  if {[string match spare_* [get_full_name $pin]]} { lappend spare_late $arrival }
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
puts [format "arrival: %d registers, late mean %.1f ps (%.1f to %.1f), early mean %.1f ps, midway %.1f ps" \
  [llength $late] [mean $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [mean $early] \
  [expr {([mean $late] + [mean $early]) / 2}]]
if {[llength $spare_late]} {
  puts [format "spare flops: %d, late mean %.1f ps" [llength $spare_late] [mean $spare_late]]
}
