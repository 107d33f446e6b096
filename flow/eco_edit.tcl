foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# A spare or tie net read from a database may be dont_touch: the edit lifts that for one
# connection and sets it again, so that no later repair resizes a spare that carries the change.
proc eco_guarded {inst net body} {
  set objects [list $inst]
  if {$net ne "NULL"} { lappend objects $net }
  set held {}
  foreach object $objects {
    lappend held [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  uplevel 1 $body
  foreach object $objects state $held { $object setDoNotTouch $state }
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {net_name inst_name pin} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL"} { error "eco edit: no net $net_name or no cell $inst_name" }
  eco_guarded $inst $net { [$inst findITerm $pin] connect $net }
}

proc eco_disconnect {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "eco edit: no cell $inst_name" }
  set net [[$inst findITerm $pin] getNet]
  eco_guarded $inst $net { [$inst findITerm $pin] disconnect }
}

source $::env(ECO_EDITS)

# wires of every touched net go; the scratch route draws them again below M5
set destroyed 0
set channel [open $::env(ECO_NETS)]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco edit: touched net $name is not in the layout" }
  if {[$net isSpecial]} { error "eco edit: touched net $name is special wiring" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
close $channel
puts "eco edit: [llength [split [string trim [read [open $::env(ECO_EDITS)]]] \n]] commands, $destroyed nets lost their wires"
write_def $::env(OUTPUT_DEF)
