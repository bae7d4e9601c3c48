# spare cells of release 2.2 against the 2.1 map and the gate-level patch
# Both levels of 2.2 keep 2.1's groups in place and use some of their cells,
# so their spares are checked on the 2.1 map with the level's patch: cells
# outside the patch keep the 2.1 rules, and each cell in it carries exactly
# the patch's nets. The paths are fixed, so every target runs from any level.
# DIVERT_SPARE_STAGE=eco_connect checks the connected layout before routing.
DIVERT_SPARE_STAGE ?= 6_final
DIVERT_SPARE_DEF = $(DIVERT_SLICE)/$(DIVERT_SPARE_STAGE).def
DIVERT_SPARE_INPUTS = $(SPARE_SLICE)/spare_map.txt $(SPARE_SLICE)/scan_chains.txt $(DIVERT_PATCH)
DIVERT_SPARE_MAP = $(SPARE_MAPS)/cls_slice_divert.txt
DIVERT_TOP_SPARE_DEF = $(DIVERT_TOP)/$(DIVERT_SPARE_STAGE).def
DIVERT_TOP_SPARE_INPUTS = $(SPARE_TOP)/spare_map.txt $(SPARE_TOP)/scan_chains.txt $(DIVERT_TOP_PATCH) $(DIVERT_SLICE)/cls_slice.lef
DIVERT_TOP_SPARE_MAP = $(SPARE_MAPS)/cls_top_divert.txt
DIVERT_TOP_SPARE_LEFS = $(SC_LEF) $(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(DIVERT_SLICE)/cls_slice.lef

# $(1) DEF, $(2) more options
divert_spare_check = python3 scripts/check_spares.py --def $(1) --map $(SPARE_SLICE)/spare_map.txt \
  --radius $(SPARE_RADIUS_SLICE) --lef $(SPARE_SLICE_LEFS) --chains $(SPARE_SLICE)/scan_chains.txt \
  --patch $(DIVERT_PATCH) $(2)
divert_top_spare_check = python3 scripts/check_spares.py --def $(1) --map $(SPARE_TOP)/spare_map.txt \
  --radius $(SPARE_RADIUS_TOP) --lef $(DIVERT_TOP_SPARE_LEFS) --chains $(SPARE_TOP)/scan_chains.txt \
  --patch $(DIVERT_TOP_PATCH) $(2)

.PHONY: divert-spare-check divert-spare-map divert-spare-map-check
divert-spare-check:
	$(call missing,$(DIVERT_SPARE_DEF) $(DIVERT_SPARE_INPUTS))
	$(call divert_spare_check,$(DIVERT_SPARE_DEF))

divert-spare-map:
	$(call missing,$(DIVERT_SPARE_DEF) $(DIVERT_SPARE_INPUTS))
	$(call divert_spare_check,$(DIVERT_SPARE_DEF),--write-map $(DIVERT_SLICE)/spare_map.txt --level cls_slice_divert)
	cp $(DIVERT_SLICE)/spare_map.txt $(DIVERT_SPARE_MAP)

divert-spare-map-check:
	$(call missing,$(DIVERT_SLICE)/spare_map.txt)
	diff -u $(DIVERT_SPARE_MAP) $(DIVERT_SLICE)/spare_map.txt
	@echo "the spare map of cls_slice_divert equals $(DIVERT_SPARE_MAP)"

# the top, with its own patch and the 2.2 slice abstract
.PHONY: divert-spare-check-top divert-spare-map-top divert-spare-map-check-top
divert-spare-check-top:
	$(call missing,$(DIVERT_TOP_SPARE_DEF) $(DIVERT_TOP_SPARE_INPUTS))
	$(call divert_top_spare_check,$(DIVERT_TOP_SPARE_DEF))

divert-spare-map-top:
	$(call missing,$(DIVERT_TOP_SPARE_DEF) $(DIVERT_TOP_SPARE_INPUTS))
	$(call divert_top_spare_check,$(DIVERT_TOP_SPARE_DEF),--write-map $(DIVERT_TOP)/spare_map.txt --level cls_top_divert)
	cp $(DIVERT_TOP)/spare_map.txt $(DIVERT_TOP_SPARE_MAP)

divert-spare-map-check-top:
	$(call missing,$(DIVERT_TOP)/spare_map.txt)
	diff -u $(DIVERT_TOP_SPARE_MAP) $(DIVERT_TOP)/spare_map.txt
	@echo "the spare map of cls_top_divert equals $(DIVERT_TOP_SPARE_MAP)"

# Two copies of each level's layout: a spare outside the patch with an input
# moved from its tie cell onto a net of the logic, and a spare of the patch
# with an input on another net than the patch gives. Pins move within the
# NETS section, so its count stays.
DIVERT_SPARE_CASES = $(BUILD)/cases/divert_spares
DIVERT_STRAY_CELL = spare_g06_inv_1
DIVERT_STRAY_PIN = A
DIVERT_STRAY_NET = _05655_
DIVERT_WRONG_CELL = spare_g08_aoi22_0
DIVERT_WRONG_PIN = B1
DIVERT_WRONG_NET = _06230_
DIVERT_TOP_STRAY_CELL = spare_g09_inv_0
DIVERT_TOP_STRAY_PIN = A
DIVERT_TOP_STRAY_NET = _2217_
DIVERT_TOP_WRONG_CELL = spare_g09_nor2_1
DIVERT_TOP_WRONG_PIN = A
DIVERT_TOP_WRONG_NET = _2923_

# $(1) instance, $(2) pin, $(3) net it joins, $(4) DEF, $(5) output
move_spare_pin = awk -v pin="( $(1) $(2) )" -v net="$(3)" ' \
  /^NETS [0-9]+ ;/ { nets = 1 } \
  /^END NETS/ { nets = 0 } \
  nets && (at = index($$0, " " pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); moved++ } \
  nets && $$1 == "-" && $$2 == net { at = index($$0, " " net) + length(net); \
    $$0 = substr($$0, 1, at) " " pin substr($$0, at + 1); joined++ } \
  { print } \
  END { if (moved != 1 || joined != 1) { print "moved " moved ", joined " joined > "/dev/stderr"; exit 1 } }' $(4) > $(5)

.PHONY: divert-spare-case divert-spare-map-case divert-spare-case-top
cases: divert-spare-case divert-spare-map-case divert-spare-case-top
divert-spare-case: divert-spare-check
	mkdir -p $(DIVERT_SPARE_CASES)
	$(call move_spare_pin,$(DIVERT_STRAY_CELL),$(DIVERT_STRAY_PIN),$(DIVERT_STRAY_NET),$(DIVERT_SPARE_DEF),$(DIVERT_SPARE_CASES)/stray.def)
	$(call move_spare_pin,$(DIVERT_WRONG_CELL),$(DIVERT_WRONG_PIN),$(DIVERT_WRONG_NET),$(DIVERT_SPARE_DEF),$(DIVERT_SPARE_CASES)/wrong_net.def)
	$(call expect_failure,$(call divert_spare_check,$(DIVERT_SPARE_CASES)/stray.def) > $(DIVERT_SPARE_CASES)/stray.log)
	$(call expect_failure,$(call divert_spare_check,$(DIVERT_SPARE_CASES)/wrong_net.def) > $(DIVERT_SPARE_CASES)/wrong_net.log)
	grep -h -A3 --no-group-separator '^FAIL' $(DIVERT_SPARE_CASES)/stray.log $(DIVERT_SPARE_CASES)/wrong_net.log | cut -c1-160
	grep -q '^FAIL ties' $(DIVERT_SPARE_CASES)/stray.log
	grep -q '^    $(DIVERT_STRAY_CELL) is off the 2.1 rules and not in the patch$$' $(DIVERT_SPARE_CASES)/stray.log
	grep -q '^    $(DIVERT_STRAY_CELL)/$(DIVERT_STRAY_PIN) is on $(DIVERT_STRAY_NET), ' $(DIVERT_SPARE_CASES)/stray.log
	grep -q '^PASS patch' $(DIVERT_SPARE_CASES)/stray.log
	grep -q '^FAIL patch' $(DIVERT_SPARE_CASES)/wrong_net.log
	grep -q '^    $(DIVERT_WRONG_CELL)/$(DIVERT_WRONG_PIN) is on $(DIVERT_WRONG_NET), the patch gives ' $(DIVERT_SPARE_CASES)/wrong_net.log
	grep -q '^PASS ties' $(DIVERT_SPARE_CASES)/wrong_net.log

# a map in the build with one used cell no longer marked
divert-spare-map-case:
	$(call missing,$(DIVERT_SLICE)/spare_map.txt)
	mkdir -p $(DIVERT_SPARE_CASES)/map/cls_slice_divert
	sed '0,/^\(spare_g[^=]*\)=[a-z0-9_]*/s//\1/' $(DIVERT_SLICE)/spare_map.txt > $(DIVERT_SPARE_CASES)/map/cls_slice_divert/spare_map.txt
	$(call expect_failure,$(MAKE) --no-print-directory divert-spare-map-check BUILD=$(DIVERT_SPARE_CASES)/map \
	  > $(DIVERT_SPARE_CASES)/map/check.log 2>&1)
	grep -m 2 '^[-+]spare_g' $(DIVERT_SPARE_CASES)/map/check.log | cut -c1-100

divert-spare-case-top: divert-spare-check-top
	mkdir -p $(DIVERT_SPARE_CASES)/top
	$(call move_spare_pin,$(DIVERT_TOP_STRAY_CELL),$(DIVERT_TOP_STRAY_PIN),$(DIVERT_TOP_STRAY_NET),$(DIVERT_TOP_SPARE_DEF),$(DIVERT_SPARE_CASES)/top/stray.def)
	$(call move_spare_pin,$(DIVERT_TOP_WRONG_CELL),$(DIVERT_TOP_WRONG_PIN),$(DIVERT_TOP_WRONG_NET),$(DIVERT_TOP_SPARE_DEF),$(DIVERT_SPARE_CASES)/top/wrong_net.def)
	$(call expect_failure,$(call divert_top_spare_check,$(DIVERT_SPARE_CASES)/top/stray.def) > $(DIVERT_SPARE_CASES)/top/stray.log)
	$(call expect_failure,$(call divert_top_spare_check,$(DIVERT_SPARE_CASES)/top/wrong_net.def) > $(DIVERT_SPARE_CASES)/top/wrong_net.log)
	grep -h -A3 --no-group-separator '^FAIL' $(DIVERT_SPARE_CASES)/top/stray.log $(DIVERT_SPARE_CASES)/top/wrong_net.log | cut -c1-160
	grep -q '^FAIL ties' $(DIVERT_SPARE_CASES)/top/stray.log
	grep -q '^    $(DIVERT_TOP_STRAY_CELL) is off the 2.1 rules and not in the patch$$' $(DIVERT_SPARE_CASES)/top/stray.log
	grep -q '^    $(DIVERT_TOP_STRAY_CELL)/$(DIVERT_TOP_STRAY_PIN) is on $(DIVERT_TOP_STRAY_NET), ' $(DIVERT_SPARE_CASES)/top/stray.log
	grep -q '^PASS patch' $(DIVERT_SPARE_CASES)/top/stray.log
	grep -q '^FAIL patch' $(DIVERT_SPARE_CASES)/top/wrong_net.log
	grep -q '^    $(DIVERT_TOP_WRONG_CELL)/$(DIVERT_TOP_WRONG_PIN) is on $(DIVERT_TOP_WRONG_NET), the patch gives ' $(DIVERT_SPARE_CASES)/top/wrong_net.log
	grep -q '^PASS ties' $(DIVERT_SPARE_CASES)/top/wrong_net.log
