# Clock gates come out of synthesis and placement at whatever size the enables' repair left, and
# the repair after the tree upsized them further for setup. Each gate is given the smallest
# drive whose clock pins see at most CLOCK_SLEW_TARGET ps at the slow corner, and is then held
# at that size. A gate that the flow placed by hand keeps its size.
set gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

proc worst_load_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm GCLK] getNet]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins -of_objects [get_cells [[$term getInst] getName]] -filter "name == [[$term getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set sizes {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  # the macro gates stand fixed in the gaps beside their macros' pins, which fit no larger cell
  if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "FIXED"} continue
  # a held gate keeps its size: the stage gates keep the size that the tree was built with
  if {[$inst isDoNotTouch]} {
    lappend gates [get_cells [$inst getName]]
    dict incr sizes "[[$inst getMaster] getName] held"
    continue
  }
  foreach master $gate_masters {
    replace_cell [get_cells [$inst getName]] $master
    if {[worst_load_slew $inst] <= $::env(CLOCK_SLEW_TARGET)} break
  }
  lappend gates [get_cells [$inst getName]]
  dict incr sizes [[$inst getMaster] getName]
}
detailed_placement
set_dont_touch $gates
estimate_parasitics -placement
puts "gate sizing: [join [lmap {master count} $sizes { list $master $count }] {, }]"
