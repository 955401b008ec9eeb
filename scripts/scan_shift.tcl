# Scan chain trace and shift simulation of a netlist
# tclsh scripts/scan_shift.tcl NETLIST [WORK_DIR]

set netlist [lindex $argv 0]
set work [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/scan"}]
set jobs [expr {[info exists ::env(SCAN_JOBS)] ? $::env(SCAN_JOBS) : 4}]
set pixel_chains 8
set chains [expr {$pixel_chains + 1}]

proc fail {message} {
  puts "scan shift: FAIL: $message"
  exit 1
}

if {$netlist eq "" || ![file isfile $netlist] || [file size $netlist] == 0} {
  fail "netlist '$netlist' is missing"
}

# Netlist
# Instances are read as cell, name and pin connections; a bus expression on a
# pin (the SRAM's) is not a single net and is left out, since no chain or clock
# passes through the SRAMs.
set channel [open $netlist]
set text [read $channel]
close $channel

set instances 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(module|input|output|inout|wire|endmodule)\M} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    set cell($statement) assign
    set pins($statement) [list A $right X $left]
    lappend loads($right) [list $statement A]
    set driver($left) [list $statement X]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name connections]} {
    continue
  }
  incr instances
  set cell($name) $master
  set pins($name) {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
    set net [string trim $net]
    if {$net eq "" || [string index $net 0] eq "\{"} {
      continue
    }
    dict set pins($name) $pin $net
    if {$pin in {X Y Q Q_N GCLK HI LO COUT SUM}} {
      set driver($net) [list $name $pin]
    } else {
      lappend loads($net) [list $name $pin]
    }
  }
}
if {$instances == 0} {
  fail "no instances in $netlist"
}

# Simulation copy
# Some clock tree cells carry the name of the net they drive, which the
# simulator refuses, since instances and nets share one name space. The copy
# gives those instances a suffix; names have no part in the function. Cells
# without connections (taps) are left out to shorten the build.
set clashes 0
set copy {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$} $line]} {
    continue
  }
  if {[regexp {^(\s*\S+\s+)(\S+)(\s+\(.*)$} $line -> head name tail] && [info exists cell($name)] &&
      ([info exists driver($name)] || [info exists loads($name)])} {
    set line "$head${name}_cell$tail"
    incr clashes
  }
  lappend copy $line
}
unset text
file mkdir $work
set simulated $work/netlist.v
set channel [open $simulated w]
puts $channel [join $copy "\n"]
close $channel
unset copy
if {$clashes > 0} {
  puts "scan shift: $clashes instances share their name with a net; the simulation copy renames them"
}

proc pin_net {name pin} {
  upvar #0 pins pins
  if {![dict exists $pins($name) $pin]} {
    return ""
  }
  return [dict get $pins($name) $pin]
}

# Pass-through cells
# Buffers and inverters may stand in a chain (hold and port buffers) or a
# clock path; clock gates pass the clock.
proc pass_through {name} {
  upvar #0 cell cell
  set master $cell($name)
  if {$master eq "assign"} {
    return {A X 0}
  }
  if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
    return {A X 0}
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
    return {A Y 1}
  }
  if {[regexp {__s?dlclkp_\d+$} $master]} {
    return {CLK GCLK 0}
  }
  return {}
}

# Clock of each scan flop
proc clock_port {net} {
  upvar #0 driver driver
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net in {pix_clk hclk}} {
      return $net
    }
    if {![info exists driver($net)]} {
      return ""
    }
    set name [lindex $driver($net) 0]
    set through [pass_through $name]
    if {$through eq "" || [lindex $driver($net) 1] ne [lindex $through 1]} {
      return ""
    }
    set net [pin_net $name [lindex $through 0]]
  }
  return ""
}

set flops {}
foreach name [array names cell] {
  if {[regexp {__s(e)?df\w*_\d+$} $cell($name)]} {
    lappend flops $name
    set clock_of($name) [clock_port [pin_net $name CLK]]
    if {$clock_of($name) eq ""} {
      fail "the clock of $name reaches neither pix_clk nor hclk"
    }
  }
}

# Chains
# Each chain is followed from its scan input through buffers and inverters to
# exactly one scan data pin, from that flop's output to the next, until it
# reaches its own scan output.
proc next_stops {net} {
  upvar #0 loads loads cell cell
  set stops {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
      lappend stops [list port $index $parity]
    }
    if {![info exists loads($net)]} {
      continue
    }
    foreach load $loads($net) {
      lassign $load name pin
      if {$pin eq "SCD" && [regexp {__s(e)?df} $cell($name)]} {
        lappend stops [list flop $name $parity]
        continue
      }
      set through [pass_through $name]
      if {$through ne "" && $pin eq [lindex $through 0]} {
        set output [pin_net $name [lindex $through 1]]
        if {$output ne ""} {
          lappend pending [list $output [expr {$parity ^ [lindex $through 2]}]]
        }
      }
    }
  }
  return $stops
}

set failures {}
for {set k 0} {$k < $chains} {incr k} {
  set net "scan_in\[$k\]"
  set parity 0
  set members {}
  set length($k) 0
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend failures "chain $k: [llength $stops] scan loads after [llength $members] flops, at net $net: $stops"
      break
    }
    lassign [lindex $stops 0] kind name step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      if {$name != $k} {
        lappend failures "chain $k: reaches scan_out\[$name\] after [llength $members] flops"
      }
      break
    }
    if {[info exists chain_of($name)]} {
      lappend failures "chain $k: $name is already on chain $chain_of($name)"
      break
    }
    set chain_of($name) $k
    lappend members $name
    set net [pin_net $name Q]
    if {$net eq ""} {
      lappend failures "chain $k: $name has no output net"
      break
    }
  }
  set length($k) [llength $members]
  set invert($k) $parity
  set clocks {}
  foreach name $members {
    dict incr clocks $clock_of($name)
  }
  set clock_list [join [lmap {clock count} $clocks {format "%d on %s" $count $clock}] ", "]
  puts [format "chain %d: %d flops (%s)%s" $k $length($k) $clock_list [expr {$parity ? ", inverted" : ""}]]
  set own_clock [expr {$k < $pixel_chains ? "pix_clk" : "hclk"}]
  if {[dict size $clocks] > 1} {
    lappend failures "chain $k mixes clocks: $clock_list"
  } elseif {[dict size $clocks] == 1 && [lindex [dict keys $clocks] 0] ne $own_clock} {
    lappend failures "chain $k runs on [lindex [dict keys $clocks] 0], not $own_clock"
  }
}

# Expected lengths
# The stitching cuts the pixel flops into chains of equal length, up to one
# flop, and puts every fabric flop on the last chain. The spare flops for a
# later change stay outside the chains until that change uses them.
set flop_count(pix_clk) 0
set flop_count(hclk) 0
set unchained 0
set spares 0
foreach name $flops {
  if {[string match spare_* $name]} {
    incr spares
    if {[info exists chain_of($name)]} {
      lappend failures "the spare flop $name is on chain $chain_of($name)"
    }
    continue
  }
  incr flop_count($clock_of($name))
  if {![info exists chain_of($name)]} {
    incr unchained
  }
}
puts "scan flops: $spares spare flops outside the chains"
if {$unchained > 0} {
  lappend failures "$unchained of [llength $flops] scan flops are on no chain"
}
if {[info exists ::env(SCAN_LENGTHS)] && $::env(SCAN_LENGTHS) ne ""} {
  set expected $::env(SCAN_LENGTHS)
} else {
  set expected {}
  for {set k 0} {$k < $pixel_chains} {incr k} {
    lappend expected [expr {($k + 1) * $flop_count(pix_clk) / $pixel_chains - $k * $flop_count(pix_clk) / $pixel_chains}]
  }
  lappend expected $flop_count(hclk)
}
for {set k 0} {$k < $chains} {incr k} {
  if {$length($k) != [lindex $expected $k]} {
    lappend failures "chain $k holds $length($k) flops, expected [lindex $expected $k]"
  }
}
puts "scan flops: $flop_count(pix_clk) on pix_clk, $flop_count(hclk) on hclk; expected lengths $expected"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "scan shift: $failure"
  }
  fail "[llength $failures] faults in the chains of $netlist"
}

# Simulation
# The kit's cell models are read where they lie, in their functional form
# without delays.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
set sources [list $kit/primitives.v $kit/sky130_fd_sc_hd.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tests/scan/scan_shift_tb.sv $simulated]
foreach source $sources {
  if {![file isfile $source]} {
    fail "$source is missing"
  }
}
file delete -force $work/verilator
set build_log $work/build.log
set command [list verilator --binary --timing -j $jobs --build-jobs $jobs \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -CFLAGS -O1 \
  --top-module scan_shift_tb --Mdir $work/verilator -o scan_shift_tb {*}$sources]
if {[catch {exec {*}$command > $build_log 2>@1}]} {
  puts [exec tail -20 $build_log]
  fail "the simulation did not build, see $build_log"
}

set lengths {}
set inverted {}
for {set k 0} {$k < $chains} {incr k} {
  lappend lengths $length($k)
  lappend inverted $invert($k)
}
set plusargs [list +lengths=[join $lengths ,] +inverted=[join $inverted ,]]
set run_log $work/run.log
set status [catch {exec $work/verilator/scan_shift_tb {*}$plusargs +verilator+rand+reset+2 +verilator+seed+1 \
  > $run_log 2>@1}]
set channel [open $run_log]
set lines [split [string trim [read $channel]] "\n"]
close $channel
foreach line $lines {
  if {[regexp {^(chain \d+:|\d+ passed)} $line] || [regexp -nocase {error|fatal} $line]} {
    puts $line
  }
}
if {$status != 0 || [lsearch -exact $lines "$chains passed, 0 failed"] < 0} {
  fail "the shift simulation did not pass, see $run_log"
}
puts "scan shift: PASS on $netlist"
