# Libraries, corners and parasitics for every lane stage
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_64x64_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib

# The constraints hold the scan controls at 0 for the functional mode. The
# flow leaves them free, so that repair also buffers the scan enable and
# the shift paths.
proc read_stage { odb } {
  read_db $odb
  read_sdc 1_synth.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $::platform/setRC.tcl

  # Capacitance of the upper layers as the top level's first route
  # extracted them (0.212 and 0.170 fF/um on Metal4 and Metal5; the
  # platform has 0.166 and 0.086). The same rule-width wires run here, with
  # denser neighbours. At the platform's figures a sg13g2_buf_1 was left on
  # a net that the lane's second route extracted at 301 fF, 1.9 ns of slew
  # on the worst path.
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.12E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.70E-04

  # Repair works to a 0.75 ns slew at every stage, tighter than Liberty's.
  # Weak gates were left on long nets: one sg13g2_a21oi_1 drove 400 um at
  # 1.18 ns of slew at placement, and after placement, where this bound
  # was not set, the worst path of the second route ended on 1.9 ns.
  set_max_transition 0.75 [current_design]
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Repair can string buffers one behind another on a side path and then fail
# on that path (17 in a row cost 1.8 ns on one product bit, 51 in a row
# 0.93 ns on a scan input after global routing). All but the first of each
# chain are removed, and the paths are repaired again without buffering.
proc remove_chained_rebuffers {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match rebuffer* [$inst getName]] } {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if { $driver != "NULL" && [string match rebuffer* [[$driver getInst] getName]] } {
        lappend chained [$inst getName]
      }
    }
  }
  puts "Chained rebuffers removed: [llength $chained]"
  # One buffer a call: with global routes loaded, a call that merged nets
  # of adjacent buffers crashed the router (GlobalRouter::removeNet).
  foreach name $chained {
    remove_buffers $name
  }
  return [llength $chained]
}
