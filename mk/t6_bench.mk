# release 3.0 bench
T6_BENCH = $(BUILD)/t6_bench
T6_BENCH_PATCHES = $(wildcard t6/tb.patch t6/tests.patch)
T6_EIGHT_PATCHES = $(T6_BENCH_PATCHES) $(T6_MODEL_PATCH)

# A run keeps a second thread busy beside the one it simulates on, so two
# runs at a time (make -j2) hold four threads.
T6_BENCH_THREADS ?= 1
T6_SIX = $(T6_BENCH)/six
T6_EIGHT = $(T6_BENCH)/eight
T6_EIGHT_SRC = $(T6_EIGHT)/src
T6_LOCKED = $(T6_BENCH)/locked
T6_COMPARE = $(T6_BENCH)/compare
T6_LOCKED_MODEL = $(T6_BENCH)/locked_model
T6_LOCKED_MODEL_SRC = $(T6_LOCKED_MODEL)/src
T6_LOCKED_MODEL_PATCHES = $(filter-out $(T6_MODEL_PATCH),$(T6_PATCHES))
T6_MODEL_COMPARE = $(T6_BENCH)/model_compare

T6_BENCH_FILES = $(BENCH_FILES:%=$(T6_SRC)/%)
T6_SELFTEST_FILES = $(SELFTEST_FILES:%=$(T6_SRC)/%)
T6_EIGHT_FILES = $(BENCH_FILES:%=$(T6_EIGHT_SRC)/%)
T6_EIGHT_SELFTEST_FILES = $(SELFTEST_FILES:%=$(T6_EIGHT_SRC)/%)
T6_LOCKED_MODEL_FILES = $(BENCH_FILES:%=$(T6_LOCKED_MODEL_SRC)/%)

$(sort $(filter-out $(T6_RTL_FILES),$(T6_BENCH_FILES) $(T6_SELFTEST_FILES))): $(T6_SRC)/patched ;

# the 1.1 sources at eight tuples with the bench and model patches
$(T6_EIGHT).stamp: $(ECO_SRC)/patched $(ECO_SOURCES) $(ECO_PATCHES) $(T6_EIGHT_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES) $(T6_EIGHT_PATCHES))
$(T6_EIGHT_SRC)/patched: $(T6_EIGHT).stamp
	$(call t6_copy,$(T6_EIGHT_SRC),$(T6_EIGHT_PATCHES))
	touch $@
$(sort $(T6_EIGHT_FILES) $(T6_EIGHT_SELFTEST_FILES)): $(T6_EIGHT_SRC)/patched ;

# the derivative's sources with the locked model, every patch but the model's
$(T6_LOCKED_MODEL).stamp: $(ECO_SRC)/patched $(ECO_SOURCES) $(ECO_PATCHES) $(T6_LOCKED_MODEL_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES) $(T6_LOCKED_MODEL_PATCHES))
$(T6_LOCKED_MODEL_SRC)/patched: $(T6_LOCKED_MODEL).stamp
	$(call t6_copy,$(T6_LOCKED_MODEL_SRC),$(T6_LOCKED_MODEL_PATCHES))
	touch $@
$(T6_LOCKED_MODEL_FILES): $(T6_LOCKED_MODEL_SRC)/patched ;

# file lists
$(T6_SIX)/bench.f: $(T6_BENCH_FILES)
$(T6_EIGHT)/bench.f: $(T6_EIGHT_FILES)
$(T6_LOCKED)/bench.f: $(ECO_BENCH_FILES)
$(T6_LOCKED_MODEL)/bench.f: $(T6_LOCKED_MODEL_FILES)
$(T6_SIX)/selftest.f: $(T6_SELFTEST_FILES)
$(T6_EIGHT)/selftest.f: $(T6_EIGHT_SELFTEST_FILES)
$(T6_SIX)/bench.f $(T6_EIGHT)/bench.f $(T6_LOCKED)/bench.f $(T6_LOCKED_MODEL)/bench.f $(T6_SIX)/selftest.f $(T6_EIGHT)/selftest.f:
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

# sign-off, 1.1 and collision runs at the derivative's period
T6_DESIGN = designs/cls_slice_t6.json
t6_design = $(if $(wildcard $(T6_DESIGN)),$(shell python3 -c 'import json; design = json.load(open("$(T6_DESIGN)")); print($(1))'))
T6_PERIOD_NS := $(call t6_design,[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"][0])
T6_SIGNOFF_COUNT := $(call t6_design,len(design["bench"]["plusargs"]))
T6_SIGNOFF_RUNS = $(if $(T6_SIGNOFF_COUNT),$(addprefix signoff,$(shell seq $(T6_SIGNOFF_COUNT))))
T6_COLLISION_RUNS = $(COLLISION_RUNS:%=%_mode) $(COLLISION_RUNS)

# the test of writes around a core reset, on its own and in the design
# file's run that follows reset_frame with it, and that lead alone
t6_reset_refuse_ARGS = +test=reset_refuse +seed=62 +hash_mode=1
t6_lead_reset_frame_ARGS = +test=reset_frame +seed=10
T6_REFUSE_COMBINED := $(call t6_design," ".join("signoff%d" % (number + 1) for number in range(len(design["bench"]["plusargs"])) \
  if design["bench"]["plusargs"][number].split()[0] == "+test=reset_refuse"))
T6_REFUSE_RUNS = t6_reset_refuse $(T6_REFUSE_COMBINED)
T6_RUNS = $(T6_SIGNOFF_RUNS) $(ECO_RUNS) $(T6_COLLISION_RUNS) t6_reset_refuse t6_lead_reset_frame
t6_signoff_args = $(call t6_design,design["bench"]["plusargs"][$(patsubst signoff%,%,$(1)) - 1])
t6_run_args = $(strip $(if $(filter signoff%,$(1)),$(call t6_signoff_args,$(1)), \
  $(if $(filter %_mode,$(1)),$($(1:_mode=)_ARGS) +hash_mode=1,$($(1)_ARGS))) +period_ns=$(T6_PERIOD_NS))

# Runs take the simulation macros and not verilate, because the model
# comparison runs the locked model at six tuples, and Verilator 5.046 writes
# C++ that does not compile for its bit writes into a read mask of six bits.
# $(1) file list, $(2) run, $(3) log
t6_run = $(call simulate_bench,$(1),$(3),$(call t6_run_args,$(2)),$(T6_BENCH_THREADS))

.PHONY: t6-bench t6-bench-compare t6-bench-compare-case t6-model-compare t6-model-compare-case t6-model-selftest \
  t6-model-selftest-8
t6-bench: $(T6_RUNS:%=t6-bench-run-%)
	@$(call missing,$(T6_DESIGN))
	@for run in $(T6_RUNS); do printf '%-26s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(T6_SIX)/$$run.log)"; done

# six tuples, each line named by its run
# A log that passed stays until the sources or the run's settings change, so
# the model comparison reads the runs of t6-bench; one that did not pass is
# run again next time.
T6_SIX_LOGS = $(T6_RUNS:%=$(T6_SIX)/%.log)
$(T6_SIX_LOGS:.log=.stamp): $(T6_SIX)/%.stamp: $(T6_SIX)/bench.f $(T6_BENCH_FILES) tools/simulation.mk tools/tools.mk FORCE
	$(call stamp,$(call t6_run_args,$*) $(T6_BENCH_THREADS))
$(T6_SIX_LOGS): $(T6_SIX)/%.log: $(T6_SIX)/%.stamp
	@echo "$*: $(call t6_run_args,$*)"
	@( $(call t6_run,$(T6_SIX)/bench.f,$*,$@) ) | sed 's/^/$*: /'; grep -q '^BENCH PASS' $@ || rm -f $<
t6-bench-run-%: $(T6_SIX)/%.log
	@grep -q '^BENCH PASS' $<

# eight tuples, patched against locked
# The lines compared of a log name each one that is missing.
t6_compared = { grep -E '^BENCH (PASS|FAIL)' $(1) || echo 'no verdict'; \
  grep -E '^[0-9]+ results checked \(' $(1) || echo 'no result count'; \
  grep -E '^results digest ' $(1) || echo 'no digest'; grep -E '^FIGURE ' $(1); }

# $(1) run, $(2) patched log, $(3) locked log, $(4) folder of the compared lines
t6_compare = $(call t6_compared,$(2)) > $(4)/$(1).patched 2> /dev/null; \
  $(call t6_compared,$(3)) > $(4)/$(1).locked 2> /dev/null; \
  ! grep -q '^no ' $(4)/$(1).patched $(4)/$(1).locked && diff $(4)/$(1).locked $(4)/$(1).patched > $(4)/$(1).diff

# A run writes its row of the table whatever it finds, and the table fails
# on a missing row or one that is not equal. Arguments as for t6_compare.
t6_row = if $(call t6_compare,$(1),$(2),$(3),$(4)); then outcome=equal; else outcome=DIFFERENT; fi; \
  locked=$$(grep -m 1 -oE '^BENCH (PASS|FAIL)' $(3) 2> /dev/null | cut -c7-); \
  patched=$$(grep -m 1 -oE '^BENCH (PASS|FAIL)' $(2) 2> /dev/null | cut -c7-); \
  results=$$(grep -m 1 -oE '^[0-9]+ results checked' $(2) 2> /dev/null | cut -d' ' -f1); \
  figures=$$(grep -c '^FIGURE ' $(2) 2> /dev/null); \
  printf '%-26s %-6s %-6s %-8s %-8s %s\n' $(1) "$${locked:-none}" "$${patched:-none}" "$${results:-none}" "$${figures:-0}" $$outcome \
    > $(4)/$(1).row

# $(1) folder of the rows, $(2) what differs, $(3) runs
t6_table = printf '%-26s %-6s %-6s %-8s %-8s %s\n' run locked patch results figures lines; \
  for run in $(3); do cat $(1)/$$run.row 2> /dev/null || echo "$$run: no comparison"; done; \
  for run in $(3); do grep -q ' equal$$' $(1)/$$run.row 2> /dev/null || { echo "$(2)"; exit 1; }; done

t6-compare-run-%: $(T6_EIGHT)/bench.f $(T6_LOCKED)/bench.f
	@mkdir -p $(T6_COMPARE)
	@rm -f $(T6_COMPARE)/$*.row $(T6_COMPARE)/$*.diff
	-@( $(call t6_run,$(T6_EIGHT)/bench.f,$*,$(T6_EIGHT)/$*.log) ) > /dev/null
	-@( $(call t6_run,$(T6_LOCKED)/bench.f,$*,$(T6_LOCKED)/$*.log) ) > /dev/null
	@$(call t6_row,$*,$(T6_EIGHT)/$*.log,$(T6_LOCKED)/$*.log,$(T6_COMPARE))

# The reset_refuse runs are left out: the locked bench has no such test, and
# the sources at eight tuples have no refusal patch, so the test fails there.
T6_COMPARED_RUNS = $(filter-out $(T6_REFUSE_RUNS),$(T6_RUNS))
t6-bench-compare: $(T6_COMPARED_RUNS:%=t6-compare-run-%)
	@$(call missing,$(T6_DESIGN))
	@$(call t6_table,$(T6_COMPARE),the patched bench differs from the locked one at eight tuples,$(T6_COMPARED_RUNS))
	@echo "$(words $(T6_COMPARED_RUNS)) runs equal at eight tuples"

# six tuples, the locked model against the rewritten one of t6/model.patch,
# whose side is the runs of t6-bench; the two copies may differ in the model
# alone
t6-model-compare-run-%: $(T6_SIX)/%.log $(T6_LOCKED_MODEL)/bench.f
	@mkdir -p $(T6_MODEL_COMPARE)
	@rm -f $(T6_MODEL_COMPARE)/$*.row $(T6_MODEL_COMPARE)/$*.diff
	-@( $(call t6_run,$(T6_LOCKED_MODEL)/bench.f,$*,$(T6_LOCKED_MODEL)/$*.log) ) > /dev/null
	@$(call t6_row,$*,$(T6_SIX)/$*.log,$(T6_LOCKED_MODEL)/$*.log,$(T6_MODEL_COMPARE))

t6-model-compare: $(T6_RUNS:%=t6-model-compare-run-%)
	@$(call missing,$(T6_DESIGN))
	@copies="$$(diff -rq $(T6_LOCKED_MODEL_SRC) $(T6_SRC))"; \
	  test "$$copies" = "Files $(T6_LOCKED_MODEL_SRC)/model/cls_model_pkg.sv and $(T6_SRC)/model/cls_model_pkg.sv differ" || \
	  { echo "the copies must differ in the model alone:"; echo "$$copies"; exit 1; }
	@$(call t6_table,$(T6_MODEL_COMPARE),the rewritten model differs from the locked one at six tuples,$(T6_RUNS))
	@echo "$(words $(T6_RUNS)) runs equal at six tuples, locked model against rewritten"

# the patched bench at eight tuples without the check of the winners that
# the cases were built for
T6_COMPARE_CASE = $(T6_BENCH)/compare_case
T6_COMPARE_CASE_RUN = eco_overflow
cases: t6-bench-compare-case
t6-bench-compare-case: $(T6_EIGHT_FILES) $(T6_LOCKED)/bench.f
	mkdir -p $(T6_COMPARE_CASE)
	rm -f $(T6_COMPARE_CASE)/run.diff
	sed 's/if (seen\[1\] && !seen\[0\] && looked_up.exists/if (0 \&\& looked_up.exists/' $(T6_EIGHT_SRC)/tb/cls_tb.sv > $(T6_COMPARE_CASE)/cls_tb.sv
	if cmp -s $(T6_EIGHT_SRC)/tb/cls_tb.sv $(T6_COMPARE_CASE)/cls_tb.sv; then echo "the case left the bench unchanged"; exit 1; fi
	printf '%s\n' $(patsubst $(T6_EIGHT_SRC)/tb/cls_tb.sv,$(T6_COMPARE_CASE)/cls_tb.sv,$(T6_EIGHT_FILES)) > $(T6_COMPARE_CASE)/bench.f
	-( $(call t6_run,$(T6_COMPARE_CASE)/bench.f,$(T6_COMPARE_CASE_RUN),$(T6_COMPARE_CASE)/patched.log) ) > /dev/null
	-( $(call t6_run,$(T6_LOCKED)/bench.f,$(T6_COMPARE_CASE_RUN),$(T6_COMPARE_CASE)/locked.log) ) > /dev/null
	$(call expect_failure,$(call t6_compare,run,$(T6_COMPARE_CASE)/patched.log,$(T6_COMPARE_CASE)/locked.log,$(T6_COMPARE_CASE)))
	cat $(T6_COMPARE_CASE)/run.diff
	grep -q '^> .*, 0 against the cases built' $(T6_COMPARE_CASE)/run.diff

# the comparison at six tuples against a rewritten model that sets the next
# bit up for an own read
T6_MODEL_CASE = $(T6_BENCH)/model_compare_case
T6_MODEL_CASE_RUN = signoff1
cases: t6-model-compare-case
t6-model-compare-case: $(T6_BENCH_FILES) $(T6_LOCKED_MODEL)/bench.f
	mkdir -p $(T6_MODEL_CASE)
	rm -f $(T6_MODEL_CASE)/$(T6_MODEL_CASE_RUN).row $(T6_MODEL_CASE)/$(T6_MODEL_CASE_RUN).diff
	sed "s/(TUPLES'(1) << i)/(TUPLES'(2) << i)/" $(T6_SRC)/model/cls_model_pkg.sv > $(T6_MODEL_CASE)/cls_model_pkg.sv
	if cmp -s $(T6_SRC)/model/cls_model_pkg.sv $(T6_MODEL_CASE)/cls_model_pkg.sv; then echo "the case left the model unchanged"; exit 1; fi
	printf '%s\n' $(patsubst $(T6_SRC)/model/cls_model_pkg.sv,$(T6_MODEL_CASE)/cls_model_pkg.sv,$(T6_BENCH_FILES)) > $(T6_MODEL_CASE)/bench.f
	-( $(call t6_run,$(T6_MODEL_CASE)/bench.f,$(T6_MODEL_CASE_RUN),$(T6_MODEL_CASE)/rewritten.log) ) > /dev/null
	-( $(call t6_run,$(T6_LOCKED_MODEL)/bench.f,$(T6_MODEL_CASE_RUN),$(T6_MODEL_CASE)/locked.log) ) > /dev/null
	$(call t6_row,$(T6_MODEL_CASE_RUN),$(T6_MODEL_CASE)/rewritten.log,$(T6_MODEL_CASE)/locked.log,$(T6_MODEL_CASE))
	grep -m 2 '^BENCH ERROR' $(T6_MODEL_CASE)/rewritten.log | cut -c1-200
	cat $(T6_MODEL_CASE)/$(T6_MODEL_CASE_RUN).row
	diff $(T6_MODEL_CASE)/$(T6_MODEL_CASE_RUN).locked $(T6_MODEL_CASE)/$(T6_MODEL_CASE_RUN).patched || true
	grep -q ' DIFFERENT$$' $(T6_MODEL_CASE)/$(T6_MODEL_CASE_RUN).row
	grep -q '^BENCH FAIL' $(T6_MODEL_CASE)/$(T6_MODEL_CASE_RUN).patched

# The ring run on a copy of the derivative's RTL that posts a Bloom write of
# any tuple, which the checks of tuples 6 and 7 must fail. Other broken
# copies take T6_TUPLE_CASE_FILE, T6_TUPLE_CASE_EDIT (a sed script) and
# T6_TUPLE_CASE_ERROR (a bench error it must give) on the command line.
T6_TUPLE_CASE = $(T6_BENCH)/tuple_case
T6_TUPLE_CASE_FILE = rtl/cls_slice_ctrl.sv
T6_TUPLE_CASE_EDIT = s/ & (write_data\[11:8\] < 4'(TUPLES))//
T6_TUPLE_CASE_ERROR = refused a write right after a write of .* to 0020
T6_TUPLE_CASE_COPY = $(T6_TUPLE_CASE)/$(notdir $(T6_TUPLE_CASE_FILE))
t6_ring_ARGS = +test=ring +seed=5
cases: t6-tuple-checks-case
.PHONY: t6-tuple-checks-case
t6-tuple-checks-case: $(T6_BENCH_FILES)
	mkdir -p $(T6_TUPLE_CASE)
	sed "$(T6_TUPLE_CASE_EDIT)" $(T6_SRC)/$(T6_TUPLE_CASE_FILE) > $(T6_TUPLE_CASE_COPY)
	if cmp -s $(T6_SRC)/$(T6_TUPLE_CASE_FILE) $(T6_TUPLE_CASE_COPY); then echo "the case left the RTL unchanged"; exit 1; fi
	printf '%s\n' $(patsubst $(T6_SRC)/$(T6_TUPLE_CASE_FILE),$(T6_TUPLE_CASE_COPY),$(T6_BENCH_FILES)) > $(T6_TUPLE_CASE)/bench.f
	-( $(call t6_run,$(T6_TUPLE_CASE)/bench.f,t6_ring,$(T6_TUPLE_CASE)/run.log) ) > /dev/null
	grep -q '^BENCH FAIL' $(T6_TUPLE_CASE)/run.log
	grep -m 3 '^BENCH ERROR' $(T6_TUPLE_CASE)/run.log | cut -c1-200
	grep -q '^BENCH ERROR.*$(T6_TUPLE_CASE_ERROR)' $(T6_TUPLE_CASE)/run.log

# The reset_refuse runs on the RTL of the released 3.0 layouts, which has no
# refusal patch, with the bench and model of $(T6_SRC). There a node takes
# a write whose header it samples at the first or second ring edge after the
# fall of the core reset. The lead of the combined run must pass there.
T6_UNMENDED = $(T6_BENCH)/unmended
$(T6_UNMENDED)/bench.f: $(T6_BASE_RTL_FILES) $(filter-out $(T6_RTL_FILES),$(T6_BENCH_FILES))
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@
cases: t6-refuse-unmended
.PHONY: t6-refuse-unmended
t6-refuse-unmended: $(T6_REFUSE_RUNS:%=t6-refuse-fails-%)
	@test -n "$(T6_REFUSE_COMBINED)" || { echo "no reset_refuse run in $(T6_DESIGN)"; exit 1; }
t6-refuse-fails-%: $(T6_UNMENDED)/bench.f
	@if diff -rq $(T6_SRC)/rtl $(T6_BASE_SRC)/rtl > /dev/null; then echo "the bench's sources have no refusal patch to leave out"; exit 1; fi
	@echo "$*: $(call t6_run_args,$*)"
	-( $(call t6_run,$<,$*,$(T6_UNMENDED)/$*.log) ) > /dev/null
	grep -q '^BENCH FAIL' $(T6_UNMENDED)/$*.log
	grep -m 2 '^BENCH ERROR' $(T6_UNMENDED)/$*.log | cut -c1-200
	grep -q '^BENCH ERROR.*with its header at ring edge [12] of a core reset, [0-9]* ps after edge 0: taken, expected refused' $(T6_UNMENDED)/$*.log
	! grep -q '^BENCH ERROR.*refused, expected taken' $(T6_UNMENDED)/$*.log
	$(if $(filter $*,$(T6_REFUSE_COMBINED)),grep '^reset_refuse: lead .* 0 errors before the part' $(T6_UNMENDED)/$*.log)

# model self-test at six and eight tuples
t6_selftest = ( $(call simulate,$(1),model_selftest,$(2),--threads $(T6_BENCH_THREADS) --build-threads $(T6_BENCH_THREADS)) ) || exit 1; \
  grep -q '^model selftest: [0-9]* checks passed' $(2)
t6-model-selftest: $(T6_SIX)/selftest.f
	@$(call t6_selftest,$<,$(T6_SIX)/selftest.log)
t6-model-selftest-8: $(T6_EIGHT)/selftest.f
	@$(call t6_selftest,$<,$(T6_EIGHT)/selftest.log)
