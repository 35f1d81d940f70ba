# Lane partition, functional mode

# Clock
create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Mission mode holds scan_en and test_mode low; the shift mode times them high.
set_case_analysis 0 [get_ports scan_en]
# With test_mode low the lane's reset synchronizer is in the path.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# Sample and register ports, registered at the boundary on both sides
set lane_inputs [get_ports {in_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set lane_outputs [get_ports {out_* cfg_rdata[*] cfg_ready}]
set_input_delay {*}$clk_edge -max 5.0 $lane_inputs
set_input_delay {*}$clk_edge -min 0.0 $lane_inputs
set_output_delay {*}$clk_edge -max 5.0 $lane_outputs
set_output_delay {*}$clk_edge -min 0.0 $lane_outputs

# Scan ports, idle in this mode
set_input_delay {*}$clk_edge -max 5.0 [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max 5.0 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]

# Reset
# rst_n asserts asynchronously and is released again through the lane's own
# reset_sync, so it has no clock. The bound keeps the assertion within one
# clock period at the synchronizer and every register.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists at an asynchronous reset port; release is timed after the synchronizer.
set_false_path -hold -from [get_ports rst_n]
