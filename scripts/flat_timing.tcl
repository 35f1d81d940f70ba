# Flat timing of the top with its four lanes, one mode and corner a session (OpenSTA)

proc fail { message } {
  puts "FLAT FAIL: $message"
  exit 1
}

proc input { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file { name } {
  set path [input $name]
  if { ![file isfile $path] || ![file readable $path] } {
    fail "$name: $path is missing or unreadable"
  }
  return $path
}

# Every read must be silent. A warning from a reader means a line it skipped
# (a net or pin that is not in the netlist, a Liberty group it did not take),
# so the session stops on it instead of timing a partly read design.
proc read_quietly { what command } {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $command } message]
  set output [sta::redirect_string_end]
  if { $failed } {
    fail "$what: $message"
  }
  if { [regexp {(?m)^(Warning|Error)} $output] } {
    puts $output
    fail "$what printed warnings"
  }
}

set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set reports [input FLAT_REPORTS]
file mkdir $reports

# Libraries of the corner
set platform [input PLATFORM_DIR]
set frontend_views [input FLAT_FRONTEND_VIEWS]
switch $corner {
  slow {
    set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                     $frontend_views/frontend_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
                     $frontend_views/frontend_fast_1p32V_m40C.lib]
  }
  default { fail "unknown corner $corner" }
}
foreach library $libraries {
  if { ![file readable $library] } {
    fail "Liberty $library is missing"
  }
  read_quietly "Liberty [file tail $library]" [list read_liberty $library]
}

# Netlists, linked flat
# The lane comes in as its netlist, never as its Liberty view, and the
# frontend stays a black box by its own Liberty. A cell that nothing
# defines stops the link.
set top_netlist [input_file FLAT_TOP_NETLIST]
set lane_netlist [input_file FLAT_LANE_NETLIST]
read_quietly "lane netlist" [list read_verilog $lane_netlist]
read_quietly "top netlist" [list read_verilog $top_netlist]
read_quietly "link" {link_design -no_black_boxes suppressor}

set lanes {}
foreach instance [get_cells -filter "ref_name == lane"] {
  lappend lanes [get_full_name $instance]
}
set lanes [lsort $lanes]
if { $lanes ne {u_lane0 u_lane1 u_lane2 u_lane3} } {
  fail "expected lanes u_lane0 to u_lane3, found: $lanes"
}
set frontends [get_cells -hierarchical -filter "ref_name == frontend"]
if { [llength $frontends] != 1 } {
  fail "expected one frontend instance, found [llength $frontends]"
}

# Parasitics
# The top's SPEF goes first. OpenSTA adds each lane's port nets to the top
# net that they continue, and reading the top's SPEF later would replace
# those nets and drop the lanes' side of every boundary net.
set top_spef [input_file FLAT_TOP_SPEF]
set lane_spef [input_file FLAT_LANE_SPEF]
read_quietly "top SPEF" [list read_spef $top_spef]
foreach lane $lanes {
  read_quietly "lane SPEF on $lane" [list read_spef -path $lane $lane_spef]
}

proc wire_loads { pin } {
  set count 0
  foreach vertex [$pin vertices] {
    if { $vertex eq "NULL" } continue
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

proc find_pin { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    set ports [get_ports -quiet $name]
    if { [llength $ports] == 0 } {
      fail "annotation report names $name, which is neither a pin nor a port"
    }
    return [sta::get_port_pin $ports]
  }
  return $pins
}

# Annotation
# A driver that loads nothing (a tree's dummy load, an input port that the
# design does not read) has no net to extract and is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
set unloaded 0
set stated {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
    set section unannotated
    dict set stated unannotated $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set section partial
    dict set stated partial $count
  } elseif { [regexp {^ (\S+)$} $line -> name] } {
    if { $section eq "unannotated" } {
      if { [wire_loads [find_pin $name]] > 0 } {
        lappend unannotated $name
      } else {
        incr unloaded
      }
    } elseif { $section eq "partial" } {
      lappend partial $name
    } else {
      fail "annotation report line out of place: $line"
    }
  } elseif { [regexp {^  (\S+)$} $line] && $section eq "partial" } {
    # load pins of the partial driver above
  } elseif { [string trim $line] ne "" } {
    fail "annotation report line not understood: $line"
  }
}
if { [dict size $stated] != 2
     || [dict get $stated unannotated] != [llength $unannotated] + $unloaded
     || [dict get $stated partial] != [llength $partial] } {
  fail "annotation report incomplete: stated $stated"
}
puts "Annotation: [llength $unannotated] unannotated drivers with loads, [llength $partial] partially annotated,\
      $unloaded drivers without loads not counted"
if { [llength $unannotated] > 0 || [llength $partial] > 0 } {
  puts "Unannotated: [lrange $unannotated 0 19]"
  puts "Partially annotated: [lrange $partial 0 19]"
  fail "nets without parasitics"
}

# Constraints of the mode, against the built trees
set sdc [input_file FLAT_SDC]
set ::clock_tree_built 1
read_quietly "constraints $sdc" [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# The clock insertion check shares everything above
if { [info exists flat_load_only] && $flat_load_only } {
  return
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# Paths across a lane boundary
# Every lane port is a hierarchical pin of the flat netlist, so a path
# through one of them leaves or enters a lane.
set boundary [get_pins -of_objects [get_cells $lanes]]

# Path ends from find_timing_paths do not survive the next search, so each
# one is copied out at once: {side slack startpoint endpoint}.
proc crossing_paths { boundary side } {
  set delay [expr { $side eq "setup" ? "max" : "min" }]
  set rows {}
  foreach path_end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    lappend rows [list $side [sta::time_sta_ui [$path_end slack]] \
                    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
  if { [llength $rows] == 0 } {
    fail "no timed $side path crosses a lane boundary"
  }
  return [lsort -real -index 1 $rows]
}
set crossing [concat [crossing_paths $boundary setup] [crossing_paths $boundary hold]]
set crossing_setup_wns [lindex [lsearch -inline -index 0 $crossing setup] 1]
set crossing_hold_wns [lindex [lsearch -inline -index 0 $crossing hold] 1]

set report $reports/${mode}_${corner}.rpt
set channel [open $report w]
puts $channel "Flat timing, mode $mode, corner $corner"
puts $channel "top netlist $top_netlist, SPEF $top_spef"
puts $channel "lane netlist $lane_netlist, SPEF $lane_spef on [join $lanes {, }]"
puts $channel "constraints $sdc"
close $channel
sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -through $boundary -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -through $boundary -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -through $boundary -path_delay max -fields {slew cap fanout} -digits 3
report_checks -through $boundary -path_delay min -fields {slew cap fanout} -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
sta::redirect_file_end

# Summary
puts [format "%-6s %-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "%-6s %-5s across a lane boundary: setup %8.3f   hold %8.3f" \
        $mode $corner $crossing_setup_wns $crossing_hold_wns]
foreach row $crossing {
  lassign $row side slack start end
  puts [format "  %-5s %8.3f  %s -> %s" $side $slack $start $end]
}
puts "Paths in $report"
puts [format "FIGURE flat_setup_wns_%s_%s %.3f" $mode $corner $setup_wns]
puts [format "FIGURE flat_hold_wns_%s_%s %.3f" $mode $corner $hold_wns]

if { $setup_wns < 0 || $hold_wns < 0 } {
  fail "$mode $corner has failing paths"
}
puts "FLAT PASS: $mode $corner"
