# Top floorplan: die from the lane's size, frontend and keep-out, lanes,
# top-logic fence and pins
source $::env(PROJECT_DIR)/flow/suppressor/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# The lane's abstract holds its TopMetal1 straps as drawn, so the top
# crosses the lane on TopMetal1 between them.
read_lef $lane_views/lane.lef
read_lef $frontend_views/frontend.lef
read_verilog 1_synth.v
link_design suppressor
read_sdc 1_synth.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# ABC buffers
remove_buffers

# Cell area with every flop at its scan twin's size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if { [$master isSequential] && $twin != "NULL" } {
    set master $twin
  }
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                   * [ord::dbu_to_microns [$master getHeight]] }]
}

# Sizes
set lane_master [$db findMaster lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set frontend_master [$db findMaster frontend]
set frontend_width [ord::dbu_to_microns [$frontend_master getWidth]]
set frontend_height [ord::dbu_to_microns [$frontend_master getHeight]]
set keep_out 25.0
set margin 20.0
set channel 40.0
set row_height 3.78
set site_width 0.48

# Lane origins sit on a 9.12 um grid, where the Metal1 to Metal5 x tracks
# of the top and of the lane coincide, so the column channel comes out at
# 40 um or a little less.
set lane_grid 9.12
proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}
proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}
set west_lane_x [snap_up $margin $lane_grid]
set east_lane_x [snap_down [expr { $west_lane_x + $lane_width + $channel }] $lane_grid]
set die_width [snap_up [expr { $east_lane_x + $lane_width + $margin }] $site_width]

# The top logic is fenced into the band east of the keep-out ring at 57%
# utilization, once the tie cells and the repair buffers that placement
# puts inside the fence have joined it (about 4%). The band's top leaves a
# 20 um strip under the south lanes for their pin access and repeaters, and
# stays clear of the ring.
set utilization 0.57
set placement_growth 1.10
set ring_east [expr { $frontend_width + $keep_out }]
set ring_north [expr { $frontend_height + $keep_out }]
set region_x1 [snap_up $ring_east $site_width]
set region_x2 [snap_down [expr { $die_width - $margin }] $site_width]
set region_y1 [snap_up $margin $row_height]
set region_area [expr { $cell_area * $placement_growth / $utilization }]
set region_height [expr { $region_area / ($region_x2 - $region_x1) }]
set region_y2 [snap_up [expr { $region_y1 + $region_height }] $row_height]

# Whole rows would move the area in steps of 4%, so the fence is then
# trimmed at its east end to the exact area.
set region_x2 [snap_up [expr { $region_x1 + $region_area / ($region_y2 - $region_y1) }] $site_width]
set band_top [snap_up [expr { max($region_y2 + 20.0, $ring_north + $keep_out) }] $row_height]

# The north lanes sit on the Metal3 and Metal5 track grid (0.42 um) rather
# than on whole rows, which makes the channel between the lane rows 39.9 um
# instead of 37.8. Lane 2's pins, the north-edge port buffers and their
# repeaters all meet in this channel, and global routing lacked horizontal
# tracks there (56 gcells over after 100 rounds at 37.8 um, all between
# x = 1400 and 1660 um).
set north_lane_y [snap_down [expr { $band_top + $lane_height + $channel }] 0.42]
set die_height [snap_up [expr { $north_lane_y + $lane_height + $margin }] $row_height]
puts [format "Top cell area %.0f um2 with scan flops, lane %.2f x %.2f um" \
  $cell_area $lane_width $lane_height]
puts [format "Top die %.2f x %.2f um, band top %.2f um, top-logic region %.2f .. %.2f x %.2f .. %.2f um" \
  $die_width $die_height $band_top $region_x1 $region_x2 $region_y1 $region_y2]

set core_margin_x [expr { 10 * $site_width }]
set core_margin_y $row_height
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr { $die_width - $core_margin_x }] \
                   [expr { $die_height - $core_margin_y }]]

# Tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
# TopMetal1 at its width plus spacing (1.64 + 1.64 um): at the kit's 2.28 um
# pitch the global router counted 44% more tracks than fit, and a detailed
# route on that pitch ended with 179 TopMetal1 shorts.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals up to TopMetal1, TopMetal2 for power only
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Frontend in the southwest corner, its west face on the die edge
set frontend NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "frontend" } {
    set frontend $inst
  }
}
$frontend setOrient R0
$frontend setLocation 0 0
$frontend setPlacementStatus FIRM

# Lanes in two rows, lanes 0 and 1 to the south
set lane_places [dict create \
  u_lane0 [list $west_lane_x $band_top] u_lane1 [list $east_lane_x $band_top] \
  u_lane2 [list $west_lane_x $north_lane_y] u_lane3 [list $east_lane_x $north_lane_y]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "lane" } {
    continue
  }
  regexp {u_lane[0-3]$} [$inst getName] name
  set place [dict get $lane_places $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
  $inst setPlacementStatus FIRM
}

# Rows only where the top's cells go: the band east of the keep-out ring,
# the channel between the lane rows and the channel between the columns.
# The strips along the die edges beside the lanes get none, so every rail
# meets a strap of its own net.
set core_x $core_margin_x
set core_y $core_margin_y
set core_right [expr { $die_width - $core_margin_x }]
set west_lane_right [expr { $west_lane_x + $lane_width }]
set row_channel_y [expr { $band_top + $lane_height }]
# The row that would meet a south lane's edge is left out on both sides of
# the row channel's lanes: its rail, centred on the lane's edge, overlapped
# the lane's Metal1 blockage (two shorts at sign-off).
set rail_clearance 1.0
set row_boxes [list \
  [list $region_x1 $core_y $core_right [expr { $band_top - $rail_clearance }]] \
  [list $core_x [expr { $row_channel_y + $rail_clearance }] $core_right $north_lane_y] \
  [list $west_lane_right $band_top $east_lane_x $row_channel_y] \
  [list $west_lane_right $north_lane_y $east_lane_x [expr { $north_lane_y + $lane_height }]]]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach lib [$db getLibs] {
  if { [$lib findSite CoreSite] != "NULL" } {
    set site [$lib findSite CoreSite]
  }
}
set row_index 0
foreach box $row_boxes {
  lassign $box x1 y1 x2 y2
  set first [expr { int(ceil(($x1 - $core_x) / $site_width - 1e-6)) }]
  set sites [expr { int(floor(($x2 - $core_x) / $site_width + 1e-6)) - $first }]
  set bottom [expr { int(ceil(($y1 - $core_y) / $row_height - 1e-6)) }]
  set top [expr { int(floor(($y2 - $core_y) / $row_height + 1e-6)) }]
  for {set k $bottom} {$k < $top} {incr k} {
    odb::dbRow_create $block row_$row_index $site \
      [ord::microns_to_dbu [expr { $core_x + $first * $site_width }]] \
      [ord::microns_to_dbu [expr { $core_y + $k * $row_height }]] \
      [expr { $k % 2 ? "MX" : "R0" }] HORIZONTAL $sites [ord::microns_to_dbu $site_width]
    incr row_index
  }
}

# Keep-out ring: no cell, no wire and no strap within 25 um of the frontend.
# Only the straight stubs to its east-face pins cross it, on their own layer.
set ring [list 0 0 [ord::microns_to_dbu $ring_east] [ord::microns_to_dbu $ring_north]]
odb::dbBlockage_create $block {*}$ring
set frontend_east [ord::microns_to_dbu $frontend_width]
set frontend_north [ord::microns_to_dbu $frontend_height]
set stubs [dict create]
foreach term [$frontend_master getMTerms] {
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      if { [$shape xMax] == $frontend_east } {
        set clearance [ord::microns_to_dbu 0.5]
        dict lappend stubs [[$shape getTechLayer] getName] \
          [list [expr { [$shape yMin] - $clearance }] [expr { [$shape yMax] + $clearance }]]
      }
    }
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer 0 $frontend_north {*}[lrange $ring 2 3]
  set bottom 0
  set corridors [expr { [dict exists $stubs $layer] ? [lsort -integer -index 0 [dict get $stubs $layer]] : {} }]
  foreach corridor $corridors {
    if { [lindex $corridor 0] > $bottom } {
      odb::dbObstruction_create $block $tech_layer $frontend_east $bottom [lindex $ring 2] [lindex $corridor 0]
    }
    set bottom [lindex $corridor 1]
  }
  odb::dbObstruction_create $block $tech_layer $frontend_east $bottom [lindex $ring 2] $frontend_north
}

# No cells in the column channel. Repeaters, timing buffers and port
# buffers on the nets to the north lanes and the north edge were legalized
# into it, which pinned those nets to its 32 um of vertical tracks (about
# 530 nets through it at global routing) instead of letting them cross the
# lanes on TopMetal1. Its rows stay, so that the grid keeps its rails there.
odb::dbBlockage_create $block [ord::microns_to_dbu $west_lane_right] [ord::microns_to_dbu $band_top] \
  [ord::microns_to_dbu $east_lane_x] [ord::microns_to_dbu [expr { $north_lane_y + $lane_height }]]

# Top-logic fence in the band
set region [odb::dbRegion_create $block top_logic]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $region_x1] [ord::microns_to_dbu $region_y1] \
  [ord::microns_to_dbu $region_x2] [ord::microns_to_dbu $region_y2]
set group [odb::dbGroup_create $region top_logic]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    $group addInst $inst
  }
}

# Clocks, resets, APB and scan on the north edge over the column channel,
# where their nets come down to the band. The demodulator port on the east
# edge beside the band.
set middle [expr { ($west_lane_x + $lane_width + $east_lane_x) / 2 }]
set_io_pin_constraint -pin_names [get_ports {clk rst_n pclk presetn apb_* scan_* test_mode}] \
  -region top:[expr { $middle - 200.0 }]-[expr { $middle + 200.0 }]
set_io_pin_constraint -pin_names [get_ports dm_*] -region right:$region_y1-$region_y2
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

write_db 2_1_floorplan.odb
