foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Each branch net's own held wiring comes in as a special net of its own.
# Its shapes go onto the branch net, so that the router meets them as metal
# of the same net at the join pin, and the held net goes.
set route_nets {}
set file [open $::env(ECO_ROUTE)]
while {[gets $file line] >= 0} {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    fail "branch net $name is not a routable net of the scratch DEF"
  }
  lappend route_nets $net
  set held [$block findNet ${name}__held]
  if {$held eq "NULL"} {
    continue
  }
  # The router takes held metal on the join pin for a blockage and finds no
  # access to the pin, so the held via and M1 on that pin stay out of the
  # scratch layout; the layout keeps them, and the branch lands on the pin
  # beside them.
  set join_name [lindex $line end]
  set slash [string last / $join_name]
  set join [[$block findInst [string range $join_name 0 [expr {$slash - 1}]]] findITerm [string range $join_name [expr {$slash + 1}] end]]
  set pin_box [$join getBBox]
  set target [odb::dbSWire_create $net ROUTED]
  set shapes 0
  set left 0
  foreach swire [$held getSWires] {
    foreach box [$swire getWires] {
      set on_pin [expr {[$box xMin] <= [$pin_box xMax] && [$box xMax] >= [$pin_box xMin] \
        && [$box yMin] <= [$pin_box yMax] && [$box yMax] >= [$pin_box yMin]}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$box getTechLayer] getName]
      }
      if {$on_pin && $bottom eq "M1"} {
        incr left
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $target $via $x $y NONE
      } else {
        odb::dbSBox_create $target [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbNet_destroy $held
  puts "branch: $name joins $shapes held shapes at $join_name, $left on the pin left out"
}
close $file

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr open_nets
  }
}
if {$open_nets != [llength $route_nets]} {
  fail "$open_nets nets are open to the router, [llength $route_nets] branch nets listed"
}

# branches on M2 and M3 only, so that V3 and above keep 2.1's shapes
set_routing_layers -signal M2-M3
global_route -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M3 -verbose 0

set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set report [open $reports/eco_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
# The held wiring of a branch net meets that net's other pins, which are
# left off the net here, and its via landings lack the pin shapes that they
# sit on in the layout, so the report also holds markers of held shapes
# alone. Those that touch a branch are sorted out from the written DEF.
puts "route: [llength $route_nets] branch nets, $violations markers in the scratch layout"
write_def $::env(RESULTS_DIR)/eco_branches.def
