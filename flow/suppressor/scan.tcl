# Scan flop replacement, ahead of the power grid
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
read_stage 2_1_floorplan.odb

# scan_replace crashes on this kit once the grid is built, so it runs here.
# Four chains of the top's own registers. The lanes bring their own.
# The chains are stitched by location after global placement.
set_dft_config -max_chains 4 -clock_mixing no_mix
report_dft_config
scan_replace

write_db 2_2_scan.odb
