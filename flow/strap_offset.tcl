# M5 strap pairs that cover only part of an SRAM's M4 supply pins, or end on
# a row end at a halo, lose vias, so no pair may straddle a macro edge or a
# halo edge. Of the offsets on the 24 nm grid, the one whose pairs keep the
# most clearance from those edges is taken.
proc strap_offset {masters pitch pair halo} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      set x [ord::dbu_to_microns $x]
      lappend edges $x [expr {$x - $halo}] [expr {$x + $halo}]
    }
  }
  set best_offset {}
  set best_gap -1.0
  for {set step 0} {$step * 0.024 < $pitch} {incr step} {
    set offset [expr {$step * 0.024}]
    set gap 1e9
    foreach edge $edges {
      set phase [expr {fmod($edge - $offset, $pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
      }
      set distance [expr {$phase <= $pair ? 0.0 : min($phase - $pair, $pitch - $phase)}]
      set gap [expr {min($gap, $distance)}]
    }
    if {$gap > $best_gap + 1e-9} {
      set best_gap $gap
      set best_offset $offset
    }
  }
  if {$best_gap <= 0.0} {
    error "every M5 strap offset straddles a macro or halo edge"
  }
  puts [format "M5 strap offset %.3f um, %.3f um from the nearest macro or halo edge" $best_offset $best_gap]
  return $best_offset
}
