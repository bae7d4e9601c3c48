# Floorplan of the 24-tuple derivative's slice (release 3.0). The macros and
# pins are found by query, and the wall is derived from what is found: a
# slice of 1.0 (four Bloom SRAMs) would get the wall of 1.0 from it.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design cls_slice
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline
# The height of 1.0 (408 rows, 110.16 um), so that the 84 um wall of rule
# banks, the logic band and the spine keep their geometry. The width is
# fixed from the trial placement at 53% utilization (specification, section
# Release 3.0, Outline) and is a whole multiple of 0.432 um, the least common
# multiple of the site (0.054 um) and the M5 pitch (0.048 um), so that the
# east edge lies on both grids.
set die_width 189.648
set die_height 110.16
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
proc instances_by_name {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
set bloom [instances_by_name $block fakeram_256x64 *bloom*]
set banks [instances_by_name $block fakeram_256x128 *bank*]
if {[llength $bloom] < 1 || [llength $banks] != 4} {
  error "expected Bloom SRAMs and 4 rule banks, found [llength $bloom] and [llength $banks]"
}

# macro wall
# The rule banks stand flush with the north edge in four columns at the east
# end. The Bloom SRAMs, half a bank high, stand in columns of two west of
# them, the lower index further west and on top. With an odd count the
# westmost column holds one SRAM, at the top, and the space below it joins
# the western logic area, where the hash feeds all three SRAMs. Columns face
# each other in pairs (MY, then R0) across a channel that holds their bit
# test or compare logic, and the backs of neighbouring pairs stand
# 0.432 um apart.
lassign [size_of [lindex $banks 0]] column_width wall_height
lassign [size_of [lindex $bloom 0]] bloom_width bloom_height
set bloom_columns [expr {([llength $bloom] + 1) / 2}]
if {$bloom_columns % 2 != 0} {
  error "the Bloom SRAMs fill $bloom_columns columns, which do not pair"
}
set columns [expr {$bloom_columns + 4}]
set site 0.054
set wall_y [expr {$die_height - $wall_height}]
set back_gap 0.432
set stack_gap 0.54

# Channel widths from the nets that pass their narrowest section, at about
# 48 tracks per um on M3 and M5 (1.0: 14 um overflowed with about 700 nets,
# 18 um routed them). Each rule channel serves two banks, about 700 nets,
# and keeps 18 um. The Bloom channel's narrow section lies between the two
# upper SRAMs, about 440 nets of two SRAMs (1.0: about 870 for four); below
# it the channel opens west, so 18 um serve it as well.
set channels [lrepeat [expr {$columns / 2}] 18.0]

# column x positions on the site grid, the last column flush with the east edge
set xs {}
set x 0.0
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {ceil($x / $site - 1e-6) * $site}]
  lappend xs $x
  set gap [expr {$column % 2 == 0 ? [lindex $channels [expr {$column / 2}]] : $back_gap}]
  set x [expr {$x + $column_width + $gap}]
}
set shift [expr {floor(($die_width - $x) / $site + 1e-6) * $site}]
set xs [lmap x $xs {expr {$x + $shift}}]
set wall_x [lindex $xs 0]

# Bloom SRAMs: column c of the Bloom columns holds the SRAMs in index order,
# the westmost one first when the count is odd
set placed {}
set index 0
for {set column 0} {$column < $bloom_columns} {incr column} {
  set height [expr {$column == 0 && [llength $bloom] % 2 == 1 ? 1 : 2}]
  for {set level 0} {$level < $height} {incr level} {
    set inst [lindex $bloom $index]
    set y [expr {$level == 0 ? $die_height - $bloom_height : $die_height - 2 * $bloom_height - $stack_gap}]
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list [lindex $xs $column] $y] -orientation $orient
    lappend placed $inst
    incr index
  }
}
foreach inst $banks column [lrange $xs $bloom_columns end] index {0 1 2 3} {
  set orient [expr {($bloom_columns + $index) % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $column $wall_y] -orientation $orient
  lappend placed $inst
}
foreach inst $placed {
  $inst setPlacementStatus FIRM
}

# halos and channel mouths
# A 2 um hard blockage rings every macro. Each channel's mouth is where its
# facing pair of columns ends: the lowest 8 um there are a soft blockage, so
# that global placement leaves them to the nets that leave the channel, and
# below the mouth cells are held to 40% over 8 um and 6 um to either side,
# where those nets fan out.
set halo 2.0
set mouth 8.0
set fan_out 8.0
set fan_out_side 6.0
proc box_um {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
foreach inst $placed {
  lassign [box_um $inst] x0 y0 x1 y1
  create_blockage -region [list [expr {max(0, $x0 - $halo)}] [expr {max(0, $y0 - $halo)}] \
    [expr {min($die_width, $x1 + $halo)}] [expr {min($die_height, $y1 + $halo)}]]
}
# the lowest edge of each column
set bottoms [lrepeat $columns $die_height]
foreach inst $placed {
  lassign [box_um $inst] x0 y0
  set column 0
  foreach x $xs index [lsearch -all $xs *] {
    if {abs($x - $x0) < abs([lindex $xs $column] - $x0)} {
      set column $index
    }
  }
  lset bottoms $column [expr {min([lindex $bottoms $column], $y0)}]
}
for {set pair 0} {$pair < $columns} {incr pair 2} {
  set x0 [expr {[lindex $xs $pair] + $column_width + $halo}]
  set x1 [expr {[lindex $xs [expr {$pair + 1}]] - $halo}]
  set mouth_y [expr {max([lindex $bottoms $pair], [lindex $bottoms [expr {$pair + 1}]])}]
  create_blockage -region [list $x0 [expr {$mouth_y - $halo}] $x1 [expr {$mouth_y + $mouth}]] -soft
  create_blockage -region [list [expr {$x0 - $halo - $fan_out_side}] [expr {$mouth_y - $halo - $fan_out}] \
    [expr {$x1 + $halo + $fan_out_side}] [expr {$mouth_y - $halo}]] -max_density 40
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
# All on M5 along the south edge, which faces the spine, in the pin order of
# 1.0: keys, then the ring, scan, clock and reset pins, then results. The
# keys start and the results end 100 tracks from the die corners, and the
# middle group stands halfway between them. The pitches are those of 1.0
# less a sixth or so (keys 14, middle 20, results 16 tracks), for the
# shorter edge.
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set track 0.048
set track_offset 0.012
set groups [list \
  [list 14 [concat key_valid [bus key_data 112]]] \
  [list 20 [concat ring_in_valid [bus ring_in_data 16] scan_en [bus scan_in 4] \
    core_rst_n core_clk ring_clk ring_rst_n [bus scan_out 4] ring_out_valid [bus ring_out_data 16]]] \
  [list 16 [concat result_valid [bus result_data 23]]]]
set edge_tracks [expr {int(floor(($die_width - $track_offset) / $track))}]
set margin 100
set spans [lmap group $groups {expr {[lindex $group 0] * ([llength [lindex $group 1]] - 1)}}]
set key_start $margin
set result_start [expr {$edge_tracks - $margin - [lindex $spans 2]}]
set key_end [expr {$key_start + [lindex $spans 0]}]
set middle_start [expr {$key_end + ($result_start - $key_end - [lindex $spans 1]) / 2}]
set pins 0
foreach group $groups start [list $key_start $middle_start $result_start] {
  lassign $group pitch names
  set position $start
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    place_pin -pin_name $name -layer M5 -location [list [expr {$track_offset + $position * $track}] 0] \
      -force_to_die_boundary
    incr position $pitch
    incr pins
  }
}
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$pins != $ports} {
  error "placed $pins pins of $ports signal ports"
}
puts [format "wall from x = %.3f um, pins from %.3f to %.3f um" $wall_x \
  [expr {$track_offset + $key_start * $track}] [expr {$track_offset + ($result_start + [lindex $spans 2]) * $track}]]

report_design_area
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
