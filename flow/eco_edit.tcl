foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

set base {}
set channel [open $::env(BASE_CELLS)]
while {[gets $channel line] >= 0} { dict set base [lindex $line 0] [lindex $line 6] }
close $channel

# The router updates the guides only of nets edited inside an incremental session, so the
# edits, the placement and the global route of the changed nets share this step.
global_route -start_incremental
source $::env(ECO_EDITS)

# new cells start at the mean place of the placed cells that they connect to; nets of the
# clock, reset and scan enable trees say nothing of where a gate belongs
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend unplaced $inst }
}
puts "eco edit: [llength $unplaced] cells to place"
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    } else {
      lappend waiting $inst
    }
  }
  set unplaced $waiting
}
if {[llength $unplaced]} { error "eco edit: [llength $unplaced] new cells connect to no placed cell" }

# legalize with every release 1.0 cell locked, then give them their own status back
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked { $inst setPlacementStatus $status }
check_placement

# scan flops whose scan input is still open join the chain of their clock gate
source $::env(ECO_SCAN)

global_route -end_incremental
write_db $::env(OUTPUT_ODB)
