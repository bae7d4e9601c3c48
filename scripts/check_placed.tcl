source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# constraints
# Object queries that come back empty are counted here, and the messages of
# the read are scanned as well, since a query inside a list or a helper can
# go empty without a warning.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [format {
    set found [sdc_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $command]
}

set sdc $::env(CHECK_SDC)
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set read_log [sta::redirect_string_end]
puts $read_log
if {$read_error} {
  fail "$sdc: read stopped: $message"
}
foreach query $empty_queries {
  fail "$sdc: $query matches nothing"
}
foreach line [split $read_log "\n"] {
  if {[regexp -nocase {not found|matches nothing|does nothing|no objects|no match|is empty} $line]} {
    fail "$sdc: $line"
  }
}

# endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
puts $setup_log
foreach line [split $setup_log "\n"] {
  if {[regexp -nocase {warning|unconstrained|no clock|loop} $line]} {
    fail "$sdc: $line"
  }
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}
puts "[llength $macros] macros checked"

# supply pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] of type [$net getSigType]"
    }
  }
}
puts "$supply_pins supply pins checked"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures > 0} {
  puts "placed design check: $failures failures"
  exit 1
}
puts "placed design check: passed"
