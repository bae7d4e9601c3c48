# release 2.2, the divert bit as a metal-only ECO on the 2.1 base
# The slice starts from the routed 2.1 slice database, checked against its
# digest, and changes only wiring: divert/spares.eco names the spares and
# nets, and the ECO stage routes only the new branches while every other wire
# stays as 2.1 drew it. The top takes the same stage (mk/divert_top.mk), and
# its GDS takes the 2.2 slice in its four places.
DIVERT_SLICE = $(BUILD)/cls_slice_divert
DIVERT_TOP = $(BUILD)/cls_top_divert
DIVERT_PATCH = divert/spares.eco
DIVERT_SLICE_DIRS = RESULTS_DIR=$(DIVERT_SLICE) REPORTS_DIR=$(DIVERT_SLICE)/reports \
  SDC_FILE=constraints/cls_slice_divert.func.sdc TIMING_SETTINGS_TCL=$(GRADE_TIMING_SETTINGS_TCL)
DIVERT_LEFS = $(TECH_LEF) $(SC_LEF) $(SLICE_MACROS:%=$(LEF_DIR)/%.lef)
DIVERT_SLICE_VIEWS = $(DIVERT_SLICE)/cls_slice.lef $(DIVERT_SLICE)/cls_slice_SS.lib $(DIVERT_SLICE)/cls_slice_TT.lib \
  $(DIVERT_SLICE)/cls_slice_FF.lib
DIVERT_INPUTS = flow/libraries.tcl flow/slice/divert_timing.tcl constraints/cls_slice_divert.func.sdc tools/tools.mk $(GRADE_TOOL_HOOKS)

# 2.2 levels for the checks and the hand-off, which make runs again with
# SLICE and TOP set to them
DIVERT_LEVELS = SLICE=$(DIVERT_SLICE) TOP=$(DIVERT_TOP) RTL_FILES="$(DIVERT_RTL_FILES)" \
  SLICE_CONSTRAINTS=cls_slice_divert TOP_CONSTRAINTS=cls_top_divert SLICE_CONFIG=cls_slice_divert TOP_CONFIG=cls_top_divert \
  SIMULATION=$(BUILD)/simulation_divert SIMULATION_PKG=$(DIVERT_SRC)/rtl/cls_pkg.sv \
  SIMULATION_MODEL=$(DIVERT_SRC)/model/cls_model_pkg.sv SIMULATION_TB=$(DIVERT_SRC)/tb/cls_tb.sv \
  IR_REPORTS="$(SIGNOFF_DIR)/cls_slice_divert/report.json $(SIGNOFF_DIR)/cls_top_divert/report.json" \
  SLEW_PARASITICS_SLICE=$(SIGNOFF_DIR)/cls_slice_divert/parasitics SLEW_PARASITICS_TOP=$(SIGNOFF_DIR)/cls_top_divert/parasitics \
  TIMING_SETTINGS_TCL=$(GRADE_TIMING_SETTINGS_TCL) TOOL_HOOKS="$(GRADE_TOOL_HOOKS)" \
  CHECKS_DIR=$(BUILD)/checks_divert CORE_PERIOD_NS=0.740 HANDOFF=$(BUILD)/handoff_divert

ifneq ($(abspath $(SLICE)),$(abspath $(DIVERT_SLICE)))

.PHONY: divert divert-slice divert-top divert-start
divert: divert-slice divert-top
divert-slice: $(DIVERT_SLICE)/1_synth.v $(DIVERT_SLICE)/6_final.gds $(DIVERT_SLICE_VIEWS) $(DIVERT_SLICE)/scan_chains.txt

# slice synthesis of the 2.2 sources, the reference for equivalence
$(DIVERT_SLICE)/synth.stamp: $(DIVERT_SRC)/patched $(DIVERT_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/cls_slice_divert.func.sdc FORCE
	$(call stamp,$(SLICE_SETTINGS) $(DIVERT_SLICE_DIRS))
$(DIVERT_SLICE)/1_synth.v: $(DIVERT_SLICE)/synth.stamp
	@mkdir -p $(DIVERT_SLICE)/reports $(DIVERT_SLICE)/logs
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_SYNTH) $(DIVERT_SLICE_DIRS) SYNTH_BLACKBOXES="" RTL_FILES="$(DIVERT_RTL_FILES)" \
	  $(call synthesize,$(DIVERT_SLICE)/logs/1_synth.log))

# the start: the routed 2.1 slice, as recorded
divert-start:
	cd $(BUILD) && python3 $(CURDIR)/scripts/layout_digests.py --check $(CURDIR)/$(DIGESTS) \
	  cls_slice_spare/6_final.odb cls_slice_spare/6_final.def

# connectivity: spare pins off their tie cells onto logic nets, cut sinks onto
# the spares' outputs; the wiring is still 2.1's
$(DIVERT_SLICE)/connect.stamp: $(SPARE_SLICE)/6_final.odb $(DIVERT_PATCH) flow/slice/divert_connect.tcl $(DIVERT_INPUTS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_CORNERS) $(DIVERT_SLICE_DIRS))
$(DIVERT_SLICE)/eco_connect.def: $(DIVERT_SLICE)/connect.stamp
	@$(MAKE) --no-print-directory divert-start
	@mkdir -p $(DIVERT_SLICE)/reports $(DIVERT_SLICE)/logs
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_CORNERS) $(DIVERT_SLICE_DIRS) ECO_START_DB=$(SPARE_SLICE)/6_final.odb \
	  ECO_PATCH=$(DIVERT_PATCH) $(call layout,flow/slice/divert_connect.tcl,$(DIVERT_SLICE)/logs/6_1_connect.log))
	grep -E '^(patch|join|cut|divert|FAIL)' $(DIVERT_SLICE)/logs/6_1_connect.log
$(DIVERT_SLICE)/eco_joins.txt $(DIVERT_SLICE)/eco_prune.txt $(DIVERT_SLICE)/eco_pin_order.txt $(DIVERT_SLICE)/eco_removed.txt: \
  $(DIVERT_SLICE)/eco_connect.def

# the stubs that served only a moved pin go
$(DIVERT_SLICE)/eco_held.def: $(DIVERT_SLICE)/eco_connect.def scripts/eco_wires.py
	@echo "$(notdir $@)"; python3 scripts/eco_wires.py prune --def $< --lef $(DIVERT_LEFS) --nets $(DIVERT_SLICE)/eco_prune.txt \
	  --out $@ > $(DIVERT_SLICE)/logs/6_2_prune.log 2>&1 || { tail -20 $(DIVERT_SLICE)/logs/6_2_prune.log; exit 1; }
	grep -E 'FAIL|layers' $(DIVERT_SLICE)/logs/6_2_prune.log | head -40

# The branches are routed on M2 and M3 in a scratch DEF in which every held
# wire is special wiring. Where the router finds no access to a join pin
# among the held wiring, the net joins at its next kept pin and the routing
# runs again.
DIVERT_ROUTE_ATTEMPTS = 6
# $(1) level folder, $(2) settings of the router's session, $(3) LEFs
divert_route = rm -f $(1)/eco_avoid.txt; \
  for attempt in $$(seq $(DIVERT_ROUTE_ATTEMPTS)); do \
    python3 scripts/eco_joins.py $(1)/eco_joins.txt $(1)/eco_avoid.txt $(1)/eco_route.txt || exit 1; \
    python3 scripts/eco_wires.py scratch --def $(1)/eco_held.def --lef $(3) --route $(1)/eco_route.txt \
      --out $(1)/eco_scratch.def > $(1)/logs/6_3_scratch.log 2>&1 || { tail -20 $(1)/logs/6_3_scratch.log; exit 1; }; \
    log=$(1)/logs/6_4_route_$$attempt.log; \
    if $(2) ECO_SCRATCH_DEF=$(1)/eco_scratch.def ECO_ROUTE=$(1)/eco_route.txt \
      ECO_LEFS="$(3)" $(ROUTER) -threads $(NUM_THREADS) -no_splash -exit flow/slice/divert_route.tcl > $$log 2>&1; then \
      grep -E '^(route|FAIL)' $$log; \
      if python3 scripts/eco_markers.py --def $(1)/eco_branches.def --route $(1)/eco_route.txt \
        --held $(1)/eco_held.def --joins $(1)/eco_joins.txt \
        --report $(1)/reports/eco_route_drc.rpt > $(1)/reports/eco_markers.txt; then \
        cat $(1)/reports/eco_markers.txt; exit 0; fi; \
      cat $(1)/reports/eco_markers.txt; \
      blocked=$$(awk '/^AVOID/ { print $$2 }' $(1)/reports/eco_markers.txt); \
    else \
      blocked=$$(grep -oE 'No access point for [^ ]+' $$log | awk '{ print $$5 }' | sort -u); \
    fi; \
    test -n "$$blocked" || { tail -20 $$log; exit 1; }; \
    echo "attempt $$attempt: joins elsewhere than $$blocked"; echo "$$blocked" >> $(1)/eco_avoid.txt; \
  done; echo "FAIL no routing after $(DIVERT_ROUTE_ATTEMPTS) attempts"; exit 1
$(DIVERT_SLICE)/route.stamp: $(DIVERT_SLICE)/eco_held.def $(DIVERT_SLICE)/eco_joins.txt flow/slice/divert_route.tcl scripts/eco_joins.py \
  scripts/eco_wires.py FORCE
	$(call stamp,$(SLICE_SETTINGS) $(DIVERT_ROUTE_ATTEMPTS))
$(DIVERT_SLICE)/eco_branches.def: $(DIVERT_SLICE)/route.stamp
	@echo "$(notdir $@)"; $(call divert_route,$(DIVERT_SLICE),$(SLICE_ENV) $(DIVERT_SLICE_DIRS),$(DIVERT_LEFS))

# the branches spliced into the held wiring; the nets that went whole count
# as touched
$(DIVERT_SLICE)/eco_routed.def: $(DIVERT_SLICE)/eco_branches.def $(DIVERT_SLICE)/eco_held.def scripts/eco_wires.py
	cat $(DIVERT_SLICE)/eco_prune.txt $(DIVERT_SLICE)/eco_removed.txt > $(DIVERT_SLICE)/eco_touched.txt
	@echo "$(notdir $@)"; python3 scripts/eco_wires.py splice --def $(DIVERT_SLICE)/eco_held.def --routed $< \
	  --route $(DIVERT_SLICE)/eco_route.txt --before $(SPARE_SLICE)/6_final.def --nets $(DIVERT_SLICE)/eco_touched.txt \
	  --lef $(DIVERT_LEFS) --out $@ \
	  > $(DIVERT_SLICE)/logs/6_5_splice.log 2>&1 || { tail -20 $(DIVERT_SLICE)/logs/6_5_splice.log; exit 1; }
	cat $(DIVERT_SLICE)/logs/6_5_splice.log

# database, netlist, parasitics and timing of the 2.2 slice
$(DIVERT_SLICE)/finish.stamp: $(DIVERT_SLICE)/eco_routed.def flow/slice/divert_finish.tcl scripts/def_pin_order.py $(DIVERT_INPUTS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_CORNERS) $(DIVERT_SLICE_DIRS))
$(DIVERT_SLICE)/6_final.odb: $(DIVERT_SLICE)/finish.stamp
	python3 scripts/def_pin_order.py $(DIVERT_SLICE)/eco_pin_order.txt $(DIVERT_SLICE)/eco_routed.def $(DIVERT_SLICE)/eco_ordered.def
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_CORNERS) $(DIVERT_SLICE_DIRS) ECO_ROUTED_DEF=$(DIVERT_SLICE)/eco_ordered.def \
	  ECO_LEFS="$(DIVERT_LEFS)" $(call layout,flow/slice/divert_finish.tcl,$(DIVERT_SLICE)/logs/6_6_finish.log))
	grep -E '^(divert|finish|FAIL)' $(DIVERT_SLICE)/logs/6_6_finish.log
$(DIVERT_SLICE)/6_final.def $(DIVERT_SLICE)/6_final.v $(DIVERT_SLICE)/6_final.spef: $(DIVERT_SLICE)/6_final.odb
$(DIVERT_SLICE)/6_final.gds: $(DIVERT_SLICE)/6_final.odb
	@echo "$(notdir $@)"; $(call timed,$(call stream,$(DIVERT_SLICE)/6_final.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(DIVERT_SLICE)/logs/6_final_gds.log))

# The spares are on no chain, so the chains are those of 2.1.
$(DIVERT_SLICE)/scan_chains.txt: $(SPARE_SLICE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# slice abstract and timing views, one corner per session
$(DIVERT_SLICE)/abstract.stamp: $(DIVERT_SLICE)/6_final.odb flow/slice/abstract.tcl $(DIVERT_INPUTS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(DIVERT_SLICE_DIRS) 6_final)
$(DIVERT_SLICE)/cls_slice_%.lib: $(DIVERT_SLICE)/abstract.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(DIVERT_SLICE_DIRS) ABSTRACT_SOURCE=6_final CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*) $(SLICE_MACROS:%=$(LIB_DIR)/%.lib)" \
	  $(call layout,flow/slice/abstract.tcl,$(DIVERT_SLICE)/logs/abstract_$*.log))
$(DIVERT_SLICE)/cls_slice.lef: $(DIVERT_SLICE)/cls_slice_SS.lib

divert-%: $(DIVERT_SRC)/patched FORCE
	@$(MAKE) --no-print-directory $(DIVERT_LEVELS) $*

.PHONY: checks-divert
checks-divert: divert-checks

else

# the checks of 2.1 on the 2.2 layouts, with the spare check of both levels
# against the patch, the mask list and the digests
CHECKS += spares-divert-slice spares-divert-top mask-list-slice mask-list-die digests-divert
$(eval $(call counted_check,spares-divert-slice,,divert-spare-check))
$(eval $(call counted_check,spares-divert-top,,divert-spare-check-top))
$(eval $(call counted_check,mask-list-slice,,mask-list-slice))
$(eval $(call counted_check,mask-list-die,,mask-list-die))
$(eval $(call counted_check,digests-divert,,check-digests-2.2))

endif

# CI: the sign-off of the 2.2 sources on both levels with coverage and
# mutants, and the early sign-off of each level's synthesized netlist. Both
# levels are ECOs on the routed 2.1 levels, which CI does not build, so CI
# places neither; make signoff builds them.
CI_CHECKS += signoff-slice-divert signoff-top-divert early-slice-divert early-top-divert
$(eval $(call counted_check,signoff-slice-divert,,ci-signoff-slice-divert))
$(eval $(call counted_check,signoff-top-divert,,ci-signoff-top-divert))
$(eval $(call counted_check,early-slice-divert,,ci-early-slice-divert))
$(eval $(call counted_check,early-top-divert,,ci-early-top-divert))

# The design files name the patched copy under build/, which is made there
# whatever build folder CI uses.
.PHONY: ci-signoff-slice-divert ci-signoff-top-divert ci-early-slice-divert ci-early-top-divert
ci-signoff-slice-divert ci-signoff-top-divert: ci-signoff-%-divert:
	$(MAKE) --no-print-directory divert-src BUILD=build
	signoff run signoff/cls_$*_divert.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_$*_divert -j $(NUM_THREADS)

ci-early-slice-divert ci-early-top-divert: ci-early-%-divert:
	$(MAKE) --no-print-directory divert-src BUILD=build
	$(MAKE) --no-print-directory $(BUILD)/cls_$*_divert/1_synth.v
	signoff run signoff/cls_$*_divert.toml --early $(BUILD)/cls_$*_divert/1_synth.v --out $(SIGNOFF_DIR)/ci_$*_divert_early -j $(NUM_THREADS)

# the ECO stage's own checks on bad inputs: a router marker on a branch, a
# join with no candidate left, a port list that differs from the DEF's, and
# a pruned net left in two parts that is not listed open
DIVERT_ECO_CASES = $(BUILD)/cases/divert_eco
.PHONY: divert-eco-cases
cases: divert-eco-cases
divert-eco-cases:
	$(call missing,$(DIVERT_SLICE)/eco_branches.def $(DIVERT_SLICE)/eco_held.def $(DIVERT_SLICE)/eco_route.txt \
	  $(DIVERT_SLICE)/eco_joins.txt $(DIVERT_SLICE)/eco_pin_order.txt $(DIVERT_SLICE)/eco_connect.def)
	rm -rf $(DIVERT_ECO_CASES)
	mkdir -p $(DIVERT_ECO_CASES)
	python3 -c 'import re, sys; \
	  net = "divert_overflow"; text = open("$(DIVERT_SLICE)/eco_branches.def").read(); \
	  block = re.search(r"\n\s*- " + net + r" .*?;", text, re.S).group(0); \
	  point = re.search(r"\( (\d+) (\d+) \)", block.split("ROUTED")[1]); \
	  layer = block.split("ROUTED")[1].split()[0]; x, y = int(point.group(1)) / 1000, int(point.group(2)) / 1000; \
	  print("violation type: Short\n\tsrcs: net:" + net + " net:_00001_\n\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" % (x, y, x + 0.01, y + 0.01, layer))' \
	  > $(DIVERT_ECO_CASES)/markers.rpt
	$(call expect_failure,python3 scripts/eco_markers.py --def $(DIVERT_SLICE)/eco_branches.def --route $(DIVERT_SLICE)/eco_route.txt \
	  --held $(DIVERT_SLICE)/eco_held.def --joins $(DIVERT_SLICE)/eco_joins.txt --report $(DIVERT_ECO_CASES)/markers.rpt \
	  > $(DIVERT_ECO_CASES)/markers.log)
	grep -q '^FAIL Short on' $(DIVERT_ECO_CASES)/markers.log
	awk '$$0 ~ / -- / { for (i = 1; i <= NF; i++) if (found) print $$i; else if ($$i == "--") found = 1; exit }' \
	  $(DIVERT_SLICE)/eco_joins.txt > $(DIVERT_ECO_CASES)/avoid.txt
	$(call expect_failure,python3 scripts/eco_joins.py $(DIVERT_SLICE)/eco_joins.txt $(DIVERT_ECO_CASES)/avoid.txt \
	  $(DIVERT_ECO_CASES)/route.txt > $(DIVERT_ECO_CASES)/joins.log 2>&1)
	grep -q 'FAIL .*no candidate join pin is left' $(DIVERT_ECO_CASES)/joins.log
	sed '$$d' $(DIVERT_SLICE)/eco_pin_order.txt > $(DIVERT_ECO_CASES)/pin_order.txt
	$(call expect_failure,python3 scripts/def_pin_order.py $(DIVERT_ECO_CASES)/pin_order.txt $(DIVERT_SLICE)/eco_held.def \
	  $(DIVERT_ECO_CASES)/ordered.def > $(DIVERT_ECO_CASES)/pin_order.log 2>&1)
	grep -q 'FAIL the ports of' $(DIVERT_ECO_CASES)/pin_order.log
	echo _05803_ > $(DIVERT_ECO_CASES)/prune.txt
	$(call expect_failure,python3 scripts/eco_wires.py prune --def $(DIVERT_SLICE)/eco_connect.def --lef $(DIVERT_LEFS) \
	  --nets $(DIVERT_ECO_CASES)/prune.txt --out $(DIVERT_ECO_CASES)/pruned.def > $(DIVERT_ECO_CASES)/prune.log 2>&1)
	grep -h '^FAIL' $(DIVERT_ECO_CASES)/*.log | cut -c1-160

ifneq ($(abspath $(SLICE)),$(abspath $(DIVERT_SLICE)))
# picture of the 2.2 slice with the spares that the ECO uses in red; the file
# in doc/images is generated by this target alone
.PHONY: image-slice-divert
image-slice-divert: doc/images/cls_slice_divert.png
$(DIVERT_SLICE)/image.stamp: $(DIVERT_SLICE)/6_final.odb $(DIVERT_PATCH) flow/image.py FORCE
	$(call stamp,$(SLICE_SETTINGS))
doc/images/cls_slice_divert.png: $(DIVERT_SLICE)/image.stamp
	awk '$$1 == "spare" { print $$2 }' $(DIVERT_PATCH) > $(DIVERT_SLICE)/spares_used.txt
	$(call picture,$(DIVERT_SLICE)/6_final.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(DIVERT_SLICE)/logs/image.log,$(DIVERT_SLICE)/spares_used.txt)
endif
