# checks run on every landing
CI := $(BUILD)/ci
CI_THREADS := 4
CI_SDC ?= constraints/ppu_slice.func.sdc

.PHONY: ci ci-function ci-place ci-place-demo ci-equivalence ci-top ci-early ci-checks ci-model ci-burst ci-own-bench

ci: ci-model ci-function ci-place ci-place-demo ci-equivalence ci-top ci-early ci-checks ci-burst ci-own-bench

ci-model:
	$(PYTHON) -m unittest discover -s tests/model

# the cases of a failed copy that wait out its limit, too long for sign-off's runs
ci-burst:
	$(MAKE) --no-print-directory burst-cases

# the own top-level testbench
ci-own-bench:
	$(MAKE) --no-print-directory own-bench

# testbench, coverage and mutants at both levels
ci-function:
	signoff run signoff/ppu_slice.toml --only lock,design,bench,coverage,mutants --out $(CI)/ppu_slice.function -j $(CI_THREADS)
	signoff run signoff/ppu.toml --only lock,design,bench,coverage,mutants --out $(CI)/ppu.function -j $(CI_THREADS)

# the slice through global placement and scan stitch, held to its constraints, macros and supplies
ci-place: $(BUILD)/ppu_slice/5_stitch.odb
	@mkdir -p $(CI)
	$(call layout,flow/check_placed.tcl,$(CI)/check_placed.log,LEVEL=ppu_slice SDC=$(CI_SDC) DB_IN=$< DEF_OUT=$(CI)/ppu_slice.stitch.def)
	@grep "^check:" $(CI)/check_placed.log
	@grep -q "^check: [0-9]* macros, 0 problems$$" $(CI)/check_placed.log
	@! grep -E "unconstrained endpoints|STA-0366|not found|^check: [^0-9]" $(CI)/check_placed.log

# the last netlist of that flow against the RTL
ci-equivalence: $(BUILD)/ppu_slice/5_stitch.odb
	$(call equivalence,ppu_slice,$<,$(SLICE_RTL),$(call cell_liberty,SS) $(LIB_DIR)/fakeram_256x64.lib)

# the top through placement and scan stitch, held like the slice
# It reads the slice's hand-off views. Views of the placed slice have ideal clocks inside, so the top's
# placement saw its slice port paths with 200 ps to spare and left them longer than their budgets.
ci-top: $(SLICE_VIEWS)
	$(MAKE) --no-print-directory $(BUILD)/ppu/6_place.odb
	$(call layout,flow/check_placed.tcl,$(CI)/ppu_check_placed.log,LEVEL=ppu SDC=constraints/ppu.func.sdc \
		DB_IN=$(BUILD)/ppu/5_stitch.odb DEF_OUT=$(CI)/ppu.stitch.def \
		LIBERTY_SS="$(call cell_liberty,SS) $(MEMORY_LIBERTY) $(subst CORNER,ss,$(ppu_VIEWS))" \
		LIBERTY_FF="$(call cell_liberty,FF) $(MEMORY_LIBERTY) $(subst CORNER,ff,$(ppu_VIEWS))")
	@grep "^check:" $(CI)/ppu_check_placed.log
	@grep -q "^check: [0-9]* macros, 0 problems$$" $(CI)/ppu_check_placed.log
	@! grep -E "unconstrained endpoints|STA-0366|not found|^check: [^0-9]" $(CI)/ppu_check_placed.log

# constraints and taps of every level on its placed DEF
ci-early: ci-place ci-top
	signoff run signoff/ppu_slice.toml --early $(CI)/ppu_slice.stitch.def --out $(CI)/ppu_slice.early -j $(CI_THREADS)
	signoff run signoff/ppu.toml --early $(CI)/ppu.stitch.def --out $(CI)/ppu.early -j $(CI_THREADS)

# floorplan, scan, memory and port budget targets, and the spare check on its small layouts
ci-checks: ci-top
	$(MAKE) --no-print-directory check-floorplan check-macros check-budgets-demo spare-table-demo mask-compare-demo

# the placement gate on bad inputs: a constraint on a missing port, scan inputs left unstitched,
# a macro outside the core and a cut ground pin must each fail it
ci-place-demo: $(BUILD)/ppu_slice/5_stitch.odb $(BUILD)/ppu_slice/4_gplace.odb
	@mkdir -p $(CI)/demo
	cp $(CI_SDC) $(CI)/demo/missing_port.sdc
	echo 'set_input_delay 100 -clock clk [get_ports no_such_port]' >> $(CI)/demo/missing_port.sdc
	! $(MAKE) --no-print-directory ci-place CI=$(CI)/demo/sdc CI_SDC=$(CI)/demo/missing_port.sdc > $(CI)/demo/sdc.log 2>&1
	grep -q "STA-0366" $(CI)/demo/sdc/check_placed.log
	$(call layout,flow/check_placed.tcl,$(CI)/demo/unstitched.log,LEVEL=ppu_slice SDC=$(CI_SDC) DB_IN=$(BUILD)/ppu_slice/4_gplace.odb) > /dev/null || true
	grep -q "unconstrained endpoints" $(CI)/demo/unstitched.log
	$(call layout,tests/checks/bad_placement.tcl,$(CI)/demo/bad_placement.log,DB_IN=$< DB_OUT=$(CI)/demo/bad_placement.odb)
	$(call layout,flow/check_placed.tcl,$(CI)/demo/damaged.log,LEVEL=ppu_slice SDC=$(CI_SDC) DB_IN=$(CI)/demo/bad_placement.odb)
	grep -q "lies outside the core" $(CI)/demo/damaged.log
	grep -q "is not on a GROUND net" $(CI)/demo/damaged.log
	@echo "placement gate failed on every bad input"
