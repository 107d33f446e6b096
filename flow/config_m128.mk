# level-1 and level-2 tables on four fakeram7_128x64 each
export MACRO_MASTERS = fakeram7_128x64 fakeram7_256x32 fakeram7_64x28
export PDN_MACRO_CELLS = fakeram7_128x64 fakeram7_256x32

# Each table's four macros stand as two stacked pairs facing one channel. About 336 nets leave
# such a channel (64 write data and 7 address bits and a write enable shared by the four, 256
# read data bits, four chip enables and four clocks), against about 205 from a base pair whose
# 6 um channel routes cleanly, so the channel is 6 x 336 / 205 = 9.8 um wide.
export MACRO_STACKED_CHANNEL = 9.8

# the base's north pins start 4 um east of its macro row, at 141.798 um, and the derivative's
# keep their place, so that the chip takes either product in the same slot
export NORTH_PINS_WEST = 141.798


# The derivative's first global route left one M4 track over the reserve in the shift network,
# whose window around it held 690 cells against 574 in the base, since the deeper macro row and
# wider channels take about 400 um2 of rows. A lower target density spreads them.
export PLACE_DENSITY = 0.56
