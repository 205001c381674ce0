GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# synthesis: $(call synthesize,LEVEL,SETTINGS), SETTINGS being the SYNTH_* variables of tools/synth.tcl
define synthesize
	rm -rf $(BUILD)/$(1)/1_synth
	mkdir -p $(BUILD)/$(1)/1_synth
	$(2) $(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/1_synth/synth.log 2>&1 \
		|| (tail -40 $(BUILD)/$(1)/1_synth/synth.log; false)
	@grep -E "FLOW-04[0-2]|PROOF-001" $(BUILD)/$(1)/1_synth/synth.log || true
endef

# layout steps: $(call layout,SCRIPT,LOG,SETTINGS)
# routed_repair.tcl holds the tool's own settings for repairs on the routed database.
define layout
	$(3) ROUTED_REPAIR_SETTINGS=tools/routed_repair.tcl ROUTED_ROUNDS=tools/routed_rounds.tcl $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || (tail -40 $(2); false)
endef

# tool versions for tools/README.rst
versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(EQCHECK) --version
	@$(POPPY) --version
.PHONY: versions

# equivalence of a placed netlist with the RTL: $(call equivalence,LEVEL,DATABASE,RTL,LIBERTY)
# eqcheck takes no path through a link and no input in its working folder, so it runs in the real
# folder with its inputs one below.
define equivalence
	rm -rf $(BUILD)/$(1)/equivalence
	mkdir -p $(BUILD)/$(1)/equivalence/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(4)) --remove-port scan_out \
		-o $(BUILD)/$(1)/equivalence/in/reference.v --findings $(BUILD)/$(1)/equivalence/in/findings.txt $(3) \
		> $(BUILD)/$(1)/equivalence/reference.log 2>&1 || (tail -20 $(BUILD)/$(1)/equivalence/reference.log; false)
	DB_IN=$(2) NETLIST_OUT=$(BUILD)/$(1)/equivalence/in/netlist.v \
		$(LAYPNR) -threads $(THREADS) -no_splash -exit tools/equivalence_netlist.tcl > $(BUILD)/$(1)/equivalence/netlist.log 2>&1
	cp -r $(BUILD)/$(1)/1_synth/stages $(BUILD)/$(1)/equivalence/in/stages
	printf '%s\n' "input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: $(1)" "verilog_design2_top: $(1)" \
		"liberty_files: [$(subst $(eval) ,$(comma),$(abspath $(realpath $(4))))]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk]" \
		"constants: {scan_en: 0}" "hints: [in/stages]" "threads: $(THREADS)" "budget_wall_s: 900" \
		> $(BUILD)/$(1)/equivalence/job.yaml
	cd $(realpath $(BUILD))/$(1)/equivalence && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
		|| (tail -5 eqcheck.log; false)
	@grep "Verdict" $(BUILD)/$(1)/equivalence/eqcheck.log | cut -c1-160
endef
comma := ,
