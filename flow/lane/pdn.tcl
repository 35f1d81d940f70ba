# Lane power grid: rails, TopMetal1 and Metal5 straps, SRAM connections
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
read_stage 2_2_scan.odb

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core_box xMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The TopMetal1 straps are the lane's supply pins, and the top
# joins them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 over the turned SRAMs. Their Metal4 bars run east to west, VDD
# over one part of the width and VDDARRAY over the other, so a VDD strap
# 12.2 um and another 52.2 um from the west edge lands on both parts in
# either orientation, with a VSS strap between them.
set turned_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $sram && [$inst getOrient] != "R0" } {
    lappend turned_edges [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
# The two SRAMs of an edge column share their x
set turned_edges [lsort -real -unique $turned_edges]
set sram_short 64.36
foreach edge $turned_edges {
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 40.0 -number_of_straps 2 \
    -offset [expr { $edge - $core_x + 12.2 }] -starts_with POWER
}

# TopMetal1 over the cell columns between the turned SRAMs, 20 um clear of
# their straps
set column_pitch 75.6
set previous_end $core_x
foreach edge [concat $turned_edges [expr { $core_right + 40.0 }]] {
  set width [expr { $edge - $previous_end - 40.0 }]
  if { $width > $column_pitch } {
    set pairs [expr { int(floor(($width - $column_pitch / 2) / $column_pitch)) + 1 }]
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $column_pitch \
      -number_of_straps $pairs -offset [expr { $previous_end - $core_x + 20.0 }] -starts_with POWER
  }
  set previous_end [expr { $edge + $sram_short + 20.0 }]
}

# Metal5 runs along the rails, so its straps lie halfway between two rails:
# a strap over a rail stops that rail's stacked vias up to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 52.92 -offset 20.79 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Turned SRAMs take their supply straight from the TopMetal1 straps above
define_pdn_grid -name turned_sram -macro -cells $sram -orient {R90 R270} -grid_over_boundary \
  -voltage_domains CORE
# Two rows of cuts on each bar leave most of the Metal5 tracks over the
# SRAMs free. (When two SRAM columns stood in the middle of the lane, full
# via arrays on every bar took those tracks, and global routing overflowed
# on Metal5 over them.)
add_pdn_connect -grid turned_sram -layers {Metal4 TopMetal1} -max_rows 2

# Gains SRAM in R0: Metal5 straps across its upright Metal4 bars
define_pdn_grid -name gains_sram -macro -cells $sram -orient R0 -grid_over_boundary \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid gains_sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 8.0 -starts_with POWER
add_pdn_connect -grid gains_sram -layers {Metal4 Metal5}
add_pdn_connect -grid gains_sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db 2_floorplan.odb
