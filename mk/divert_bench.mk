# release 2.2 bench
# Sign-off's runs of both 2.2 design files, the runs that their divert and
# reset_refuse runs combine, and a few more change-over runs, on the patched
# copy in $(DIVERT_SRC) at the 2.2 clock.
DIVERT_BENCH_DIR = $(DIVERT)/bench
DIVERT_CASE_DIR = $(DIVERT)/cases
DIVERT_PERIOD_NS = 0.74
DIVERT_DESIGNS = designs/cls_slice_divert.json designs/cls_top_divert.json

# the slice's runs, then the top's that the slice does not have
divert_runs = import json; \
  lists = [json.load(open(name))["bench"]["plusargs"] for name in "$(DIVERT_DESIGNS)".split()]; \
  runs = lists[0] + [run for run in lists[1] if run not in lists[0]]
divert_plusargs = python3 -c '$(divert_runs); print(runs$(1))'
DIVERT_SIGNOFF_COUNT := $(shell $(call divert_plusargs,.__len__()) 2> /dev/null)
DIVERT_SIGNOFF_RUNS = $(if $(DIVERT_SIGNOFF_COUNT),$(addprefix signoff,$(shell seq $(DIVERT_SIGNOFF_COUNT))))
divert_signoff_args = $(shell $(call divert_plusargs,[$(patsubst signoff%,%,$(1)) - 1]))

# Each design file has one divert run, a 1.1 or 2.0 run followed by the
# three new tests in one simulation, to stay within sign-off's twelve runs.
# Its reset_refuse run likewise runs reset_frame and then the writes around
# a core reset.
DIVERT_COMBINED_RUNS := $(shell python3 -c '$(divert_runs); \
  print(" ".join("signoff%d" % (number + 1) for number in range(len(runs)) if runs[number].split()[0] == "+test=divert"))' 2> /dev/null)
DIVERT_REFUSE_COMBINED := $(shell python3 -c '$(divert_runs); \
  print(" ".join("signoff%d" % (number + 1) for number in range(len(runs)) if runs[number].split()[0] == "+test=reset_refuse"))' 2> /dev/null)
divert_listed = python3 -c 'import json, sys; \
  missing = [name for name in sys.argv[1:] if not any(run.split()[0] == "+test=divert" for run in json.load(open(name))["bench"]["plusargs"])]; \
  sys.stdout.write("".join("%s lists no divert run\n" % name for name in missing)); sys.exit(len(missing) > 0)'

# the new tests and the leads of the combined runs alone, as the design
# files listed them before, and more seeds of the change-overs
divert_directed_ARGS = +test=divert_directed +seed=41 +hash_mode=1 +verilator+rand+reset+2 +verilator+seed+41
divert_change_ARGS = +test=divert_change +seed=42 +hash_mode=1
divert_reset_ARGS = +test=divert_reset +seed=43 +hash_mode=1
lead_eco_directed_ARGS = +test=eco_directed +seed=27
lead_reset_snapshot_ARGS = +test=reset_snapshot +seed=9
divert_change_mode0_ARGS = +test=divert_change +seed=52
divert_reset_mode0_ARGS = +test=divert_reset +seed=53
divert_reset_again_ARGS = +test=divert_reset +seed=54 +hash_mode=1
reset_refuse_ARGS = +test=reset_refuse +seed=61 +hash_mode=1
lead_reset_frame_ARGS = +test=reset_frame +seed=10
DIVERT_NEW_RUNS = divert_directed divert_change divert_reset
DIVERT_REFUSE_RUNS = reset_refuse $(DIVERT_REFUSE_COMBINED)
DIVERT_EXTRA_RUNS = $(DIVERT_NEW_RUNS) lead_eco_directed lead_reset_snapshot divert_change_mode0 divert_reset_mode0 divert_reset_again \
  reset_refuse lead_reset_frame
DIVERT_RUNS = $(DIVERT_SIGNOFF_RUNS) $(DIVERT_EXTRA_RUNS)
divert_run_args = $(or $($(1)_ARGS),$(call divert_signoff_args,$(1))) +period_ns=$(DIVERT_PERIOD_NS)

.PHONY: divert-bench divert-sim divert-cases divert-no-write-case divert-hold-case divert-tests-on-2.1 divert-listed-case \
  divert-refuse-unmended

$(DIVERT_BENCH_DIR)/obj/cls_tb: $(DIVERT_BENCH_FILES)
	$(call verilate,cls_tb,$(DIVERT_BENCH_DIR)/obj,$^)

divert-bench: $(DIVERT_RUNS:%=divert-bench-run-%)
	@$(divert_listed) $(DIVERT_DESIGNS)
	@for run in $(DIVERT_RUNS); do printf '%-22s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(DIVERT_BENCH_DIR)/$$run.log)"; done

divert-bench-run-%: $(DIVERT_BENCH_DIR)/obj/cls_tb
	@echo "$*: $(call divert_run_args,$*)"
	@$< $(call divert_run_args,$*) > $(DIVERT_BENCH_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|BENCH|divert:|reset_refuse:)' $(DIVERT_BENCH_DIR)/$*.log | cut -c1-200 | sed 's/^/$*: /'; exit $$status
	@grep -q '^BENCH PASS' $(DIVERT_BENCH_DIR)/$*.log

# the same runs on the simulator, two threads each
DIVERT_SIM_THREADS ?= 2
$(DIVERT_BENCH_DIR)/bench.f: $(DIVERT_BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@
divert-sim: $(DIVERT_RUNS:%=divert-sim-run-%)
divert-sim-run-%: $(DIVERT_BENCH_DIR)/bench.f
	@echo "$*: $(call divert_run_args,$*)"
	@$(call simulate_bench,$<,$(DIVERT_BENCH_DIR)/sim_$*.log,$(call divert_run_args,$*),$(DIVERT_SIM_THREADS))
	@grep -q '^BENCH PASS' $(DIVERT_BENCH_DIR)/sim_$*.log

# failing runs
cases: divert-cases
divert-cases: divert-no-write-case divert-hold-case divert-tests-on-2.1 divert-listed-case divert-refuse-unmended

# a design file whose divert run was dropped
divert-listed-case:
	@mkdir -p $(DIVERT_CASE_DIR)
	python3 -c 'import json; design = json.load(open("designs/cls_slice_divert.json")); \
	  design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if run.split()[0] != "+test=divert"]; \
	  print(json.dumps(design))' > $(DIVERT_CASE_DIR)/no_divert_run.json
	$(call expect_failure,$(divert_listed) $(DIVERT_CASE_DIR)/no_divert_run.json)
	$(divert_listed) $(DIVERT_CASE_DIR)/no_divert_run.json | grep -q 'no_divert_run.json lists no divert run'

# The change-overs without the DIVERT writes leave misclassified results
# without overflow in the span, the first part of the check.
divert-no-write-case: $(DIVERT_BENCH_DIR)/obj/cls_tb
	@mkdir -p $(DIVERT_CASE_DIR)
	$(call expect_failure,$< $(call divert_run_args,divert_change) +no_divert > $(DIVERT_CASE_DIR)/no_write.log 2>&1)
	grep -m 3 '^BENCH ERROR' $(DIVERT_CASE_DIR)/no_write.log | cut -c1-200
	grep -q '^BENCH ERROR.*in the DIVERT span of slice [0-3], without overflow' $(DIVERT_CASE_DIR)/no_write.log
	! grep -q '^BENCH ERROR.*\(DIVERT of slice\|after c1 of the DIVERT clear\)' $(DIVERT_CASE_DIR)/no_write.log

# A synchronizer that holds the bit once set gives overflow after the clear
# bound, the second part of the check.
DIVERT_HOLD_CASE = $(DIVERT_CASE_DIR)/sync_hold
DIVERT_HOLD_CTRL = $(DIVERT_HOLD_CASE)/src/rtl/cls_slice_ctrl.sv
divert-hold-case: $(DIVERT_BENCH_FILES)
	rm -rf $(DIVERT_HOLD_CASE)/src
	mkdir -p $(DIVERT_HOLD_CASE)/src/rtl
	cp $(DIVERT_SRC)/rtl/cls_slice_ctrl.sv $(DIVERT_HOLD_CASE)/src/rtl
	patch -s -p1 -d $(DIVERT_HOLD_CASE)/src < tests/cases/divert/sync_hold.patch
	if cmp -s $(DIVERT_SRC)/rtl/cls_slice_ctrl.sv $(DIVERT_HOLD_CTRL); then echo "the case left the RTL unchanged"; exit 1; fi
	$(call verilate,cls_tb,$(DIVERT_HOLD_CASE)/obj,$(patsubst $(DIVERT_SRC)/rtl/cls_slice_ctrl.sv,$(DIVERT_HOLD_CTRL),$(DIVERT_BENCH_FILES)))
	$(call expect_failure,$(DIVERT_HOLD_CASE)/obj/cls_tb $(call divert_run_args,divert_change) > $(DIVERT_HOLD_CASE)/run.log 2>&1)
	grep -m 3 '^BENCH ERROR' $(DIVERT_HOLD_CASE)/run.log | cut -c1-200
	grep -q '^BENCH ERROR.*overflow seen [0-9]* core edges after c1 of the DIVERT clear write of slice [0-3]' $(DIVERT_HOLD_CASE)/run.log
	! grep -q '^BENCH ERROR.*\(DIVERT of slice\|in the DIVERT span\)' $(DIVERT_HOLD_CASE)/run.log

# The new runs and the divert runs on the 2.1 RTL (the 1.1-patched sources)
# with the 2.2 bench, which expects revision 1 there, so that they fail on
# DIVERT and not on STATUS. The lead of a divert run must pass there.
DIVERT_ON_21 = $(DIVERT_CASE_DIR)/on_2.1
$(DIVERT_ON_21)/obj/cls_tb: $(ECO_RTL_FILES) $(filter-out $(DIVERT_RTL_FILES),$(DIVERT_BENCH_FILES))
	$(call verilate,cls_tb,$(DIVERT_ON_21)/obj,$^)
divert-tests-on-2.1: $(DIVERT_NEW_RUNS:%=divert-fails-%) $(DIVERT_COMBINED_RUNS:%=divert-fails-%)
	@test -n "$(DIVERT_COMBINED_RUNS)" || { echo "no divert run in the design files"; exit 1; }
divert-fails-%: $(DIVERT_ON_21)/obj/cls_tb
	@echo "$*: $(call divert_run_args,$*) +revision=1"
	$(call expect_failure,$< $(call divert_run_args,$*) +revision=1 > $(DIVERT_ON_21)/$*.log 2>&1)
	grep -m 2 '^BENCH ERROR' $(DIVERT_ON_21)/$*.log | cut -c1-200
	grep -q '^BENCH ERROR.*\(slice [0-3] DIVERT reads 0000 after a write of\|DIVERT of slice [0-3]: the result\)' $(DIVERT_ON_21)/$*.log
	! grep -q '^BENCH ERROR.*STATUS reads' $(DIVERT_ON_21)/$*.log
	$(if $(filter $*,$(DIVERT_COMBINED_RUNS)),grep '^divert: part divert_directed .* 0 errors before it' $(DIVERT_ON_21)/$*.log)

# The reset_refuse runs on the 2.2 sources without the refusal patch, where
# a node takes a write whose header it samples at the first or second ring
# edge after the fall of the core reset. The lead of a combined run must pass
# there.
DIVERT_UNMENDED = $(DIVERT_CASE_DIR)/unmended
DIVERT_UNMENDED_SRC = $(DIVERT_UNMENDED)/src
DIVERT_UNMENDED_FILES = $(BENCH_FILES:%=$(DIVERT_UNMENDED_SRC)/%)
$(DIVERT_UNMENDED_SRC)/patched: $(DIVERT)/src.stamp
	rm -rf $(DIVERT_UNMENDED_SRC)
	mkdir -p $(DIVERT_UNMENDED_SRC)/tests/cases
	cp -r rtl model tb $(DIVERT_UNMENDED_SRC)
	cp tests/cases/model_selftest.sv $(DIVERT_UNMENDED_SRC)/tests/cases
	for patch in $(ECO_PATCHES) $(filter-out $(REFUSE_PATCH),$(DIVERT_PATCHES)); do patch -s -p1 -d $(DIVERT_UNMENDED_SRC) < $$patch || exit 1; done
	touch $@
$(sort $(DIVERT_UNMENDED_FILES)): $(DIVERT_UNMENDED_SRC)/patched ;
$(DIVERT_UNMENDED)/obj/cls_tb: $(DIVERT_UNMENDED_FILES)
	$(call verilate,cls_tb,$(DIVERT_UNMENDED)/obj,$^)
divert-refuse-unmended: $(DIVERT_REFUSE_RUNS:%=divert-refuse-fails-%)
	@test -n "$(DIVERT_REFUSE_COMBINED)" || { echo "no reset_refuse run in the design files"; exit 1; }
divert-refuse-fails-%: $(DIVERT_UNMENDED)/obj/cls_tb $(DIVERT_SRC)/patched
	@if diff -rq $(DIVERT_SRC)/rtl $(DIVERT_UNMENDED_SRC)/rtl > /dev/null; then echo "the bench's sources have no refusal patch to leave out"; exit 1; fi
	@cmp $(DIVERT_SRC)/tb/cls_tb.sv $(DIVERT_UNMENDED_SRC)/tb/cls_tb.sv
	@echo "$*: $(call divert_run_args,$*)"
	$(call expect_failure,$< $(call divert_run_args,$*) > $(DIVERT_UNMENDED)/$*.log 2>&1)
	grep -m 2 '^BENCH ERROR' $(DIVERT_UNMENDED)/$*.log | cut -c1-200
	grep -q '^BENCH ERROR.*with its header at ring edge [12] of a core reset, [0-9]* ps after edge 0: taken, expected refused' $(DIVERT_UNMENDED)/$*.log
	! grep -q '^BENCH ERROR.*refused, expected taken' $(DIVERT_UNMENDED)/$*.log
	$(if $(filter $*,$(DIVERT_REFUSE_COMBINED)),grep '^reset_refuse: lead .* 0 errors before the part' $(DIVERT_UNMENDED)/$*.log)

# CI: the runs eight at a time, then the failing runs with their builds
# two at a time on four threads each
CI_CHECKS += bench-divert divert-cases
$(eval $(call counted_check,bench-divert,,divert-bench -j8))
$(eval $(call counted_check,divert-cases,,divert-cases -j2 NUM_THREADS=4))
