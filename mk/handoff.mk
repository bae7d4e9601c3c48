# hand-off
# Everything here reads the final layouts, netlists, parasitics and the
# slice's views, and fails with "missing input" where one is not there.
HANDOFF = $(BUILD)/handoff
HANDOFF_CHECKS = $(HANDOFF)/checks
FINAL_FILES = $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.def \
  $(SLICE)/6_final.gds $(SLICE)/6_final.v $(SLICE)/6_final.spef $(SLICE)/6_final.def $(SLICE_VIEWS)

# views of both levels, named by level and corner, and their read-back
.PHONY: handoff-views
handoff-views: abstract-top
	$(call missing,$(FINAL_FILES) $(TOP_ABSTRACT))
	@mkdir -p $(HANDOFF_CHECKS)
	cp $(TOP)/6_final.gds $(HANDOFF)/cls_top.gds
	cp $(TOP)/6_final.v $(HANDOFF)/cls_top.v
	cp $(TOP)/6_final.spef $(HANDOFF)/cls_top.spef
	cp $(TOP_ABSTRACT) $(HANDOFF)/
	cp $(SLICE)/6_final.gds $(HANDOFF)/cls_slice.gds
	cp $(SLICE)/6_final.v $(HANDOFF)/cls_slice.v
	cp $(SLICE)/6_final.spef $(HANDOFF)/cls_slice.spef
	cp $(SLICE_VIEWS) $(HANDOFF)/
	DESIGN_NAME=cls_top ABSTRACT_LEF=$(HANDOFF)/cls_top.lef ROUTED_DEF=$(TOP)/6_final.def \
	  SUPPLY_LAYERS="M8 M9" STRAP_LAYERS="M8 M9" SIGNAL_PIN_LAYERS="M4 M5 M6" \
	  $(call layout,scripts/check_abstract.tcl,$(HANDOFF_CHECKS)/abstract_top.log)
	DESIGN_NAME=cls_slice ABSTRACT_LEF=$(HANDOFF)/cls_slice.lef ROUTED_DEF=$(SLICE)/6_final.def \
	  SUPPLY_LAYERS="M5" SIGNAL_PIN_LAYERS="M4 M5" \
	  $(call layout,scripts/check_abstract.tcl,$(HANDOFF_CHECKS)/abstract_slice.log)
	grep -h -E '^($(HANDOFF)|FAIL)' $(HANDOFF_CHECKS)/abstract_top.log $(HANDOFF_CHECKS)/abstract_slice.log
	python3 scripts/check_views.py $(HANDOFF)/cls_top_SS.lib $(HANDOFF)/cls_top_TT.lib $(HANDOFF)/cls_top_FF.lib \
	  > $(HANDOFF_CHECKS)/views_top.txt || { cat $(HANDOFF_CHECKS)/views_top.txt; exit 1; }
	python3 scripts/check_views.py $(HANDOFF)/cls_slice_SS.lib $(HANDOFF)/cls_slice_TT.lib $(HANDOFF)/cls_slice_FF.lib \
	  > $(HANDOFF_CHECKS)/views_slice.txt || { cat $(HANDOFF_CHECKS)/views_slice.txt; exit 1; }
	grep -h -E 'key_data .*setup|result_data|arcs compared' $(HANDOFF_CHECKS)/views_top.txt $(HANDOFF_CHECKS)/views_slice.txt

# stand-alone constraints
# Each level and mode is written from a timing session of the routed layout
# and its parasitics, and read back in a fresh session without the arrival
# procs, where its slack must equal the source's at every corner. OpenSTA
# then reads it alone as well.
HANDOFF_SDC = $(TOP_CONSTRAINTS).func $(TOP_CONSTRAINTS).shift $(SLICE_CONSTRAINTS).func $(SLICE_CONSTRAINTS).shift
sdc_level = $(firstword $(subst ., ,$(1)))
sdc_design = $(if $(filter $(TOP_CONSTRAINTS),$(1)),cls_top,cls_slice)
sdc_results = $(if $(filter $(TOP_CONSTRAINTS),$(1)),$(TOP),$(SLICE))
sdc_libs = $(call corner_libs,$(2)) $(if $(filter $(TOP_CONSTRAINTS),$(1)),$(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(SLICE)/cls_slice_$(2).lib,$(SLICE_MACROS:%=$(LIB_DIR)/%.lib))
sdc_session = DESIGN_NAME=$(call sdc_design,$(1)) TIMING_DB=$(call sdc_results,$(1))/6_final.odb TIMING_SPEF=$(call sdc_results,$(1))/6_final.spef \
  SS_LIB_FILES="$(call sdc_libs,$(1),SS)" TT_LIB_FILES="$(call sdc_libs,$(1),TT)" FF_LIB_FILES="$(call sdc_libs,$(1),FF)" \
  SCRIPTS_DIR=$(CURDIR)/scripts
sdc_netlists = $(if $(filter $(TOP_CONSTRAINTS),$(1)),$(TOP)/6_final.v,$(SLICE)/6_final.v)

.PHONY: handoff-sdc $(HANDOFF_SDC:%=sdc-%)
handoff-sdc: $(HANDOFF_SDC:%=sdc-%)
	grep -h -E '^(cls_|sta |FAIL)' $(HANDOFF_SDC:%=$(HANDOFF_CHECKS)/sdc_%.log) $(HANDOFF_SDC:%=$(HANDOFF_CHECKS)/sta_%.log)
$(HANDOFF_SDC:%=sdc-%): sdc-%:
	$(call missing,$(FINAL_FILES) $(call sdc_results,$(call sdc_level,$*))/6_final.odb)
	@mkdir -p $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF)/$*.sdc $(HANDOFF_CHECKS)/$*.slack
	$(call sdc_session,$(call sdc_level,$*)) SDC_FILE=constraints/$*.sdc \
	  HANDOFF_SDC=$(HANDOFF)/$*.sdc SLACK_FILE=$(HANDOFF_CHECKS)/$*.slack \
	  $(call layout,scripts/write_sdc.tcl,$(HANDOFF_CHECKS)/write_$*.log)
	$(call sdc_session,$(call sdc_level,$*)) HANDOFF_SDC=$(HANDOFF)/$*.sdc SLACK_FILE=$(HANDOFF_CHECKS)/$*.slack \
	  $(call layout,scripts/check_sdc.tcl,$(HANDOFF_CHECKS)/sdc_$*.log)
	$(call sdc_session,$(call sdc_level,$*)) HANDOFF_SDC=$(HANDOFF)/$*.sdc NETLISTS="$(call sdc_netlists,$(call sdc_level,$*))" \
	  sta -no_splash -exit -threads $(NUM_THREADS) scripts/read_sdc.tcl > $(HANDOFF_CHECKS)/sta_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECKS)/sta_$*.log; exit 1; }
	! grep -E 'Error|not found' $(HANDOFF_CHECKS)/sta_$*.log

# pin plan
# doc/pin_plan.rst is generated from the abstracts, one part for release 1.0,
# whose pins 1.1 and 2.0 keep, and one for each release with pins of its own
# (PIN_PLAN_PART). pin-plan rewrites the part of the current levels, and
# pin-plan-check fails where the committed part differs from what their
# abstracts give. The other parts are left as they are.
PIN_PLAN_PART ?= 1.0
PIN_PLAN_TARGET ?= pin-plan
PIN_PLAN_LEFS = $(TOP)/cls_top.lef $(SLICE)/cls_slice.lef
pin_plan_check = python3 scripts/pin_plan.py --part $(PIN_PLAN_PART) $(1) $(2).rst && \
  python3 scripts/pin_plan.py --part $(PIN_PLAN_PART) --extract doc/pin_plan.rst $(2).committed.rst && \
  diff -u $(2).committed.rst $(2).rst > $(2).diff

.PHONY: pin-plan pin-plan-check
pin-plan: abstract-top
	$(call missing,$(PIN_PLAN_LEFS))
	python3 scripts/pin_plan.py --part $(PIN_PLAN_PART) --into doc/pin_plan.rst $(PIN_PLAN_LEFS)
pin-plan-check: abstract-top
	$(call missing,$(PIN_PLAN_LEFS))
	@mkdir -p $(HANDOFF_CHECKS)
	$(call pin_plan_check,$(PIN_PLAN_LEFS),$(HANDOFF_CHECKS)/pin_plan) || \
	  { echo "doc/pin_plan.rst differs from the abstracts (make $(PIN_PLAN_TARGET) rewrites it)"; head -30 $(HANDOFF_CHECKS)/pin_plan.diff; exit 1; }
	cp $(HANDOFF_CHECKS)/pin_plan.committed.rst $(HANDOFF)/pin_plan.rst
	@echo "part $(PIN_PLAN_PART) of doc/pin_plan.rst matches $(PIN_PLAN_LEFS)"

# worst flat path through each slice boundary
# FLAT_EXCERPTS=runs with FLAT_RUN naming the layouts writes the excerpts
# that the integration notes cite.
FLAT_RUN ?= layouts of commit $(shell git rev-parse --short HEAD 2>/dev/null)
FLAT_EXCERPTS ?= $(HANDOFF)
.PHONY: flat-excerpts flat-boundaries-func flat-boundaries-shift
flat-excerpts: flat-boundaries-func flat-boundaries-shift
flat-boundaries-func flat-boundaries-shift: flat-boundaries-%:
	$(call missing,$(FLAT_INPUTS))
	@mkdir -p $(FLAT_EXCERPTS) $(TOP)/reports $(TOP)/logs
	@rm -f $(FLAT_EXCERPTS)/flat_boundaries_$*.txt
	TIMING_MODE=$* SDC_FILE=$(FLAT_SDC_$*) REPORTS_DIR=$(TOP)/reports \
	  TOP_NETLIST=$(TOP)/6_final.v SLICE_NETLIST=$(SLICE)/6_final.v \
	  TOP_SPEF=$(TOP)/6_final.spef SLICE_SPEF=$(SLICE)/6_final.spef \
	  SLOW_LIB_FILES="$(call corner_files,SS)" FAST_LIB_FILES="$(call corner_files,FF)" \
	  BOUNDARY_EXCERPT=$(FLAT_EXCERPTS)/flat_boundaries_$*.txt FLAT_RUN="$(FLAT_RUN)" \
	  $(call layout,scripts/flat_timing.tcl,$(TOP)/logs/flat_boundaries_$*.log)
	grep -E '^(flat|boundary|FAIL)' $(TOP)/logs/flat_boundaries_$*.log
FLAT_SDC_func ?= constraints/$(TOP_CONSTRAINTS).func.sdc
FLAT_SDC_shift ?= constraints/$(TOP_CONSTRAINTS).shift.sdc

# bad inputs of the hand-off checks
# a pin moved off its bus pitch, a fast view with the slow corner's arcs, an
# abstract of the wrong size, a top abstract with a supply strap left out and
# its M9 straps under an obstruction, a constraint file that still calls the
# arrival procs and one that lost its reference pins, and a flat run without
# the top's input delays
HANDOFF_CASE = $(BUILD)/handoff_case
.PHONY: handoff-cases pin-plan-case views-case abstract-case supply-pin-case sdc-case boundaries-case
handoff-cases: pin-plan-case views-case abstract-case supply-pin-case sdc-case boundaries-case

PIN_PLAN_CASE_MOVE ?= 0.216
pin-plan-case: abstract-top
	$(call missing,$(PIN_PLAN_LEFS))
	@mkdir -p $(HANDOFF_CASE)
	tclsh tests/cases/pin_plan/move_pin.tcl $(SLICE)/cls_slice.lef 'key_data[5]' $(PIN_PLAN_CASE_MOVE) $(HANDOFF_CASE)/cls_slice.lef
	$(call expect_failure,$(call pin_plan_check,$(TOP)/cls_top.lef $(HANDOFF_CASE)/cls_slice.lef,$(HANDOFF_CASE)/pin_plan))
	grep -E '^[-+] ' $(HANDOFF_CASE)/pin_plan.diff | head -6

views-case:
	@mkdir -p $(HANDOFF_CASE)
	$(call expect_failure,python3 scripts/check_views.py tests/cases/views/SS.lib tests/cases/views/TT.lib tests/cases/views/FF.lib \
	  > $(HANDOFF_CASE)/views.txt)
	cat $(HANDOFF_CASE)/views.txt
	grep -q 'FAIL q clock to output' $(HANDOFF_CASE)/views.txt

abstract-case:
	$(call missing,$(SLICE)/6_final.def)
	@mkdir -p $(HANDOFF_CASE)
	$(call expect_failure,DESIGN_NAME=cls_slice ABSTRACT_LEF=tests/cases/abstract/cls_slice.lef ROUTED_DEF=$(SLICE)/6_final.def \
	  SUPPLY_LAYERS="M5" SIGNAL_PIN_LAYERS="M4 M5" $(call layout,scripts/check_abstract.tcl,$(HANDOFF_CASE)/abstract.log))
	grep '^FAIL' $(HANDOFF_CASE)/abstract.log
	grep -q 'FAIL .*size' $(HANDOFF_CASE)/abstract.log
	grep -q 'FAIL .*pins, the layout has' $(HANDOFF_CASE)/abstract.log

supply-pin-case: abstract-top
	$(call missing,$(TOP)/6_final.def $(TOP)/cls_top.lef)
	@mkdir -p $(HANDOFF_CASE)
	tclsh tests/cases/abstract/break_supply.tcl $(TOP)/cls_top.lef $(HANDOFF_CASE)/cls_top.lef
	$(call expect_failure,DESIGN_NAME=cls_top ABSTRACT_LEF=$(HANDOFF_CASE)/cls_top.lef ROUTED_DEF=$(TOP)/6_final.def \
	  SUPPLY_LAYERS="M8 M9" STRAP_LAYERS="M8 M9" SIGNAL_PIN_LAYERS="M4 M5 M6" \
	  $(call layout,scripts/check_abstract.tcl,$(HANDOFF_CASE)/supply_pins.log))
	grep '^FAIL' $(HANDOFF_CASE)/supply_pins.log
	grep -q 'FAIL .*supply pin VSS covers 48 of 49 straps on M8' $(HANDOFF_CASE)/supply_pins.log
	grep -q 'FAIL .*obstruction overlaps with supply pin VDD on M9' $(HANDOFF_CASE)/supply_pins.log

sdc-case: sdc-cls_slice.func
	@mkdir -p $(HANDOFF_CASE)
	cp $(HANDOFF_CHECKS)/cls_slice.func.slack $(HANDOFF_CASE)/cls_slice.func.slack
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/cls_slice.func.sdc > $(HANDOFF_CASE)/no_reference.sdc
	$(call expect_failure,$(call sdc_session,cls_slice) HANDOFF_SDC=$(HANDOFF_CASE)/no_reference.sdc \
	  SLACK_FILE=$(HANDOFF_CASE)/cls_slice.func.slack $(call layout,scripts/check_sdc.tcl,$(HANDOFF_CASE)/no_reference.log))
	$(call expect_failure,$(call sdc_session,cls_slice) HANDOFF_SDC=tests/cases/sdc/unresolved.sdc \
	  SLACK_FILE=$(HANDOFF_CASE)/cls_slice.func.slack $(call layout,scripts/check_sdc.tcl,$(HANDOFF_CASE)/unresolved.log))
	grep -h -E '^(no_reference|FAIL)' $(HANDOFF_CASE)/no_reference.log | head -4
	grep -h -E 'FAIL|rror' $(HANDOFF_CASE)/unresolved.log | head -3
	grep -q 'FAIL .*differs from the source' $(HANDOFF_CASE)/no_reference.log

boundaries-case:
	$(call missing,$(FLAT_INPUTS))
	@mkdir -p $(HANDOFF_CASE)
	grep -v set_input_delay constraints/cls_top.func.sdc > $(HANDOFF_CASE)/no_input_delay.sdc
	$(call expect_failure,$(MAKE) --no-print-directory flat-boundaries-func FLAT_SDC_func=$(HANDOFF_CASE)/no_input_delay.sdc \
	  FLAT_EXCERPTS=$(HANDOFF_CASE) FLAT_RUN="bad case")
	grep '^FAIL' $(TOP)/logs/flat_boundaries_func.log | head -4
	grep -q 'FAIL boundary excerpt: no max path through key in of cls_top' $(TOP)/logs/flat_boundaries_func.log
