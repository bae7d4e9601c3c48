source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# the second SRAM moves onto the first, and is left movable
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 0] getLocation]

# the first logic cell loses its supply
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      puts "disconnected [$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  break
}

write_db $::env(BROKEN_DB)
