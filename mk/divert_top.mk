# release 2.2, the top as a metal-only ECO of the routed 2.1 top
# The mended refusal of the top's ring node is made with the top's 2.1
# spares by the slice's ECO stage (flow/slice/divert_*.tcl and the scripts
# it runs), started from the routed 2.1 top database and checked against its
# digest. divert/spares_top.eco names the spares and nets.
DIVERT_TOP_PATCH = divert/spares_top.eco
DIVERT_TOP_DIRS = RESULTS_DIR=$(DIVERT_TOP) REPORTS_DIR=$(DIVERT_TOP)/reports \
  SDC_FILE=constraints/cls_top_divert.func.sdc TIMING_SETTINGS_TCL=$(GRADE_TIMING_SETTINGS_TCL)
DIVERT_TOP_LEFS = $(TECH_LEF) $(SC_LEF) $(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(DIVERT_SLICE)/cls_slice.lef
DIVERT_TOP_SLICE_VIEWS = $(DIVERT_SLICE)/cls_slice.lef $(DIVERT_SLICE)/cls_slice_SS.lib $(DIVERT_SLICE)/cls_slice_FF.lib

# The top is timed on the 2.2 slice's views, as sign-off times it.
DIVERT_TOP_ENV = $(TOP_DIRS) $(DIVERT_TOP_DIRS) \
  LIB_FILES="$(LVT_LIBS) $(SLVT_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(DIVERT_SLICE)/cls_slice_SS.lib" \
  FAST_LIB_FILES="$(call corner_libs,FF) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(DIVERT_SLICE)/cls_slice_FF.lib" \
  ADDITIONAL_LEFS="$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(DIVERT_SLICE)/cls_slice.lef" \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7
DIVERT_TOP_SETTINGS = $(DIVERT_TOP_ENV) $(PLATFORM_DIR)
DIVERT_TOP_INPUTS = flow/libraries.tcl flow/slice/divert_timing.tcl constraints/cls_top_divert.func.sdc tools/tools.mk \
  $(GRADE_TOOL_HOOKS) $(DIVERT_TOP_SLICE_VIEWS)

ifneq ($(abspath $(SLICE)),$(abspath $(DIVERT_SLICE)))

# top synthesis of the 2.2 sources with the slice a black box, the reference
# for equivalence
$(DIVERT_TOP)/synth.stamp: $(DIVERT_SRC)/patched $(DIVERT_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/cls_top_divert.func.sdc FORCE
	$(call stamp,$(TOP_SETTINGS) $(DIVERT_TOP_DIRS))
$(DIVERT_TOP)/1_synth.v: $(DIVERT_TOP)/synth.stamp
	@mkdir -p $(DIVERT_TOP)/reports $(DIVERT_TOP)/logs
	@echo "$(notdir $@)"; $(call timed,$(TOP_ENV) $(DIVERT_TOP_DIRS) SYNTH_BLACKBOXES=cls_slice RTL_FILES="$(DIVERT_RTL_FILES)" \
	  $(call synthesize,$(DIVERT_TOP)/logs/1_synth.log))

.PHONY: divert-top-start
divert-top: $(DIVERT_TOP)/1_synth.v $(DIVERT_TOP)/6_final.gds $(DIVERT_TOP)/6_final.spef $(DIVERT_TOP)/scan_chains.txt

# the start: the routed 2.1 top, as recorded
divert-top-start:
	cd $(BUILD) && python3 $(CURDIR)/scripts/layout_digests.py --check $(CURDIR)/$(DIGESTS) \
	  cls_top_spare/6_final.odb cls_top_spare/6_final.def

# connectivity
$(DIVERT_TOP)/connect.stamp: $(SPARE_TOP)/6_final.odb $(DIVERT_TOP_PATCH) flow/slice/divert_connect.tcl $(DIVERT_TOP_INPUTS) FORCE
	$(call stamp,$(DIVERT_TOP_SETTINGS))
$(DIVERT_TOP)/eco_connect.def: $(DIVERT_TOP)/connect.stamp
	@$(MAKE) --no-print-directory divert-top-start
	@mkdir -p $(DIVERT_TOP)/reports $(DIVERT_TOP)/logs
	@echo "$(notdir $@)"; $(call timed,$(DIVERT_TOP_ENV) ECO_START_DB=$(SPARE_TOP)/6_final.odb ECO_PATCH=$(DIVERT_TOP_PATCH) \
	  $(call layout,flow/slice/divert_connect.tcl,$(DIVERT_TOP)/logs/6_1_connect.log))
	grep -E '^(patch|join|cut|divert|FAIL)' $(DIVERT_TOP)/logs/6_1_connect.log
$(DIVERT_TOP)/eco_joins.txt $(DIVERT_TOP)/eco_prune.txt $(DIVERT_TOP)/eco_pin_order.txt $(DIVERT_TOP)/eco_removed.txt: \
  $(DIVERT_TOP)/eco_connect.def

# wiring: stubs pruned, branches routed on M2 and M3, spliced into the held
# wiring
$(DIVERT_TOP)/eco_held.def: $(DIVERT_TOP)/eco_connect.def scripts/eco_wires.py
	@echo "$(notdir $@)"; python3 scripts/eco_wires.py prune --def $< --lef $(DIVERT_TOP_LEFS) --nets $(DIVERT_TOP)/eco_prune.txt \
	  --out $@ > $(DIVERT_TOP)/logs/6_2_prune.log 2>&1 || { tail -20 $(DIVERT_TOP)/logs/6_2_prune.log; exit 1; }
	grep -E 'FAIL|layers' $(DIVERT_TOP)/logs/6_2_prune.log | head -40

$(DIVERT_TOP)/route.stamp: $(DIVERT_TOP)/eco_held.def $(DIVERT_TOP)/eco_joins.txt flow/slice/divert_route.tcl scripts/eco_joins.py \
  scripts/eco_markers.py scripts/eco_wires.py FORCE
	$(call stamp,$(DIVERT_TOP_SETTINGS) $(DIVERT_ROUTE_ATTEMPTS))
$(DIVERT_TOP)/eco_branches.def: $(DIVERT_TOP)/route.stamp
	@echo "$(notdir $@)"; $(call divert_route,$(DIVERT_TOP),$(DIVERT_TOP_ENV),$(DIVERT_TOP_LEFS))

$(DIVERT_TOP)/eco_routed.def: $(DIVERT_TOP)/eco_branches.def $(DIVERT_TOP)/eco_held.def scripts/eco_wires.py
	cat $(DIVERT_TOP)/eco_prune.txt $(DIVERT_TOP)/eco_removed.txt > $(DIVERT_TOP)/eco_touched.txt
	@echo "$(notdir $@)"; python3 scripts/eco_wires.py splice --def $(DIVERT_TOP)/eco_held.def --routed $< \
	  --route $(DIVERT_TOP)/eco_route.txt --before $(SPARE_TOP)/6_final.def --nets $(DIVERT_TOP)/eco_touched.txt \
	  --lef $(DIVERT_TOP_LEFS) --out $@ \
	  > $(DIVERT_TOP)/logs/6_5_splice.log 2>&1 || { tail -20 $(DIVERT_TOP)/logs/6_5_splice.log; exit 1; }
	cat $(DIVERT_TOP)/logs/6_5_splice.log

# database, netlist, parasitics and timing of the 2.2 top
$(DIVERT_TOP)/finish.stamp: $(DIVERT_TOP)/eco_routed.def flow/slice/divert_finish.tcl scripts/def_pin_order.py $(DIVERT_TOP_INPUTS) FORCE
	$(call stamp,$(DIVERT_TOP_SETTINGS))
$(DIVERT_TOP)/6_final.odb: $(DIVERT_TOP)/finish.stamp
	python3 scripts/def_pin_order.py $(DIVERT_TOP)/eco_pin_order.txt $(DIVERT_TOP)/eco_routed.def $(DIVERT_TOP)/eco_ordered.def
	@echo "$(notdir $@)"; $(call timed,$(DIVERT_TOP_ENV) ECO_ROUTED_DEF=$(DIVERT_TOP)/eco_ordered.def ECO_LEFS="$(DIVERT_TOP_LEFS)" \
	  $(call layout,flow/slice/divert_finish.tcl,$(DIVERT_TOP)/logs/6_6_finish.log))
	grep -E '^(divert|finish|FAIL)' $(DIVERT_TOP)/logs/6_6_finish.log
$(DIVERT_TOP)/6_final.def $(DIVERT_TOP)/6_final.v $(DIVERT_TOP)/6_final.spef: $(DIVERT_TOP)/6_final.odb

# the four slices come from the 2.2 slice's own GDS
$(DIVERT_TOP)/6_final.gds: $(DIVERT_TOP)/6_final.odb $(DIVERT_SLICE)/6_final.gds $(DIVERT_SLICE)/cls_slice.lef
	@echo "$(notdir $@)"; $(call timed,$(call stream,$(DIVERT_TOP)/6_final.def,$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(DIVERT_SLICE)/cls_slice.lef,$@,$(DIVERT_TOP)/logs/6_final_gds.log,$(DIVERT_SLICE)/6_final.gds))

# The spares are on no chain, so the chains are those of 2.1.
$(DIVERT_TOP)/scan_chains.txt: $(SPARE_TOP)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

endif
