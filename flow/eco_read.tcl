foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# fillers out, their masters kept for the refill
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    dict set fill_masters $master 1
    odb::dbInst_destroy $inst
  }
}
puts "eco read: [dict size $fill_masters] filler masters, [llength [$block getInsts]] cells left"

# the release 1.0 cells with their places, which no later step may change
set channel [open $::env(BASE_CELLS) w]
foreach inst [$block getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
close $channel
set channel [open $::env(FILL_MASTERS) w]
puts $channel [dict keys $fill_masters]
close $channel

write_db $::env(OUTPUT_ODB)
