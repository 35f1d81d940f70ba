# Suppressor top level, functional mode

# Clocks
create_clock -name clk -period 7.2727 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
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
# Mission mode holds scan_en and test_mode low; the shift mode times them high.
set_case_analysis 0 [get_ports scan_en]
# With test_mode low the reset synchronizers are in the path and reg_sel and reg_write are free.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# APB, north edge
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$pclk_edge -max 10.0 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$pclk_edge -max 10.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs

# Demodulator, east edge
set_output_delay {*}$clk_edge -max 3.3 [get_ports dm_*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports dm_*]

# Scan ports, idle in this mode
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain != 3} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$clk_edge -max 2.0 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_edge -min 0.0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_edge -max 2.0 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_edge -min 0.0 [get_ports $clk_scan_outputs]
set_input_delay {*}$pclk_edge -max 2.0 [get_ports {scan_in[3]}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$pclk_edge -max 2.0 [get_ports {scan_out[3]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[3]}]

# Resets
# rst_n and presetn assert asynchronously and are released through reset_sync,
# so they have no clock. The bound keeps each assertion within one period of
# its domain's clock at every synchronizer and register.
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# No hold relation exists at an asynchronous reset port; release is timed after the synchronizers.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The clocks are asynchronous. Each crossing is a synchronizer or data held
# stable by the four-phase handshake, so it is bounded to one clk period
# instead of being cut, and its hold check is meaningless.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge pair to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
