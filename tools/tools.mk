# synthesis: gatesyn runs tools/synth.tcl, settings come from the environment
SYNTHESIS = gatesyn
synthesize = $(SYNTHESIS) --run-record $(1).json tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# layout stages: laypnr runs the OpenROAD scripts under flow/
ROUTER = laypnr
layout = $(ROUTER) -threads $(NUM_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# hooks that the layout stages source for the router's own timing settings
export TIMING_SETTINGS_TCL = $(CURDIR)/tools/timing_settings.tcl
export PLAIN_TIMING_TCL = $(CURDIR)/tools/plain_timing.tcl
export PATH_REPORT_TCL = $(CURDIR)/tools/path_report.tcl
TOOL_HOOKS = tools/timing_settings.tcl tools/plain_timing.tcl tools/path_report.tcl
