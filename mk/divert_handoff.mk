# hand-off of 2.2
# 2.2 changes nothing at the pins, so its abstracts and pin plan are compared
# with 2.1's, read from the 2.1 build, before the rest is written. The other
# parts of the 1.0 hand-off then run for the 2.2 levels, with sign-off's
# parasitics of each corner. The spare maps of both levels after the ECO and
# the mask list are copied once the spare checks and the mask comparison have
# passed on the final layouts.
DIVERT_HANDOFF = $(BUILD)/handoff_divert
DIVERT_PART = Irwell-CLS release 2.2, the divert bit and the refusal on the 2.1 base (cls_slice_divert/cls_top_divert)
DIVERT_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null)
DIVERT_CORNERS = SS TT FF
divert_signoff = $(SIGNOFF_DIR)/cls_$(1)_divert
divert_parasitics = $(DIVERT_CORNERS:%=$(call divert_signoff,$(1))/parasitics/%.spef)
DIVERT_BUDGETS = $(DIVERT_HANDOFF)/cls_slice_divert.port_budgets.txt
DIVERT_README = "$(DIVERT_PART)" "" \
  "Written by make handoff-divert at commit $(DIVERT_COMMIT). Release 2.2 changes a" \
  "register of the slice in metal alone, and the target checked that the abstracts" \
  "and the pin plan equal 2.1's before it wrote the rest. Modules, ports and pins keep the names of release 1.0," \
  "so the views name the levels cls_top and cls_slice." "" \
  "cls_top.gds, cls_slice.gds                      layouts, the top's with its slices" \
  "cls_top.lef, cls_slice.lef                      abstracts, equal to those of 2.1" \
  "cls_top_{SS,TT,FF}.lib, cls_slice_*.lib         timing models, one corner a file" \
  "cls_top.v, cls_slice.v                          netlists, spare cells included" \
  "cls_top_{SS,TT,FF}.spef, cls_slice_*.spef       sign-off's parasitics of each corner" \
  "cls_top.spef, cls_slice.spef                    the flow's parasitics, with which the" \
  "                                                constraints and excerpts were checked" \
  "cls_top_divert.*.sdc, cls_slice_divert.*.sdc    stand-alone constraints, func and shift" \
  "cls_slice_divert.port_budgets.txt               the slice's port budgets" \
  "cls_top.spare_map.txt, cls_slice.spare_map.txt  spare groups of each level with their" \
  "                                                points, clocks and cells, with the cells" \
  "                                                that 2.2 uses and their roles" \
  "mask_list.txt                                   the die's layers compared with 2.1's: the" \
  "                                                masks that change and the windows that hold them" \
  "pin_plan.rst                                    the pin plan's section of release 1.0" \
  "flat_boundaries_{func,shift}.txt                worst flat path through each boundary" \
  "checks/                                         logs of the checks of each view"

# The abstracts obstruct each layer they use over the whole outline, so the
# routing inside never shows in them. Whole files are therefore compared,
# which holds every pin's name, layer and shapes and the supply pins, the
# top's M9 straps among them.
divert_same_view = cmp -s $(1) $(2) || { echo "FAIL $(2) differs from $(1) of release 2.1"; exit 1; }
DIVERT_REFERENCE_SLICE = $(SPARE_SLICE)/cls_slice.lef
DIVERT_REFERENCE_TOP = $(SPARE_TOP)/cls_top.lef
DIVERT_REFERENCE_PLAN = $(DIVERT_HANDOFF)/checks/pin_plan_2.1.rst

ifneq ($(abspath $(SLICE)),$(abspath $(DIVERT_SLICE)))
.PHONY: handoff-divert
handoff-divert: $(DIVERT_SRC)/patched
	$(MAKE) --no-print-directory spare-abstract-top
	$(call missing,$(DIVERT_REFERENCE_SLICE) $(DIVERT_REFERENCE_TOP) \
	  $(call divert_parasitics,slice) $(call divert_parasitics,top) \
	  $(call divert_signoff,slice)/report.json $(call divert_signoff,top)/report.json \
	  $(DIVERT_SLICE)/6_final.def $(DIVERT_TOP)/6_final.def)

	$(MAKE) --no-print-directory $(DIVERT_LEVELS) handoff-views
	python3 scripts/pin_plan.py $(DIVERT_HANDOFF)/cls_top.lef $(DIVERT_HANDOFF)/cls_slice.lef $(DIVERT_HANDOFF)/checks/pin_plan.rst
	python3 scripts/pin_plan.py $(DIVERT_REFERENCE_TOP) $(DIVERT_REFERENCE_SLICE) $(DIVERT_REFERENCE_PLAN)
	$(call divert_same_view,$(DIVERT_REFERENCE_SLICE),$(DIVERT_HANDOFF)/cls_slice.lef)
	$(call divert_same_view,$(DIVERT_REFERENCE_TOP),$(DIVERT_HANDOFF)/cls_top.lef)
	$(call divert_same_view,$(DIVERT_REFERENCE_PLAN),$(DIVERT_HANDOFF)/checks/pin_plan.rst)
	@echo "cls_slice.lef, cls_top.lef and the pin plan of 2.2 equal those of 2.1"

	python3 scripts/check_parasitics.py cls_slice $(call divert_signoff,slice)/report.json $(DIVERT_SLICE)/6_final.def \
	  $(call divert_parasitics,slice) > $(DIVERT_HANDOFF)/checks/parasitics_slice.txt || { cat $(DIVERT_HANDOFF)/checks/parasitics_slice.txt; exit 1; }
	python3 scripts/check_parasitics.py cls_top $(call divert_signoff,top)/report.json $(DIVERT_TOP)/6_final.def \
	  $(call divert_parasitics,top) > $(DIVERT_HANDOFF)/checks/parasitics_top.txt || { cat $(DIVERT_HANDOFF)/checks/parasitics_top.txt; exit 1; }
	cat $(DIVERT_HANDOFF)/checks/parasitics_slice.txt $(DIVERT_HANDOFF)/checks/parasitics_top.txt
	for corner in $(DIVERT_CORNERS); do \
	  cp $(call divert_signoff,slice)/parasitics/$$corner.spef $(DIVERT_HANDOFF)/cls_slice_$$corner.spef && \
	  cp $(call divert_signoff,top)/parasitics/$$corner.spef $(DIVERT_HANDOFF)/cls_top_$$corner.spef || exit 1; done

	python3 scripts/port_budgets.py "$(DIVERT_PART)" $(DIVERT_BUDGETS) constraints/cls_slice_divert.func.sdc constraints/cls_slice_divert.shift.sdc
	tail -n +6 $(DIVERT_BUDGETS)
	$(MAKE) --no-print-directory $(DIVERT_LEVELS) FLAT_RUN="$(DIVERT_PART), layouts of commit $(DIVERT_COMMIT)" \
	  $(filter-out handoff-views,$(HANDOFF_PARTS))

	$(MAKE) --no-print-directory -s divert-spare-map divert-spare-map-top \
	  > $(DIVERT_HANDOFF)/checks/spares.txt || { cat $(DIVERT_HANDOFF)/checks/spares.txt; exit 1; }
	grep -E '^(cls_|PASS|FAIL|spares used)' $(DIVERT_HANDOFF)/checks/spares.txt | cut -c1-160
	cp $(DIVERT_SLICE)/spare_map.txt $(DIVERT_HANDOFF)/cls_slice.spare_map.txt
	cp $(DIVERT_TOP)/spare_map.txt $(DIVERT_HANDOFF)/cls_top.spare_map.txt
	$(MAKE) --no-print-directory -s mask-list-die > $(DIVERT_HANDOFF)/checks/mask_list.txt || { cat $(DIVERT_HANDOFF)/checks/mask_list.txt; exit 1; }
	cp $(DIVERT_TOP)/mask_list.txt $(DIVERT_HANDOFF)/mask_list.txt

	printf '%s\n' $(DIVERT_README) > $(DIVERT_HANDOFF)/README
	@ls -l $(DIVERT_HANDOFF)
endif

# a 2.2 slice abstract with one pin moved and a 2.2 top abstract with its
# VDD pin moved, each against the view of 2.1
DIVERT_HANDOFF_CASE = $(BUILD)/cases/divert_handoff
.PHONY: divert-handoff-case
cases: divert-handoff-case
divert-handoff-case:
	$(call missing,$(DIVERT_SLICE)/cls_slice.lef $(DIVERT_TOP)/cls_top.lef $(DIVERT_REFERENCE_SLICE) $(DIVERT_REFERENCE_TOP))
	rm -rf $(DIVERT_HANDOFF_CASE)
	mkdir -p $(DIVERT_HANDOFF_CASE)
	tclsh tests/cases/pin_plan/move_pin.tcl $(DIVERT_SLICE)/cls_slice.lef 'key_data[5]' 0.216 $(DIVERT_HANDOFF_CASE)/cls_slice.lef
	tclsh tests/cases/pin_plan/move_pin.tcl $(DIVERT_TOP)/cls_top.lef VDD 0.1 $(DIVERT_HANDOFF_CASE)/cls_top.lef
	$(call expect_failure,( $(call divert_same_view,$(DIVERT_REFERENCE_SLICE),$(DIVERT_HANDOFF_CASE)/cls_slice.lef) ) \
	  > $(DIVERT_HANDOFF_CASE)/slice.log)
	$(call expect_failure,( $(call divert_same_view,$(DIVERT_REFERENCE_TOP),$(DIVERT_HANDOFF_CASE)/cls_top.lef) ) \
	  > $(DIVERT_HANDOFF_CASE)/top.log)
	cat $(DIVERT_HANDOFF_CASE)/slice.log $(DIVERT_HANDOFF_CASE)/top.log
	grep -q '^FAIL $(DIVERT_HANDOFF_CASE)/cls_slice.lef differs from $(DIVERT_REFERENCE_SLICE) of release 2.1' $(DIVERT_HANDOFF_CASE)/slice.log
	grep -q '^FAIL $(DIVERT_HANDOFF_CASE)/cls_top.lef differs from $(DIVERT_REFERENCE_TOP) of release 2.1' $(DIVERT_HANDOFF_CASE)/top.log
