# release 3.0, the 24-tuple derivative
# The sources are the 1.1 copy in ECO_SRC with the derivative's patches
# (t6/) applied on top: the RTL patch sets TUPLES to 6 and the slice's STATUS
# revision to 2, the bench patches let the testbench and the model's
# self-test run at six tuples. Both levels are built with the derivative's
# constraints, floorplans and power grids, in folders of their own, with the
# grade's layout settings. No stage reads a database of an earlier release.
T6 = $(BUILD)/t6
T6_SRC = $(T6)/src
T6_PATCHES = $(wildcard t6/rtl.patch t6/tb.patch t6/tests.patch)
T6_RTL_FILES = $(RTL_FILES:%=$(T6_SRC)/%)

$(T6)/src.stamp: $(ECO_SRC)/patched $(ECO_SOURCES) $(ECO_PATCHES) $(T6_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES) $(T6_PATCHES))
$(T6_SRC)/patched: $(T6)/src.stamp
	rm -rf $(T6_SRC)
	mkdir -p $(T6)
	cp -r $(ECO_SRC) $(T6_SRC)
	rm -f $(T6_SRC)/patched
	for patch in $(T6_PATCHES); do patch -s -p1 -d $(T6_SRC) < $$patch || exit 1; done
	touch $@
$(T6_RTL_FILES): $(T6_SRC)/patched ;

.PHONY: t6-src
t6-src: $(T6_SRC)/patched

T6_SLICE = $(BUILD)/cls_slice_t6
T6_TOP = $(BUILD)/cls_top_t6
T6_LEVELS = SLICE=$(T6_SLICE) TOP=$(T6_TOP) RTL_FILES="$(T6_RTL_FILES)" \
  SLICE_CONSTRAINTS=cls_slice_t6 TOP_CONSTRAINTS=cls_top_t6 SLICE_CONFIG=cls_slice_t6 TOP_CONFIG=cls_top_t6 \
  SLICE_FLOORPLAN_TCL=flow/t6/slice_floorplan.tcl SLICE_PDN_TCL=flow/t6/slice_pdn.tcl \
  TOP_FLOORPLAN_TCL=flow/t6/top_floorplan.tcl TOP_PDN_TCL=flow/t6/top_pdn.tcl \
  SIMULATION=$(BUILD)/simulation_t6 SIMULATION_PKG=$(T6_SRC)/rtl/cls_pkg.sv \
  SIMULATION_MODEL=$(T6_SRC)/model/cls_model_pkg.sv SIMULATION_TB=$(T6_SRC)/tb/cls_tb.sv \
  IR_REPORTS="$(SIGNOFF_DIR)/cls_slice_t6/report.json $(SIGNOFF_DIR)/cls_top_t6/report.json" \
  SLEW_PARASITICS_SLICE=$(SIGNOFF_DIR)/cls_slice_t6/parasitics SLEW_PARASITICS_TOP=$(SIGNOFF_DIR)/cls_top_t6/parasitics \
  TIMING_SETTINGS_TCL=$(GRADE_TIMING_SETTINGS_TCL) TOOL_HOOKS="$(GRADE_TOOL_HOOKS)" \
  CHECKS_DIR=$(BUILD)/checks_t6 CORE_PERIOD_NS=0.740 HANDOFF=$(BUILD)/handoff_t6

ifneq ($(abspath $(SLICE)),$(abspath $(T6_SLICE)))
t6-%: $(T6_SRC)/patched FORCE
	@$(MAKE) --no-print-directory $(T6_LEVELS) $*
endif
