# Top global route, repair on its parasitics, antenna repair
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
set ::clock_tree_built 1
read_stage 4_cts.odb
set_propagated_clock [all_clocks]

set_dont_use $dont_use
set block [ord::get_db_block]
set group [$block findGroup top_logic]

# Layers. The global router gives its top layer no capacity over a block
# whose lower layers are all obstructed, so with TopMetal1 on top no net
# could cross a lane (2D vertical capacity 0 over every lane gcell, and
# TopMetal1 guides only in the column channel). TopMetal2 is therefore
# in the range with all of its capacity taken away, which leaves it to the
# grid. The clock trees stay on Metal5 and TopMetal1, as their wire is
# estimated in the tree stage.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal5-TopMetal2

# The top is mostly empty, and what congestion is left lies in the row
# channel and over the lanes, where Metal5 and TopMetal1 carry most of it.
# The lane's adjustments (0.3 on Metal2 and Metal3, 0.1 above) took that
# capacity away for nothing, so they are lower here and none on Metal5 and
# TopMetal1.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
set_global_routing_layer_adjustment TopMetal2 1.0

# Antenna diodes at the blocks' edges. The lane's abstract has no antenna
# data, so neither the gates behind a lane's inputs nor the top's gates
# on a lane's outputs are seen by the antenna check and repair. A diode
# goes beside each lane input and beside each gate input that a lane
# drives. The frontend's placeholder layout has no devices, so the nets
# it drives have no diffusion in the GDS: a diode goes beside each gate
# input that the frontend drives as well (on the layout of the RTL of
# commit f722c61 the stricter antenna deck marked 34 such gates, which a
# late ECO round mended).
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_sites {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name ni {lane frontend} } {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || [$net isSpecial] || [[$term getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    if { [$term isInputSignal] && $master_name eq "lane" } {
      lappend diode_sites [list $net $term]
    } elseif { [$term isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          lappend diode_sites [list $net $load]
        }
      }
    }
  }
}
set count 0
foreach site $diode_sites {
  lassign $site net term
  set diode [odb::dbInst_create $block $diode_master "edge_diode_$count"]
  [$diode findITerm A] connect $net
  set box [$term getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  incr count
}
puts "Diodes at the blocks' edges: $count"
global_connect
join_fence $group
detailed_placement -max_displacement {2000 3000}
check_placement -verbose

pin_access
# With the north pins spread (placement stage), five rounds leave no
# overflow. Before that, 50 rounds left about a hundred gcells one track
# over and had sent nets round detours of several millimetres on the lower
# layers (1.38 pF on one net to lane 3, WNS -5.655 ns against -0.199 ns
# after five rounds).
global_route -congestion_iterations 50 -congestion_report_file reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on global-route parasitics. Sign-off's extraction read up to 22%
# more capacitance on long nets than these estimates (734 fF against a
# 600 fF limit), and 0.11 ns less hold at the fast corner on lane outputs,
# so repair keeps margins of 30% and 0.2 ns.
repair_design -slew_margin 30 -cap_margin 30
join_fence $group
global_route -start_incremental
detailed_placement -max_displacement {2000 3000}
global_route -end_incremental -congestion_report_file reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup_margin 0.2 -hold_margin 0.2 -skip_last_gasp
join_fence $group
global_route -start_incremental
detailed_placement -max_displacement {2000 3000}
global_route -end_incremental -congestion_report_file reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# Antennas. Should the incremental route inside the repair stop
# (GRT-0232, as it did while overflow was left), the new diodes are taken
# out again and the repair after detailed routing carries it alone.
set before [antenna_cells $block]
if { [catch { repair_antennas -iterations 5 -ratio_margin 30 } message] } {
  remove_new_antenna_cells $block $before
  puts "Antenna repair at global route stopped: $message"
}
check_placement -verbose
check_antennas -report_file reports/antenna_grt.rpt
estimate_parasitics -global_routing

report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

write_db 5_1_grt.odb
