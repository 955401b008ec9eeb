# Worst slack of each interface's port paths on the signed-off layout, read with
# sign-off's own database, parasitics and constraints at ss, in one mode
# SIGNOFF_DIR is the sign-off run's folder, MODE the mode and SDC_FILES its constraints.
# CORNERS, ss alone unless given, are the corners loaded. With several, at_mean_arrival picks
# one reference pin for them all, as for the hand-off SDC.
# DIGITS, 3 unless given, is the number of decimals printed.
if {[catch {
  set run $::env(SIGNOFF_DIR)
  set corner ss_100C_1v60
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
  if {$corner ni $corners} {
    error "$corner is not among the corners $corners"
  }
  set files [list $run/layout/final.odb]
  foreach each $corners {
    lappend files $run/parasitics/$each.spef
  }
  foreach file $files {
    if {![file isfile $file]} {
      error "$file is missing"
    }
  }
  define_corners {*}$corners
  foreach each $corners {
    read_liberty -corner $each $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$each.lib
    read_liberty -corner $each $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  }
  read_db $run/layout/final.odb
  foreach each $corners {
    read_spef -corner $each $run/parasitics/$each.spef
  }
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
  set digits [expr {[info exists ::env(DIGITS)] ? $::env(DIGITS) : 3}]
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
        set path [find_timing_paths -from $ports -path_delay $delay -scenes $corner]
      } else {
        set path [find_timing_paths -to $ports -path_delay $delay -scenes $corner]
      }
      if {[llength $path] == 0} {
        error "no timed $delay path for $label in $mode"
      }
      lappend slacks [get_property $path slack]
    }
    puts [format "port budget: %s, %s mode, %s: setup %.*f ns, hold %.*f ns" $label $mode $corner \
      $digits [lindex $slacks 0] $digits [lindex $slacks 1]]
  }
} message]} {
  puts "port budget: could not run: $message"
  exit 1
}
exit 0
