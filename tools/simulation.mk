# simulation of the project's own benches

# Netlists run on delay-free cell models that synthesis writes from the
# slow-corner Liberty files. Clock gates and SRAMs get none there, so the
# benches' own models of those cells are added.
# $(1) libraries, $(2) model file, $(3) log
cell_models = $(SYNTHESIS) models $(foreach library,$(1),--lib $(library)) -o $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# four states, from a fixed seed; $(1) file list, $(2) bench top, $(3) log, $(4) plusargs
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 $(4) > $(3) 2>&1; status=$$?; tail -5 $(3); exit $$status

# the RTL testbench at a fixed thread count; $(1) file list, $(2) log, $(3) plusargs, $(4) threads
simulate_bench = $(SIMULATOR) sim -f $(1) --top cls_tb --seed 1 --threads $(4) --build-threads $(4) $(3) > $(2) 2>&1; \
  status=$$?; grep -E '^(FIGURE|BENCH)' $(2); exit $$status
