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

# the cut points in the routed 2.1 top and the spares that take the patch
ECO_START := $(BUILD)/ppu/12_final.odb
ECO_PLAN := $(ECO)/reports/eco2_plan.txt
$(ECO_PLAN).inputs: scripts/eco2_cuts.py $(ECO_START) $(KIT_STAMP) FORCE
	@mkdir -p $(@D)
	$(stamp)
$(ECO_PLAN): $(ECO_PLAN).inputs
	$(PYTHON) scripts/eco2_cuts.py --netlist $(BUILD)/ppu/12_final.v --def $(BUILD)/ppu/12_final.def \
		--liberty $(call cell_liberty,SS) --plan $@ > $(@D)/eco2_cuts.log || (cat $(@D)/eco2_cuts.log; false)
	grep "^cuts:" $(@D)/eco2_cuts.log

# the ECO stage on the routed 2.1 top: spares rewired, their nets routed again, timing in both modes
ECO_LAYOUT = LEVEL=ppu SDC=constraints/ppu.func.sdc SDC_SHIFT=constraints/ppu.shift.sdc REPORTS=$(ECO)/reports
$(ECO)/16_final.inputs: flow/eco2.tcl flow/open.tcl flow/ppu/settings.tcl constraints/ppu.func.sdc constraints/ppu.shift.sdc \
		$(ECO_START) $(ECO_PLAN) $(KIT_STAMP) $(SLICE_VIEWS) FORCE
	$(stamp)
$(ECO)/16_final.odb: $(ECO)/16_final.inputs
	@echo "ppu_eco2 16_final"
	$(call layout,flow/eco2.tcl,$(ECO)/16_final.log,$(ECO_LAYOUT) DB_IN=$(ECO_START) DB_OUT=$@ ECO_PLAN=$(ECO_PLAN) \
		DEF_OUT=$(ECO)/16_final.def NETLIST_OUT=$(ECO)/16_final.v)
	@grep -E "^(eco|route|timing):" $(ECO)/16_final.log || true
$(ECO)/16_final.def $(ECO)/16_final.v: $(ECO)/16_final.odb ;

# The ECO leaves every scan chain as it was, so the floorplan check reads the 2.1 top's chain record.
$(ECO)/reports/scan_chains.txt: $(BUILD)/ppu/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO)/16_final.gds: flow/stream_gds.py $(ECO)/16_final.odb $(SLICE_HANDOFF)/ppu_slice.gds
	LYT=$(KIT)/KLayout/asap7.lyt DEF_IN=$(@D)/16_final.def GDS_OUT=$@ GDS_CELLS="$(CELL_GDS) $(ppu_GDS)" \
		GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -r flow/stream_gds.py > $(@D)/16_final.gds.log 2>&1 \
		|| (tail -20 $(@D)/16_final.gds.log; false)
eco-route: $(ECO)/16_final.gds
.PHONY: eco-route

# hand-off views of release 2.2: the ECO top with the 2.1 slice views
# Every view is written by the 2.1 scripts, one corner a session, from the ECO's final database.
ECO_VIEWS := $(ECO)/handoff
ECO_HANDOFF := $(addprefix $(ECO_VIEWS)/,ppu.gds ppu.lef ppu.v $(foreach corner,$(CORNERS),ppu_$(corner).lib ppu_$(corner).spef) \
	ppu.func.sdc ppu.shift.sdc ppu_pins.rst)

# $(call eco_view,VIEW,FILE)
define eco_view
$(ECO_VIEWS)/$(2).inputs: flow/write_views.tcl flow/abstract.tcl flow/open.tcl flow/ppu/settings.tcl constraints/ppu.func.sdc \
		constraints/ppu.shift.sdc $(ECO)/16_final.odb $(KIT_STAMP) FORCE
	@mkdir -p $$(@D)
	$$(stamp)
$(ECO_VIEWS)/$(2): $(ECO_VIEWS)/$(2).inputs
	$$(call layout,flow/write_views.tcl,$$(@D)/$(1).log,$(ECO_LAYOUT) VIEW=$(1) DB_IN=$(ECO)/16_final.odb VIEWS=$$(@D) \
		TYPICAL_ONLY="$(MEMORIES)")
	@grep "^views:" $$(@D)/$(1).log || true
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_view,$(corner),ppu_$(corner).lib)))
$(eval $(call eco_view,func,ppu.func.sdc))
$(eval $(call eco_view,shift,ppu.shift.sdc))
$(foreach corner,$(CORNERS),$(eval $(ECO_VIEWS)/ppu_$(corner).spef: $(ECO_VIEWS)/ppu_$(corner).lib))
$(ECO_VIEWS)/ppu.v: $(ECO_VIEWS)/ppu_ss.lib

# The ECO changes nothing at the pins, so its abstract must equal the one of release 2.1.
$(ECO_VIEWS)/ppu.lef: $(ECO_VIEWS)/ppu_ss.lib $(BUILD)/ppu/handoff/ppu.lef
	cmp $@ $(BUILD)/ppu/handoff/ppu.lef || (echo "handoff: FAIL the ECO's abstract differs from release 2.1's"; false)
$(ECO_VIEWS)/ppu.gds: $(ECO)/16_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO_VIEWS)/ppu_pins.rst: scripts/pin_table.py $(ECO)/16_final.odb
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_table.py $(ECO)/16_final.def --level ppu --out $@
$(ECO_VIEWS)/manifest.txt: scripts/handoff_manifest.py $(ECO_HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py --level ppu --folder $(@D) --database $(ECO)/16_final.odb --out $@ $(ECO_HANDOFF)

.PHONY: handoff-2.2 eco-checks eco-pictures
handoff-2.2: $(ECO_HANDOFF) $(ECO_VIEWS)/manifest.txt
	$(PYTHON) scripts/compare_pins.py --level ppu --table $(ECO_VIEWS)/ppu_pins.rst --reference doc/ppu_pins.inc \
		--lef $(ECO_VIEWS)/ppu.lef

# the own checks on the ECO top: flat timing, clock insertion and skew, four-state, scan shift through
# every chain, floorplan, port budgets, the spare table and the masks
ECO_CHECKS := $(BUILD)/checks_eco2
eco-checks: handoff-2.2 $(ECO_RTL)
	$(MAKE) --no-print-directory checks CHECKS=$(ECO_CHECKS) routed_NETLIST_ppu=$(ECO_VIEWS)/ppu.v \
		routed_PARASITICS_ppu=$(ECO_VIEWS)/ppu_CORNER.spef XCHECK_TOP_RTL="$(ECO_RTL)"
	$(MAKE) --no-print-directory $(ECO)/reports/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py ppu $(ECO) --def $(ECO)/16_final.def --kit $(KIT) \
		--slice-lef $(SLICE_HANDOFF)/ppu_slice.lef
	$(MAKE) --no-print-directory check-budgets BUDGETS=$(ECO)/reports/port_budgets BUDGET_DATABASE=$(ECO)/16_final.odb
	$(MAKE) --no-print-directory eco-spare-table mask-compare

# the band's west end on the ECO top, with the spares used and their nets
$(ECO)/eco2_spares.png: flow/picture_eco.py $(ECO)/16_final.gds
	GDS_IN=$(ECO)/16_final.gds DEF_IN=$(ECO)/16_final.def SPARES=$(ECO)/reports/eco2_spares.txt \
		CHANGES=$(ECO)/reports/eco2_changes.txt PICTURE=$@ PICTURE_WIDTH=900 \
		klayout -zz -r flow/picture_eco.py > $(ECO)/picture_eco.log 2>&1 || (tail -20 $(ECO)/picture_eco.log; false)
eco-pictures: $(ECO)/eco2_spares.png
	cp $< doc/images/ppu_eco2_spares.png

# masks of the ECO against the release's
# Every layer below Metal1 and every placement must be equal. MASK_RELEASE and MASK_CHANGE select other files.
MASK_RELEASE = $(BUILD)/ppu/12_final.gds
MASK_CHANGE = $(ECO)/16_final.gds
MASK_JOBS := 4
mask_compare = $(PYTHON) scripts/compare_masks.py $(1) $(2) --layer-properties $(KIT)/KLayout/asap7.lyp \
	--technology $(KIT)/KLayout/asap7.lyt --jobs $(MASK_JOBS) --out $(3)
.PHONY: mask-compare mask-compare-demo
mask-compare: $(KIT_STAMP) $(MASK_RELEASE) $(MASK_CHANGE)
	$(call mask_compare,$(MASK_RELEASE),$(MASK_CHANGE),$(ECO)/reports/masks.txt)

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
ci-checks: mask-compare-demo

# the spare table of the ECO top: the spares that the stage used are listed, and distances are measured over the rest
ECO_SPARE_DEF = $(ECO)/16_final.def
ECO_SPARES_USED = $(ECO)/reports/eco2_spares.txt
.PHONY: eco-spare-table
eco-spare-table: $(KIT_STAMP)
	@mkdir -p $(ECO)/reports
	$(call spare_table,$(ECO_SPARE_DEF),ppu,$(ppu_LEF) $(spare_settings_ppu) --used $(ECO_SPARES_USED),$(ECO)/reports/spares.rst)

# ECO 2's cases that wait out the limit of a failed copy run on the patched RTL alone, by the simulator's
# recipe in tools/checks.mk
eco-function: $(ECO_SRC)/applied
