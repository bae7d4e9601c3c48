# laypnr's own check that the placement will route clean; it routes a copy.
# Its verdict is a forecast: the slice it called "may not route" (4.1
# violations a net after a first pass) routed clean in 13 minutes. The route
# stage and sign-off's routing and drc groups judge the routed layout, so a
# failed forecast is reported and the flow goes on.
if {![check_routability -report_file $routability_report]} {
  puts "WARNING the routability forecast failed, see $routability_report"
}
