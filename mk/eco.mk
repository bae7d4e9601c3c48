# release 1.1
# The patched RTL, model and testbench are the copy in ECO_SRC
# (mk/eco_bench.mk).
ECO_SLICE = $(BUILD)/cls_slice_eco
ECO_TOP = $(BUILD)/cls_top_eco
ECO_SLICE_DIRS = RESULTS_DIR=$(ECO_SLICE) REPORTS_DIR=$(ECO_SLICE)/reports
ECO_TOP_DIRS = RESULTS_DIR=$(ECO_TOP) REPORTS_DIR=$(ECO_TOP)/reports
ECO_SLICE_VIEWS = $(ECO_SLICE)/cls_slice.lef $(ECO_SLICE)/cls_slice_SS.lib $(ECO_SLICE)/cls_slice_TT.lib $(ECO_SLICE)/cls_slice_FF.lib
ECO_TOP_LAYOUT = 6_final.odb 6_final.def 6_final.v 6_final.spef scan_chains.txt

# 1.1 levels for the checks and the hand-off, which make runs again with
# SLICE and TOP set to them
ECO_LEVELS = SLICE=$(ECO_SLICE) TOP=$(ECO_TOP) SIMULATION=$(BUILD)/simulation_eco \
  SIMULATION_PKG=$(ECO_SRC)/rtl/cls_pkg.sv SIMULATION_MODEL=$(ECO_SRC)/model/cls_model_pkg.sv SIMULATION_TB=$(ECO_SRC)/tb/cls_tb.sv \
  IR_REPORTS="$(SIGNOFF_DIR)/cls_slice_eco/report.json $(SIGNOFF_DIR)/cls_top_eco/report.json" \
  SLEW_PARASITICS_SLICE=$(SIGNOFF_DIR)/cls_slice_eco/parasitics SLEW_PARASITICS_TOP=$(SIGNOFF_DIR)/cls_top_eco/parasitics
HANDOFF_ECO = $(BUILD)/handoff_eco

# In the runs with SLICE and TOP set to the 1.1 levels, the rules of the
# Makefile already name these files, so they are left out there.
ifneq ($(abspath $(SLICE)),$(abspath $(ECO_SLICE)))

.PHONY: eco eco-slice eco-top checks-eco group-slack-eco handoff-eco eco-views-case
eco: eco-slice eco-top
eco-slice: $(ECO_SLICE)/1_synth.v $(ECO_SLICE)/6_final.gds $(ECO_SLICE_VIEWS) $(ECO_SLICE)/scan_chains.txt
eco-top: $(ECO_TOP)/1_synth.v $(ECO_TOP_LAYOUT:%=$(ECO_TOP)/%) $(ECO_TOP)/6_final.gds

# slice synthesis, with the 1.0 slice's settings, as the reference for equivalence
$(ECO_SLICE)/synth.stamp: $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/cls_slice.func.sdc FORCE
	$(call stamp,$(SLICE_SETTINGS) $(ECO_SLICE_DIRS))
$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/synth.stamp
	@mkdir -p $(ECO_SLICE)/reports $(ECO_SLICE)/logs
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_SYNTH) $(ECO_SLICE_DIRS) SYNTH_BLACKBOXES="" RTL_FILES="$(ECO_RTL_FILES)" \
	  $(call synthesize,$(ECO_SLICE)/logs/1_synth.log))

# ECO stage on the routed 1.0 slice
$(ECO_SLICE)/eco.stamp: $(SLICE)/6_final.odb flow/slice/eco.tcl flow/stream.py flow/libraries.tcl constraints/cls_slice.func.sdc \
  tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_CORNERS) $(ECO_SLICE_DIRS))
$(ECO_SLICE)/6_final.odb: $(ECO_SLICE)/eco.stamp
	@mkdir -p $(ECO_SLICE)/reports $(ECO_SLICE)/logs
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_CORNERS) $(ECO_SLICE_DIRS) ECO_START_DB=$(SLICE)/6_final.odb \
	  $(call layout,flow/slice/eco.tcl,$(ECO_SLICE)/logs/6_eco.log))
$(ECO_SLICE)/6_final.def $(ECO_SLICE)/6_final.v $(ECO_SLICE)/6_final.spef: $(ECO_SLICE)/6_final.odb
$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb
	@echo "$(notdir $@)"; $(call timed,$(call stream,$(ECO_SLICE)/6_final.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(ECO_SLICE)/logs/6_final_gds.log))

# The mode flop stays off the scan chains, so the chains are those of 1.0.
$(ECO_SLICE)/scan_chains.txt: $(SLICE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# slice abstract and timing views, one corner per session as for 1.0
$(ECO_SLICE)/abstract.stamp: $(ECO_SLICE)/6_final.odb flow/slice/abstract.tcl flow/libraries.tcl constraints/cls_slice.func.sdc \
  tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(ECO_SLICE_DIRS) 6_final)
$(ECO_SLICE)/cls_slice_%.lib: $(ECO_SLICE)/abstract.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(ECO_SLICE_DIRS) ABSTRACT_SOURCE=6_final CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*) $(SLICE_MACROS:%=$(LIB_DIR)/%.lib)" \
	  $(call layout,flow/slice/abstract.tcl,$(ECO_SLICE)/logs/abstract_$*.log))
$(ECO_SLICE)/cls_slice.lef: $(ECO_SLICE)/cls_slice_SS.lib

# picture of the 1.1 slice, the ECO's cells in red
.PHONY: image-slice-eco
image-slice-eco: doc/images/cls_slice_eco.png
$(ECO_SLICE)/image.stamp: $(ECO_SLICE)/6_final.odb flow/image.py FORCE
	$(call stamp,$(SLICE_SETTINGS))
doc/images/cls_slice_eco.png: $(ECO_SLICE)/image.stamp
	$(call picture,$(ECO_SLICE)/6_final.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(ECO_SLICE)/logs/image.log,$(ECO_SLICE)/reports/eco_cells.txt)

# top: the 1.0 layout, copied
$(ECO_TOP)/layout.stamp: $(ECO_TOP_LAYOUT:%=$(TOP)/%) FORCE
	$(call stamp,$(TOP))
$(ECO_TOP_LAYOUT:%=$(ECO_TOP)/%): $(ECO_TOP)/%: $(ECO_TOP)/layout.stamp
	cp $(TOP)/$* $@

# top synthesis of the patched RTL, the slice a black box as for 1.0
$(ECO_TOP)/synth.stamp: $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/cls_top.func.sdc FORCE
	$(call stamp,$(TOP_SETTINGS) $(ECO_TOP_DIRS))
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.stamp
	@mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs
	@echo "$(notdir $@)"; $(call timed,$(TOP_ENV) $(ECO_TOP_DIRS) SYNTH_BLACKBOXES=cls_slice RTL_FILES="$(ECO_RTL_FILES)" \
	  $(call synthesize,$(ECO_TOP)/logs/1_synth.log))

# the 1.0 top streamed with the four slices filled in from the 1.1 slice
$(ECO_TOP)/gds.stamp: $(ECO_TOP)/6_final.def $(ECO_SLICE)/6_final.gds $(ECO_SLICE)/cls_slice.lef flow/stream.py FORCE
	$(call stamp,$(PLATFORM_DIR) $(TOP_MACROS))
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/gds.stamp
	@mkdir -p $(ECO_TOP)/logs
	@echo "$(notdir $@)"; $(call timed,$(call stream,$(ECO_TOP)/6_final.def,$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(ECO_SLICE)/cls_slice.lef,$@,$(ECO_TOP)/logs/6_final_gds.log,$(ECO_SLICE)/6_final.gds))

# project checks on the 1.1 layouts, with the 1.1 sign-off runs' reports and
# parasitics and the patched model and testbench
checks-eco:
	@$(MAKE) --no-print-directory checks $(ECO_LEVELS) CHECKS_DIR=$(BUILD)/checks_eco

group-slack-eco:
	@$(MAKE) --no-print-directory group-slack-slice $(ECO_LEVELS)

# hand-off of 1.1
# The ECO must leave the abstracts and with them the pin plan as they were,
# so the 1.1 views are compared with those handed off for 1.0 before the
# rest of the hand-off is written.
same_view = cmp -s $(1) $(2) || { echo "FAIL $(2) differs from $(1) of release 1.0"; exit 1; }
handoff-eco:
	$(call missing,$(HANDOFF)/cls_slice.lef $(HANDOFF)/cls_top.lef $(HANDOFF_CHECKS)/pin_plan.rst)
	$(MAKE) --no-print-directory $(ECO_LEVELS) HANDOFF=$(HANDOFF_ECO) handoff-views
	python3 scripts/pin_plan.py $(HANDOFF_ECO)/cls_top.lef $(HANDOFF_ECO)/cls_slice.lef $(HANDOFF_ECO)/checks/pin_plan.rst
	$(call same_view,$(HANDOFF)/cls_slice.lef,$(HANDOFF_ECO)/cls_slice.lef)
	$(call same_view,$(HANDOFF)/cls_top.lef,$(HANDOFF_ECO)/cls_top.lef)
	$(call same_view,$(HANDOFF_CHECKS)/pin_plan.rst,$(HANDOFF_ECO)/checks/pin_plan.rst)
	@echo "cls_slice.lef, cls_top.lef and the pin plan of 1.1 equal those of 1.0"
	$(MAKE) --no-print-directory $(ECO_LEVELS) HANDOFF=$(HANDOFF_ECO) $(filter-out handoff-views,$(HANDOFF_PARTS))
	@ls -l $(HANDOFF_ECO)

# a slice abstract with one pin moved, against the routed 1.0 slice's own
ECO_VIEWS_CASE = $(BUILD)/cases/eco_views
cases: eco-views-case
eco-views-case:
	$(call missing,$(SLICE)/cls_slice.lef)
	@mkdir -p $(ECO_VIEWS_CASE)
	tclsh tests/cases/pin_plan/move_pin.tcl $(SLICE)/cls_slice.lef 'key_data[5]' 0.216 $(ECO_VIEWS_CASE)/cls_slice.lef
	$(call expect_failure,( $(call same_view,$(SLICE)/cls_slice.lef,$(ECO_VIEWS_CASE)/cls_slice.lef) ) > $(ECO_VIEWS_CASE)/compare.log)
	cat $(ECO_VIEWS_CASE)/compare.log
	grep -q '^FAIL .*cls_slice.lef differs from .*cls_slice.lef of release 1.0' $(ECO_VIEWS_CASE)/compare.log

endif
