# SRAM address and mask pins

# Wires kept from repair
# The wires from the pin inverters to the macros and the two stages that drive
# each inverter stay as the stage after the tree built them, so repair mends
# hold and slew ahead of the first stage.
proc keep_sram_pin_wires {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [sta::db_net_to_sta [$iterm getNet]]
      }
    }
  }
  set_dont_touch $nets
  set stages [get_cells -quiet sram_pin_stage_*]
  set stage_nets [get_nets -quiet sram_pin_input_*]
  if {[llength $stages] > 0} {
    set_dont_touch $stages
    set_dont_touch $stage_nets
  }
  puts "sram pins: [llength $nets] address and mask wires, [llength $stages] driver stages and [llength $stage_nets] wires between them kept from repair"
  return [llength $nets]
}
