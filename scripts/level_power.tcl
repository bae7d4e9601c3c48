# power of one level at a stage, for the drop estimate before sign-off
# Every net toggles once in ten cycles, and the slices in the top draw what
# POWER_SLICE_MW gives each of them.
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty $library
}
read_db $::env(POWER_DB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match *3_* [file tail $::env(POWER_DB)]]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set_power_activity -global -activity 0.1

set block [ord::get_db_block]
set macros {}
set slices 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cls_slice"} {
    incr slices
  } elseif {[$master getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set macro 0.0
foreach name $macros {
  set macro [expr {$macro + [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]}]
}
set slice_mw [expr {[info exists ::env(POWER_SLICE_MW)] && $::env(POWER_SLICE_MW) ne "" ? $::env(POWER_SLICE_MW) : 0.0}]
set die [$block getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set level_mw [expr {1e3 * $total + $slices * $slice_mw}]
puts [format "power %.2f mW: cells %.2f mW, %d SRAMs %.2f mW, %d slices %.2f mW; die %.1f um2, %.3f mW per 1000 um2" \
  $level_mw [expr {1e3 * ($total - $macro)}] [llength $macros] [expr {1e3 * $macro}] $slices [expr {$slices * $slice_mw}] \
  $area [expr {1e3 * $level_mw / $area}]]
