source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(SLEW_DB)
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set failures {}

# clock-path limits as the SDC sets them
# The timer gives no pin's own limit back, so set_max_transition is wrapped
# while the SDC is read, to note the -clock_path limit of each clock.
set limits [dict create]
rename ::sta::set_max_transition ::sta::sdc_set_max_transition
proc ::sta::set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    foreach clock [lindex $args end] {
      dict set ::limits [get_name $clock] $value
    }
  }
  ::sta::sdc_set_max_transition {*}$args
}
catch {rename ::set_max_transition {}}
interp alias {} ::set_max_transition {} ::sta::set_max_transition
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# sign-off's parasitics of this corner, on every net
set spef $::env(SLEW_SPEF)
if {![file exists $spef]} {
  puts "FAIL $mode $corner: no parasitics $spef"
  exit 1
}
read_spef $spef
set annotation $::env(SLEW_ANNOTATION)
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set text [read $channel]
close $channel
# Outputs on no net (the open outputs of 2.1's spare cells) and outputs
# alone on their net (a gate whose load an ECO moved away) are listed as
# unannotated drivers too, but carry no wire to annotate.
if {![regexp -line {^Found ([0-9]+) unannotated drivers} $text -> listed]} {
  lappend failures "no count of unannotated drivers in $annotation"
} else {
  set unannotated 0
  set open_outputs 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] == 1)} {
      incr open_outputs
    } else {
      incr unannotated
    }
  }
  if {$unannotated + $open_outputs != $listed} {
    lappend failures "read $unannotated + $open_outputs of $listed unannotated drivers in $annotation"
  } elseif {$unannotated} {
    lappend failures "nets without parasitics, see $annotation"
  }
  if {$open_outputs} {
    puts "$open_outputs outputs on no net or alone on their net left out of the annotation count"
  }
}

# clock tree pins
# The walk starts at each clock port and goes on through every cell that is
# neither a register nor a block, and through the clock gates, so that
# buffers, gates, SRAMs, slices and registers all count.
set block [ord::get_db_block]
set pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $limits $name]} {
    lappend failures "no clock-path slew limit for $name in [file tail $::env(SDC_FILE)]"
    continue
  }
  set seen {}
  set front {}
  foreach source [get_property $clock sources] {
    lappend front [[$block findBTerm [get_full_name $source]] getNet]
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
        if {[$master isBlock]} {
          set kind macro
        } elseif {[string match ICG* [$master getName]]} {
          set kind gate
        } elseif {[$master isSequential]} {
          set kind register
        } else {
          set kind buffer
        }
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $name $kind]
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
}

# slew at each pin against its clock's limit
set worst 0.0
set worst_pin ""
set worst_by_kind [dict create buffer 0.0 gate 0.0 register 0.0 macro 0.0]
set over {}
set missing 0
foreach entry $pins {
  lassign $entry name clock kind
  set limit [dict get $limits $clock]
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0} {
    incr missing
    puts "no slew at $name"
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > [dict get $worst_by_kind $kind]} {
    dict set worst_by_kind $kind $slew
  }
  if {$slew > $limit} {
    lappend over [list $name $slew $limit]
  }
}
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts [format "over %-60s %6.1f ps, limit %.0f ps" {*}$entry]
}
if {$missing} {
  lappend failures "$missing pins without a slew"
}
if {[llength $pins] == 0} {
  lappend failures "no clock tree pins"
}
if {[llength $over]} {
  lappend failures "[llength $over] pins over their clock's limit"
}
puts [format "worst %s: buffers %.1f ps, clock gates %.1f ps, registers %.1f ps, macros %.1f ps" "$mode $corner" \
  {*}[dict values $worst_by_kind]]
set limit_text [join [lmap {clock limit} $limits {format "%s %.0f ps" $clock $limit}] ", "]
puts [format "clock slew %s %s: worst %.1f ps at %s, %d of %d pins over the limit (%s)" \
  $mode $corner $worst $worst_pin [llength $over] [llength $pins] $limit_text]
foreach failure $failures {
  puts "FAIL $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
