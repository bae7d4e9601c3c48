source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
set results $::env(RESULTS_DIR)
read_db $results/3_1_place.odb
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# The chains run through the slices in the order nw, ne, sw, se, as the RTL
# connects them. The top's own flops are stitched between the scan_out of
# u_slice_se and the gate on the top's scan_out, three core chains and one
# ring chain as in the slices.
set flops [scan_flops_by_clock $block]
if {[lsort [dict keys $flops]] ne {core_clk ring_clk}} {
  error "scan flops on clocks [dict keys $flops], expected core_clk and ring_clk"
}
set first_stages [first_stages $block]
set chains [split_chains [serpentine [dict get $flops core_clk]] 3 $first_stages]
lappend chains {*}[split_chains [serpentine [dict get $flops ring_clk]] 1 $first_stages]
set clocks {core_clk core_clk core_clk ring_clk}
puts "scan stitch: [llength $first_stages] synchronizer first stages kept off the chain ends"

set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain < 4} {incr chain} {
  set gate [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
  set from_slice ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $scan_enable} {
      set from_slice $iterm
    }
  }
  if {$from_slice eq ""} {
    error "no slice input on the gate of scan_out\[$chain\]"
  }
  set head [$from_slice getNet]
  $from_slice disconnect
  $from_slice connect [link_chain $block [lindex $chains $chain] $head scan_$chain]
  puts "scan chain $chain: [llength [lindex $chains $chain]] top flops on [lindex $clocks $chain]"
}
write_chains $results/scan_chains.txt $chains $clocks

global_connect
write_db $results/3_2_scan_stitch.odb
write_def $results/3_2_scan_stitch.def
