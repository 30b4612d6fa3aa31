# mre_lane flow margins

# Appended to the released constraints for synthesis and layout alone; sign-off and the hand-off read
# the released constraints. Each functional port budget is given 20 ps more, the largest gap between
# the partition's own timing and flat timing of any lane class in the boundary table of run 013
# (17.0 ps, port-up inputs), rounded up. The formulas are the released ones.
set flow_margin 20
if {$mode ne "shift"} {
  set_input_delay {*}$outside -max [expr {0.70 * $period + $flow_margin}] $broadcast_in
  set_output_delay {*}$outside -max [expr {0.70 * $period + $flow_margin}] $credit_out
  set_input_delay {*}$outside -max [expr {0.30 * $period + $flow_margin}] $port_up
  set_output_delay {*}$outside -max [expr {0.70 * $period + $flow_margin}] $top_out
  set_input_delay {*}$outside -max [expr {0.70 * $period + $flow_margin}] $reset_in
  set_output_delay {*}$outside -max [expr {0.50 * $period + $flow_margin}] $copy_out
  set_input_delay {*}$outside -max [expr {0.50 * $period + $flow_margin}] $copy_in
}
