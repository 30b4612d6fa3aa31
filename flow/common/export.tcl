# Placed design as DEF and netlist

read_db $::env(PLACED_DB)
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
puts "export: $::env(OUTPUT).def and $::env(OUTPUT).v from $::env(PLACED_DB)"
