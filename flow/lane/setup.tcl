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
