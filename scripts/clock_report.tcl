# Clock insertion delay and skew over every sink, macro clock pins included
# A check that cannot run fails, so every error ends the run with exit 1.
if {[catch {
  source flow/settings.tcl
  set db_file [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/5_clock_tree.odb"}]

  read_db $db_file
  read_liberty $slow_lib
  read_liberty $sram_lib
  read_sdc $::env(SDC_FILE)
  source $rc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -placement
  }

  # Latency of each sink
  # A sink's latency is its late arrival of the clock's rising edge, so the
  # skew is taken between sinks on the same corner and the same edge.
  set failed 0
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
      error "clock $name has no sinks"
    }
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
  if {$failed > 0} {
    puts "clock report: FAILED on $failed clocks"
    exit 1
  }
  puts "clock report: passed"
} message]} {
  puts "clock report: could not run: $message"
  exit 1
}
exit 0
