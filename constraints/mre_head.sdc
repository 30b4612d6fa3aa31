# mre_head constraints

# mode and period
# Sign-off sets SIGNOFF_MODE for each mode, and the timing ECO sets CORE_PERIOD to 940 (ps).
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period 975
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $core_period
}

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
# Propagate the clocks once the tree is built, when the flow and sign-off read this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# mode
if {$mode eq "shift"} {
  # Hold scan_en at 1 in shift mode: only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold scan_en at 0 in functional mode: the scan multiplexers and clock-gate test pins are off.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set ingress_in [get_ports -filter "direction == input" ing*]
set ingress_out [get_ports -filter "direction == output" ing*]
set broadcast_out [get_ports -filter "direction == output" dsc_*]
set credit_in [get_ports -filter "direction == input" dsc_*]
set top_in [get_ports {op_valid op_read op_table* op_lane* op_index* op_wdata* enable rst_n}]
set top_out [get_ports {op_done tbl_* evt_*}]
set static_in [get_ports scan_en]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]

if {$mode eq "shift"} {

  # every port at half the shift period
  set inputs [concat $ingress_in $credit_in $top_in $static_in $scan_in]
  set outputs [concat $ingress_out $broadcast_out $top_out $scan_out]
  set_input_delay {*}$outside -max [expr {0.50 * $period}] $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max [expr {0.50 * $period}] $outputs
  set_output_delay {*}$outside -min 0 $outputs

} else {

  # ingress links: 50% outside the top's pins and 10% for the top's port buffers in the strip under
  # the head, which keeps 40% to its FIFO registers and from its ready registers
  set_input_delay {*}$outside -max [expr {0.60 * $period}] $ingress_in
  set_input_delay {*}$outside -min 0 $ingress_in
  set_output_delay {*}$outside -max [expr {0.60 * $period}] $ingress_out
  set_output_delay {*}$outside -min 0 $ingress_out

  # broadcast bus and credit returns: one core cycle from a head register to a lane register across
  # the top's repeated channel (up to about 250 um to the far lane), split 30% head, 40% channel, 30% lane
  set_output_delay {*}$outside -max [expr {0.70 * $period}] $broadcast_out
  set_output_delay {*}$outside -min 0 $broadcast_out
  set_input_delay {*}$outside -max [expr {0.70 * $period}] $credit_in
  set_input_delay {*}$outside -min 0 $credit_in

  # table operations, CTRL.ENABLE and the registered reset come from the top's registers by the AXI
  # port at the southwest corner (about 250 um away), and the answers and events go back there:
  # the head keeps 30%
  set_input_delay {*}$outside -max [expr {0.70 * $period}] $top_in
  set_input_delay {*}$outside -min 0 $top_in
  set_output_delay {*}$outside -max [expr {0.70 * $period}] $top_out
  set_output_delay {*}$outside -min 0 $top_out

  # scan_en, which both modes hold constant
  set_input_delay {*}$outside -max [expr {0.10 * $period}] $static_in
  set_input_delay {*}$outside -min 0 $static_in

  # Scan ports are timed in this mode too. The chains start and end at the flops next to their
  # pins on the west edge, so the partition keeps 20% for one flop, its buffer and a short wire,
  # and leaves 80% to the top, whose route runs from these pins to its scan pins on the west edge
  # of the die (about 165 um away).
  set_input_delay {*}$outside -max [expr {0.80 * $period}] $scan_in
  set_input_delay {*}$outside -min 0 $scan_in
  set_output_delay {*}$outside -max [expr {0.80 * $period}] $scan_out
  set_output_delay {*}$outside -min 0 $scan_out
}
