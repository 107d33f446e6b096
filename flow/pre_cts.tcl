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

# The gates of consecutive pipeline stages sit on the register tree like any other sink, and the
# builder clusters them by place, so a register copied from one stage to the next would be
# launched and captured on branches that share only the upper levels. The gates of the copies
# (CLOCK_STAGE_GATES) are put behind one buffer of their own, and those copies share the tree
# down to that buffer.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[lsearch -exact $::env(CLOCK_STAGE_GATES) [file dirname $name]] >= 0} { lappend gates $inst }
}
if {[llength $gates] != [llength $::env(CLOCK_STAGE_GATES)]} {
  error "stage clocks: [llength $gates] of the [llength $::env(CLOCK_STAGE_GATES)] stage gates found"
}
set root [[[lindex $gates 0] findITerm CLK] getNet]
set net [odb::dbNet_create [ord::get_db_block] stage_clock]
$net setSigType CLOCK
set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] stage_clock_buffer]
set x 0
set y 0
foreach gate $gates {
  set term [$gate findITerm CLK]
  if {[$term getNet] ne $root} { error "stage clocks: [$gate getName] is not on [$root getName]" }
  $term disconnect
  $term connect $net
  lassign [$gate getLocation] gate_x gate_y
  incr x $gate_x
  incr y $gate_y
}
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $net
$buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
$buffer setPlacementStatus PLACED
detailed_placement
global_connect
puts "stage clocks: stage_clock_buffer over [llength $gates] gates"

# Stage clock order (flow/stage_order.tcl): the registers of each copy group get a clock latency,
# which the builder builds as skew below the stage buffer, the head latest and each later group
# earlier by a step. The stage gates keep the size that the builder gives them.
source flow/stage_order.tcl
::stage_order::ask_latencies
