# Slack of the divide step on the signed-off layout, read with sign-off's own database,
# parasitics and constraints at ss, in the functional mode
# SIGNOFF_DIR is the sign-off run's folder and SDC_FILES the mode's constraints.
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
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # Paths of the step
  # The loop runs from the remainder register through the three trials and the digit
  # select back to it; the first step starts from the operand registers of cycle 13.
  set remainder [get_cells u_ink_limiter.u_divider.remainder_q*]
  set operands [get_cells {u_ink_limiter.divide_allowance_q* u_ink_limiter.divide_sum_q* u_ink_limiter.divide_sum_x2_q* u_ink_limiter.divide_sum_x3_q*}]
  if {[llength $remainder] != 11 || [llength $operands] == 0} {
    error "found [llength $remainder] remainder and [llength $operands] operand registers"
  }
  foreach {label from} [list "remainder to remainder" $remainder "operands to remainder" $operands] {
    set path [find_timing_paths -from $from -to $remainder -path_delay max]
    if {[llength $path] == 0} {
      error "no path $label"
    }
    puts [format "divide step: %s, worst slack %.3f ns at %s, %s" $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] $corner]
    report_checks -from $from -to $remainder -path_delay max -format full -digits 3
  }
} message]} {
  puts "divide step: could not run: $message"
  exit 1
}
exit 0
