# metal revision: laypnr runs the edit, the scratch route and the database read, gatesyn
# maps the changed cones onto the spare kinds

# 1: script, 2: log, 3: the script's inputs as variables
define metal_laypnr
	@echo "laypnr: $(1), log in $(2)"
	@$(3) $(LAYPNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# the cones with only the spare masters in the library (1: cones, 2: Liberty, 3: mapped netlist)
define metal_map
	$(GATESYN) --top eco_cones --lib $(2) --threads $(THREADS) --sdc flow/eco_cones.sdc -o $(3).new $(1) > $(3:.v=.log) 2>&1 \
	  || { tail -20 $(3:.v=.log); exit 1; }
	grep -h 'PROOF-001\|FLOW-040' $(3:.v=.log)
	mv $(3).new $(3)
endef

# the ECO netlist against the patched RTL in two steps: the patched synthesis against the
# patched RTL, then the ECO netlist against the patched synthesis. Both take the ECO's files as
# they stand, so that no flow stage runs again here.
.PHONY: metal-equiv-synth metal-equiv-eco

# 1: template, 2: job folder
define metal_equiv_run
	sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(realpath $(SLOW_LIBS)),'$(lib)'))|" \
	  $(1) > $(2)/equiv.yaml
	@echo "eqcheck: job $(2)/equiv.yaml, log in $(2)/equiv.log"
	cd $(2) && $(EQCHECK) --config equiv.yaml > run.log 2>&1 || { grep -h 'diagnosis\|Verdict' run.log; tail -1 run.log; exit 1; }
	grep -h 'Verdict' $(2)/run.log
endef

# the synthesized netlist holds no chains and ties its scan outputs low as the RTL does, so
# here they stay on both sides
metal-equiv-synth: private EQUIV_DIR = $(realpath $(METAL_DIR))/equiv_synth
metal-equiv-synth: private RTL = $(METAL_RTL)
metal-equiv-synth: $(METAL_SYNTH_DIR)/stages/hints.lec $(METAL_SYNTH_DIR)/registers.tsv
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp $(METAL_SYNTH_DIR)/netlist.v $(EQUIV_DIR)/in/netlist.v
	cp -r $(METAL_SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call metal_equiv_run,tools/equiv.yaml.in,$(EQUIV_DIR))

# eqcheck has no key for a register map, so the map of the spare flops that the ECO used
# (cells.tsv) to the synthesized registers (registers.tsv) is applied by renaming those flops in
# the compared copy of the ECO netlist. The registers are then paired one to one, and a pair that
# eqcheck had to find beyond the names fails the target.
metal-equiv-eco: private EQUIV_DIR = $(realpath $(METAL_DIR))/equiv_eco
metal-equiv-eco: $(METAL_DIR)/layout/4_route.odb $(METAL_DIR)/patch/cells.tsv $(METAL_SYNTH_DIR)/registers.tsv
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	ODB_FILE=$(METAL_LAYOUT)/4_route.odb NETLIST=$(EQUIV_DIR)/route.v COMPARED_NETLIST=$(EQUIV_DIR)/route_compared.v \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

# register map
	awk -F'\t' 'NR == FNR { if ($$2 == "kept") instance[$$1] = $$3; next } \
	  $$7 ~ /^register / { split($$7, role, " "); print $$4 "\t" instance[role[2]] }' \
	  $(METAL_SYNTH_DIR)/registers.tsv $(METAL_PATCH)/cells.tsv > $(EQUIV_DIR)/register_map.tsv
	awk -F'\t' 'NF != 2 || $$2 == "" { exit 1 } END { exit NR == 0 }' $(EQUIV_DIR)/register_map.tsv \
	  || { echo "register map: a spare flop of cells.tsv has no kept register in registers.tsv"; exit 1; }
	cat $(EQUIV_DIR)/register_map.tsv
	perl -e 'open(my $$map, "<", shift) or die; while (<$$map>) { chomp; my ($$from, $$to) = split /\t/; $$name{$$from} = $$to }' \
	  -e 'while (<>) { $$count += s/^(\s*\S+) (\S+) \(/$$1 \\$$name{$$2}  (/ if /^\s*\S+ (\S+) \(/ && exists $$name{$$1}; print }' \
	  -e 'exit($$count != keys %name)' $(EQUIV_DIR)/register_map.tsv $(EQUIV_DIR)/route_compared.v > $(EQUIV_DIR)/in/netlist.v \
	  || { echo "register map: not every spare flop was renamed once"; exit 1; }

# the synthesized netlist without its tied scan outputs, as the ECO netlist goes without them
	perl -ne 'if (/^ +TIELOx1_ASAP7_75t_L \S+ \($$/) { $$head = $$_; next }' \
	  -e 'if (defined $$head) { $$tied = /^ +\.L\(scan_out\[\d+\]\)$$/; print $$head, $$_ unless $$tied; undef $$head; next }' \
	  -e 'if ($$tied) { $$tied = 0; next } next if /^ +output \[\d+:0\] scan_out;$$/; s/, scan_out\);$$/);/; print' \
	  $(METAL_SYNTH_DIR)/netlist.v > $(EQUIV_DIR)/in/synthesized.v
	! grep -q scan_out $(EQUIV_DIR)/in/synthesized.v
	$(call metal_equiv_run,tools/equiv_netlists.yaml.in,$(EQUIV_DIR))
	grep -o '"registers":{[^}]*}' $(EQUIV_DIR)/report.json
	grep -q '"renamed_count":0,' $(EQUIV_DIR)/report.json || { echo "register map: eqcheck paired registers that the names do not pair"; exit 1; }
