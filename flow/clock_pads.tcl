# Delay pads of the pix_clk tree on a built tree: shared by the clock balance stage on global
# routes and the ECO stage on routed wires. A pad is a clock_pad_cell named clk_pad_N in front
# of a leaf driver's clock input or of one sink.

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
proc pads_before {sink clock_net} {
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

# A pad leaves the tree: its loads move to its input net. The tree's cells and nets are kept
# from repair, so each is let go while its input moves.
proc remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  set net_kept [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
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
  $input_net setDoNotTouch $net_kept
  $pad setDoNotTouch 0
  $output_net setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
}

# Register and macro clock pins of pix_clk
proc pixel_clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks pix_clk] -clock_pins] {
    lappend sinks [sta::sta_to_db_pin $pin]
  }
  return $sinks
}

# One round of the balance on the current parasitics: returns the earliest and latest
# arrival, whether the latest sink is behind a pad, and the pad nearest the pin on the path
# of each padded sink within the window of the latest.
proc late_pads {sinks clock_net window} {
  set latest 0.0
  set earliest inf
  foreach sink $sinks {
    set arrival [get_property [sta::db_to_sta_pin $sink] arrival_max_rise]
    set arrival_of($sink) $arrival
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set pads_found {}
  set latest_padded 0
  foreach sink $sinks {
    if {$arrival_of($sink) < $latest - $window} {
      continue
    }
    set pads [pads_before $sink $clock_net]
    if {[llength $pads] > 0} {
      if {$arrival_of($sink) == $latest} {
        set latest_padded 1
      }
      set pad [lindex $pads end]
      if {[lsearch -exact $pads_found $pad] < 0} {
        lappend pads_found $pad
      }
    }
  }
  return [list $earliest $latest $latest_padded $pads_found]
}

# Pads that the tree's window no longer needs, on the current parasitics: the pad nearest the
# pin on the path of each padded sink, where every sink behind that pad would still arrive
# within the window of the latest sink without the pad's own delay. Returns the earliest and
# latest arrival and those pads.
proc unneeded_pads {sinks clock_net window} {
  set latest 0.0
  set earliest inf
  foreach sink $sinks {
    set arrival [get_property [sta::db_to_sta_pin $sink] arrival_max_rise]
    set arrival_of($sink) $arrival
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set pads_found {}
  foreach sink $sinks {
    set pads [pads_before $sink $clock_net]
    if {[llength $pads] == 0} {
      continue
    }
    set pad [lindex $pads end]
    if {![info exists earliest_behind($pad)]} {
      lappend pads_found $pad
      set earliest_behind($pad) $arrival_of($sink)
    } else {
      set earliest_behind($pad) [expr {min($earliest_behind($pad), $arrival_of($sink))}]
    }
  }
  set unneeded {}
  foreach pad $pads_found {
    set delay [expr {[get_property [sta::db_to_sta_pin [$pad findITerm X]] arrival_max_rise] - \
      [get_property [sta::db_to_sta_pin [$pad findITerm A]] arrival_max_rise]}]
    if {$earliest_behind($pad) - $delay >= $latest - $window} {
      lappend unneeded $pad
    }
  }
  return [list $earliest $latest $unneeded]
}
