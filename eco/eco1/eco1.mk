# ECO 1 of release 1.1 on the routed top of release 1.0
# The 1.0 RTL stays as it is. The patch is applied to a copy, which is synthesized with the options of
# the 1.0 top into a folder of its own, so the ECO never writes a 1.0 output.
ECO := $(BUILD)/ppu_eco1
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/eco1.patch
ECO_COPIED := $(TOP_RTL) $(wildcard rtl/models/*.sv) $(wildcard tb/*.sv tb/*.svh) model/ppu_model.py \
	$(wildcard tests/model/*.py)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-synth eco-route eco-model eco-checks eco-difference eco-pictures handoff-1.1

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
ppu_eco1_SYNTH_LIBERTY = $(ppu_SYNTH_LIBERTY)
ppu_eco1_LEF = $(ppu_LEF)
ppu_eco1_VIEWS = $(ppu_VIEWS)
ppu_eco1_GDS = $(ppu_GDS)

$(ECO)/1_synth.inputs: tools/synth.tcl constraints/ppu.func.sdc $(KIT_STAMP) $(ECO_RTL) $(SLICE_HANDOFF)/ppu_slice_ss.lib FORCE
	$(stamp)
$(ECO)/1_synth.v: $(ECO)/1_synth.inputs
	$(call synthesize,ppu_eco1,$(call synthesis_options,ppu,$(ECO_RTL)))
	$(PYTHON) scripts/check_macros.py $@
eco-synth: $(ECO)/1_synth.v

# the ECO stage on the routed 1.0 top: the new cells and their route, then hold in each mode, then fill
ECO_LAYOUT = LEVEL=ppu SDC=constraints/ppu.func.sdc SDC_SHIFT=constraints/ppu.shift.sdc REPORTS=$(ECO)/reports
ECO_START := $(BUILD)/ppu/12_final.odb
ECO_CHAINS := $(BUILD)/ppu/reports/scan_chains.txt

# $(call eco_stage,STAGE,SCRIPT,INPUT,SETTINGS)
define eco_stage
$(ECO)/$(1).inputs: $(2) flow/open.tcl flow/ppu/settings.tcl constraints/ppu.func.sdc constraints/ppu.shift.sdc \
		tools/routed_repair.tcl $(3) $(KIT_STAMP) $(SLICE_VIEWS) FORCE
	$$(stamp)
$(ECO)/$(1).odb: $(ECO)/$(1).inputs
	@echo "ppu_eco1 $(1)"
	@mkdir -p $(ECO)/reports
	$$(call layout,$(2),$(ECO)/$(1).log,$(ECO_LAYOUT) DB_IN=$(3) DB_OUT=$$@ $(4))
	@grep -E "^(eco|place|timing|route|final):" $(ECO)/$(1).log || true
endef
$(eval $(call eco_stage,13_eco1,flow/eco1.tcl,$(ECO_START),SCAN_CHAINS_IN=$(ECO_CHAINS)))
$(ECO)/13_eco1.inputs: $(ECO_CHAINS)
# the 1.0 top's chain report is written by its scan stitch
$(ECO_CHAINS): $(BUILD)/ppu/5_stitch.odb ;
$(eval $(call eco_stage,14_eco1_func,flow/eco1_hold.tcl,$(ECO)/13_eco1.odb,MODE=func))
$(eval $(call eco_stage,15_eco1_shift,flow/eco1_hold.tcl,$(ECO)/14_eco1_func.odb,MODE=shift))
$(eval $(call eco_stage,16_final,flow/finish.tcl,$(ECO)/15_eco1_shift.odb,DEF_OUT=$(ECO)/16_final.def NETLIST_OUT=$(ECO)/16_final.v))

$(ECO)/16_final.gds: flow/stream_gds.py $(ECO)/16_final.odb $(SLICE_HANDOFF)/ppu_slice.gds
	LYT=$(KIT)/KLayout/asap7.lyt DEF_IN=$(@D)/16_final.def GDS_OUT=$@ GDS_CELLS="$(CELL_GDS) $(ppu_GDS)" \
		GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -r flow/stream_gds.py > $(@D)/16_final.gds.log 2>&1 \
		|| (tail -20 $(@D)/16_final.gds.log; false)
eco-route: $(ECO)/16_final.gds

# hand-off views of release 1.1: the ECO top with the 1.0 slice views
# Every view is written by the 1.0 scripts, one corner a session, from the ECO's final database.
ECO_VIEWS := $(ECO)/handoff
ECO_HANDOFF := $(addprefix $(ECO_VIEWS)/,ppu.gds ppu.lef ppu.v $(foreach corner,$(CORNERS),ppu_$(corner).lib ppu_$(corner).spef) \
	ppu.func.sdc ppu.shift.sdc ppu_pins.rst)

# $(call eco_view,VIEW,FILE)
define eco_view
$(ECO_VIEWS)/$(2).inputs: flow/write_views.tcl flow/abstract.tcl flow/open.tcl flow/ppu/settings.tcl constraints/ppu.func.sdc \
		constraints/ppu.shift.sdc $(ECO)/16_final.odb $(KIT_STAMP) FORCE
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

# The ECO changes nothing at the pins, so its abstract must equal the one of release 1.0.
$(ECO_VIEWS)/ppu.lef: $(ECO_VIEWS)/ppu_ss.lib $(BUILD)/ppu/handoff/ppu.lef
	cmp $@ $(BUILD)/ppu/handoff/ppu.lef || (echo "handoff: FAIL the ECO's abstract differs from release 1.0's"; false)
$(ECO_VIEWS)/ppu.gds: $(ECO)/16_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO_VIEWS)/ppu_pins.rst: scripts/pin_table.py $(ECO)/16_final.odb
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_table.py $(ECO)/16_final.def --level ppu --out $@
$(ECO_VIEWS)/manifest.txt: scripts/handoff_manifest.py $(ECO_HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py --level ppu --folder $(@D) --database $(ECO)/16_final.odb --out $@ $(ECO_HANDOFF)

handoff-1.1: $(call handoff_list,ppu_slice) $(BUILD)/ppu_slice/handoff/manifest.txt $(ECO_HANDOFF) $(ECO_VIEWS)/manifest.txt

# the own checks on the ECO top: flat timing, clock insertion and skew, four-state, scan shift through
# every chain, floorplan and port budgets
ECO_CHECKS := $(BUILD)/checks_eco1
eco-checks: $(ECO_HANDOFF) $(ECO_VIEWS)/manifest.txt $(ECO_RTL)
	$(MAKE) --no-print-directory checks CHECKS=$(ECO_CHECKS) routed_NETLIST_ppu=$(ECO_VIEWS)/ppu.v \
		routed_PARASITICS_ppu=$(ECO_VIEWS)/ppu_CORNER.spef SCAN_REPORT_ppu=$(ECO)/reports/scan_chains.txt \
		XCHECK_TOP_RTL="$(ECO_RTL)"
	$(PYTHON) scripts/check_floorplan.py ppu $(ECO) --def $(ECO)/16_final.def --kit $(KIT) \
		--slice-lef $(SLICE_HANDOFF)/ppu_slice.lef
	$(MAKE) --no-print-directory check-budgets BUDGETS=$(ECO)/reports/port_budgets BUDGET_DATABASE=$(ECO)/16_final.odb

# registers and cells of the patched synthesis against the 1.0 top's, for the ECO's record
$(ECO)/reports/difference.txt: scripts/eco_difference.py $(BUILD)/ppu/1_synth.v $(ECO)/1_synth.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_difference.py $(BUILD)/ppu/1_synth.v $(ECO)/1_synth.v > $@
	cat $@
eco-difference: $(ECO)/reports/difference.txt

# pictures of the ECO top: the whole routed top, and its new cells framed on the wires up to M4
$(ECO)/16_final.png: flow/picture_routed.py $(ECO)/16_final.gds
	GDS_IN=$(ECO)/16_final.gds PICTURE=$@ klayout -zz -r flow/picture_routed.py > $(ECO)/picture_routed.log 2>&1 \
		|| (tail -20 $(ECO)/picture_routed.log; false)
$(ECO)/eco1_cells.png: flow/picture_eco.py $(ECO)/16_final.gds
	GDS_IN=$(ECO)/16_final.gds CHANGES=$(ECO)/reports/eco1_changes.txt PICTURE=$@ PICTURE_WIDTH=800 \
		klayout -zz -r flow/picture_eco.py > $(ECO)/picture_eco.log 2>&1 || (tail -20 $(ECO)/picture_eco.log; false)
eco-pictures: $(ECO)/16_final.png $(ECO)/eco1_cells.png
	cp $(ECO)/eco1_cells.png doc/images/ppu_eco1_cells.png
