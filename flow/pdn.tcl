# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps stand in groups of twelve under each column of the bump lattice, VDD and VSS
# alternating 1.25 um apart, so that every pad lies over six straps of its own net. The pads set
# the drop: with one strap of each net under a pad it was several times the limit, while denser
# M6 straps gained little. flow/bump_pads.tcl then draws the pads, cuts the other net's straps
# around each one and makes the pads the supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]
lassign $::env(BUMP_OFFSET) column_offset
set column_pitch $::env(BUMP_COLUMN_PITCH)
set m7_width 0.544
set m7_straps 12
set m7_step 1.25

# core grid: rails on M1 and M2, M5 straps up, M6 straps across, M7 straps up
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 straps are counted from the core's north edge, 1.917 um below it, so that the straps
# under the northern row of pads and over the macro row stand where they stood on the first
# outline whatever the core's height.
set m6_offset [expr {fmod($core_height - 1.917, 10.8)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_offset

# each strap repeats at the column pitch from its first place inside the core, so that the
# columns at the edges keep the straps that fall inside
for {set strap 0} {$strap < $m7_straps} {incr strap} {
  set center [expr {$column_offset + ($strap - ($m7_straps - 1) / 2.0) * $m7_step}]
  set offset [expr {fmod(fmod($center - $core_left, $column_pitch) + $column_pitch, $column_pitch)}]
  if {$offset < $m7_width / 2} { set offset [expr {$offset + $column_pitch}] }
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $column_pitch -offset $offset \
    -nets [expr {$strap % 2 ? "VSS" : "VDD"}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros: M5 straps over their M4 supply pins, joined to the core grid's M6 straps
define_pdn_grid -name macros -macro -cells $::env(PDN_MACRO_CELLS) -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The derivative's table macros (PDN_TABLE_CELLS) draw up to 3 mW each, and the drop reached 3.05%
# at them (release 3.1). Their M5 straps stand twice as dense as the other macros', which doubles
# the V4 cuts onto their M4 supply pins and the V5 cuts up to the core grid's M6 straps. M6 straps
# of their own were tried and left out: a macro grid's M6 takes the core grid's M6 straps off the
# macros, and the drop rose to 9.2% (runs/039_derivative_grid.rst).
if {[info exists ::env(PDN_TABLE_CELLS)] && $::env(PDN_TABLE_CELLS) ne ""} {
  define_pdn_grid -name tables -macro -cells $::env(PDN_TABLE_CELLS) -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0} -starts_with POWER
  add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_TABLE_M5_PITCH) \
    -offset [expr {$::env(PDN_TABLE_M5_PITCH) / 2.0}]
  add_pdn_connect -grid tables -layers {M4 M5}
  add_pdn_connect -grid tables -layers {M5 M6}
}

# the 6 um maps can fall between core M6 straps, so they get M6 straps of their own, joined to
# the M7 straps of the bump column that the lattice offset puts over them. The upper map lies
# half under a VDD pad, where the VSS straps are cut, so its first pair of M6 straps starts
# 0.312 um above the macro's lower edge to keep that VSS strap below the pad's clearance.
define_pdn_grid -name maps -macro -cells {fakeram7_64x28} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -starts_with POWER
add_pdn_stripe -grid maps -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid maps -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.312

# The maps' VSS straps on M7 stop at the VDD pad over the upper map, so at full load most of
# their VSS current ran 41 um down those straps to the VSS pad south, where the upper map lost
# 18 of its 20.8 mV. Two more VSS straps in each map give the upper map three under the pad, and
# flow/bump_pads.tcl carries them to the VSS pads west and east. The higher one stays 0.325 um
# clear of the core VSS strap beside it there, because straps that partly overlap get
# overlapping V6 arrays under the bars.
add_pdn_stripe -grid maps -layer M6 -width 0.288 -pitch 6.0 -offset 1.854 -nets VSS
add_pdn_stripe -grid maps -layer M6 -width 0.288 -pitch 6.0 -offset 5.098 -nets VSS
add_pdn_connect -grid maps -layers {M4 M5}
add_pdn_connect -grid maps -layers {M5 M6}
add_pdn_connect -grid maps -layers {M6 M7} -cut_pitch {0.34 0.08}
