# Row fill before detailed routing

filler_placement $::env(ROW_FILL_CELLS)
global_connect
check_placement

# count them
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} { incr fill }
}
puts "fill: $fill decap and filler cells"
