# release 1.1 ECO: laypnr runs each step's script on the database that the step before it left

# one step: flow/eco_NAME.tcl from database $(2) to $(3), with its log beside the output
define eco_step
	@echo "laypnr: ECO step $(1), log in $(3:.odb=.log)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(SLOW_LIBS)" SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	  SDC_FILE=$(FLOW_SDC) ODB_FILE=$(2) OUTPUT_ODB=$(3) BASE_CELLS=$(ECO_LAYOUT)/1_read.cells \
	  FILL_MASTERS=$(ECO_LAYOUT)/1_read.fill ECO_EDITS=$(ECO_PATCH_DIR)/edits.tcl ECO_NETS=$(ECO_PATCH_DIR)/nets.txt \
	  ECO_SCAN=flow/eco_scan.tcl SCAN_CHAINS_IN=$(LAYOUT_DIR)/scan_chains.txt SCAN_CHAINS_OUT=$(ECO_LAYOUT)/scan_chains.txt \
	  DRC_REPORT=$(3:.odb=.drc) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_$(1).tcl > $(3:.odb=.log) 2>&1 \
	  || { tail -20 $(3:.odb=.log); exit 1; }
	@grep -h '^eco \|Number of violations = [0-9]*\.$$' $(3:.odb=.log) | tail -6
endef

# flow stages in the ECO's own work folder, from the database put there as the route's
define eco_stages
	@echo "flow: $(1), log in $(ECO_FLOW_DIR)/$(2).log"
	@$(ORFS) WORK_HOME=$(ECO_FLOW_DIR) $(1) > $(ECO_FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/$(2).log; exit 1; }
endef
