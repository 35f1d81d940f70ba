# Timing model of the lane at one corner (VIEW_CORNER), from the routed
# database, or from an earlier one (VIEW_SOURCE): with the tree from
# 4_cts.odb on, with an ideal clock from 3_place.odb
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set corner $::env(VIEW_CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
                           fast_1p32V_m40C fast_1p32V_m55C} $corner]

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/${sram}_$sram_corner.lib
set view_source [expr { [info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final.odb" }]
set with_tree [expr { $view_source != "3_place.odb" }]
read_db $view_source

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
if { $with_tree } {
  set ::clock_tree_built 1
}
read_sdc views.sdc

# Parasitics as far as the source goes: extracted, from global routes, or
# estimated from placement
source $platform/setRC.tcl
if { $with_tree } {
  set_propagated_clock [all_clocks]
}
#
# The routed lane is extracted, written out and read back with the
# corner's capacitance scale (the unit line of sign-off's SPEF files: 1.12
# at slow, 1 at typical, 0.88 at fast). Timed straight from the extraction
# in memory, the clock pin's net read 0.016 pF against 0.117 pF read back
# from the written SPEF, and the slow view gave out_valid 3.117 ns after
# clk against 4.186 ns (and the registers' clocks 0.86 ns early), so the
# top was timed and its tree balanced against a lane 0.6 to 1 ns faster
# than the one that flat timing reads.
switch $view_source {
  6_final.odb {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef lane_$corner.extracted.spef
    set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} $corner]
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" lane_$corner.extracted.spef > lane_$corner.spef
    read_spef lane_$corner.spef
  }
  5_1_grt.odb { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}
write_timing_model -library_name lane_$corner -cell_name lane lane_$corner.model.lib

# A view with the tree keeps its clock tree arcs, which give the top's tree
# builder and timing the lane's insertion delay.
if { $with_tree } {
  file rename -force lane_$corner.model.lib lane_$corner.lib
} else {
  # Ideal clock. write_timing_model times the clock pin through the unbuilt
  # tree even with ideal clocks, which gave 20 to 41 ns of clock tree path
  # on one unbuffered net. Those two arcs are dropped, so that the top sees
  # the lane's registers at the clock pin, as in every other stage before
  # the tree.
  set source [open lane_$corner.model.lib]
  set view [open lane_$corner.lib w]
  set depth 0
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if { $depth == 0 } {
      if { [regexp {^\s*timing\(\) \{\s*$} $line] } {
        set group [list $line]
        set depth 1
      } else {
        puts $view $line
      }
      continue
    }
    lappend group $line
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $depth == 0 } {
      if { [regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"]] } {
        incr dropped
      } else {
        puts $view [join $group "\n"]
      }
    }
  }
  close $source
  close $view
  if { $dropped != 2 } {
    utl::error FLW 3 "Expected two clock tree path arcs in the lane model, found $dropped"
  }
}
