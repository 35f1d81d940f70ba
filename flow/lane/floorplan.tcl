# Lane floorplan: core, SRAMs, halos and pins
source $::env(PROJECT_DIR)/flow/lane/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_verilog 1_synth.v
link_design lane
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

# Core size. The cells need their area at 53% utilization once placement
# has added its port buffers, tie cells and repair buffers (9% on the
# lane with clock gates), beside the two edge columns of turned SRAMs with
# their halos and under the north band of the gains SRAM (lower_area, the core
# below that band).
set utilization 0.53
set placement_growth 1.09
set site_width 0.48
set row_height 3.78
set sram_long 784.48
set sram_short 64.36
set halo 10.0
set pin_halo 20.0
set stack_gap [expr { 2 * $halo }]
set turned_blocked_width [expr { 2 * ($sram_short + $pin_halo) }]
set turned_blocked_height [expr { 2 * $sram_long + $stack_gap + 2 * $halo }]
set north_band [expr { $sram_short + $pin_halo }]
set lower_area [expr { $cell_area * $placement_growth / $utilization \
                      + $turned_blocked_width * $turned_blocked_height }]

# The width is chosen so that the top's die comes out at 3:2. The die is two
# lanes and a 40 um channel wide with 20 um margins, and two lanes, a 40 um
# channel, the 500 um band and a 20 um margin tall, so a core of width W
# must be 1.5 W + offset tall. With H = lower_area / W + north_band, W is the
# root of a quadratic. It is never less than 900 um, the plan's width, which
# leaves each channel column 366 um.
set margin_x [expr { 10 * $site_width }]
set margin_y $row_height
set die_ratio 1.5
set top_band 500.0
set top_channel 40.0
set top_margin 20.0
set offset [expr { ($die_ratio * (4 * $margin_x + $top_channel + 2 * $top_margin) \
                    - (4 * $margin_y + $top_band + $top_channel + $top_margin)) / 2 }]
set linear [expr { $north_band - $offset }]
set core_width [expr { ($linear + sqrt($linear * $linear + 4 * $die_ratio * $lower_area)) \
                       / (2 * $die_ratio) }]
set core_width [expr { max(900.0, ceil($core_width / $site_width) * $site_width) }]
set core_height [expr { $lower_area / $core_width + $north_band }]

# The south strip holds ingress, egress and registers beside the pins
set north_stack [expr { 2 * $sram_long + $stack_gap + $halo + $pin_halo + $sram_short }]
set min_strip 120.0
if { $core_height - $north_stack < $min_strip } {
  set core_height [expr { $north_stack + $min_strip }]
}
set rows [expr { int(ceil($core_height / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set strip [expr { $core_height - $north_stack }]

set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
puts [format "Lane cell area %.0f um2 with scan flops, %.0f um2 beside the SRAMs" $cell_area $lower_area]
puts [format "Lane core %.2f x %.2f um, die %.2f x %.2f um, south strip %.2f um" \
  $core_width $core_height $die_width $die_height $strip]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $margin_x + $core_width }] \
                   [expr { $margin_y + $core_height }]]

# Tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay on Metal5 and below
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAMs by role
proc find_sram { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $::sram && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1 "Expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set analysis0 [find_sram *u_analysis0.*]
set analysis1 [find_sram *u_analysis1.*]
set synthesis0 [find_sram *u_synthesis0.*]
set synthesis1 [find_sram *u_synthesis1.*]
set gains [find_sram *u_gain.*]

# Turned SRAMs: R90 faces the pins east, R270 west. Each channel's two
# SRAMs stand one above the other on its own core edge, facing inward: the
# analysis SRAM on top, the synthesis SRAM below it, nearer the egress in
# the south strip. Nothing stands between the two channel columns, so the
# shared gain logic under the gains SRAM and the nets between the columns
# cross the middle of the lane on every layer. (With the synthesis pair
# back to back in the middle, only Metal5 crossed it, and global routing
# took the gain logic's nets round it.)
set core_x $margin_x
set core_y $margin_y
set middle [expr { $core_x + $core_width / 2 }]
set synthesis_y [expr { $core_y + $strip }]
set analysis_y [expr { $synthesis_y + $sram_long + $stack_gap }]
set east_edge [expr { $core_x + $core_width - $sram_short }]
set gains_x [expr { $middle - $sram_long / 2 }]
set gains_y [expr { $core_y + $core_height - $sram_short }]

# The location is the lower left corner of the turned outline
proc place_sram { inst orient x y } {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
place_sram $analysis0 R90 $core_x $analysis_y
place_sram $analysis1 R270 $east_edge $analysis_y
place_sram $synthesis0 R90 $core_x $synthesis_y
place_sram $synthesis1 R270 $east_edge $synthesis_y

# Gains SRAM along the north edge, pins south over the routing gap
place_sram $gains R0 $gains_x $gains_y

# Halos as hard placement blockages, wider on the pin side
set pin_side [dict create R0 south R90 east R270 west]
set core_box [$block getCoreArea]
foreach inst [list $analysis0 $analysis1 $synthesis0 $synthesis1 $gains] {
  set box [$inst getBBox]
  set side [dict get $pin_side [$inst getOrient]]
  set grow [dict create west $halo south $halo east $halo north $halo]
  dict set grow $side $pin_halo
  set x1 [expr { max([$box xMin] - [ord::microns_to_dbu [dict get $grow west]], [$core_box xMin]) }]
  set y1 [expr { max([$box yMin] - [ord::microns_to_dbu [dict get $grow south]], [$core_box yMin]) }]
  set x2 [expr { min([$box xMax] + [ord::microns_to_dbu [dict get $grow east]], [$core_box xMax]) }]
  set y2 [expr { min([$box yMax] + [ord::microns_to_dbu [dict get $grow north]], [$core_box yMax]) }]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# No rows, and so no rails, under the SRAMs. The two pockets beside the
# gains SRAM are too small to be worth a strap, so they lose their rows too.
cut_rows -halo_width_x $halo -halo_width_y $halo
set band_bottom [ord::microns_to_dbu [expr { $gains_y - $pin_halo }]]
foreach row [$block getRows] {
  if { [[$row getBBox] yMax] > $band_bottom } {
    odb::dbRow_destroy $row
  }
}

# Pins within the east 280 um of the south edge
set pin_west [expr { $die_width - 280.0 + 5.0 }]
set pin_east [expr { $die_width - 5.0 }]
set_io_pin_constraint -pin_names [get_ports *] -region bottom:$pin_west-$pin_east
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

write_db 2_1_floorplan.odb
