# hand-off views: laypnr writes each corner's views and each mode's constraints in a session of its own

# SPEF and Liberty of one corner, and the LEF abstract where a file is named
define write_views
	@echo "laypnr: $(1) views of $(HANDOFF_ODB)"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(2)" SDC_FILE=$(HANDOFF_VIEW_SDC) \
	  LIBRARY_NAME=$(TOP)_$(1) LIBERTY_FILE=$(HANDOFF_DIR)/$(TOP)_$(1).lib SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$(1).spef \
	  $(if $(3),LEF_FILE=$(3)) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_views.tcl \
	  > $(HANDOFF_WORK)/views_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }
	@grep -H '^worst slack' $(HANDOFF_WORK)/views_$(1).log
endef

# one mode's constraints, resolved on the slow corner's parasitics
define write_constraints
	@echo "laypnr: constraints of mode $(1)"
	@ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(SLOW_LIBS)" SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_ss.spef \
	  SDC_FILE=constraints/$(TOP)_$(1).sdc OUTPUT_SDC=$(HANDOFF_DIR)/$(TOP)_$(1).sdc \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_constraints.tcl \
	  > $(HANDOFF_WORK)/constraints_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/constraints_$(1).log; exit 1; }
endef

# clock arrival at the register and macro clock pins at one corner, on that corner's hand-off parasitics
define report_insertion
	@echo "laypnr: clock insertion delay at $(1)"
	@ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(2)" SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$(1).spef SDC_FILE=constraints/$(TOP)_func.sdc \
	  CORNER_NAME=$(1) REPORT_FILE=$(REPORT_DIR)/insertion_$(1).rpt \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_insertion.tcl \
	  > $(REPORT_DIR)/insertion_$(1).log 2>&1 || { tail -20 $(REPORT_DIR)/insertion_$(1).log; exit 1; }
	@tail -n +5 $(REPORT_DIR)/insertion_$(1).rpt
endef

# buffer levels and register clock arrival of a built tree at SS, on placement estimates
# (1: database, 2: report)
define report_tree_depth
	@echo "laypnr: tree depth of $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) ODB_FILE=$(1) LIB_FILES="$(SLOW_LIBS)" SDC_FILE=constraints/$(TOP)_1200_func.sdc \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_tree_depth.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@grep '^tree:\|^depth:\|^arrival:\|^spare flops:' $(2)
endef

# worst paths of each class in one mode at one corner, on that corner's hand-off parasitics
define report_paths
	@echo "laypnr: worst paths, $(2) at $(1), $(4)"
	@ODB_FILE=$(HANDOFF_ODB) LIB_FILES="$(3)" SPEF_FILE=$(HANDOFF_DIR)/$(TOP)_$(1).spef SDC_FILE=constraints/$(TOP)_$(2).sdc \
	  CORNER_NAME=$(1) MODE_NAME=$(2) PATH_DELAY=$(if $(filter setup,$(4)),max,min) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/report_paths.tcl \
	  > $(REPORT_DIR)/paths_$(1)_$(2)_$(4).log 2>&1 || { tail -20 $(REPORT_DIR)/paths_$(1)_$(2)_$(4).log; exit 1; }
	@sed -n '/^corner /,$$p' $(REPORT_DIR)/paths_$(1)_$(2)_$(4).log > $(REPORT_DIR)/paths_$(1)_$(2)_$(4).rpt
	@test "$$(grep -c '^class: ' $(REPORT_DIR)/paths_$(1)_$(2)_$(4).rpt)" -eq 6
endef
