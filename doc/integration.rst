Mannar-HRW integration notes
============================

Mannar-HRW is a flat hard block, ``mannar_hrw``, placed once in each of the 32
egress pipelines. Its ports and registers are given in the Mannar-HRW
interface specification and its function in the Mannar-HRW specification.
These notes give what the chip must provide around it.

Outline and pins
----------------

==================  ===========================================================
Item                Value
==================  ===========================================================
Die                 168.48 x 112.32 um, long side west to east
Layers              M1 to M7 for signals and supplies, nothing above M7
Packet in           west edge, ``tdata`` bits north to south in byte order,
                    TUSER, TVALID, TREADY and TLAST at the north end
Packet out          east edge, in the same order as packet in
Register port       north edge, east of the macro row
Clocks and resets   north edge, clock pins at the middle
Scan                north edge
==================  ===========================================================

The outline is the result of the first floorplan and is fixed at RTL freeze.
The traffic manager drives packet in from far away and has 455 ps of the
909 ps cycle outside the block. The MAC abuts packet out and has 365 ps.

Clocks and resets
-----------------

``axil_clk`` must come from the same source as ``core_clk``, divided by two,
with rising edges aligned, because paths between the two are timed as
synchronous and have no synchronizer. Both resets are synchronous and active
low and must each be held for at least 16 ``core_clk`` cycles with the clocks
running. After ``core_rst_n`` the block takes the next beat on packet in as the
first beat of a frame, so the traffic manager must be reset with it or restart
at a frame boundary.

Tables
------

Table contents are not initialized at power-up and survive both resets.
Software must write every level-1 entry (at least its valid bit) and every
entry that a valid entry points to before traffic is enabled, since a frame
that meets an uninitialized entry is rewritten by whatever it holds.

Power
-----

The block is fed from the chip's bumps through M7 straps. Bumps are assumed in
rows 50 um apart, VDD and VSS alternating every 25 um along a row and the
pattern shifted by 25 um from row to row, with 16 um pads on M7. The block must
be placed so that a VDD bump centre lies 22.5 um east and 15 um north of the
block's origin. The drop is signed off on exactly that lattice, with each M7
strap under a pad as a feed point, and the specification's limit of 3% per
rail is the block's own share. The chip's drop above the bumps adds to it.

Scan
----

There are 16 chains. Chains 0 to 14 hold the ``core_clk`` flops and chain 15
the ``axil_clk`` flops. ``scan_en`` must be 0 in operation. The scan flops of
the kit have an inverting output, so a chain with an odd number of flops
inverts what it shifts. The flow writes the order of every chain to
``build/layout/scan_chains.txt``.
