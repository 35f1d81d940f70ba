# Top power grid: rails, Metal4 and TopMetal2 straps, lanes and frontend
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl
read_stage 2_2_scan.odb

set block [ord::get_db_block]

# Supply connections. The frontend's own AVDD and AVSS stay apart from the
# core supplies all the way to their pins on the west edge.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net AVDD -inst_pattern {.*} -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern {.*} -pin_pattern {^AVSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channels between the lanes, found from the placed lanes
set lane_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lane" } {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set south_row_top [tcl::mathfunc::min {*}[lmap box $lane_boxes { lindex $box 3 }]]
set west_column_right [tcl::mathfunc::min {*}[lmap box $lane_boxes { lindex $box 2 }]]
set core [$block getCoreArea]
set row_channel [ord::dbu_to_microns [expr { $south_row_top - [$core yMin] }]]
set column_channel [ord::dbu_to_microns [expr { $west_column_right - [$core xMin] }]]

# Core grid. TopMetal2 carries power only and takes the supply from the
# bumps, so its straps are the supply pins. Metal4 ties the rails to it
# wherever no lane or keep-out covers the rows. Both are laid out so that
# the 40 um channels hold a VDD and a VSS strap of each: Metal4 at 7 and
# 32.2 um into the column channel, TopMetal2 at 10 and 30 um into the row
# channel. The TopMetal2 pitch divides the 200 um bump pitch.
set metal4_pitch 50.4
set top_metal2_pitch 40.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch $metal4_pitch -starts_with POWER \
  -offset [expr { fmod($column_channel + 7.0, $metal4_pitch) }]
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch $top_metal2_pitch -starts_with POWER \
  -offset [expr { fmod($row_channel + 10.0, $top_metal2_pitch) }]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}

# Lanes: their TopMetal1 straps are their supply pins, joined from TopMetal2
define_pdn_grid -name lanes -macro -cells lane -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen

# Frontend supply stubs. Its VDD and VSS pins sit on Metal3 on its east
# face. A straight Metal3 stub runs from each one through the keep-out ring
# to the first Metal4 strap of its net and drops onto it with Via3 cuts.
set frontend NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "frontend" } {
    set frontend $inst
  }
}
set frontend_box [$frontend getBBox]
set frontend_master [$frontend getMaster]
set ring_east [expr { [$frontend_box xMax] + [ord::microns_to_dbu 25.0] }]
set metal3 [[ord::get_db_tech] findLayer Metal3]
set via3 [[ord::get_db_tech] findVia Via3_YX]
set cut_pitch [ord::microns_to_dbu 1.0]
set stub_boxes {}

# The rails' own Via3 arrays on a strap stay, and a stub's cut keeps the
# cut spacing (0.22 um) from them. Cuts laid over them at the plain pitch
# overlapped or stood 10 nm apart (V3.a and V3.b at sign-off).
set cut_keepout [ord::microns_to_dbu [expr { 0.095 + 0.22 }]]
set rail_cuts {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getTechVia]
      if { $via == "NULL" } {
        set via [$box getBlockVia]
      }
      if { [[$via getBottomLayer] getName] == "Metal3" } {
        lappend rail_cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc clear_of_rail_cuts { x y } {
  foreach cut $::rail_cuts {
    lassign $cut x1 y1 x2 y2
    if { $x + $::cut_keepout > $x1 && $x - $::cut_keepout < $x2
         && $y + $::cut_keepout > $y1 && $y - $::cut_keepout < $y2 } {
      return 0
    }
  }
  return 1
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "Metal4" && [$box xMin] > $ring_east } {
        lappend straps $box
      }
    }
  }
  set stub_wire [odb::dbSWire_create $net ROUTED]
  foreach term [$frontend getITerms] {
    if { [[$term getMTerm] getName] != $net_name } {
      continue
    }
    foreach pin [[$term getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set y1 [expr { [$frontend_box yMin] + [$shape yMin] }]
        set y2 [expr { [$frontend_box yMin] + [$shape yMax] }]
        set x1 [expr { [$frontend_box xMin] + [$shape xMin] }]
        set target NULL
        foreach strap $straps {
          if { [$strap yMin] <= $y1 && [$strap yMax] >= $y2
               && ($target == "NULL" || [$strap xMin] < [$target xMin]) } {
            set target $strap
          }
        }
        if { $target == "NULL" } {
          utl::error FLW 2 "No Metal4 $net_name strap east of the keep-out ring for the frontend pin at y [ord::dbu_to_microns $y1]"
        }
        odb::dbSBox_create $stub_wire $metal3 $x1 $y1 [$target xMax] $y2 STRIPE
        lappend stub_boxes [list $net_name $x1 $y1 [$target xMax] $y2]
        set x [expr { ([$target xMin] + [$target xMax]) / 2 }]
        for {set y [expr { $y1 + $cut_pitch }]} {$y < $y2} {incr y $cut_pitch} {
          if { [clear_of_rail_cuts $x $y] } {
            odb::dbSBox_create $stub_wire $via3 $x $y STRIPE
          }
        }
      }
    }
  }
}

# A stub passes the other net's Metal4 straps, where the rails' via stacks
# land on Metal2 and Metal3 (a VDD to VSS short at sign-off). The vias of
# those stacks up to Metal4 inside a stub's span are taken out; the rails
# keep the stacks on the other straps, and the straps their vias above.
foreach stub $stub_boxes {
  lassign $stub net_name x1 y1 x2 y2
  set other [$block findNet [expr { $net_name == "VDD" ? "VSS" : "VDD" }]]
  set removed 0
  foreach wire [$other getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] || [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2 } {
        continue
      }
      set via [$box getTechVia]
      if { $via == "NULL" } {
        set via [$box getBlockVia]
      }
      if { [lsearch {Metal1 Metal2 Metal3} [[$via getBottomLayer] getName]] >= 0 } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "Frontend $net_name stub: $removed vias of [$other getName] taken out"
}

# AVDD and AVSS: layout pins on the frontend's own pins at the west edge
foreach net_name {AVDD AVSS} use {POWER GROUND} {
  set net [$block findNet $net_name]
  $net setSpecial
  $net setSigType $use
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $use
  $bterm setSpecial
  foreach pin [[$frontend_master findMTerm $net_name] getMPins] {
    foreach shape [$pin getGeometry] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$shape getTechLayer] \
        [expr { [$frontend_box xMin] + [$shape xMin] }] [expr { [$frontend_box yMin] + [$shape yMin] }] \
        [expr { [$frontend_box xMin] + [$shape xMax] }] [expr { [$frontend_box yMin] + [$shape yMax] }]
      $bpin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db 2_floorplan.odb
