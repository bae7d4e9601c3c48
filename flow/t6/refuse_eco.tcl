source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc point_of {inst} {
  return [[$inst getBBox] xMin]:[[$inst getBBox] yMin]:[[$inst getMaster] getName]
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "instance $name is not in the 3.0 database"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# New nets start with refuse_; every other name must be a 3.0 net.
set touched_nets {}
proc net_of {name} {
  set net [$::block findNet $name]
  if {[string match refuse_* $name]} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $net setSigType SIGNAL
    }
  } elseif {$net eq "NULL"} {
    fail "net $name is not in the 3.0 database"
  }
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
  return $net
}

source $::env(EXTRACTION_TCL)
foreach corner {slow fast} {
  puts [format "refuse before %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# 3.0 placement, to prove afterwards that no cell moved
set placed_before [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set placed_before [$inst getName] [point_of $inst]
  }
}

# Fill goes and comes back after the new cells are placed.
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# the patch: cell MASTER NAME PIN=NET ... near INSTANCE, and cut INSTANCE/PIN NET
set new_cells {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  regsub {#.*} $line {} line
  if {[llength $line] == 0} {
    continue
  }
  switch -- [lindex $line 0] {
    cell {
      lassign $line - master name
      if {[lindex $line end-1] ne "near"} {
        fail "cell $name has no near instance"
      }
      set cell [[ord::get_db] findMaster $master]
      if {$cell eq "NULL"} {
        fail "no master $master"
      }
      if {![string match refuse_* $name]} {
        fail "new cell $name does not start with refuse_"
      }
      set inst [odb::dbInst_create $block $cell $name]
      foreach assignment [lrange $line 3 end-2] {
        lassign [split $assignment =] pin net
        [pin_of $inst $pin] connect [net_of $net]
      }
      set box [[instance [lindex $line end]] getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
    }
    cut {
      set target [lindex $line 1]
      set slash [string last / $target]
      set inst [instance [string range $target 0 [expr {$slash - 1}]]]
      set iterm [pin_of $inst [string range $target [expr {$slash + 1}] end]]
      set old [$iterm getNet]
      if {$old eq "NULL"} {
        fail "$target is on no net"
      }
      net_of [$old getName]
      $iterm disconnect
      $iterm connect [net_of [lindex $line 2]]
      puts "cut: $target leaves [$old getName] for [lindex $line 2]"
    }
    default {
      fail "patch line not understood: $line"
    }
  }
}
close $patch
puts "refuse: [llength $new_cells] cells added, [llength $touched_nets] nets touched"

# Only the new cells may move: every 3.0 cell is held for the legaliser, and
# a cell that moved or changed its master stops the stage.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set changed 0
dict for {name point} $placed_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [point_of $inst] ne $point} {
    puts "refuse: 3.0 cell $name moved, resized or removed"
    incr changed
  }
}
if {$changed > 0} {
  fail "the ECO changed $changed cells of 3.0"
}

# touched nets are routed again from the start
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/refuse_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer
check_antennas -report_file $reports/refuse_antenna.rpt

set file [open $reports/refuse_nets.txt w]
foreach net $touched_nets {
  puts $file [$net getName]
}
close $file
set file [open $reports/refuse_cells.txt w]
foreach inst $new_cells {
  puts $file "[$inst getName] [[$inst getMaster] getName] [point_of $inst]"
}
close $file

# fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

source $::env(EXTRACTION_TCL)
write_spef $results/6_final.spef
foreach corner {slow fast} {
  puts [format "refuse after %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/6_paths.txt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/6_hold.txt
report_design_area
report_cell_usage > $reports/6_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
