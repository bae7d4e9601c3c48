NUM_THREADS ?= 8
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.DEFAULT_GOAL := slice

SHELL = /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:
.PHONY: FORCE

# platform
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
cell_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  OA_$(1)_$(2)_nldm_211120.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))
corner_libs = $(call cell_libs,LVT,$(1)) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib $(call cell_libs,SLVT,$(1))
LVT_LIBS = $(call cell_libs,LVT,SS) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLVT_LIBS = $(call cell_libs,SLVT,SS)
SLICE_MACROS = fakeram_256x64 fakeram_256x128
TOP_MACROS = fakeram7_2048x39

export PLATFORM_DIR NUM_THREADS
export FLOW_DIR = $(CURDIR)/flow
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# sources
RTL_FILES = rtl/cls_pkg.sv $(filter-out rtl/cls_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# constraints of each level, by the stem of their file names; the 1.35 GHz
# grade sets its own (mk/grade.mk)
SLICE_CONSTRAINTS ?= cls_slice
TOP_CONSTRAINTS ?= cls_top
SLICE_SDC = constraints/$(SLICE_CONSTRAINTS).func.sdc
TOP_SDC = constraints/$(TOP_CONSTRAINTS).func.sdc

# floorplan and power grid scripts of each level; the 24-tuple derivative
# sets its own (mk/t6.mk)
SLICE_FLOORPLAN_TCL ?= flow/slice/floorplan.tcl
SLICE_PDN_TCL ?= flow/slice/pdn.tcl
TOP_FLOORPLAN_TCL ?= flow/top/floorplan.tcl
TOP_PDN_TCL ?= flow/top/pdn.tcl
PDN_INPUTS ?=

# the database that global placement starts from: the scan swap's, or in
# release 2.1 the spare stage's (mk/spare.mk)
PLACE_SOURCE ?= 2_3_scan_swap

# content stamps
# A stamp holds the hash of its inputs and settings, and is rewritten only when
# that hash changes, so a stage reruns when the content of what it reads
# changes, never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef
timed = start=$$(date +%s); $(1); echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(@D)/runtimes.txt

# slice
SLICE = $(BUILD)/cls_slice
SLICE_VIEWS = $(SLICE)/cls_slice.lef $(SLICE)/cls_slice_SS.lib $(SLICE)/cls_slice_TT.lib $(SLICE)/cls_slice_FF.lib
SLICE_ENV = DESIGN_NAME=cls_slice RESULTS_DIR=$(SLICE) REPORTS_DIR=$(SLICE)/reports \
  SDC_FILE=$(SLICE_SDC) \
  LIB_FILES="$(LVT_LIBS) $(SLVT_LIBS) $(SLICE_MACROS:%=$(LIB_DIR)/%.lib)" \
  ADDITIONAL_LEFS="$(SLICE_MACROS:%=$(LEF_DIR)/%.lef)" \
  SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5
SLICE_DONT_USE ?= FAx1_ASAP7_75t_*
SLICE_SYNTH = SYNTH_DONT_USE="$(SLICE_DONT_USE)"
SLICE_CORNERS = FAST_LIB_FILES="$(call corner_libs,FF) $(SLICE_MACROS:%=$(LIB_DIR)/%.lib)"
SLICE_SETTINGS = $(SLICE_ENV) $(SLICE_SYNTH) $(PLATFORM_DIR)

.PHONY: abstract-slice synth-slice floorplan-slice pdn-slice scan-swap-slice place-slice scan-stitch-slice detail-place-slice \
  cts-slice global-route-slice route-slice finish-slice image-slice slice
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_1_floorplan.odb
pdn-slice: $(SLICE)/2_2_pdn.odb
scan-swap-slice: $(SLICE)/2_3_scan_swap.odb
place-slice: $(SLICE)/3_1_place.odb
scan-stitch-slice: $(SLICE)/3_2_scan_stitch.odb
detail-place-slice: $(SLICE)/3_3_detail_place.odb
cts-slice: $(SLICE)/4_cts.odb
global-route-slice: $(SLICE)/5_1_grt.odb
route-slice: $(SLICE)/5_2_route.odb
finish-slice: $(SLICE)/6_final.gds
image-slice: doc/images/cls_slice.png
abstract-slice: $(SLICE_VIEWS)
slice: finish-slice abstract-slice

$(SLICE)/synth.stamp: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE)/1_synth.v: $(SLICE)/synth.stamp
	@mkdir -p $(SLICE)/reports $(SLICE)/logs
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_SYNTH) SYNTH_BLACKBOXES="" RTL_FILES="$(RTL_FILES)" $(call synthesize,$(SLICE)/logs/1_synth.log))

$(SLICE)/floorplan.stamp: $(SLICE)/1_synth.v $(SLICE_FLOORPLAN_TCL) flow/libraries.tcl $(SLICE_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE)/2_1_floorplan.odb: $(SLICE)/floorplan.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(call layout,$(SLICE_FLOORPLAN_TCL),$(SLICE)/logs/2_1_floorplan.log))

$(SLICE)/pdn.stamp: $(SLICE)/2_1_floorplan.odb $(SLICE_PDN_TCL) $(PDN_INPUTS) flow/libraries.tcl tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE)/2_2_pdn.odb: $(SLICE)/pdn.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(call layout,$(SLICE_PDN_TCL),$(SLICE)/logs/2_2_pdn.log))

$(SLICE)/scan_swap.stamp: $(SLICE)/2_2_pdn.odb flow/slice/scan_swap.tcl flow/libraries.tcl tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE)/2_3_scan_swap.odb: $(SLICE)/scan_swap.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(call layout,flow/slice/scan_swap.tcl,$(SLICE)/logs/2_3_scan_swap.log))

$(SLICE)/place.stamp: $(SLICE)/$(PLACE_SOURCE).odb flow/slice/place.tcl flow/libraries.tcl $(SLICE_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE)/3_1_place.odb: $(SLICE)/place.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) PLACE_SOURCE=$(PLACE_SOURCE) $(call layout,flow/slice/place.tcl,$(SLICE)/logs/3_1_place.log))

$(SLICE)/scan_stitch.stamp: $(SLICE)/3_1_place.odb flow/slice/scan_stitch.tcl flow/scan_chains.tcl flow/libraries.tcl $(SLICE_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE)/3_2_scan_stitch.odb: $(SLICE)/scan_stitch.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(call layout,flow/slice/scan_stitch.tcl,$(SLICE)/logs/3_2_scan_stitch.log))

$(SLICE)/detail_place.stamp: $(SLICE)/3_2_scan_stitch.odb flow/slice/detail_place.tcl flow/libraries.tcl $(SLICE_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS))
$(SLICE)/3_3_detail_place.odb: $(SLICE)/detail_place.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(call layout,flow/slice/detail_place.tcl,$(SLICE)/logs/3_3_detail_place.log))

$(SLICE)/cts.stamp: $(SLICE)/3_3_detail_place.odb flow/slice/cts.tcl flow/clock_pins.tcl flow/clock_channels.tcl flow/libraries.tcl $(SLICE_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_CORNERS))
$(SLICE)/4_cts.odb: $(SLICE)/cts.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_CORNERS) $(call layout,flow/slice/cts.tcl,$(SLICE)/logs/4_cts.log))

$(SLICE)/grt.stamp: $(SLICE)/4_cts.odb flow/slice/global_route.tcl flow/libraries.tcl $(SLICE_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_CORNERS))
$(SLICE)/5_1_grt.odb: $(SLICE)/grt.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_CORNERS) $(call layout,flow/slice/global_route.tcl,$(SLICE)/logs/5_1_grt.log))

$(SLICE)/route.stamp: $(SLICE)/5_1_grt.odb flow/slice/route.tcl flow/libraries.tcl $(SLICE_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_CORNERS))
$(SLICE)/5_2_route.odb: $(SLICE)/route.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_CORNERS) $(call layout,flow/slice/route.tcl,$(SLICE)/logs/5_2_route.log))

$(SLICE)/finish.stamp: $(SLICE)/5_2_route.odb flow/slice/finish.tcl flow/stream.py flow/libraries.tcl tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_CORNERS))
$(SLICE)/6_final.odb: $(SLICE)/finish.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_CORNERS) $(call layout,flow/slice/finish.tcl,$(SLICE)/logs/6_final.log))
$(SLICE)/6_final.def $(SLICE)/6_final.v: $(SLICE)/6_final.odb
$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	@echo "$(notdir $@)"; $(call timed,$(call stream,$(SLICE)/6_final.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(SLICE)/logs/6_final_gds.log))

# Slice abstract and timing views. Each corner is written in a session of its
# own, since with several corners loaded every view took the slow clock to
# output. The views come from the routed slice unless ABSTRACT_SOURCE names an
# earlier stage, so that the top can start from the placed one.
ABSTRACT_SOURCE ?= 6_final
$(SLICE)/abstract.stamp: $(SLICE)/$(ABSTRACT_SOURCE).odb flow/slice/abstract.tcl flow/libraries.tcl $(SLICE_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(ABSTRACT_SOURCE))
$(SLICE)/cls_slice_%.lib: $(SLICE)/abstract.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*) $(SLICE_MACROS:%=$(LIB_DIR)/%.lib)" \
	  $(call layout,flow/slice/abstract.tcl,$(SLICE)/logs/abstract_$*.log))
$(SLICE)/cls_slice.lef: $(SLICE)/cls_slice_SS.lib

# Clock slew at every pin of the routed slice's clock trees, at each corner
# and in each mode, on sign-off's parasitics of that corner. The limit is the
# SDC's clock-path transition.
SLEW_CORNERS = SS TT FF
SLEW_MODES = func shift
SLEW_PARASITICS_SLICE ?= $(SIGNOFF_DIR)/cls_slice/parasitics
# $(1) settings, $(2) libraries, $(3) SDC, $(4) database, $(5) SPEF, $(6) mode, $(7) corner, $(8) log and report stem
slew_session = $(1) LIB_FILES="$(2)" SDC_FILE=$(3) SLEW_DB=$(4) SLEW_SPEF=$(5) SLEW_MODE=$(6) SLEW_CORNER=$(7) \
  SLEW_ANNOTATION=$(8)_parasitics.txt $(call layout,flow/clock_slew.tcl,$(8).log)
# $(1) settings, $(2) macro libraries, $(3) design, $(4) database, $(5) parasitics folder, $(6) log stem
clock_slew = fails=0; for corner in $(SLEW_CORNERS); do for mode in $(SLEW_MODES); do \
  stem=$(6)_$${mode}_$${corner}; \
  ( $(call slew_session,$(1),$(call corner_libs,$${corner}) $(2),constraints/$(3).$${mode}.sdc,$(4),$(5)/$${corner}.spef,$${mode},$${corner},$${stem}) ) \
    > /dev/null || fails=1; \
  grep -E '^(over|worst|clock slew|FAIL)' $${stem}.log | head -20; \
  grep -q "^clock slew $${mode} $${corner}:" $${stem}.log || fails=1; \
  done; done; test $$fails = 0
.PHONY: clock-slew-slice
clock-slew-slice:
	$(call missing,$(SLICE)/6_final.odb)
	@mkdir -p $(SLICE)/logs
	@$(call clock_slew,$(SLICE_ENV),$(SLICE_MACROS:%=$(LIB_DIR)/%.lib),$(SLICE_CONSTRAINTS),$(SLICE)/6_final.odb,$(SLEW_PARASITICS_SLICE),$(SLICE)/logs/clock_slew)

# picture of the routed slice
$(SLICE)/image.stamp: $(SLICE)/6_final.odb flow/image.py FORCE
	$(call stamp,$(SLICE_SETTINGS))
doc/images/cls_slice.png: $(SLICE)/image.stamp
	$(call picture,$(SLICE)/6_final.def,$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),$@,$(SLICE)/logs/image.log)

# top
# Synthesis keeps the slice a black box. Layout reads the slice's abstract
# and timing model.
TOP = $(BUILD)/cls_top
TOP_DIRS = DESIGN_NAME=cls_top RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports \
  SDC_FILE=$(TOP_SDC)
TOP_ENV = $(TOP_DIRS) LIB_FILES="$(LVT_LIBS) $(SLVT_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib)"
TOP_LAYOUT_ENV = $(TOP_DIRS) \
  LIB_FILES="$(LVT_LIBS) $(SLVT_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(SLICE)/cls_slice_SS.lib" \
  ADDITIONAL_LEFS="$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(SLICE)/cls_slice.lef" \
  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7
TOP_SETTINGS = $(TOP_LAYOUT_ENV) $(PLATFORM_DIR)
TOP_CORNERS = FAST_LIB_FILES="$(call corner_libs,FF) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(SLICE)/cls_slice_FF.lib"
TOP_VIEWS = $(SLICE)/cls_slice.lef $(SLICE)/cls_slice_SS.lib $(SLICE)/cls_slice_FF.lib

.PHONY: synth-top floorplan-top pdn-top scan-swap-top place-top scan-stitch-top detail-place-top \
  cts-top global-route-top route-top finish-top image-top top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_1_floorplan.odb
pdn-top: $(TOP)/2_2_pdn.odb
scan-swap-top: $(TOP)/2_3_scan_swap.odb
place-top: $(TOP)/3_1_place.odb
scan-stitch-top: $(TOP)/3_2_scan_stitch.odb
detail-place-top: $(TOP)/3_3_detail_place.odb
cts-top: $(TOP)/4_cts.odb
global-route-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
finish-top: $(TOP)/6_final.gds
image-top: doc/images/cls_top.png
top: finish-top

$(TOP)/synth.stamp: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(TOP_SDC) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/1_synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/reports $(TOP)/logs
	@echo "$(notdir $@)"; $(call timed,$(TOP_ENV) SYNTH_BLACKBOXES=cls_slice RTL_FILES="$(RTL_FILES)" $(call synthesize,$(TOP)/logs/1_synth.log))

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(SLICE)/cls_slice.lef $(SLICE)/cls_slice_SS.lib $(TOP_FLOORPLAN_TCL) flow/libraries.tcl $(TOP_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) $(call layout,$(TOP_FLOORPLAN_TCL),$(TOP)/logs/2_1_floorplan.log))

$(TOP)/pdn.stamp: $(TOP)/2_1_floorplan.odb $(TOP_PDN_TCL) $(PDN_INPUTS) flow/libraries.tcl tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/2_2_pdn.odb: $(TOP)/pdn.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) $(call layout,$(TOP_PDN_TCL),$(TOP)/logs/2_2_pdn.log))

$(TOP)/scan_swap.stamp: $(TOP)/2_2_pdn.odb flow/slice/scan_swap.tcl flow/libraries.tcl tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/2_3_scan_swap.odb: $(TOP)/scan_swap.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) $(call layout,flow/slice/scan_swap.tcl,$(TOP)/logs/2_3_scan_swap.log))

# Placement and its repairs time the paths through the slices on the slice's
# views, so these stages follow the views' content as well.
$(TOP)/place.stamp: $(TOP)/$(PLACE_SOURCE).odb $(TOP_VIEWS) flow/top/place.tcl flow/libraries.tcl $(TOP_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/3_1_place.odb: $(TOP)/place.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) PLACE_SOURCE=$(PLACE_SOURCE) $(call layout,flow/top/place.tcl,$(TOP)/logs/3_1_place.log))

$(TOP)/scan_stitch.stamp: $(TOP)/3_1_place.odb $(TOP_VIEWS) flow/top/scan_stitch.tcl flow/scan_chains.tcl flow/libraries.tcl $(TOP_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/3_2_scan_stitch.odb: $(TOP)/scan_stitch.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) $(call layout,flow/top/scan_stitch.tcl,$(TOP)/logs/3_2_scan_stitch.log))

$(TOP)/detail_place.stamp: $(TOP)/3_2_scan_stitch.odb $(TOP_VIEWS) flow/slice/detail_place.tcl flow/libraries.tcl $(TOP_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS))
$(TOP)/3_3_detail_place.odb: $(TOP)/detail_place.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) $(call layout,flow/slice/detail_place.tcl,$(TOP)/logs/3_3_detail_place.log))

# latency of the slice's own tree to its port registers, from the database
# that its views were written from
$(TOP)/slice_latency.stamp: $(SLICE)/$(ABSTRACT_SOURCE).odb flow/top/slice_latency.tcl flow/top/arrival.tcl flow/libraries.tcl $(SLICE_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(SLICE_SETTINGS) $(SLICE_CORNERS) $(ABSTRACT_SOURCE))
$(TOP)/slice_latency.txt: $(TOP)/slice_latency.stamp
	@echo "$(notdir $@)"; $(call timed,$(SLICE_ENV) $(SLICE_CORNERS) SLICE_SOURCE=$(ABSTRACT_SOURCE) LATENCY_TABLE=$@ \
	  $(call layout,flow/top/slice_latency.tcl,$(TOP)/logs/slice_latency.log))

# The tree and every stage after it read the slice's fast view too. The tree
# clocks each slice pin early by the slice's own latency.
$(TOP)/cts.stamp: $(TOP)/3_3_detail_place.odb $(TOP_VIEWS) $(TOP)/slice_latency.txt flow/top/cts.tcl flow/top/arrival.tcl \
  flow/clock_pins.tcl flow/libraries.tcl $(TOP_SDC) tools/tools.mk tools/clock_tree.tcl $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_CORNERS))
$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) $(TOP_CORNERS) LATENCY_TABLE=$(TOP)/slice_latency.txt \
	  CLOCK_TREE_TCL=$(CURDIR)/tools/clock_tree.tcl $(call layout,flow/top/cts.tcl,$(TOP)/logs/4_cts.log))

$(TOP)/grt.stamp: $(TOP)/4_cts.odb $(TOP_VIEWS) flow/top/global_route.tcl flow/top/arrival.tcl flow/libraries.tcl $(TOP_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_CORNERS))
$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) $(TOP_CORNERS) $(call layout,flow/top/global_route.tcl,$(TOP)/logs/5_1_grt.log))

$(TOP)/route.stamp: $(TOP)/5_1_grt.odb $(TOP_VIEWS) flow/top/route.tcl flow/top/arrival.tcl flow/libraries.tcl $(TOP_SDC) tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_CORNERS))
$(TOP)/5_2_route.odb: $(TOP)/route.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) $(TOP_CORNERS) $(call layout,flow/top/route.tcl,$(TOP)/logs/5_2_route.log))

# The four slices are filled in from the slice's own GDS.
$(TOP)/finish.stamp: $(TOP)/5_2_route.odb $(TOP_VIEWS) flow/top/finish.tcl flow/stream.py flow/top/arrival.tcl flow/libraries.tcl tools/tools.mk $(TOOL_HOOKS) FORCE
	$(call stamp,$(TOP_SETTINGS) $(TOP_CORNERS))
$(TOP)/6_final.odb: $(TOP)/finish.stamp
	@echo "$(notdir $@)"; $(call timed,$(TOP_LAYOUT_ENV) $(TOP_CORNERS) $(call layout,flow/top/finish.tcl,$(TOP)/logs/6_final.log))
$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds
	@echo "$(notdir $@)"; $(call timed,$(call stream,$(TOP)/6_final.def,$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(SLICE)/cls_slice.lef,$@,$(TOP)/logs/6_final_gds.log,$(SLICE)/6_final.gds))

# Top abstract and timing views, for the line card that places the top as a
# hard macro. As for the slice, each corner is written in a session of its
# own. They are read from the final layout alone and never start the flow.
TOP_ABSTRACT = $(TOP)/cls_top.lef $(TOP)/cls_top_SS.lib $(TOP)/cls_top_TT.lib $(TOP)/cls_top_FF.lib
.PHONY: abstract-top abstract-top-SS abstract-top-TT abstract-top-FF
abstract-top: abstract-top-SS abstract-top-TT abstract-top-FF
abstract-top-SS abstract-top-TT abstract-top-FF: abstract-top-%:
	$(call missing,$(TOP)/6_final.odb $(SLICE)/cls_slice_$*.lib)
	@mkdir -p $(TOP)/logs
	@rm -f $(TOP)/cls_top_$*.lib $(if $(filter SS,$*),$(TOP)/cls_top.lef)
	@echo "cls_top_$*.lib"; $(TOP_DIRS) CORNER=$* \
	  LIB_FILES="$(call corner_libs,$*) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(SLICE)/cls_slice_$*.lib" \
	  $(call layout,flow/top/abstract.tcl,$(TOP)/logs/abstract_$*.log)
	test -s $(TOP)/cls_top_$*.lib $(if $(filter SS,$*),&& test -s $(TOP)/cls_top.lef)

# supply feed points under the bumps, from the top's M9 straps, written into
# the top's sign-off configuration; the straps are final from the power grid
# on, so SOURCES_STAGE may name an earlier stage
SOURCES_STAGE ?= 6_final
.PHONY: power-sources-top
power-sources-top:
	$(call missing,$(TOP)/$(SOURCES_STAGE).odb)
	SOURCES_DB=$(TOP)/$(SOURCES_STAGE).odb SIGNOFF_TOML=signoff/$(TOP_CONFIG).toml \
	  $(call layout,scripts/power_sources.tcl,$(TOP)/logs/power_sources.log)
	grep -E '^(VDD|VSS):' $(TOP)/logs/power_sources.log

# clock arrival on both sides of the slice ports, at a stage of the top
ARRIVAL_STAGE ?= 6_final
arrival_parasitics = $(if $(filter 5_2_route 6_final,$(1)),extracted,placement)
.PHONY: clock-arrival-top
clock-arrival-top: $(TOP)/slice_latency.txt
	$(call missing,$(TOP)/$(ARRIVAL_STAGE).odb)
	$(TOP_LAYOUT_ENV) $(TOP_CORNERS) ARRIVAL_DB=$(TOP)/$(ARRIVAL_STAGE).odb LATENCY_TABLE=$< \
	  ARRIVAL_PARASITICS=$(call arrival_parasitics,$(ARRIVAL_STAGE)) \
	  $(call layout,scripts/clock_arrival.tcl,$(TOP)/logs/clock_arrival_$(ARRIVAL_STAGE).log)
	grep -E '^(top|u_slice_[a-z]+|clock|skew|registers) ' $(TOP)/logs/clock_arrival_$(ARRIVAL_STAGE).log \
	  > $(TOP)/reports/clock_arrival_$(ARRIVAL_STAGE).txt
	cat $(TOP)/reports/clock_arrival_$(ARRIVAL_STAGE).txt

# clock slew of the routed top's trees, slice clock pins included
SLEW_PARASITICS_TOP ?= $(SIGNOFF_DIR)/cls_top/parasitics
.PHONY: clock-slew-top
clock-slew-top:
	$(call missing,$(TOP)/6_final.odb $(SLICE)/cls_slice_SS.lib $(SLICE)/cls_slice_TT.lib $(SLICE)/cls_slice_FF.lib)
	@mkdir -p $(TOP)/logs
	@$(call clock_slew,$(TOP_LAYOUT_ENV),$(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(SLICE)/cls_slice_$${corner}.lib,$(TOP_CONSTRAINTS),$(TOP)/6_final.odb,$(SLEW_PARASITICS_TOP),$(TOP)/logs/clock_slew)

# picture of the routed top
$(TOP)/image.stamp: $(TOP)/6_final.odb flow/image.py FORCE
	$(call stamp,$(TOP_SETTINGS))
doc/images/cls_top.png: $(TOP)/image.stamp
	$(call picture,$(TOP)/6_final.def,$(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(SLICE)/cls_slice.lef,$@,$(TOP)/logs/image.log)

# KLayout streams a DEF to GDS and merges the cells' layouts, and draws the
# pictures of the layouts
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
stream = klayout -zz -r flow/stream.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs="$(TECH_LEF) $(SC_LEF) $(2)" -rd gds="$(CELL_GDS) $(5)" -rd empty="fakeram*" \
  -rd source=$(1) -rd out=$(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
picture = klayout -zz -r flow/image.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs="$(TECH_LEF) $(SC_LEF) $(2)" -rd source=$(1) -rd out=$(3) -rd width=600 $(if $(5),-rd marked=$(5)) \
  > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# The ring nodes of releases 2.2 and 3.0 refuse a write from the moment the
# core reset is asserted, a patch applied after each release's own RTL patch.
REFUSE_PATCH = refuse/rtl.patch

include mk/handoff.mk
include mk/checks.mk
include mk/eco_bench.mk
include mk/eco.mk
include mk/grade.mk
include mk/t6.mk
include mk/t6_bench.mk
include mk/congestion.mk
include mk/spare.mk
include mk/spare_checks.mk
include mk/spare_handoff.mk
include mk/divert_src.mk
include mk/divert_masks.mk
include mk/divert_bench.mk
include mk/divert.mk
include mk/divert_top.mk
include mk/divert_spares.mk
include mk/divert_handoff.mk
include mk/refuse.mk
include mk/t6_refuse.mk
