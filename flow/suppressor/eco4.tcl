# Top post-route ECO, fourth round: nets that the third round's router
# left shorted
#
# The third round upsized place2441, whose net runs north over lane 0 on
# TopMetal1 to lane 2. Its new route met one of lane 0's TopMetal1 VDD
# straps at (1407.4, 573.2) um, and 64 router iterations left the short.
# Each net named in a short of the router's report loses its wires and
# gets a new global route and a new detailed route, with a blockage on the
# short's layer held over it (2 um round it) while both run. No cell moves.
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
set ::clock_tree_built 1
read_stage 5_5_eco.odb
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

set report reports/route_eco_drc.rpt
if { ![file exists $report] } {
  utl::error FLW 41 "No router report $report from the third round"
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
  global_route -end_incremental -congestion_report_file reports/congestion_eco4.rpt

  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  detailed_route -output_drc reports/route_eco4_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

check_antennas -report_file reports/antenna_eco4.rpt
check_placement -verbose
write_db 5_6_eco.odb
