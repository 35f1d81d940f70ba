# Scan chain stitching by location, on a globally placed database
#
# The caller sets ::scan_chain_domains, the clock port of each chain in the
# order of scan_in and scan_out (for example {clk clk clk pclk}), and
# ::scan_chain_file, the chain list written for the scan flush simulation.

set block [ord::get_db_block]
set chain_count [llength $::scan_chain_domains]

proc scan_error { message } {
  utl::error FLW 20 $message
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return NULL
}

# Clock root of a net: the port behind clock gates, buffers and inverters,
# with a ~ for an odd number of inversions
proc scan_clock_root { net } {
  set start [$net getName]
  if { [info exists ::scan_clock_roots($start)] } {
    return $::scan_clock_roots($start)
  }
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    if { [llength [$net getBTerms]] > 0 } {
      set root [[lindex [$net getBTerms] 0] getName]
      if { $inverted } {
        append root ~
      }
      set ::scan_clock_roots($start) $root
      return $root
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      scan_error "Clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [$inst findITerm GCLK] != "NULL" } {
      set next [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set next [[$inst findITerm A] getNet]
      if { [string match sg13g2_inv* $master] } {
        set inverted [expr { !$inverted }]
      }
    } else {
      scan_error "Clock of net $start passes through $master [$inst getName]"
    }
    if { $next == "NULL" } {
      scan_error "Clock of net $start ends at an unconnected input of [$inst getName]"
    }
    set net $next
  }
  scan_error "Clock of net $start has no port within 64 cells"
}

# Net that the loads of a port see, past the buffer that buffer_ports put on it
proc scan_port_load_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Tie cell that drives a net alone, or NULL
proc scan_tie_driver { net } {
  set driver [scan_driver $net]
  if { $driver != "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
    return [$driver getInst]
  }
  return NULL
}

# A tie cell that has lost its last load goes, and its net with it
proc scan_drop_unloaded_tie { net } {
  set tie [scan_tie_driver $net]
  if { $tie != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    return 1
  }
  return 0
}

# Scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend flops $inst
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net == "NULL" } {
      scan_error "Scan flop [$inst getName] has no clock"
    }
    dict lappend domain_flops [scan_clock_root $clock_net] $inst
  }
}
if { [llength $flops] == 0 } {
  scan_error "No scan flops in the design"
}
dict for {domain members} $domain_flops {
  if { [lsearch -exact $::scan_chain_domains $domain] < 0 } {
    scan_error "[llength $members] scan flops on clock $domain, which has no chain"
  }
  puts "Scan flops on $domain: [llength $members]"
}

# Scan inputs after scan_replace. They are left unconnected, and a tied
# input is freed here too, so that every flop takes the stitched nets.
set freed_ties 0
set found_states [dict create]
foreach inst $flops {
  foreach pin {SCE SCD} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if { $net == "NULL" } {
      dict incr found_states "$pin open"
      continue
    }
    if { [scan_tie_driver $net] == "NULL" } {
      scan_error "$pin of [$inst getName] is already on net [$net getName]"
    }
    dict incr found_states "$pin tied by [[[scan_tie_driver $net] getMaster] getName]"
    $term disconnect
    incr freed_ties [scan_drop_unloaded_tie $net]
  }
}
dict for {state count} $found_states {
  puts "Scan flop inputs $state: $count"
}

# Synchronizers. The first stage of a sync_cell or reset_sync keeps its
# register name, stage1, and its Q feeds the second stage alone. The pair is
# stitched as one unit, so that the chain's next flop is always the second
# stage and the first stage's Q reaches nothing outside the synchronizer.
set second_stage [dict create]
foreach inst $flops {
  if { ![regexp {(^|\.)stage1\$} [$inst getName]] } {
    continue
  }
  set loads {}
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if { ![$term isOutputSignal] } {
      lappend loads $term
    }
  }
  if { [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] != "D"
       || ![string match sg13g2_sdf* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    scan_error "Synchronizer stage [$inst getName] does not feed exactly one flop's D"
  }
  set next [[lindex $loads 0] getInst]
  dict set second_stage $inst $next
  puts "Synchronizer [$inst getName] -> [$next getName]"
}
set paired [dict create]
dict for {first second} $second_stage {
  dict set paired $second 1
}

# Units to stitch: a flop, or a synchronizer pair at its first stage
proc scan_units { members second_stage paired } {
  set units {}
  foreach inst $members {
    if { [dict exists $paired $inst] } {
      continue
    }
    set unit [list $inst]
    if { [dict exists $second_stage $inst] } {
      lappend unit [dict get $second_stage $inst]
    }
    lassign [scan_center $inst] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# Cut units, sorted on one key, into groups of near-equal flop counts
proc scan_split { units key groups } {
  set units [lsort -integer -index $key $units]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set result {}
  set group {}
  set done 0
  set index 0
  foreach unit $units {
    set bound [expr { ($index + 1) * $total / double($groups) }]
    if { $done >= $bound && $index < $groups - 1 } {
      lappend result $group
      set group {}
      incr index
    }
    lappend group $unit
    incr done [llength [lindex $unit 2]]
  }
  lappend result $group
  while { [llength $result] < $groups } {
    lappend result {}
  }
  return $result
}

# Serpentine through a set of units in bands of the given height, the
# bands taken from the given side (south or north)
proc scan_serpentine { units band_height from } {
  if { [llength $units] == 0 } {
    return {}
  }
  set ys [lmap unit $units { lindex $unit 1 }]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set banded {}
  foreach unit $units {
    lassign $unit x y
    if { $from == "south" } {
      set band [expr { int(($y - $y_low) / $band_height) }]
    } else {
      set band [expr { int(($y_high - $y) / $band_height) }]
    }
    set key [expr { $band % 2 ? -$x : $x }]
    lappend banded [list $band $key $unit]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Chain order. Each domain is cut into strips of near-equal flop counts
# across the side where the scan pins lie, one strip a chain. A chain runs
# away from the pins in serpentine bands through the west half of its strip
# and comes back through the east half, so that both its ends are on the pin
# side. The band height is that of the strip method for a shortest path
# through uniformly scattered points, sqrt(2 A / n).
set pin_ys {}
foreach port [$block getBTerms] {
  if { [regexp {^scan_(in|out)\[} [$port getName]] && [$port getFirstPinPlacementStatus] != "NONE" } {
    set box [$port getBBox]
    lappend pin_ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
if { [llength $pin_ys] == 0 } {
  scan_error "No placed scan_in or scan_out pin"
}
set pin_y [expr { [tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys]) }]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains [dict create]
foreach domain [lsort -unique $::scan_chain_domains] {
  if { ![dict exists $domain_flops $domain] } {
    scan_error "Chains are asked on clock $domain, which has no scan flop"
  }
  set indices [lsearch -all -exact $::scan_chain_domains $domain]
  set units [scan_units [dict get $domain_flops $domain] $second_stage $paired]
  set ys [lmap unit $units { lindex $unit 1 }]
  set middle_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
  set near [expr { $pin_y < $middle_y ? "south" : "north" }]
  set far [expr { $near == "south" ? "north" : "south" }]
  foreach index $indices strip [scan_split $units 0 [llength $indices]] {
    lassign [scan_split $strip 0 2] outward inward
    set xs [lmap unit $strip { lindex $unit 0 }]
    set flop_count 0
    foreach unit $strip {
      incr flop_count [llength [lindex $unit 2]]
    }
    if { $flop_count == 0 } {
      scan_error "Chain $index on $domain has no flops"
    }
    set ys [lmap unit $strip { lindex $unit 1 }]
    set area [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $row_height)
                     * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $row_height) }]
    set band_height [expr { max($row_height, sqrt(2.0 * $area / $flop_count)) }]
    set order {}
    foreach unit [concat [scan_serpentine $outward $band_height $near] \
                         [scan_serpentine $inward $band_height $far]] {
      lappend order {*}[lindex $unit 2]
    }
    dict set chains $index [list $domain $order]
  }
}

# Stitching
set scan_enable [scan_port_load_net scan_en]
set removed_ties 0
set list_file [open $::scan_chain_file w]
puts $list_file "# Scan chains of [$block getName], written by flow/scan_stitch.tcl"
puts $list_file "# chain INDEX DOMAIN LENGTH, then INDEX ORDER INSTANCE from scan_in to scan_out"
set report {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $chains $index] domain order

  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  if { [llength [$scan_in getITerms]] > 0 } {
    scan_error "scan_in\[$index\] already has loads"
  }
  set previous $scan_in
  set wire 0
  set last_xy {}
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if { [$output getNet] == "NULL" } {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $output connect $net
    }
    set previous [$output getNet]
    set xy [scan_center $inst]
    if { $last_xy != {} } {
      incr wire [expr { abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1]) }]
    }
    set last_xy $xy
  }

  # scan_out leaves its tie, directly or through its port buffer
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver [scan_driver $port_net]
  set driver_master [expr { $driver == "NULL" ? "" : [[[$driver getInst] getMaster] getName] }]
  if { [string match sg13g2_buf* $driver_master] } {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $previous
  } elseif { $driver == "NULL" || [string match sg13g2_tie* $driver_master] } {
    set tied $port_net
    $port disconnect
    $port connect $previous
  } else {
    scan_error "scan_out\[$index\] is driven by $driver_master [[$driver getInst] getName]"
  }
  if { $tied != "NULL" } {
    if { [scan_drop_unloaded_tie $tied] } {
      incr removed_ties
    } elseif { [llength [$tied getITerms]] + [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }

  set last [lindex $order end]
  if { [dict exists $second_stage $last] } {
    scan_error "Chain $index ends on synchronizer stage [$last getName]"
  }
  puts $list_file "chain $index $domain [llength $order]"
  set position 0
  foreach inst $order {
    puts $list_file "$index $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  lappend report [list $index $domain [llength $order] [ord::dbu_to_microns $wire]]
}
close $list_file

# Every scan flop on exactly one chain, with both scan inputs connected
set stitched 0
foreach inst $flops {
  if { [[$inst findITerm SCE] getNet] == "NULL" || [[$inst findITerm SCD] getNet] == "NULL" } {
    scan_error "Scan flop [$inst getName] was left out of the chains"
  }
  incr stitched
}
set listed 0
foreach entry $report {
  incr listed [lindex $entry 2]
}
if { $listed != $stitched } {
  scan_error "Chains hold $listed flops, the design $stitched"
}

puts [format "%-6s %-6s %8s %14s" chain clock flops "wire (um)"]
foreach entry $report {
  puts [format "%-6d %-6s %8d %14.0f" {*}$entry]
}
puts "Scan chains stitched: $stitched flops in $chain_count chains, tie cells removed: [expr { $freed_ties + $removed_ties }]"
