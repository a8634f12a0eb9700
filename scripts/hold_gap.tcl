# Hold slack of every endpoint near the worst, at the fast corner, on one level's final netlist and one SPEF.
# sta -exit -no_init scripts/hold_gap.tcl, with FLOW_HOME, GAP_LEVEL (pie_tile or a top), GAP_NETLIST, GAP_SPEF,
# GAP_SDC, GAP_TILE_VIEW (for a top) and GAP_OUT set.

proc stop {message} {
  puts "GAP ERROR: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  return $path
}

foreach name {FLOW_HOME GAP_LEVEL GAP_NETLIST GAP_SPEF GAP_SDC GAP_OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set top [expr {$::env(GAP_LEVEL) ne "pie_tile"}]

# fast-corner cells, then the banks and the tile's fast view at the top
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach part {AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz
                SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[subst $part]]
  }
}
if {$top} {
  read_liberty [need $lib_dir/fakeram_256x64.lib]
  read_liberty [need $::env(GAP_TILE_VIEW)]
}

read_verilog [need $::env(GAP_NETLIST)]
link_design [expr {$top ? "pie_top" : "pie_tile"}]
read_spef [need $::env(GAP_SPEF)]
set ::clock_tree_built 1
read_sdc [need $::env(GAP_SDC)]
set_propagated_clock [all_clocks]

# every endpoint within 30 ps of zero
set out [open $::env(GAP_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 30] {
  puts $out [format "%s %.2f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  incr count
}
close $out
if {!$count} {
  stop "no endpoint within 30 ps"
}
puts "hold gap: $count endpoints written"
