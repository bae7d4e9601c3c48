# hand-off of 2.1
# 2.1 is a drop-in for 2.0, so its abstracts and pin plan are compared with
# 2.0's, which are the abstracts of the 2.0 build that make handoff-1350
# hands off, before the rest is written. Reading them from the 2.0 build
# lets the 2.1 hand-off build without the 1.0 and 2.0 hand-offs. The other parts of the 1.0 hand-off then run for the 2.1 levels,
# with sign-off's parasitics of each corner. The spare maps of both levels
# are copied once the spare checks have passed on the final layouts, so that
# they describe the layouts handed off.
SPARE_HANDOFF = $(BUILD)/handoff_spare
SPARE_PART = Irwell-CLS release 2.1, base with spare cells of the 1.35 GHz grade (cls_slice_spare/cls_top_spare)
SPARE_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)
SPARE_CORNERS = SS TT FF
spare_signoff = $(SIGNOFF_DIR)/cls_$(1)_spare
spare_parasitics = $(SPARE_CORNERS:%=$(call spare_signoff,$(1))/parasitics/%.spef)
SPARE_BUDGETS = $(SPARE_HANDOFF)/cls_slice_spare.port_budgets.txt
SPARE_README = "$(SPARE_PART)" "" \
  "Written by make handoff-spare at commit $(SPARE_COMMIT). Release 2.1 is a drop-in" \
  "for 2.0, and the target checked that the abstracts and the pin plan equal 2.0's" \
  "before it wrote the rest. Modules, ports and pins keep the names of release 1.0," \
  "so the views name the levels cls_top and cls_slice." "" \
  "cls_top.gds, cls_slice.gds                      layouts, the top's with its slices" \
  "cls_top.lef, cls_slice.lef                      abstracts, equal to those of 2.0" \
  "cls_top_{SS,TT,FF}.lib, cls_slice_*.lib         timing models, one corner a file" \
  "cls_top.v, cls_slice.v                          netlists, spare cells included" \
  "cls_top_{SS,TT,FF}.spef, cls_slice_*.spef       sign-off's parasitics of each corner" \
  "cls_top.spef, cls_slice.spef                    the flow's parasitics, with which the" \
  "                                                constraints and excerpts were checked" \
  "cls_top_spare.*.sdc, cls_slice_spare.*.sdc      stand-alone constraints, func and shift" \
  "cls_slice_spare.port_budgets.txt                the slice's port budgets" \
  "cls_top.spare_map.txt, cls_slice.spare_map.txt  spare groups of each level with their" \
  "                                                points, clocks and cells" \
  "pin_plan.rst                                    the pin plan's section of release 1.0" \
  "flat_boundaries_{func,shift}.txt                worst flat path through each boundary" \
  "checks/                                         logs of the checks of each view"

# The abstracts obstruct each layer they use over the whole outline, so the
# routing inside never shows in them. Whole files are therefore compared,
# which holds every pin's name, layer and shapes and the supply pins, the
# top's M9 straps among them.
spare_same_view = cmp -s $(1) $(2) || { echo "FAIL $(2) differs from $(1) of release 2.0"; exit 1; }
SPARE_REFERENCE_SLICE = $(GRADE_SLICE)/cls_slice.lef
SPARE_REFERENCE_TOP = $(GRADE_TOP)/cls_top.lef
SPARE_REFERENCE_PLAN = $(SPARE_HANDOFF)/checks/pin_plan_2.0.rst

ifneq ($(abspath $(SLICE)),$(abspath $(SPARE_SLICE)))
.PHONY: handoff-spare
handoff-spare: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory grade-abstract-top
	$(call missing,$(SPARE_REFERENCE_SLICE) $(SPARE_REFERENCE_TOP) \
	  $(call spare_parasitics,slice) $(call spare_parasitics,top) \
	  $(call spare_signoff,slice)/report.json $(call spare_signoff,top)/report.json \
	  $(SPARE_SLICE)/6_final.def $(SPARE_TOP)/6_final.def $(SPARE_SLICE)/spare_map.txt $(SPARE_TOP)/spare_map.txt)

	$(MAKE) --no-print-directory $(SPARE_LEVELS) handoff-views
	python3 scripts/pin_plan.py $(SPARE_HANDOFF)/cls_top.lef $(SPARE_HANDOFF)/cls_slice.lef $(SPARE_HANDOFF)/checks/pin_plan.rst
	python3 scripts/pin_plan.py $(SPARE_REFERENCE_TOP) $(SPARE_REFERENCE_SLICE) $(SPARE_REFERENCE_PLAN)
	$(call spare_same_view,$(SPARE_REFERENCE_SLICE),$(SPARE_HANDOFF)/cls_slice.lef)
	$(call spare_same_view,$(SPARE_REFERENCE_TOP),$(SPARE_HANDOFF)/cls_top.lef)
	$(call spare_same_view,$(SPARE_REFERENCE_PLAN),$(SPARE_HANDOFF)/checks/pin_plan.rst)
	@echo "cls_slice.lef, cls_top.lef and the pin plan of 2.1 equal those of 2.0"

	python3 scripts/check_parasitics.py cls_slice $(call spare_signoff,slice)/report.json $(SPARE_SLICE)/6_final.def \
	  $(call spare_parasitics,slice) > $(SPARE_HANDOFF)/checks/parasitics_slice.txt || { cat $(SPARE_HANDOFF)/checks/parasitics_slice.txt; exit 1; }
	python3 scripts/check_parasitics.py cls_top $(call spare_signoff,top)/report.json $(SPARE_TOP)/6_final.def \
	  $(call spare_parasitics,top) > $(SPARE_HANDOFF)/checks/parasitics_top.txt || { cat $(SPARE_HANDOFF)/checks/parasitics_top.txt; exit 1; }
	cat $(SPARE_HANDOFF)/checks/parasitics_slice.txt $(SPARE_HANDOFF)/checks/parasitics_top.txt
	for corner in $(SPARE_CORNERS); do \
	  cp $(call spare_signoff,slice)/parasitics/$$corner.spef $(SPARE_HANDOFF)/cls_slice_$$corner.spef && \
	  cp $(call spare_signoff,top)/parasitics/$$corner.spef $(SPARE_HANDOFF)/cls_top_$$corner.spef || exit 1; done

	python3 scripts/port_budgets.py "$(SPARE_PART)" $(SPARE_BUDGETS) constraints/cls_slice_spare.func.sdc constraints/cls_slice_spare.shift.sdc
	tail -n +6 $(SPARE_BUDGETS)
	$(MAKE) --no-print-directory $(SPARE_LEVELS) FLAT_RUN="$(SPARE_PART), layouts of commit $(SPARE_COMMIT)" \
	  $(filter-out handoff-views,$(HANDOFF_PARTS))

	$(MAKE) --no-print-directory -s $(SPARE_LEVELS) SPARE_CHECK_STAGE=6_final spare-check-slice spare-check-top \
	  > $(SPARE_HANDOFF)/checks/spares.txt || { cat $(SPARE_HANDOFF)/checks/spares.txt; exit 1; }
	grep -E '^(cls_|PASS|FAIL)' $(SPARE_HANDOFF)/checks/spares.txt | cut -c1-160
	cp $(SPARE_SLICE)/spare_map.txt $(SPARE_HANDOFF)/cls_slice.spare_map.txt
	cp $(SPARE_TOP)/spare_map.txt $(SPARE_HANDOFF)/cls_top.spare_map.txt

	printf '%s\n' $(SPARE_README) > $(SPARE_HANDOFF)/README
	@ls -l $(SPARE_HANDOFF)
endif

# a 2.1 slice abstract with one pin moved and a 2.1 top abstract with its
# VDD pin moved, each against the view of 2.0
SPARE_HANDOFF_CASE = $(BUILD)/cases/spare_handoff
.PHONY: spare-handoff-case
cases: spare-handoff-case
spare-handoff-case:
	$(call missing,$(SPARE_SLICE)/cls_slice.lef $(SPARE_TOP)/cls_top.lef $(SPARE_REFERENCE_SLICE) $(SPARE_REFERENCE_TOP))
	rm -rf $(SPARE_HANDOFF_CASE)
	mkdir -p $(SPARE_HANDOFF_CASE)
	tclsh tests/cases/pin_plan/move_pin.tcl $(SPARE_SLICE)/cls_slice.lef 'key_data[5]' 0.216 $(SPARE_HANDOFF_CASE)/cls_slice.lef
	tclsh tests/cases/pin_plan/move_pin.tcl $(SPARE_TOP)/cls_top.lef VDD 0.1 $(SPARE_HANDOFF_CASE)/cls_top.lef
	$(call expect_failure,( $(call spare_same_view,$(SPARE_REFERENCE_SLICE),$(SPARE_HANDOFF_CASE)/cls_slice.lef) ) \
	  > $(SPARE_HANDOFF_CASE)/slice.log)
	$(call expect_failure,( $(call spare_same_view,$(SPARE_REFERENCE_TOP),$(SPARE_HANDOFF_CASE)/cls_top.lef) ) \
	  > $(SPARE_HANDOFF_CASE)/top.log)
	cat $(SPARE_HANDOFF_CASE)/slice.log $(SPARE_HANDOFF_CASE)/top.log
	grep -q '^FAIL $(SPARE_HANDOFF_CASE)/cls_slice.lef differs from $(SPARE_REFERENCE_SLICE) of release 2.0' $(SPARE_HANDOFF_CASE)/slice.log
	grep -q '^FAIL $(SPARE_HANDOFF_CASE)/cls_top.lef differs from $(SPARE_REFERENCE_TOP) of release 2.0' $(SPARE_HANDOFF_CASE)/top.log
