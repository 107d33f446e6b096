foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set base {}
set channel [open $::env(BASE_CELLS)]
while {[gets $channel line] >= 0} { dict set base [lindex $line 0] 1 }
close $channel

# wires of the nets that the edit changed and of every net on a new cell go
set nets {}
set channel [open $::env(ECO_NETS)]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set nets $net 1 }
}
close $channel
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { dict set nets [$term getNet] 1 }
  }
}
set destroyed 0
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco route: [dict size $nets] nets to route, $destroyed of them lost their wires here"

detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
write_db $::env(OUTPUT_ODB)
