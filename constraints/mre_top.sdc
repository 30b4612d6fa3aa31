# mre_top constraints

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
  set axi_period 10000
} else {
  set period $core_period
  set axi_period [expr {2 * $core_period}]
}

# core_clk and axi_clk, synchronous and edge-aligned, timed together
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $axi_period}] [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]
# Propagate the clocks once the tree is built, when the flow and sign-off read this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because they have a typical view only, where the level holds any.
if {[llength [get_lib_cells -quiet */fakeram*]]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
}

# mode
if {$mode eq "shift"} {
  # Hold scan_en and test_mode at 1 in shift mode: only the chains are timed.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # Hold scan_en and test_mode at 0 in functional mode: scan multiplexers, clock-gate test pins and
  # the reset bypass are off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set ingress_in [get_ports -filter "direction == input" ing*]
set ingress_out [get_ports -filter "direction == output" ing*]
set copy_in [get_ports -filter "direction == input" cpy*]
set copy_out [get_ports -filter "direction == output" cpy*]
set port_up [get_ports port_up*]
set axi_in [concat [get_ports -filter "direction == input" s_axi_*] [get_ports axi_rst_n]]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set core_in [get_ports {core_rst_n scan_en test_mode scan_in*}]
set core_out [get_ports scan_out*]

if {$mode eq "shift"} {

  # every port at half the shift period, on the clock of its own interface
  set inputs [concat $ingress_in $copy_in $port_up $core_in]
  set outputs [concat $ingress_out $copy_out $core_out]
  set_input_delay {*}$core_outside -max [expr {0.50 * $period}] $inputs
  set_input_delay {*}$core_outside -min 0 $inputs
  set_output_delay {*}$core_outside -max [expr {0.50 * $period}] $outputs
  set_output_delay {*}$core_outside -min 0 $outputs
  set_input_delay {*}$axi_outside -max [expr {0.50 * $axi_period}] $axi_in
  set_input_delay {*}$axi_outside -min 0 $axi_in
  set_output_delay {*}$axi_outside -max [expr {0.50 * $axi_period}] $axi_out
  set_output_delay {*}$axi_outside -min 0 $axi_out

} else {

  # ingress links
  set_input_delay {*}$core_outside -max [expr {0.50 * $period}] $ingress_in
  set_input_delay {*}$core_outside -min 0 $ingress_in
  set_output_delay {*}$core_outside -max [expr {0.50 * $period}] $ingress_out
  set_output_delay {*}$core_outside -min 0 $ingress_out

  # copy links and credits
  set_output_delay {*}$core_outside -max [expr {0.40 * $period}] $copy_out
  set_output_delay {*}$core_outside -min 0 $copy_out
  set_input_delay {*}$core_outside -max [expr {0.40 * $period}] $copy_in
  set_input_delay {*}$core_outside -min 0 $copy_in

  # port-up vector
  set_input_delay {*}$core_outside -max [expr {0.45 * $period}] $port_up
  set_input_delay {*}$core_outside -min 0 $port_up

  # AXI4-Lite port and its reset
  set_input_delay {*}$axi_outside -max [expr {0.50 * $axi_period}] $axi_in
  set_input_delay {*}$axi_outside -min 0 $axi_in
  set_output_delay {*}$axi_outside -max [expr {0.50 * $axi_period}] $axi_out
  set_output_delay {*}$axi_outside -min 0 $axi_out

  # Core reset, static test inputs and scan ports take half the cycle outside. Inside, a partition's
  # chain keeps 20% at its own pins, and the rest covers the top's buffered route between those
  # pins and the west edge, up to about 330 um from lane 3. The top's own chains end next to the
  # scan pins.
  set_input_delay {*}$core_outside -max [expr {0.50 * $period}] $core_in
  set_input_delay {*}$core_outside -min 0 $core_in
  set_output_delay {*}$core_outside -max [expr {0.50 * $period}] $core_out
  set_output_delay {*}$core_outside -min 0 $core_out
}
