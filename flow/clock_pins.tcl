# SRAM clock pins
# Each SRAM clock pin is driven by a buffer of its own, placed beside the pin
# before the tree is built, and the tree builder balances that buffer as a
# branch. The pin is 25 fF, as much as 40 register clock pins, and at the far
# end of its channel. Hung on a register leaf, it slowed the edges of every
# register on that leaf past the slew limit.
proc buffer_macro_clock_pins {pattern cell} {
  set buffers {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set name [string map {. _ \\[ _ \\] _ [ _ ] _} [$inst getName]]_clock
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
      -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    lappend buffers $buffer
  }

  # the buffers start on the pins, inside the SRAM halos
  detailed_placement
  foreach buffer $buffers {
    set inst [sta::sta_to_db_inst $buffer]
    lassign [$inst getLocation] x y
    puts [format "%s at (%.1f, %.1f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $buffers
}
