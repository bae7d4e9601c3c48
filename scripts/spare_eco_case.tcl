source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# paths that end on a pin, with their slack in the SDC's unit
proc ending_paths {pin} {
  set found {}
  foreach {corner check} {slow max fast min} {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $check -corner $corner] {
      lappend found [format "%s %s %.1f ps" $corner $check [get_property $path slack]]
    }
  }
  return $found
}

# the spare flop and a core_clk register near it
set spare [$block findInst $::env(CASE_SPARE)]
if {$spare eq "NULL"} {
  error "no instance $::env(CASE_SPARE)"
}
set tie_net [[$spare findITerm D] getNet]
set driver NULL
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
puts "[$spare getName]/D is on [$tie_net getName], driven by [$driver getName] ([[$driver getMaster] getName])"
if {![string match TIE* [[$driver getMaster] getName]]} {
  fail "[$spare getName]/D is not on a tie cell"
}
set before [ending_paths [$spare getName]/D]
puts "paths to [$spare getName]/D while tied: [llength $before]"
if {[llength $before]} {
  fail "a path is timed to a tied pin: $before"
}

lassign [$spare getLocation] spare_x spare_y
set source {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} continue
  if {[get_property [get_pins [$inst getName]/CLK] clocks] eq ""} continue
  if {[get_name [get_property [get_pins [$inst getName]/CLK] clocks]] ne "core_clk"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$source eq "" || $distance < [lindex $source 1]} {
    set source [list $inst $distance]
  }
}
set register [lindex $source 0]
set logic_net [[$register findITerm QN] getNet]

# the edit: D taken off its tie cell onto the register's output
# The tie nets are dont_touch, so an ECO clears that before it reconnects.
$tie_net setDoNotTouch 0
[$spare findITerm D] disconnect
[$spare findITerm D] connect $logic_net
estimate_parasitics -placement
puts "[$spare getName]/D moved to [$logic_net getName], the output of [$register getName]"
set after [ending_paths [$spare getName]/D]
foreach entry $after {
  puts "timed: [$spare getName]/D $entry"
}
foreach corner {slow fast} check {max min} {
  if {[lsearch -glob $after "$corner $check *"] < 0} {
    fail "no $check path to [$spare getName]/D at the $corner corner once connected"
  }
}
puts "spare ECO case: $failures failures"
if {$failures} {
  exit 1
}
