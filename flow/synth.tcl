# ORFS synthesis with clock gates inserted ahead of flip-flop mapping

# Flops that share a clock and an enable get one sg13g2_slgcp_1 in place of
# an enable mux each. Its SCE is tied low here and joined to scan_en in the
# scan stage, so that shift clocks every flop. Groups under 8 flops keep
# their muxes, since a gate costs about as much as three of them and adds a
# branch to the clock tree.
set clock_gate_min_flops 8

# ORFS's yosys -import skips a command that already exists, so this
# procedure stands in for its dfflibmap.
proc dfflibmap { args } {
  yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE \
    -min_net_size $::clock_gate_min_flops
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
