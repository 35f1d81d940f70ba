# Libraries, corners and parasitics for every top-level stage
set platform $::env(PLATFORM_DIR)
set project $::env(PROJECT_DIR)
set lane_views $project/build/lane
if { [info exists ::env(FRONTEND_VIEWS)] } {
  set frontend_views $::env(FRONTEND_VIEWS)
} else {
  set frontend_views $project/views/frontend
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $lane_views/lane_slow_1p08V_125C.lib
read_liberty -corner slow $frontend_views/frontend_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $lane_views/lane_fast_1p32V_m40C.lib
read_liberty -corner fast $frontend_views/frontend_fast_1p32V_m40C.lib

# The constraints hold the scan controls at 0 for the functional mode. The
# flow leaves them free, so that repair also buffers the scan enable and
# the shift paths.
proc read_stage { odb } {
  read_db $odb
  read_sdc 1_synth.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  source $::platform/setRC.tcl

  # Capacitance of the upper layers as extracted. Fitted over the 965 nets
  # longer than 400 um of the first top route, extraction gives 0.212,
  # 0.170 and 0.112 fF/um on Metal4, Metal5 and TopMetal1. The platform
  # has 0.166 and 0.086 fF/um for the first two and nothing for TopMetal1,
  # so repair left long north-edge nets up to 35% over their limit.
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 2.12E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.70E-04
  set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.12E-04

  # Long vertical nets cross the lanes on TopMetal1, the only vertical layer
  # that the lane leaves free. At the platform's lower-metal figures,
  # repair buffered every net to a north lane or the north edge, and the
  # legalizer put those 475 repeaters in the column channel, whose vertical
  # tracks could not carry the 286 nets that cross the south lanes. Vertical
  # signal wire is therefore estimated at the kit's TopMetal1 figures
  # (0.021 ohm/sq, 1.64 um wide).
  set_wire_rc -signal -h_resistance 2.07259E-03 -h_capacitance 1.73072E-04 \
    -v_resistance 1.28E-05 -v_capacitance 1.11E-04

  # The clock trees are routed on Metal5 across and TopMetal1 up and down
  # (set_routing_layers -clock in the tree and routing stages), and
  # estimated at those layers' figures. At the platform's clock figure
  # (2.49 ohm/um, a lower metal) a 3.9 mm trunk took 2 ns and the builder
  # balanced the rest against it: the top's registers sat 4.0 to 9.7 ns
  # after the clk port.
  set_wire_rc -clock -h_resistance 6.84051E-04 -h_capacitance 1.70E-04 \
    -v_resistance 1.28E-05 -v_capacitance 1.11E-04
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Buffers that repair puts inside the fence join its group. Left out, the
# legalizer must move them out of the exclusive fence, and group members
# then found no site (DPL-0036).
proc join_fence { group } {
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getGroup] == "NULL" && ![[$inst getMaster] isBlock] } {
      lassign [$inst getLocation] x y
      if { $x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax] } {
        $group addInst $inst
      }
    }
  }
}

# Antenna diodes, and taking out those that a stopped repair left behind
proc antenna_cells { block } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "sg13g2_antennanp" } {
      lappend names [$inst getName]
    }
  }
  return $names
}
proc remove_new_antenna_cells { block before } {
  foreach name [antenna_cells $block] {
    if { [lsearch -exact $before $name] < 0 } {
      odb::dbInst_destroy [$block findInst $name]
    }
  }
}
