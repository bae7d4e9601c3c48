source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_2_pdn.odb

# scan flops
# Every plain flop becomes the scan flop of the same drive (DFFHQNxN to SDFHxN,
# both with QN only), with SE on scan_en and SI left open until the chains are
# stitched after global placement. Flops with an asynchronous reset have no
# scan twin and stay, which leaves only the first two stages of the reset
# synchronizers out of the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(.*)$} $master -> edge drive flavor]} {
    if {[string match DFF* $master]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept flops with asynchronous reset kept"

global_connect
report_design_area
write_db $results/2_3_scan_swap.odb
write_def $results/2_3_scan_swap.def
