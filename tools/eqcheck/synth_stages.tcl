# The flow's own synthesis, run again with its inner stages kept as hints for
# eqcheck. The stages do not change the netlist, and the recipe compares the
# netlist of this run with the flow's before it trusts them.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(STAGES_DIR)
}
source [file join [file dirname [info script]] .. synth.tcl]
