CHECKS := $(BUILD)/checks
CHECK_THREADS := 3
CHECK_LIBERTY_SS = $(call cell_liberty,SS) $(MEMORY_LIBERTY)
CHECK_LIBERTY_FF = $(call cell_liberty,FF) $(MEMORY_LIBERTY)
CHECK_CELLS := $(CHECKS)/cells.v
CHECK_CELLS_DELAYED := $(CHECKS)/cells_delayed.v
XCHECK_TOP_RTL = $(TOP_RTL)
MEMORY_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_256x256.sv

.PHONY: checks checks-placed check-xcheck check-demos check-boundary \
	$(foreach stage,routed placed,check-flat-$(stage) check-flat-$(stage)-func check-flat-$(stage)-shift \
		check-clock-$(stage) check-scan-$(stage))

checks: check-flat-routed check-clock-routed check-boundary check-xcheck check-scan-routed
checks-placed: check-flat-placed check-clock-placed check-xcheck check-scan-placed

# netlists and parasitics of each stage
# The routed levels are checked from their hand-off views. The placed ones have no extraction, so their
# netlists and the placement estimate of their parasitics are written from the databases.
routed_NETLIST_ppu = $(BUILD)/ppu/handoff/ppu.v
routed_NETLIST_ppu_slice = $(BUILD)/ppu_slice/handoff/ppu_slice.v
routed_PARASITICS_ppu = $(BUILD)/ppu/handoff/ppu_CORNER.spef
routed_PARASITICS_ppu_slice = $(BUILD)/ppu_slice/handoff/ppu_slice_CORNER.spef
routed_KIND = extracted
routed_TREE = 1
placed_NETLIST_ppu = $(CHECKS)/placed/ppu/netlist.v
placed_NETLIST_ppu_slice = $(CHECKS)/placed/ppu_slice/netlist.v
placed_PARASITICS_ppu = $(CHECKS)/placed/ppu/estimate_CORNER.spef
placed_PARASITICS_ppu_slice = $(CHECKS)/placed/ppu_slice/estimate_CORNER.spef
placed_KIND = estimate
placed_TREE = 0

$(CHECKS)/placed/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@echo "netlist and placement estimate of $*"
	@THREADS=$(CHECK_THREADS) KIT=$(KIT) DB_IN=$(BUILD)/$*/6_place.odb NETLIST_OUT=$@ ESTIMATE_OUT=$(@D)/estimate.spef \
		LIBERTY_SS="$(CHECK_LIBERTY_SS) $(if $(filter ppu,$*),$(subst CORNER,ss,$(ppu_VIEWS)))" \
		LIBERTY_FF="$(CHECK_LIBERTY_FF) $(if $(filter ppu,$*),$(subst CORNER,ff,$(ppu_VIEWS)))" \
		$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit -log $(@D)/netlist.log scripts/flat_netlist.tcl \
		> /dev/null 2>&1 || (tail -20 $(@D)/netlist.log; false)

# flat timing of the top with the four slices: $(call flat_timing,STAGE,MODE)
# The session's status is kept in a file, so that the clock check can read the sinks of a run whose slack failed.
define flat_timing
	@mkdir -p $(CHECKS)/$(1)
	@echo "flat timing, $(1), $(2)"
	@THREADS=$(CHECK_THREADS) MODE=$(2) PARASITICS=$($(1)_KIND) CLOCK_TREE=$($(1)_TREE) \
		LIBERTY_SS="$(CHECK_LIBERTY_SS)" LIBERTY_FF="$(CHECK_LIBERTY_FF)" \
		TOP=ppu SLICE=ppu_slice SLICE_COUNT=4 \
		TOP_NETLIST=$($(1)_NETLIST_ppu) SLICE_NETLIST=$($(1)_NETLIST_ppu_slice) \
		TOP_PARASITICS=$($(1)_PARASITICS_ppu) SLICE_PARASITICS=$($(1)_PARASITICS_ppu_slice) \
		SDC=constraints/ppu.$(2).sdc REPORT=$(CHECKS)/$(1)/flat.$(2).rpt \
		$(if $(filter func,$(2)),SINKS=$(CHECKS)/$(1)/clock_sinks.txt BOUNDARY=$(CHECKS)/$(1)/boundary_flat.txt) \
		$(FLAT_SETTINGS) \
		$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit -log $(CHECKS)/$(1)/flat.$(2).log scripts/flat_timing.tcl \
		> /dev/null 2>&1; echo $$? > $(CHECKS)/$(1)/flat.$(2).status
endef

# the figures and the verdict of one flat session
define flat_verdict
	@grep "^flat:" $(CHECKS)/$(1)/flat.$(2).log || true
	@if [ "$$(cat $(CHECKS)/$(1)/flat.$(2).status)" != 0 ]; then \
		grep -E "^(Error|\[ERROR)" $(CHECKS)/$(1)/flat.$(2).log; exit 1; fi
endef

# clock insertion and skew on the flat timing of func: $(call clock_check,STAGE)
define clock_check
	$(PYTHON) scripts/clock_report.py $(CHECKS)/$(1)/clock_sinks.txt --top-netlist $($(1)_NETLIST_ppu) \
		--slice-netlist $($(1)_NETLIST_ppu_slice) --report $(CHECKS)/$(1)/clock.rpt $(CLOCK_LIMITS)
endef

# the top on the slice's timing models, one corner a session, against the flat timing at the slice ports
# $(call model_timing,CORNER)
define model_timing
	@echo "top on the slice models, $(1)"
	@THREADS=$(CHECK_THREADS) CORNER=$(1) TOP=ppu SLICE=ppu_slice SLICE_COUNT=4 SDC=constraints/ppu.func.sdc \
		LIBERTY="$(call cell_liberty,$(if $(filter ss,$(1)),SS,FF)) $(MEMORY_LIBERTY) $(SLICE_HANDOFF)/ppu_slice_$(1).lib" \
		TOP_NETLIST=$(routed_NETLIST_ppu) TOP_PARASITICS=$(subst CORNER,$(1),$(routed_PARASITICS_ppu)) \
		BOUNDARY=$(CHECKS)/routed/boundary_model_$(1).txt \
		$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit -log $(CHECKS)/routed/model.$(1).log scripts/model_timing.tcl \
		> /dev/null 2>&1 || (grep -E "^(model: FAIL|Error)" $(CHECKS)/routed/model.$(1).log; false)
endef

check-boundary: $(CHECKS)/routed/flat.func.status
	@test -s $(CHECKS)/routed/boundary_flat.txt || (echo "boundary: FAIL the flat session wrote no slice port figures"; false)
	$(call model_timing,ss)
	$(call model_timing,ff)
	$(PYTHON) scripts/boundary_timing.py --flat $(CHECKS)/routed/boundary_flat.txt \
		--model $(CHECKS)/routed/boundary_model_ss.txt --model $(CHECKS)/routed/boundary_model_ff.txt \
		--report $(CHECKS)/routed/boundary.rpt

# scan shift through every chain of one level: $(call scan_shift,FOLDER,LEVEL,NETLISTS,REPORTS,DEFINES)
# The simulator's own status is not taken, because the log check below names the chains that failed.
define scan_shift
	echo "scan shift of $(2) into $(1)" && mkdir -p $(1) && \
	$(PYTHON) scripts/scan_sim.py prepare --top $(2) --netlists $(3) --reports $(4) \
		--parameters $(1)/chains.svh && \
	printf '%s\n' $(CHECK_CELLS_DELAYED) $(MEMORY_MODELS) $(3) tests/scan/scan_shift_tb.sv > $(1)/files.f && \
	{ $(POPPY) sim -f $(1)/files.f -I$(1) $(5) --top scan_shift_tb \
		-nospecify --seed 1 > $(1)/sim.log 2>&1; \
	$(PYTHON) scripts/scan_sim.py check --top $(2) --parameters $(1)/chains.svh \
		--log $(1)/sim.log; }
endef

SCAN_REPORT_ppu = $(BUILD)/ppu/reports/scan_chains.txt
SCAN_REPORT_ppu_slice = $(BUILD)/ppu_slice/reports/scan_chains.txt

define check_stage
check-flat-$(1): check-flat-$(1)-func check-flat-$(1)-shift
$(CHECKS)/$(1)/flat.func.status $(CHECKS)/$(1)/flat.shift.status: $(CHECKS)/$(1)/flat.%.status: \
		$(if $(filter placed,$(1)),$(placed_NETLIST_ppu) $(placed_NETLIST_ppu_slice)) FORCE
	$$(call flat_timing,$(1),$$*)
check-flat-$(1)-func check-flat-$(1)-shift: check-flat-$(1)-%: $(CHECKS)/$(1)/flat.%.status
	$$(call flat_verdict,$(1),$$*)

check-clock-$(1): $(CHECKS)/$(1)/flat.func.status
	@test -s $(CHECKS)/$(1)/clock_sinks.txt || (echo "clock: FAIL the flat session wrote no clock sinks"; false)
	$$(call clock_check,$(1))

check-scan-$(1): $(CHECK_CELLS_DELAYED) $(if $(filter placed,$(1)),$(placed_NETLIST_ppu) $(placed_NETLIST_ppu_slice))
	@$$(call scan_shift,$(CHECKS)/$(1)/scan/ppu_slice,ppu_slice,$$($(1)_NETLIST_ppu_slice),$$(SCAN_REPORT_ppu_slice))
	@$$(call scan_shift,$(CHECKS)/$(1)/scan/ppu,ppu,$$($(1)_NETLIST_ppu) $$($(1)_NETLIST_ppu_slice),$$(SCAN_REPORT_ppu) $$(SCAN_REPORT_ppu_slice),+define+TOP_LEVEL)
endef
$(foreach stage,routed placed,$(eval $(call check_stage,$(stage))))

# kit cell models, under each threshold's name
# Flop outputs get 50 ps in the scan simulation, so that a zero-delay clock tree cannot race the chain.
$(CHECK_CELLS): scripts/cell_models.py $(KIT)/memories.txt
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $(KIT)/verilog/stdcell $@
$(CHECK_CELLS_DELAYED): scripts/cell_models.py $(KIT)/memories.txt
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $(KIT)/verilog/stdcell $@ --flop-delay 0.05

# four-state run of each level's RTL: $(call xcheck,NAME,FILES,BENCH,DEFINES)
define xcheck
	echo "four-state run of $(1)" && mkdir -p $(CHECKS)/xcheck && \
	printf '%s\n' $(CHECK_CELLS) $(MEMORY_MODELS) $(2) tests/xcheck/$(3).sv > $(CHECKS)/xcheck/$(1).f && \
	{ $(POPPY) sim -f $(CHECKS)/xcheck/$(1).f --top $(3) --seed 1 $(4) > $(CHECKS)/xcheck/$(1).log 2>&1; \
	status=$$?; grep "xcheck:" $(CHECKS)/xcheck/$(1).log | head -20; \
	[ $$status -eq 0 ] && grep -q "^xcheck: PASS" $(CHECKS)/xcheck/$(1).log; }
endef

check-xcheck: $(CHECK_CELLS)
	@$(call xcheck,ppu_slice,$(SLICE_RTL),ppu_slice_xcheck)
	@$(call xcheck,ppu,$(XCHECK_TOP_RTL),ppu_xcheck)

# each check on a bad input, where it must fail
# $(call must_fail,NAME,PATTERN,COMMAND): COMMAND must fail and print a line that matches PATTERN
define must_fail
	@echo "demo $(1)"
	@if ($(3)) > $(CHECKS)/demo/$(1).log 2>&1; then echo "demo $(1): the check passed a bad input"; exit 1; fi
	@grep -m 3 -E "$(2)" $(CHECKS)/demo/$(1).log | cut -c1-200 | grep . \
		|| (echo "demo $(1): failed without its message"; tail -5 $(CHECKS)/demo/$(1).log; false)
endef

# the make file that includes this one, for the runs with settings changed
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
DEMO_STAGE ?= $(if $(wildcard $(subst CORNER,ss,$(routed_PARASITICS_ppu))),routed,placed)
demo_clock = $(PYTHON) scripts/clock_report.py $(1) --top-netlist $($(DEMO_STAGE)_NETLIST_ppu) \
	--slice-netlist $($(DEMO_STAGE)_NETLIST_ppu_slice) $(2)

demo_pins = $(PYTHON) scripts/compare_pins.py --level ppu_slice --table $(CHECKS)/demo/$(1) \
	--reference doc/ppu_slice_pins.inc --lef $(SLICE_HANDOFF)/ppu_slice.lef

check-demos: $(CHECK_CELLS) $(CHECK_CELLS_DELAYED) $(CHECKS)/$(DEMO_STAGE)/flat.func.status gate-activity spare-table-demo
	@mkdir -p $(CHECKS)/demo
	$(call must_fail,flat_limit,flat: FAIL shift .*under 1000,$(CHECK_MAKE) check-flat-$(DEMO_STAGE)-shift FLAT_SETTINGS=MIN_SLACK=1000)
	$(call must_fail,flat_no_parasitics,flat: FAIL no extracted parasitics,$(CHECK_MAKE) check-flat-$(DEMO_STAGE) \
		$(DEMO_STAGE)_KIND=extracted $(DEMO_STAGE)_PARASITICS_ppu_slice=$(CHECKS)/demo/missing.spef)
	$(call must_fail,clock_limit,clock: FAIL (insertion|skew),$(call demo_clock,$(CHECKS)/$(DEMO_STAGE)/clock_sinks.txt,--insertion 50 --skew 1))
	$(PYTHON) tests/checks/bad_sinks.py $(CHECKS)/$(DEMO_STAGE)/clock_sinks.txt $(CHECKS)/demo
	$(call must_fail,clock_missing_slice,clock: FAIL u_slice2 has 0,$(call demo_clock,$(CHECKS)/demo/sinks_missing_slice.txt))
	$(call must_fail,clock_unreadable,clock: FAIL .*not a number,$(call demo_clock,$(CHECKS)/demo/sinks_unreadable.txt))
	$(call must_fail,xcheck_slice,xcheck: ppu_slice evt_insert is unknown,$(call xcheck,ppu_slice_demo,$(SLICE_RTL),ppu_slice_xcheck,+define+FORCE_X=evt_insert))
	$(call must_fail,xcheck_top,xcheck: ppu axi_bready is unknown,$(call xcheck,ppu_demo,$(TOP_RTL),ppu_xcheck,+define+FORCE_X=axi_bready))
	$(PYTHON) tests/checks/break_chain.py $($(DEMO_STAGE)_NETLIST_ppu_slice) $(CHECKS)/demo/open_chain.v --fault open
	$(PYTHON) tests/checks/break_chain.py $($(DEMO_STAGE)_NETLIST_ppu_slice) $(CHECKS)/demo/stuck_enable.v --fault enable
	$(call must_fail,scan_open_chain,scan: FAIL ppu_slice: chain from scan_in.* stops,$(call scan_shift,$(CHECKS)/demo/open_chain,ppu_slice,$(CHECKS)/demo/open_chain.v,$(SCAN_REPORT_ppu_slice)))
	$(call must_fail,scan_stuck_enable,scan: FAIL ppu_slice: 1 of 8 chains,$(call scan_shift,$(CHECKS)/demo/stuck_enable,ppu_slice,$(CHECKS)/demo/stuck_enable.v,$(SCAN_REPORT_ppu_slice)))
	$(PYTHON) tests/checks/break_chain.py $($(DEMO_STAGE)_NETLIST_ppu_slice) $(CHECKS)/demo/extra_flop.v --fault extra
	$(call must_fail,scan_extra_flop,scan: FAIL ppu_slice: 1 flop outside every chain.*extra_flop,$(call scan_shift,$(CHECKS)/demo/extra_flop,ppu_slice,$(CHECKS)/demo/extra_flop.v,$(SCAN_REPORT_ppu_slice)))
	sed 's/ (\([0-9.]*\) x/ (1\1 x/' doc/ppu_slice_pins.inc > $(CHECKS)/demo/outline_pins.rst
	sed '0,/M5 (/s//M6 (/' doc/ppu_slice_pins.inc > $(CHECKS)/demo/moved_pins.rst
	$(call must_fail,handoff_outline,handoff: FAIL ppu_slice outline,$(call demo_pins,outline_pins.rst))
	$(call must_fail,handoff_pins,handoff: FAIL ppu_slice pin table row,$(call demo_pins,moved_pins.rst))
	$(call must_fail,gate_table,gates: FAIL ppu_slice: .* is not in,$(PYTHON) scripts/gate_table.py \
		--level ppu_slice $(CHECKS)/activity/ppu.log $(BUILD)/ppu_slice/1_synth.v --out $(CHECKS)/demo/gates.txt)
	@echo "demo: every check failed on its bad input"

# share of the workload's cycles in which each clock gate is open, from each bench's workload run
# $(call gate_activity,NAME,FILES,BENCH,INCLUDES)
define gate_activity
	echo "workload run of $(1)" && mkdir -p $(CHECKS)/activity && \
	printf '%s\n' $(CHECK_CELLS) $(MEMORY_MODELS) $(2) scripts/gate_activity.sv > $(CHECKS)/activity/$(1).f && \
	{ $(POPPY) sim -f $(CHECKS)/activity/$(1).f --top $(3) --timescale 1ns/1ps $(4) --seed 1 +test=workload \
		> $(CHECKS)/activity/$(1).log 2>&1; status=$$?; \
	[ $$status -eq 0 ] && grep -q "^gate .* open [0-9]* of [0-9]* cycles" $(CHECKS)/activity/$(1).log \
		|| { tail -20 $(CHECKS)/activity/$(1).log; false; }; }
endef

gate-activity: $(CHECK_CELLS)
	@$(call gate_activity,ppu_slice,$(SLICE_RTL) tb/ppu_slice_tb.sv,ppu_slice_tb,)
	@$(call gate_activity,ppu,$(TOP_RTL) tb/ppu_chiplet.sv tb/ppu_axi_memory.sv tb/ppu_tb.sv,ppu_tb,-I tb)
.PHONY: gate-activity

# the cases of a failed copy that wait out its limit (ECO 2 of release 2.2, now in the RTL)
# Sign-off's twelve runs hold the short burst with write responses held and the slow reads, in the meet
# run. Each case here waits at least 65,536 cycles, too long for the gate-level runs.
BURST_TESTS := burst_short burst_one burst_long burst_no_limit burst_limit_write
BURST_RTL = $(TOP_RTL)
BURST_DIR = $(CHECKS)/bursts
burst-cases: $(CHECK_CELLS)
	@mkdir -p $(BURST_DIR)
	@printf '%s\n' $(CHECK_CELLS) $(MEMORY_MODELS) $(BURST_RTL) tb/ppu_chiplet.sv tb/ppu_axi_memory.sv tb/ppu_tb.sv \
		> $(BURST_DIR)/files.f
	@status=0; for test in $(BURST_TESTS); do \
		log=$(BURST_DIR)/$$test.log; \
		$(POPPY) sim -f $(BURST_DIR)/files.f --top ppu_tb --timescale 1ns/1ps -I tb --seed 1 \
			+test=$$test +seed=12 +period_ns=1.0 > $$log 2>&1; result=$$?; \
		if [ $$result -eq 0 ] && [ "$$(grep -av '^poppy: warning' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -aqiE "BENCH FAIL|^poppy: error|assert|fatal" $$log; then \
			echo "bursts: PASS $$test"; \
		else \
			echo "bursts: FAIL $$test"; grep -a -m 10 -iE "BENCH FAIL|error|assert|fatal" $$log; status=1; \
		fi; \
	done; exit $$status
.PHONY: burst-cases

# the project's own top-level testbench (tests/top), one run per test, at 1,000 ps
OWN_BENCH_TESTS := reset_edge lookup_behind_samples epoch_done_unrequested
OWN_BENCH_RTL = $(TOP_RTL)
OWN_BENCH_DIR = $(CHECKS)/own_bench
own-bench: $(CHECK_CELLS)
	@mkdir -p $(OWN_BENCH_DIR)
	@printf '%s\n' $(CHECK_CELLS) $(MEMORY_MODELS) $(OWN_BENCH_RTL) tb/ppu_axi_memory.sv tests/top/ppu_port_tb.sv \
		> $(OWN_BENCH_DIR)/files.f
	@status=0; for test in $(OWN_BENCH_TESTS); do \
		log=$(OWN_BENCH_DIR)/$$test.log; \
		$(POPPY) sim -f $(OWN_BENCH_DIR)/files.f --top ppu_port_tb --timescale 1ns/1ps -I tests/top --seed 1 --threads 1 \
			+test=$$test +period_ns=1.0 > $$log 2>&1; result=$$?; \
		if [ $$result -eq 0 ] && [ "$$(grep -av '^poppy: warning' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -aqiE "BENCH FAIL|^poppy: error|assert|fatal" $$log; then \
			echo "own-bench: PASS $$test"; \
		else \
			echo "own-bench: FAIL $$test"; grep -a -m 10 -iE "BENCH FAIL|error|assert|fatal" $$log; status=1; \
		fi; \
	done; exit $$status
.PHONY: own-bench
