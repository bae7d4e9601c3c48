source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
set results $::env(RESULTS_DIR)
read_db $results/3_1_place.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]

# chains 0 to 2 share the core flops evenly, chain 3 takes the ring flops
set flops [scan_flops_by_clock $block]
if {[lsort [dict keys $flops]] ne {core_clk ring_clk}} {
  error "scan flops on clocks [dict keys $flops], expected core_clk and ring_clk"
}
set first_stages [first_stages $block]
set chains [split_chains [serpentine [dict get $flops core_clk]] 3 $first_stages]
lappend chains {*}[split_chains [serpentine [dict get $flops ring_clk]] 1 $first_stages]
set clocks {core_clk core_clk core_clk ring_clk}
puts "scan stitch: [llength $first_stages] synchronizer first stages kept off the chain ends"

# stitching
# scan_in[c] feeds the head. scan_out[c] is scan_en AND the tail, as in the
# RTL, which keeps it constant in functional mode; the new gate takes the
# place of the constant that synthesis left on the port, whose driver and any
# other readers move to a net of their own.
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain < 4} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set tail [link_chain $block [lindex $chains $chain] $head scan_$chain]

  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set iterms [$output getITerms]
  if {[llength $iterms]} {
    set constant [odb::dbNet_create $block "scan_out_constant_$chain"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $constant
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $tail
  [$gate findITerm Y] connect $output
  $gate setLocation {*}[[lindex $chains $chain end] getLocation]
  $gate setPlacementStatus PLACED
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops on [lindex $clocks $chain]"
}
write_chains $results/scan_chains.txt $chains $clocks

# ties and buffers that drove the old constant outputs and now drive nothing;
# dont_touch cells (the spares of release 2.1) stay
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

global_connect
write_db $results/3_2_scan_stitch.odb
write_def $results/3_2_scan_stitch.def
