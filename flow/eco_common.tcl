# Procedures shared by the post-route ECO stages

# One extraction serves both corners. Sign-off scales its capacitance by
# 1.12 at the slow corner and 0.88 at the fast one (the unit lines of its
# SPEF files), and so do we.
proc extract_routed { tag } {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef reports/$tag.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" reports/$tag.spef > reports/${tag}_$corner.spef
    read_spef -corner $corner reports/${tag}_$corner.spef
  }
}

proc report_state { tag } {
  puts "=== $tag"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Placement and connectivity, to find the nets to route again
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PORT/[$bterm getName]"
  }
  return [lsort $pins]
}

proc snapshot { block } {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    dict set nets [$net getName] [net_signature $net]
  }
  return [list $insts $nets]
}

# Nets whose pins changed, or whose cells changed or moved, lose their wires
proc unroute_touched { block before } {
  lassign $before insts_before nets_before
  lassign [snapshot $block] insts_after nets_after
  set touched [dict create]
  dict for {name state} $insts_after {
    if { [dict exists $insts_before $name] && [dict get $insts_before $name] eq $state } { continue }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name signature} $nets_after {
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $signature } {
      dict set touched $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net eq "NULL" } { continue }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: [dict size $touched] nets touched, $destroyed wires taken off"
}

# The router reads back some of the wires it wrote as non-orthogonal
# (DRT-1010) and stops. Its reader misses a turn where a point carries a
# wire extension, and joins the segments on both sides of it. Nets with
# such a turn are routed again.
proc unroute_diagonal { block } {
  set destroyed {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set wire [$net getWire]
    if { $wire eq "NULL" } { continue }
    $decoder begin $wire
    set points {}
    set extended 0
    set joined 0
    while { !$joined } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        if { $op == $odb::dbWireDecoder_POINT_EXT } {
          set extended 1
        }
        set point [list [[$decoder getLayer] getName] {*}[lrange [$decoder getPoint] 0 1]]
        if { $point ne [lindex $points end] } {
          lappend points $point
        }
        if { $extended && [llength $points] >= 3 } {
          lassign [lrange $points end-2 end] first middle last
          if { [lindex $first 0] eq [lindex $last 0] && [lindex $first 1] != [lindex $last 1]
               && [lindex $first 2] != [lindex $last 2] } {
            set joined 1
          }
        }
      } elseif { $op != $odb::dbWireDecoder_PATH } {
        set points {}
      }
    }
    if { $joined } {
      lappend destroyed [$net getName]
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $destroyed] wires that the router would misread taken off: [lrange $destroyed 0 9]"
  return $destroyed
}

# Detailed route of an ECO. The router stopped with DRT-1010 (a wire it
# reads as non-orthogonal) on nets whose wires an extraction in the same
# session had rewritten. The lane's ECO no longer extracts before it
# routes (the top's rounds still do, and run pin access again instead),
# and this remains as its guard: the nets that the log names lose their
# wires and the route starts again, at most five times.
proc misread_nets { log_file } {
  set names {}
  set stream [open $log_file]
  while { [gets $stream line] >= 0 } {
    if { [regexp {DRT-1010\].* on net (\S+)} $line -> name] && $name ni $names } {
      lappend names $name
    }
  }
  close $stream
  return $names
}

proc route_with_retries { block report } {
  set log_file [expr { [info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "" }]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $report -droute_end_iter 64 -or_seed 42 -verbose 1 } message] } {
      return
    }
    if { ![string match *DRT-1010* $message] || $attempt >= 5 || $log_file eq "" } {
      utl::error FLW 52 "detailed route failed: $message"
    }
    set misread [misread_nets $log_file]
    set destroyed 0
    foreach name $misread {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "ECO: route attempt $attempt stopped on DRT-1010; $destroyed of [llength $misread] named nets lose their wires"
    if { $destroyed == 0 } {
      utl::error FLW 53 "detailed route stopped on DRT-1010, and $log_file names no net with wires left"
    }
  }
}

# Buffers over their capacitance limit on the extracted figures are made
# the next size up, ahead of repair_design. That repairs on its own wire
# estimates (EST-0027), and left sg13g2_buf_4 on long nets over their
# 600 fF limit.
proc upsize_overloaded_buffers {} {
  set next {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set count 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)/X\s} $line -> name] } { continue }
    set cell [get_cells -quiet $name]
    if { $cell eq "" } { continue }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if { ![dict exists $next $master] } { continue }
    $inst swapMaster [[ord::get_db] findMaster [dict get $next $master]]
    puts "upsized $name: $master -> [dict get $next $master]"
    incr count
  }
  puts "ECO: $count buffers over their capacitance limit upsized"
}
