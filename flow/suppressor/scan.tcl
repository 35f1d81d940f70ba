# Scan flop replacement, ahead of the power grid
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
read_stage 2_1_floorplan.odb

# scan_replace crashes on this kit once the grid is built, so it runs here.
# Four chains of the top's own registers. The lanes bring their own.
# The chains are stitched by location after global placement.
set_dft_config -max_chains 4 -clock_mixing no_mix
report_dft_config
scan_replace

# Clock gates that synthesis inserted have SCE tied low. Each one is joined
# to scan_en, so that shift clocks every flop behind it.
set block [ord::get_db_block]
set tied_low {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_tielo" } {
    dict set tied_low [[$inst findITerm L_LO] getNet] 1
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" && [dict exists $tied_low [$enable getNet]] } {
    $enable disconnect
    $enable connect $scan_enable
    incr joined
  }
}
puts "Clock gates joined to scan_en: $joined"

write_db 2_2_scan.odb
