# Clock insertion, skew and slew, and the slews on scan enables and SRAM inputs
# A check that cannot run fails, so every error ends the run with exit 1.
if {[catch {
  source flow/settings.tcl
  set db_file [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/5_clock_tree.odb"}]

  # Corners
  # Sign-off reads clock-pin slew at the typical corner and holds every slew
  # to the constraints at all three. The SRAM has only its typical view.
  set typical_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  set corners {ss tt ff}
  define_corners {*}$corners
  read_liberty -corner ss $slow_lib
  read_liberty -corner tt $typical_lib
  read_liberty -corner ff $fast_lib
  foreach corner $corners {
    read_liberty -corner $corner $sram_lib
  }
  read_db $db_file
  # SDC_FILE may name several files, read in order.
  foreach sdc_file $::env(SDC_FILE) {
    read_sdc $sdc_file
  }
  source $rc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_propagated_clock [all_clocks]
  # Wires
  # PARASITICS_DIR names a folder with one SPEF for each corner, named as the kit's Liberty
  # files end: sign-off's extraction, maximum RC at ss and minimum at ff. It gives long nets
  # 7 to 17% more capacitance than the layout stages' own slow file, which SPEF_FILE may
  # name instead, read at every corner.
  # Without either, the wires are estimated from the placement.
  set corner_files {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
  if {[info exists ::env(PARASITICS_DIR)]} {
    foreach {corner ending} $corner_files {
      set spef_file $::env(PARASITICS_DIR)/$ending.spef
      if {![file isfile $spef_file]} {
        error "$spef_file is missing"
      }
      read_spef -corner $corner $spef_file
    }
    puts "clock report: wires of $::env(PARASITICS_DIR), one file for each corner"
  } elseif {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    puts "clock report: wires of $::env(SPEF_FILE) at every corner"
  } else {
    estimate_parasitics -placement
  }

  # Slew at one pin and corner, the larger of rise and fall
  proc pin_slew {pin corner} {
    sta::redirect_string_begin
    report_slews -corner $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split [string trim $text]] 1 end]]
    if {[llength $values] == 0} {
      error "no slew at [get_full_name $pin] at $corner"
    }
    return [tcl::mathfunc::max {*}$values]
  }
  proc worst_slew {pins corner} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set slew [pin_slew $pin $corner]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    return [list $worst $worst_pin]
  }

  # Latency of each sink
  # A sink's latency is its late arrival of the clock's rising edge, so the
  # skew is taken between sinks on the same corner and the same edge. The
  # arrival is the latest over the corners, which is the slow one.
  set failed 0
  set register_pins {}
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
      error "clock $name has no sinks"
    }
    lappend register_pins {*}$sinks
    set latest ""
    set earliest ""
    set macro_pins 0
    foreach pin $sinks {
      set latency [get_property $pin arrival_max_rise]
      if {$latency eq "" || $latency eq "INF" || $latency eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
      }
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
        incr macro_pins
      }
      if {$latest eq "" || $latency > $latest} {
        set latest $latency
        set latest_pin [get_full_name $pin]
      }
      if {$earliest eq "" || $latency < $earliest} {
        set earliest $latency
        set earliest_pin [get_full_name $pin]
      }
    }
    set skew [expr {$latest - $earliest}]
    set verdict_insertion [expr {$latest <= $insertion_limit ? "met" : "MISSED"}]
    set verdict_skew [expr {$skew <= $skew_limit ? "met" : "MISSED"}]
    puts [format "clock %s: %d sinks, %d of them on macros" $name [llength $sinks] $macro_pins]
    puts [format "clock %s: insertion %.3f ns at %s, limit %.1f, %s" $name $latest $latest_pin \
      $insertion_limit $verdict_insertion]
    puts [format "clock %s: earliest %.3f ns at %s" $name $earliest $earliest_pin]
    puts [format "clock %s: skew %.3f ns, limit %.1f, %s" $name $skew $skew_limit $verdict_skew]
    if {$verdict_insertion ne "met" || $verdict_skew ne "met"} {
      incr failed
    }
    if {[info exists ::env(CLOCK_PATHS)]} {
      report_checks -to $latest_pin -path_delay max -format full_clock_expanded -digits 3
    }
  }

  # Pins of the trees
  # Each tree is walked from its port through buffers, inverters and clock
  # gates, and every input and output on the way is a tree pin.
  set block [ord::get_db_block]
  set tree_pins {}
  foreach clock [get_clocks *] {
    foreach port [get_property $clock sources] {
      set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
      while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            lappend tree_pins [sta::db_to_sta_pin $iterm]
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__s?dlclkp_} $master]} {
              if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend next [[$inst findITerm GCLK] getNet]
              }
            } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+)_} $master]} {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                  lappend next [$output getNet]
                }
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  set tree_pins [lsort -unique $tree_pins]

  # Clock slew
  # Sign-off allows clock_pin_slew_limit at the register clock pins at the
  # typical corner. The other tree pins are held to the constraints' limit.
  set clock_pin_slew_limit 0.150
  foreach corner $corners {
    lassign [worst_slew $register_pins $corner] worst worst_pin
    puts [format "clock slew %s: register clock pins worst %.3f ns at %s" $corner $worst $worst_pin]
    lassign [worst_slew $tree_pins $corner] worst worst_pin
    puts [format "clock slew %s: all %d tree pins worst %.3f ns at %s" $corner [llength $tree_pins] $worst $worst_pin]
  }

  # Tree pins against the constraints' clock-path limit
  # Every input and output of the tree, register and macro clock pins included,
  # at each corner, in the mode whose constraints were read.
  set sdc_text ""
  foreach sdc_file $::env(SDC_FILE) {
    set channel [open $sdc_file]
    append sdc_text [read $channel]
    close $channel
  }
  if {![regexp {set_max_transition\s+([0-9.]+)\s+-clock_path} $sdc_text match tree_slew_limit]} {
    error "$::env(SDC_FILE) sets no clock-path transition limit"
  }
  foreach corner $corners {
    set missing {}
    foreach pin $tree_pins {
      set slew [pin_slew $pin $corner]
      if {$slew > $tree_slew_limit} {
        lappend missing [list [get_full_name $pin] $slew]
      }
    }
    puts [format "tree slew %s: %d of %d tree pins over the clock-path limit %.2f ns, %s" $corner \
      [llength $missing] [llength $tree_pins] $tree_slew_limit [expr {[llength $missing] == 0 ? "met" : "MISSED"}]]
    foreach item [lrange [lsort -real -decreasing -index 1 $missing] 0 19] {
      puts [format "tree pin over the limit at %s: %s %.3f ns" $corner {*}$item]
    }
    if {[llength $missing] > 0} {
      incr failed
    }
  }

  set over 0
  foreach pin $register_pins {
    if {[pin_slew $pin tt] > $clock_pin_slew_limit} {
      incr over
    }
  }
  puts [format "clock slew tt: %d of %d register clock pins over %.3f ns, %s" $over [llength $register_pins] \
    $clock_pin_slew_limit [expr {$over == 0 ? "met" : "MISSED"}]]
  if {$over > 0} {
    incr failed
  }

  # Scan enable at the clock gates
  # The functional constraints hold scan_en at 0, and the timer gives a
  # constant net no slew, so the case is lifted to read the enable's wires.
  unset_case_analysis [get_ports scan_en]
  if {![info exists ::env(SPEF_FILE)] && ![info exists ::env(PARASITICS_DIR)]} {
    estimate_parasitics -placement
  }
  set enable_pins {}
  foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      lappend enable_pins [sta::db_to_sta_pin [$inst findITerm SCE]]
    }
  }
  set enable_slew_limit 1.5
  foreach corner $corners {
    lassign [worst_slew $enable_pins $corner] worst worst_pin
    set verdict [expr {$worst <= $enable_slew_limit ? "met" : "MISSED"}]
    puts [format "scan enable %s: %d clock gate SCE pins, worst %.3f ns at %s, limit %.1f, %s" $corner \
      [llength $enable_pins] $worst $worst_pin $enable_slew_limit $verdict]
    if {$verdict ne "met"} {
      incr failed
    }
  }

  # SRAM address and mask pins
  # The kit's view limits these pins to 0.04 ns. Each is driven by its own
  # inverter beside the macro, and a pin over the limit at any corner fails.
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend macro_pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set macro_pin_limit 0.04
  foreach corner $corners {
    lassign [worst_slew $macro_pins $corner] worst worst_pin
    set missing {}
    foreach pin $macro_pins {
      set slew [pin_slew $pin $corner]
      if {$slew > $macro_pin_limit} {
        lappend missing [list [get_full_name $pin] $slew]
      }
    }
    puts [format "sram inputs %s: %d address and mask pins, worst %.3f ns at %s, %d over %.2f ns" $corner \
      [llength $macro_pins] $worst $worst_pin [llength $missing] $macro_pin_limit]
    foreach item [lsort -real -decreasing -index 1 $missing] {
      puts [format "sram input over the limit at %s: %s %.3f ns" $corner {*}$item]
    }
    if {[llength $missing] > 0} {
      incr failed
    }
  }

  if {$failed > 0} {
    puts "clock report: FAILED on $failed checks"
    exit 1
  }
  puts "clock report: passed"
} message]} {
  puts "clock report: could not run: $message"
  exit 1
}
exit 0
