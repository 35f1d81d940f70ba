# Timing model of the placed lane at one corner (VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set corner $::env(VIEW_CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
                           fast_1p32V_m40C fast_1p32V_m55C} $corner]

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/${sram}_$sram_corner.lib
read_db 3_place.odb

# write_timing_model counts a port's driving cell into every arc, so the
# view is written from the constraints without it.
set source [open 1_synth.sdc]
set constraints [open views.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*set_driving_cell\b} $line] } {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc views.sdc

source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name lane_$corner -cell_name lane lane_$corner.lib
