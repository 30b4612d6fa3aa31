# Clock tree preparation

# Estimate clock wires on M5 (19 ohm/um), where the tree runs, not at the platform's mean.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock net before the tree is built, so that the tree
# builder does not give them a macro tree of their own, early against the flops.
# post_cts.tcl hangs each on the leaf net of its nearest flop.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
