# Bosham-BAS scan shift mode (ps, fF)

set shift_period 10000

# Clocks
# Both clock ports carry the 100 MHz shift clock, and the chains stay inside their own domain
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# Scan shift: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical timing view, so their delays get 10% in place
# of 5%, and their setup and hold checks are lengthened by 10% as well
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Core ports, with the core chains 0 to 14
set core_inputs [get_ports {lane_tvalid* lane_tdata* lane_tkeep* lane_tlast* ul_valid ul_lane* ul_aid* ul_station* ul_ta* ul_last ba_tready core_rst_n scan_en}]
set core_outputs [get_ports {lane_tready* ul_ready ba_tvalid ba_tdata* ba_tkeep* ba_tlast}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port, with chain 15
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Register port crossing
# No chain crosses between the domains, and the functional crossing paths (x_req, x_write, x_addr, x_wdata
# into the core) are not captured while scan_en is high. They are bounded by one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The two clock trees are not balanced against each other, and no shift path crosses them (see above)
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# x_ack, x_rdata and core_ready into the register port, as above
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The two clock trees are not balanced against each other, and no shift path crosses them (see above)
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
