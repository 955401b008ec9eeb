# Asynchronous resets of each clock domain, traced in a gate-level netlist
# Usage: tclsh scripts/reset_domains.tcl NETLIST LIBERTY
#
# Every flop's clock is traced back to the ports that drive it, through buffers, inverters,
# gates and the clock pin of clock gates. Its asynchronous clear and preset are traced the
# same way, and through the clear and preset of a flop that drives them, so a reset
# synchronizer counts as the reset port that asserts it. A pix_clk flop whose asynchronous
# reset reaches hresetn, or an hclk flop whose reset reaches pix_rst_n, fails the check.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/reset_domains.tcl NETLIST LIBERTY"
  exit 1
}
lassign $argv netlist_file liberty_file

# Cells of the library
# For each cell we keep its output pins, the clock and asynchronous pins of a flop, and the
# clock pin of an integrated clock gate.
proc read_liberty {file_name} {
  set cells [dict create]
  set cell ""
  set pin ""
  set handle [open $file_name]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
      dict set cells $cell [dict create kind logic outputs {} clock {} async {} gate_clock {}]
    } elseif {$cell eq ""} {
      continue
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*direction\s*:\s*"?output"?} $line] && $pin ne ""} {
      dict with cells $cell {lappend outputs $pin}
    } elseif {[regexp {^\s*ff\s*\(} $line]} {
      dict set cells $cell kind flop
    } elseif {[regexp {^\s*latch\s*\(} $line] && [dict get $cells $cell kind] ne "clock_gate"} {
      dict set cells $cell kind latch
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      dict set cells $cell kind clock_gate
    } elseif {[regexp {^\s*clock_gate_clock_pin\s*:\s*"?true"?} $line]} {
      dict set cells $cell gate_clock $pin
    } elseif {[regexp {^\s*clocked_on\s*:\s*"([^"]+)"} $line -> expression]} {
      dict set cells $cell clock [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]
    } elseif {[regexp {^\s*(clear|preset)\s*:\s*"([^"]+)"} $line -> -> expression]} {
      dict with cells $cell {lappend async {*}[regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]}
    }
  }
  close $handle
  return $cells
}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

set cells [read_liberty $liberty_file]
if {[dict size $cells] == 0} {
  puts stderr "no cells read from $liberty_file"
  exit 1
}

# Netlist
# Instances go into pins(INSTANCE) as PIN NET pairs, and each net driven by a cell output
# gets its driver as INSTANCE PIN. Assignments count as buffers.
set handle [open $netlist_file]
set text [read $handle]
close $handle

set modules [regexp -all -inline {(?n)^\s*module\s+\S+} $text]
if {[llength $modules] != 1} {
  puts stderr "expected one flat module in $netlist_file, found [llength $modules]"
  exit 1
}

set input_ports {}
foreach {-> range names} [regexp -all -inline {(?n)^\s*input\s+(\[[^\]]*\])?\s*([^;]+);} $text] {
  foreach name [split $names ,] {
    set name [net_name $name]
    if {$range eq ""} {
      dict set port_of $name $name
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set port_of "$name\[$bit\]" $name
      }
    }
    lappend input_ports $name
  }
}

set driver [dict create]
set alias [dict create]
set instance_cell [dict create]
set instance_pins [dict create]
foreach statement [split [string map {";\n" "\x01"} $text] "\x01"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    dict set alias [net_name $left] [net_name $right]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
    continue
  }
  if {$cell in {module input output inout wire endmodule}} {
    continue
  }
  set instance [net_name $instance]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
    set net [net_name $net]
    if {$net ne ""} {
      dict set pins $pin $net
    }
  }
  dict set instance_cell $instance $cell
  dict set instance_pins $instance $pins
  if {[dict exists $cells $cell]} {
    foreach pin [dict get $cells $cell outputs] {
      if {[dict exists $pins $pin]} {
        dict set driver [dict get $pins $pin] [list $instance $pin]
      }
    }
  }
}

# Sources of a net
# A net ends at an input port, a tie cell (constant), or a cell that the library lacks (a
# macro). Flops are passed only through their clear and preset, clock gates only through their
# clock pin, and other cells through every input.
set memo [dict create]

proc sources {net} {
  global memo driver alias port_of cells instance_cell instance_pins
  if {[dict exists $memo $net]} {
    return [dict get $memo $net]
  }
  dict set memo $net {}
  if {[regexp {^1'b[01]$} $net]} {
    set result [list constant]
  } elseif {[dict exists $port_of $net]} {
    set result [list [dict get $port_of $net]]
  } elseif {[dict exists $alias $net]} {
    set result [sources [dict get $alias $net]]
  } elseif {![dict exists $driver $net]} {
    set result [list "undriven $net"]
  } else {
    lassign [dict get $driver $net] instance output
    set cell [dict get $instance_cell $instance]
    set pins [dict get $instance_pins $instance]
    set kind [dict get $cells $cell kind]
    set outputs [dict get $cells $cell outputs]
    if {$kind eq "flop"} {
      set inputs [dict get $cells $cell async]
      if {[llength $inputs] == 0} {
        set result [list "register $instance"]
      }
    } elseif {$kind eq "latch"} {
      set inputs {}
      set result [list "latch $instance"]
    } elseif {$kind eq "clock_gate"} {
      set inputs [list [dict get $cells $cell gate_clock]]
    } else {
      set inputs {}
      dict for {pin pin_net} $pins {
        if {$pin ni $outputs} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] == 0} {
        set result [list constant]
      }
    }
    if {![info exists result]} {
      set result {}
      foreach pin $inputs {
        if {[dict exists $pins $pin]} {
          lappend result {*}[sources [dict get $pins $pin]]
        }
      }
    }
  }
  set result [lsort -unique $result]
  dict set memo $net $result
  return $result
}

# Flops by clock and reset source
set clock_ports {pix_clk hclk}
set foreign [dict create pix_clk hresetn hclk pix_rst_n]
set pairs [dict create]
set faults {}
set flops 0
dict for {instance cell} $instance_cell {
  if {![dict exists $cells $cell] || [dict get $cells $cell kind] ne "flop"} {
    continue
  }
  incr flops
  set pins [dict get $instance_pins $instance]
  set clock_sources {}
  foreach pin [dict get $cells $cell clock] {
    if {[dict exists $pins $pin]} {
      lappend clock_sources {*}[sources [dict get $pins $pin]]
    }
  }
  set clock_sources [lsort -unique $clock_sources]
  set reset_sources {}
  foreach pin [dict get $cells $cell async] {
    if {[dict exists $pins $pin]} {
      lappend reset_sources {*}[sources [dict get $pins $pin]]
    }
  }
  set reset_sources [lsort -unique $reset_sources]

  set clock [join $clock_sources +]
  set reset [expr {[llength $reset_sources] == 0 ? "none" : [join $reset_sources +]}]
  dict incr pairs [list $clock $reset]

  if {[llength $clock_sources] != 1 || [lindex $clock_sources 0] ni $clock_ports} {
    lappend faults "$instance ($cell): clock from $clock, not one clock port"
  } elseif {[dict get $foreign $clock] in $reset_sources} {
    lappend faults "$instance ($cell): clocked by $clock, asynchronous reset from $reset"
  }
}

if {$flops == 0} {
  puts stderr "no flops found in $netlist_file"
  exit 1
}

puts [format "%-10s %-28s %6s" clock "reset source" flops]
foreach pair [lsort [dict keys $pairs]] {
  lassign $pair clock reset
  puts [format "%-10s %-28s %6d" $clock $reset [dict get $pairs $pair]]
}
puts "$flops flops in $netlist_file"

foreach fault [lrange $faults 0 19] {
  puts "FAULT $fault"
}
if {[llength $faults] > 0} {
  puts "RESET DOMAINS FAIL: [llength $faults] flops"
  exit 1
}
puts "RESET DOMAINS PASS"
