# ECO 2 of release 2.2 on the routed top of release 2.1
# The 2.1 RTL stays as it is. The patch is applied to a copy, which is synthesized with the options of
# the 2.1 top into a folder of its own, so the ECO never writes a 2.1 output.
ECO := $(BUILD)/ppu_eco2
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/eco2.patch
ECO_COPIED := $(TOP_RTL) $(wildcard rtl/models/*.sv) $(wildcard tb/*.sv tb/*.svh) model/ppu_model.py \
	$(wildcard tests/model/*.py)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-synth eco-model eco-function

# the patched copy
$(ECO_SRC)/applied.inputs: $(ECO_PATCH) $(ECO_COPIED) FORCE
	$(stamp)
$(ECO_SRC)/applied: $(ECO_SRC)/applied.inputs
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/model $(ECO_SRC)/tests/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@
$(ECO_RTL): $(ECO_SRC)/applied ;
eco-src: $(ECO_SRC)/applied

# the reference model's tests on the patched model
eco-model: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) -m unittest discover -s tests/model

# synthesis of the patched RTL
ppu_eco2_SYNTH_LIBERTY = $(ppu_SYNTH_LIBERTY)
ppu_eco2_LEF = $(ppu_LEF)
ppu_eco2_VIEWS = $(ppu_VIEWS)
ppu_eco2_GDS = $(ppu_GDS)

$(ECO)/1_synth.inputs: tools/synth.tcl constraints/ppu.func.sdc $(KIT_STAMP) $(ECO_RTL) $(SLICE_HANDOFF)/ppu_slice_ss.lib FORCE
	$(stamp)
$(ECO)/1_synth.v: $(ECO)/1_synth.inputs
	$(call synthesize,ppu_eco2,$(call synthesis_options,ppu,$(ECO_RTL)))
	$(PYTHON) scripts/check_macros.py $@
eco-synth: $(ECO)/1_synth.v

# ECO 2's cases that wait out the limit of a failed copy, on the patched RTL alone
# Sign-off's twelve runs hold the short burst with write responses held and the slow reads (in the meet
# run); each case here waits at least 65,536 cycles, too long for the gate-level runs.
ECO_BENCH := $(ECO)/bench
ECO_FUNCTION_TESTS := burst_short burst_one burst_long burst_no_limit burst_limit_write
ECO_BENCH_SOURCES = tests/cases/clock_gate_cell.sv $(wildcard $(ECO_SRC)/rtl/models/*.sv) $(ECO_RTL) \
	$(addprefix $(ECO_SRC)/tb/,ppu_chiplet.sv ppu_axi_memory.sv ppu_tb.sv)

# The testbench's model and monitor compile to one very large function, which the compiler takes more than
# ten minutes to optimize, so the bench is built without optimization; the five runs then take about 30 s.
$(ECO_BENCH)/ppu_tb: $(ECO_SRC)/applied tests/cases/clock_gate_cell.sv
	rm -rf $(ECO_BENCH)/obj
	mkdir -p $(ECO_BENCH)
	verilator --binary --timing -j 4 --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
		--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
		--x-initial unique --x-assign unique --Mdir $(ECO_BENCH)/obj --top-module ppu_tb -o ppu_tb -I$(ECO_SRC)/tb \
		$(ECO_BENCH_SOURCES) > $(ECO_BENCH)/build.log 2>&1 || (tail -20 $(ECO_BENCH)/build.log; false)
	cp $(ECO_BENCH)/obj/ppu_tb $@

# a run passes when it prints BENCH PASS and no line reports a failure
eco-function: $(ECO_BENCH)/ppu_tb
	@status=0; for test in $(ECO_FUNCTION_TESTS); do \
		start=$$(date +%s); \
		$(ECO_BENCH)/ppu_tb +test=$$test +seed=12 +period_ns=1.111 > $(ECO_BENCH)/$$test.log 2>&1; \
		seconds=$$(( $$(date +%s) - start )); \
		if grep -qx "BENCH PASS" $(ECO_BENCH)/$$test.log \
			&& ! grep -q "BENCH FAIL" $(ECO_BENCH)/$$test.log; then \
			echo "eco-function: PASS $$test ($$seconds s)"; \
		else \
			echo "eco-function: FAIL $$test ($$seconds s)"; grep -m 10 "BENCH FAIL" $(ECO_BENCH)/$$test.log; status=1; \
		fi; \
	done; exit $$status
