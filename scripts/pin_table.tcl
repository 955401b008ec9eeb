# Pin table of a floorplan: every signal port's pin shapes, for a part that keeps another's pins
# IN_DB is the floorplan's database and PIN_TABLE the file written: one line a shape with the
# port, its layer and its rectangle in database units.
if {[catch {
  read_db $::env(IN_DB)
  set block [ord::get_db_block]
  set channel [open $::env(PIN_TABLE) w]
  set shapes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr shapes
      }
    }
  }
  close $channel
  if {$shapes == 0} {
    error "no pin shapes in $::env(IN_DB)"
  }
  puts "pin table: $shapes shapes written to $::env(PIN_TABLE)"
} message]} {
  puts "pin table: could not run: $message"
  exit 1
}
exit 0
