# release 2.4 metal ECO: laypnr runs the edit, the scratch route and the database read, gatesyn
# maps the changed cones onto the spare kinds

# 1: script, 2: log, 3: the script's inputs as variables
define eco2_laypnr
	@echo "laypnr: $(1), log in $(2)"
	@$(3) $(LAYPNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# the cones with only the spare masters in the library (1: cones, 2: Liberty, 3: mapped netlist)
define eco2_map
	$(GATESYN) --top eco_cones --lib $(2) --threads $(THREADS) --sdc flow/eco_cones.sdc -o $(3).new $(1) > $(3:.v=.log) 2>&1 \
	  || { tail -20 $(3:.v=.log); exit 1; }
	grep -h 'PROOF-001\|FLOW-040' $(3:.v=.log)
	mv $(3).new $(3)
endef
