# Suppressor top level, scan shift mode

# Clocks from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The frontend's figures are the same at every corner, so its views count as
# typical only and take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */frontend]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */frontend]

# Test controls
# Shifting holds scan_en high; the functional mode times it low.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizers and holds reg_sel and reg_write at 0.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Ports of the pclk domain, chain 3 among them
set pclk_inputs [get_ports {presetn apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[3]}]
set pclk_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[3]}]
set_input_delay {*}$pclk_edge -max 16.0 $pclk_inputs
set_input_delay {*}$pclk_edge -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_edge -max 16.0 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0.0 $pclk_outputs

# Ports of the clk domain
set clk_inputs {rst_n}
set clk_outputs {dm_*}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain != 3} {
    lappend clk_inputs "scan_in\[$chain\]"
    lappend clk_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$clk_edge -max 16.0 [get_ports $clk_inputs]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $clk_inputs]
set_output_delay {*}$clk_edge -max 16.0 [get_ports $clk_outputs]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $clk_outputs]

# Crossings between clk and pclk
# No chain mixes the domains and the tester's clocks keep no fixed phase, so
# the functional crossings stay bounded to one clk period of the functional mode.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge pair to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
