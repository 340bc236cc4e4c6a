# Bosham-BAS functional mode (ps, fF), as at netlist freeze
#
# The layouts of releases 1.0 to 3.1 were built with these constraints and
# are the starts of release 3.2's functional ECO, so the flow builds them with
# this copy. Its SRAM derate scales the macros' delays but not their setup
# and hold checks.

# Core period: 1219.5 ps for the base revision, 1176.5 ps for the timing ECO.
# Sign-off and the flows pass CORE_PERIOD_PS as a Tcl or environment variable.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1219.5
}
set reg_period 5000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# Scan shift is off in functional mode, so the scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical timing view, so they get 10% in place of 5%
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Receive lanes
set lane_budget [expr {0.4505 * $core_period}]
set lane_inputs [get_ports {lane_tvalid* lane_tdata* lane_tkeep* lane_tlast*}]
set_input_delay {*}$core_outside -max $lane_budget $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max $lane_budget [get_ports lane_tready*]
set_output_delay {*}$core_outside -min 0 [get_ports lane_tready*]

# User list
set list_budget [expr {0.3995 * $core_period}]
set list_inputs [get_ports {ul_valid ul_lane* ul_aid* ul_station* ul_ta* ul_last}]
set_input_delay {*}$core_outside -max $list_budget $list_inputs
set_input_delay {*}$core_outside -min 0 $list_inputs
set_output_delay {*}$core_outside -max $list_budget [get_ports ul_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ul_ready]

# Block-ack stream
set stream_budget [expr {0.5015 * $core_period}]
set stream_outputs [get_ports {ba_tvalid ba_tdata* ba_tkeep* ba_tlast}]
set_input_delay {*}$core_outside -max $stream_budget [get_ports ba_tready]
set_input_delay {*}$core_outside -min 0 [get_ports ba_tready]
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Resets
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max [expr {0.5 * $reg_period}] [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]

# Test pins (chain 15 is the reg_clk chain)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat scan_en $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$reg_outside -max [expr {0.5 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max [expr {0.5 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# Register port crossing
# The request x_req reaches the core through a two-flop synchronizer, and x_write, x_addr and x_wdata are
# held from before it rises until the acknowledge returns. One core period bounds their skew so that the
# data settle before the synchronized request is seen; hold has no meaning across the unrelated clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold across the asynchronous boundary is covered by the synchronizers and the held data (see above)
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge x_ack and core_ready cross through two-flop synchronizers, and x_rdata is held while x_ack
# is high. The same bound of one core period keeps the read data ahead of the synchronized acknowledge.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold across the asynchronous boundary is covered by the synchronizers and the held data (see above)
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
