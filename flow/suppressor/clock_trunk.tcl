# Trunk of clk from the port to the lanes, sourced by cts.tcl once the
# tree is built and every block clock pin has its buffer
#
# The builder roots the tree at the mean of its sinks, which lies in the
# band, since the top's 750 registers are there. The port is on the north
# edge, 5 mm away, so the north lanes' clock came 2.5 mm down to the root
# and 2.5 mm back up, and each lane's clock pin sat 2.2 to 2.3 ns after the
# edge; the builder then put 20 to 40 delay buffers before the top's
# registers to meet the lanes' own 3 to 3.5 ns of insertion. Flat
# insertion was 6.1 ns against 5.1. Here, in place of that:
#  - a buffer at the port, in the top row of the column channel;
#  - a buffer in the channel between the lane rows, midway between the
#    clock pin buffers of lanes 2 and 3, feeds them, behind delay buffers
#    that bring them level with lanes 0 and 1;
#  - a repeater beside it, straight above the builder's root, drives a
#    trunk down across lane 1 to that root and to a buffer under the south
#    lanes, midway between the pin buffers of lanes 0 and 1, that feeds
#    them;
#  - the builder's delay chains to the top's registers are shortened, or
#    lengthened at their heads, each by its own count, so that the
#    registers behind each chain come on average where the lanes'
#    registers do: the lanes' pins plus the middle of the insertion that
#    the lane's slow view gives;
#  - the frontend's clock pin buffer hangs from the point upstream on its
#    branch where the clock comes nearest 1.4 ns before that.
# Branches of the builder's tree that fed only the lanes go.

set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

proc trunk_need_inst { name } {
  set inst [$::trunk_block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 91 "clock trunk: no instance $name"
  }
  return $inst
}

proc trunk_box { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc trunk_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc trunk_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc trunk_buffer { name x y } {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  $inst setLocation [expr { round($x * $::trunk_dbu) }] [expr { round($y * $::trunk_dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net { name } {
  set net [odb::dbNet_create $::trunk_block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer between a driving net and its new loads
proc trunk_stage { name x y input loads } {
  set inst [trunk_buffer $name $x $y]
  set output [trunk_net ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Buffers of the builder's tree whose output drives nothing go, up the tree
proc trunk_prune { net } {
  set removed 0
  while { $net ne "NULL" && [llength [trunk_loads $net]] == 0 } {
    set driver [trunk_driver $net]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { $inst ne $driver } {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
    incr removed
  }
  return $removed
}

# Rise arrival of clk at a pin, in ns
proc trunk_arrival { pin_name } {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    utl::error FLW 92 "clock trunk: no arrival at $pin_name"
  }
  return $value
}

# Room for the port buffer: the column channel's placement blockage (see
# the floorplan) gives up the channel's top row, whose rail runs on
# through it, and the buffer stands there
proc trunk_port_row { channel_west channel_east north_top } {
  set dbu $::trunk_dbu
  set west [expr { round($channel_west * $dbu) }]
  set east [expr { round($channel_east * $dbu) }]
  set top [expr { round($north_top * $dbu) }]
  set row_box ""
  foreach row [$::trunk_block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] <= $top
         && ($row_box eq "" || [$box yMin] > [lindex $row_box 1]) } {
      set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { $row_box eq "" } {
    utl::error FLW 96 "clock trunk: no row in the column channel"
  }
  set found 0
  foreach blockage [$::trunk_block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] == $west && [$box xMax] == $east && [$box yMax] == $top } {
      lassign [list [$box xMin] [$box yMin] [$box xMax]] x1 y1 x2
      odb::dbBlockage_destroy $blockage
      odb::dbBlockage_create $::trunk_block $x1 $y1 $x2 [lindex $row_box 1]
      set found 1
      break
    }
  }
  if { !$found } {
    utl::error FLW 97 "clock trunk: no placement blockage over the column channel"
  }
  return [list [ord::dbu_to_microns [lindex $row_box 0]] [ord::dbu_to_microns [lindex $row_box 1]]]
}

proc trunk_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# The lane's insertion, from its slow view
proc trunk_lane_insertion { lib_file } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if { ![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" \
             $text -> value] } {
      utl::error FLW 93 "clock trunk: no $kind in $lib_file"
    }
    lappend found $value
  }
  return $found
}

# Geometry: lanes 0 and 1 to the south, 2 and 3 to the north
foreach lane {0 1 2 3} {
  set lane_box($lane) [trunk_box [trunk_need_inst u_lane$lane]]
}
set channel_west [lindex $lane_box(0) 2]
set channel_east [lindex $lane_box(1) 0]
set row_channel_y [expr { ([lindex $lane_box(0) 3] + [lindex $lane_box(2) 1]) / 2 }]
set south_y [expr { [lindex $lane_box(0) 1] - 10.0 }]
set north_top [lindex $lane_box(2) 3]

# The lanes' clock pin buffers, taken off the builder's tree
set pin_buffers {}
set pruned 0
foreach lane {0 1 2 3} {
  set net [[[trunk_need_inst u_lane$lane] findITerm clk] getNet]
  set driver [trunk_driver $net]
  if { $driver eq "NULL" || ![string match clock_pin_buffer_* [$driver getName]] } {
    utl::error FLW 94 "clock trunk: u_lane$lane/clk is not driven by a clock pin buffer"
  }
  lappend pin_buffers $driver
  set input [$driver findITerm A]
  set old [$input getNet]
  $input disconnect
  incr pruned [trunk_prune $old]
}
puts "Clock trunk: $pruned buffers of the builder's tree that fed only the lanes removed"

# The builder's root: what the port drives now
set port_net [[$trunk_block findBTerm clk] getNet]
set root_loads [trunk_loads $port_net]
if { [llength $root_loads] != 1 } {
  utl::error FLW 95 "clock trunk: the clk port drives [llength $root_loads] pins, not the tree's root alone"
}
set root [[lindex $root_loads 0] getInst]
set root_x [lindex [trunk_box $root] 0]
puts "Clock trunk: builder's root [$root getName] at ([format %.1f $root_x], [format %.1f [lindex [trunk_box $root] 1]])"

# Port buffer, then the row channel
lassign [trunk_port_row $channel_west $channel_east $north_top] port_x port_y
set port_buffer [trunk_stage clock_port_buffer [expr { $port_x + 8.0 }] $port_y $port_net $root_loads]
set port_out [[$port_buffer findITerm X] getNet]
# Midway between the north lanes' pin buffers
set north_x [expr { ([lindex [trunk_box [lindex $pin_buffers 2]] 0] + [lindex [trunk_box [lindex $pin_buffers 3]] 0]) / 2 }]
set north_feed [trunk_stage clock_lanes_north $north_x $row_channel_y $port_out {}]
set north_net [[$north_feed findITerm X] getNet]
foreach lane {2 3} {
  set input [[lindex $pin_buffers $lane] findITerm A]
  $input connect $north_net
}
# The trunk south: its repeater takes the root from the port buffer
set trunk_repeater [trunk_stage clock_trunk_repeater $root_x $row_channel_y $port_out $root_loads]
set trunk_out [[$trunk_repeater findITerm X] getNet]
set south_x [expr { ([lindex [trunk_box [lindex $pin_buffers 0]] 0] + [lindex [trunk_box [lindex $pin_buffers 1]] 0]) / 2 }]
set south_feed [trunk_stage clock_lanes_south $south_x $south_y $trunk_out {}]
set south_net [[$south_feed findITerm X] getNet]
foreach lane {0 1} {
  [[lindex $pin_buffers $lane] findITerm A] connect $south_net
}

proc trunk_legalize {} {
  join_fence [$::trunk_block findGroup top_logic]
  detailed_placement -max_displacement {2000 3000}
  estimate_parasitics -placement
}
trunk_legalize

# Lanes 2 and 3 level with 0 and 1: delay buffers after the north feed
proc trunk_lane_arrivals {} {
  set found {}
  foreach lane {0 1 2 3} {
    lappend found [trunk_arrival u_lane$lane/clk]
  }
  return $found
}
set delays 0
while { 1 } {
  lassign [trunk_lane_arrivals] a0 a1 a2 a3
  set gap [expr { ($a0 + $a1) / 2 - ($a2 + $a3) / 2 }]
  puts "Clock trunk: lane pins at [format {%.3f %.3f %.3f %.3f} $a0 $a1 $a2 $a3] ns, north lanes [format %.3f $gap] ns early"
  if { $gap < 0.06 || $delays >= 12 } {
    break
  }
  set loads [trunk_loads $north_net]
  set delay [trunk_stage clock_lanes_north_delay_$delays [expr { $north_x - 12.0 * ($delays + 1) }] $row_channel_y \
               $north_net $loads]
  incr delays
  trunk_legalize
}

# The top's registers where the lanes' registers are
lassign [trunk_lane_insertion $::lane_views/lane_slow_1p08V_125C.lib] insertion_min insertion_max
proc trunk_top_registers {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    if { ![string match u_lane* $name] && ![string match u_frontend* $name] } {
      lappend pins $name
    }
  }
  return $pins
}
set top_pins [trunk_top_registers]
proc trunk_top_mean { pins } {
  set values {}
  foreach name $pins {
    lappend values [trunk_arrival $name]
  }
  return [trunk_mean $values]
}

# Delay chains of the builder: runs of single-load delaybuf cells
proc trunk_chains {} {
  set chains {}
  foreach inst [$::trunk_block getInsts] {
    if { ![string match delaybuf_*_clk [$inst getName]] } { continue }
    set driver [trunk_driver [[$inst findITerm A] getNet]]
    if { $driver ne "NULL" && [string match delaybuf_*_clk [$driver getName]] } { continue }
    set chain [list $inst]
    while { 1 } {
      set loads [trunk_loads [[[lindex $chain end] findITerm X] getNet]]
      if { [llength $loads] != 1 || ![string match delaybuf_*_clk [[[lindex $loads 0] getInst] getName]] } { break }
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
  }
  return $chains
}

# The first buffers of a chain go, and what follows them takes the
# chain's input
proc trunk_trim { chain count } {
  set count [expr { min($count, [llength $chain]) }]
  set input_net [[[lindex $chain 0] findITerm A] getNet]
  set removed [lrange $chain 0 [expr { $count - 1 }]]
  if { $count < [llength $chain] } {
    set loads [list [[lindex $chain $count] findITerm A]]
  } else {
    set loads [trunk_loads [[[lindex $chain end] findITerm X] getNet]]
  }
  set nets {}
  foreach inst $removed {
    lappend nets [[$inst findITerm X] getNet]
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
  foreach iterm $loads {
    $iterm connect $input_net
  }
}

# Sinks behind a net, through buffers and clock gates
proc trunk_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets current]
    foreach iterm [trunk_loads $current] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm [expr { [string match *lgcp* $master] ? "GCLK" : "X" }]]
      if { ([string match sg13g2_buf_* $master] || [string match *lgcp* $master]) && $output ne "NULL"
           && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

set lane_pin_mean [trunk_mean [trunk_lane_arrivals]]
set target [expr { $lane_pin_mean + ($insertion_min + $insertion_max) / 2 }]
set top_mean [trunk_top_mean $top_pins]
puts "Clock trunk: lane insertion [format {%.3f to %.3f} $insertion_min $insertion_max] ns, top registers at\
  [format %.3f $top_mean] ns on average, target [format %.3f $target] ns"

# Each chain is shortened, or lengthened at its head, by its own count,
# from the mean arrival of the sinks behind it and the chain's delay a
# buffer, by 0.7 of the way in a round, so that chains behind chains are
# not changed twice over
set trimmed 0
set delay_cells 0
for { set round 0 } { $round < 6 } { incr round } {
  set plan {}
  foreach chain [trunk_chains] {
    set sinks [trunk_sinks [[[lindex $chain end] findITerm X] getNet]]
    set values {}
    foreach sink $sinks {
      # The builder's dummy loads and the frontend (placed below) aside
      if { [string match clkload* $sink] || [string match u_frontend/* $sink] } { continue }
      set value [get_property [get_pins $sink] arrival_max_rise]
      if { [string is double -strict $value] && abs($value) < 1e6 } {
        lappend values $value
      }
    }
    if { [llength $values] == 0 } { continue }
    set late [expr { [trunk_mean $values] - $target }]
    set t_in [trunk_arrival "[[lindex $chain 0] getName]/A"]
    set t_out [trunk_arrival "[[lindex $chain end] getName]/X"]
    set step [expr { max(0.02, ($t_out - $t_in) / [llength $chain]) }]
    set count [expr { int(round(0.7 * $late / $step)) }]
    if { $count >= 1 } {
      lappend plan $chain [expr { min($count, [llength $chain]) }]
    } elseif { $count <= -1 } {
      lappend plan $chain $count
    }
  }
  if { [llength $plan] == 0 } { break }
  set removed 0
  set added 0
  foreach {chain count} $plan {
    if { $count > 0 } {
      trunk_trim $chain $count
      incr removed $count
    } else {
      # An early chain gets delay buffers ahead of its head
      set head [lindex $chain 0]
      lassign [trunk_box $head] x y
      for { set index 0 } { $index < -$count } { incr index } {
        trunk_stage clock_trunk_delay_$delay_cells [expr { $x - 12.0 * ($index + 1) }] $y \
          [[$head findITerm A] getNet] [list [$head findITerm A]]
        set head [$::trunk_block findInst clock_trunk_delay_$delay_cells]
        incr delay_cells
        incr added
      }
    }
  }
  incr trimmed $removed
  trunk_legalize
  set top_mean [trunk_top_mean $top_pins]
  puts "Clock trunk: round $round, [expr { [llength $plan] / 2 }] chains changed: $removed buffers removed,\
    $added added; top registers at [format %.3f $top_mean] ns on average"
}
# The frontend's registers sit 1.4 ns behind its clock pin (specification,
# Clock tree), so its pin buffer is hung from the point upstream on its own
# branch where the clock comes nearest 1.4 ns before the target. The
# capture registers beside it stay where the chains put them.
set frontend_net [[[trunk_need_inst u_frontend] findITerm clk] getNet]
set frontend_buffer [trunk_driver $frontend_net]
if { $frontend_buffer eq "NULL" || ![string match clock_pin_buffer_* [$frontend_buffer getName]] } {
  utl::error FLW 98 "clock trunk: u_frontend/clk is not driven by a clock pin buffer"
}
set buffer_delay [expr { [trunk_arrival u_frontend/clk] - [trunk_arrival "[$frontend_buffer getName]/A"] }]
set wanted [expr { $target - 1.4 - $buffer_delay }]
set best ""
set net [[$frontend_buffer findITerm A] getNet]
while { $net ne "NULL" } {
  set driver [trunk_driver $net]
  if { $driver eq "NULL" } { break }
  set master [[$driver getMaster] getName]
  set pin [expr { [string match *lgcp* $master] ? "GCLK" : "X" }]
  set arrival [trunk_arrival "[$driver getName]/$pin"]
  if { $best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted) } {
    set best [list $net $arrival]
  }
  if { ![string match sg13g2_buf_* $master] } { break }
  set net [[$driver findITerm A] getNet]
}
set frontend_input [$frontend_buffer findITerm A]
set old_net [$frontend_input getNet]
if { [lindex $best 0] ne $old_net } {
  $frontend_input disconnect
  $frontend_input connect [lindex $best 0]
  trunk_prune $old_net
  trunk_legalize
}
puts "Clock trunk: frontend pin buffer on [[lindex $best 0] getName], frontend pin at\
  [format %.3f [trunk_arrival u_frontend/clk]] ns (wanted [format %.3f [expr { $target - 1.4 }]])"

lassign [trunk_lane_arrivals] a0 a1 a2 a3
puts "Clock trunk: $delays delay buffers before lanes 2 and 3, $trimmed chain buffers removed, $delay_cells added;\
  lane pins [format {%.3f %.3f %.3f %.3f} $a0 $a1 $a2 $a3] ns, top registers [format %.3f $top_mean] ns\
  (target [format %.3f $target])"
