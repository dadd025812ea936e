# a placed bank with one west memory turned back to R0 in place, its pins facing the core edge
read_db $::env(INPUT_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts "rotated [$inst getName] to R0"
    break
  }
}
write_db $::env(OUTPUT_DB)
