# Routed design and parasitics at SS, TT and FF in one session, so that the
# reference pin of each port budget is the register nearest the mean clock
# arrival at every corner, as sign-off picks it.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(TIMING_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

proc corner_slacks {} {
  set slacks {}
  foreach corner $::corners {
    lappend slacks $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}
