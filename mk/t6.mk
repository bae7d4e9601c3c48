# release 3.0, the 24-tuple derivative
# The sources are the 1.1 copy in ECO_SRC with the derivative's patches
# (t6/) applied on top: the RTL patch sets TUPLES to 6 and the slice's STATUS
# revision to 2, the bench patches let the testbench and the model's
# self-test run at six tuples, and the model patch, applied last, turns the
# model's two bit writes into its read mask into whole-word writes, which
# sign-off's Verilator build compiles at six tuples. Both levels are built
# with the derivative's constraints, floorplans and power grids, in folders
# of their own, with the grade's layout settings. No stage reads a database
# of an earlier release.
T6 = $(BUILD)/t6
T6_SRC = $(T6)/src
T6_MODEL_PATCH = t6/model.patch
T6_PATCHES = $(wildcard t6/rtl.patch $(REFUSE_PATCH) t6/tb.patch t6/refuse_tb.patch t6/tests.patch) $(T6_MODEL_PATCH)
T6_RTL_FILES = $(RTL_FILES:%=$(T6_SRC)/%)

# The released 3.0 layouts, the start of the refusal's ECO (mk/t6_refuse.mk),
# are built from the RTL without the refusal patch, in a copy of its own.
T6_BASE_SRC = $(T6)/base_src
T6_BASE_PATCHES = t6/rtl.patch
T6_BASE_RTL_FILES = $(RTL_FILES:%=$(T6_BASE_SRC)/%)

# a copy of the 1.1 sources with patches; $(1) folder, $(2) patches in order
t6_copy = rm -rf $(1) && mkdir -p $(dir $(1)) && cp -r $(ECO_SRC) $(1) && rm -f $(1)/patched && \
  for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done

$(T6)/src.stamp: $(ECO_SRC)/patched $(ECO_SOURCES) $(ECO_PATCHES) $(T6_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES) $(T6_PATCHES))
$(T6_SRC)/patched: $(T6)/src.stamp
	$(call t6_copy,$(T6_SRC),$(T6_PATCHES))
	touch $@
$(T6_RTL_FILES): $(T6_SRC)/patched ;
$(T6)/base_src.stamp: $(ECO_SRC)/patched $(ECO_SOURCES) $(ECO_PATCHES) $(T6_BASE_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES) $(T6_BASE_PATCHES))
$(T6_BASE_SRC)/patched: $(T6)/base_src.stamp
	$(call t6_copy,$(T6_BASE_SRC),$(T6_BASE_PATCHES))
	touch $@
$(T6_BASE_RTL_FILES): $(T6_BASE_SRC)/patched ;

.PHONY: t6-src
t6-src: $(T6_SRC)/patched

# outlines fixed from the trial layout (specification, section Release 3.0),
# which the floorplan checks hold each level to
T6_SLICE_OUTLINE = 189.648 110.16
T6_TOP_OUTLINE = 457.326 245.16
T6_SLICE = $(BUILD)/cls_slice_t6
T6_TOP = $(BUILD)/cls_top_t6
# the mended layouts of 3.0, which the checks, the hand-off and sign-off read
T6R_SLICE = $(BUILD)/cls_slice_t6_refuse
T6R_TOP = $(BUILD)/cls_top_t6_refuse
T6_LEVELS = SLICE=$(T6_SLICE) TOP=$(T6_TOP) RTL_FILES="$(T6_BASE_RTL_FILES)" \
  SLICE_CONSTRAINTS=cls_slice_t6 TOP_CONSTRAINTS=cls_top_t6 SLICE_CONFIG=cls_slice_t6 TOP_CONFIG=cls_top_t6 \
  SLICE_FLOORPLAN_TCL=flow/t6/slice_floorplan.tcl SLICE_PDN_TCL=flow/t6/slice_pdn.tcl \
  TOP_PDN_TCL=flow/t6/top_pdn.tcl PDN_INPUTS=flow/strap_offset.tcl \
  SIMULATION=$(BUILD)/simulation_t6 SIMULATION_PKG=$(T6_SRC)/rtl/cls_pkg.sv \
  SIMULATION_MODEL=$(T6_SRC)/model/cls_model_pkg.sv SIMULATION_TB=$(T6_SRC)/tb/cls_tb.sv \
  IR_REPORTS="$(SIGNOFF_DIR)/cls_slice_t6/report.json $(SIGNOFF_DIR)/cls_top_t6/report.json" \
  SLEW_PARASITICS_SLICE=$(SIGNOFF_DIR)/cls_slice_t6/parasitics SLEW_PARASITICS_TOP=$(SIGNOFF_DIR)/cls_top_t6/parasitics \
  TIMING_SETTINGS_TCL=$(GRADE_TIMING_SETTINGS_TCL) TOOL_HOOKS="$(GRADE_TOOL_HOOKS)" \
  SLICE_OUTLINE="$(T6_SLICE_OUTLINE)" TOP_OUTLINE="$(T6_TOP_OUTLINE)" \
  CHECKS_DIR=$(BUILD)/checks_t6 CORE_PERIOD_NS=0.740 HANDOFF=$(T6_HANDOFF) \
  PIN_PLAN_PART=3.0 PIN_PLAN_TARGET=t6-pin-plan

ifneq ($(abspath $(SLICE)),$(abspath $(T6_SLICE)))
t6-%: $(T6_SRC)/patched $(T6_BASE_SRC)/patched FORCE
	@$(MAKE) --no-print-directory $(T6_LEVELS) $*

# project checks on the derivative's layouts, with its sign-off runs'
# reports and parasitics
.PHONY: checks-t6 group-slack-t6
checks-t6: t6r-checks
group-slack-t6: t6r-group-slack-slice
endif

# hand-off of 3.0
# The derivative has outlines and pins of its own, so its views are checked
# on their own, not against 1.0's. The parts of the 1.0 hand-off run for its
# levels, with the pin plan's part of 3.0. The parasitics of each corner come
# from the sign-off runs, which must have read the layouts handed off; the
# flow's own extraction, of one corner, goes with the views as for 1.0,
# since the constraints and the flat excerpts are checked with it.
T6_HANDOFF = $(BUILD)/handoff_t6
T6_PART = Irwell-CLS release 3.0, 24-tuple part (cls_slice_t6/cls_top_t6)
T6_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)
T6_CORNERS = SS TT FF
t6_signoff = $(SIGNOFF_DIR)/cls_$(1)_t6
t6_parasitics = $(T6_CORNERS:%=$(call t6_signoff,$(1))/parasitics/%.spef)
T6_BUDGETS = $(T6_HANDOFF)/cls_slice_t6.port_budgets.txt
T6_README = "$(T6_PART)" "" \
  "Written by make t6-handoff at commit $(T6_COMMIT). Modules, ports and pins keep" \
  "the names of release 1.0, so the views name the levels cls_top and cls_slice." "" \
  "cls_top.gds, cls_slice.gds                 layouts, the top's with its slices" \
  "cls_top.lef, cls_slice.lef                 abstracts" \
  "cls_top_{SS,TT,FF}.lib, cls_slice_*.lib    timing models, one corner a file" \
  "cls_top.v, cls_slice.v                     netlists" \
  "cls_top_{SS,TT,FF}.spef, cls_slice_*.spef  sign-off's parasitics of each corner" \
  "cls_top.spef, cls_slice.spef               the flow's parasitics, with which the" \
  "                                           constraints and excerpts were checked" \
  "cls_top_t6.*.sdc, cls_slice_t6.*.sdc       stand-alone constraints, func and shift" \
  "cls_slice_t6.port_budgets.txt              the slice's port budgets" \
  "pin_plan.rst                               the pin plan's section of release 3.0" \
  "flat_boundaries_{func,shift}.txt           worst flat path through each boundary" \
  "checks/                                    logs of the checks of each view"

ifneq ($(abspath $(SLICE)),$(abspath $(T6_SLICE)))
.PHONY: t6-handoff
t6-handoff: $(T6_SRC)/patched
	$(call missing,$(call t6_parasitics,slice) $(call t6_parasitics,top) \
	  $(call t6_signoff,slice)/report.json $(call t6_signoff,top)/report.json $(T6R_SLICE)/6_final.def $(T6R_TOP)/6_final.def)
	@mkdir -p $(T6_HANDOFF)/checks
	python3 scripts/check_parasitics.py cls_slice $(call t6_signoff,slice)/report.json $(T6R_SLICE)/6_final.def \
	  $(call t6_parasitics,slice) > $(T6_HANDOFF)/checks/parasitics_slice.txt || { cat $(T6_HANDOFF)/checks/parasitics_slice.txt; exit 1; }
	python3 scripts/check_parasitics.py cls_top $(call t6_signoff,top)/report.json $(T6R_TOP)/6_final.def \
	  $(call t6_parasitics,top) > $(T6_HANDOFF)/checks/parasitics_top.txt || { cat $(T6_HANDOFF)/checks/parasitics_top.txt; exit 1; }
	cat $(T6_HANDOFF)/checks/parasitics_slice.txt $(T6_HANDOFF)/checks/parasitics_top.txt
	for corner in $(T6_CORNERS); do \
	  cp $(call t6_signoff,slice)/parasitics/$$corner.spef $(T6_HANDOFF)/cls_slice_$$corner.spef && \
	  cp $(call t6_signoff,top)/parasitics/$$corner.spef $(T6_HANDOFF)/cls_top_$$corner.spef || exit 1; done
	python3 scripts/port_budgets.py "$(T6_PART)" $(T6_BUDGETS) constraints/cls_slice_t6.func.sdc constraints/cls_slice_t6.shift.sdc
	tail -n +6 $(T6_BUDGETS)
	$(MAKE) --no-print-directory $(T6R_LEVELS) FLAT_RUN="$(T6_PART), layouts of commit $(T6_COMMIT)" $(HANDOFF_PARTS)
	printf '%s\n' $(T6_README) > $(T6_HANDOFF)/README
	@ls -l $(T6_HANDOFF)
endif

# power of each level at a stage, which the drop estimates of a trial layout
# scale from (run record r13); the top counts each slice at POWER_SLICE_MW
POWER_STAGE ?= 5_1_grt
POWER_SLICE_MW ?=
.PHONY: level-power-slice level-power-top
level-power-slice level-power-top: level-power-%:
	$(call missing,$(if $(filter slice,$*),$(SLICE),$(TOP))/$(POWER_STAGE).odb)
	@mkdir -p $(if $(filter slice,$*),$(SLICE),$(TOP))/logs
	@$(if $(filter slice,$*),$(SLICE_ENV),$(TOP_LAYOUT_ENV)) TYPICAL_LIB_FILES="$(call corner_files,TT)" \
	  POWER_DB=$(if $(filter slice,$*),$(SLICE),$(TOP))/$(POWER_STAGE).odb POWER_SLICE_MW=$(POWER_SLICE_MW) \
	  $(call layout,scripts/level_power.tcl,$(if $(filter slice,$*),$(SLICE),$(TOP))/logs/power_$(POWER_STAGE).log)
	@grep '^power ' $(if $(filter slice,$*),$(SLICE),$(TOP))/logs/power_$(POWER_STAGE).log

# CI: the sources of both levels, and the slice of the released sources
# through placement with its checks and its equivalence. Beside sign-off's
# bench group, which builds the rewritten model, the patched bench's runs on
# the simulator stay, with the locked model's runs at six tuples against them
# and the model's self-test. Each run keeps two threads busy, so four at a
# time fill CI's eight. The runs at eight tuples against the locked bench read
# only locked sources and patches, so they run outside CI, and so do the
# coverage, mutants and early sign-off of both levels, for which CI has no
# time left (signoff/pending).
CI_CHECKS += signoff-slice-t6 signoff-top-t6 bench-t6 model-compare-t6 model-selftest-t6 flow-slice-t6 \
  placed-slice-t6-func placed-slice-t6-shift equivalence-slice-t6 floorplan-slice-t6
$(eval $(call counted_check,bench-t6,,t6-bench -j4))
$(eval $(call counted_check,model-compare-t6,bench-t6,t6-model-compare -j4))
$(eval $(call counted_check,bench-compare-t6,,t6-bench-compare -j4))
$(eval $(call counted_check,model-selftest-t6,,t6-model-selftest t6-model-selftest-8))
$(eval $(call counted_check,signoff-slice-t6,,ci-signoff-slice-t6))
$(eval $(call counted_check,signoff-top-t6,,ci-signoff-top-t6))
$(eval $(call counted_check,flow-slice-t6,,t6-detail-place-slice))
$(eval $(call counted_check,placed-slice-t6-func,flow-slice-t6,t6-placed-slice-func))
$(eval $(call counted_check,placed-slice-t6-shift,flow-slice-t6,t6-placed-slice-shift))
$(eval $(call counted_check,equivalence-slice-t6,flow-slice-t6,t6-equivalence-slice))
$(eval $(call counted_check,early-slice-t6,flow-slice-t6,t6-early-slice))
$(eval $(call counted_check,early-top-t6,,t6-early-top))
$(eval $(call counted_check,floorplan-slice-t6,flow-slice-t6,t6-floorplan-check-slice))

# The design files name the patched copy under build/, which is made there
# whatever build folder CI uses. Its model carries t6/model.patch, without
# which sign-off's Verilator build of the bench fails at six tuples.
.PHONY: ci-signoff-slice-t6 ci-signoff-top-t6
ci-signoff-slice-t6 ci-signoff-top-t6: ci-signoff-%-t6:
	$(MAKE) --no-print-directory t6-src BUILD=build
	signoff run signoff/cls_$*_t6.toml --only lock,design,bench --out $(SIGNOFF_DIR)/ci_$*_t6 -j $(NUM_THREADS)

# pictures of the placed slice of the trial and of the routed top; in the
# derivative's own runs of make the levels' picture rules name the stamps
ifneq ($(abspath $(SLICE)),$(abspath $(T6_SLICE)))
.PHONY: image-slice-t6
image-slice-t6: doc/images/cls_slice_t6.png
$(T6_SLICE)/placed_image.stamp: $(T6_SLICE)/3_3_detail_place.odb flow/image.py FORCE
	$(call stamp,$(SLICE_SETTINGS))
doc/images/cls_slice_t6.png: $(T6_SLICE)/placed_image.stamp
	$(call picture,$(T6_SLICE)/3_3_detail_place.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(T6_SLICE)/logs/image.log)

# picture of the routed top of the derivative
.PHONY: image-top-t6
image-top-t6: doc/images/cls_top_t6.png
$(T6R_TOP)/image.stamp: $(T6R_TOP)/6_final.odb flow/image.py FORCE
	$(call stamp,$(TOP_SETTINGS))
doc/images/cls_top_t6.png: $(T6R_TOP)/image.stamp
	$(call picture,$(T6R_TOP)/6_final.def,$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(T6R_SLICE)/cls_slice.lef,$@,$(T6R_TOP)/logs/image.log)
endif

# the floorplan check on the placed slice against a narrower outline and a
# wider least channel than it has
T6_OUTLINE_CASE = $(BUILD)/cases/t6_outline
cases: t6-outline-case
.PHONY: t6-outline-case
t6-outline-case:
	$(call missing,$(T6_SLICE)/3_3_detail_place.def)
	mkdir -p $(T6_OUTLINE_CASE)
	$(call expect_failure,$(SLICE_ENV) LEVEL=slice CHECK_DEF=$(T6_SLICE)/3_3_detail_place.def \
	  FLOORPLAN_OUTLINE="189.216 110.16" FLOORPLAN_CHANNEL_MIN=18.5 \
	  $(call layout,scripts/check_floorplan.tcl,$(T6_OUTLINE_CASE)/check.log))
	grep '^FAIL' $(T6_OUTLINE_CASE)/check.log | cut -c1-120
	grep -q 'FAIL outline 189.648 x 110.160 um is not the fixed 189.216 x 110.160 um' $(T6_OUTLINE_CASE)/check.log
	grep -q 'FAIL macro channel at x = .* is 18.002 um wide, under 18.5 um' $(T6_OUTLINE_CASE)/check.log

# the pin plan check of 3.0 on a slice abstract with one pin moved off its
# bus pitch, which must show in the part's diff. The move is four M5 tracks,
# since the part's pitches count tracks and a pin off the grid stops the
# generator before any diff.
T6_PIN_PLAN_CASE = $(BUILD)/cases/t6_pin_plan
ifneq ($(abspath $(SLICE)),$(abspath $(T6_SLICE)))
.PHONY: t6-pin-plan-case
handoff-cases: t6-pin-plan-case
t6-pin-plan-case: $(T6_SRC)/patched
	rm -rf $(T6_PIN_PLAN_CASE)
	$(MAKE) --no-print-directory $(T6_LEVELS) HANDOFF_CASE=$(T6_PIN_PLAN_CASE) PIN_PLAN_CASE_MOVE=0.192 pin-plan-case
	grep -q '^+   \* - ``key_data\[0:4\]``' $(T6_PIN_PLAN_CASE)/pin_plan.diff
endif

# the hand-off's own checks on bad inputs: the slice's sign-off parasitics
# offered as the top's, and a slice budget on a port group that the
# constraints never set
T6_HANDOFF_CASE = $(BUILD)/cases/t6_handoff
ifneq ($(abspath $(SLICE)),$(abspath $(T6_SLICE)))
.PHONY: t6-handoff-case
handoff-cases: t6-handoff-case
t6-handoff-case:
	$(call missing,$(call t6_parasitics,slice) $(call t6_signoff,slice)/report.json $(T6_TOP)/6_final.def)
	rm -rf $(T6_HANDOFF_CASE)
	mkdir -p $(T6_HANDOFF_CASE)
	$(call expect_failure,python3 scripts/check_parasitics.py cls_top $(call t6_signoff,slice)/report.json $(T6_TOP)/6_final.def \
	  $(call t6_parasitics,slice) > $(T6_HANDOFF_CASE)/parasitics.txt)
	cat $(T6_HANDOFF_CASE)/parasitics.txt
	grep -q 'FAIL .*SS.spef holds no nets of cls_top (it names cls_slice)' $(T6_HANDOFF_CASE)/parasitics.txt
	grep -q 'FAIL the sign-off run of .* did not read $(T6_TOP)/6_final.def' $(T6_HANDOFF_CASE)/parasitics.txt
	sed 's/-max 340 $$core_outputs/-max 340 $$result_ports/' constraints/cls_slice_t6.func.sdc > $(T6_HANDOFF_CASE)/unknown_group.func.sdc
	$(call expect_failure,python3 scripts/port_budgets.py case $(T6_HANDOFF_CASE)/budgets.txt $(T6_HANDOFF_CASE)/unknown_group.func.sdc \
	  2> $(T6_HANDOFF_CASE)/budgets.log)
	cat $(T6_HANDOFF_CASE)/budgets.log
	grep -q 'a port delay that cannot be read: set_output_delay .* $$result_ports' $(T6_HANDOFF_CASE)/budgets.log
endif
