# Via resistance
# The platform's technology LEF gives the cut layers no resistance, and the
# extraction then counts vias as free. Sign-off takes the kit's values, which
# made a long clock arm 0.2 ns slower at ff, so they are read from the kit's
# technology LEF.
proc read_via_resistance {tech_lef} {
  set channel [open $tech_lef]
  set cut 0
  set layers 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER (\S+)} $line match layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE CUT ;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line match ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "via resistance: $layer at $ohms ohm a cut"
      incr layers
    }
  }
  close $channel
  if {$layers == 0} {
    error "via resistance: no cut layer resistance in $tech_lef"
  }
}
