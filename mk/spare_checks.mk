# spare cells of release 2.1 against their plan, on one stage of each level
SPARE_CHECK_STAGE ?= 6_final

# Global placement comes before the scan stitch and legalization, so no
# chain file is read there, and a cell that it leaves over a macro or halo
# is measured from the nearest free point.
spare_stage_options = $(if $(filter 3_1_place,$(SPARE_CHECK_STAGE)),--global,--chains $(1)/scan_chains.txt)

# $(1) DEF, $(2) level folder, $(3) LEFs, $(4) radius in um
spare_check = python3 scripts/check_spares.py --def $(1) --map $(2)/spare_map.txt --radius $(4) \
  --lef $(3) $(call spare_stage_options,$(2))

SPARE_SLICE_LEFS = $(SC_LEF) $(SLICE_MACROS:%=$(LEF_DIR)/%.lef)
SPARE_TOP_LEFS = $(SC_LEF) $(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(SLICE)/cls_slice.lef

# a layout with one group taken out, and one with a spare output on a net
# of the logic
SPARE_CASES = $(BUILD)/cases/spares
SPARE_CASE_GROUP = spare_g09
SPARE_CASE_CELL = spare_g00_inv_0
SPARE_CASE_PIN = Y

.PHONY: spare-check-slice spare-check-top spare-cases
cases: spare-cases

# from any other level, on the levels of release 2.1
ifneq ($(abspath $(SLICE)),$(abspath $(SPARE_SLICE)))

spare-check-slice spare-check-top spare-cases:
	@$(MAKE) --no-print-directory $(SPARE_LEVELS) $@

else

spare-check-slice:
	$(call missing,$(SLICE)/$(SPARE_CHECK_STAGE).def $(SLICE)/spare_map.txt)
	$(call spare_check,$(SLICE)/$(SPARE_CHECK_STAGE).def,$(SLICE),$(SPARE_SLICE_LEFS),$(SPARE_RADIUS_SLICE))

spare-check-top:
	$(call missing,$(TOP)/$(SPARE_CHECK_STAGE).def $(TOP)/spare_map.txt $(SLICE)/cls_slice.lef)
	$(call spare_check,$(TOP)/$(SPARE_CHECK_STAGE).def,$(TOP),$(SPARE_TOP_LEFS),$(SPARE_RADIUS_TOP))

# The counts in the COMPONENTS and NETS lines follow what is taken out,
# since the check refuses a DEF whose counts are wrong.
spare-cases: spare-check-slice
	mkdir -p $(SPARE_CASES)
	awk -v prefix=$(SPARE_CASE_GROUP)_ ' \
	  /^(COMPONENTS|NETS) [0-9]+ ;/ { section = $$1 } \
	  /^END (COMPONENTS|NETS)/ { section = "" } \
	  section != "" && $$1 == "-" { drop = index($$2, prefix) == 1; removed[section] += drop } \
	  drop { if ($$NF == ";") drop = 0; next } \
	  { gsub("\\( " prefix "[^ ]+ [^ ]+ \\) ?", ""); line[++count] = $$0 } \
	  END { for (i = 1; i <= count; i++) { \
	    if (line[i] ~ /^(COMPONENTS|NETS) [0-9]+ ;/) { split(line[i], field, " "); line[i] = field[1] " " field[2] - removed[field[1]] " ;" } \
	    print line[i] } }' \
	  $(SLICE)/$(SPARE_CHECK_STAGE).def > $(SPARE_CASES)/no_group.def
	if grep -q ' $(SPARE_CASE_GROUP)_' $(SPARE_CASES)/no_group.def; then echo "the case left $(SPARE_CASE_GROUP) in the layout"; exit 1; fi
	awk -v pin="( $(SPARE_CASE_CELL) $(SPARE_CASE_PIN) )" ' \
	  /^NETS [0-9]+ ;/ { nets = 1 } \
	  nets && !done && $$1 == "-" && $$2 !~ /^spare_/ && $$3 == "(" && $$4 != "PIN" { sub(/ \( /, " " pin " ( "); done = 1 } \
	  { print }' $(SLICE)/$(SPARE_CHECK_STAGE).def > $(SPARE_CASES)/output_used.def
	if cmp -s $(SLICE)/$(SPARE_CHECK_STAGE).def $(SPARE_CASES)/output_used.def; then echo "the case left the nets unchanged"; exit 1; fi
	$(call expect_failure,$(call spare_check,$(SPARE_CASES)/no_group.def,$(SLICE),$(SPARE_SLICE_LEFS),$(SPARE_RADIUS_SLICE)) \
	  > $(SPARE_CASES)/no_group.log)
	$(call expect_failure,$(call spare_check,$(SPARE_CASES)/output_used.def,$(SLICE),$(SPARE_SLICE_LEFS),$(SPARE_RADIUS_SLICE)) \
	  > $(SPARE_CASES)/output_used.log)
	grep -h -A1 --no-group-separator '^FAIL' $(SPARE_CASES)/no_group.log $(SPARE_CASES)/output_used.log | cut -c1-160
	grep -q '^FAIL groups' $(SPARE_CASES)/no_group.log
	grep -q '^    $(SPARE_CASE_GROUP) is in the map and not in the layout' $(SPARE_CASES)/no_group.log
	grep -q '^FAIL ties' $(SPARE_CASES)/output_used.log
	grep -q '^    $(SPARE_CASE_CELL)/$(SPARE_CASE_PIN) drives net ' $(SPARE_CASES)/output_used.log

endif
