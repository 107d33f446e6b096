# level-1 and level-2 tables on four fakeram7_128x64 each
export MACRO_MASTERS = fakeram7_128x64 fakeram7_256x32 fakeram7_64x28
export PDN_MACRO_CELLS = fakeram7_256x32
export PDN_TABLE_CELLS = fakeram7_128x64
export PDN_TABLE_M5_PITCH = 1.35

# Each table's four macros stand as two stacked pairs facing one channel. About 336 nets leave
# such a channel (64 write data and 7 address bits and a write enable shared by the four, 256
# read data bits, four chip enables and four clocks), against about 205 from a base pair whose
# 6 um channel routes cleanly, which asks for 6 x 336 / 205 = 9.8 um. At that width the row ran
# 3.7 um under the base's north pins and the global route overflowed there, so the channel is
# 7.9 um, the widest that keeps the row west of those pins; its global route has no overflow.
export MACRO_STACKED_CHANNEL = 7.9

# the base's north pins start 4 um east of its macro row, at 141.798 um, and the derivative's
# keep their place, so that the chip takes either product in the same slot
export NORTH_PINS_WEST = 141.798

# The derivative's first global route left one M4 track over the reserve in the shift network,
# whose window around it held 690 cells against 574 in the base, since the deeper macro row and
# wider channels take about 400 um2 of rows. A lower target density spreads them.
export PLACE_DENSITY = 0.56

# The first derivative layout routed an M7 wire 0.02 um from a pad square, inside the 0.072 um
# that the floorplan check holds signals off a pad, so the pads' M7 blockage reaches that far
# beyond each square.
export PAD_BLOCKAGE_MARGIN = 0.072

# The head's extra also widens the port registers' spread, from the input registers in the head
# to the output registers in stage 6, against the 41.65 ps port-register window at 1.2 GHz. The
# derivative's groups stand 1.6 to 3.2 ps earlier than their plan with 4 ps, and its port
# registers lie 40.0 ps from their mean at SS at most. With the other registers at the head's
# level, the builder put u_input/frame_in_q 46 ps after the register mean at SS, over that window;
# asked 3 ps below that level, they lie within it.
export STAGE_CLOCK_HEAD = 4
export STAGE_CLOCK_OTHERS = -3
