read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design cls_top
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline
# Two slices and the 12 um channel between them, then the east column, make
# the width (508.302 um, 9413 sites, with the slice of 1.0); two slice rows
# and the spine make the height (245.16 um, 908 rows). The slice's size is
# read from its abstract. Its width is a whole number of sites and its
# height of rows, the channel is 11.988 um (222 sites) and the spine
# 24.84 um (92 rows), so every slice edge lies on the site and row grid.
set slice_master [[ord::get_db] findMaster cls_slice]
if {$slice_master eq "NULL"} {
  error "no abstract of cls_slice"
}
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set channel 11.988
set spine 24.84
set east_column 66.042
set die_width [expr {2 * $slice_width + $channel + $east_column}]
set die_height [expr {2 * $slice_height + $spine}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
# The slice pins are M5 stubs 0.084 um long at the slice edge, reached by a
# via from M6. With the platform's M6 tracks (0.016 + 0.064 n) no via fits
# inside the pins of the mirrored south slices, and the router finds no
# access to them. From 0.052 a track falls inside the pins of both rows.
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.052 -y_pitch 0.064
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# slices
# The north pair is R0 and the south pair MX, so all slice pins face the
# spine. Each slice is flush with the die edges at its corner.
set block [ord::get_db_block]
proc instances_of {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set halo 2.0
set east_x [expr {$slice_width + $channel}]
set north_y [expr {$slice_height + $spine}]
set slices {}
foreach {corner x y orient} [list nw 0 $north_y R0 ne $east_x $north_y R0 sw 0 0 MX se $east_x 0 MX] {
  set found [instances_of $block cls_slice *_$corner]
  if {[llength $found] != 1} {
    error "expected one slice at $corner, found [llength $found]"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend slices $inst
}

# action table
# The two 2048x39 SRAMs stand upright in the east column, centred on the
# spine, and face each other across the logic channel that holds the resolve
# and the result register (west one MY, east one R0). The east one keeps 4 um
# from the die edge for the wires to the result pins.
set actions [instances_of $block fakeram7_2048x39 *]
if {[llength $actions] != 2} {
  error "expected 2 action SRAMs, found [llength $actions]"
}
set site 0.054
set track 0.048
set sram_width 20.33
set sram_height 166.6
set sram_y [expr {floor(($die_height - $sram_height) / 2 / $track) * $track}]
set west_x [expr {ceil((2 * $slice_width + $channel + $halo) / $site) * $site}]
set east_sram_x [expr {floor(($die_width - 4.0 - $sram_width) / $site) * $site}]
place_macro -macro_name [[lindex $actions 0] getName] -location [list $west_x $sram_y] -orientation MY
place_macro -macro_name [[lindex $actions 1] getName] -location [list $east_sram_x $sram_y] -orientation R0
foreach inst $actions {
  $inst setPlacementStatus FIRM
}

# halos
# Top cells keep 2 um from every slice and SRAM, which leaves 8 um of rows in
# the channels and 20.84 um in the spine.
foreach inst [concat $slices $actions] {
  set margin $halo
  set box [$inst getBBox]
  set x0 [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $margin)}]
  set y0 [expr {max(0, [ord::dbu_to_microns [$box yMin]] - $margin)}]
  set x1 [expr {min($die_width, [ord::dbu_to_microns [$box xMax]] + $margin)}]
  set y1 [expr {min($die_height, [ord::dbu_to_microns [$box yMax]] + $margin)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Keys enter the west end of the spine on M4 and M6 in turn, results leave
# the east edge on M6 over the action SRAM, both centred on the spine. Ring,
# clocks and resets enter the south channel between the slices on M5, and
# the scan pins the north channel.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set spine_middle [expr {$slice_height + $spine / 2}]

set key_pins [concat key_valid [bits key_data 128]]
set pitch 0.192
set y [expr {$spine_middle - ([llength $key_pins] - 1) * $pitch / 2}]
set index 0
foreach name $key_pins {
  set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
  incr index
}

set result_pins [concat result_valid [bits result_data 69]]
set pitch 0.64
set y [expr {$spine_middle - ([llength $result_pins] - 1) * $pitch / 2}]
foreach name $result_pins {
  place_pin -pin_name $name -layer M6 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

set south_pins [concat ring_in_valid [bits ring_in_data 16] core_clk core_rst_n ring_clk ring_rst_n \
  ring_out_valid [bits ring_out_data 16]]
set pitch 0.288
set x [expr {$slice_width + ($channel - ([llength $south_pins] - 1) * $pitch) / 2}]
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

set north_pins [concat scan_en [bits scan_in 4] [bits scan_out 4]]
set pitch 0.576
set x [expr {$slice_width + ($channel - ([llength $north_pins] - 1) * $pitch) / 2}]
foreach name $north_pins {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

report_design_area
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
