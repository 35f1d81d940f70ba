# Hold endpoints of the flat design under a margin, for the top's flat-hold
# ECO round: one mode and corner a session, loaded as in flat_timing.tcl.
# Writes FLAT_HOLD_LIST, one line an endpoint:
#   MODE CORNER SLACK ENDPOINT STARTPOINT
# and a last line "end COUNT", so that a cut file is never read as complete.
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set margin [input FLAT_HOLD_MARGIN]
set list_file [input FLAT_HOLD_LIST]
set rows {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin] {
  lappend rows [list $mode $corner [format %.3f [sta::time_sta_ui [$path_end slack]]] \
                  [get_full_name [$path_end pin]] [get_full_name [[[$path_end path] start_path] pin]]]
}
set channel [open $list_file w]
foreach row $rows {
  puts $channel [join $row " "]
}
puts $channel "end [llength $rows]"
close $channel
puts "FLAT HOLD LIST: [llength $rows] endpoints under $margin ns in $mode $corner"
