# Flat timing of pie_top with the tile's netlist inside each u_tileN, for one mode and corner.
# sta -exit -no_init scripts/flat_timing.tcl, with FLAT_MODE, FLAT_CORNER (slow or fast), FLAT_TOP_NETLIST,
# FLAT_TILE_NETLIST, FLAT_TOP_SPEF and FLAT_TILE_SPEF (both empty for a dry run), FLAT_REPORTS and FLOW_HOME set.
# FLAT_SDC names the top's constraints of the mode (constraints/pie_top_MODE.sdc).

proc stop {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_REPORTS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set dry [expr {$::env(FLAT_TOP_SPEF) eq "" && $::env(FLAT_TILE_SPEF) eq ""}]
file mkdir $reports

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  return $path
}

# libraries of the corner: cells in ps first, then the banks' one view
set code [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach part {AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz
                OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz
                SEQ_${vt}_${code}_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[subst $part]]
  }
}
read_liberty [need $lib_dir/fakeram_256x64.lib]

# both levels, the tile linked as a module
read_verilog [need $::env(FLAT_TILE_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design pie_top
set tiles [get_cells -filter "ref_name == pie_tile" *]
if {[llength $tiles] != 8} {
  stop "[llength $tiles] tile instances, not 8"
}
foreach tile $tiles {
  if {[get_property $tile ref_name] ne "pie_tile" || [llength [get_cells [get_full_name $tile]/*]] == 0} {
    stop "[get_full_name $tile] is not linked to the tile's netlist"
  }
}

# parasitics: the top's, then the tile's for each copy
if {!$dry} {
  read_spef [need $::env(FLAT_TOP_SPEF)]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [need $::env(FLAT_TILE_SPEF)]
  }
}

# constraints of the mode, with the tree built unless dry
set ::clock_tree_built [expr {!$dry}]
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  read_sdc [need $::env(FLAT_SDC)]
} else {
  read_sdc [need constraints/pie_top_$mode.sdc]
}
if {!$dry} {
  set_propagated_clock [all_clocks]
}

# unannotated nets: every driver that the annotation report lists, unless nothing else is on its net
proc loads_of {driver} {
  set pin [get_pins -quiet $driver]
  if {![llength $pin]} {
    set pin [get_ports -quiet $driver]
  }
  if {![llength $pin]} {
    stop "the annotation report names $driver, which is not in the design"
  }
  # The timer gives NULL for a pin that no net joins, such as an adder's unused carry output.
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}
}
set unannotated 0
if {!$dry} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set text [read [open $reports/annotation.rpt]]
  if {![regexp {Found \d+ [a-z ]*unannotated} $text]} {
    stop "the annotation report has no count"
  }
  set unloaded 0
  foreach line [split $text "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      if {[loads_of $driver]} {
        incr unannotated
      } else {
        incr unloaded
      }
    }
  }
  puts "unloaded $unloaded"
}
puts "unannotated $unannotated"

# whole design
proc slack {side} {
  set value [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  expr {$value > 1e20 ? "none" : $value}
}
proc total {side} {
  sta::time_sta_ui [sta::total_negative_slack_cmd $side]
}
puts [format "setup wns %s tns %.1f" [slack max] [total max]]
puts [format "hold wns %s tns %.1f" [slack min] [total min]]
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 > $reports/hold.rpt

# shuffle paths: bank read data into the tiles' input registers, tile results into the banks' write registers
set tile_inputs [get_cells -quiet {u_tile*/bc_data_q* u_tile*/col_data_q*}]
set bank_reads [get_cells -quiet u_bank*.read_data*]
set bank_writes [get_cells -quiet u_bank*.data_q*]
set tile_registers [get_cells -quiet u_tile*/*]
if {![llength $tile_inputs] || ![llength $bank_reads] || ![llength $bank_writes]} {
  stop "shuffle registers not found ([llength $bank_reads] bank reads, [llength $tile_inputs] tile inputs, [llength $bank_writes] bank writes)"
}
foreach {name from to} [list read $bank_reads $tile_inputs write $tile_registers $bank_writes] {
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set worst none
    foreach path $paths {
      set value [sta::time_sta_ui [$path slack]]
      if {$worst eq "none" || $value < $worst} {
        set worst $value
      }
    }
    puts "shuffle $name $check paths [llength $paths] wns $worst"
    report_checks -from $from -to $to -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -format end -digits 1 > $reports/shuffle_${name}_$check.rpt
    report_checks -from $from -to $to -path_delay $side -format full_clock -digits 1 >> $reports/shuffle_${name}_$check.rpt
  }
}
puts "flat timing done"
