foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set channel [open $::env(FILL_MASTERS)]
set fill_masters [read -nonewline $channel]
close $channel
filler_placement $fill_masters
global_connect
check_placement

# every release 1.0 cell in its own place and orientation; a size change is counted apart
set moved 0
set removed 0
set resized 0
set channel [open $::env(BASE_CELLS)]
while {[gets $channel line] >= 0} {
  lassign $line name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    puts "eco fill: $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} { incr resized }
}
close $channel
puts "eco fill: release 1.0 cells moved $moved, removed $removed, resized $resized"
if {$moved} { error "eco fill: $moved release 1.0 cells moved" }

write_db $::env(OUTPUT_ODB)
