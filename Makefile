SHELL = bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# The base product and its derivative (PRODUCT=m128) build from one tree, each in a folder of its
# own. They differ in the level-1 and level-2 memory wrappers and the macros behind them.
PRODUCT ?= base
ifeq ($(PRODUCT),base)
BUILD = build
PRODUCT_SUFFIX =
TABLE_MACRO = fakeram_256x64
else ifeq ($(PRODUCT),m128)
BUILD = build/m128
PRODUCT_SUFFIX = _m128
TABLE_MACRO = fakeram7_128x64
else
$(error PRODUCT is base or m128)
endif
export PRODUCT BUILD
MACROS = $(TABLE_MACRO) fakeram7_256x32 fakeram7_64x28
export MACRO_MASTERS = $(MACROS)

DESIGN_JSON ?= design$(PRODUCT_SUFFIX).json
THREADS ?= 8
PYTHON_EXE ?= python3
SIGNOFF_CONFIG ?= signoff/mannar_hrw$(PRODUCT_SUFFIX).toml

PLATFORM_DIR = $(BUILD)/platform/asap7_m7
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
RESULTS = $(FLOW_DIR)/results/asap7/mannar_hrw/base
LAYOUT_DIR = $(BUILD)/layout
REPORT_DIR = $(BUILD)/reports
STAMP_DIR = $(BUILD)/stamps
# the layout is closed at the 1.2 GHz grade (FLOW_SDC) and signed off at both grades; GRADE_SDC
# holds the functional constraints of each grade, 1.1 GHz first; synthesis keeps those of release 2.0
FLOW_SDC = constraints/mannar_hrw_flow.sdc
SYNTH_SDC = constraints/mannar_hrw_synth.sdc
CLOSING_SDC = constraints/mannar_hrw_1200_func.sdc

# speed grades: functional mode, clock periods in ps, design description and sign-off configuration
GRADES = 1100 1200
GRADE_NAME_1100 = 1.1 GHz
GRADE_MODE_1100 = func
CORE_PERIOD_1100 = 909
AXIL_PERIOD_1100 = 1818
GRADE_DESIGN_1100 = design$(PRODUCT_SUFFIX).json
GRADE_CONFIG_1100 = signoff/mannar_hrw$(PRODUCT_SUFFIX).toml
GRADE_NAME_1200 = 1.2 GHz
GRADE_MODE_1200 = 1200_func
CORE_PERIOD_1200 = 833
AXIL_PERIOD_1200 = 1666
GRADE_DESIGN_1200 = design_1200$(PRODUCT_SUFFIX).json
GRADE_CONFIG_1200 = signoff/mannar_hrw_1200$(PRODUCT_SUFFIX).toml
GRADE_SDC = $(foreach grade,$(GRADES),constraints/mannar_hrw_$(GRADE_MODE_$(grade)).sdc)
MODE_SDC = $(GRADE_SDC) constraints/mannar_hrw_func_common.sdc constraints/mannar_hrw_scan.sdc

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; \
  print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
TOP = $(call design_field,top)
RTL = $(call design_field,files)
INCLUDES = $(call design_field,inc)
SLOW_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
FAST_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

comma = ,
define newline


endef

include tools/flow.mk
include tools/handoff.mk

.PHONY: correlation macro-slack signoff-configs metal-sources metal-synth platform synth floorplan place cts grt route gds handoff check-handoff report-insertion report-tree report-paths report-classes check-layers eco lock early equiv picture picture-routed picture-floorplan sources check-floorplan spare-report base-digest check-abstract hold-cells ci ci-function ci-function-metal ci-flow signoff signoff-product signoff-metal clean FORCE

# A stamp holds the digest of a stage's inputs and is rewritten only when that changes, so a
# stage reruns on new content and not on the new dates of a fresh checkout.
FLOW_CONFIG = flow/config.mk $(if $(PRODUCT_SUFFIX),flow/config$(PRODUCT_SUFFIX).mk)
STAMP_platform = flow/stack_trim.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
STAMP_synth = $(RTL) tools/synth.tcl tools/flow.mk $(SYNTH_SDC) $(MODE_SDC) constraints/mannar_hrw_ports.sdc
STAMP_floorplan = $(FLOW_SDC) $(FLOW_CONFIG) flow/floorplan.tcl flow/macro_row.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl flow/bump_pads.tcl \
  flow/pdn_check.tcl flow/write_def.tcl tools/flow.mk
STAMP_place = $(FLOW_CONFIG) flow/fastroute.tcl flow/pre_place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/report_timing.tcl tools/flow.mk
STAMP_cts = $(FLOW_CONFIG) flow/pre_cts.tcl flow/post_cts.tcl flow/gate_sizing.tcl flow/macro_clock.tcl flow/recover_power.tcl flow/report_corners.tcl $(FLOW_SDC) $(MODE_SDC) \
  constraints/mannar_hrw_ports.sdc tools/flow.mk
STAMP_grt = $(FLOW_CONFIG) flow/fastroute.tcl flow/pre_grt.tcl tools/flow.mk
STAMP_route = $(FLOW_CONFIG) flow/report_corners.tcl tools/flow.mk
STAMP_eco = flow/eco_hold.tcl flow/eco_timing.tcl flow/extract_spef.tcl $(FLOW_SDC) $(MODE_SDC) constraints/mannar_hrw_ports.sdc \
  tools/flow.mk
STAMP_gds = $(FLOW_CONFIG) tools/flow.mk
STAMP_handoff = flow/write_views.tcl flow/write_constraints.tcl flow/stack_trim.py flow/scan_description.py $(MODE_SDC) \
  constraints/mannar_hrw_ports.sdc tools/handoff.mk

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(TOP) $(INCLUDES) $(THREADS)$(if $(STAMP_SETTINGS_$*), $(STAMP_SETTINGS_$*))"; sha256sum $(STAMP_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# seven-metal platform
platform: $(PLATFORM_DIR)/.built
$(PLATFORM_DIR)/.built: $(STAMP_DIR)/platform.sha
	python3 flow/stack_trim.py --output $(PLATFORM_DIR)
	touch $@

# synthesis
synth: $(SYNTH_DIR)/netlist.v
$(SYNTH_DIR)/netlist.v: $(STAMP_DIR)/synth.sha $(PLATFORM_DIR)/.built
	$(synthesize)

# floorplan, macro row, pins, scan swap, taps and power grid
floorplan: $(LAYOUT_DIR)/2_floorplan.def
$(LAYOUT_DIR)/2_floorplan.def: $(STAMP_DIR)/floorplan.sha $(SYNTH_DIR)/netlist.v
	rm -rf $(FLOW_DIR) && mkdir -p $(RESULTS) $(LAYOUT_DIR)
	cp $(SYNTH_DIR)/netlist.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call run_stages,do-1_synth do-floorplan,floorplan)
	grep -h '^floorplan:\|^macro row:\|^scan swap:' $(FLOW_DIR)/logs/asap7/mannar_hrw/base/2_*.log
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

# global placement, scan stitch, repair and detailed placement
place: $(LAYOUT_DIR)/3_place.def
$(LAYOUT_DIR)/3_place.def: $(STAMP_DIR)/place.sha $(LAYOUT_DIR)/2_floorplan.def
	rm -f $(RESULTS)/3_* $(LAYOUT_DIR)/3_*
	$(call run_stages,do-place,place)
	$(call write_def,$(RESULTS)/3_3_place_gp.odb,$(LAYOUT_DIR)/3_3_place_gp.def)
	$(call write_def,$(RESULTS)/3_place.odb,$@.new)
	mkdir -p $(REPORT_DIR)
	$(foreach stage,3_3_place_gp 3_place,$(foreach mode,func 1200_func scan,\
	  $(call report_timing,$(RESULTS)/$(stage).odb,constraints/mannar_hrw_$(mode).sdc,$(REPORT_DIR)/$(stage).$(mode).rpt)$(newline)))
	grep -H '^tns\|^worst slack' $(REPORT_DIR)/3_3_place_gp.*.rpt $(REPORT_DIR)/3_place.*.rpt
	grep -h -A7 '^Placement Analysis' $(FLOW_DIR)/logs/asap7/mannar_hrw/base/3_5_place_dp.log
	$(call report_classes,$(RESULTS)/3_place.odb,$(CLOSING_SDC),$(REPORT_DIR)/classes_3_place.rpt)
	cp $(RESULTS)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt
	mv $@.new $@

# last completed layout stage and its figures
define write_status
	{ echo "last completed stage: $(1)"; grep -h '^worst slack\|^tns\|overflow\|^Design area\|violations' $(2) | tail -12; } \
	  > $(LAYOUT_DIR)/STATUS.txt
endef

# clock trees, then setup and hold repair against them, then power recovery with this much
# setup slack kept at SS (ps)
POWER_RECOVERY_MARGIN = 0
STAMP_SETTINGS_cts = $(POWER_RECOVERY_MARGIN)
cts: $(LAYOUT_DIR)/4_cts.def
$(LAYOUT_DIR)/4_cts.def: $(STAMP_DIR)/cts.sha $(LAYOUT_DIR)/3_place.def
	rm -f $(RESULTS)/4_* $(LAYOUT_DIR)/4_* $(LAYOUT_DIR)/5_* $(LAYOUT_DIR)/6_*
	$(call run_stages,do-cts,cts)
	$(call recover_power,$(RESULTS)/4_cts.odb,$(REPORT_DIR)/4_cts.recover.log)
	$(call write_def,$(RESULTS)/4_cts.odb,$@.new)
	$(call report_corners,$(RESULTS)/4_cts.odb,$(CLOSING_SDC),placement,$(REPORT_DIR)/4_cts.func.rpt)
	$(call report_corners,$(RESULTS)/4_cts.odb,constraints/mannar_hrw_scan.sdc,placement,$(REPORT_DIR)/4_cts.scan.rpt)
	grep -h '^macro clocks:' $(FLOW_DIR)/logs/asap7/mannar_hrw/base/4_1_cts.log
	$(call report_classes,$(RESULTS)/4_cts.odb,$(CLOSING_SDC),$(REPORT_DIR)/classes_4_cts.rpt,PROPAGATED=1)
	mv $@.new $@
	$(call write_status,clock tree,$(REPORT_DIR)/4_cts.func.rpt)

# global route with repair and antenna repair; detailed routing starts only from a route
# without overflow
grt: $(LAYOUT_DIR)/5_1_grt.def
$(LAYOUT_DIR)/5_1_grt.def: $(STAMP_DIR)/grt.sha $(LAYOUT_DIR)/4_cts.def
	rm -f $(RESULTS)/5_* $(LAYOUT_DIR)/5_* $(LAYOUT_DIR)/6_*
	$(call run_stages,do-5_1_grt,grt)
	$(call write_def,$(RESULTS)/5_1_grt.odb,$@.new)
	$(call global_route_overflow,$(FLOW_DIR)/logs/asap7/mannar_hrw/base/5_1_grt.log)
	mv $@.new $@
	$(call write_status,global route,$(FLOW_DIR)/logs/asap7/mannar_hrw/base/5_1_grt.log)

# detailed route on M2 to M7, antenna repair and filler cells
route: $(LAYOUT_DIR)/5_route.def
$(LAYOUT_DIR)/5_route.def: $(STAMP_DIR)/route.sha $(LAYOUT_DIR)/5_1_grt.def
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LAYOUT_DIR)/5_route.* $(LAYOUT_DIR)/6_*
	$(call run_stages,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)
	$(call write_def,$(RESULTS)/5_route.odb,$@.new)
	$(call report_corners,$(RESULTS)/5_route.odb,$(CLOSING_SDC),extracted,$(REPORT_DIR)/5_route.func.rpt)
	$(call report_corners,$(RESULTS)/5_route.odb,constraints/mannar_hrw_scan.sdc,extracted,$(REPORT_DIR)/5_route.scan.rpt)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb
	mv $@.new $@
	$(call write_status,detailed route,$(REPORT_DIR)/5_route.func.rpt)

# parasitics of a routed layout's DEF by the sign-off's extraction (flow/extract_spef.tcl), with
# OpenROAD's extractor and the kit's rules
LAYOUT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(TABLE_MACRO).lef fakeram7_256x32.lef fakeram7_64x28.lef)
EXTRACTION_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define extract_spef
	@echo "openroad: parasitics of $(1)"
	@LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) EXTRACTION_RULES=$(EXTRACTION_RULES) SPEF_FILE=$(2) \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract_spef.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@test -s $(2)
endef

# hold ECO on the routed database, in the functional mode and then in scan shift, which the final
# stage then takes as its route. Each pass times the layout on the sign-off's extraction of it, with
# the port budgets counted from the registers that sign-off takes at each corner, and no delay cell
# takes setup slack below ECO_SETUP_MARGIN ps at SS (flow/eco_hold.tcl gives the reasons).
ECO_HOLD_MARGIN_FUNC = 5.8
ECO_HOLD_MARGIN_SCAN = 5.8
export ECO_SETUP_MARGIN = 20
export ECO_SETUP_TARGET = 40
STAMP_SETTINGS_eco = $(ECO_HOLD_MARGIN_FUNC) $(ECO_HOLD_MARGIN_SCAN) $(ECO_SETUP_MARGIN) $(ECO_SETUP_TARGET) $(EXTRACTION_RULES)
eco: $(LAYOUT_DIR)/5_eco.def
$(LAYOUT_DIR)/5_eco.def: $(STAMP_DIR)/eco.sha $(LAYOUT_DIR)/5_route.def
	rm -f $(LAYOUT_DIR)/5_eco.* $(LAYOUT_DIR)/6_*
	$(call extract_spef,$(LAYOUT_DIR)/5_route.def,$(REPORT_DIR)/5_eco.func.spef)
	$(call hold_eco,$(RESULTS)/5_route_routed.odb,$(RESULTS)/5_eco_func.odb,$(REPORT_DIR)/5_eco.func.log,func,$(FLOW_SDC),$(ECO_HOLD_MARGIN_FUNC),$(REPORT_DIR)/5_eco.func.spef)
	$(call write_def,$(RESULTS)/5_eco_func.odb,$(REPORT_DIR)/5_eco_func.def)
	$(call extract_spef,$(REPORT_DIR)/5_eco_func.def,$(REPORT_DIR)/5_eco.scan.spef)
	$(call hold_eco,$(RESULTS)/5_eco_func.odb,$(RESULTS)/5_route.odb,$(REPORT_DIR)/5_eco.scan.log,scan,constraints/mannar_hrw_scan.sdc,$(ECO_HOLD_MARGIN_SCAN),$(REPORT_DIR)/5_eco.scan.spef)
	rm -f $(REPORT_DIR)/5_eco.func.spef $(REPORT_DIR)/5_eco.scan.spef $(REPORT_DIR)/5_eco_func.def
	$(call write_def,$(RESULTS)/5_route.odb,$@.new)
	$(call report_corners,$(RESULTS)/5_route.odb,$(CLOSING_SDC),extracted,$(REPORT_DIR)/5_eco.func.rpt)
	$(call report_corners,$(RESULTS)/5_route.odb,constraints/mannar_hrw_scan.sdc,extracted,$(REPORT_DIR)/5_eco.scan.rpt)
	mv $@.new $@
	$(call write_status,hold ECO,$(REPORT_DIR)/5_eco.func.rpt)

# final database, netlist and GDS, streamed with the seven-metal layer map
gds: $(LAYOUT_DIR)/6_final.gds
$(LAYOUT_DIR)/6_final.gds: $(STAMP_DIR)/gds.sha $(LAYOUT_DIR)/5_eco.def
	rm -f $(RESULTS)/6_* $(LAYOUT_DIR)/6_*
	$(call run_stages,do-finish do-gds,gds)
	$(call write_def,$(RESULTS)/6_final.odb,$(LAYOUT_DIR)/6_final.def)
	cp $(RESULTS)/6_final.v $(LAYOUT_DIR)/6_final.v
	cp $(RESULTS)/6_final.gds $@.new
	mv $@.new $@
	$(call write_status,GDS,$(REPORT_DIR)/5_eco.func.rpt)

# hand-off views of the routed database, from its GDS and netlist in HANDOFF_LAYOUT
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(REPORT_DIR)/handoff
HANDOFF_ODB = $(RESULTS)/6_final.odb
HANDOFF_LAYOUT = $(LAYOUT_DIR)
HANDOFF_VIEW_SDC = $(HANDOFF_WORK)/$(TOP)_func.views.sdc
HANDOFF_COMMON_SDC = $(HANDOFF_WORK)/$(TOP)_func_common.views.sdc
HANDOFF_PORTS_SDC = $(HANDOFF_WORK)/$(TOP)_ports.views.sdc
HANDOFF_MODES = $(foreach grade,$(GRADES),$(GRADE_MODE_$(grade))) scan
HANDOFF_FILES = $(TOP).gds $(TOP).lef $(TOP)_ss.lib $(TOP)_ff.lib $(TOP).v $(TOP)_ss.spef $(TOP)_ff.spef \
  $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) $(TOP)_scan_chains.txt stack_trim.py

# The timing views are written from the functional constraints without the ports' driving cell,
# so that no arc of the model holds the delay of a cell outside the block. Both grades share
# them, since the model's arcs do not depend on the period; the 1.1 GHz grade's file is read.
define write_handoff
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	grep -q '^set_driving_cell' constraints/$(TOP)_ports.sdc
	sed '/^set_driving_cell/d' constraints/$(TOP)_ports.sdc > $(HANDOFF_PORTS_SDC)
	sed 's|^source constraints/$(TOP)_ports.sdc$$|source $(HANDOFF_PORTS_SDC)|' \
	  constraints/$(TOP)_func_common.sdc > $(HANDOFF_COMMON_SDC)
	grep -qx 'source $(HANDOFF_PORTS_SDC)' $(HANDOFF_COMMON_SDC)
	sed 's|^source constraints/$(TOP)_func_common.sdc$$|source $(HANDOFF_COMMON_SDC)|' \
	  constraints/$(TOP)_func.sdc > $(HANDOFF_VIEW_SDC)
	grep -qx 'source $(HANDOFF_COMMON_SDC)' $(HANDOFF_VIEW_SDC)
	! grep '^source constraints/\|set_driving_cell' $(HANDOFF_VIEW_SDC) $(HANDOFF_COMMON_SDC) $(HANDOFF_PORTS_SDC)

	$(call write_views,ss,$(SLOW_LIBS),$(HANDOFF_DIR)/$(TOP).lef)
	$(call write_views,ff,$(FAST_LIBS))
	$(foreach mode,$(HANDOFF_MODES),$(call write_constraints,$(mode))$(newline))

	cp $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_LAYOUT)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	python3 flow/scan_description.py --top $(TOP) --netlist $(HANDOFF_DIR)/$(TOP).v --sdc constraints/$(TOP)_scan.sdc \
	  --liberty $(SLOW_LIBS) --output $(HANDOFF_DIR)/$(TOP)_scan_chains.txt
	cp flow/stack_trim.py $(HANDOFF_DIR)/stack_trim.py
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES) > MANIFEST.new
	test "$$(ls $(HANDOFF_DIR) | grep -vx 'MANIFEST.new' | wc -l)" -eq $(words $(HANDOFF_FILES))
	mv $@.new $@
endef

handoff: check-handoff report-insertion report-paths report-classes
$(HANDOFF_DIR)/MANIFEST: $(STAMP_DIR)/handoff.sha $(LAYOUT_DIR)/6_final.gds
	$(write_handoff)

# the views against each other, the scan description against the netlist's chains and each grade's
# functional constraints against its periods; a copy with one LEF pin gone, the slow Liberty given
# as the fast one, a scan description broken by tests/cases/scan_chains_bad.awk and the 1.2 GHz
# constraints with the core clock of 909 ps must fail on the pin, the FF model, the flop count,
# chains 2 and 7, the spare flop left out of the unstitched list and that clock
HANDOFF_CHECK = $(PYTHON_EXE) checks/handoff_check.py --top $(TOP) --netlist $(HANDOFF_DIR)/$(TOP).v \
  --scan-sdc $(HANDOFF_DIR)/$(TOP)_scan.sdc
grade_sdc_check = --grade-sdc $(1) core_clk=$(CORE_PERIOD_$(2)) axil_clk=$(AXIL_PERIOD_$(2))
define check_handoff
	cd $(HANDOFF_DIR) && sha256sum --quiet -c MANIFEST
	sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_WORK)/bad.lef
	awk -f tests/cases/scan_chains_bad.awk $(HANDOFF_DIR)/$(TOP)_scan_chains.txt > $(HANDOFF_WORK)/bad_scan_chains.txt
	sed 's/^\(create_clock -name core_clk -period \)$(CORE_PERIOD_1200)\([. ]\)/\1$(CORE_PERIOD_1100)\2/' \
	  $(HANDOFF_DIR)/$(TOP)_$(GRADE_MODE_1200).sdc > $(HANDOFF_WORK)/bad_$(GRADE_MODE_1200).sdc
	! $(HANDOFF_CHECK) --lef $(HANDOFF_WORK)/bad.lef --slow-liberty $(HANDOFF_DIR)/$(TOP)_ss.lib \
	  --fast-liberty $(HANDOFF_DIR)/$(TOP)_ss.lib --scan-chains $(HANDOFF_WORK)/bad_scan_chains.txt \
	  $(call grade_sdc_check,$(HANDOFF_DIR)/$(TOP)_$(GRADE_MODE_1100).sdc,1100) \
	  $(call grade_sdc_check,$(HANDOFF_WORK)/bad_$(GRADE_MODE_1200).sdc,1200) \
	  > $(HANDOFF_WORK)/check_bad.log
	grep -c '^FAIL' $(HANDOFF_WORK)/check_bad.log | grep -qx 8
	grep -q '^FAIL handoff: scan description lists [0-9]* spare flops under a count of ' $(HANDOFF_WORK)/check_bad.log
	grep -q '^FAIL handoff: 1 scan flops of the netlist lie on no chain and are not described as spares' $(HANDOFF_WORK)/check_bad.log
	grep -q '^FAIL handoff: scan chain 2 description differs: position 10 ' $(HANDOFF_WORK)/check_bad.log
	grep -q '^FAIL handoff: scan chain 7 description differs: length ' $(HANDOFF_WORK)/check_bad.log
	grep -q '^FAIL handoff: .*bad_$(GRADE_MODE_1200)\.sdc: clock core_clk has a period of $(CORE_PERIOD_1100) ps, not $(CORE_PERIOD_1200)$$' \
	  $(HANDOFF_WORK)/check_bad.log
	grep '^FAIL' $(HANDOFF_WORK)/check_bad.log
	$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --slow-liberty $(HANDOFF_DIR)/$(TOP)_ss.lib \
	  --fast-liberty $(HANDOFF_DIR)/$(TOP)_ff.lib --scan-chains $(HANDOFF_DIR)/$(TOP)_scan_chains.txt \
	  $(foreach grade,$(GRADES),$(call grade_sdc_check,$(HANDOFF_DIR)/$(TOP)_$(GRADE_MODE_$(grade)).sdc,$(grade))) \
	  | tee $(HANDOFF_WORK)/check.log
endef

check-handoff: $(HANDOFF_DIR)/MANIFEST
	$(check_handoff)

# clock arrival at every register and macro clock pin of the routed database, at SS and at FF,
# each corner with its own libraries and hand-off parasitics
report-insertion: $(HANDOFF_DIR)/MANIFEST
	mkdir -p $(REPORT_DIR)
	$(call report_insertion,ss,$(SLOW_LIBS))
	$(call report_insertion,ff,$(FAST_LIBS))

# buffer levels from the port and register clock arrival of the built tree (build/layout/4_cts)
report-tree: $(LAYOUT_DIR)/4_cts.def
	mkdir -p $(REPORT_DIR)
	$(call report_tree_depth,$(RESULTS)/4_cts.odb,$(REPORT_DIR)/tree_4_cts.rpt)

# worst paths of each class: setup at SS and hold at FF, in the functional mode of each grade and in scan
report-paths: $(HANDOFF_DIR)/MANIFEST
	mkdir -p $(REPORT_DIR)
	$(foreach mode,$(HANDOFF_MODES),$(call report_paths,ss,$(mode),$(SLOW_LIBS),setup)$(newline)$(call report_paths,ff,$(mode),$(FAST_LIBS),hold)$(newline))

# worst path of each class of the plan at SS, at each grade, on the hand-off parasitics
report-classes: $(HANDOFF_DIR)/MANIFEST
	mkdir -p $(REPORT_DIR)
	$(foreach grade,$(GRADES),$(call report_classes,$(HANDOFF_ODB),constraints/$(TOP)_$(GRADE_MODE_$(grade)).sdc,\
	  $(REPORT_DIR)/classes_6_final.$(GRADE_MODE_$(grade)).rpt,SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_ss.spef)$(newline))

# the routed GDS holds no shape above M7; the check must also fail a copy with one M8 shape
LAYER_CHECK = $(PYTHON_EXE) checks/layer_check.py --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
check-layers: $(LAYOUT_DIR)/6_final.gds
	$(LAYER_CHECK) --gds $<
	$(PYTHON_EXE) checks/layer_check_bad.py --input $< --output $(REPORT_DIR)/layer_check_bad.gds
	! $(LAYER_CHECK) --gds $(REPORT_DIR)/layer_check_bad.gds > $(REPORT_DIR)/layer_check_bad.log
	grep '^FAIL M8' $(REPORT_DIR)/layer_check_bad.log

# the placed, scan-stitched netlist against the RTL, with the scan outputs left out of both
equiv: $(LAYOUT_DIR)/3_place.def
	$(call check_equivalence,$(RESULTS)/3_place.odb,$(LAYOUT_DIR)/3_place.v)

# picture of the placed layout
picture: $(BUILD)/layout_picture.png
$(BUILD)/layout_picture.png: $(LAYOUT_DIR)/3_place.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACROS)" DEF_FILE=$< PICTURE=$(abspath $@) WIDTH=800 \
	  openroad -exit -no_init -threads $(THREADS) flow/layout_picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	test -s $@

# picture of the routed layout, with the signal wires and straps of M2 to M7 over the cells
picture-routed: $(BUILD)/layout_routed.png
$(BUILD)/layout_routed.png: $(LAYOUT_DIR)/6_final.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS="$(MACROS)" DEF_FILE=$< PICTURE=$(abspath $@) WIDTH=1200 \
	  HIDDEN_LAYERS="M1 V1" \
	  openroad -exit -no_init -threads $(THREADS) flow/layout_picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	test -s $@

# floorplan picture of the README, drawn from the final layout without its wiring; it is
# committed, so it is written afresh on every call
FLOORPLAN_LEFS = asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  $(TABLE_MACRO).lef fakeram7_256x32.lef fakeram7_64x28.lef
picture-floorplan: $(LAYOUT_DIR)/6_final.def flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $< --lef $(addprefix $(PLATFORM_DIR)/lef/,$(FLOORPLAN_LEFS)) \
	  --width 1200 --output doc/layout_floorplan$(PRODUCT_SUFFIX).png

# one sign-off run of each configuration of the list $(1), each into build/signoff/NAME$(2) with its own
# log; every configuration runs even after one has failed, and each must end in SIGNOFF $(4)
SIGNOFF_CONFIGS = $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)))
define signoff_each
	mkdir -p build/signoff
	status=0; \
	for config in $(1); do \
	  name=$$(basename $$config .toml)$(2); \
	  signoff run $$config $(3) --out build/signoff/$$name | tee build/signoff/$$name.log || true; \
	  tail -1 build/signoff/$$name.log | grep -q '^SIGNOFF $(4)' || { echo "$$name: not SIGNOFF $(4)"; status=1; }; \
	done; \
	exit $$status
endef

# sign-off's lock check of the base and ECO configurations, and its constraint and tap checks on
# the placed layout
lock:
	$(call signoff_each,$(SIGNOFF_CONFIGS) $(METAL_CONFIGS),.lock,--only lock -j 4,PARTIAL)

early: $(LAYOUT_DIR)/3_place.def
	$(call signoff_each,$(SIGNOFF_CONFIGS),.early,--early $< -j 4,PARTIAL)

# feed points of the bump lattice for sign-off, from the floorplan's grid
sources: $(LAYOUT_DIR)/2_floorplan.def
	python3 flow/bump_lattice.py --def $< --config flow/config.mk --output signoff/mannar_hrw.sources.toml

# hold cells after the clock tree and in the final layout, by the path that each one delays; the
# stage clock groups come from the flow's settings
CLOCK_STAGE_GROUPS := $(shell sed -n '/^export CLOCK_STAGE_GROUPS = /,/[^\\]$$/p' flow/config.mk | sed 's/^export CLOCK_STAGE_GROUPS = //; s/\\$$//')
hold-cells: $(LAYOUT_DIR)/6_final.gds
	mkdir -p $(REPORT_DIR)
	test -n "$(CLOCK_STAGE_GROUPS)"
	$(foreach stage,4_cts 6_final,python3 flow/hold_cells.py --def $(LAYOUT_DIR)/$(stage).def --lef-dir $(PLATFORM_DIR)/lef \
	  --stage-groups $(CLOCK_STAGE_GROUPS) > $(REPORT_DIR)/hold_cells.$(stage).rpt$(newline))
	cat $(REPORT_DIR)/hold_cells.4_cts.rpt $(REPORT_DIR)/hold_cells.6_final.rpt

# spare cells of the final layout by cluster and type (spares.rpt), and one line per spare cell
# with its place and whether it is still free (spares.tsv), from which a metal ECO picks its cells
spare-report: $(LAYOUT_DIR)/6_final.def
	mkdir -p $(REPORT_DIR)
	python3 flow/spare_report.py --def $< --lef-dir $(PLATFORM_DIR)/lef --table $(REPORT_DIR)/spares.rpt \
	  --cells $(REPORT_DIR)/spares.tsv
	cat $(REPORT_DIR)/spares.rpt

# digest of the final layout's base (master, place and orientation of every cell, fill and taps
# included), of its shapes on M5 to M7 and V4 to V6, and of the kit views that its cells come
# from; a copy with one cell moved by a site (tests/cases/digest_bad.awk) must fail on the cells
# alone, and a copy of the GDS libraries with one changed must fail on the views alone
BASE_DIGEST = python3 checks/base_digest.py --lef-dir $(PLATFORM_DIR)/lef
base-digest: $(LAYOUT_DIR)/6_final.def
	mkdir -p $(REPORT_DIR)
	$(BASE_DIGEST) --gds-dir $(PLATFORM_DIR)/gds --def $< --output $(REPORT_DIR)/base.digest
	awk -f tests/cases/digest_bad.awk $< > $(REPORT_DIR)/digest_bad.def
	! $(BASE_DIGEST) --gds-dir $(PLATFORM_DIR)/gds --def $(REPORT_DIR)/digest_bad.def --compare $(REPORT_DIR)/base.digest \
	  > $(REPORT_DIR)/digest_bad.log
	grep -c '^FAIL' $(REPORT_DIR)/digest_bad.log | grep -qx 1
	grep -qx 'FAIL  cells differ from $(REPORT_DIR)/base.digest' $(REPORT_DIR)/digest_bad.log
	grep -qx 'pass  shapes equal to $(REPORT_DIR)/base.digest' $(REPORT_DIR)/digest_bad.log
	grep '^FAIL' $(REPORT_DIR)/digest_bad.log
	rm -rf $(REPORT_DIR)/digest_bad_gds && mkdir $(REPORT_DIR)/digest_bad_gds
	cp $(PLATFORM_DIR)/gds/*.gds $(REPORT_DIR)/digest_bad_gds/
	printf '\0' >> $(REPORT_DIR)/digest_bad_gds/$(notdir $(firstword $(wildcard $(PLATFORM_DIR)/gds/*.gds)))
	! $(BASE_DIGEST) --gds-dir $(REPORT_DIR)/digest_bad_gds --def $< --compare $(REPORT_DIR)/base.digest \
	  > $(REPORT_DIR)/digest_bad_gds.log
	grep -c '^FAIL' $(REPORT_DIR)/digest_bad_gds.log | grep -qx 1
	grep -qx 'FAIL  views differ from $(REPORT_DIR)/base.digest' $(REPORT_DIR)/digest_bad_gds.log
	grep '^FAIL' $(REPORT_DIR)/digest_bad_gds.log
	rm -r $(REPORT_DIR)/digest_bad_gds

# the derivative's abstract against the base's: outline, signal pins with their shapes and order,
# and the VDD and VSS pads on M7; a copy of the reference with s_axis_tvalid moved one M4 track
# (tests/cases/abstract_bad.awk) must fail on that pin alone
ABSTRACT_REFERENCE ?= build/handoff/mannar_hrw.lef
ABSTRACT ?= build/m128/handoff/mannar_hrw.lef
ABSTRACT_CHECK = $(PYTHON_EXE) checks/abstract_check.py --reference $(ABSTRACT_REFERENCE)
check-abstract:
	mkdir -p $(REPORT_DIR)
	$(ABSTRACT_CHECK) --abstract $(ABSTRACT) | tee $(REPORT_DIR)/abstract_check.log
	awk -f tests/cases/abstract_bad.awk $(ABSTRACT_REFERENCE) > $(REPORT_DIR)/abstract_bad.lef
	! $(ABSTRACT_CHECK) --abstract $(REPORT_DIR)/abstract_bad.lef > $(REPORT_DIR)/abstract_bad.log
	grep -c '^FAIL' $(REPORT_DIR)/abstract_bad.log | grep -qx 1
	grep -q '^FAIL  signal pin shapes: 1 of [0-9]* pins differ, .*, first s_axis_tvalid M4 RECT [0-9. ]* where the reference has ' \
	  $(REPORT_DIR)/abstract_bad.log
	grep '^FAIL' $(REPORT_DIR)/abstract_bad.log

# the placed layout against the floorplan, bump pad, scan and spare cell targets; the check must
# also fail the copies that tests/cases/floorplan_bad.sed, spare_cluster_bad.sed,
# spare_input_bad.sed and spare_tie_bad.awk break, the last three on the spare rule alone (the copy
# without a cluster also on the spare count, 496 cells)
FLOORPLAN_CHECK = python3 checks/floorplan_check.py --config flow/config.mk $(if $(PRODUCT_SUFFIX),--config flow/config$(PRODUCT_SUFFIX).mk) \
  --netlist $(SYNTH_DIR)/netlist.v \
  --lef-dir $(PLATFORM_DIR)/lef
check-floorplan: $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/2_floorplan.def
	$(FLOORPLAN_CHECK) --def $(LAYOUT_DIR)/3_place.def
	python3 flow/bump_lattice.py --def $(LAYOUT_DIR)/2_floorplan.def --config flow/config.mk \
	  --output $(REPORT_DIR)/sources.toml
	diff signoff/mannar_hrw.sources.toml $(REPORT_DIR)/sources.toml
	sed -f tests/cases/floorplan_bad.sed $(LAYOUT_DIR)/3_place.def > $(REPORT_DIR)/floorplan_bad.def
	! $(FLOORPLAN_CHECK) --def $(REPORT_DIR)/floorplan_bad.def > $(REPORT_DIR)/floorplan_bad.log
	grep -c '^FAIL' $(REPORT_DIR)/floorplan_bad.log | grep -qx 6
	grep '^FAIL' $(REPORT_DIR)/floorplan_bad.log
	sed -f tests/cases/spare_cluster_bad.sed $(LAYOUT_DIR)/3_place.def > $(REPORT_DIR)/spare_cluster_bad.def
	! $(FLOORPLAN_CHECK) --def $(REPORT_DIR)/spare_cluster_bad.def > $(REPORT_DIR)/spare_cluster_bad.log
	grep -c '^FAIL' $(REPORT_DIR)/spare_cluster_bad.log | grep -qx 3
	grep -qx 'FAIL  496 spare cells, .* at least 500 and 1% to 2%' $(REPORT_DIR)/spare_cluster_bad.log
	grep -qx 'FAIL  [0-9]* of [0-9]* lattice clusters present, [0-9]* points without room: missing spare_r1c3' \
	  $(REPORT_DIR)/spare_cluster_bad.log
	grep -qx 'FAIL  every placed standard cell within 20 um of a cluster centre, [0-9]* of [0-9]* farther, worst .* um from spare_r[0-9]*c[0-9]*' \
	  $(REPORT_DIR)/spare_cluster_bad.log
	grep '^FAIL' $(REPORT_DIR)/spare_cluster_bad.log
	sed -f tests/cases/spare_input_bad.sed $(LAYOUT_DIR)/3_place.def > $(REPORT_DIR)/spare_input_bad.def
	! $(FLOORPLAN_CHECK) --def $(REPORT_DIR)/spare_input_bad.def > $(REPORT_DIR)/spare_input_bad.log
	grep -c '^FAIL' $(REPORT_DIR)/spare_input_bad.log | grep -qx 1
	grep -qx 'FAIL  every spare input on a tie net of its own cluster: spare_r2c4_nand1 B floating' $(REPORT_DIR)/spare_input_bad.log
	grep '^FAIL' $(REPORT_DIR)/spare_input_bad.log
	awk -f tests/cases/spare_tie_bad.awk $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.def > $(REPORT_DIR)/spare_tie_bad.def
	! $(FLOORPLAN_CHECK) --def $(REPORT_DIR)/spare_tie_bad.def > $(REPORT_DIR)/spare_tie_bad.log
	grep -c '^FAIL' $(REPORT_DIR)/spare_tie_bad.log | grep -qx 1
	grep -qx 'FAIL  no pin outside its cluster on a spare tie net: _[0-9]*_ A on spare_r0c0_lo' $(REPORT_DIR)/spare_tie_bad.log
	grep '^FAIL' $(REPORT_DIR)/spare_tie_bad.log

# A metal revision of the released layout brings its patches to eco/, which are applied in order
# to a copy of the sources, and its two sign-off configurations with the design descriptions that
# name that copy. Release 3.0 has none.
METAL_CONFIGS =
METAL_DESIGN_1100 =
METAL_DESIGN_1200 =

# the sources copied into the build folder with the patches of eco/ applied in order, and the
# bench's cases written again from the patched copy
METAL_DIR = build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard eco/*.patch))
STAMP_metal_sources = $(METAL_PATCHES) $(sort $(shell find rtl tb tests model models -type f -not -path '*/__pycache__/*'))
metal-sources: $(METAL_SRC)/.built
$(METAL_SRC)/.built: $(STAMP_DIR)/metal_sources.sha
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb tests model models $(METAL_SRC)/
	$(foreach patch,$(METAL_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $(patch)$(newline))
	python3 $(METAL_SRC)/tests/gen_cases.py --out $(METAL_SRC)/tests/cases
	touch $@

# the patched RTL with the base's synthesis script and constraints
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL))
STAMP_metal_synth = tools/synth.tcl tools/flow.mk $(SYNTH_SDC) $(MODE_SDC) constraints/mannar_hrw_ports.sdc
metal-synth: $(METAL_SYNTH_DIR)/netlist.v
$(METAL_SYNTH_DIR)/netlist.v: SYNTH_DIR = $(METAL_SYNTH_DIR)
$(METAL_SYNTH_DIR)/netlist.v: RTL = $(METAL_RTL)
# the platform is taken as the base left it, since its stamp holds the thread count and a
# rebuild would put every base stage out of date
$(METAL_SYNTH_DIR)/netlist.v: $(STAMP_DIR)/metal_synth.sha $(METAL_SRC)/.built $(PLATFORM_DIR)/lef
	$(synthesize)

# continuous integration: sign-off's lock check and the design descriptions of both grades, the
# function checks of sign-off at the 1.1 GHz grade on the sources and, with a metal revision, on
# its patched copy, then the flow's part at both grades
SIGNOFF_FUNCTION = design,bench,coverage,mutants
ci-function:
	python3 model/hrw_model.py --self-test
	mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) -j 4 --out build/signoff/function$(PRODUCT_SUFFIX) \
	  | tee build/function$(PRODUCT_SUFFIX).log
	tail -1 build/function$(PRODUCT_SUFFIX).log | grep -q '^SIGNOFF PARTIAL'

ci-function-metal: metal-sources
	python3 $(METAL_SRC)/model/hrw_model.py --self-test
	test -n "$(METAL_CONFIGS)" || { echo "metal revision: METAL_CONFIGS names no configuration"; exit 1; }
	signoff run $(firstword $(METAL_CONFIGS)) --only $(SIGNOFF_FUNCTION) -j 4 --out build/signoff/function_metal \
	  | tee build/function_metal.log
	tail -1 build/function_metal.log | grep -q '^SIGNOFF PARTIAL'

ci-flow: check-floorplan early equiv

# CI covers both memory lists. The function checks run beside the flow's part, which keeps CI
# within 20 minutes. Each product's flow runs with one job, since its stages must not start side
# by side, and the two products' flows run one after the other.
ci:
	$(MAKE) PRODUCT=base lock check-design-grades
	$(MAKE) PRODUCT=m128 lock check-design-grades
	$(MAKE) PRODUCT=base ci-function & job=$$!; \
	$(MAKE) PRODUCT=m128 ci-function & m128_job=$$!; \
	$(if $(METAL_CONFIGS),$(MAKE) PRODUCT=base ci-function-metal & metal_job=$$!;,metal_job=;) \
	flow=0; $(MAKE) -j 1 PRODUCT=base ci-flow || flow=$$?; \
	flow_m128=0; $(MAKE) -j 1 PRODUCT=m128 ci-flow || flow_m128=$$?; \
	function=0; wait $$job || function=$$?; \
	function_m128=0; wait $$m128_job || function_m128=$$?; \
	function_metal=0; test -z "$$metal_job" || wait $$metal_job || function_metal=$$?; \
	test $$flow -eq 0 -a $$flow_m128 -eq 0 -a $$function -eq 0 -a $$function_m128 -eq 0 -a $$function_metal -eq 0

# the whole sign-off from a clean checkout: each product as signoff-product builds and signs it off,
# the base first with a metal revision where there is one (signoff-metal), then the derivative and
# its abstract against the base's, every configuration required to end in SIGNOFF PASS. It keeps
# going, so that one run gives every verdict.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) -k PRODUCT=base signoff-product $(if $(METAL_CONFIGS),signoff-metal) || status=1; \
	$(MAKE) -k PRODUCT=m128 signoff-product || status=1; \
	$(MAKE) PRODUCT=m128 check-abstract || status=1; \
	exit $$status

# one product alone (PRODUCT=base or m128): layout to GDS, the project's own checks, the hand-off
# views, the spare report and base digest, then the command on the one layout at each grade
signoff-product: gds check-layers handoff check-design-grades spare-report base-digest
	$(MAKE) checks
	$(MAKE) signoff-configs || { $(MAKE) correlation; exit 1; }
	$(MAKE) correlation
	$(MAKE) macro-slack

# the command on the one layout at each grade
signoff-configs:
	$(call signoff_each,$(SIGNOFF_CONFIGS),,-j $(THREADS) $(SIGNOFF_FLAGS),PASS)

# The flow's slack beside the sign-off's on the final layout at each grade (flow/correlation.py),
# from the tables of the sign-off run; the hold ECO times the layout this way. A copy of the
# 1.1 GHz grade's FF table with one macro data input's slack 5 ps lower must fail on that class.
# The flow's delay calculation read the long paths into the macro data inputs up to 1.24 ps
# slower than the sign-off on the release 3.0 layout, on paths with about 100 ps of hold slack.
CORRELATION_LIMITS = --limit "macro data inputs, hold at FF=1.5"
correlation_signoff = build/signoff/$(basename $(notdir $(GRADE_CONFIG_$(1))))/timing/func
correlation: $(LAYOUT_DIR)/6_final.gds
	mkdir -p $(REPORT_DIR)
	$(call extract_spef,$(LAYOUT_DIR)/6_final.def,$(REPORT_DIR)/correlation.spef)
	$(foreach grade,$(GRADES),$(call correlation_table,$(RESULTS)/6_final.odb,constraints/mannar_hrw_$(GRADE_MODE_$(grade)).sdc,$(REPORT_DIR)/correlation.spef,$(REPORT_DIR)/correlation_$(grade).tsv)$(newline))
	awk -f tests/cases/correlation_bad.awk $(call correlation_signoff,1100)/FF/sta.tsv > $(REPORT_DIR)/correlation_bad.tsv
	! python3 flow/correlation.py --flow $(REPORT_DIR)/correlation_1100.tsv --signoff-fast $(REPORT_DIR)/correlation_bad.tsv \
	  --signoff-slow $(call correlation_signoff,1100)/SS/sta.tsv $(CORRELATION_LIMITS) > $(REPORT_DIR)/correlation_bad.rpt
	grep -c '^FAIL' $(REPORT_DIR)/correlation_bad.rpt | grep -qx 1
	grep '^FAIL  macro data inputs, hold at FF' $(REPORT_DIR)/correlation_bad.rpt
	rm -f $(REPORT_DIR)/correlation.spef $(REPORT_DIR)/correlation_bad.tsv
	status=0; $(foreach grade,$(GRADES),python3 flow/correlation.py --flow $(REPORT_DIR)/correlation_$(grade).tsv \
	  --signoff-fast $(call correlation_signoff,$(grade))/FF/sta.tsv --signoff-slow $(call correlation_signoff,$(grade))/SS/sta.tsv \
	  $(CORRELATION_LIMITS) > $(REPORT_DIR)/correlation_$(grade).rpt || status=1; ) \
	cat $(foreach grade,$(GRADES),$(REPORT_DIR)/correlation_$(grade).rpt); exit $$status

# each grade's worst setup at SS and hold at FF from its sign-off run, with the paths that end or
# start at a macro pin apart, since the macro views are typical only and their slack is an estimate
macro-slack:
	mkdir -p $(REPORT_DIR)
	$(foreach grade,$(GRADES),python3 flow/macro_slack.py --slow $(call correlation_signoff,$(grade))/SS/sta.tsv \
	  --fast $(call correlation_signoff,$(grade))/FF/sta.tsv > $(REPORT_DIR)/macro_slack_$(grade).rpt \
	  || { cat $(REPORT_DIR)/macro_slack_$(grade).rpt; exit 1; }$(newline))
	cat $(foreach grade,$(GRADES),$(REPORT_DIR)/macro_slack_$(grade).rpt)

clean:
	rm -rf $(PLATFORM_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(LAYOUT_DIR) $(HANDOFF_DIR) $(REPORT_DIR) $(STAMP_DIR) build/equiv$(PRODUCT_SUFFIX) $(METAL_DIR) \
	  $(BUILD)/layout_picture.png $(foreach config,$(SIGNOFF_CONFIGS) $(METAL_CONFIGS),$(addprefix build/signoff/$(basename $(notdir $(config))),.early .early.log .lock .lock.log))

# checks of the targets that sign-off does not measure, on the final layout where there is one and
# else on the placed layout, or on the one given as CHECK_LAYOUT (a DEF; CHECK_SPEF gives its
# parasitics). The final layout is timed on the parasitics extracted for the hand-off views, and
# only a layout before routing on placement estimates.
CHECK_DIR = $(BUILD)/checks
CHECK_THREADS = 4
CHECK_LAYOUT ?= $(firstword $(wildcard $(LAYOUT_DIR)/6_final.def) $(LAYOUT_DIR)/3_place.def)
CHECK_TREE ?= $(firstword $(wildcard $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/4_cts.def))
CHECK_SPEF ?= $(if $(filter %/6_final.def,$(CHECK_LAYOUT)),$(HANDOFF_DIR)/$(TOP)_ss.spef)
TREE_SPEF = $(if $(filter $(CHECK_LAYOUT),$(CHECK_TREE)),$(CHECK_SPEF))
CHECK_NETLIST = $(CHECK_DIR)/netlist/$(notdir $(CHECK_LAYOUT:.def=.v))
KIT_MODELS = $(CHECK_DIR)/models/cells.v $(if $(filter fakeram_256x64,$(MACROS)),$(CHECK_DIR)/models/fakeram_256x64.v) \
  $(CHECK_DIR)/models/fakeram7_256x32.v
CELL_MODELS = $(KIT_MODELS) models/fakeram7_64x28.v $(if $(filter fakeram7_128x64,$(MACROS)),models/fakeram7_128x64.v)
BENCH ?= tb/mannar_hrw_tb.sv
TYPICAL_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include tools/checks.mk

.PHONY: checks check-slvt check-utilization check-spares check-scan check-reset check-power check-arrival check-netlist check-mix \
  check-rate-trace check-design-grades $(addprefix check-power-,$(GRADES)) $(addprefix check-arrival-,$(GRADES))

checks: check-slvt check-utilization check-spares check-scan check-reset check-power check-arrival check-mix check-rate-trace

# each grade's design description is the 1.1 GHz one but for the clock periods, which equal those of
# its constraints, for the base and for a metal revision's copy; a copy that
# tests/cases/design_grade_bad.sed breaks must fail on the core reset alone
DESIGN_GRADES = python3 checks/design_grades.py --reference $(GRADE_DESIGN_1100) constraints/$(TOP)_$(GRADE_MODE_1100).sdc
check-design-grades:
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/design_grade_bad.sed $(GRADE_DESIGN_1200) > $(CHECK_DIR)/design_grade_bad.json
	! $(DESIGN_GRADES) --grade $(CHECK_DIR)/design_grade_bad.json constraints/$(TOP)_$(GRADE_MODE_1200).sdc \
	  > $(CHECK_DIR)/design_grade_bad.log
	grep -c '^FAIL' $(CHECK_DIR)/design_grade_bad.log | grep -qx 1
	grep '^FAIL design_grades: .*: reset\.sync is false ' $(CHECK_DIR)/design_grade_bad.log
	$(DESIGN_GRADES) $(foreach grade,$(filter-out 1100,$(GRADES)),--grade $(GRADE_DESIGN_$(grade)) constraints/$(TOP)_$(GRADE_MODE_$(grade)).sdc)
	$(if $(METAL_DESIGN_1100),python3 checks/design_grades.py --reference $(METAL_DESIGN_1100) \
	  constraints/$(TOP)_$(GRADE_MODE_1100).sdc --grade $(METAL_DESIGN_1200) constraints/$(TOP)_$(GRADE_MODE_1200).sdc)

$(KIT_MODELS) &: checks/cell_models.py
	python3 checks/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog --output $(CHECK_DIR)/models

# the layout's netlist, written afresh on every call since the layout can change under it
check-netlist:
	mkdir -p $(dir $(CHECK_NETLIST))
	test -f $(CHECK_LAYOUT)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(CHECK_LAYOUT) NETLIST=$(CHECK_NETLIST) \
	  openroad -exit -no_init -threads $(CHECK_THREADS) checks/def_netlist.tcl > $(CHECK_NETLIST).log 2>&1 \
	  || { tail -20 $(CHECK_NETLIST).log; exit 1; }

check-slvt:
	mkdir -p $(CHECK_DIR)
	! python3 checks/slvt_share.py tests/cases/slvt_bad.v > $(CHECK_DIR)/slvt_bad.log
	grep '^FAIL slvt_share' $(CHECK_DIR)/slvt_bad.log
	python3 checks/slvt_share.py $(CHECK_LAYOUT)

# the floorplan check, spare rule included, on the checked layout, where every spare flop must
# hang on the ungated core_clk tree through its buffers alone
check-spares:
	mkdir -p $(CHECK_DIR)
	test -f $(CHECK_LAYOUT)
	$(FLOORPLAN_CHECK) --def $(CHECK_LAYOUT) > $(CHECK_DIR)/spares.log || { grep '^FAIL' $(CHECK_DIR)/spares.log; exit 1; }
	grep -E 'spare|cluster' $(CHECK_DIR)/spares.log

UTILIZATION_CHECK = python3 checks/utilization.py --netlist $(SYNTH_DIR)/netlist.v --lef-dir $(PLATFORM_DIR)/lef
check-utilization:
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/utilization_bad.sed $(LAYOUT_DIR)/2_floorplan.def > $(CHECK_DIR)/utilization_bad.def
	! $(UTILIZATION_CHECK) --floorplan $(CHECK_DIR)/utilization_bad.def --layout $(CHECK_LAYOUT) \
	  > $(CHECK_DIR)/utilization_bad.log
	grep '^FAIL utilization' $(CHECK_DIR)/utilization_bad.log
	$(UTILIZATION_CHECK) --floorplan $(LAYOUT_DIR)/2_floorplan.def --layout $(CHECK_LAYOUT)

# the broken copy must fail on exactly one chain
SCAN_CHECK = python3 checks/scan_shift.py --chains $(LAYOUT_DIR)/scan_chains.txt --models $(CELL_MODELS) \
  --simulator "$(SIMULATE)"
check-scan: check-netlist $(KIT_MODELS)
	sed -f tests/cases/scan_bad.sed $(CHECK_NETLIST) > $(CHECK_DIR)/scan_bad.v
	! $(SCAN_CHECK) --netlist $(CHECK_DIR)/scan_bad.v --work $(CHECK_DIR)/scan_bad > $(CHECK_DIR)/scan_bad.log
	grep -c '^chain [0-9]*: ' $(CHECK_DIR)/scan_bad.log | grep -qx 1
	grep '^FAIL scan_shift' $(CHECK_DIR)/scan_bad.log
	$(SCAN_CHECK) --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/scan

# the broken copies must fail on s_axil_bresp, on the DROP_UNDERFLOW register alone and on CONTROL
# alone; the RTL and the netlist both run before the verdict
RESET_CHECK = python3 checks/reset_sim.py --models $(CELL_MODELS) --simulator "$(SIMULATE)" \
  --random-start-simulator "$(SIMULATE_RANDOM_START)"
check-reset: check-netlist $(KIT_MODELS)
	mkdir -p $(CHECK_DIR)/reset_bad_rtl $(CHECK_DIR)/reset_counter_bad_rtl $(CHECK_DIR)/reset_control_bad_rtl
	for file in $(RTL); do \
	  sed -f tests/cases/reset_bad.sed $$file > $(CHECK_DIR)/reset_bad_rtl/$$(basename $$file); \
	  sed -f tests/cases/reset_counter_bad.sed $$file > $(CHECK_DIR)/reset_counter_bad_rtl/$$(basename $$file); \
	  sed -f tests/cases/reset_control_bad.sed $$file > $(CHECK_DIR)/reset_control_bad_rtl/$$(basename $$file); \
	done
	! $(RESET_CHECK) --design $(addprefix $(CHECK_DIR)/reset_bad_rtl/,$(notdir $(RTL))) --name broken \
	  --work $(CHECK_DIR)/reset_bad > $(CHECK_DIR)/reset_bad.log
	grep '^unknown s_axil_bresp ' $(CHECK_DIR)/reset_bad.log
	grep '^FAIL reset_sim' $(CHECK_DIR)/reset_bad.log
	! $(RESET_CHECK) --design $(addprefix $(CHECK_DIR)/reset_counter_bad_rtl/,$(notdir $(RTL))) --name broken-counter \
	  --work $(CHECK_DIR)/reset_counter_bad > $(CHECK_DIR)/reset_counter_bad.log
	grep -c '^register ' $(CHECK_DIR)/reset_counter_bad.log | grep -qx 1
	grep '^register DROP_UNDERFLOW ' $(CHECK_DIR)/reset_counter_bad.log
	grep '^FAIL reset_sim' $(CHECK_DIR)/reset_counter_bad.log
	! $(RESET_CHECK) --design $(addprefix $(CHECK_DIR)/reset_control_bad_rtl/,$(notdir $(RTL))) --name broken-control \
	  --work $(CHECK_DIR)/reset_control_bad > $(CHECK_DIR)/reset_control_bad.log
	! grep '^register ' $(CHECK_DIR)/reset_control_bad.log | grep -v '^register CONTROL '
	grep '^register CONTROL ' $(CHECK_DIR)/reset_control_bad.log
	grep '^FAIL reset_sim' $(CHECK_DIR)/reset_control_bad.log
	status=0; \
	$(RESET_CHECK) --design $(RTL) --name rtl --work $(CHECK_DIR)/reset_rtl || status=1; \
	$(RESET_CHECK) --design $(CHECK_NETLIST) --name $(notdir $(CHECK_NETLIST)) --work $(CHECK_DIR)/reset_netlist || status=1; \
	exit $$status

$(HANDOFF_DIR)/%.spef: $(HANDOFF_DIR)/MANIFEST
	test -f $@

# idle power and port-register arrival at each grade's clocks
check-power: $(addprefix check-power-,$(GRADES))

$(addprefix check-power-,$(GRADES)): check-power-%: check-netlist $(KIT_MODELS) $(CHECK_SPEF)
	python3 checks/idle_power.py --netlist $(CHECK_NETLIST) --layout $(CHECK_LAYOUT) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  $(if $(filter-out %/3_place.def,$(CHECK_LAYOUT)),--propagated) --bench $(BENCH) --models $(CELL_MODELS) \
	  --libs $(TYPICAL_LIBS) --corner "typical (TT)" --sdc constraints/$(TOP)_$(GRADE_MODE_$*).sdc \
	  --period-ps $(CORE_PERIOD_$*) --grade "$(GRADE_NAME_$*)" --platform-dir $(PLATFORM_DIR) \
	  --work $(CHECK_DIR)/power_$* --simulator "$(SIMULATE_RANDOM_START)" --threads $(CHECK_THREADS)

# a layout without a clock tree must fail, which is shown at the 1.1 GHz grade alone
ARRIVAL_CHECK = python3 checks/port_arrival.py --platform-dir $(PLATFORM_DIR) --threads $(CHECK_THREADS)
check-arrival: $(addprefix check-arrival-,$(GRADES))
	! $(ARRIVAL_CHECK) --sdc constraints/$(TOP)_$(GRADE_MODE_1100).sdc --grade "$(GRADE_NAME_1100)" \
	  --layout $(LAYOUT_DIR)/3_place.def --work $(CHECK_DIR)/arrival_bad > $(CHECK_DIR)/arrival_bad.log
	grep '^FAIL port_arrival' $(CHECK_DIR)/arrival_bad.log

$(addprefix check-arrival-,$(GRADES)): check-arrival-%: $(TREE_SPEF)
	test -n "$(CHECK_TREE)" || { echo "FAIL port_arrival: no layout with a clock tree under $(LAYOUT_DIR)"; exit 1; }
	$(ARRIVAL_CHECK) --sdc constraints/$(TOP)_$(GRADE_MODE_$*).sdc --grade "$(GRADE_NAME_$*)" \
	  --layout $(CHECK_TREE) $(if $(TREE_SPEF),--spef $(TREE_SPEF)) --work $(CHECK_DIR)/arrival_$*

# the full-rate mix of growing and non-growing frames, which must also fail on a copy of the RTL
# whose stages advance as one, close no empty slot and whose output FIFO stores no lag
MIX_CHECK = python3 checks/rate_mix.py --models $(CELL_MODELS) --bench $(BENCH) --simulator "$(SIMULATE)"
check-mix: $(KIT_MODELS)
	mkdir -p $(CHECK_DIR)/mix_bad_rtl
	for file in $(RTL); do sed -f tests/cases/mix_bad.sed $$file > $(CHECK_DIR)/mix_bad_rtl/$$(basename $$file); done
	! $(MIX_CHECK) --design $(addprefix $(CHECK_DIR)/mix_bad_rtl/,$(notdir $(RTL))) --name broken \
	  --work $(CHECK_DIR)/mix_bad > $(CHECK_DIR)/mix_bad.log
	grep '^FAIL mix_rate broken' $(CHECK_DIR)/mix_bad.log
	$(MIX_CHECK) --design $(RTL) --name rtl --work $(CHECK_DIR)/mix

# the model's own copy of the rate rule and latency bound judges the testbench's trace, and must
# disagree with a trace whose first rate line is changed
RATE_TRACE = python3 checks/rate_trace.py --models $(CELL_MODELS) --bench $(BENCH) --simulator "$(SIMULATE)"
check-rate-trace: $(KIT_MODELS)
	python3 model/hrw_model.py --self-test
	$(RATE_TRACE) --design $(RTL) --work $(CHECK_DIR)/rate_trace
	sed -f tests/cases/rate_trace_bad.sed $(CHECK_DIR)/rate_trace/w4.log > $(CHECK_DIR)/rate_trace_bad.log
	! python3 checks/rate_trace.py --log $(CHECK_DIR)/rate_trace_bad.log --work $(CHECK_DIR)/rate_trace_bad \
	  > $(CHECK_DIR)/rate_trace_bad.out
	grep '^FAIL rate_trace' $(CHECK_DIR)/rate_trace_bad.out

# Metal revision of the released layout. The patched RTL's netlist comes from metal-synth; the
# changed logic is mapped onto spare cells, their pins are reconnected and only the touched nets
# are routed, on M4 and below, in a session where every other net is fixed.
include tools/eco.mk

.PHONY: metal-picture metal-checks metal-check-spares metal-start metal-cones metal-map metal-bind metal-edit metal-route metal-timing metal-paths metal-base-timing metal-scan metal-layout metal-report \
  metal-handoff metal-check-handoff

METAL_NETLIST ?= $(METAL_DIR)/synth/netlist.v
METAL_PATCH = $(METAL_DIR)/patch
METAL_LAYOUT = $(METAL_DIR)/layout
METAL_REPORTS = $(METAL_DIR)/reports
METAL_FLOW_DIR = $(METAL_DIR)/flow
METAL_RESULTS = $(METAL_FLOW_DIR)/results/asap7/mannar_hrw/base
METAL_DIGEST = eco/base_3_3.digest
METAL_FLOP_CLUSTER = spare_regport
METAL_TOP_LAYER = M4
METAL_SPARES = INVx2 BUFx4 NAND2xp5 NOR2xp33 AOI22xp5 OAI22xp5 XNOR2xp5 AND2x2 OR2x2
METAL_LEFS = $(LAYOUT_LEFS)

# the rebuilt base layout must be the released one
metal-start: $(METAL_DIR)/start.log
$(METAL_DIR)/start.log: $(METAL_DIGEST) $(LAYOUT_DIR)/6_final.def
	mkdir -p $(METAL_DIR)
	$(BASE_DIGEST) --gds-dir $(PLATFORM_DIR)/gds --def $(LAYOUT_DIR)/6_final.def --compare $(METAL_DIGEST) > $@.new \
	  || { grep FAIL $@.new; echo "ECO: the rebuilt base differs from $(METAL_DIGEST)"; exit 1; }
	mv $@.new $@

# The digest is the one committed from the base release's release run. A digest of the base in
# this build would pass any rebuild, so none stands in for a missing file.
$(METAL_DIGEST):
	@echo "ECO: $@ is missing. It holds the digest of the base layout from its release run (make base-digest) and must be committed."
	@exit 1

# registers whose inputs the patched RTL changes, proven, and their new logic as cones over
# nets of the layout
metal-cones: $(METAL_PATCH)/cones.v
# the base netlist is read as it stands, so that no flow stage runs again here
$(METAL_PATCH)/cones.v: flow/eco_cones.py flow/eco_netlist.py $(METAL_DIR)/start.log $(METAL_NETLIST)
	mkdir -p $(METAL_PATCH)
	python3 flow/eco_cones.py --top $(TOP) --before $(SYNTH_DIR)/netlist.v --after $(METAL_NETLIST) \
	  --layout $(LAYOUT_DIR)/6_final.v --def $(LAYOUT_DIR)/6_final.def --liberty $(SLOW_LIBS) \
	  --rtl $(RTL) --patched-rtl $(addprefix $(METAL_SRC)/,$(RTL)) \
	  --spare-masters $(addsuffix _ASAP7_75t_L,$(METAL_SPARES)) --spare-liberty $(METAL_PATCH)/spares.lib \
	  --boundary $(METAL_PATCH)/boundary.json --proof $(METAL_PATCH)/changed_proof.v --cones $@.new | tee $(METAL_PATCH)/cones.log
	mv $@.new $@

metal-map: $(METAL_PATCH)/mapped.v
$(METAL_PATCH)/mapped.v: $(METAL_PATCH)/cones.v tools/eco.mk flow/eco_cones.sdc
	$(call metal_map,$<,$(METAL_PATCH)/spares.lib,$@)

# spares nearest to the pins that they serve, the new flop on a chain, proven against the netlist
metal-bind: $(METAL_PATCH)/edits.tcl
$(METAL_PATCH)/edits.tcl: flow/eco_bind.py $(METAL_PATCH)/mapped.v $(REPORT_DIR)/spares.tsv $(LAYOUT_DIR)/scan_chains.txt
	python3 flow/eco_bind.py --top $(TOP) --after $(METAL_NETLIST) --layout $(LAYOUT_DIR)/6_final.v \
	  --def $(LAYOUT_DIR)/6_final.def --liberty $(SLOW_LIBS) --boundary $(METAL_PATCH)/boundary.json \
	  --mapped $(METAL_PATCH)/mapped.v --spares $(REPORT_DIR)/spares.tsv --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --nets $(METAL_PATCH)/nets.txt --chains-out $(METAL_PATCH)/scan_chains.txt --cells-out $(METAL_PATCH)/cells.tsv \
	  --proof $(METAL_PATCH)/bind_proof.v --flop-cluster $(METAL_FLOP_CLUSTER) --edits $@.new | tee $(METAL_PATCH)/bind.log
	mv $@.new $@

$(REPORT_DIR)/spares.tsv: $(LAYOUT_DIR)/6_final.def
	$(MAKE) --no-print-directory spare-report

metal-edit: $(METAL_LAYOUT)/1_edit.def
$(METAL_LAYOUT)/1_edit.def: flow/eco_edit.tcl $(METAL_PATCH)/edits.tcl tools/eco.mk
	mkdir -p $(METAL_LAYOUT)
	$(call metal_laypnr,flow/eco_edit.tcl,$(METAL_LAYOUT)/1_edit.log,LEF_FILES="$(METAL_LEFS)" DEF_FILE=$(LAYOUT_DIR)/6_final.def \
	  ECO_EDITS=$(METAL_PATCH)/edits.tcl ECO_NETS=$(METAL_PATCH)/nets.txt OUTPUT_DEF=$@)
	grep -h '^eco edit' $(METAL_LAYOUT)/1_edit.log

# the touched nets routed in a scratch layout where every other net is special wiring, then
# spliced back; the result must keep every other net's wiring and the base digest
metal-route: $(METAL_LAYOUT)/4_route.def
$(METAL_LAYOUT)/4_route.def: flow/eco_hold_nets.py flow/eco_route.tcl flow/eco_splice.py $(METAL_LAYOUT)/1_edit.def
	python3 flow/eco_hold_nets.py --def $(METAL_LAYOUT)/1_edit.def --base $(LAYOUT_DIR)/6_final.def \
	  --nets $(METAL_PATCH)/nets.txt --lef-dir $(PLATFORM_DIR)/lef --top-layer $(METAL_TOP_LAYER) \
	  --output $(METAL_LAYOUT)/2_scratch.def
	$(call metal_laypnr,flow/eco_route.tcl,$(METAL_LAYOUT)/3_route.log,LEF_FILES="$(METAL_LEFS)" \
	  DEF_FILE=$(METAL_LAYOUT)/2_scratch.def BOTTOM_LAYER=M2 TOP_LAYER=$(METAL_TOP_LAYER) \
	  DRC_REPORT=$(METAL_LAYOUT)/3_route.drc OUTPUT_DEF=$(METAL_LAYOUT)/3_routed.def)
	grep -h 'eco route\|Number of violations' $(METAL_LAYOUT)/3_route.log | tail -2
	test ! -s $(METAL_LAYOUT)/3_route.drc || { echo "ECO route: the router left violations"; exit 1; }
	python3 flow/eco_splice.py --def $(METAL_LAYOUT)/1_edit.def --routed $(METAL_LAYOUT)/3_routed.def \
	  --base $(LAYOUT_DIR)/6_final.def --nets $(METAL_PATCH)/nets.txt --top-layer $(METAL_TOP_LAYER) --output $@.new \
	  | tee $(METAL_LAYOUT)/4_splice.log
	$(BASE_DIGEST) --gds-dir $(PLATFORM_DIR)/gds --def $@.new --compare $(METAL_DIGEST) > $(METAL_LAYOUT)/4_digest.log \
	  || { grep FAIL $(METAL_LAYOUT)/4_digest.log; exit 1; }
	grep '^pass' $(METAL_LAYOUT)/4_digest.log
	mv $@.new $@

# setup at SS and hold at FF on extracted wires, both grades and scan shift
metal-timing: $(METAL_REPORTS)/timing.done
$(METAL_REPORTS)/timing.done: $(METAL_LAYOUT)/4_route.def flow/eco_database.tcl
	mkdir -p $(METAL_REPORTS)
	$(call metal_laypnr,flow/eco_database.tcl,$(METAL_LAYOUT)/4_route.odb.log,LEF_FILES="$(METAL_LEFS)" \
	  DEF_FILE=$< OUTPUT_ODB=$(METAL_LAYOUT)/4_route.odb OUTPUT_VERILOG=$(METAL_LAYOUT)/4_route.v)
	$(foreach mode,$(HANDOFF_MODES),$(call report_corners,$(METAL_LAYOUT)/4_route.odb,constraints/$(TOP)_$(mode).sdc,extracted,\
	  $(METAL_REPORTS)/after.$(mode).rpt)$(newline))
	touch $@

# the base's finishing and GDS merge on the ECO database, in a work folder of its own, and the
# result held to the base digest again
METAL_BASE_RESULTS := $(RESULTS)
metal-layout: $(METAL_LAYOUT)/6_final.gds
$(METAL_LAYOUT)/6_final.gds: private FLOW_DIR = $(METAL_FLOW_DIR)
$(METAL_LAYOUT)/6_final.gds: $(METAL_REPORTS)/timing.done
	rm -rf $(METAL_FLOW_DIR) && mkdir -p $(METAL_RESULTS)
	cp $(METAL_LAYOUT)/4_route.odb $(METAL_RESULTS)/5_route.odb
	cp $(METAL_BASE_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(call run_stages,do-finish do-gds,gds)
	$(call write_def,$(METAL_RESULTS)/6_final.odb,$(METAL_LAYOUT)/6_final.def)
	$(BASE_DIGEST) --gds-dir $(PLATFORM_DIR)/gds --def $(METAL_LAYOUT)/6_final.def --compare $(METAL_DIGEST) \
	  > $(METAL_LAYOUT)/6_digest.log || { grep FAIL $(METAL_LAYOUT)/6_digest.log; exit 1; }
	grep '^pass' $(METAL_LAYOUT)/6_digest.log
	cp $(METAL_RESULTS)/6_final.v $(METAL_LAYOUT)/6_final.v
	cp $(METAL_PATCH)/scan_chains.txt $(METAL_LAYOUT)/scan_chains.txt
	cp $(METAL_RESULTS)/6_final.gds $@.new
	$(LAYER_CHECK) --gds $@.new
	mv $@.new $@

# spares used and left on the ECO layout, the cells that the ECO uses and its routed nets
metal-report: $(METAL_REPORTS)/summary.txt
$(METAL_REPORTS)/summary.txt: $(METAL_LAYOUT)/6_final.gds flow/eco_summary.py flow/spare_report.py
	python3 flow/spare_report.py --def $(METAL_LAYOUT)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
	  --table $(METAL_REPORTS)/spares.rpt --cells $(METAL_REPORTS)/spares.tsv
	python3 flow/eco_summary.py --def $(METAL_LAYOUT)/6_final.def --cells $(METAL_PATCH)/cells.tsv \
	  --nets $(METAL_PATCH)/nets.txt --spares $(METAL_REPORTS)/spares.tsv --output $@.new
	tail -1 $@.new
	mv $@.new $@

# worst setup and hold through each spare that the ECO uses, every mode
metal-paths: $(METAL_REPORTS)/paths.done
$(METAL_REPORTS)/paths.done: $(METAL_REPORTS)/timing.done flow/eco_paths.tcl
	$(foreach mode,$(HANDOFF_MODES),$(call metal_laypnr,flow/eco_paths.tcl,$(METAL_REPORTS)/paths.$(mode).rpt,\
	  PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(METAL_LAYOUT)/4_route.odb SDC_FILE=constraints/$(TOP)_$(mode).sdc \
	  ECO_CELLS=$(METAL_PATCH)/cells.tsv SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)")$(newline))
	touch $@

# the base layout read from its DEF and timed the same way, for comparison
metal-base-timing: $(METAL_REPORTS)/before.done
$(METAL_REPORTS)/before.done: $(METAL_DIR)/start.log flow/eco_database.tcl
	mkdir -p $(METAL_REPORTS) $(METAL_LAYOUT)
	$(call metal_laypnr,flow/eco_database.tcl,$(METAL_LAYOUT)/0_base.odb.log,LEF_FILES="$(METAL_LEFS)" \
	  DEF_FILE=$(LAYOUT_DIR)/6_final.def OUTPUT_ODB=$(METAL_LAYOUT)/0_base.odb OUTPUT_VERILOG=$(METAL_LAYOUT)/0_base.v)
	$(foreach mode,$(HANDOFF_MODES),$(call report_corners,$(METAL_LAYOUT)/0_base.odb,constraints/$(TOP)_$(mode).sdc,extracted,\
	  $(METAL_REPORTS)/before.$(mode).rpt)$(newline))
	touch $@

# the new flop on chain 14 by metal: every chain shifted through on the ECO netlist
metal-scan: $(METAL_REPORTS)/scan_shift.log
$(METAL_REPORTS)/scan_shift.log: $(METAL_REPORTS)/timing.done $(METAL_PATCH)/scan_chains.txt $(KIT_MODELS)
	python3 checks/scan_shift.py --chains $(METAL_PATCH)/scan_chains.txt --models $(CELL_MODELS) \
	  --simulator "$(SIMULATE)" --netlist $(METAL_LAYOUT)/4_route.v --work $(METAL_DIR)/scan > $@.new \
	  || { tail -5 $@.new; exit 1; }
	grep '^PASS' $@.new
	mv $@.new $@

# picture of the ECO layout with the spares that it uses in red and its routed nets in magenta
metal-picture: $(METAL_LAYOUT)/6_final.gds flow/eco_picture.py
	cd flow && $(PYTHON_EXE) eco_picture.py --def $(abspath $(METAL_LAYOUT)/6_final.def) \
	  --lef $(abspath $(addprefix $(PLATFORM_DIR)/lef/,$(FLOORPLAN_LEFS))) --cells $(abspath $(METAL_PATCH)/cells.tsv) \
	  --nets $(abspath $(METAL_PATCH)/nets.txt) --output $(abspath $(METAL_DIR)/eco_layout.png)

# the floorplan check on the ECO layout, spare rule included, with the spares that the ECO lists
# as used taken as connected; the same check must fail when the list leaves one of them out
metal-check-spares: $(METAL_REPORTS)/spares_check.log
$(METAL_REPORTS)/spares_check.log: $(METAL_LAYOUT)/6_final.gds $(METAL_PATCH)/cells.tsv
	$(FLOORPLAN_CHECK) --def $(METAL_LAYOUT)/6_final.def --used $(METAL_PATCH)/cells.tsv > $@.new \
	  || { grep '^FAIL' $@.new; exit 1; }
	sed '2d' $(METAL_PATCH)/cells.tsv > $(METAL_REPORTS)/cells_bad.tsv
	! $(FLOORPLAN_CHECK) --def $(METAL_LAYOUT)/6_final.def --used $(METAL_REPORTS)/cells_bad.tsv \
	  > $(METAL_REPORTS)/spares_check_bad.log
	grep '^FAIL' $(METAL_REPORTS)/spares_check_bad.log
	grep -E 'used by a metal|spare input|output loaded' $@.new
	mv $@.new $@

# hand-off views of the revision from the ECO database, by the base's recipes and checks. The
# folders are private to these targets, so that no rule below them, the base stages in
# particular, runs with them.
METAL_HANDOFF_DIR = $(METAL_DIR)/handoff
metal-handoff: metal-check-handoff
$(METAL_HANDOFF_DIR)/MANIFEST metal-check-handoff: private HANDOFF_DIR = $(METAL_HANDOFF_DIR)
$(METAL_HANDOFF_DIR)/MANIFEST metal-check-handoff: private HANDOFF_WORK = $(METAL_REPORTS)/handoff
$(METAL_HANDOFF_DIR)/MANIFEST: private HANDOFF_ODB = $(METAL_RESULTS)/6_final.odb
$(METAL_HANDOFF_DIR)/MANIFEST: private HANDOFF_LAYOUT = $(METAL_LAYOUT)
$(METAL_HANDOFF_DIR)/MANIFEST: $(STAMP_handoff) $(METAL_LAYOUT)/6_final.gds
	$(write_handoff)

# the scan description must hold every chain's length as the binding left it
metal-check-handoff: $(METAL_HANDOFF_DIR)/MANIFEST
	$(check_handoff)
	awk '/^chain / { flops += $$NF; chains++ } END { print "chains", chains, "flops", flops }' $(METAL_PATCH)/scan_chains.txt \
	  > $(METAL_REPORTS)/chains.txt
	grep -x -f $(METAL_REPORTS)/chains.txt $(METAL_HANDOFF_DIR)/$(TOP)_scan_chains.txt

# the project's own checks on the ECO layout that the chains and spares do not cover: reset from X
# on the patched RTL and the ECO netlist, idle power on the patched testbench, and the port-register
# arrival on the ECO's hand-off parasitics
METAL_CHECKS = CHECK_LAYOUT=$(METAL_LAYOUT)/6_final.def CHECK_SPEF=$(METAL_DIR)/handoff/$(TOP)_ss.spef \
  CHECK_TREE=$(METAL_LAYOUT)/6_final.def CHECK_DIR=$(METAL_DIR)/checks RTL="$(METAL_RTL)" BENCH=$(METAL_SRC)/tb/mannar_hrw_tb.sv
metal-checks: metal-handoff
	$(MAKE) check-reset check-power check-arrival $(METAL_CHECKS)

# the revision on the base layout of the build: the ECO layout, its scan shift, spares used and
# left and hand-off views, then both of its configurations
signoff-metal: metal-layout metal-scan metal-report metal-check-spares metal-handoff metal-checks metal-equiv-synth \
  metal-equiv-eco
	test -n "$(METAL_CONFIGS)" || { echo "metal revision: METAL_CONFIGS names no configuration"; exit 1; }
	$(call signoff_each,$(METAL_CONFIGS),,-j $(THREADS) $(SIGNOFF_FLAGS),PASS)
