# Settings and helpers shared by every level and stage

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(FLOW_THREADS)

# technology and cells
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set bank_master fakeram_256x64
set bank_lef $platform/lef/$bank_master.lef
set bank_lib $platform/lib/NLDM/$bank_master.lib
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054

# Slow corner for setup and fast corner for hold. LVT is the default flavour and SLVT is allowed on late
# paths; RVT is read for the clock gate and the constraints' driving cell.
proc corner_libs {corner} {
  global platform
  set dir $platform/lib/NLDM
  set libs {}
  foreach vt {L SL} {
    lappend libs $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend libs $dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  lappend libs $dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  return $libs
}

# Fillers of every flavour, decaps first so that they take what room there is; the RVT clock gates and taps
# need their own.
set filler_cells {}
foreach vt {L SL R} {
  foreach size {10 6 4 2 1} {
    lappend filler_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Cells the repairs may not use: the platform's small ones, flops without a scan twin, and RVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_R}

# routing layers by level
set signal_layers(pie_tile) M2-M6
set signal_layers(pie_top) M2-M7
set clock_layers(pie_tile) M4-M6
set clock_layers(pie_top) M4-M7

# Extraction values of the platform, with M8 and M9 from the extraction rules, which the platform leaves
# without resistance.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# libraries for both corners; macros and blocks of the level come last
proc read_libraries {{extra_libs {}} {corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set code [dict get {slow SS fast FF typical TT} $corner]
    foreach lib [concat [corner_libs $code] $extra_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_lefs {{extra_lefs {}}} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $extra_lefs] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
}

# Parasitics of the routed wires, by the platform's extraction rules, which hold at every corner
proc extract_wires {stage} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_spef $build/$stage.spef
}

# Every stage ends with a database for the next one and a DEF for the open tools.
proc save_stage {stage} {
  global build level
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
  puts "saved $level $stage"
}

# Options of the layout tool's own that a step may add; the tool's hooks give them, and none is needed.
proc step_options {step} {
  return {}
}

# The layout tool's own settings of a loaded design and its track alignment, which its hooks give
proc layout_settings {} {
}

proc snap_tracks {} {
}

# Ends a session of incremental global routing with the congestion table in the log. The router keeps the
# gcell edges over capacity as markers of the category "Global route", and a report file may still hold those of
# an earlier route, so the category is cleared first and any marker of this route stops the stage.
proc end_incremental_route {report} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -end_incremental -verbose -congestion_report_file $report
  set category [$block findMarkerCategory "Global route"]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$markers} {
    fail "the incremental global route leaves $markers gcell edges over capacity, see $report"
  }
  puts "grt: the incremental global route leaves no gcell edge over capacity"
}

# A stage fails on what it must not hand on.
proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc report_stage {stage} {
  global build
  set report $build/$stage.rpt
  report_design_area > $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $report
}

# The slowest edge at a register clock pin, over the corners
proc report_clock_slew {stage} {
  global build
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set report [open $build/$stage.corners.rpt a]
  puts $report [format "clock_pin_slew %.1f at %s" $worst $worst_pin]
  close $report
}

# Figures of each corner once the clocks are propagated: setup and hold slack, latency and skew
proc report_corners {stage} {
  global build
  set report [open $build/$stage.corners.rpt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    set hold [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    set tns [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    puts $report "$name setup_wns $setup setup_tns $tns hold_wns $hold"
    puts "$stage $name: setup WNS $setup TNS $tns, hold WNS $hold"
  }
  close $report
  report_clock_slew $stage
  foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name] -digits 1 >> $build/$stage.corners.rpt
    report_clock_skew -scenes [$scene name] -digits 1 >> $build/$stage.corners.rpt
    report_clock_skew -hold -scenes [$scene name] -digits 1 >> $build/$stage.corners.rpt
  }
}

# Stage checks: every endpoint constrained, every instance placed legally, every supply pin connected.
proc check_stage {stage} {
  global build
  set report $build/$stage.unconstrained.rpt
  check_setup -unconstrained_endpoints -no_clock -verbose > $report
  set source [open $report]
  set findings [regexp -all -line {^(?!\[(INFO|WARNING) ).+$} [read $source]]
  close $source
  if {$findings} {
    fail "unconstrained endpoints or unclocked registers, see $report"
  }
  set unconnected 0
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unplaced} {
    fail "$unplaced instances are not placed"
  }
  if {$unconnected} {
    fail "$unconnected supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  if {$stage ne "floorplan"} {
    check_spares
  }
}

# ECO on a routed database: what the routed parasitics still show under the level's margins is repaired, and the
# nets whose pins changed are routed again. A database with nothing to repair is saved as it came.
proc eco_stage {} {
  global build routed_hold_margin filler_cells
  foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  set report [open $build/eco.changes.rpt w]
  puts $report [format "routed: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, %d capacitance, %d fanout violations" \
    $setup $hold $slews $loads $fanouts]
  if {$setup >= 0 && $hold >= $routed_hold_margin && $slews + $loads + $fanouts == 0} {
    puts $report "eco: nothing to repair, the routed database is saved unchanged"
    close $report
    return
  }

  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $routed_hold_margin {*}[step_options hold_repair]
  detailed_placement
  set changed 0
  set after [net_pins]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  end_incremental_route $build/eco.congestion.rpt
  detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 0
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  puts $report "eco: $changed nets changed and were routed again"
  close $report
}

# Each net's pins with the place and master of their instances, to find what an ECO changed
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
