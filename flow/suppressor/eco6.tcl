# Top post-route ECO, sixth round: nets that the fifth round's router left
# shorted
#
# The same steps as the fourth round (eco4.tcl), on the fifth round's
# database and router report. On the lane's fourth-round views the fifth
# round's route ended after 64 iterations with 3 shorts between signal
# nets on TopMetal1 in the east channel (net2778 with net3293, net2741
# with net3290). Each net named in a short loses its wires and gets a new
# global and detailed route, with a blockage on the short's layer held
# over it (2 um round it) while both run. No cell moves.
#
# Not in the chain: make build/suppressor/5_7_eco.odb (fifth) and 5_8_eco.odb
# (sixth) run it; see the Makefile and runs/lane_eco.rst.
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
set ::clock_tree_built 1
read_stage 5_7_eco.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Shorts from the third round's report: {net {box ...}}
proc router_shorts { report } {
  set found {}
  set type ""
  set nets {}
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^violation type: (\S+)} $line -> type] } {
      set nets {}
    } elseif { [regexp {srcs: (.*)$} $line -> sources] } {
      set nets {}
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} } {
          lappend nets $name
        }
      }
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x1 y1 x2 y2 layer] } {
      if { $type eq "Short" } {
        foreach name $nets {
          dict lappend found $name [list $x1 $y1 $x2 $y2 $layer]
        }
      }
    }
  }
  close $stream
  return $found
}

set report reports/route_eco5_drc.rpt
if { ![file exists $report] } {
  utl::error FLW 41 "No router report $report from the fifth round"
}
set shorts [router_shorts $report]
puts "Shorted nets: [dict keys $shorts]"

if { [dict size $shorts] > 0 } {
  # Global route as the global-route stage sets it: TopMetal2 in range
  # with no capacity, so that TopMetal1 over the lanes keeps its tracks
  set_routing_layers -signal Metal2-TopMetal2 -clock Metal5-TopMetal2
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.0
  set_global_routing_layer_adjustment TopMetal1 0.0
  set_global_routing_layer_adjustment TopMetal2 1.0

  # Blockages over each short, 2 um round it, while the nets are routed
  set blockages {}
  set margin [ord::microns_to_dbu 2.0]
  dict for {name boxes} $shorts {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 layer_name
      set layer [$tech findLayer $layer_name]
      lappend blockages [odb::dbObstruction_create $block $layer \
        [expr { [ord::microns_to_dbu $x1] - $margin }] [expr { [ord::microns_to_dbu $y1] - $margin }] \
        [expr { [ord::microns_to_dbu $x2] + $margin }] [expr { [ord::microns_to_dbu $y2] + $margin }]]
    }
  }

  global_route -start_incremental
  dict for {name boxes} $shorts {
    set net [$block findNet $name]
    # Reconnecting a load marks the net for the incremental route
    set load [lindex [$net getITerms] 0]
    $load disconnect
    $load connect $net
    odb::dbWire_destroy [$net getWire]
    puts "Net $name unrouted"
  }
  global_route -end_incremental -congestion_report_file reports/congestion_eco6.rpt

  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  detailed_route -output_drc reports/route_eco6_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

check_antennas -report_file reports/antenna_eco6.rpt
check_placement -verbose
write_db 5_8_eco.odb
