# release 3.0 with the refusal from the fall of the core reset
# The released 3.0 layouts, built from the RTL without refuse/rtl.patch
# (T6_BASE_SRC), are the start. An ECO stage on each routed level adds the
# gates of its patch (t6/refuse_slice.eco, t6/refuse_top.eco) beside the ring
# node, legalises only them and routes only the nets it touches, so that
# every other cell and wire stays as 3.0 drew it. The sources of 3.0 in
# T6_SRC carry the patch and are the reference for equivalence.
T6R_SLICE_VIEWS = $(T6R_SLICE)/cls_slice.lef $(T6R_SLICE)/cls_slice_SS.lib $(T6R_SLICE)/cls_slice_TT.lib \
  $(T6R_SLICE)/cls_slice_FF.lib
T6R_INPUTS = flow/t6/refuse_eco.tcl flow/libraries.tcl tools/tools.mk $(GRADE_TIMING_SETTINGS_TCL)

.PHONY: t6-refuse t6-refuse-slice t6-refuse-top
t6-refuse: t6-refuse-slice t6-refuse-top
t6-refuse-slice: $(T6R_SLICE)/1_synth.v $(T6R_SLICE)/6_final.gds $(T6R_SLICE_VIEWS) $(T6R_SLICE)/scan_chains.txt
t6-refuse-top: $(T6R_TOP)/1_synth.v $(T6R_TOP)/6_final.gds $(T6R_TOP)/scan_chains.txt

# the slice's and the top's settings of 3.0, in folders of their own
T6R_SLICE_ENV = $(SLICE_ENV) RESULTS_DIR=$(T6R_SLICE) REPORTS_DIR=$(T6R_SLICE)/reports \
  SDC_FILE=constraints/cls_slice_t6.func.sdc TIMING_SETTINGS_TCL=$(GRADE_TIMING_SETTINGS_TCL)
T6R_TOP_ENV = $(TOP_DIRS) RESULTS_DIR=$(T6R_TOP) REPORTS_DIR=$(T6R_TOP)/reports \
  SDC_FILE=constraints/cls_top_t6.func.sdc TIMING_SETTINGS_TCL=$(GRADE_TIMING_SETTINGS_TCL) \
  LIB_FILES="$(LVT_LIBS) $(SLVT_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(T6R_SLICE)/cls_slice_SS.lib" \
  ADDITIONAL_LEFS="$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(T6R_SLICE)/cls_slice.lef" \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7
T6R_TOP_CORNERS = FAST_LIB_FILES="$(call corner_libs,FF) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(T6R_SLICE)/cls_slice_FF.lib"

# syntheses of the mended sources, the references for equivalence
$(T6R_SLICE)/synth.stamp: $(T6_SRC)/patched $(T6_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/cls_slice_t6.func.sdc FORCE
	$(call stamp,$(SLICE_SETTINGS) $(T6R_SLICE_ENV))
$(T6R_SLICE)/1_synth.v: $(T6R_SLICE)/synth.stamp
	@mkdir -p $(T6R_SLICE)/reports $(T6R_SLICE)/logs
	@echo "$(notdir $@)"; $(call timed,$(T6R_SLICE_ENV) $(SLICE_SYNTH) SYNTH_BLACKBOXES="" RTL_FILES="$(T6_RTL_FILES)" \
	  $(call synthesize,$(T6R_SLICE)/logs/1_synth.log))
$(T6R_TOP)/synth.stamp: $(T6_SRC)/patched $(T6_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/cls_top_t6.func.sdc FORCE
	$(call stamp,$(TOP_SETTINGS) $(T6R_TOP_ENV))
$(T6R_TOP)/1_synth.v: $(T6R_TOP)/synth.stamp
	@mkdir -p $(T6R_TOP)/reports $(T6R_TOP)/logs
	@echo "$(notdir $@)"; $(call timed,$(T6R_TOP_ENV) LIB_FILES="$(LVT_LIBS) $(SLVT_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib)" \
	  SYNTH_BLACKBOXES=cls_slice RTL_FILES="$(T6_RTL_FILES)" $(call synthesize,$(T6R_TOP)/logs/1_synth.log))

# the ECO stage on the routed 3.0 slice, checked against its digest
$(T6R_SLICE)/eco.stamp: $(T6_SLICE)/6_final.odb t6/refuse_slice.eco $(T6R_INPUTS) constraints/cls_slice_t6.func.sdc FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_CORNERS) $(T6R_SLICE_ENV))
$(T6R_SLICE)/6_final.odb: $(T6R_SLICE)/eco.stamp
	cd $(BUILD) && python3 $(CURDIR)/scripts/layout_digests.py --check $(CURDIR)/$(DIGESTS) cls_slice_t6/6_final.def
	@mkdir -p $(T6R_SLICE)/reports $(T6R_SLICE)/logs
	@echo "$(notdir $@)"; $(call timed,$(T6R_SLICE_ENV) $(SLICE_CORNERS) ECO_START_DB=$(T6_SLICE)/6_final.odb \
	  ECO_PATCH=t6/refuse_slice.eco $(call layout,flow/t6/refuse_eco.tcl,$(T6R_SLICE)/logs/6_refuse.log))
	grep -E '^(refuse|cut|FAIL)' $(T6R_SLICE)/logs/6_refuse.log
$(T6R_SLICE)/6_final.def $(T6R_SLICE)/6_final.v $(T6R_SLICE)/6_final.spef: $(T6R_SLICE)/6_final.odb
$(T6R_SLICE)/6_final.gds: $(T6R_SLICE)/6_final.odb
	@echo "$(notdir $@)"; $(call timed,$(call stream,$(T6R_SLICE)/6_final.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(T6R_SLICE)/logs/6_final_gds.log))

# The new gates are on no chain, so the chains are those of 3.0.
$(T6R_SLICE)/scan_chains.txt: $(T6_SLICE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@
$(T6R_TOP)/scan_chains.txt: $(T6_TOP)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# slice abstract and timing views, one corner per session
$(T6R_SLICE)/abstract.stamp: $(T6R_SLICE)/6_final.odb flow/slice/abstract.tcl $(T6R_INPUTS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(T6R_SLICE_ENV) 6_final)
$(T6R_SLICE)/cls_slice_%.lib: $(T6R_SLICE)/abstract.stamp
	@echo "$(notdir $@)"; $(call timed,$(T6R_SLICE_ENV) ABSTRACT_SOURCE=6_final CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*) $(SLICE_MACROS:%=$(LIB_DIR)/%.lib)" \
	  $(call layout,flow/slice/abstract.tcl,$(T6R_SLICE)/logs/abstract_$*.log))
$(T6R_SLICE)/cls_slice.lef: $(T6R_SLICE)/cls_slice_SS.lib

# the ECO stage on the routed 3.0 top, which reads the mended slice's views
$(T6R_TOP)/eco.stamp: $(T6_TOP)/6_final.odb t6/refuse_top.eco $(T6R_SLICE_VIEWS) $(T6R_INPUTS) constraints/cls_top_t6.func.sdc FORCE
	$(call stamp,$(TOP_SETTINGS) $(T6R_TOP_CORNERS) $(T6R_TOP_ENV))
$(T6R_TOP)/6_final.odb: $(T6R_TOP)/eco.stamp
	cd $(BUILD) && python3 $(CURDIR)/scripts/layout_digests.py --check $(CURDIR)/$(DIGESTS) cls_top_t6/6_final.def
	@mkdir -p $(T6R_TOP)/reports $(T6R_TOP)/logs
	@echo "$(notdir $@)"; $(call timed,$(T6R_TOP_ENV) $(T6R_TOP_CORNERS) ECO_START_DB=$(T6_TOP)/6_final.odb \
	  ECO_PATCH=t6/refuse_top.eco $(call layout,flow/t6/refuse_eco.tcl,$(T6R_TOP)/logs/6_refuse.log))
	grep -E '^(refuse|cut|FAIL)' $(T6R_TOP)/logs/6_refuse.log
$(T6R_TOP)/6_final.def $(T6R_TOP)/6_final.v $(T6R_TOP)/6_final.spef: $(T6R_TOP)/6_final.odb
$(T6R_TOP)/6_final.gds: $(T6R_TOP)/6_final.odb $(T6R_SLICE)/6_final.gds $(T6R_SLICE)/cls_slice.lef
	@mkdir -p $(T6R_TOP)/logs
	@echo "$(notdir $@)"; $(call timed,$(call stream,$(T6R_TOP)/6_final.def,$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(T6R_SLICE)/cls_slice.lef,$@,$(T6R_TOP)/logs/6_final_gds.log,$(T6R_SLICE)/6_final.gds))

# the checks, hand-off and pictures of 3.0 run on the mended layouts
T6R_LEVELS = $(T6_LEVELS) SLICE=$(T6R_SLICE) TOP=$(T6R_TOP) RTL_FILES="$(T6_RTL_FILES)"
ifneq ($(abspath $(SLICE)),$(abspath $(T6R_SLICE)))
t6r-%: $(T6_SRC)/patched FORCE
	@$(MAKE) --no-print-directory $(T6R_LEVELS) $*
endif

# CI: the 3.0 test of writes around a core reset on the RTL without the
# refusal patch, where it must fail
CI_CHECKS += refuse-unmended-t6
$(eval $(call counted_check,refuse-unmended-t6,,t6-refuse-unmended))
