# synthesis: gatesyn; place and route: laypnr under OpenROAD-flow-scripts
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
TOOL_VERSIONS = $(shell $(GATESYN) --version) $(shell $(LAYPNR) -version)

# Hold repair in the router's own option: an end point that meets the margin gets no delay
# cell. Without it, the repair pads ends up to about 6 ps past the margin, one cell a bit on a
# wide transfer. The flow's repairs after the clock tree and global route and the hold ECO take it.
export HOLD_REPAIR_ARGS = -hold_missed_only

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(SYNTH_DIR)/netlist.v

# synthesis; the rule fails where SLVT passes 32% of the standard cells
define synthesize
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	MACRO_MASTERS="$(MACROS)" $(GATESYN) tools/synth.tcl $(TOP) $(PLATFORM_DIR) $(SYNTH_SDC) $(SYNTH_DIR) "$(INCLUDES)" $(RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log
	awk '$$1 ~ /_ASAP7_75t_/ { cells++; if ($$1 ~ /_SL$$/) slvt++ } \
	  END { share = 100 * slvt / cells; printf "SLVT %d of %d standard cells, %.1f%%\n", slvt, cells, share; exit share > 32 }' \
	  $(SYNTH_DIR)/netlist.v
endef

# flow stages, each from the database that the stage before it left
define run_stages
	@echo "flow: $(1), log in $(FLOW_DIR)/$(2).log"
	@$(ORFS) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }
endef

# DEF of a stage's database, since OpenROAD and sign-off cannot read laypnr's
define write_def
	@echo "laypnr: $(1) to $(2)"
	@ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# slow-corner timing of a placed database, with placement parasitics
define report_timing
	@echo "laypnr: timing of $(1) under $(2)"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(1) SDC_FILE=$(2) LIB_FILES="$(SLOW_LIBS)" \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_timing.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# power recovery on a database after the clock tree, written back in place
define recover_power
	@echo "laypnr: power recovery of $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(1) OUTPUT_ODB=$(1) SDC_FILE=$(FLOW_SDC) LIB_FILES="$(SLOW_LIBS)" \
	  POWER_RECOVERY_MARGIN=$(POWER_RECOVERY_MARGIN) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/recover_power.tcl \
	  > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@grep -h '^worst slack\|^Total' $(2)
endef

# hold repair on a routed database at both corners in one mode (4: name, 5: constraints,
# 6: margin in ps, 7: the database's parasitics), with its own incremental route
define hold_eco
	@echo "laypnr: hold ECO of $(1), $(4) mode"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(1) OUTPUT_ODB=$(2) SDC_FILE=$(5) SPEF_FILE=$(7) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	  ECO_MODE=$(4) ECO_HOLD_MARGIN=$(6) ECO_DRC_REPORT=$(3:.log=.drc) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_hold.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -h '^eco:\|Number of violations' $(3)
	@grep -q 'Number of violations = 0\.' $(3) || { echo "hold ECO: the router left violations"; exit 1; }
endef

# setup at the slow corner and hold at the fast one, on placement estimates or extracted wires
define report_corners
	@echo "laypnr: timing of $(1) at both corners, $(3) parasitics"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(1) SDC_FILE=$(2) PARASITICS=$(3) SLOW_LIB_FILES="$(SLOW_LIBS)" \
	  FAST_LIB_FILES="$(FAST_LIBS)" $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_corners.tcl > $(4) 2>&1 \
	  || { tail -20 $(4); exit 1; }
	@grep -H '^worst slack\|^tns' $(4)
endef

# equivalence of the placed, scan-stitched netlist with the RTL. eqcheck refuses a path through
# a symbolic link and inputs in its working folder, so it runs in the real build folder with its
# inputs one folder below, and only its exit code 0 passes.
EQCHECK ?= eqcheck
EQUIV_DIR = $(realpath build)/equiv$(PRODUCT_SUFFIX)
define check_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	ODB_FILE=$(1) NETLIST=$(2) COMPARED_NETLIST=$(EQUIV_DIR)/in/netlist.v \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(realpath $(SLOW_LIBS)),'$(lib)'))|" \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/equiv.yaml
	@echo "eqcheck: $(2) against the RTL, log in $(EQUIV_DIR)/equiv.log"
	cd $(EQUIV_DIR) && $(EQCHECK) --config equiv.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h 'Verdict' $(EQUIV_DIR)/run.log
endef

# overflow of the last global route in a log, from the Total line of its congestion report; any fails
define global_route_overflow
	@grep -h 'GRT-9038\|^Total ' $(1) | tail -2
	@grep '^Total ' $(1) | tail -1 | awk '{ if (NF < 8 || $$(NF-4) != 0 || $$(NF-2) != 0 || $$NF != 0) exit 1 }' \
	  || { echo "global route: overflow left, or no congestion report"; exit 1; }
endef

# worst setup path of each class of the plan at SS under one grade's constraints: placement
# estimates with ideal clocks, propagated clocks (PROPAGATED=1) or a SPEF
define report_classes
	@echo "laypnr: classes of $(1) under $(2)"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(1) SDC_FILE=$(2) LIB_FILES="$(SLOW_LIBS)" $(4) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_classes.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -q '^class: register port, axil_clk registers' $(3) || { echo "classes: $(3) is incomplete"; exit 1; }
	@grep -H '^worst slack' $(3)
endef

# the flow's slack of a routed database beside the sign-off's (flow/correlation.tcl; 3: the
# database's parasitics, 4: the table written)
define correlation_table
	@echo "laypnr: slack of $(1) under $(2) for the correlation with sign-off"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(1) SDC_FILE=$(2) SPEF_FILE=$(3) CORRELATION_FILE=$(4) SLOW_LIB_FILES="$(SLOW_LIBS)" \
	  FAST_LIB_FILES="$(FAST_LIBS)" $(LAYPNR) -exit -no_init -threads $(THREADS) flow/correlation.tcl > $(4).log 2>&1 \
	  || { tail -20 $(4).log; exit 1; }
	@grep -h '^eco timing:' $(4).log
endef
