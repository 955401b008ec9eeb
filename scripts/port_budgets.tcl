# Worst slack of each interface's port paths on the signed-off layout, read with
# sign-off's own database, parasitics and constraints at ss, in one mode
# SIGNOFF_DIR is the sign-off run's folder, MODE the mode and SDC_FILES its constraints.
if {[catch {
  set run $::env(SIGNOFF_DIR)
  set corner ss_100C_1v60
  foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] {
    read_liberty $lib
  }
  foreach file [list $run/layout/final.odb $run/parasitics/$corner.spef] {
    if {![file isfile $file]} {
      error "$file is missing"
    }
  }
  read_db $run/layout/final.odb
  read_spef $run/parasitics/$corner.spef
  set ::clock_tree_built 1

  # Interfaces
  # Each is the set of ports that one budget of the specification covers.
  set interfaces {
    "pixel input" in {pix_in_valid pix_in_data*}
    "pixel input ready" out {pix_in_ready}
    "pixel output" out {pix_out_valid pix_out_data*}
    "pixel output ready" in {pix_out_ready}
    "AHB inputs" in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    "AHB outputs" out {ahb_hrdata* ahb_hreadyout ahb_hresp}
  }
  set mode $::env(MODE)
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  foreach {label direction patterns} $interfaces {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "no $direction ports match $patterns"
    }
    # A path object lasts only until the next search, so each slack is read at once.
    set slacks {}
    foreach delay {max min} {
      if {$direction eq "in"} {
        set path [find_timing_paths -from $ports -path_delay $delay]
      } else {
        set path [find_timing_paths -to $ports -path_delay $delay]
      }
      if {[llength $path] == 0} {
        error "no timed $delay path for $label in $mode"
      }
      lappend slacks [get_property $path slack]
    }
    puts [format "port budget: %s, %s mode, %s: setup %.3f ns, hold %.3f ns" $label $mode $corner {*}$slacks]
  }
} message]} {
  puts "port budget: could not run: $message"
  exit 1
}
exit 0
