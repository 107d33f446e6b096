SHELL = bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

DESIGN_JSON ?= design.json
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/mannar_hrw.toml

PLATFORM_DIR = build/platform/asap7_m7
SYNTH_DIR = build/synth
FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/asap7/mannar_hrw/base
LAYOUT_DIR = build/layout
REPORT_DIR = build/reports
STAMP_DIR = build/stamps
FLOW_SDC = constraints/mannar_hrw_flow.sdc
MODE_SDC = constraints/mannar_hrw_func.sdc constraints/mannar_hrw_scan.sdc

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; \
  print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
TOP = $(call design_field,top)
RTL = $(call design_field,files)
INCLUDES = $(call design_field,inc)
SLOW_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

comma = ,
define newline


endef

include tools/flow.mk

.PHONY: platform synth floorplan place early equiv picture sources check-floorplan ci ci-function ci-flow clean FORCE

# A stamp holds the digest of a stage's inputs and is rewritten only when that changes, so a
# stage reruns on new content and not on the new dates of a fresh checkout.
STAMP_platform = flow/stack_trim.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
STAMP_synth = $(RTL) tools/synth.tcl tools/flow.mk $(FLOW_SDC) $(MODE_SDC) constraints/mannar_hrw_ports.sdc
STAMP_floorplan = flow/config.mk flow/floorplan.tcl flow/macro_row.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pdn_check.tcl \
  flow/write_def.tcl tools/flow.mk
STAMP_place = flow/config.mk flow/pre_place.tcl flow/scan_stitch.tcl flow/report_timing.tcl tools/flow.mk

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) $(TOP) $(INCLUDES) $(THREADS)"; sha256sum $(STAMP_$*); } > $@.new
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
	$(foreach stage,3_3_place_gp 3_place,$(foreach mode,func scan,\
	  $(call report_timing,$(RESULTS)/$(stage).odb,constraints/mannar_hrw_$(mode).sdc,$(REPORT_DIR)/$(stage).$(mode).rpt)$(newline)))
	grep -H '^tns\|^worst slack' $(REPORT_DIR)/3_3_place_gp.*.rpt $(REPORT_DIR)/3_place.*.rpt
	grep -h -A7 '^Placement Analysis' $(FLOW_DIR)/logs/asap7/mannar_hrw/base/3_5_place_dp.log
	cp $(RESULTS)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt
	mv $@.new $@

# the placed, scan-stitched netlist against the RTL, with the scan outputs left out of both
equiv: $(LAYOUT_DIR)/3_place.def
	$(call check_equivalence,$(RESULTS)/3_place.odb,$(LAYOUT_DIR)/3_place.v)

# picture of the placed layout
picture: build/layout_picture.png
build/layout_picture.png: $(LAYOUT_DIR)/3_place.def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< PICTURE=$(abspath $@) WIDTH=800 \
	  openroad -exit -no_init -threads $(THREADS) flow/layout_picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	test -s $@

# sign-off's constraint and tap checks on the placed layout
early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< | tee build/early.log

# feed points of the bump lattice for sign-off, from the floorplan's grid
sources: $(LAYOUT_DIR)/2_floorplan.def
	python3 flow/bump_lattice.py --def $< --config flow/config.mk --output signoff/mannar_hrw.sources.toml

# the placed layout against the floorplan and scan targets; the check must also fail a copy
# that tests/cases/floorplan_bad.sed breaks
FLOORPLAN_CHECK = python3 checks/floorplan_check.py --config flow/config.mk --netlist $(SYNTH_DIR)/netlist.v \
  --lef-dir $(PLATFORM_DIR)/lef
check-floorplan: $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/2_floorplan.def
	$(FLOORPLAN_CHECK) --def $(LAYOUT_DIR)/3_place.def
	python3 flow/bump_lattice.py --def $(LAYOUT_DIR)/2_floorplan.def --config flow/config.mk \
	  --output $(REPORT_DIR)/sources.toml
	diff signoff/mannar_hrw.sources.toml $(REPORT_DIR)/sources.toml
	sed -f tests/cases/floorplan_bad.sed $(LAYOUT_DIR)/3_place.def > $(REPORT_DIR)/floorplan_bad.def
	! $(FLOORPLAN_CHECK) --def $(REPORT_DIR)/floorplan_bad.def > $(REPORT_DIR)/floorplan_bad.log
	grep -c '^FAIL' $(REPORT_DIR)/floorplan_bad.log | grep -qx 4
	grep '^FAIL' $(REPORT_DIR)/floorplan_bad.log

# continuous integration: the sign-off command's function checks, then the flow's part
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
ci-function:
	python3 model/hrw_model.py --self-test
	mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) -j 4 --out build/signoff/function | tee build/function.log
	tail -1 build/function.log | grep -q '^SIGNOFF PARTIAL'

ci-flow: check-floorplan early equiv

ci: ci-function ci-flow

clean:
	rm -rf $(PLATFORM_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(LAYOUT_DIR) $(REPORT_DIR) $(STAMP_DIR) build/early.log build/equiv build/layout_picture.png build/signoff/mannar_hrw.early
