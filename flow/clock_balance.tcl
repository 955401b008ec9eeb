# Clock balance on global routes: the last round of the pix_clk tree's delay pads
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/5_clock_tree.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/5_clock_balance.odb"}]
set out_def [file rootname $out_db].def

read_db $in_db
read_liberty $slow_lib
read_liberty $sram_lib
set ::clock_tree_built 1
read_stage_sdc $::env(SDC_FILE) [file rootname $out_db]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set clock_net [[$block findBTerm pix_clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

proc is_pad {inst} {
  return [string match clk_pad_* [$inst getName]]
}

# Pads on the path from the pin to a sink, nearest the sink first
proc pads_before {sink} {
  global clock_net
  set pads {}
  set net [$sink getNet]
  while {$net ne "" && $net ne $clock_net} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      break
    }
    if {[is_pad $inst]} {
      lappend pads $inst
    }
    set net [[clock_input $inst] getNet]
  }
  return $pads
}

# A pad leaves the tree: its loads move to its input net. The tree's cells are kept from
# repair, so each is let go while its input moves.
proc remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $pad} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $inst setDoNotTouch $kept
    }
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
}

# Sinks of the pixel clock
set sinks {}
foreach pin [all_registers -clock [get_clocks pix_clk] -clock_pins] {
  lappend sinks [sta::sta_to_db_pin $pin]
}
puts "clock balance: [llength $sinks] sinks of pix_clk"

# Rounds
# The pads were set on placement estimates, which read the long spine and trunk wires early.
# Each round routes every net, and while the latest sink is behind pads, one pad leaves the
# path of every sink that is within clock_balance_window of the latest, so that the sink
# that ends up latest carries none.
set removed 0
for {set round 0} {1} {incr round} {
  global_route
  estimate_parasitics -global_routing
  set latest 0.0
  set earliest inf
  foreach sink $sinks {
    set arrival [get_property [sta::db_to_sta_pin $sink] arrival_max_rise]
    set arrival_of($sink) $arrival
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set late_pads {}
  set latest_padded 0
  foreach sink $sinks {
    if {$arrival_of($sink) < $latest - $clock_balance_window} {
      continue
    }
    set pads [pads_before $sink]
    if {[llength $pads] > 0} {
      if {$arrival_of($sink) == $latest} {
        set latest_padded 1
      }
      set pad [lindex $pads end]
      if {[lsearch -exact $late_pads $pad] < 0} {
        lappend late_pads $pad
      }
    }
  }
  puts [format "clock balance: round %d, sinks %.3f to %.3f ns, %d pads on the late paths" \
    $round $earliest $latest [llength $late_pads]]
  if {!$latest_padded} {
    break
  }
  if {$round >= $clock_pad_rounds} {
    error "clock balance: the latest sink is still behind pads after $round rounds"
  }
  foreach pad $late_pads {
    remove_pad $pad
    incr removed
  }
}
puts "clock balance: $removed pads removed"

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $out_db
write_def $out_def
