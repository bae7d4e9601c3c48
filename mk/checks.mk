# counted checks
# A check that never ran, because one that it needs failed, counts as failed.
CHECKS_DIR = $(BUILD)/checks
SIGNOFF_DIR = build/signoff
run_check = scripts/run_check.sh $(CHECKS_DIR) $(1)
missing = for input in $(1); do test -f $$input || { echo "missing input: $$input"; exit 1; }; done

include tools/equivalence.mk
include tools/simulation.mk

# $(1) check, $(2) checks it needs, $(3) make goal and settings
define counted_check
.PHONY: check-$(1)
check-$(1): $(2:%=check-%)
	@$$(call run_check,$(1)) $$(MAKE) --no-print-directory $(3)
endef

# CI
# CI builds in a folder of its own with eight threads at most, and checks the
# releases whose sources still change, 2.2 and 3.0. The counted checks of
# 1.0, 1.1, 2.0 and 2.1, whose sources are locked and whose layouts are
# released, run outside it (make check-NAME), and make signoff rebuilds, signs
# off and compares those levels.
CI_BUILD ?= $(BUILD)/ci
CI_THREADS ?= 8
CI_SIGNOFF_GROUPS_top ?= lock,design,bench
CI_SIGNOFF_GROUPS_slice ?= lock,design,bench
CI_CHECKS =

# commands that come with the machine image, for CI to look for
.PHONY: image-commands
image-commands:
	@echo signoff $(SYNTHESIS) $(ROUTER) $(SIMULATOR) $(EQUIVALENCE) openroad yosys verilator

.PHONY: ci
ci:
	@rm -rf $(CI_BUILD)/checks
	@$(MAKE) --no-print-directory -k BUILD=$(CI_BUILD) NUM_THREADS=$(CI_THREADS) $(CI_CHECKS:%=check-%) || true
	@scripts/check_summary.sh $(CI_BUILD)/checks $(CI_CHECKS)

$(eval $(call counted_check,signoff-top,,ci-signoff-top))
$(eval $(call counted_check,signoff-slice,,ci-signoff-slice))
$(eval $(call counted_check,flow-slice,,detail-place-slice))
$(eval $(call counted_check,placed-slice-func,flow-slice,placed-slice-func))
$(eval $(call counted_check,placed-slice-shift,flow-slice,placed-slice-shift))
$(eval $(call counted_check,equivalence-slice,flow-slice,equivalence-slice))
$(eval $(call counted_check,early-slice,flow-slice,early-slice))
$(eval $(call counted_check,early-top,,early-top))
$(eval $(call counted_check,floorplan-slice,flow-slice,floorplan-check-slice))
$(eval $(call counted_check,model-selftest,,model-selftest))
$(eval $(call counted_check,bench-collision,,bench-collision))
$(eval $(call counted_check,signoff-slice-eco,,ci-signoff-slice-eco))
$(eval $(call counted_check,bench-eco,,bench-eco))
$(eval $(call counted_check,eco-tests-on-1.0,,eco-tests-on-1.0))

# sign-off of the sources, one out folder for each run
.PHONY: ci-signoff-top ci-signoff-slice early-slice early-top
ci-signoff-top ci-signoff-slice: ci-signoff-%:
	signoff run signoff/cls_$*.toml --only $(CI_SIGNOFF_GROUPS_$*) --out $(SIGNOFF_DIR)/ci_$* -j $(NUM_THREADS)

# The 1.1 design file names the patched copy under build/, which is made
# there whatever build folder CI uses.
.PHONY: ci-signoff-slice-eco
ci-signoff-slice-eco:
	$(MAKE) --no-print-directory eco-src BUILD=build
	signoff run signoff/cls_slice_eco.toml --only lock,design,bench --out $(SIGNOFF_DIR)/ci_slice_eco -j $(NUM_THREADS)

# constraints and taps of the placed slice and of the synthesized top
SLICE_CONFIG ?= cls_slice
TOP_CONFIG ?= cls_top
early-slice:
	$(call missing,$(SLICE)/3_3_detail_place.def)
	signoff run signoff/$(SLICE_CONFIG).toml --early $(SLICE)/3_3_detail_place.def --out $(SIGNOFF_DIR)/ci_$(SLICE_CONFIG:cls_%=%)_early -j $(NUM_THREADS)
early-top: synth-top
	signoff run signoff/$(TOP_CONFIG).toml --early $(TOP)/1_synth.v --out $(SIGNOFF_DIR)/ci_$(TOP_CONFIG:cls_%=%)_early -j $(NUM_THREADS)

# placed slice: endpoints, constraints, macros and supplies in each mode
.PHONY: placed-slice-func placed-slice-shift
placed-slice-func placed-slice-shift: placed-slice-%:
	$(call missing,$(SLICE)/3_3_detail_place.odb)
	$(SLICE_ENV) PLACED_DB=$(SLICE)/3_3_detail_place.odb CHECK_SDC=constraints/$(SLICE_CONSTRAINTS).$*.sdc \
	  $(call layout,scripts/check_placed.tcl,$(SLICE)/logs/check_placed_$*.log)
	tail -n 4 $(SLICE)/logs/check_placed_$*.log

# floorplan and scan targets, on the placed layout unless FLOORPLAN_STAGE names another
# A level whose outline is fixed for the check (the derivative's) gives it as
# width and height in um.
FLOORPLAN_STAGE ?= 3_3_detail_place
SLICE_OUTLINE ?=
TOP_OUTLINE ?=
.PHONY: floorplan-check-slice floorplan-check-top
floorplan-check-slice:
	$(call missing,$(SLICE)/$(FLOORPLAN_STAGE).def)
	$(SLICE_ENV) LEVEL=slice CHECK_DEF=$(SLICE)/$(FLOORPLAN_STAGE).def FLOORPLAN_OUTLINE="$(SLICE_OUTLINE)" \
	  $(call layout,scripts/check_floorplan.tcl,$(SLICE)/logs/check_floorplan_$(FLOORPLAN_STAGE).log)
	grep -v -E '^(read |\[INFO|generated-by)' $(SLICE)/logs/check_floorplan_$(FLOORPLAN_STAGE).log
floorplan-check-top:
	$(call missing,$(TOP)/$(FLOORPLAN_STAGE).def $(SLICE)/cls_slice.lef)
	$(TOP_LAYOUT_ENV) LEVEL=top CHECK_DEF=$(TOP)/$(FLOORPLAN_STAGE).def FLOORPLAN_OUTLINE="$(TOP_OUTLINE)" \
	  $(call layout,scripts/check_floorplan.tcl,$(TOP)/logs/check_floorplan_$(FLOORPLAN_STAGE).log)
	grep -v -E '^(read |\[INFO|generated-by)' $(TOP)/logs/check_floorplan_$(FLOORPLAN_STAGE).log

# equivalence of the placed slice with the RTL
EQUIVALENCE_SLICE = $(SLICE)/equivalence
SLICE_LIBS = $(LVT_LIBS) $(SLVT_LIBS) $(SLICE_MACROS:%=$(LIB_DIR)/%.lib)
.PHONY: equivalence-slice
equivalence-slice:
	$(call missing,$(SLICE)/3_3_detail_place.odb $(SLICE)/1_synth.v)
	rm -rf $(EQUIVALENCE_SLICE)
	mkdir -p $(EQUIVALENCE_SLICE)/inputs $(EQUIVALENCE_SLICE)/synthesis
	$(SLICE_ENV) NETLIST_DB=$(SLICE)/3_3_detail_place.odb NETLIST_FILE=$(EQUIVALENCE_SLICE)/netlist.v \
	  $(call layout,scripts/write_netlist.tcl,$(EQUIVALENCE_SLICE)/netlist.log)
	tclsh scripts/remove_port.tcl $(EQUIVALENCE_SLICE)/netlist.v scan_out $(EQUIVALENCE_SLICE)/inputs/net.v
	$(SLICE_ENV) $(SLICE_SYNTH) SYNTH_BLACKBOXES="" RTL_FILES="$(RTL_FILES)" \
	  $(call equivalence_stages,$(abspath $(EQUIVALENCE_SLICE))/inputs/stages,$(EQUIVALENCE_SLICE)/synthesis,$(EQUIVALENCE_SLICE)/synthesis.log)
	cmp -s $(EQUIVALENCE_SLICE)/synthesis/1_synth.v $(SLICE)/1_synth.v || \
	  { echo "the synthesis with stages wrote another netlist than the flow's"; exit 1; }
	$(call equivalence_reference,cls_slice,$(SLICE_LIBS),$(EQUIVALENCE_SLICE)/inputs/ref.v) > $(EQUIVALENCE_SLICE)/reference.log 2>&1
	$(call equivalence_job,$(EQUIVALENCE_SLICE),cls_slice,$(SLICE_LIBS),$(NUM_THREADS))
	$(call equivalence_prove,$(EQUIVALENCE_SLICE))

# checks outside CI
# They read the final layouts, netlists and parasitics, which make signoff
# builds first, and fail with "missing input" where one is not there.
CHECKS = slvt-share channel-width utilization-slice floorplan-slice-final floorplan-top-final \
  scan-shift-slice scan-shift-top four-state latency-gate flat-timing-func flat-timing-shift ir-total \
  clock-slew-slice clock-slew-top

.PHONY: checks
checks:
	@rm -f $(CHECKS:%=$(CHECKS_DIR)/%.pass) $(CHECKS:%=$(CHECKS_DIR)/%.fail)
	@$(MAKE) --no-print-directory -k $(CHECKS:%=check-%) || true
	@scripts/check_summary.sh $(CHECKS_DIR) $(CHECKS)

$(eval $(call counted_check,slvt-share,,slvt-share))
$(eval $(call counted_check,channel-width,,channel-width))
$(eval $(call counted_check,utilization-slice,,floorplan-check-slice FLOORPLAN_STAGE=6_final FLOORPLAN_CHECKS=utilization))
$(eval $(call counted_check,floorplan-slice-final,,floorplan-check-slice FLOORPLAN_STAGE=6_final))
$(eval $(call counted_check,floorplan-top-final,,floorplan-check-top FLOORPLAN_STAGE=6_final))
$(eval $(call counted_check,scan-shift-slice,,scan-shift-slice))
$(eval $(call counted_check,scan-shift-top,,scan-shift-top))
$(eval $(call counted_check,four-state,,four-state))
$(eval $(call counted_check,latency-gate,,latency-gate))
$(eval $(call counted_check,ir-total,,ir-total))
$(eval $(call counted_check,flat-timing-func,,flat-timing-func))
$(eval $(call counted_check,flat-timing-shift,,flat-timing-shift))
$(eval $(call counted_check,clock-slew-slice,,clock-slew-slice))
$(eval $(call counted_check,clock-slew-top,,clock-slew-top))

.PHONY: slvt-share channel-width ir-total
# static drop of the top and of a slice together, from the whole sign-off runs
IR_REPORTS ?= $(SIGNOFF_DIR)/cls_slice/report.json $(SIGNOFF_DIR)/cls_top/report.json
ir-total:
	python3 scripts/check_ir_total.py 3.0 $(IR_REPORTS)
slvt-share:
	tclsh scripts/check_slvt.tcl $(SLICE)/6_final.v $(TOP)/6_final.v
channel-width:
	tclsh scripts/check_channel.tcl $(TOP)/6_final.def $(SLICE)/cls_slice.lef

# simulations
# The netlists default to the final ones; SCAN_SLICE_NETLIST and
# TOP_NETLISTS (top first) can name others, such as placed ones. The
# package, model and testbench of the workload run can be named as well.
SIMULATION = $(BUILD)/simulation
SCAN_SLICE_NETLIST ?= $(SLICE)/6_final.v
TOP_NETLISTS ?= $(TOP)/6_final.v $(SLICE)/6_final.v
SIMULATION_PKG ?= rtl/cls_pkg.sv
SIMULATION_MODEL ?= model/cls_model_pkg.sv
SIMULATION_TB ?= tb/cls_tb.sv
CORE_PERIOD_NS ?= 0.833
SIMULATION_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv

$(SIMULATION)/cells.v:
	@mkdir -p $(@D)
	$(call cell_models,$(LVT_LIBS) $(SLVT_LIBS),$@,$(SIMULATION)/cells.log)

# Chain lengths come from the flow's chain reports. A top chain holds the
# same chain of all four slices and the top's own flops.
chain_lengths = awk -v slice=$(SLICE)/scan_chains.txt '/^chain/ { length_of[$$2] += (FILENAME == slice ? $(2) : 1) * $$4 } \
  END { for (chain in length_of) printf "+length%d=%d ", chain, length_of[chain] }' $(1)

.PHONY: scan-shift-slice scan-shift-top four-state latency-gate
# the testbench's workload on the routed top with its four routed slices
latency-gate: $(SIMULATION)/cells.v
	$(call missing,$(TOP_NETLISTS))
	tclsh scripts/clock_gate_models.tcl tb/models/ICGx1_ASAP7_75t_L.sv $(SIMULATION)/gates_top.v $(TOP_NETLISTS)
	printf '%s\n' $(SIMULATION_PKG) $< $(SIMULATION)/gates_top.v $(SIMULATION_MODELS) $(TOP_NETLISTS) \
	  $(SIMULATION_MODEL) $(SIMULATION_TB) > $(SIMULATION)/latency.f
	$(call simulate,$(SIMULATION)/latency.f,cls_tb,$(SIMULATION)/latency.log,+test=workload +seed=1 +period_ns=$(CORE_PERIOD_NS))
	scripts/check_latency.sh $(SIMULATION)/latency.log 17
scan-shift-slice: $(SIMULATION)/cells.v
	$(call missing,$(SCAN_SLICE_NETLIST) $(SLICE)/scan_chains.txt)
	tclsh scripts/clock_gate_models.tcl tb/models/ICGx1_ASAP7_75t_L.sv $(SIMULATION)/gates_slice.v $(SCAN_SLICE_NETLIST)
	printf '%s\n' +define+DUT=cls_slice +define+SCAN_SHIFT $< $(SIMULATION)/gates_slice.v $(SIMULATION_MODELS) $(SCAN_SLICE_NETLIST) \
	  scripts/scan_shift_tb.sv > $(SIMULATION)/scan_slice.f
	$(call simulate,$(SIMULATION)/scan_slice.f,scan_shift_tb,$(SIMULATION)/scan_slice.log,$$($(call chain_lengths,$(SLICE)/scan_chains.txt,1)))
scan-shift-top: $(SIMULATION)/cells.v
	$(call missing,$(TOP_NETLISTS) $(SLICE)/scan_chains.txt $(TOP)/scan_chains.txt)
	tclsh scripts/clock_gate_models.tcl tb/models/ICGx1_ASAP7_75t_L.sv $(SIMULATION)/gates_top.v $(TOP_NETLISTS)
	printf '%s\n' +define+DUT=cls_top +define+SCAN_SHIFT $< $(SIMULATION)/gates_top.v $(SIMULATION_MODELS) $(TOP_NETLISTS) \
	  scripts/scan_shift_tb.sv > $(SIMULATION)/scan_top.f
	$(call simulate,$(SIMULATION)/scan_top.f,scan_shift_tb,$(SIMULATION)/scan_top.log,$$($(call chain_lengths,$(SLICE)/scan_chains.txt $(TOP)/scan_chains.txt,4)))
four-state: $(SIMULATION)/cells.v
	$(call missing,$(TOP_NETLISTS))
	tclsh scripts/clock_gate_models.tcl tb/models/ICGx1_ASAP7_75t_L.sv $(SIMULATION)/gates_top.v $(TOP_NETLISTS)
	printf '%s\n' $< $(SIMULATION)/gates_top.v $(SIMULATION_MODELS) $(TOP_NETLISTS) scripts/four_state_tb.sv > $(SIMULATION)/four_state.f
	$(call simulate,$(SIMULATION)/four_state.f,four_state_tb,$(SIMULATION)/four_state.log)

# flat timing of the routed top with the routed slices and their parasitics
corner_files = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) \
  $(SLICE_MACROS:%=$(LIB_DIR)/%.lib) $(TOP_MACROS:%=$(LIB_DIR)/%.lib)
FLAT_INPUTS = $(TOP)/6_final.v $(SLICE)/6_final.v $(TOP)/6_final.spef $(SLICE)/6_final.spef

.PHONY: flat-timing-func flat-timing-shift
flat-timing-func flat-timing-shift: flat-timing-%:
	$(call missing,$(FLAT_INPUTS))
	@mkdir -p $(TOP)/reports $(TOP)/logs
	TIMING_MODE=$* SDC_FILE=constraints/$(TOP_CONSTRAINTS).$*.sdc REPORTS_DIR=$(TOP)/reports \
	  TOP_NETLIST=$(TOP)/6_final.v SLICE_NETLIST=$(SLICE)/6_final.v \
	  TOP_SPEF=$(TOP)/6_final.spef SLICE_SPEF=$(SLICE)/6_final.spef \
	  SLOW_LIB_FILES="$(call corner_files,SS)" FAST_LIB_FILES="$(call corner_files,FF)" \
	  $(call layout,scripts/flat_timing.tcl,$(TOP)/logs/flat_timing_$*.log)
	grep -E '^(flat|group|FAIL)' $(TOP)/logs/flat_timing_$*.log

# worst setup and hold of each path group of the routed slice alone, on
# sign-off's parasitics
.PHONY: group-slack-slice
group-slack-slice:
	$(call missing,$(SLICE)/6_final.odb $(SLEW_PARASITICS_SLICE)/SS.spef $(SLEW_PARASITICS_SLICE)/FF.spef)
	@mkdir -p $(SLICE)/logs
	SDC_FILE=$(SLICE_SDC) GROUP_DB=$(SLICE)/6_final.odb GROUP_PARASITICS=$(SLEW_PARASITICS_SLICE) \
	  SLOW_LIB_FILES="$(call corner_files,SS)" FAST_LIB_FILES="$(call corner_files,FF)" \
	  $(call layout,scripts/group_slack.tcl,$(SLICE)/logs/group_slack.log)
	grep -E '^(group|FAIL)' $(SLICE)/logs/group_slack.log

# bad inputs
# Each check has to fail on its own bad inputs in tests/cases, which the
# recipes below also derive from the placed slice and the constraints.
expect_failure = if ( $(1) ) > /dev/null 2>&1; then echo "a check passed a bad input"; exit 1; fi

.PHONY: cases placed-case floorplan-case equivalence-case slvt-case channel-case latency-case ir-case model-case clock-slew-case contested-case sram-write-case
cases: placed-case floorplan-case equivalence-case slvt-case channel-case latency-case ir-case model-case clock-slew-case contested-case sram-write-case

# a constraint on a port that does not exist, a mode without output delays,
# and two SRAMs on one spot beside a cell that lost its supply
PLACED_CASE = $(BUILD)/placed_case
placed-case:
	$(call missing,$(SLICE)/3_3_detail_place.odb)
	mkdir -p $(PLACED_CASE)
	{ cat constraints/cls_slice.func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } > $(PLACED_CASE)/nothing.sdc
	grep -v set_output_delay constraints/cls_slice.func.sdc > $(PLACED_CASE)/unconstrained.sdc
	$(SLICE_ENV) PLACED_DB=$(SLICE)/3_3_detail_place.odb BROKEN_DB=$(PLACED_CASE)/broken.odb \
	  $(call layout,tests/cases/placed/break_placed.tcl,$(PLACED_CASE)/break.log)
	$(call expect_failure,$(SLICE_ENV) PLACED_DB=$(SLICE)/3_3_detail_place.odb CHECK_SDC=$(PLACED_CASE)/nothing.sdc \
	  $(call layout,scripts/check_placed.tcl,$(PLACED_CASE)/nothing.log))
	$(call expect_failure,$(SLICE_ENV) PLACED_DB=$(SLICE)/3_3_detail_place.odb CHECK_SDC=$(PLACED_CASE)/unconstrained.sdc \
	  $(call layout,scripts/check_placed.tcl,$(PLACED_CASE)/unconstrained.log))
	$(call expect_failure,$(SLICE_ENV) PLACED_DB=$(PLACED_CASE)/broken.odb CHECK_SDC=constraints/cls_slice.func.sdc \
	  $(call layout,scripts/check_placed.tcl,$(PLACED_CASE)/broken.log))
	grep -h '^FAIL' $(PLACED_CASE)/nothing.log $(PLACED_CASE)/unconstrained.log $(PLACED_CASE)/broken.log | cut -c1-120
	grep -q 'FAIL.*no_such_port matches nothing' $(PLACED_CASE)/nothing.log
	grep -q 'FAIL.*unconstrained endpoints' $(PLACED_CASE)/unconstrained.log
	grep -q 'FAIL macros .* overlap' $(PLACED_CASE)/broken.log
	grep -q 'FAIL supply pin .* has no net' $(PLACED_CASE)/broken.log

# the routed slice against a clock-path limit that its trees cannot meet,
# against constraints without one, and without parasitics
CLOCK_SLEW_CASE = $(BUILD)/clock_slew_case
clock_slew_case = $(call slew_session,$(SLICE_ENV),$(call corner_libs,SS) $(SLICE_MACROS:%=$(LIB_DIR)/%.lib),$(1),$(SLICE)/6_final.odb,$(2),func,SS,$(CLOCK_SLEW_CASE)/$(3))
clock-slew-case:
	$(call missing,$(SLICE)/6_final.odb $(SLEW_PARASITICS_SLICE)/SS.spef)
	mkdir -p $(CLOCK_SLEW_CASE)
	grep -v 'set_max_transition -clock_path' constraints/cls_slice.func.sdc > $(CLOCK_SLEW_CASE)/unlimited.sdc
	$(call expect_failure,$(call clock_slew_case,tests/cases/clock_slew/tight.sdc,$(SLEW_PARASITICS_SLICE)/SS.spef,tight))
	$(call expect_failure,$(call clock_slew_case,$(CLOCK_SLEW_CASE)/unlimited.sdc,$(SLEW_PARASITICS_SLICE)/SS.spef,unlimited))
	$(call expect_failure,$(call clock_slew_case,constraints/cls_slice.func.sdc,$(CLOCK_SLEW_CASE)/no_such.spef,no_parasitics))
	grep -h '^FAIL' $(CLOCK_SLEW_CASE)/tight.log $(CLOCK_SLEW_CASE)/unlimited.log $(CLOCK_SLEW_CASE)/no_parasitics.log
	grep -q 'FAIL func SS: [0-9]* pins over' $(CLOCK_SLEW_CASE)/tight.log
	grep -q 'FAIL func SS: no clock-path slew limit' $(CLOCK_SLEW_CASE)/unlimited.log
	grep -q 'FAIL func SS: no parasitics' $(CLOCK_SLEW_CASE)/no_parasitics.log

# a turned SRAM, soft keep-outs, a cut scan link and a signal layer above M5
FLOORPLAN_CASE = $(BUILD)/floorplan_case
floorplan-case:
	$(call missing,$(SLICE)/3_3_detail_place.def)
	mkdir -p $(FLOORPLAN_CASE)
	tclsh tests/cases/floorplan/make_bad_def.tcl $(SLICE)/3_3_detail_place.def $(FLOORPLAN_CASE)/bad.def
	$(call expect_failure,$(SLICE_ENV) SIGNAL_LAYERS=M2-M6 LEVEL=slice CHECK_DEF=$(FLOORPLAN_CASE)/bad.def \
	  $(call layout,scripts/check_floorplan.tcl,$(FLOORPLAN_CASE)/check.log))
	grep '^FAIL' $(FLOORPLAN_CASE)/check.log | cut -c1-120
	grep -q 'FAIL macro .* in column' $(FLOORPLAN_CASE)/check.log
	grep -q 'FAIL macro .* has no hard keep-out' $(FLOORPLAN_CASE)/check.log
	grep -q 'FAIL chain' $(FLOORPLAN_CASE)/check.log
	grep -q 'FAIL SIGNAL_LAYERS' $(FLOORPLAN_CASE)/check.log

# the job of the placed slice with its first AND gate turned into an OR gate
EQUIVALENCE_CASE = $(SLICE)/equivalence_case
equivalence-case: equivalence-slice
	rm -rf $(EQUIVALENCE_CASE)
	cp -r $(EQUIVALENCE_SLICE) $(EQUIVALENCE_CASE)
	sed -i '0,/^ *AND2x2_ASAP7_75t_L /s//  OR2x2_ASAP7_75t_L /' $(EQUIVALENCE_CASE)/inputs/net.v
	$(call expect_failure,$(call equivalence_prove,$(EQUIVALENCE_CASE)))
	grep Verdict $(EQUIVALENCE_CASE)/run.log | cut -c1-120

slvt-case:
	@mkdir -p $(BUILD)/cases
	$(call expect_failure,tclsh scripts/check_slvt.tcl tests/cases/slvt/cls_slice.v tests/cases/slvt/cls_top.v > $(BUILD)/cases/slvt.log)
	cat $(BUILD)/cases/slvt.log
	$(call expect_failure,tclsh scripts/check_slvt.tcl tests/cases/slvt/level/cls_slice.v tests/cases/slvt/level/cls_top.v > $(BUILD)/cases/slvt_level.log)
	cat $(BUILD)/cases/slvt_level.log
	grep -q 'SLVT share of the top over the limit' $(BUILD)/cases/slvt_level.log
channel-case:
	@mkdir -p $(BUILD)/cases
	$(call expect_failure,tclsh scripts/check_channel.tcl tests/cases/channel/cls_top.def tests/cases/channel/cls_slice.lef > $(BUILD)/cases/channel.log)
	cat $(BUILD)/cases/channel.log

# hand-off views of the routed design
# Views, stand-alone constraints, the pin plan check and the flat excerpts,
# all in build/handoff (mk/handoff.mk), then those of release 1.1 in
# build/handoff_eco (mk/eco.mk), then those of 2.0 and 2.1. Any view that
# cannot be written or fails its check stops the target.
HANDOFF_PARTS = handoff-views handoff-sdc pin-plan-check flat-excerpts
.PHONY: handoff handoff-1.0
handoff-1.0: $(HANDOFF_PARTS)
	@ls -l $(HANDOFF)
handoff: handoff-1.0
	$(MAKE) --no-print-directory handoff-eco
	$(MAKE) --no-print-directory handoff-1350
	$(MAKE) --no-print-directory handoff-spare

latency-case:
	$(call expect_failure,scripts/check_latency.sh tests/cases/latency/spread.log 17)
	$(call expect_failure,scripts/check_latency.sh tests/cases/latency/failed.log 17)

# sign-off of every level from the sources
# Release 3.0 reads no database of the others and comes first, so that the
# newest layouts are judged early. Release 1.0 follows, since the 1.1 slice
# starts from its routed slice and the 1.1 top is its top. Then the ECO is
# built, each level of 1.1 is signed off, and the project's checks run on
# the 1.1 layouts as they ran on 1.0's. Release 2.0 is built from the
# patched sources, reading no database of the others, and signed off and
# checked the same way. Release 2.1 comes last, since its frozen check
# compares with the routed 2.0 levels. The frozen checks of 1.1 and 2.0
# compare with the routed 1.0 levels, and 2.1's with 2.0's, so each release
# builds those levels (and compares them with their digests) where their
# release has not come before it. Release 2.2 starts from the routed 2.1
# slice and keeps the 2.1 top, so it builds 2.1 first, and its frozen
# checks compare with 2.1's levels. Each release's layouts and netlists must equal those
# that runs/digests.txt records. One whole sign-off run at a time.
# SIGNOFF_RELEASES names the releases and their order (all six by
# default); a run of fewer, such as "2.2 2.1 2.0", signs off only those. A
# release that fails does not stop the next, and the run fails at the end.
# SIGNOFF_THREADS sets the sign-off command's threads, NUM_THREADS the
# layouts'. SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change
# that moved the figures. Without it, the record check compares against
# that file.
SIGNOFF_RELEASES ?= 3.0 1.0 1.1 2.0 2.1 2.2
SIGNOFF_THREADS ?= $(NUM_THREADS)
signoff_level = signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
.PHONY: signoff signoff-release-3.0 signoff-release-1.0 signoff-release-1.1 signoff-release-2.0 signoff-release-2.1 \
  signoff-release-2.2
signoff:
	@failed=""; for release in $(SIGNOFF_RELEASES); do \
	  $(MAKE) --no-print-directory signoff-release-$$release || failed="$$failed $$release"; done; \
	  if [ -n "$$failed" ]; then echo "FAIL releases:$$failed"; exit 1; fi; echo "releases $(SIGNOFF_RELEASES) signed off"
signoff-release-3.0:
	$(MAKE) --no-print-directory t6-slice
	$(MAKE) --no-print-directory t6-top
	$(MAKE) --no-print-directory t6-refuse
	$(MAKE) --no-print-directory check-digests-3.0
	$(call signoff_level,cls_slice_t6)
	$(call signoff_level,cls_top_t6)
	$(MAKE) --no-print-directory checks-t6
	$(MAKE) --no-print-directory group-slack-t6
signoff-release-1.0:
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory check-digests-1.0
	$(call signoff_level,cls_slice)
	$(call signoff_level,cls_top)
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory group-slack-slice
signoff-release-1.1:
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory check-digests-1.0
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory check-digests-1.1
	$(call signoff_level,cls_slice_eco)
	$(call signoff_level,cls_top_eco)
	$(MAKE) --no-print-directory checks-eco
	$(MAKE) --no-print-directory group-slack-eco
signoff-release-2.0:
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory check-digests-1.0
	$(MAKE) --no-print-directory grade-slice
	$(MAKE) --no-print-directory grade-top
	$(MAKE) --no-print-directory check-digests-2.0
	$(call signoff_level,cls_slice_1350)
	$(call signoff_level,cls_top_1350)
	$(MAKE) --no-print-directory checks-1350
	$(MAKE) --no-print-directory group-slack-1350
signoff-release-2.1:
	$(MAKE) --no-print-directory grade-slice
	$(MAKE) --no-print-directory grade-top
	$(MAKE) --no-print-directory check-digests-2.0
	$(MAKE) --no-print-directory spare-slice
	$(MAKE) --no-print-directory spare-top
	$(MAKE) --no-print-directory check-digests-2.1
	$(call signoff_level,cls_slice_spare)
	$(call signoff_level,cls_top_spare)
	$(MAKE) --no-print-directory checks-spare
	$(MAKE) --no-print-directory group-slack-spare

signoff-release-2.2:
	$(MAKE) --no-print-directory spare-slice
	$(MAKE) --no-print-directory spare-top
	$(MAKE) --no-print-directory check-digests-2.1
	$(MAKE) --no-print-directory divert
	$(MAKE) --no-print-directory check-digests-2.2
	$(call signoff_level,cls_slice_divert)
	$(call signoff_level,cls_top_divert)
	$(MAKE) --no-print-directory checks-divert

ir-case:
	$(call expect_failure,python3 scripts/check_ir_total.py 3.0 tests/cases/ir/top_high.json tests/cases/ir/top_high.json)
	$(call expect_failure,python3 scripts/check_ir_total.py 3.0 tests/cases/ir/no_figure.json tests/cases/ir/top_high.json)

# testbench runs beyond sign-off's twelve, and the model's self-test
# Verilator builds here with warnings allowed, as sign-off's bench check does.
BENCH_DIR = $(BUILD)/bench
BENCH_FILES = $(RTL_FILES) model/cls_model_pkg.sv $(SIMULATION_MODELS) tb/cls_tb.sv
verilate = mkdir -p $(2) && verilator --binary --timing -j $(NUM_THREADS) --top-module $(1) -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -Mdir $(2) $(3) -o $(1) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

COLLISION_RUNS = collision_directed collision_full collision_structured collision_replace collision_move
collision_directed_ARGS = +test=collision_directed +seed=13
collision_full_ARGS = +test=collision_full +seed=14
collision_structured_ARGS = +test=collision_full +table=structured +seed=17
collision_replace_ARGS = +test=collision_replace +seed=15
collision_move_ARGS = +test=collision_move +seed=16

.PHONY: bench-collision sim-collision model-selftest
bench-collision: $(COLLISION_RUNS:%=bench-run-%)
sim-collision: $(COLLISION_RUNS:%=sim-run-%)

$(BENCH_DIR)/obj/cls_tb: $(BENCH_FILES)
	$(call verilate,cls_tb,$(BENCH_DIR)/obj,$^)

bench-run-%: $(BENCH_DIR)/obj/cls_tb
	$< $($*_ARGS) +period_ns=0.833 > $(BENCH_DIR)/$*.log 2>&1; status=$$?; grep -E '^(FIGURE|BENCH)' $(BENCH_DIR)/$*.log; exit $$status
	grep -q '^BENCH PASS' $(BENCH_DIR)/$*.log

sim-run-%:
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/bench.f
	$(call simulate_bench,$(BENCH_DIR)/bench.f,$(BENCH_DIR)/sim_$*.log,$($*_ARGS) +period_ns=0.833,$(NUM_THREADS))
	grep -q '^BENCH PASS' $(BENCH_DIR)/sim_$*.log

SELFTEST = $(BUILD)/selftest
SELFTEST_FILES = rtl/cls_pkg.sv model/cls_model_pkg.sv tests/cases/model_selftest.sv
model-selftest:
	$(call verilate,model_selftest,$(SELFTEST)/model,$(SELFTEST_FILES))
	$(SELFTEST)/model/model_selftest > $(SELFTEST)/model_run.log 2>&1; status=$$?; grep -E '^(FAIL|model selftest)' $(SELFTEST)/model_run.log; exit $$status

# the bench on a Bloom pair that grants each write twice
SRAM_WRITE_CASE = $(BUILD)/cases/sram_write
sram-write-case:
	mkdir -p $(SRAM_WRITE_CASE)
	sed 's/write_request & ~write_grant & /write_request \& /' rtl/cls_bloom_pair.sv > $(SRAM_WRITE_CASE)/cls_bloom_pair.sv
	if cmp -s rtl/cls_bloom_pair.sv $(SRAM_WRITE_CASE)/cls_bloom_pair.sv; then echo "the case left the Bloom pair unchanged"; exit 1; fi
	$(call verilate,cls_tb,$(SRAM_WRITE_CASE)/obj,$(filter-out rtl/cls_bloom_pair.sv,$(BENCH_FILES)) $(SRAM_WRITE_CASE)/cls_bloom_pair.sv)
	$(call expect_failure,$(SRAM_WRITE_CASE)/obj/cls_tb +test=table_load +seed=4 +period_ns=0.833 > $(SRAM_WRITE_CASE)/run.log 2>&1)
	grep -E 'SRAM WRITES' $(SRAM_WRITE_CASE)/run.log | head -3 | cut -c1-160
	grep -q 'SRAM WRITES: .*g_bloom.* written again' $(SRAM_WRITE_CASE)/run.log

# the model with contested misses left out of the overflow bit
model-case:
	mkdir -p $(SELFTEST)
	sed "s/best.overflow = 1'b1;/best.overflow = best.overflow;/" model/cls_model_pkg.sv > $(SELFTEST)/no_contested.sv
	if cmp -s model/cls_model_pkg.sv $(SELFTEST)/no_contested.sv; then echo "the case left the model unchanged"; exit 1; fi
	$(call verilate,model_selftest,$(SELFTEST)/no_contested,rtl/cls_pkg.sv $(SELFTEST)/no_contested.sv tests/cases/model_selftest.sv)
	$(call expect_failure,$(SELFTEST)/no_contested/model_selftest > $(SELFTEST)/no_contested_run.log 2>&1)
	grep -E '^FAIL' $(SELFTEST)/no_contested_run.log | cut -c1-120
	grep -q 'FAIL left-out rule, lower-priority hit' $(SELFTEST)/no_contested_run.log

# the full_table run on RTL whose banks never report a contested miss
CONTESTED_CASE = $(BUILD)/contested_case
contested-case:
	mkdir -p $(CONTESTED_CASE)
	sed "s/assign best_miss = .*;/assign best_miss = 1'b0;/" rtl/cls_rule_best.sv > $(CONTESTED_CASE)/cls_rule_best.sv
	if cmp -s rtl/cls_rule_best.sv $(CONTESTED_CASE)/cls_rule_best.sv; then echo "the case left the RTL unchanged"; exit 1; fi
	$(call verilate,cls_tb,$(CONTESTED_CASE)/obj,$(patsubst rtl/cls_rule_best.sv,$(CONTESTED_CASE)/cls_rule_best.sv,$(BENCH_FILES)))
	$(call expect_failure,$(CONTESTED_CASE)/obj/cls_tb +test=full_table +seed=12 +period_ns=0.833 > $(CONTESTED_CASE)/full_table.log 2>&1)
	grep -m 2 '^BENCH ERROR' $(CONTESTED_CASE)/full_table.log
	grep -q 'expected {.* overflow 1}, got {.* overflow 0}' $(CONTESTED_CASE)/full_table.log
