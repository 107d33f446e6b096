read_db $::env(ODB_FILE)

# taps and other cells without logic stay out of the netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {WELLTAP|ENDCAP|SPACER|ANTENNA} [$master getType]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# the scan outputs are tied low in the RTL, so the compared copy goes without them
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} { odb::dbBTerm_destroy $term }
}
write_verilog -remove_cells $physical $::env(COMPARED_NETLIST)
