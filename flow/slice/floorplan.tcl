read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design cls_slice
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline
# The core is the whole die. 3984 sites by 408 rows gives 215.136 x 110.16 um,
# whose width and height are whole multiples of the M5 pitch (48 nm) and whose
# height is a multiple of 2.16 um, so macros flush with the top edge sit on
# the M4 tracks.
set die_width 215.136
set die_height 110.16
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# macro wall
# Six columns of 84 um along the north edge, flush with the north and east
# edges: two Bloom columns of two stacked 256x64 SRAMs, then four 256x128 rule
# banks. The pins of a fakeram are all on its west edge, so each pair of
# columns faces across a channel (west column MY, east column R0) and the
# backs of neighbouring pairs abut.
set block [ord::get_db_block]
proc macros_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set bloom [macros_of $block fakeram_256x64 *bloom*]
set banks [macros_of $block fakeram_256x128 *bank*]
if {[llength $bloom] != 4 || [llength $banks] != 4} {
  error "expected 4 Bloom SRAMs and 4 rule banks, found [llength $bloom] and [llength $banks]"
}

set site 0.054
set column_width 16.72
# Every net of a channel leaves it through its mouth at the south end, since
# the macros block M1 to M4 and M5 runs north to south. At 14 um about 700
# nets had to pass the mouth of the first rule channel, where global routing
# counted 662 tracks, and it overflowed. The Bloom channel serves four SRAMs
# and about 870 nets. Each um of channel gives about 48 tracks on M3 and M5.
set channels {22.0 18.0 18.0}
set wall_height 84.0
set wall_y [expr {$die_height - $wall_height}]
# Macros that abut leave slivers of the site grid between their M4 shapes,
# which the router marks as spacing faults, so backs and stacked Bloom SRAMs
# keep a small gap.
set back_gap 0.432
set stack_gap 0.54

# column x positions on the site grid, every channel at least that wide, the
# last column flush with the east edge
set columns {}
set x 0.0
for {set column 0} {$column < 6} {incr column} {
  set x [expr {ceil($x / $site - 1e-6) * $site}]
  lappend columns $x
  set gap [expr {$column % 2 == 0 ? [lindex $channels [expr {$column / 2}]] : $back_gap}]
  set x [expr {$x + $column_width + $gap}]
}
set shift [expr {floor(($die_width - $x) / $site + 1e-6) * $site}]
set columns [lmap x $columns {expr {$x + $shift}}]

# the Bloom SRAMs k = 0, 1 form column 0 and k = 2, 3 column 1, lower index on top
foreach {index inst} [list 0 [lindex $bloom 0] 1 [lindex $bloom 1] 2 [lindex $bloom 2] 3 [lindex $bloom 3]] {
  set column [expr {$index / 2}]
  set orient [expr {$column == 0 ? "MY" : "R0"}]
  set y [expr {$index % 2 == 0 ? $wall_y + 42.0 : $wall_y - $stack_gap}]
  place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $y] -orientation $orient
}
foreach bank {0 1 2 3} {
  set column [expr {$bank + 2}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [[lindex $banks $bank] getName] \
    -location [list [lindex $columns $column] $wall_y] -orientation $orient
}
foreach inst [concat $bloom $banks] {
  $inst setPlacementStatus FIRM
}

# halos and channel mouths
# A 2 um hard blockage rings every macro. The lowest 8 um of each channel is
# a soft blockage: global placement leaves the mouth to the nets that leave
# the channel, and repair and detailed placement may still use it. Below the
# wall, where those nets fan out, cells are held to 40% over 8 um and 6 um to
# either side; without that the corners of the mouths asked for a third more
# tracks than detailed routing fills.
set halo 2.0
set mouth 8.0
set fan_out 8.0
set fan_out_side 6.0
foreach inst [concat $bloom $banks] {
  set box [$inst getBBox]
  set x0 [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $halo)}]
  set y0 [expr {max(0, [ord::dbu_to_microns [$box yMin]] - $halo)}]
  set x1 [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $halo)}]
  set y1 [expr {min($die_height, [ord::dbu_to_microns [$box yMax]] + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
foreach pair {0 2 4} {
  set x0 [expr {[lindex $columns $pair] + $column_width + $halo}]
  set x1 [expr {[lindex $columns [expr {$pair + 1}]] - $halo}]
  create_blockage -region [list $x0 [expr {$wall_y - $halo}] $x1 [expr {$wall_y + $mouth}]] -soft
  create_blockage -region [list [expr {$x0 - $halo - $fan_out_side}] [expr {$wall_y - $halo - $fan_out}] \
    [expr {$x1 + $halo + $fan_out_side}] [expr {$wall_y - $halo}]] -max_density 40
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Every pin is on M5 along the south edge, which faces the spine. Keys take
# the west, results the east, and the ring, scan, clock and reset pins the
# middle. The order along x is the same in all four placed slices.
proc pin_row {names start pitch} {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set track 0.048
set track_offset 0.012
set key_pins [concat key_valid [bits key_data 112]]
set middle_pins [concat ring_in_valid [bits ring_in_data 16] scan_en [bits scan_in 4] \
  core_rst_n core_clk ring_clk ring_rst_n [bits scan_out 4] ring_out_valid [bits ring_out_data 16]]
set result_pins [concat result_valid [bits result_data 23]]
pin_row $key_pins [expr {$track_offset + 100 * $track}] [expr {16 * $track}]
pin_row $middle_pins [expr {$track_offset + 2100 * $track}] [expr {24 * $track}]
pin_row $result_pins [expr {$track_offset + 3900 * $track}] [expr {20 * $track}]

report_design_area
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
