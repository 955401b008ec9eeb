# Macro clock gates and the falling-edge read on a signed-off layout, one corner a session
# SIGNOFF_DIR is the sign-off run's folder, SDC_FILES the functional constraints and CORNER the
# corner. IN_DB and SPEF_FILE, when given, stand for the run's database and parasitics, such as
# a layout stage's. UNGATED=1 lets a design without macro clock gates pass.
if {[catch {
  set corner $::env(CORNER)
  switch -glob $corner {
    ss_* { set slow 1 }
    ff_* { set slow 0 }
    default { error "corner $corner is neither ss nor ff" }
  }
  set ungated [expr {[info exists ::env(UNGATED)] && $::env(UNGATED) eq "1"}]
  if {[info exists ::env(IN_DB)] && [info exists ::env(SPEF_FILE)]} {
    set database $::env(IN_DB)
    set parasitics $::env(SPEF_FILE)
  } else {
    set database $::env(SIGNOFF_DIR)/layout/final.odb
    set parasitics $::env(SIGNOFF_DIR)/parasitics/$corner.spef
  }
  foreach file [list $database $parasitics] {
    if {![file isfile $file]} {
      error "$file is missing"
    }
  }

  # One corner in this session
  # With several corners loaded, the fast corner's clock network can be timed with the slow
  # corner's delays, so each corner gets a session of its own as in sign-off. The macro has
  # only its typical view, which the constraints derate by 10%.
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_db $database
  read_spef $parasitics
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  # Once the constraints have asked for arrivals, the timer keeps each net's reduced model,
  # which a later load does not reach, so the parasitics are read again as in sign-off.
  read_spef $parasitics

  set clock [get_clocks pix_clk]
  if {[llength $clock] != 1} {
    error "no clock pix_clk"
  }
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set rise_edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set failed {}

  # Worst check at a pin over every path group, as {slack startpoint}
  proc worst_check {pin delay} {
    set worst {}
    foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]]]
      }
    }
    return $worst
  }

  # Macro clock gates
  # A reference run, whose macro clock pins run free, has none.
  set gates {}
  for {set bank 0} {$bank < 8} {incr bank} {
    foreach port {0 1} {
      set gate g_bank\\\[$bank\\\].u_bank.u_gate_sram$port.u_icg
      if {[llength [get_cells -quiet $gate]] == 1} {
        lappend gates $bank $port $gate
      }
    }
  }
  set checks [expr {$slow ? {max setup min hold} : {min hold}}]
  if {[llength $gates] == 0} {
    if {!$ungated} {
      error "no macro clock gates"
    }
    puts "macro clock gate: no macro clock gates, $corner"
  } elseif {[llength $gates] != 48} {
    error "found [expr {[llength $gates] / 3}] of the 16 macro clock gates"
  } else {
    # Each gate must be the first cell before its macro clock pin that is not a buffer or an
    # inverter.
    foreach {bank port gate} $gates {
      set iterm [[[ord::get_db_block] findInst g_bank\\\[$bank\\\].u_bank.u_sram.u_macro] findITerm clk$port]
      for {set step 0} {$step < 32} {incr step} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        set inputs {}
        if {$driver ne ""} {
          foreach other [$driver getITerms] {
            if {[$other isInputSignal]} {
              lappend inputs $other
            }
          }
        }
        if {[llength $inputs] != 1 || ![regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} {
          break
        }
        set iterm [lindex $inputs 0]
      }
      set found [expr {$driver eq "" ? "nothing" : [string map {\\ {}} [$driver getName]]}]
      if {$found ne [get_full_name [get_cells $gate]]} {
        error "bank $bank port $port: the macro clock pin is driven by $found"
      }
    }
    foreach {delay label} $checks {
      set worst {}
      foreach {bank port gate} $gates {
        set name [get_full_name [get_cells $gate]]
        set check [worst_check [get_pins $gate/GATE] $delay]
        if {$check eq ""} {
          error "no $label check at $name/GATE"
        }
        lassign $check slack start
        puts [format "macro clock gate: %s, %s %.3f ns from %s, %s" $name $label $slack $start $corner]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $name]
        }
      }
      lassign $worst slack name
      puts [format "macro clock gate: worst %s of the 16, %.3f ns at %s, %s" $label $slack $name $corner]
      if {$slack < 0} {
        lappend failed "$label of the macro clock gates"
      }
    }
  }

  # Falling-edge read
  # Each port's read data leaves the macro after the falling clock edge and is captured at
  # the next rising edge, so the macro pin's latency counts against the capture registers'
  # on half a cycle.
  if {$slow} {
    set worst {}
    for {set bank 0} {$bank < 8} {incr bank} {
      foreach port {0 1} {
        set clock_pin [get_pins -quiet g_bank\\\[$bank\\\].u_bank.u_sram.u_macro/clk$port]
        set captures [get_cells -quiet g_bank?$bank?.u_bank.capture${port}_q*]
        if {[llength $clock_pin] != 1 || [llength $captures] != 32} {
          error "bank $bank port $port: found [llength $clock_pin] macro clock pins and [llength $captures] capture registers"
        }
        set path [find_timing_paths -from $clock_pin -to $captures -path_delay max]
        if {[llength $path] != 1} {
          error "bank $bank port $port: no timed read path"
        }
        set slack [get_property $path slack]
        set end [get_property $path endpoint]
        set capture_latency [sta::time_sta_ui [$path target_clk_delay]]
        set macro_latency [expr {[get_property $clock_pin arrival_max_fall] - $fall_edge}]
        set late [expr {$macro_latency - $capture_latency}]
        set capture_pins [get_pins -quiet g_bank?$bank?.u_bank.capture${port}_q*/CLK]
        if {[llength $capture_pins] != 32} {
          error "bank $bank port $port: [llength $capture_pins] capture clock pins"
        }
        set early [lmap pin $capture_pins {expr {[get_property $pin arrival_min_rise] - $rise_edge}}]
        puts [format [join {"falling-edge read: bank %d port %d, setup %.3f ns at %s; clock latency %.3f ns at the macro pin"
          "(late), %.3f ns at that register (early), %.3f to %.3f ns at the 32 registers (early), macro pin later by %.3f ns, %s"}] \
          $bank $port $slack [get_full_name $end] $macro_latency $capture_latency [tcl::mathfunc::min {*}$early] \
          [tcl::mathfunc::max {*}$early] $late $corner]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $bank $port $end $late $macro_latency $capture_latency]
        }
      }
    }
    lassign $worst slack bank port end late macro_latency capture_latency
    report_checks -from [get_pins g_bank\\\[$bank\\\].u_bank.u_sram.u_macro/clk$port] -to $end \
      -path_delay max -format full_clock_expanded -digits 3
    puts [format [join {"falling-edge read: worst of the 16 ports, bank %d port %d, setup %.3f ns at %s; macro pin later than"
      "that register's clock pin by %.3f ns (%.3f against %.3f ns), %s"}] \
      $bank $port $slack [get_full_name $end] $late $macro_latency $capture_latency $corner]
    if {$slack < 0} {
      lappend failed "falling-edge read"
    }
  }

  if {[llength $failed]} {
    error "negative slack: [join $failed {, }]"
  }
} message]} {
  puts "macro clock timing: FAIL: $message"
  exit 1
}
puts "macro clock timing: PASS, $corner"
exit 0
