# The 1.35 GHz grade runs every layout stage at the router's high effort,
# which repairs setup by rebuilding cones of logic and placing them again.
GRADE_TIMING_SETTINGS_TCL = $(CURDIR)/tools/timing_settings_1350.tcl
GRADE_TOOL_HOOKS = $(TOOL_HOOKS) tools/grade.mk tools/timing_settings_1350.tcl
