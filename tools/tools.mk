# synthesis: gatesyn runs tools/synth.tcl, settings come from the environment
SYNTHESIS = gatesyn
synthesize = $(SYNTHESIS) --run-record $(1).json tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# layout stages: laypnr runs the OpenROAD scripts under flow/
ROUTER = laypnr
layout = $(ROUTER) -threads $(NUM_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# hooks that hold the router's own commands, which the layout stages source
export TIMING_SETTINGS_TCL = $(CURDIR)/tools/timing_settings.tcl
export PATH_REPORT_TCL = $(CURDIR)/tools/path_report.tcl
export HOLD_REPAIR_TCL = $(CURDIR)/tools/hold_repair.tcl
export ROUTABILITY_TCL = $(CURDIR)/tools/routability.tcl
export ROUTED_REPAIR_TCL = $(CURDIR)/tools/routed_repair.tcl
export EXTRACTION_TCL = $(CURDIR)/tools/extraction.tcl
TOOL_HOOKS = tools/timing_settings.tcl tools/path_report.tcl tools/hold_repair.tcl tools/routability.tcl \
  tools/routed_repair.tcl tools/extraction.tcl
