# pie_top: hold slack at the fast corner of every endpoint within 30 ps, on the final database and its parasitics
# as the flow times them, written as "endpoint slack_ps" lines to holdlist.txt; a measurement, not a stage

set ::clock_tree_built 1
load_stage final
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

set out [open $build/holdlist.txt w]
set count 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 30] {
  puts $out [format "%s %.2f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  incr count
}
close $out
if {!$count} {
  fail "no endpoint within 30 ps of hold slack at the fast corner"
}
puts "holdlist: $count endpoints within 30 ps"
