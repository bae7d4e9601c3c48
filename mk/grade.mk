# release 2.0, the 1.35 GHz grade
# The function is that of 1.1, so both levels are built from the patched
# copy in ECO_SRC, with the grade's constraints, in folders of their own. No
# stage reads a database of 1.0 or 1.1. Each grade target runs the target of
# the same name after "grade-" with the levels set to the grade's.
include tools/grade.mk

GRADE_SLICE = $(BUILD)/cls_slice_1350
GRADE_TOP = $(BUILD)/cls_top_1350
GRADE_LEVELS = SLICE=$(GRADE_SLICE) TOP=$(GRADE_TOP) RTL_FILES="$(ECO_RTL_FILES)" \
  SLICE_CONSTRAINTS=cls_slice_1350 TOP_CONSTRAINTS=cls_top_1350 SLICE_CONFIG=cls_slice_1350 TOP_CONFIG=cls_top_1350 \
  SIMULATION=$(BUILD)/simulation_1350 SIMULATION_PKG=$(ECO_SRC)/rtl/cls_pkg.sv \
  SIMULATION_MODEL=$(ECO_SRC)/model/cls_model_pkg.sv SIMULATION_TB=$(ECO_SRC)/tb/cls_tb.sv \
  IR_REPORTS="$(SIGNOFF_DIR)/cls_slice_1350/report.json $(SIGNOFF_DIR)/cls_top_1350/report.json" \
  SLEW_PARASITICS_SLICE=$(SIGNOFF_DIR)/cls_slice_1350/parasitics SLEW_PARASITICS_TOP=$(SIGNOFF_DIR)/cls_top_1350/parasitics \
  TIMING_SETTINGS_TCL=$(GRADE_TIMING_SETTINGS_TCL) TOOL_HOOKS="$(GRADE_TOOL_HOOKS)" \
  CHECKS_DIR=$(BUILD)/checks_1350 CORE_PERIOD_NS=0.740 HANDOFF=$(BUILD)/handoff_1350

ifneq ($(abspath $(SLICE)),$(abspath $(GRADE_SLICE)))

grade-%: $(ECO_SRC)/patched FORCE
	@$(MAKE) --no-print-directory $(GRADE_LEVELS) $*

# project checks on the grade's layouts, with its sign-off runs' reports and
# parasitics, the patched model and testbench, and the grade's clock
.PHONY: checks-1350 group-slack-1350
checks-1350: grade-checks
group-slack-1350: grade-group-slack-slice

endif

# failing endpoints by group: ENDPOINT_STAGE of one level (its estimate, or
# ENDPOINT_SPEF), and flat across both levels of the final layouts
ENDPOINT_STAGE ?= 5_1_grt
ENDPOINT_SPEF ?=
ENDPOINT_MARGIN ?= 0
.PHONY: endpoints-slice endpoints-top endpoints-flat
endpoints-slice endpoints-top: endpoints-%:
	$(call missing,$(if $(filter slice,$*),$(SLICE),$(TOP))/$(ENDPOINT_STAGE).odb)
	@mkdir -p $(if $(filter slice,$*),$(SLICE),$(TOP))/reports
	$(if $(filter slice,$*),$(SLICE_ENV),$(TOP_LAYOUT_ENV)) SLOW_LIB_FILES="$(call corner_files,SS) $(if $(filter top,$*),$(SLICE)/cls_slice_SS.lib)" \
	  ENDPOINT_DB=$(if $(filter slice,$*),$(SLICE),$(TOP))/$(ENDPOINT_STAGE).odb ENDPOINT_SPEF="$(ENDPOINT_SPEF)" ENDPOINT_MARGIN=$(ENDPOINT_MARGIN) \
	  ENDPOINT_TABLE=$(if $(filter slice,$*),$(SLICE),$(TOP))/reports/endpoints_$(ENDPOINT_STAGE).txt \
	  $(call layout,scripts/level_endpoints.tcl,$(if $(filter slice,$*),$(SLICE),$(TOP))/logs/endpoints_$(ENDPOINT_STAGE).log)
	grep -E '^(worst|endpoint)' $(if $(filter slice,$*),$(SLICE),$(TOP))/logs/endpoints_$(ENDPOINT_STAGE).log
endpoints-flat:
	$(call missing,$(FLAT_INPUTS))
	@mkdir -p $(TOP)/reports $(TOP)/logs
	TIMING_MODE=func SDC_FILE=$(TOP_SDC) REPORTS_DIR=$(TOP)/reports \
	  TOP_NETLIST=$(TOP)/6_final.v SLICE_NETLIST=$(SLICE)/6_final.v \
	  TOP_SPEF=$(TOP)/6_final.spef SLICE_SPEF=$(SLICE)/6_final.spef \
	  SLOW_LIB_FILES="$(call corner_files,SS)" FAST_LIB_FILES="$(call corner_files,FF)" \
	  ENDPOINT_TABLE=$(TOP)/reports/endpoints_flat.txt \
	  $(call layout,scripts/flat_timing.tcl,$(TOP)/logs/endpoints_flat.log) || true
	grep -E '^(flat|endpoint)' $(TOP)/logs/endpoints_flat.log

# CI: none of its own. The sign-off of 2.1's sources, which are exactly the
# grade's, stands in for the grade's (mk/spare.mk); the grade slice's
# placement checks and the early sign-off of its top are run by make.
$(eval $(call counted_check,signoff-slice-1350,,ci-signoff-slice-1350))
$(eval $(call counted_check,signoff-top-1350,,ci-signoff-top-1350))
$(eval $(call counted_check,flow-slice-1350,,grade-detail-place-slice))
$(eval $(call counted_check,placed-slice-1350-func,flow-slice-1350,grade-placed-slice-func))
$(eval $(call counted_check,placed-slice-1350-shift,flow-slice-1350,grade-placed-slice-shift))
$(eval $(call counted_check,equivalence-slice-1350,flow-slice-1350,grade-equivalence-slice))
$(eval $(call counted_check,early-slice-1350,flow-slice-1350,grade-early-slice))
$(eval $(call counted_check,early-top-1350,,grade-early-top))
$(eval $(call counted_check,floorplan-slice-1350,flow-slice-1350,grade-floorplan-check-slice))

# The grade's design files name the patched copy under build/, which is made
# there whatever build folder CI uses.
.PHONY: ci-signoff-slice-1350 ci-signoff-top-1350
ci-signoff-slice-1350 ci-signoff-top-1350: ci-signoff-%-1350:
	$(MAKE) --no-print-directory eco-src BUILD=build
	signoff run signoff/cls_$*_1350.toml --only lock,design,bench --out $(SIGNOFF_DIR)/ci_$*_1350 -j $(NUM_THREADS)


# hand-off of 2.0
# The grade is a drop-in, so its slice and top abstracts and the pin plan
# must equal those handed off for 1.0 before the rest is written.
HANDOFF_1350 = $(BUILD)/handoff_1350
.PHONY: handoff-1350
handoff-1350:
	$(call missing,$(HANDOFF)/cls_slice.lef $(HANDOFF)/cls_top.lef $(HANDOFF_CHECKS)/pin_plan.rst)
	$(MAKE) --no-print-directory grade-handoff-views
	python3 scripts/pin_plan.py $(HANDOFF_1350)/cls_top.lef $(HANDOFF_1350)/cls_slice.lef $(HANDOFF_1350)/checks/pin_plan.rst
	$(call same_view,$(HANDOFF)/cls_slice.lef,$(HANDOFF_1350)/cls_slice.lef)
	$(call same_view,$(HANDOFF)/cls_top.lef,$(HANDOFF_1350)/cls_top.lef)
	$(call same_view,$(HANDOFF_CHECKS)/pin_plan.rst,$(HANDOFF_1350)/checks/pin_plan.rst)
	@echo "cls_slice.lef, cls_top.lef and the pin plan of 2.0 equal those of 1.0"
	$(MAKE) --no-print-directory $(addprefix grade-,$(filter-out handoff-views,$(HANDOFF_PARTS)))
	@ls -l $(HANDOFF_1350)

# picture of the routed grade slice; in the grade's own runs of make the
# slice's picture rule already names the stamp
ifneq ($(abspath $(SLICE)),$(abspath $(GRADE_SLICE)))
.PHONY: image-slice-1350
image-slice-1350: doc/images/cls_slice_1350.png
$(GRADE_SLICE)/image.stamp: $(GRADE_SLICE)/6_final.odb flow/image.py FORCE
	$(call stamp,$(SLICE_SETTINGS))
doc/images/cls_slice_1350.png: $(GRADE_SLICE)/image.stamp
	$(call picture,$(GRADE_SLICE)/6_final.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(GRADE_SLICE)/logs/image.log)
endif

# more draws of the DRC deck's windows, a run of its own for each seed:
# the layouts of 2.0, 3.0 and 2.1, and the 1.1 slice, whose ECO cells were
# checked on the default draw alone
DRC_SEEDS ?= 2 3
DRC_DRAW_CONFIGS ?= cls_slice_eco cls_slice_1350 cls_top_1350 cls_slice_t6 cls_top_t6 cls_slice_spare cls_top_spare
drc_seed = $(lastword $(subst -, ,$(1)))
.PHONY: drc-draws
drc-draws: $(foreach config,$(DRC_DRAW_CONFIGS),$(DRC_SEEDS:%=drc-draw-$(config)-%))
drc-draw-%:
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(patsubst %-$(call drc_seed,$*),%,$*).toml --only drc --seed $(call drc_seed,$*) \
	  --out $(SIGNOFF_DIR)/drc_$(subst -,_,$*) -j $(NUM_THREADS) > $(SIGNOFF_DIR)/drc_$(subst -,_,$*).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SIGNOFF)|note: the deck|markers' $(SIGNOFF_DIR)/drc_$(subst -,_,$*).log; exit $$status

# digests of each release's final layouts and netlists
# runs/digests.txt records them (make digests), and make signoff compares
# each release's rebuild with it. Paths count from the build folder.
DIGESTS = runs/digests.txt
DIGEST_LEVELS_1.0 = cls_slice cls_top
DIGEST_LEVELS_1.1 = cls_slice_eco cls_top_eco
DIGEST_LEVELS_2.0 = cls_slice_1350 cls_top_1350
DIGEST_LEVELS_3.0 = cls_slice_t6 cls_top_t6 cls_slice_t6_refuse cls_top_t6_refuse
DIGEST_LEVELS_2.1 = cls_slice_spare cls_top_spare
DIGEST_LEVELS_2.2 = cls_slice_divert cls_top_divert
# A metal-only ECO of 2.1 starts from its routed databases, so theirs are
# recorded too, and those of 2.2, from which a later ECO would start.
DIGEST_DATABASES = 2.1 2.2
digest_files = $(foreach level,$(DIGEST_LEVELS_$(1)),$(level)/6_final.def $(level)/6_final.v $(level)/6_final.gds \
  $(if $(filter $(1),$(DIGEST_DATABASES)),$(level)/6_final.odb))
DIGEST_RELEASES = 1.0 1.1 2.0 3.0 2.1 2.2
.PHONY: digests $(DIGEST_RELEASES:%=check-digests-%) digest-case
digests:
	{ echo "# SHA-256 of the final layouts and netlists, and of the databases of $(DIGEST_DATABASES), the GDS dates read as zero;"; \
	  echo "# written by make digests (scripts/layout_digests.py) from the layouts of commit $$(git rev-parse --short HEAD)"; \
	  ( cd $(BUILD) && python3 $(CURDIR)/scripts/layout_digests.py $(foreach release,$(DIGEST_RELEASES),$(call digest_files,$(release))) ); } \
	  > $(DIGESTS).next && mv $(DIGESTS).next $(DIGESTS)
$(DIGEST_RELEASES:%=check-digests-%): check-digests-%:
	cd $(BUILD) && python3 $(CURDIR)/scripts/layout_digests.py --check $(CURDIR)/$(DIGESTS) $(call digest_files,$*)

# the check against a record with one digest changed
cases: digest-case
digest-case:
	@mkdir -p $(BUILD)/cases
	sed '0,/^[0-9a-f]/s/^[0-9a-f]/x/' $(DIGESTS) > $(BUILD)/cases/digests.txt
	$(call expect_failure,cd $(BUILD) && python3 $(CURDIR)/scripts/layout_digests.py --check cases/digests.txt $(call digest_files,1.0) > cases/digests.log)
	grep '^FAIL' $(BUILD)/cases/digests.log
