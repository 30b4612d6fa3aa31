# mre_head flow margins

# Appended to the released constraints for synthesis and layout alone; sign-off and the hand-off read
# the released constraints. The ingress inputs get 45 ps more: before the head's round at 975 ps,
# ing0_valid into the FIFO count read +30.1 ps in the head's own timing and -15.3 ps flat (run 010).
# Every other functional port budget gets 25 ps more, the largest gap of any other head class in the
# boundary table of run 013 (24.8 ps, scan outputs; 23.0 ps, ready outputs), rounded up. The formulas
# are the released ones.
set flow_margin_ingress 45
set flow_margin 25
if {$mode ne "shift"} {
  set_input_delay {*}$outside -max [expr {0.60 * $period + $flow_margin_ingress}] $ingress_in
  set_output_delay {*}$outside -max [expr {0.60 * $period + $flow_margin}] $ingress_out
  set_output_delay {*}$outside -max [expr {0.70 * $period + $flow_margin}] $broadcast_out
  set_input_delay {*}$outside -max [expr {0.70 * $period + $flow_margin}] $credit_in
  set_input_delay {*}$outside -max [expr {0.70 * $period + $flow_margin}] $top_in
  set_output_delay {*}$outside -max [expr {0.70 * $period + $flow_margin}] $top_out
  set_input_delay {*}$outside -max [expr {0.80 * $period + $flow_margin}] $scan_in
  set_output_delay {*}$outside -max [expr {0.80 * $period + $flow_margin}] $scan_out
}
