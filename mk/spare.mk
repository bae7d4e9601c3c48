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

# project checks on the layouts of 2.1, the spare checks among them
.PHONY: checks-spare group-slack-spare
checks-spare: spare-checks
group-slack-spare: spare-group-slack-slice

else

CHECKS += spares-slice spares-top
$(eval $(call counted_check,spares-slice,,spare-check-slice))
$(eval $(call counted_check,spares-top,,spare-check-top))

endif

# counted checks of the 2.1 sources on both levels, and of the slice through
# placement with its spare check, its checks and its equivalence. They run
# outside CI, since 2.1 is built from exactly 2.0's sources, which no longer
# change.
$(eval $(call counted_check,signoff-slice-spare,,ci-signoff-slice-spare))
$(eval $(call counted_check,signoff-top-spare,,ci-signoff-top-spare))
$(eval $(call counted_check,flow-slice-spare,,spare-detail-place-slice))
$(eval $(call counted_check,spares-slice-placed,flow-slice-spare,spare-check-slice SPARE_CHECK_STAGE=3_3_detail_place))
$(eval $(call counted_check,placed-slice-spare-func,flow-slice-spare,spare-placed-slice-func))
$(eval $(call counted_check,placed-slice-spare-shift,flow-slice-spare,spare-placed-slice-shift))
$(eval $(call counted_check,equivalence-slice-spare,flow-slice-spare,spare-equivalence-slice))
$(eval $(call counted_check,floorplan-slice-spare,flow-slice-spare,spare-floorplan-check-slice))

# The design files name the patched copy under build/, which is made there
# whatever build folder CI uses.
.PHONY: ci-signoff-slice-spare ci-signoff-top-spare
ci-signoff-slice-spare ci-signoff-top-spare: ci-signoff-%-spare:
	$(MAKE) --no-print-directory eco-src BUILD=build
	signoff run signoff/cls_$*_spare.toml --only lock,design,bench --out $(SIGNOFF_DIR)/ci_$*_spare -j $(NUM_THREADS)

# a spare flop's D taken off its tie cell onto a register's output on the
# routed slice: the new path must be timed at SS and FF, which no exception
# of 2.1's constraints may hide
.PHONY: spares-eco-case spare-eco-case
spares-eco-case:
	$(call missing,$(SLICE)/6_final.odb)
	$(SLICE_ENV) $(SLICE_CORNERS) CASE_DB=$(SLICE)/6_final.odb CASE_SPARE=spare_g00_dff_0 \
	  $(call layout,scripts/spare_eco_case.tcl,$(SLICE)/logs/spare_eco_case.log)
	grep -E '^(timed|FAIL|spare ECO case)|moved to| is on ' $(SLICE)/logs/spare_eco_case.log
cases: spare-eco-case
spare-eco-case:
	$(MAKE) --no-print-directory $(SPARE_LEVELS) spares-eco-case

# pictures of the routed levels with the spares drawn in red, and the
# congestion maps at global routing; the files in doc/images are generated
# by these targets alone
ifneq ($(abspath $(SLICE)),$(abspath $(SPARE_SLICE)))
.PHONY: image-slice-spare image-top-spare congestion-images-spare
image-slice-spare: doc/images/cls_slice_spare.png
image-top-spare: doc/images/cls_top_spare.png
spare_cells = awk '!/^\#/ { gsub(",", "\n", $$5); print $$5 }' $(1) > $(2)
$(SPARE_SLICE)/image.stamp: $(SPARE_SLICE)/6_final.odb $(SPARE_SLICE)/spare_map.txt flow/image.py FORCE
	$(call stamp,$(SLICE_SETTINGS))
doc/images/cls_slice_spare.png: $(SPARE_SLICE)/image.stamp
	$(call spare_cells,$(SPARE_SLICE)/spare_map.txt,$(SPARE_SLICE)/spare_cells.txt)
	$(call picture,$(SPARE_SLICE)/6_final.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(SPARE_SLICE)/logs/image.log,$(SPARE_SLICE)/spare_cells.txt)
$(SPARE_TOP)/image.stamp: $(SPARE_TOP)/6_final.odb $(SPARE_TOP)/spare_map.txt flow/image.py FORCE
	$(call stamp,$(TOP_SETTINGS))
doc/images/cls_top_spare.png: $(SPARE_TOP)/image.stamp
	$(call spare_cells,$(SPARE_TOP)/spare_map.txt,$(SPARE_TOP)/spare_cells.txt)
	$(call picture,$(SPARE_TOP)/6_final.def,$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(SPARE_SLICE)/cls_slice.lef,$@,$(SPARE_TOP)/logs/image.log,$(SPARE_TOP)/spare_cells.txt)
congestion-images-spare:
	$(MAKE) --no-print-directory spare-congestion-map-slice spare-congestion-map-top CONGESTION_STAGE=5_1_grt
	cp $(SPARE_SLICE)/congestion_5_1_grt.png doc/images/cls_slice_spare_congestion.png
	cp $(SPARE_TOP)/congestion_5_1_grt.png doc/images/cls_top_spare_congestion.png
	@echo "generated doc/images/cls_slice_spare_congestion.png and doc/images/cls_top_spare_congestion.png"
endif

# the clock slew check on the 2.1 slice with one net's parasitics taken out:
# the open spare outputs are left out of its annotation count, a net without
# parasitics is not
SLEW_ANNOTATION_CASE = $(BUILD)/cases/slew_annotation
.PHONY: spares-slew-annotation-case spare-slew-annotation-case
spares-slew-annotation-case:
	$(call missing,$(SLICE)/6_final.odb $(SLEW_PARASITICS_SLICE)/SS.spef)
	mkdir -p $(SLEW_ANNOTATION_CASE)
	awk '/^\*D_NET/ && !done { skip = 1; done = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(SLEW_PARASITICS_SLICE)/SS.spef > $(SLEW_ANNOTATION_CASE)/SS.spef
	$(call expect_failure,$(call slew_session,$(SLICE_ENV),$(call corner_libs,SS) $(SLICE_MACROS:%=$(LIB_DIR)/%.lib),$(SLICE_SDC),$(SLICE)/6_final.odb,$(SLEW_ANNOTATION_CASE)/SS.spef,func,SS,$(SLEW_ANNOTATION_CASE)/func_SS))
	grep -E '^FAIL|outputs on no net' $(SLEW_ANNOTATION_CASE)/func_SS.log
	grep -q 'FAIL func SS: nets without parasitics' $(SLEW_ANNOTATION_CASE)/func_SS.log
cases: spare-slew-annotation-case
spare-slew-annotation-case:
	$(MAKE) --no-print-directory $(SPARE_LEVELS) spares-slew-annotation-case

# The spare maps in doc/spare_maps, which the integration notes and ECO
# scripts read, are generated files: make spare-maps copies them from the
# spare stage's output, and spare-maps-check fails where a level's map in
# the build differs from the committed one.
SPARE_MAPS = doc/spare_maps
.PHONY: spare-maps spare-map-check-slice spare-map-check-top
spare-maps:
	$(call missing,$(SPARE_SLICE)/spare_map.txt $(SPARE_TOP)/spare_map.txt)
	cp $(SPARE_SLICE)/spare_map.txt $(SPARE_MAPS)/cls_slice_spare.txt
	cp $(SPARE_TOP)/spare_map.txt $(SPARE_MAPS)/cls_top_spare.txt
spare-map-check-slice spare-map-check-top: spare-map-check-%:
	$(call missing,$(BUILD)/cls_$*_spare/spare_map.txt)
	diff -u $(SPARE_MAPS)/cls_$*_spare.txt $(BUILD)/cls_$*_spare/spare_map.txt
	@echo "the spare map of cls_$*_spare equals $(SPARE_MAPS)/cls_$*_spare.txt"

$(eval $(call counted_check,spare-map-slice,flow-slice-spare,spare-map-check-slice))
cases: spare-map-case
.PHONY: spare-map-case
spare-map-case:
	$(call missing,$(SPARE_SLICE)/spare_map.txt)
	mkdir -p $(BUILD)/cases/spare_map/cls_slice_spare
	sed '0,/^spare_g00 /s//spare_g99 /' $(SPARE_SLICE)/spare_map.txt > $(BUILD)/cases/spare_map/cls_slice_spare/spare_map.txt
	$(call expect_failure,$(MAKE) --no-print-directory spare-map-check-slice BUILD=$(BUILD)/cases/spare_map > $(BUILD)/cases/spare_map/check.log 2>&1)
	grep -m 2 '^[-+]spare_g' $(BUILD)/cases/spare_map/check.log | cut -c1-60
