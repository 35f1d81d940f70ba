# Abstract of the lane for the top, from the routed database or the placed
# one (VIEW_SOURCE)
source $::env(PROJECT_DIR)/flow/lane/setup.tcl
read_stage [expr { [info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final.odb" }]

# The lane's signals own Metal1 to Metal5 over the whole outline, bar a
# 1 um strip along the pin span for the top's pin access. TopMetal1 keeps
# only the straps, so the top can cross the lane between them.
set block [ord::get_db_block]
set die [$block getDieArea]
set strip [ord::microns_to_dbu 1.0]
set pin_west [expr { [$die xMax] - [ord::microns_to_dbu 280.0] }]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $layer [$die xMin] [expr { [$die yMin] + $strip }] \
    [$die xMax] [$die yMax]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $pin_west \
    [expr { [$die yMin] + $strip }]
}

# No bloat: by default write_abstract_lef merges the TopMetal1 straps, and
# the gaps between them, into three blockages over 85% of the lane, which
# leaves the top no TopMetal1 tracks to cross it. With no bloat each strap
# stands in the obstruction as drawn, and Metal1 to Metal5 stay covered by
# the blockages above.
write_abstract_lef -bloat_factor 0 lane.lef
