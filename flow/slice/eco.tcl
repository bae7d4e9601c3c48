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

# offset bits of each tuple, fixed by the hash offset in the package:
# B = 21 and C = 42 in every tuple, bank = t mod 4, bank row bit 0 = t / 4
set offset_bits {}
for {set tuple 0} {$tuple < 8} {incr tuple} {
  set bits {13 15 17 20 22 24}
  if {$tuple & 1} { lappend bits 25 }
  if {$tuple & 2} { lappend bits 26 }
  if {$tuple & 4} { lappend bits 27 }
  lappend offset_bits $bits
}

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the database"
  }
  return $inst
}

# Every flop of the design has only a QN output, so the net of a register
# carries its complement.
proc register_net {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc hash_register {tuple bit} {
  return [format {g_tuple[%d].u_hash.hash[%d]$_DFF_P_} $tuple $bit]
}

proc point_of {inst} {
  return [[$inst getBBox] xMin]:[[$inst getBBox] yMin]:[[$inst getMaster] getName]
}

# paths through the changed bits and the worst path of each group
proc report_eco_timing {stage} {
  set file $::reports/eco_${stage}_paths.txt
  set worst {}
  foreach bits $::offset_bits tuple {0 1 2 3 4 5 6 7} {
    foreach bit $bits {
      set pin [get_pins -of_objects [get_cells [hash_register $tuple $bit]] -filter "name==QN"]
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $tuple $bit]
      }
    }
  }
  lassign $worst slack tuple bit
  puts [format "eco %s: worst setup through a changed hash bit %.1f ps (tuple %d bit %d)" $stage $slack $tuple $bit]
  set pin [get_pins -of_objects [get_cells [hash_register $tuple $bit]] -filter "name==QN"]
  report_checks -through $pin -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  foreach corner {slow fast} {
    puts [format "eco %s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

source $::env(EXTRACTION_TCL)
report_eco_timing before

# 1.0 placement, to prove afterwards that no cell moved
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

# new cells
set new_cells {}
set touched_nets {}
set round_nets {}

# Nets take the name of the gate that drives them with _net added, since a
# cell and a net of one name cannot both be read back from the netlist.
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  touch $net
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
  if {[lsearch -exact $::round_nets $net] < 0} {
    lappend ::round_nets $net
  }
}

proc place_near {inst near} {
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# gate master name {pin net ...} output_net near
proc gate {master name inputs output near} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  [$inst findITerm [expr {[string match DFF* $master] ? "QN" : "Y"}]] connect $output
  touch $output
  place_near $inst $near
  lappend ::new_cells $inst
  return $inst
}

set node u_ctrl.u_node
set anchor [register "$node.owned\$_SDFFE_PP0P_"]

# inputs of the new register logic, each a register's complement but the
# ring valid, which comes from its input buffer
set address_complement {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address_complement [register_net [format {%s.address[%d]$_DFFE_PP_} $node $bit]]
}
set position_complement {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend position_complement [register_net [format {%s.position[%d]$_SDFFE_PP0P_} $node $bit]]
}
set armed_complement [register_net "$node.armed\$_SDFF_PP0_"]
set owned_complement [register_net "$node.owned\$_SDFFE_PP0P_"]
set owned_write_complement [register_net "$node.owned_write\$_SDFFE_PP0P_"]
set data_complement [register_net "$node.out_data\[0\]\$_SDFF_PP0_"]
set reset_complement [register_net "u_ring_reset.rst_n\$_DFF_P_"]
set core_reset_complement [register_net "u_core_reset_ring.rst_n\$_DFF_P_"]
set valid_buffer [[$block findBTerm ring_in_valid] getNet]
set ring_valid ""
foreach iterm [$valid_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    set ring_valid [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$ring_valid eq ""} {
  error "ring_in_valid has no input buffer"
}

# address decode: CONFIG (0x0002) and STATUS (0x0000) share bits 15 to 2
set upper {}
foreach group {{2 3 4 5} {6 7 8 9} {10 11 12 13} {14 15}} index {0 1 2 3} {
  set pins {}
  foreach bit $group letter {A B C D} {
    if {$bit ne ""} {
      lappend pins $letter [lindex $address_complement $bit]
    }
  }
  set net [new_net eco_address_upper_$index]
  set master [expr {[llength $group] == 2 ? "AND2x2" : "AND4x1"}]
  gate ${master}_ASAP7_75t_L eco_address_upper_$index $pins $net $anchor
  lappend upper $net
}
set upper_zero [new_net eco_address_upper_zero]
gate AND4x1_ASAP7_75t_L eco_address_upper_zero [list A [lindex $upper 0] B [lindex $upper 1] C [lindex $upper 2] D [lindex $upper 3]] $upper_zero $anchor
set address_one [new_net eco_address_one]
gate INVx1_ASAP7_75t_L eco_address_one [list A [lindex $address_complement 1]] $address_one $anchor
set config_address [new_net eco_config_address]
gate AND3x1_ASAP7_75t_L eco_config_address [list A $upper_zero B [lindex $address_complement 0] C $address_one] $config_address $anchor
set status_address [new_net eco_status_address]
gate AND3x1_ASAP7_75t_L eco_status_address [list A $upper_zero B [lindex $address_complement 0] C [lindex $address_complement 1]] $status_address $anchor

# ring write of CONFIG: reset released, owned write frame, position 3, no valid word
set write_high [new_net eco_write_high]
gate NOR3x1_ASAP7_75t_L eco_write_high [list A $reset_complement B $owned_complement C $owned_write_complement] $write_high $anchor
set write_low [new_net eco_write_low]
gate NOR3x1_ASAP7_75t_L eco_write_low [list A [lindex $position_complement 0] B [lindex $position_complement 1] C $ring_valid] $write_low $anchor
set write_enable [new_net eco_write_enable]
gate AND3x1_ASAP7_75t_L eco_write_enable [list A $write_high B $write_low C [lindex $position_complement 2]] $write_enable $anchor
set config_write [new_net eco_config_write]
gate AND2x2_ASAP7_75t_L eco_config_write [list A $write_enable B $config_address] $config_write $anchor

# Hash mode register, cleared by the ring's view of the core reset. A write
# can end after that view asserted, so the clear also covers the write.
set mode_complement [new_net eco_hash_mode_complement]
set mode [new_net eco_hash_mode]
set write_bit [new_net eco_write_bit]
gate INVx1_ASAP7_75t_L eco_write_bit [list A $data_complement] $write_bit $anchor
set keep [new_net eco_config_keep]
gate INVx1_ASAP7_75t_L eco_config_keep [list A $config_write] $keep $anchor
set mode_select [new_net eco_hash_mode_select]
gate AOI22x1_ASAP7_75t_L eco_hash_mode_select [list A1 $config_write A2 $write_bit B1 $keep B2 $mode] $mode_select $anchor
set mode_next [new_net eco_hash_mode_next]
gate NOR2x1_ASAP7_75t_L eco_hash_mode_next [list A $mode_select B $core_reset_complement] $mode_next $anchor
set mode_name "u_ctrl.hash_mode\$_SDFFE_PP0P_"
set mode_register [gate DFFHQNx1_ASAP7_75t_L $mode_name [list D $mode_next] $mode_complement $anchor]
set ring_leaf [[$anchor findITerm CLK] getNet]
[$mode_register findITerm CLK] connect $ring_leaf
touch $ring_leaf

# CONFIG and STATUS reads: the data word of an owned read frame
set read_high [new_net eco_read_high]
gate AND4x1_ASAP7_75t_L eco_read_high [list A $ring_valid B [lindex $position_complement 0] C [lindex $position_complement 2] D $owned_write_complement] $read_high $anchor
set read_low [new_net eco_read_low]
gate NOR3x1_ASAP7_75t_L eco_read_low [list A $armed_complement B [lindex $position_complement 1] C $owned_complement] $read_low $anchor
set read_word [new_net eco_read_word]
gate AND2x2_ASAP7_75t_L eco_read_word [list A $read_high B $read_low] $read_word $anchor

gate INVx3_ASAP7_75t_L eco_hash_mode [list A $mode_complement] $mode $mode_register
set mode_read [new_net eco_mode_read]
gate AND3x1_ASAP7_75t_L eco_mode_read [list A $read_word B $config_address C $mode] $mode_read $anchor
set revision_read [new_net eco_revision_read]
gate AND2x2_ASAP7_75t_L eco_revision_read [list A $read_word B $status_address] $revision_read $anchor

# each read bit joins the data register's next state
foreach bit {0 12} term [list $mode_read $revision_read] {
  set data_register [register [format {%s.out_data[%d]$_SDFF_PP0_} $node $bit]]
  set data_pin [$data_register findITerm D]
  set old_next [$data_pin getNet]
  $data_pin disconnect
  set next [new_net eco_read_data_$bit]
  $data_pin connect $next
  touch $old_next
  gate OR2x2_ASAP7_75t_L eco_read_data_$bit [list A $old_next B $term] $next $data_register
}

# A scan link is a path through buffers and inverters that ends only in scan
# inputs, chain-end gates or ports. It stays on the register's own net, so
# that the chains keep the 1.0 order and values.
proc chain_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
    return 1
  }
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && ![chain_only $load]} {
      return 0
    }
  }
  return 1
}

proc functional_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
    return 0
  }
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 1
  }
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![functional_only $load]} {
      return 0
    }
  }
  return 1
}

# The offset XOR takes the functional loads of a hash register's net. A
# buffer or inverter that also feeds a scan link stays, and its own
# functional loads get an XOR of their own (XOR with the mode bit passes an
# inverter unchanged).
proc offset_net {net name tuple_mode near} {
  set moved {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [chain_only $load]} {
      continue
    }
    if {[functional_only $load]} {
      lappend moved $load
    } else {
      set inst [$load getInst]
      offset_net [[$inst findITerm Y] getNet] ${name}_[$inst getName] $tuple_mode $inst
    }
  }
  if {[llength $moved] == 0} {
    return
  }
  touch $net
  set offset [new_net $name]
  foreach load $moved {
    $load disconnect
    $load connect $offset
    incr ::offset_loads
  }
  gate XOR2x1_ASAP7_75t_L $name [list A $net B $tuple_mode] $offset $near
}

# offset XOR after each hash register, one mode buffer a tuple
set offset_loads 0
foreach bits $offset_bits tuple {0 1 2 3 4 5 6 7} {
  set first [register [hash_register $tuple [lindex $bits 0]]]
  set tuple_mode [new_net eco_hash_mode_$tuple]
  gate BUFx4_ASAP7_75t_L eco_hash_mode_$tuple [list A $mode] $tuple_mode $first
  foreach bit $bits {
    set hash [register [hash_register $tuple $bit]]
    offset_net [[$hash findITerm QN] getNet] [format eco_hash_%d_%d $tuple $bit] $tuple_mode $hash
  }
}
puts "eco: [llength $new_cells] cells added, $offset_loads hash loads moved behind the offset"

# Only cells that 1.0 did not have may move: every 1.0 cell is held for
# the legaliser, and a cell that moved or changed its master stops the stage.
proc legalize_new_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  dict for {name point} $::placed_before {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [point_of $inst] ne $point} {
      puts "eco: 1.0 cell $name moved, resized or removed"
      incr changed
    }
  }
  if {$changed > 0} {
    error "the ECO changed $changed cells of 1.0"
  }
}

# touched nets are routed again from the start
proc route_touched_nets {round} {
  foreach net $::round_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $::round_nets] nets to route"
  set ::round_nets {}
  global_route -end_incremental

  lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
  detailed_route -output_drc $::reports/eco_route_${round}_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
}

legalize_new_cells
route_touched_nets 1

# Hold at the fast corner is kept 15 ps clear, as in the 1.0 slice, so that
# the slice keeps 10 ps in the top's context. The new XOR shortens the wire
# from a hash register to the first buffer of its scan link.
source $::env(EXTRACTION_TCL)
puts [format "eco routed: hold %.1f ps at the fast corner" [worst_slack -min -corner fast]]
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set hold_margin 15
source $::env(HOLD_REPAIR_TCL)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        touch [$iterm getNet]
      }
    }
  }
}
legalize_new_cells
route_touched_nets 2
check_antennas -report_file $reports/eco_antenna.rpt

set file [open $reports/eco_nets.txt w]
foreach net $touched_nets {
  puts $file [$net getName]
}
close $file
set file [open $reports/eco_cells.txt w]
foreach inst $new_cells {
  puts $file "[$inst getName] [[$inst getMaster] getName] [point_of $inst]"
}
close $file
puts "eco: [llength $new_cells] cells added, [llength $touched_nets] nets routed again"

# fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

source $::env(EXTRACTION_TCL)
write_spef $results/6_final.spef
report_eco_timing after
report_design_area
report_cell_usage > $reports/6_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
