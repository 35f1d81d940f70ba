# Clock insertion and skew of clk over the flat design, one corner a session (OpenSTA)

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit [input FLAT_INSERTION_LIMIT]
set skew_limit [input FLAT_SKEW_LIMIT]
set enforce [input FLAT_ENFORCE]

# The frontend's own registers sit this far behind its clock pin. The
# arrival is read at the pin, so the specification's figure is added to it.
set frontend_internal 1.4

# Arrivals exist once the first search has run
worst_slack -max

# Latest arrival of the clock edge that makes a rising edge at the pin, in
# ns, for each clock that reaches it. Every sink here clocks on its pin's
# rising edge.
proc arrivals { pin } {
  set found {}
  foreach vertex [$pin vertices] {
    if { $vertex eq "NULL" } continue
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark] } continue
      set edge [expr { $mark eq "^" ? "rise" : "fall" }]
      set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $name] time $edge] }]]
      if { ![dict exists $found $name] || $time > [dict get $found $name] } {
        dict set found $name $time
      }
    }
    $paths finish
  }
  return $found
}

proc part_of { name } {
  if { [regexp {^(u_lane\d+)/} $name -> lane] } {
    return $lane
  }
  return top
}

# Sinks
# all_registers gives every flop and SRAM clock pin (the SRAMs have setup
# checks on A_CLK) and leaves out the clock gates. Registers on pclk
# alone belong to the other tree.
set sinks {}
set other_clock 0
set unclocked {}
set frontend_name [get_full_name $frontends]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  # The frontend's Liberty has registers, so its clock pin comes back here;
  # it is counted once, below, with its internal 1.4 ns.
  if { [get_full_name [get_cells -of_objects $pin]] eq $frontend_name } {
    continue
  }
  set found [arrivals $pin]
  if { ![dict exists $found clk] } {
    if { [dict size $found] > 0 } {
      incr other_clock
    } else {
      lappend unclocked $name
    }
    continue
  }
  set kind [expr { [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop" }]
  lappend sinks [list $name $kind [part_of $name] [dict get $found clk]]
}
set frontend_pin [get_pins -of_objects $frontends -filter "lib_pin_name == clk"]
set found [arrivals $frontend_pin]
if { ![dict exists $found clk] } {
  fail "clk does not reach the frontend's clock pin"
}
set frontend_arrival [dict get $found clk]
lappend sinks [list "[get_full_name $frontend_pin] + $frontend_internal" frontend top \
                 [expr { $frontend_arrival + $frontend_internal }]]
if { [llength $unclocked] > 0 } {
  puts "No clock: [lrange $unclocked 0 19]"
  fail "[llength $unclocked] register clock pins have no clock"
}

# Every SRAM must be a sink
set sram_count [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]
set sram_sinks [llength [lsearch -all -index 1 $sinks sram]]
if { $sram_sinks != $sram_count || $sram_count == 0 } {
  fail "$sram_sinks of $sram_count SRAMs are clock sinks of clk"
}

proc statistics { rows } {
  set arrivals [lmap row $rows { lindex $row 3 }]
  set minimum [tcl::mathfunc::min {*}$arrivals]
  set maximum [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [format "%6d sinks  min %6.3f  max %6.3f  mean %6.3f  spread %6.3f" \
            [llength $rows] $minimum $maximum $mean [expr { $maximum - $minimum }]]
}

# Report
set report $reports/insertion_${corner}.rpt
set channel [open $report w]
puts $channel "Clock insertion of clk, corner $corner, latest arrival of the rising edge in ns"
puts $channel "sink kind part arrival"
foreach row [lsort -real -decreasing -index 3 $sinks] {
  puts $channel $row
}
close $channel

puts "Clock insertion of clk, corner $corner ($other_clock register clock pins on other clocks not counted)"
puts "  all        [statistics $sinks]"
foreach part {top u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach kind {flop sram frontend} {
    set rows [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 1 $sinks $kind] $part]
    if { [llength $rows] > 0 } {
      puts [format "  %-8s %-8s %s" $part $kind [statistics $rows]]
    }
  }
}
set ranked [lsort -real -decreasing -index 3 $sinks]
puts "Latest sinks"
foreach row [lrange $ranked 0 9] {
  puts [format "  %6.3f  %s" [lindex $row 3] [lindex $row 0]]
}
puts "Earliest sinks"
foreach row [lrange [lreverse $ranked] 0 9] {
  puts [format "  %6.3f  %s" [lindex $row 3] [lindex $row 0]]
}

set insertion [lindex $ranked 0 3]
set skew [expr { $insertion - [lindex $ranked end 3] }]
puts [format "Insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" $insertion $insertion_limit $skew $skew_limit]
puts "Sinks in $report"
puts [format "FIGURE clock_insertion_%s_ns %.3f" $corner $insertion]
puts [format "FIGURE clock_skew_%s_ns %.3f" $corner $skew]

set misses {}
if { $insertion > $insertion_limit } {
  lappend misses "insertion"
}
if { $skew > $skew_limit } {
  lappend misses "skew"
}
if { [llength $misses] > 0 } {
  if { $enforce } {
    fail "[join $misses { and }] over the limit at $corner"
  }
  puts "INSERTION INFO: [join $misses { and }] over the limit at $corner, not enforced at this corner"
} else {
  puts "INSERTION PASS: $corner"
}
