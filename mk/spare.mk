# release 2.1, the base of the 1.35 GHz grade with spare cells
# Both levels are 2.0 rebuilt from exactly 2.0's sources (the patched copy in
# ECO_SRC) with 2.0's floorplan, grid, tree and closure settings, and one
# stage more: the spare stage (flow/spares.tcl) between the scan swap and
# global placement. Their constraint files are 2.1's own, and their builds go
# in build/cls_slice_spare and build/cls_top_spare. Each spare target runs the
# target of the same name after "spare-" with the levels set to 2.1's.

SPARE_SLICE = $(BUILD)/cls_slice_spare
SPARE_TOP = $(BUILD)/cls_top_spare
SPARE_LEVELS = SLICE=$(SPARE_SLICE) TOP=$(SPARE_TOP) RTL_FILES="$(ECO_RTL_FILES)" \
  SLICE_CONSTRAINTS=cls_slice_spare TOP_CONSTRAINTS=cls_top_spare SLICE_CONFIG=cls_slice_spare TOP_CONFIG=cls_top_spare \
  SIMULATION=$(BUILD)/simulation_spare SIMULATION_PKG=$(ECO_SRC)/rtl/cls_pkg.sv \
  SIMULATION_MODEL=$(ECO_SRC)/model/cls_model_pkg.sv SIMULATION_TB=$(ECO_SRC)/tb/cls_tb.sv \
  IR_REPORTS="$(SIGNOFF_DIR)/cls_slice_spare/report.json $(SIGNOFF_DIR)/cls_top_spare/report.json" \
  SLEW_PARASITICS_SLICE=$(SIGNOFF_DIR)/cls_slice_spare/parasitics SLEW_PARASITICS_TOP=$(SIGNOFF_DIR)/cls_top_spare/parasitics \
  TIMING_SETTINGS_TCL=$(GRADE_TIMING_SETTINGS_TCL) TOOL_HOOKS="$(GRADE_TOOL_HOOKS)" \
  CHECKS_DIR=$(BUILD)/checks_spare CORE_PERIOD_NS=0.740 HANDOFF=$(BUILD)/handoff_spare \
  PLACE_SOURCE=2_4_spares

# the distance rule: every standard cell within this many um of a group,
# along the shortest path round macros and halos
SPARE_RADIUS_SLICE = 25
SPARE_RADIUS_TOP = 50

# the spare stage of each level; it writes the level's spare map beside its
# database
$(SLICE)/spares.stamp: $(SLICE)/2_3_scan_swap.odb flow/spares.tcl flow/scan_chains.tcl flow/libraries.tcl tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SPARE_RADIUS_SLICE) $(SLICE_CONFIG))
$(SLICE)/2_4_spares.odb: $(SLICE)/spares.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) SPARE_RADIUS=$(SPARE_RADIUS_SLICE) SPARE_MAP=$(SLICE)/spare_map.txt \
	  SPARE_LEVEL=$(SLICE_CONFIG) $(call layout,flow/spares.tcl,$(SLICE)/logs/2_4_spares.log))
$(SLICE)/spare_map.txt: $(SLICE)/2_4_spares.odb

$(TOP)/spares.stamp: $(TOP)/2_3_scan_swap.odb $(TOP_VIEWS) flow/spares.tcl flow/scan_chains.tcl flow/libraries.tcl tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS) $(SPARE_RADIUS_TOP) $(TOP_CONFIG))
$(TOP)/2_4_spares.odb: $(TOP)/spares.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) SPARE_RADIUS=$(SPARE_RADIUS_TOP) SPARE_MAP=$(TOP)/spare_map.txt \
	  SPARE_LEVEL=$(TOP_CONFIG) $(call layout,flow/spares.tcl,$(TOP)/logs/2_4_spares.log))
$(TOP)/spare_map.txt: $(TOP)/2_4_spares.odb

ifneq ($(abspath $(SLICE)),$(abspath $(SPARE_SLICE)))

spare-%: $(ECO_SRC)/patched FORCE
	@$(MAKE) --no-print-directory $(SPARE_LEVELS) $*

endif
