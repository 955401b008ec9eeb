# Scan chain links
# Each chain is followed from scan_in[k] through the SCD pins to scan_out[k].
# A net may also feed buffers or inverters that repair put on it, so the next
# link is the one SCD pin or chain output that the net reaches through them,
# with an even number of inversions. Hold repair puts delay buffers on some
# links, and the stage valid bits feed deep repair trees, so the search goes
# down to 32 levels.
proc scan_successors {net depth inverted} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[} [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  if {$depth > 32} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
      continue
    }
    if {$pin ne "A"} {
      continue
    }
    if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
      set output [$inst findITerm X]
      set flip 0
    } elseif {[regexp {__(inv|clkinv|bufinv)_[0-9]+$} $master]} {
      set output [$inst findITerm Y]
      set flip 1
    } else {
      continue
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[scan_successors [$output getNet] [expr {$depth + 1}] [expr {$inverted ^ $flip}]]
    }
  }
  return $found
}
