# laypnr's own check that the placement will route clean; it routes a copy
if {![check_routability -report_file $routability_report]} {
  error "the placement does not route clean, see $routability_report"
}
