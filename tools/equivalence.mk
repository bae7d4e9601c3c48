# equivalence of a layout netlist with the RTL

# The inner stages of a second synthesis run guide the proof. They belong to
# the flow's netlist only if that run writes the same netlist, which the
# recipe compares. eqcheck refuses paths through links and inputs in its
# working folder, so each job runs in the real path of its folder with the
# inputs in inputs/.
EQUIVALENCE_WALL ?= 900

# $(1) top, $(2) libraries, $(3) reference file
equivalence_reference = $(SYNTHESIS) ref --top $(1) $(foreach library,$(2),--lib $(library)) \
  --remove-port scan_out --findings $(3).findings -o $(3) $(RTL_FILES)

# $(1) stages folder, $(2) results folder, $(3) log; the synthesis settings go before it
equivalence_stages = STAGES_DIR=$(1) RESULTS_DIR=$(2) REPORTS_DIR=$(2) \
  $(SYNTHESIS) tools/eqcheck/synth_stages.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# $(1) job folder, $(2) top, $(3) libraries, $(4) threads
# With two clocks the job turns control_rule off, which leaves glitches and
# crossings to sign-off.
equivalence_job = sed -e 's|@TOP@|$(2)|' -e "s|@LIBRARIES@|$(foreach library,$(3),'$(library)',)|" \
  -e 's|,]|]|' -e 's|@THREADS@|$(4)|' -e 's|@WALL@|$(EQUIVALENCE_WALL)|' tools/eqcheck/job.yaml > $(1)/job.yaml

# only exit 0 is a proof; 2 (no answer) fails as well
equivalence_prove = cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -5 run.log; exit $$status
