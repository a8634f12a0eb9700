# Worst slack of a top's paths by class at one corner (setup at SS, hold at FF), on its final netlist and parasitics
# sta -exit -no_init scripts/path_classes.tcl, from the repository, with FLOW_HOME, CLASS_CORNER (slow or fast),
# CLASS_BUILD (the top's layout folder), CLASS_TILE (the tile's layout folder) and CLASS_SDC (the top's constraints)

proc stop {message} {
  puts "CLASS ERROR: $message"
  exit 1
}

foreach name {FLOW_HOME CLASS_CORNER CLASS_BUILD CLASS_TILE CLASS_SDC} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(CLASS_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  stop "CLASS_CORNER is $corner, not slow or fast"
}
set code [dict get {slow SS fast FF} $corner]
set delay [dict get {slow max fast min} $corner]
set build $::env(CLASS_BUILD)
foreach file [list $build/final.v $build/final.spef $::env(CLASS_TILE)/pie_tile_$corner.lib $::env(CLASS_SDC)] {
  if {![file readable $file]} {
    stop "no $file"
  }
}

# one corner a session
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $nldm/asap7sc7p5t_*_{L,SL}VT_${code}_nldm_*.lib* $nldm/asap7sc7p5t_{INVBUF,SEQ}_RVT_${code}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $::env(CLASS_TILE)/pie_tile_$corner.lib
read_verilog $build/final.v
link_design pie_top

# The port budgets count from the propagated tree's arrival, so the parasitics come first; they are read again
# after the constraints, which set the output loads.
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

proc cells {patterns} {
  set found [get_cells -quiet $patterns]
  if {![llength $found]} {
    stop "no cell matches $patterns"
  }
  return $found
}

proc pins {patterns} {
  set found [get_pins -quiet $patterns]
  if {![llength $found]} {
    stop "no pin matches $patterns"
  }
  return $found
}

proc worst {label args} {
  global delay code
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    stop "no path for $label"
  }
  set path [lindex $paths 0]
  puts [format "class %-28s %s %s slack %7.1f ps from %s to %s" $label $code $delay \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Bank rows from the north: row r holds bank r of the west column and bank r + 4 of the east.
set tile_inputs [pins {u_tile*/bc_data* u_tile*/col_data*}]
for {set row 0} {$row < 4} {incr row} {
  set east [expr {$row + 4}]
  set reads [cells [list u_bank$row.read_data* u_bank$east.read_data*]]
  worst "reads into tiles, row $row" -from $reads -to $tile_inputs
  worst "result writes, row $row" -from [pins u_tile*/res_data*] -to [cells [list u_bank$row.data_q* u_bank$east.data_q*]]
  worst "bank writes, row $row" -from [cells [list u_bank$row.data_q* u_bank$east.data_q*]] \
    -to [pins [list u_bank$row.u_macro/wd_in* u_bank$east.u_macro/wd_in*]]
}

# The drain words come from the south half (banks 2, 3, 6 and 7) as well as the north.
set drain [cells u_coef_port.buffer_q*]
worst "drain, north half" -from [cells {u_bank0.read_data* u_bank1.read_data* u_bank4.read_data* u_bank5.read_data*}] \
  -to $drain
worst "drain, south half" -from [cells {u_bank2.read_data* u_bank3.read_data* u_bank6.read_data* u_bank7.read_data*}] \
  -to $drain

worst "coefficient inputs" -from [get_ports -filter "direction == input" coef_*]
worst "coefficient outputs" -to [get_ports -filter "direction == output" coef_*]
worst "stream inputs" -from [get_ports -filter "direction == input" {est_* sts_*}]
worst "stream outputs" -to [get_ports -filter "direction == output" {est_* sts_*}]
puts [format "class %-28s %s %s slack %7.1f ps" "whole top" $code $delay [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
