source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_3_scan_swap.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The grid is derived for 2 um less than the distance rule, which leaves room
# for the 1 um raster and for a group's cells lying off its grid point.
set radius $::env(SPARE_RADIUS)
set design_radius [expr {$radius - 2.0}]
set step 1.0

# group contents
# The flops are the plain type that synthesis gives every register before the
# scan swap. Each tie cell holds about half of the group's inputs.
set flavor ASAP7_75t_L
set group_cells {
  inv   INVx2    2 hi
  buf   BUFx2    2 lo
  nand2 NAND2x1  2 hi
  nor2  NOR2x1   2 lo
  and2  AND2x2   1 hi
  or2   OR2x2    1 lo
  aoi22 AOI22x1  1 hi
  oai22 OAI22x1  1 lo
  xor2  XOR2x1   1 lo
  xnor2 XNOR2x1  1 hi
  dff   DFFHQNx1 2 lo
}
set tie_cells {hi TIEHIx1 H lo TIELOx1 L}

# standard-cell area
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set W [expr {int(ceil(($core_x1 - $core_x0) / $step))}]
set H [expr {int(ceil(($core_y1 - $core_y0) / $step))}]

proc box_um {box} {
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# Soft blockages (the channel mouths) stay standard-cell area, since repair
# and detailed placement may put cells there, but no group stands in them.
set obstacles {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [box_um [$inst getBBox]]
    incr macros
  }
}
set halos 0
set reserved {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend reserved [box_um [$blockage getBBox]]
  } elseif {[$blockage getMaxDensity] == 0} {
    lappend obstacles [box_um [$blockage getBBox]]
    incr halos
  }
}
puts [format "spares: core %.3f x %.3f um, %d macros, %d halos, %d reserved channel mouths" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $macros $halos [llength $reserved]]

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# raster of free and placeable squares
set free {}
set placeable {}
set free_count 0
for {set j 0} {$j < $H} {incr j} {
  set y [expr {$core_y0 + ($j + 0.5) * $step}]
  for {set i 0} {$i < $W} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $step}]
    if {$y > $core_y1 || $x > $core_x1 || [inside $obstacles $x $y]} {
      lappend free 0
      lappend placeable 0
    } else {
      lappend free 1
      lappend placeable [expr {![inside $reserved $x $y]}]
      incr free_count
    }
  }
}
puts [format "spares: %d um2 of standard-cell area on a %.1f um raster" $free_count $step]

# shortest paths round the macros
# Steps cost 5 straight and 7 diagonal, and a diagonal step needs both squares
# beside it free, so that no path cuts a macro's corner. The result maps each
# square reached within the limit to its distance.
proc distances {sources limit} {
  global W H free
  array set dist {}
  array set bucket {}
  foreach source $sources {
    set dist($source) 0
    lappend bucket(0) $source
  }
  for {set d 0} {$d <= $limit} {incr d} {
    if {![info exists bucket($d)]} continue
    foreach index $bucket($d) {
      if {$dist($index) != $d} continue
      set x [expr {$index % $W}]
      set y [expr {$index / $W}]
      foreach {dx dy cost} {1 0 5 -1 0 5 0 1 5 0 -1 5 1 1 7 1 -1 7 -1 1 7 -1 -1 7} {
        set nx [expr {$x + $dx}]
        set ny [expr {$y + $dy}]
        if {$nx < 0 || $ny < 0 || $nx >= $W || $ny >= $H} continue
        set next [expr {$ny * $W + $nx}]
        if {![lindex $free $next]} continue
        if {$cost == 7 && (![lindex $free [expr {$y * $W + $nx}]] || ![lindex $free [expr {$ny * $W + $x}]])} continue
        set nd [expr {$d + $cost}]
        if {$nd > $limit} continue
        if {![info exists dist($next)] || $nd < $dist($next)} {
          set dist($next) $nd
          lappend bucket($nd) $next
        }
      }
    }
    unset bucket($d)
  }
  return [array get dist]
}
set limit [expr {int(floor($design_radius / $step * 5))}]

proc uncovered {sources} {
  global free_count limit
  expr {$free_count - [dict size [distances $sources $limit]]}
}

# grid
# Groups stand on points of a 4 um grid over the placeable area. The uncovered
# square that fewest points can reach (a dead end or a corner) is taken first,
# and of the points that reach it the one that covers most of what is still
# uncovered gets a group, until every square lies within the design radius.
# Each square counts inversely to the number of points that reach it. Counted
# plainly, the farthest reach won, and the other corner of a strip's end then
# took a group of its own.
set pitch 4
set candidates {}
for {set j [expr {$pitch / 2}]} {$j < $H} {incr j $pitch} {
  for {set i [expr {$pitch / 2}]} {$i < $W} {incr i $pitch} {
    set index [expr {$j * $W + $i}]
    if {[lindex $placeable $index]} {
      lappend candidates $index
      set on_grid($index) 1
    }
  }
}
array set reachable {}
foreach point $candidates {
  set covers($point) [dict keys [distances [list $point] $limit]]
  foreach index $covers($point) {
    incr reachable($index)
  }
}
puts [format "spares: %d candidate points on a %d um grid" [llength $candidates] $pitch]
if {[array size reachable] != $free_count} {
  error "spares: [expr {$free_count - [array size reachable]}] um2 of the standard-cell area out of reach of the grid"
}

array set covered {}
set covered_count 0
set chosen {}
while {$covered_count < $free_count} {
  set hardest -1
  foreach {index count} [array get reachable] {
    if {[info exists covered($index)]} continue
    if {$hardest < 0 || $count < $fewest || ($count == $fewest && $index < $hardest)} {
      set hardest $index
      set fewest $count
    }
  }
  set best -1
  foreach point [lsort -integer [dict keys [distances [list $hardest] $limit]]] {
    if {![info exists on_grid($point)]} continue
    set gain 0.0
    foreach index $covers($point) {
      if {![info exists covered($index)]} {
        set gain [expr {$gain + 1.0 / $reachable($index)}]
      }
    }
    if {$best < 0 || $gain > $best_gain} {
      set best $point
      set best_gain $gain
    }
  }
  lappend chosen $best
  foreach index $covers($best) {
    if {![info exists covered($index)]} {
      set covered($index) 1
      incr covered_count
    }
  }
}
set grid_points [llength $chosen]

# groups that the others cover are left out, the last chosen first
foreach point [lreverse $chosen] {
  set rest [lsearch -all -inline -not -exact $chosen $point]
  if {[uncovered $rest] == 0} {
    set chosen $rest
  }
}

# numbered from the south-west, row by row
set chosen [lsort -command {apply {{a b} {
  global W
  set c [expr {$a / $W - $b / $W}]
  expr {$c != 0 ? $c : $a % $W - $b % $W}
}}} $chosen]
puts [format "spares: %d groups (%d chosen, %d left out as covered by the others)" \
  [llength $chosen] $grid_points [expr {$grid_points - [llength $chosen]}]]

# worst free square
set worst 0
set reached 0
dict for {index d} [distances $chosen [expr {int(floor(2 * $radius / $step * 5))}]] {
  set worst [expr {max($worst, $d)}]
  incr reached
}
if {$reached != $free_count} {
  error "spares: [expr {$free_count - $reached}] um2 of the standard-cell area out of reach"
}
puts [format "spares: every free square within %.1f um of a group on the raster" [expr {$worst / 5.0 * $step}]]

# clock domains
# A trial global placement, undone afterwards, shows where each domain's
# logic will stand. Groups take ring_clk in proportion to the level's flops,
# at the points with the highest share of ring_clk flops around them.
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend unplaced $inst
  }
}
global_placement -skip_io -density 0.5
set flops {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni {core_clk ring_clk}} {
    error "spares: register [$inst getName] has no clock port behind it"
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend flops [list $domain [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
foreach inst $unplaced {
  $inst setPlacementStatus NONE
}
set total [llength $flops]
set ring_flops [llength [lsearch -all -index 0 $flops ring_clk]]
set ring_groups [expr {max(1, min([llength $chosen] - 1, int(round(double([llength $chosen]) * $ring_flops / $total))))}]
puts [format "spares: %d flops, %d on ring_clk: %d of %d groups take ring_clk" \
  $total $ring_flops $ring_groups [llength $chosen]]

proc point_um {index} {
  global W core_x0 core_y0 step
  list [expr {$core_x0 + ($index % $W + 0.5) * $step}] [expr {$core_y0 + ($index / $W + 0.5) * $step}]
}
set shares {}
foreach point $chosen {
  lassign [point_um $point] px py
  set ring 0
  set near 0
  foreach flop $flops {
    lassign $flop domain fx fy
    if {hypot($fx - $px, $fy - $py) <= $radius} {
      incr near
      if {$domain eq "ring_clk"} {
        incr ring
      }
    }
  }
  lappend shares [list $point [expr {$near ? double($ring) / $near : 0.0}] $near]
}
set domain_of {}
set rank 0
foreach entry [lsort -real -decreasing -index 1 [lsort -integer -index 0 $shares]] {
  dict set domain_of [lindex $entry 0] [expr {$rank < $ring_groups ? "ring_clk" : "core_clk"}]
  incr rank
}

# legal sites
# A group fills the rows nearest its point, at most half of it in one row,
# each row's share abutted in the free span closest to the point. Rows and
# spans more than 3 um off the point are not used, so that a group at the
# edge of a narrow strip stacks up in it rather than spill past a macro.
set rows {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  lappend rows [list $row $x0 $y0 $x1 $y1]
}
set rows [lsort -real -index 2 $rows]
set site_width [ord::dbu_to_microns [[[lindex [lindex $rows 0] 0] getSite] getWidth]]

proc row_spans {row_entry taken} {
  global obstacles reserved block
  lassign $row_entry row x0 y0 x1 y1
  set cuts {}
  foreach box [concat $obstacles $reserved $taken] {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} continue
    lappend cuts [list $bx0 $bx1]
  }
  set spans {}
  set x $x0
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $x} {
      lappend spans [list $x $c0]
    }
    set x [expr {max($x, $c1)}]
  }
  if {$x < $x1} {
    lappend spans [list $x $x1]
  }
  return $spans
}

# taps and groups already made
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] in {PLACED FIRM FIXED LOCKED COVER}} {
    lappend taken [box_um [$inst getBBox]]
  }
}

# site-aligned left edge for a run of the given width, nearest to centre cx
proc fit {row_entry span width cx} {
  global site_width
  lassign $row_entry row rx0
  lassign $span s0 s1
  set a [expr {$rx0 + ceil(($s0 - $rx0) / $site_width - 1e-6) * $site_width}]
  set b [expr {$rx0 + floor(($s1 - $width - $rx0) / $site_width + 1e-6) * $site_width}]
  if {$b < $a - 1e-6} {
    return {}
  }
  set x [expr {$rx0 + round(($cx - $width / 2.0 - $rx0) / $site_width) * $site_width}]
  expr {min(max($x, $a), $b)}
}

proc master_of {cell} {
  global db flavor
  set master [$db findMaster ${cell}_$flavor]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_$flavor"
  }
  return $master
}
proc width_of {cell} {
  ord::dbu_to_microns [[master_of $cell] getWidth]
}

# groups
set map_lines {}
set clock_nets {}
foreach domain {core_clk ring_clk} {
  set bterm [$block findBTerm $domain]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on the port $domain"
  }
  dict set clock_nets $domain [$bterm getNet]
}
set group 0
set cells_made 0
foreach point $chosen {
  set tag [format "g%02d" $group]
  set domain [dict get $domain_of $point]
  lassign [point_um $point] px py

  set cells {}
  foreach {kind cell ties} {tiehi TIEHIx1 {} tielo TIELOx1 {}} {
    lappend cells [list spare_${tag}_$kind $cell $ties]
  }
  foreach {kind cell count tie} $group_cells {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list spare_${tag}_${kind}_$k $cell $tie]
    }
  }
  set half [expr {([llength $cells] + 1) / 2}]
  set reach 3.0
  set row_order {}
  set r 0
  foreach entry $rows {
    lappend row_order [list $r [expr {abs(([lindex $entry 2] + [lindex $entry 4]) / 2 - $py)}]]
    incr r
  }
  set runs {}
  set remaining $cells
  foreach candidate [lsort -real -index 1 $row_order] {
    if {$remaining eq ""} break
    lassign $candidate r offset
    if {$offset > $reach} break
    set entry [lindex $rows $r]
    set spans {}
    foreach span [row_spans $entry $taken] {
      lassign $span s0 s1
      lappend spans [list $s0 $s1 [expr {$px < $s0 ? $s0 - $px : ($px > $s1 ? $px - $s1 : 0)}]]
    }
    foreach span [lsort -real -index 2 $spans] {
      if {[lindex $span 2] > $reach} break
      set count 0
      set width 0
      foreach cell_entry [lrange $remaining 0 [expr {$half - 1}]] {
        set next [expr {$width + [width_of [lindex $cell_entry 1]]}]
        if {[fit $entry $span $next $px] eq ""} break
        set width $next
        incr count
      }
      if {$count == 0} continue
      set x [fit $entry $span $width $px]
      lappend runs [list $r $x [lrange $remaining 0 [expr {$count - 1}]]]
      lappend taken [list $x [lindex $entry 2] [expr {$x + $width}] [lindex $entry 4]]
      set remaining [lrange $remaining $count end]
      break
    }
  }
  if {$remaining ne ""} {
    error "spares: no room for group $tag near ($px, $py)"
  }

  set names {}
  set nets {}
  foreach {kind cell pin} $tie_cells {
    dict set nets $kind [odb::dbNet_create $block spare_${tag}_$kind]
  }
  foreach run $runs {
    lassign $run r x part
    lassign [lindex $rows $r] row rx0 ry0
    set orient [$row getOrient]
    foreach entry $part {
      lassign $entry name cell tie
      set master [master_of $cell]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $ry0]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [width_of $cell]}]
      lappend names $name
      incr cells_made
      if {$cell eq "TIEHIx1"} {
        [$inst findITerm H] connect [dict get $nets hi]
      } elseif {$cell eq "TIELOx1"} {
        [$inst findITerm L] connect [dict get $nets lo]
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getName] eq "CLK"} {
          $iterm connect [dict get $clock_nets $domain]
        } else {
          $iterm connect [dict get $nets $tie]
        }
      }
      if {$cell ne "DFFHQNx1"} {
        $inst setDoNotTouch 1
      }
    }
  }
  set xs {}
  set ys {}
  foreach run $runs {
    lassign $run r x part
    lappend ys [lindex $rows $r 2] [lindex $rows $r 4]
    lappend xs $x [expr {$x + [tcl::mathop::+ {*}[lmap entry $part {width_of [lindex $entry 1]}]]}]
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {[inside $obstacles $centre_x $centre_y]} {
    error "spares: the centre of group $tag lies in a macro or halo"
  }

  # dont_touch only once connected, as odb refuses connections to it
  dict for {kind net} $nets {
    $net setDoNotTouch 1
  }
  lappend map_lines [format "%s %.3f %.3f %s %s" spare_$tag $px $py $domain [join $names ,]]
  incr group
}
global_connect

# inputs tied, outputs open
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set open [expr {[$iterm getNet] eq "NULL"}]
    if {[$mterm getIoType] eq "INPUT" && $open} {
      error "spares: [$inst getName]/[$mterm getName] is not tied"
    }
    if {[$mterm getIoType] eq "OUTPUT" && !$open && ![string match TIE* [[$inst getMaster] getName]]} {
      error "spares: [$inst getName]/[$mterm getName] drives a net"
    }
  }
}

# spare map
set level $::env(SPARE_LEVEL)
set ring_made [llength [lsearch -all $map_lines "* ring_clk *"]]
set map [open $::env(SPARE_MAP) w]
puts $map "# Spare map of $level: $group groups, [expr {$group - $ring_made}] on core_clk and $ring_made on ring_clk, $cells_made cells."
puts $map "# Generated by the spare stage (flow/spares.tcl) from the scan-swapped database; do not edit."
puts $map "# Groups on points of a $pitch um grid; every standard cell within $radius um of a group along the shortest path round macros and halos."
puts $map "# group x_um y_um clock cells (instance names; the first two are the group's tie-high and tie-low cells)"
foreach line $map_lines {
  puts $map $line
}
close $map
puts "spares: $group groups, $cells_made cells, map in $::env(SPARE_MAP)"

report_design_area
write_db $results/2_4_spares.odb
write_def $results/2_4_spares.def
