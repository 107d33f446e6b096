# clock wires estimated on M5, where the tree is routed, not at the platform's mixed value
set_wire_rc -clock -layer M5

# The builder would give the macros a tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off the macro gates for the build and put back in post_cts.tcl,
# so that each macro hangs behind its gate on the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "macro clocks: [$inst getName] has no connected clk pin"
  }
  lappend ::macro_clock_pins $term [$term getNet]
  $term disconnect
}
puts "macro clocks: [expr {[llength $::macro_clock_pins] / 2}] clock pins taken off for the tree build"
