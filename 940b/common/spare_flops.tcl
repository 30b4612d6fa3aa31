# Spare flops held or freed

# Hold the spare flops against sizing and Vt swaps, or free them for the tree builder, which
# stops at a dont_touch sink.
proc hold_spare_flops {hold} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g*_flop [$inst getName]]} {
      $inst setDoNotTouch $hold
      incr count
    }
  }
  puts "spares: $count spare flops [expr {$hold ? {held} : {freed}}]"
}
