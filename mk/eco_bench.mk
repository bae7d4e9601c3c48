# release 1.1
# The hash mode change is kept as patches to rtl, model, tb and the model's
# self-test. The patched copies live in $(ECO_SRC), rebuilt when the content
# of a source or a patch changes.
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/tests.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)) tests/cases/model_selftest.sv

ECO_RTL_FILES = $(RTL_FILES:%=$(ECO_SRC)/%)
ECO_MODEL_FILES = $(ECO_SRC)/model/cls_model_pkg.sv
ECO_BENCH_FILES = $(BENCH_FILES:%=$(ECO_SRC)/%)
ECO_SELFTEST_FILES = $(SELFTEST_FILES:%=$(ECO_SRC)/%)

$(ECO)/src.stamp: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))
$(ECO_SRC)/patched: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl model tb $(ECO_SRC)
	cp tests/cases/model_selftest.sv $(ECO_SRC)/tests/cases
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@
$(sort $(ECO_BENCH_FILES) $(ECO_SELFTEST_FILES)): $(ECO_SRC)/patched ;

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# runs of the hash mode on the patched bench
ECO_BENCH_DIR = $(ECO)/bench
ECO_RUNS = eco_zero_keys eco_vrf_zero eco_mode_clear eco_mode_rule eco_bloom_bits eco_registers eco_directed \
  eco_workload eco_spacing eco_overflow eco_full_table eco_ring_reset
eco_zero_keys_ARGS = +test=eco_zero_keys +seed=21
eco_vrf_zero_ARGS = +test=eco_vrf_zero +seed=22
eco_mode_clear_ARGS = +test=eco_mode_clear +seed=23
eco_mode_rule_ARGS = +test=eco_mode_rule +seed=24
eco_bloom_bits_ARGS = +test=eco_bloom_bits +seed=25
eco_registers_ARGS = +test=eco_registers +seed=26
eco_directed_ARGS = +test=eco_directed +seed=27
eco_workload_ARGS = +test=workload +seed=31 +hash_mode=1
eco_spacing_ARGS = +test=spacing +seed=32 +hash_mode=1
eco_overflow_ARGS = +test=overflow +seed=33 +hash_mode=1
eco_full_table_ARGS = +test=full_table +seed=34 +hash_mode=1
eco_ring_reset_ARGS = +test=reset_traffic +seed=35 +hash_mode=1

# sign-off's twelve runs, as its design file lists them
signoff_plusargs = python3 -c 'import json; print(json.load(open("designs/cls_slice.json"))["bench"]["plusargs"]$(1))'
SIGNOFF_RUNS = $(addprefix signoff,$(shell seq $(shell $(call signoff_plusargs,.__len__()))))
signoff_args = $(shell $(call signoff_plusargs,[$(patsubst signoff%,%,$(1)) - 1]))

.PHONY: bench-eco bench-eco-signoff bench-collision-eco bench-collision-eco-clear eco-tests-on-1.0 eco-mode-clear-compare \
  model-selftest-eco model-eco-case eco-ring-reset-case
bench-eco: $(ECO_RUNS:%=eco-run-%)
bench-eco-signoff: $(SIGNOFF_RUNS:%=eco-run-%)
bench-collision-eco: $(COLLISION_RUNS:%=eco-mode-run-%)
bench-collision-eco-clear: $(COLLISION_RUNS:%=eco-run-%)

$(ECO_BENCH_DIR)/obj/cls_tb: $(ECO_BENCH_FILES)
	$(call verilate,cls_tb,$(ECO_BENCH_DIR)/obj,$^)

eco-run-%: $(ECO_BENCH_DIR)/obj/cls_tb
	$< $(call run_args,$*) +period_ns=0.833 > $(ECO_BENCH_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|BENCH)' $(ECO_BENCH_DIR)/$*.log; exit $$status
	grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/$*.log

eco-mode-run-%: $(ECO_BENCH_DIR)/obj/cls_tb
	$< $($*_ARGS) +hash_mode=1 +period_ns=0.833 > $(ECO_BENCH_DIR)/$*_mode.log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|BENCH)' $(ECO_BENCH_DIR)/$*_mode.log; exit $$status
	grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/$*_mode.log

# The new directed runs on the 1.0 RTL must fail. Revision 0 is expected
# there, so that they fail on what they test and not on STATUS. The model
# needs the patched package, which only adds hash_offset, and the modules of
# the 1.0 RTL never call it.
ECO_ON_10 = $(ECO)/on_1.0
ECO_FAILING_RUNS = eco_zero_keys eco_vrf_zero eco_bloom_bits
run_args = $(or $($(1)_ARGS),$(call signoff_args,$(1)))
$(ECO_ON_10)/obj/cls_tb: $(ECO_SRC)/rtl/cls_pkg.sv $(filter-out rtl/cls_pkg.sv,$(RTL_FILES)) $(ECO_MODEL_FILES) $(SIMULATION_MODELS) $(ECO_SRC)/tb/cls_tb.sv
	$(call verilate,cls_tb,$(ECO_ON_10)/obj,$^)
eco-tests-on-1.0: $(ECO_FAILING_RUNS:%=eco-fails-%)
	$(call expect_failure,$(ECO_ON_10)/obj/cls_tb $(eco_registers_ARGS) +period_ns=0.833 > $(ECO_ON_10)/eco_registers.log 2>&1)
	grep -m 2 '^BENCH ERROR' $(ECO_ON_10)/eco_registers.log | cut -c1-200
	grep -q '^BENCH ERROR.* \(STATUS\|CONFIG\) reads' $(ECO_ON_10)/eco_registers.log
eco-fails-%: $(ECO_ON_10)/obj/cls_tb
	$(call expect_failure,$< $(call run_args,$*) +revision=0 +period_ns=0.833 > $(ECO_ON_10)/$*.log 2>&1)
	grep -m 2 '^BENCH ERROR' $(ECO_ON_10)/$*.log | cut -c1-200
	grep -q '^BENCH ERROR' $(ECO_ON_10)/$*.log

# With the mode clear, 1.1 gives the 1.0 results: the same runs on both
# designs pass with equal digests of every result.
ECO_COMPARE_RUNS = eco_mode_clear signoff1 signoff12 collision_directed
eco-mode-clear-compare: $(ECO_COMPARE_RUNS:%=eco-compare-%)
eco-compare-%: $(ECO_ON_10)/obj/cls_tb $(ECO_BENCH_DIR)/obj/cls_tb
	$(ECO_ON_10)/obj/cls_tb $(call run_args,$*) +revision=0 +period_ns=0.833 > $(ECO_ON_10)/compare_$*.log 2>&1
	$(ECO_BENCH_DIR)/obj/cls_tb $(call run_args,$*) +period_ns=0.833 > $(ECO_BENCH_DIR)/compare_$*.log 2>&1
	grep -h '^results digest' $(ECO_ON_10)/compare_$*.log $(ECO_BENCH_DIR)/compare_$*.log
	grep -q '^BENCH PASS' $(ECO_ON_10)/compare_$*.log
	grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/compare_$*.log
	test "$$(grep '^results digest' $(ECO_ON_10)/compare_$*.log)" = "$$(grep '^results digest' $(ECO_BENCH_DIR)/compare_$*.log)"

model-selftest-eco: $(ECO_SELFTEST_FILES)
	$(call verilate,model_selftest,$(ECO)/selftest/model,$^)
	$(ECO)/selftest/model/model_selftest > $(ECO)/selftest/model_run.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|model selftest)' $(ECO)/selftest/model_run.log; exit $$status

# the patched model without the offset
model-eco-case: $(ECO_SELFTEST_FILES)
	mkdir -p $(ECO)/selftest
	sed 's/return hash(tuple, masked_key) ^ offset(slice, tuple);/return hash(tuple, masked_key);/' $(ECO_MODEL_FILES) > $(ECO)/selftest/no_offset.sv
	if cmp -s $(ECO_MODEL_FILES) $(ECO)/selftest/no_offset.sv; then echo "the case left the model unchanged"; exit 1; fi
	$(call verilate,model_selftest,$(ECO)/selftest/no_offset,$(ECO_SRC)/rtl/cls_pkg.sv $(ECO)/selftest/no_offset.sv $(ECO_SRC)/tests/cases/model_selftest.sv)
	$(call expect_failure,$(ECO)/selftest/no_offset/model_selftest > $(ECO)/selftest/no_offset_run.log 2>&1)
	grep -m 3 '^FAIL' $(ECO)/selftest/no_offset_run.log | cut -c1-120
	grep -q 'FAIL mode 1 zero hash of tuple' $(ECO)/selftest/no_offset_run.log

# the ring reset clearing the mode, as in the first 1.1 RTL: resets under
# traffic in mode 1 must fail
ECO_RING_RESET_CASE = $(BUILD)/cases/eco_ring_reset
cases: eco-ring-reset-case
eco-ring-reset-case: $(ECO_BENCH_FILES)
	mkdir -p $(ECO_RING_RESET_CASE)
	sed 's/if (!core_rst_ring_n) begin/if (!ring_rst_n) begin/' $(ECO_SRC)/rtl/cls_slice_ctrl.sv > $(ECO_RING_RESET_CASE)/cls_slice_ctrl.sv
	if cmp -s $(ECO_SRC)/rtl/cls_slice_ctrl.sv $(ECO_RING_RESET_CASE)/cls_slice_ctrl.sv; then echo "the case left the RTL unchanged"; exit 1; fi
	$(call verilate,cls_tb,$(ECO_RING_RESET_CASE)/obj,$(patsubst $(ECO_SRC)/rtl/cls_slice_ctrl.sv,$(ECO_RING_RESET_CASE)/cls_slice_ctrl.sv,$(ECO_BENCH_FILES)))
	$(call expect_failure,$(ECO_RING_RESET_CASE)/obj/cls_tb $(eco_ring_reset_ARGS) +period_ns=0.833 > $(ECO_RING_RESET_CASE)/run.log 2>&1)
	grep -m 3 '^BENCH ERROR' $(ECO_RING_RESET_CASE)/run.log | cut -c1-200
	grep -q '^BENCH ERROR.*\(register 0002 reads 0000, expected 0001\|MISMATCH for the key\)' $(ECO_RING_RESET_CASE)/run.log
