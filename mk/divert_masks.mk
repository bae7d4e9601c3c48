# release 2.2, the mask list
# 2.2 may change M1, V1, M2, V2 and M3 of the slice alone, so its layouts are
# compared with 2.1's layer by layer, flattened, after their cell placements.
# The comparison lists the changed layers and the DRC windows that hold the
# changes, and drc-cover-slice finds the draws of the DRC deck that checked
# each of those windows (make drc-draw-cls_slice_divert-SEED draws more).
MASKS_BASE_SLICE = $(BUILD)/cls_slice_spare
MASKS_BASE_TOP = $(BUILD)/cls_top_spare
MASKS_SLICE = $(BUILD)/cls_slice_divert
MASKS_TOP = $(BUILD)/cls_top_divert
MASK_LAYERS = M1 V1 M2 V2 M3
# Seeds of the DRC deck's draws that take, together with the sign-off run's
# own draw, all 32 windows that the ECO changed: 44, 69, 21 and 10 were
# read from the starts of draws of seeds 4 to 99 (run record r19), and 104,
# 105 and 108 from those of seeds 101 to 108 for the windows that the
# refusal added (run record r20).
DIVERT_DRC_SEEDS ?= 44 69 21 10 104 105 108
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The streaming writes the DEF's placement blockages on the layer the .lyt
# calls PLACEMENT_BLK without a number, which KLayout's LEF/DEF reader
# numbers 31/0, so that name is given here.
MASK_NAMES = --name 31/0=PLACEMENT_BLK

mask_compare = $(MASK_PYTHON) scripts/mask_compare.py $(1) $(2) --tech $(MASK_TECH) --allow "$(MASK_LAYERS)" \
  $(MASK_NAMES) --windows $(3)
drc_cover = $(MASK_PYTHON) scripts/drc_window_cover.py $(1) $(2) --tech $(MASK_TECH)

.PHONY: mask-list-slice mask-list-die drc-cover-slice drc-cover-die
mask-list-slice: MASK_FROM = $(MASKS_BASE_SLICE)
mask-list-slice: MASK_TO = $(MASKS_SLICE)
mask-list-die: MASK_FROM = $(MASKS_BASE_TOP)
mask-list-die: MASK_TO = $(MASKS_TOP)
mask-list-slice mask-list-die:
	$(call missing,$(MASK_FROM)/6_final.gds $(MASK_TO)/6_final.gds)
	$(call mask_compare,$(MASK_FROM)/6_final.gds,$(MASK_TO)/6_final.gds,$(MASK_TO)/changed_windows.tsv) > $(MASK_TO)/mask_list.txt; \
	  status=$$?; cat $(MASK_TO)/mask_list.txt; exit $$status

drc-cover-slice:
	$(call missing,$(MASKS_SLICE)/changed_windows.tsv)
	$(call drc_cover,$(MASKS_SLICE)/changed_windows.tsv,$(SIGNOFF_DIR)/cls_slice_divert $(DIVERT_DRC_SEEDS:%=$(SIGNOFF_DIR)/drc_cls_slice_divert_%))
drc-cover-die:
	$(call missing,$(MASKS_TOP)/changed_windows.tsv)
	$(call drc_cover,$(MASKS_TOP)/changed_windows.tsv,$(DIVERT_DRC_SEEDS:%=$(SIGNOFF_DIR)/drc_cls_top_divert_%))

# copies of the 2.1 slice with a standard cell moved by one site, an M4 wire
# moved by one track and an active-area rectangle added, which the mask
# comparison must fail
MASKS_CASE = $(BUILD)/cases/masks
MASKS_CASE_KINDS = moved m4 base
.PHONY: masks-case masks-cover-case
cases: masks-case masks-cover-case
masks-case:
	$(call missing,$(MASKS_BASE_SLICE)/6_final.gds)
	mkdir -p $(MASKS_CASE)
	for kind in $(MASKS_CASE_KINDS); do \
	  $(MASK_PYTHON) tests/cases/masks/make_bad_gds.py $$kind $(MASKS_BASE_SLICE)/6_final.gds $(MASKS_CASE)/$$kind.gds || exit 1; done
	$(foreach kind,$(MASKS_CASE_KINDS),$(call expect_failure,$(call mask_compare,$(MASKS_BASE_SLICE)/6_final.gds,$(MASKS_CASE)/$(kind).gds,$(MASKS_CASE)/$(kind).tsv) \
	  > $(MASKS_CASE)/$(kind).txt);)
	grep -h '^FAIL' $(MASKS_CASE)/moved.txt | head -3 | cut -c1-140
	grep -h '^FAIL' $(MASKS_CASE)/m4.txt $(MASKS_CASE)/base.txt
	grep -q 'FAIL 1 cell placements differ, first .* moved from' $(MASKS_CASE)/moved.txt
	grep -q 'FAIL layer M4 (40/0) changed, outside the allowed list' $(MASKS_CASE)/m4.txt
	grep -q 'FAIL layer ACTIVE (11/0) changed, outside the allowed list' $(MASKS_CASE)/base.txt

# A copy of the 2.1 slice with one M2 wire lengthened, which the comparison
# must pass, lists the two windows that the wire's ends lie in. The draws of
# 2.1 (make drc-draws) checked only one of them, and they checked 2.1, not
# the copy, so the coverage must fail both ways: from 2.1 to the copy, and
# from the copy to 2.1, where only the window left out of the draws fails.
masks-cover-case:
	$(call missing,$(MASKS_BASE_SLICE)/6_final.gds $(DRC_SEEDS:%=$(SIGNOFF_DIR)/drc_cls_slice_spare_%/report.json))
	mkdir -p $(MASKS_CASE)
	$(MASK_PYTHON) tests/cases/masks/make_bad_gds.py m2 $(MASKS_BASE_SLICE)/6_final.gds $(MASKS_CASE)/m2.gds
	$(call mask_compare,$(MASKS_BASE_SLICE)/6_final.gds,$(MASKS_CASE)/m2.gds,$(MASKS_CASE)/m2.tsv) > $(MASKS_CASE)/m2.txt
	$(call mask_compare,$(MASKS_CASE)/m2.gds,$(MASKS_BASE_SLICE)/6_final.gds,$(MASKS_CASE)/m2_back.tsv) > $(MASKS_CASE)/m2_back.txt
	grep -E '^(mask list|verdict)|^  window' $(MASKS_CASE)/m2.txt
	$(call expect_failure,$(call drc_cover,$(MASKS_CASE)/m2.tsv,$(DRC_SEEDS:%=$(SIGNOFF_DIR)/drc_cls_slice_spare_%)) > $(MASKS_CASE)/m2_cover.txt)
	$(call expect_failure,$(call drc_cover,$(MASKS_CASE)/m2_back.tsv,$(DRC_SEEDS:%=$(SIGNOFF_DIR)/drc_cls_slice_spare_%)) > $(MASKS_CASE)/m2_back_cover.txt)
	grep -h -E '^(window|FAIL)' $(MASKS_CASE)/m2_cover.txt $(MASKS_CASE)/m2_back_cover.txt | cut -c1-140
	grep -q 'FAIL .* checked build/cls_slice_spare/6_final.gds, not ' $(MASKS_CASE)/m2_cover.txt
	grep -q '^FAIL 2 of 2 changed windows were checked by no draw' $(MASKS_CASE)/m2_cover.txt
	grep -q '^window 92 column 4 row 4 (M2): checked by drc_cls_slice_spare_2' $(MASKS_CASE)/m2_back_cover.txt
	grep -q '^FAIL 1 of 2 changed windows were checked by no draw: 93(5,4)' $(MASKS_CASE)/m2_back_cover.txt

# The command's draws took window 42 in one seed of 4 to 99, so the kit's
# own deck also runs on the changed windows of the 2.2 slice (DRC_WINDOWS, all by
# default), each clipped with a margin out of the 2.1 and the 2.2 layout,
# and no rule may have more markers in a window after the change than
# before.
WINDOW_DRC_JOBS ?= 3
DRC_WINDOWS ?=
WINDOW_DRC_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
.PHONY: drc-windows-slice drc-windows-case
drc-windows-slice:
	$(call missing,$(MASKS_SLICE)/changed_windows.tsv $(MASKS_BASE_SLICE)/6_final.gds $(MASKS_SLICE)/6_final.gds)
	$(MASK_PYTHON) scripts/window_drc_diff.py $(MASKS_SLICE)/changed_windows.tsv $(MASKS_BASE_SLICE)/6_final.gds \
	  $(MASKS_SLICE)/6_final.gds --deck $(WINDOW_DRC_DECK) --out $(MASKS_SLICE)/window_drc --jobs $(WINDOW_DRC_JOBS) \
	  $(if $(DRC_WINDOWS),--windows $(DRC_WINDOWS)) \
	  > $(MASKS_SLICE)/window_drc.txt; status=$$?; cat $(MASKS_SLICE)/window_drc.txt; exit $$status

# The top's own changes lie in seven windows of the die, outside the slices
# (mask-list-die, run record r20), on which the kit's deck runs the same way,
# clipped out of the 2.1 and the 2.2 die.
DIVERT_TOP_WINDOWS ?= 651 652 653 654 702 703 705
.PHONY: drc-windows-top
drc-windows-top:
	$(call missing,$(MASKS_TOP)/changed_windows.tsv $(MASKS_BASE_TOP)/6_final.gds $(MASKS_TOP)/6_final.gds)
	$(MASK_PYTHON) scripts/window_drc_diff.py $(MASKS_TOP)/changed_windows.tsv $(MASKS_BASE_TOP)/6_final.gds \
	  $(MASKS_TOP)/6_final.gds --deck $(WINDOW_DRC_DECK) --out $(MASKS_TOP)/window_drc --jobs $(WINDOW_DRC_JOBS) \
	  --windows $(DIVERT_TOP_WINDOWS) > $(MASKS_TOP)/window_drc.txt; status=$$?; cat $(MASKS_TOP)/window_drc.txt; exit $$status

# a 2.2 slice with a 10 nm wide M2 shape in window 42
cases: drc-windows-case
drc-windows-case:
	$(call missing,$(MASKS_SLICE)/changed_windows.tsv $(MASKS_SLICE)/6_final.gds)
	mkdir -p $(BUILD)/cases/window_drc
	$(MASK_PYTHON) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$(MASKS_SLICE)/6_final.gds"); \
	  top = layout.top_cell(); layer = layout.layer(20, 0); \
	  top.shapes(layer).insert(db.DBox(200.0, 12.0, 200.01, 13.0)); layout.write("$(BUILD)/cases/window_drc/narrow_m2.gds")'
	$(call expect_failure,$(MASK_PYTHON) scripts/window_drc_diff.py $(MASKS_SLICE)/changed_windows.tsv $(MASKS_SLICE)/6_final.gds \
	  $(BUILD)/cases/window_drc/narrow_m2.gds --deck $(WINDOW_DRC_DECK) --out $(BUILD)/cases/window_drc --windows 42 \
	  > $(BUILD)/cases/window_drc/check.log)
	grep '^FAIL' $(BUILD)/cases/window_drc/check.log
