set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan swap: scan_en drives nothing" }

# each flop becomes the scan flop of the same size, edge and threshold; its scan input
# follows its data input until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $name -> edge size suffix]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} { error "scan swap: [$inst getName] is a $name, which has no scan twin" }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_$suffix]
  if {$scan_master eq "NULL"} { error "scan swap: no SDF${edge}x${size}_$suffix for [$inst getName]" }

  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$term getMTerm] getName] [$term getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $connections D]
  incr swapped
}
puts "scan swap: $swapped flops now scan flops"
