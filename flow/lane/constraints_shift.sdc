# Lane partition, scan shift mode

# Clock from the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Shifting holds scan_en high; the functional mode times it low.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizer, so the tester drives every reset.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# Every port gets half the period
set lane_inputs [get_ports {rst_n in_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_in*}]
set lane_outputs [get_ports {out_* cfg_rdata[*] cfg_ready scan_out*}]
set_input_delay {*}$clk_edge -max 20.0 $lane_inputs
set_input_delay {*}$clk_edge -min 0.0 $lane_inputs
set_output_delay {*}$clk_edge -max 20.0 $lane_outputs
set_output_delay {*}$clk_edge -min 0.0 $lane_outputs
