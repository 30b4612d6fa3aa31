# Spare cells after global placement

# Release the spare cells for legalization.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "spares: $released cells released for legalization"
