source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
source $::env(EXTRACTION_TCL)
set limit $::env(SLEW_LIMIT)
set block [ord::get_db_block]

# clock tree pins
# The walk starts at each clock port and goes on through every cell that is
# neither a register nor a block, and through the clock gates, so that
# buffers, gates, SRAMs, slices and registers all count.
set pins {}
set seen {}
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend front [[$block findBTerm [get_full_name $source]] getNet]
  }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}

# slew at each pin
set worst 0.0
set worst_pin ""
set over {}
foreach name $pins {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts [format "over %-60s %6.1f ps" {*}$entry]
}
puts [format "clock slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
  $worst $worst_pin [llength $over] [llength $pins] $limit]
if {[llength $over]} {
  exit 1
}
