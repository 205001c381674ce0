BUILD := build
KIT := $(BUILD)/kit/asap7
THREADS := 8
PYTHON ?= python3
export THREADS

all: place

include tools/tools.mk
include tools/checks.mk
include ci.mk
include model/model.mk

.PHONY: all kit synth place route handoff signoff pictures equivalence check-macros check-floorplan check-budgets \
	check-budgets-demo gate-table spare-table spare-table-demo released-pins doc-pictures doc-pins doc-spares unit-cells clean FORCE

# kit views
VT_MIX := LVT RVT SLVT
LIB_DIR := $(KIT)/lib/NLDM
cell_liberty = $(foreach vt,$(VT_MIX), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MEMORIES := fakeram_256x64 fakeram7_256x256
MEMORY_LIBERTY := $(MEMORIES:%=$(LIB_DIR)/%.lib)
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORY_LEF := $(MEMORIES:%=$(KIT)/lef/%.lef)
KIT_STAMP := $(KIT)/memories.txt

kit: $(KIT_STAMP)
$(KIT_STAMP): scripts/setup_kit.py
	$(PYTHON) scripts/setup_kit.py --dest $(KIT)

# Stamps hold the checksums of a stage's inputs and are rewritten only when those change,
# so a stage is redone for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# levels
SLICE_RTL := rtl/ppu_pkg.sv $(wildcard rtl/ppu_slice*.sv) rtl/ppu_candidate_list.sv rtl/ppu_epoch_valid.sv \
	rtl/ppu_clock_gate.sv rtl/ppu_sram_256x64.sv
TOP_RTL := rtl/ppu_pkg.sv $(filter-out rtl/ppu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

DONT_USE := DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
EFFORT := medium

# the level is the folder below build/
level = $(word 2,$(subst /, ,$@))

ppu_slice_RTL = $(SLICE_RTL)
ppu_slice_BLACKBOX =
ppu_slice_SYNTH_LIBERTY =
ppu_slice_LEF =
ppu_slice_VIEWS =
# the top reads the slice's views from its hand-off
SLICE_HANDOFF := $(BUILD)/ppu_slice/handoff
ppu_RTL = $(TOP_RTL)
ppu_BLACKBOX = ppu_slice
ppu_SYNTH_LIBERTY = $(LIB_DIR)/fakeram7_256x256.lib $(SLICE_HANDOFF)/ppu_slice_ss.lib
ppu_LEF = $(SLICE_HANDOFF)/ppu_slice.lef
ppu_VIEWS = $(SLICE_HANDOFF)/ppu_slice_CORNER.lib
ppu_GDS = $(SLICE_HANDOFF)/ppu_slice.gds

export LEVEL = $(level)
export KIT
export LEF = $(TECH_LEF) $(CELL_LEF) $(MEMORY_LEF) $($(level)_LEF)
export LIBERTY_SS = $(call cell_liberty,SS) $(MEMORY_LIBERTY) $(subst CORNER,ss,$($(level)_VIEWS))
export LIBERTY_TT = $(call cell_liberty,TT) $(MEMORY_LIBERTY) $(subst CORNER,tt,$($(level)_VIEWS))
export LIBERTY_FF = $(call cell_liberty,FF) $(MEMORY_LIBERTY) $(subst CORNER,ff,$($(level)_VIEWS))
export SDC = constraints/$(level).func.sdc
export SDC_SHIFT = constraints/$(level).shift.sdc
export REPORTS = $(BUILD)/$(level)/reports

# synthesis
synth: $(BUILD)/ppu_slice/1_synth.v $(BUILD)/ppu/1_synth.v

$(BUILD)/%/1_synth.inputs: tools/synth.tcl constraints/%.func.sdc $(KIT_STAMP) FORCE
	$(stamp)
$(BUILD)/ppu_slice/1_synth.inputs: $(SLICE_RTL)
$(BUILD)/ppu/1_synth.inputs: $(TOP_RTL) $(SLICE_HANDOFF)/ppu_slice_ss.lib

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	$(call synthesize,$*,$(synthesis_settings))
	$(PYTHON) scripts/check_macros.py $@

# $(call synthesis_options,DESIGN,RTL)
synthesis_options = SYNTH_TOP=$(1) SYNTH_OUT=$(@D)/1_synth SYNTH_NETLIST=$@ \
	SYNTH_RTL="$(2)" \
	SYNTH_LIBERTY="$(call cell_liberty,SS) $(LIB_DIR)/fakeram_256x64.lib $($(1)_SYNTH_LIBERTY)" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF)" SYNTH_RC=$(KIT)/setRC.tcl \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(EFFORT) SYNTH_BLACKBOX="$($(1)_BLACKBOX)"
synthesis_settings = $(call synthesis_options,$(level),$($(level)_RTL))

# cells by unit, from two more runs of each level that keep the module borders
UNIT_RUNS := $(foreach level,ppu_slice ppu,$(foreach borders,grouped strict,$(BUILD)/$(level)/units_$(borders)/1_synth.v))
$(BUILD)/%/units_grouped/1_synth.v: $(BUILD)/%/1_synth.v
	$(call synthesize,$*/units_grouped,$(synthesis_settings) SYNTH_BOUNDARIES=grouped)
$(BUILD)/%/units_strict/1_synth.v: $(BUILD)/%/1_synth.v
	$(call synthesize,$*/units_strict,$(synthesis_settings) SYNTH_BOUNDARIES=strict)

unit-cells: $(UNIT_RUNS)
	$(PYTHON) scripts/unit_cells.py --document doc/specification.rst --liberty $(call cell_liberty,SS) \
		--macros $(MEMORIES) --partitions ppu_slice $(foreach level,ppu_slice ppu,--level $(level) \
		$(BUILD)/$(level)/1_synth.v $(BUILD)/$(level)/units_grouped/1_synth.v $(BUILD)/$(level)/units_strict/1_synth.v)

# layout stages, each from the database of the one before
# $(call layout_stage,STAGE,SCRIPT,INPUT,SETTINGS)
define layout_stage
$(BUILD)/%/$(1).inputs: $(2) flow/open.tcl flow/%/settings.tcl constraints/%.func.sdc $(BUILD)/%/$(3) $(KIT_STAMP) FORCE
	$$(stamp)
$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).inputs
	@echo "$$(level) $(1)"
	@mkdir -p $$(REPORTS)
	$$(call layout,$$(subst %,$$(level),$(2)),$$(@D)/$(1).log,DB_IN=$$(@D)/$(3) DB_OUT=$$@ $(4))
	@grep -E "^(floorplan|scan|place|clock|timing|route):" $$(@D)/$(1).log || true
endef

$(eval $(call layout_stage,2_floorplan,flow/%/floorplan.tcl,1_synth.v,NETLIST=$$(@D)/1_synth.v RELEASED_PINS=$$(RELEASED_PINS)))
$(eval $(call layout_stage,3_scan,flow/scan_swap.tcl,2_floorplan.odb))
$(eval $(call layout_stage,4_gplace,flow/global_place.tcl,3_scan.odb))
$(eval $(call layout_stage,5_stitch,flow/scan_stitch.tcl,4_gplace.odb))
$(eval $(call layout_stage,6_place,flow/detail_place.tcl,5_stitch.odb,DEF_OUT=$$(@D)/6_place.def))

$(eval $(call layout_stage,7_clock,flow/%/clock.tcl,6_place.odb))
$(eval $(call layout_stage,8_repair,flow/clock_repair.tcl,7_clock.odb))
$(eval $(call layout_stage,9_groute,flow/global_route.tcl,8_repair.odb))
$(eval $(call layout_stage,10_route,flow/detail_route.tcl,9_groute.odb))
$(eval $(call layout_stage,11_eco,flow/eco.tcl,10_route.odb))
$(eval $(call layout_stage,12_final,flow/finish.tcl,11_eco.odb,DEF_OUT=$$(@D)/12_final.def NETLIST_OUT=$$(@D)/12_final.v))

# pins of the released abstracts
# Both levels keep release 1.0's pins, which release 1.1 kept as well. flow/LEVEL/pins.tcl holds them,
# written by flow/released_pins.tcl from a floorplan database of that release:
#   make released-pins RELEASED_DB=<folder holding ppu_slice/2_floorplan.odb and ppu/2_floorplan.odb of commit e719664>
# RELEASED_PINS= places the pins by rule instead.
RELEASED_PINS = flow/$(level)/pins.tcl
RELEASED_DB ?=
released-pins:
	@test -n "$(RELEASED_DB)" || (echo "released-pins: set RELEASED_DB"; false)
	$(foreach level,ppu_slice ppu,$(call layout,flow/released_pins.tcl,$(BUILD)/released_pins_$(level).log,\
		DB_IN=$(RELEASED_DB)/$(level)/2_floorplan.odb PINS_OUT=$(BUILD)/released_pins_$(level).tcl) && \
		{ echo "# generated by flow/released_pins.tcl (make released-pins) from the floorplan of release 1.0, commit e719664"; \
		echo "# signal pins of the released abstract, which releases 1.1 and 2.0 keep"; \
		grep -v "^#" $(BUILD)/released_pins_$(level).tcl; } > flow/$(level)/pins.tcl &&) true

# Prerequisites beyond the stage's own are given level by level, because a pattern rule without a
# recipe adds none.
$(foreach level,ppu_slice ppu,$(eval $(BUILD)/$(level)/2_floorplan.inputs: flow/$(level)/grid.tcl \
	$$(if $$(RELEASED_PINS),flow/$(level)/pins.tcl)))
$(foreach level,ppu_slice ppu,$(eval $(BUILD)/$(level)/11_eco.inputs: tools/routed_repair.tcl tools/routed_rounds.tcl))
$(foreach level,ppu_slice ppu,$(eval $(BUILD)/$(level)/4_gplace.inputs: flow/spares.tcl))

# the top reads the slice's views in every step
SLICE_VIEWS := $(SLICE_HANDOFF)/ppu_slice.lef $(foreach corner,ss tt ff,$(SLICE_HANDOFF)/ppu_slice_$(corner).lib)
LAYOUT_STAGES := 2_floorplan 3_scan 4_gplace 5_stitch 6_place 7_clock 8_repair 9_groute 10_route 11_eco 12_final
$(foreach stage,$(LAYOUT_STAGES),$(BUILD)/ppu/$(stage).inputs): $(SLICE_VIEWS)
$(foreach mode,func shift,$(BUILD)/ppu/reports/6_place.$(mode).inputs): $(SLICE_VIEWS)

place: $(foreach level,ppu_slice ppu,$(foreach mode,func shift,$(BUILD)/$(level)/reports/6_place.$(mode).rpt))

# timing at placement, setup at SS and hold at FF, in each mode
# $(call timing_report,LEVEL,MODE)
define timing_report
$(BUILD)/$(1)/reports/6_place.$(2).inputs: flow/report_timing.tcl flow/open.tcl constraints/$(1).$(2).sdc \
		$(BUILD)/$(1)/6_place.odb FORCE
	$$(stamp)
$(BUILD)/$(1)/reports/6_place.$(2).rpt: $(BUILD)/$(1)/reports/6_place.$(2).inputs
	$$(call layout,flow/report_timing.tcl,$$(@:.rpt=.log),DB_IN=$(BUILD)/$(1)/6_place.odb MODE=$(2) REPORT=$$@)
	@grep "^timing:" $$(@:.rpt=.log)
endef
$(foreach name,ppu_slice ppu,$(foreach mode,func shift,$(eval $(call timing_report,$(name),$(mode)))))

# setup endpoints within CLASS_MARGIN of failing, by class, with the worst path of each class in full
# CLASS_STAGE is 6_place (ideal clocks, estimated wires) or 12_final (extracted, behind the tree).
CLASS_STAGE = 6_place
CLASS_MARGIN = 50
timing-classes: $(foreach level,ppu_slice ppu,$(BUILD)/$(level)/$(CLASS_STAGE).odb)
	@$(foreach level,ppu_slice ppu,$(call layout,flow/timing_classes.tcl,$(BUILD)/$(level)/reports/classes_$(CLASS_STAGE).log,\
		LEVEL=$(level) SDC=constraints/$(level).func.sdc STAGE=$(CLASS_STAGE) CLASS_MARGIN=$(CLASS_MARGIN) \
		DB_IN=$(BUILD)/$(level)/$(CLASS_STAGE).odb REPORT=$(BUILD)/$(level)/reports/classes_$(CLASS_STAGE).rpt \
		LIBERTY_SS="$(call cell_liberty,SS) $(MEMORY_LIBERTY) $(subst CORNER,ss,$($(level)_VIEWS))" \
		LIBERTY_FF="$(call cell_liberty,FF) $(MEMORY_LIBERTY) $(subst CORNER,ff,$($(level)_VIEWS))") && \
		grep "^classes:" $(BUILD)/$(level)/reports/classes_$(CLASS_STAGE).log &&) true
.PHONY: timing-classes

route: $(foreach level,ppu_slice ppu,$(BUILD)/$(level)/12_final.gds)

# GDS, streamed from the routed DEF with the layouts of the cells, the slice's for the top
CELL_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/%/12_final.gds: flow/stream_gds.py $(BUILD)/%/12_final.odb
	LYT=$(KIT)/KLayout/asap7.lyt DEF_IN=$(@D)/12_final.def GDS_OUT=$@ GDS_CELLS="$(CELL_GDS) $($(level)_GDS)" \
		GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -r flow/stream_gds.py > $(@D)/12_final.gds.log 2>&1 \
		|| (tail -20 $(@D)/12_final.gds.log; false)
$(BUILD)/ppu/12_final.gds: $(SLICE_HANDOFF)/ppu_slice.gds

# hand-off views of the routed levels: timing models and parasitics one corner a session, then the SDC of
# each mode
# $(call handoff_view,LEVEL,VIEW,FILE)
define handoff_view
$(BUILD)/$(1)/handoff/$(3).inputs: flow/write_views.tcl flow/abstract.tcl flow/open.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc \
		constraints/$(1).shift.sdc $(BUILD)/$(1)/12_final.odb $(KIT_STAMP) FORCE
	$$(stamp)
$(BUILD)/$(1)/handoff/$(3): $(BUILD)/$(1)/handoff/$(3).inputs
	$$(call layout,flow/write_views.tcl,$$(@D)/$(2).log,VIEW=$(2) DB_IN=$(BUILD)/$(1)/12_final.odb VIEWS=$$(@D) \
		TYPICAL_ONLY="$(MEMORIES)")
	@grep "^views:" $$(@D)/$(2).log || true
endef
CORNERS := ss tt ff
handoff_list = $(addprefix $(BUILD)/$(1)/handoff/,$(1).gds $(1).lef $(1).v $(foreach corner,$(CORNERS),$(1)_$(corner).lib \
	$(1)_$(corner).spef) $(1).func.sdc $(1).shift.sdc $(1)_pins.rst)
HANDOFF = $(foreach level,ppu_slice ppu,$(call handoff_list,$(level)) $(BUILD)/$(level)/handoff/manifest.txt)
$(foreach level,ppu_slice ppu,$(foreach corner,$(CORNERS),$(eval $(call handoff_view,$(level),$(corner),$(level)_$(corner).lib))) \
	$(eval $(call handoff_view,$(level),func,$(level).func.sdc)) \
	$(eval $(call handoff_view,$(level),shift,$(level).shift.sdc)))

# the GDS, the pin table from the routed DEF, and a manifest of every view
define handoff_files
$(BUILD)/$(1)/handoff/$(1).lef $(BUILD)/$(1)/handoff/$(1).v: $(BUILD)/$(1)/handoff/$(1)_ss.lib
$(foreach corner,$(CORNERS),$(BUILD)/$(1)/handoff/$(1)_$(corner).spef: $(BUILD)/$(1)/handoff/$(1)_$(corner).lib
)
$(BUILD)/$(1)/handoff/$(1).gds: $(BUILD)/$(1)/12_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/$(1)/handoff/$(1)_pins.rst: scripts/pin_table.py $(BUILD)/$(1)/12_final.odb
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_table.py $(BUILD)/$(1)/12_final.def --level $(1) --out $$@
$(BUILD)/$(1)/handoff/manifest.txt: scripts/handoff_manifest.py $(call handoff_list,$(1))
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --folder $$(@D) --database $(BUILD)/$(1)/12_final.odb \
		--out $$@ $(call handoff_list,$(1))
endef
$(foreach level,ppu_slice ppu,$(eval $(call handoff_files,$(level))))

# The abstracts keep the released outlines and pins: the top's of release 1.1 and the slice's of 1.0,
# which the pin tables in doc/ hold.
handoff: $(HANDOFF)
	$(foreach level,ppu_slice ppu,$(PYTHON) scripts/compare_pins.py --level $(level) \
		--table $(BUILD)/$(level)/handoff/$(level)_pins.rst --reference doc/$(level)_pins.inc \
		--lef $(BUILD)/$(level)/handoff/$(level).lef &&) true

# the pin tables of the routed levels in doc/
# the spare tables of the routed levels in the specification
doc-spares: spare-table
	$(foreach level,ppu_slice ppu,cp $(SPARE_TABLES)/$(level).rst doc/$(level)_spares.inc &&) true

doc-pins: $(foreach level,ppu_slice ppu,$(BUILD)/$(level)/handoff/$(level)_pins.rst)
	$(foreach level,ppu_slice ppu,cp $(BUILD)/$(level)/handoff/$(level)_pins.rst doc/$(level)_pins.inc &&) true

# sign-off of both levels, the slice first, then the project's own checks and targets, the own
# testbench and the cases of a failed copy that wait out its limit
SIGNOFF_OUT := $(BUILD)/flow_signoff
# SIGNOFF_OPTIONS=--release holds every run to the release bars.
SIGNOFF_OPTIONS ?=
# Every step runs even after one fails, so that a run shows all its misses, and the target fails at the end.
signoff: handoff
	@status=0; \
	signoff run signoff/ppu_slice.toml --out $(SIGNOFF_OUT)/ppu_slice -j 8 $(SIGNOFF_OPTIONS) || status=1; \
	signoff run signoff/ppu.toml --out $(SIGNOFF_OUT)/ppu -j 4 $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) checks check-floorplan check-macros check-budgets spare-table || status=1; \
	$(MAKE) --no-print-directory own-bench || status=1; \
	$(MAKE) --no-print-directory burst-cases || status=1; \
	exit $$status

# pictures of the placed and the routed levels
pictures: $(foreach level,ppu_slice ppu,$(BUILD)/$(level)/6_place.png $(BUILD)/$(level)/9_groute.png $(BUILD)/$(level)/12_final.png)
$(BUILD)/%/12_final.png: flow/picture_routed.py $(BUILD)/%/12_final.gds
	GDS_IN=$(@D)/12_final.gds DEF_IN=$(@D)/12_final.def PICTURE=$@ klayout -zz -r flow/picture_routed.py > $(@D)/picture_routed.log 2>&1 \
		|| (tail -20 $(@D)/picture_routed.log; false)
# the routed pictures in doc/images, 480 pixels wide, with the spare islands in red
doc-pictures: $(foreach level,ppu_slice ppu,$(BUILD)/$(level)/12_final.gds)
	$(foreach level,ppu_slice ppu,LEVEL=$(level) PICTURE_WIDTH=480 GDS_IN=$(BUILD)/$(level)/12_final.gds DEF_IN=$(BUILD)/$(level)/12_final.def \
		PICTURE=doc/images/$(level)_routed.png klayout -zz -r flow/picture_routed.py > $(BUILD)/$(level)/doc_picture.log 2>&1 &&) true
$(BUILD)/%/6_place.png: flow/picture.py $(BUILD)/%/6_place.odb
	DEF_IN=$(@D)/6_place.def PICTURE=$@ klayout -zz -r flow/picture.py > $(@D)/picture.log 2>&1 \
		|| (tail -20 $(@D)/picture.log; false)
# the congestion map: cells as placed and the gcells that the first global route overfilled
$(BUILD)/%/9_groute.png: flow/picture.py $(BUILD)/%/9_groute.odb
	DEF_IN=$(@D)/6_place.def CONGESTION=$(@D)/reports/congestion.rpt PICTURE=$@ klayout -zz -r flow/picture.py \
		> $(@D)/picture_congestion.log 2>&1 || (tail -20 $(@D)/picture_congestion.log; false)

# equivalence of the placed slice with its RTL
equivalence: $(BUILD)/ppu_slice/6_place.odb
	$(call equivalence,ppu_slice,$<,$(SLICE_RTL),$(call cell_liberty,SS) $(LIB_DIR)/fakeram_256x64.lib)

# checks
check-floorplan: $(BUILD)/ppu_slice/6_place.odb $(BUILD)/ppu/6_place.odb
	$(PYTHON) scripts/check_floorplan.py ppu_slice $(BUILD)/ppu_slice --kit $(KIT)
	$(PYTHON) scripts/check_floorplan.py ppu $(BUILD)/ppu --kit $(KIT) --slice-lef $(SLICE_HANDOFF)/ppu_slice.lef

# the slice's port budgets against the top's share of each port path at the top's placement
BUDGETS := $(BUILD)/ppu/reports/port_budgets
BUDGET_DATABASE := $(BUILD)/ppu/6_place.odb
check-budgets: $(BUDGET_DATABASE)
	@mkdir -p $(BUDGETS)
	$(call layout,scripts/port_budgets.tcl,$(BUDGETS)/func.log,$(call budget_settings,func))
	$(call layout,scripts/port_budgets.tcl,$(BUDGETS)/shift.log,$(call budget_settings,shift))
	$(PYTHON) scripts/port_budgets.py --config $(BUDGET_CONFIG) --report $(BUDGETS)/budgets.rpt \
		--mode func $(BUDGETS)/func.txt --mode shift $(BUDGETS)/shift.txt
budget_settings = LEVEL=ppu SDC=constraints/ppu.$(1).sdc DB_IN=$(BUDGET_DATABASE) REPORT=$(BUDGETS)/$(1).txt \
	LIBERTY_SS="$(call cell_liberty,SS) $(MEMORY_LIBERTY) $(subst CORNER,ss,$(ppu_VIEWS))"
BUDGET_CONFIG := signoff/ppu_slice.toml

# the same check on a configuration that gives every port 40% must fail
check-budgets-demo: check-budgets
	! $(PYTHON) scripts/port_budgets.py --config tests/cases/flat_budgets.toml --report $(BUDGETS)/demo.rpt \
		--mode func $(BUDGETS)/func.txt --mode shift $(BUDGETS)/shift.txt > $(BUDGETS)/demo.log
	grep -q "^FAIL budgets: [0-9]* port groups" $(BUDGETS)/demo.log
	@echo "budget check failed on its bad input"

# every clock gate of the synthesized levels with the flops or macros behind it and its share of the
# workload's cycles
gate-table: gate-activity $(BUILD)/ppu_slice/1_synth.v $(BUILD)/ppu/1_synth.v
	$(PYTHON) scripts/gate_table.py --level ppu_slice $(CHECKS)/activity/ppu_slice.log $(BUILD)/ppu_slice/1_synth.v \
		--level ppu $(CHECKS)/activity/ppu.log $(BUILD)/ppu/1_synth.v --out $(CHECKS)/activity/gates.txt

# spare islands of each routed level, with the distance from every cell to the nearest spare of each function
# SPARE_LAYOUT and SPARE_STAGE select another build or stage (6_place), SLICE_HANDOFF the slice's abstract.
SPARE_LAYOUT = $(BUILD)
SPARE_STAGE = 12_final
SPARE_TABLES = $(CHECKS)/spares
spare_settings_ppu = --near u_swap.u_copy. --near-islands 3
# SPARES_USED names the table of spares that a metal-only change used on the top: they are listed, and
# distances are measured over the rest.
SPARES_USED =
spare_table = $(PYTHON) scripts/spare_table.py $(1) --level $(2) --lef $(TECH_LEF) $(CELL_LEF) $(MEMORY_LEF) $(3) \
	--out $(4)
spare-table: $(KIT_STAMP)
	@mkdir -p $(SPARE_TABLES)
	$(call spare_table,$(SPARE_LAYOUT)/ppu_slice/$(SPARE_STAGE).def,ppu_slice,,$(SPARE_TABLES)/ppu_slice.rst)
	$(call spare_table,$(SPARE_LAYOUT)/ppu/$(SPARE_STAGE).def,ppu,$(ppu_LEF) $(spare_settings_ppu) \
		$(if $(SPARES_USED),--used $(SPARES_USED)),$(SPARE_TABLES)/ppu.rst)

# the same check on a small layout with one complete island, which must pass, and on copies of it with one fault
# each, which must fail
SPARE_CASE := tests/cases/spares.def
SPARE_FAULTS = $(CHECKS)/demo/spares
spare_case = $(call spare_table,$(1),spare_case,,$(CHECKS)/demo/spares.rst)
spare-table-demo: $(KIT_STAMP)
	@mkdir -p $(CHECKS)/demo
	$(call spare_case,$(SPARE_CASE))
	$(PYTHON) tests/checks/spare_faults.py $(SPARE_CASE) $(SPARE_FAULTS)
	$(call must_fail,spares_no_island,spares: FAIL spare_case holds no island,$(call spare_case,$(SPARE_FAULTS)/no_island.def))
	$(call must_fail,spares_missing_function,spares: FAIL spare_case island 0 has 0 XOR2 of 1,\
		$(call spare_case,$(SPARE_FAULTS)/missing_function.def))
	$(call must_fail,spares_loaded_output,spares: FAIL spare_case spare output spare_0_nand2_0 Y is loaded,\
		$(call spare_case,$(SPARE_FAULTS)/loaded_output.def))
	$(call must_fail,spares_floating_input,spares: FAIL spare_case spare input spare_0_aoi22_1 B2 floats,\
		$(call spare_case,$(SPARE_FAULTS)/floating_input.def))
	$(call must_fail,spares_far_cell,spares: FAIL spare_case u_logic is [0-9.]* um from the nearest flop spare,\
		$(call spare_case,$(SPARE_FAULTS)/far_cell.def))
	$(call spare_table,$(SPARE_FAULTS)/loaded_output.def,spare_case,--used $(SPARE_FAULTS)/used.txt,$(CHECKS)/demo/spares_used.rst) \
		> $(CHECKS)/demo/spares_used.log
	grep -E "spares: (spare_case 2 spares used|spare_case spent capacity: [1-9]|PASS)" $(CHECKS)/demo/spares_used.log
	$(call must_fail,spares_used_not_spare,spares: FAIL spare_case used u_logic is no spare,\
		$(call spare_table,$(SPARE_FAULTS)/loaded_output.def,spare_case,--used $(SPARE_FAULTS)/used_not_spare.txt,$(CHECKS)/demo/spares_used.rst))
	@echo "spare check failed on every bad layout"

check-macros: $(BUILD)/ppu_slice/1_synth.v $(BUILD)/ppu/1_synth.v
	$(PYTHON) scripts/check_macros.py $^

# masks of a metal-only change against the release's
# Every layer below Metal1 and every placement must be equal. MASK_RELEASE and MASK_CHANGE name the two GDS
# files; ECO 2 of release 2.2 was compared so (commit 63a30ae).
MASK_RELEASE = $(BUILD)/ppu/12_final.gds
MASK_CHANGE =
MASK_REPORT = $(CHECKS)/masks.txt
MASK_JOBS := 4
mask_compare = $(PYTHON) scripts/compare_masks.py $(1) $(2) --layer-properties $(KIT)/KLayout/asap7.lyp \
	--technology $(KIT)/KLayout/asap7.lyt --jobs $(MASK_JOBS) --out $(3)
.PHONY: mask-compare mask-compare-demo
mask-compare: $(KIT_STAMP)
	@test -n "$(MASK_CHANGE)" || (echo "mask-compare: set MASK_CHANGE"; false)
	@mkdir -p $(dir $(MASK_REPORT))
	$(call mask_compare,$(MASK_RELEASE),$(MASK_CHANGE),$(MASK_REPORT))

# small pairs: a change in the metal layers alone must pass, a moved or flipped cell and a gate change must fail
MASK_CASES = $(CHECKS)/demo/masks
mask-compare-demo: $(KIT_STAMP)
	@mkdir -p $(MASK_CASES)
	$(PYTHON) tests/checks/mask_cases.py $(MASK_CASES)
	$(call mask_compare,$(MASK_CASES)/release.gds,$(MASK_CASES)/release.gds,$(MASK_CASES)/same.txt)
	$(call mask_compare,$(MASK_CASES)/release.gds,$(MASK_CASES)/metal.gds,$(MASK_CASES)/metal.txt)
	grep -q "^masks: Metal1 changed" $(MASK_CASES)/metal.txt
	$(call must_fail,masks_moved_cell,masks: FAIL placements differ,\
		$(call mask_compare,$(MASK_CASES)/release.gds,$(MASK_CASES)/moved.gds,$(MASK_CASES)/moved.txt))
	$(call must_fail,masks_flipped_cell,masks: FAIL placements differ,\
		$(call mask_compare,$(MASK_CASES)/release.gds,$(MASK_CASES)/flipped.gds,$(MASK_CASES)/flipped.txt))
	$(call must_fail,masks_base_layer,masks: FAIL layers below Metal1 differ: Gate drawing 7/0,\
		$(call mask_compare,$(MASK_CASES)/release.gds,$(MASK_CASES)/base.gds,$(MASK_CASES)/base.txt))
	@echo "mask comparison failed on every bad pair"

clean:
	rm -rf $(BUILD)/ppu_slice $(BUILD)/ppu

FORCE:

.SECONDARY:
.DELETE_ON_ERROR:
