# design
export DESIGN_NAME = mannar_hrw
export DESIGN_NICKNAME = mannar_hrw
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD)/platform/asap7_m7
export SDC_FILE = constraints/mannar_hrw_flow.sdc

# cells
export ASAP7_USE_VT = LVT SLVT
export MACRO_MASTERS = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# the platform's list also bars scan flops and clock gates, which the netlist holds after the scan swap
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# floorplan
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_DIE_RATIO = 1.5
# outline fixed at RTL freeze, from the 46% derivation on the frozen netlist
export FLOORPLAN_DIE = 176.175 117.450
export FLOORPLAN_MARGIN = 1.08
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# macro row, west to east along the north core edge
export MACRO_PLACEMENT_TCL = flow/macro_row.tcl
export MACRO_ROW = u_mem_maps u_mem_l1 u_mem_l2 u_mem_nh
export MACRO_ROW_WEST = 15
export MACRO_CHANNEL = 6
export MACRO_GAP = 2.16
export MACRO_STACK_GAP = 1.08
export MACRO_PLACE_HALO = 3 2
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2

# pins, placed once the macro row stands
export POST_MACRO_PLACE_TCL = flow/pins.tcl

# power grid, under bumps in rows 50 um apart, VDD and VSS alternating every 25 um along a row
# and shifted by 25 um from row to row; the block's origin lies at BUMP_OFFSET on that lattice.
# The other net's M7 straps stop BUMP_CLEARANCE short of each pad.
export PDN_TCL = flow/pdn.tcl
export PDN_MACRO_CELLS = fakeram_256x64 fakeram7_256x32
export POST_PDN_TCL = flow/bump_pads.tcl
export BUMP_ROW_PITCH = 50
export BUMP_COLUMN_PITCH = 25
export BUMP_PAD = 16
export BUMP_OFFSET = 22.5 19.86
export BUMP_CLEARANCE = 0.5

# placement; port buffers in LVT keep SLVT for the paths that need it
export PRE_GLOBAL_PLACE_TCL = flow/pre_place.tcl
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L

# scan chains, stitched by place after global placement: 15 on core_clk, one on axil_clk; the
# spare cells follow, so that their flops stay off the chains
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export SCAN_CLOCKS = core_clk axil_clk
export SCAN_CHAINS = 15 1

# spare clusters on a 25 um lattice whose origin, from the core's south-west corner, puts a row
# 10.5 um below the macro row's rows and the south edge and a column 12 um from either side edge;
# a point with no room moves up to half a pitch, and four more clusters stand by units
export SPARE_PITCH = 25
export SPARE_ORIGIN = 12.0 10.5
export SPARE_MOVE = 12.5
export SPARE_CELL_GAP = 0.432
export SPARE_LINE_STEP = 4
export SPARE_UNITS = regport:u_axil,u_regs walker:u_walker builder:u_builder output:u_output

# clock tree; repair waits for post_cts.tcl, which reads the constraints again against the built tree
export PRE_CTS_TCL = flow/pre_cts.tcl
export CLOCK_STAGE_GROUPS = u_input/u_gate_head+u_input/u_gate_skid u_gate_stage1 u_gate_stage2 u_gate_stage3 u_gate_stage4 \
  u_gate_stage5 u_shift/u_gate_stage6+u_shift/u_gate_frame+u_shift/u_gate_main
export CLOCK_STAGE_GATES = $(subst +, ,$(CLOCK_STAGE_GROUPS))
# Stage clock order (Mannar-HRW specification, Stage clock order), in ps at SS: each copy group
# is asked of the tree builder its step earlier than the group ahead of it; the head this much
# more, the least whole figure with which no group stands later than its plan on the current
# placement; every other core_clk register at the head's level less the head's extra
export STAGE_CLOCK_STEPS = 6 6 6 6 6 6
export STAGE_CLOCK_HEAD = 5
export STAGE_CLOCK_OTHERS = 0
export POST_CTS_TCL = flow/post_cts.tcl
export FLOW_SDC = constraints/mannar_hrw_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The clock-pin slew limit is 60 ps, met at SS with a tenth kept for routing (54 ps). On the
# release 2.1 tree a BUFx8 leaf net gave 10.6 + 0.62 N + 0.25 L ps at SS (N sinks, L um of wire,
# 9 ps worst residue), so a leaf of 36 sinks in a 50 um cluster gives 45.4 ps, 54.4 ps with the
# worst residue.
export CLOCK_SLEW_TARGET = 54
# The skew limit counts the stage clock order's span of 40 ps on top of the tree's own 20 ps: held
# to 20 ps, the builder added about 400 buffers on the release 3.0 and 3.2 placements.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 36 -sink_clustering_max_diameter 50 -max_skew 60 -max_slew $(CLOCK_SLEW_TARGET) -latency_as_skew

# macro clock arrival after the register mean, in ps late at the slow corner, per memory wrapper:
# the release 2.1 routed layout's worst setup slack into each wrapper's macros at 833 ps, less
# 30 ps, is taken off its 90 to 100 ps gate offset, and no macro is clocked before the registers
export MACRO_CLOCK_OFFSET = u_mem_l1 25 u_mem_l2 60 u_mem_maps 0 u_mem_nh 15

# repair margins, in ps; the fakeram inputs ask about 50 ps of hold
export SETUP_SLACK_MARGIN = 0
export REPAIR_SETUP_MARGIN = 20
export HOLD_SLACK_MARGIN = 5
export GRT_HOLD_MARGIN = 0

# global and detailed routing, on M2 to M7
export PRE_GLOBAL_ROUTE_TCL = flow/pre_grt.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# the derivative's settings (PRODUCT=m128) take the place of those above
ifeq ($(PRODUCT),m128)
include flow/config_m128.mk
endif
