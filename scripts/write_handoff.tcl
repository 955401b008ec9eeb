# Hand-off views of the final layout
source flow/settings.tcl
set_thread_count $threads

# Libraries of the corner
# Sign-off times the SRAM with the kit's own view, so the timing models take that view too,
# not the layout's copy without the pin slew limit. It has only a typical view, which the
# constraints derate.
if {[info exists ::env(CORNER)]} {
  read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
  read_liberty $kit_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
read_db $::env(IN_DB)

# Abstract
# The met5 straps are the supply pins, and met1 to met4 are blocked whole. The abstract
# blocks every layer that holds any shape, so the straps and their via4 stacks leave this
# session's copy of the database first; the pins keep their shapes, and the database is
# not written again.
if {[info exists ::env(LEF_FILE)]} {
  set block [ord::get_db_block]
  foreach supply {VPWR VGND} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set top_layer [$box getTechLayer]
        } elseif {[$box getBlockVia] ne "NULL"} {
          set top_layer [[$box getBlockVia] getTopLayer]
        } else {
          set top_layer [[$box getTechVia] getTopLayer]
        }
        if {[$top_layer getName] eq $supply_layer} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}

# Netlists
if {[info exists ::env(VERILOG_FILE)]} {
  write_verilog $::env(VERILOG_FILE)
}

if {[info exists ::env(POWER_VERILOG_FILE)]} {
  write_verilog -include_pwr_gnd $::env(POWER_VERILOG_FILE)
}

# Extraction
# The ECO stage extracts only the slow and fast corners. Like there, the cut layers take the
# kit's via resistance, which the platform's technology LEF leaves out.
if {[info exists ::env(RC_RULES)]} {
  source flow/via_resistance.tcl
  read_via_resistance $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(SPEF_FILE)
}

# Timing model
if {[info exists ::env(LIBERTY_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  write_timing_model -library_name colorsep_$::env(CORNER) $::env(LIBERTY_FILE)
}
