# Load and edge of every tile result net on a routed top, at the slow corner
# sta -exit -no_init scripts/result_load.tcl, with LOAD_NETLIST, LOAD_SPEF, LOAD_TILE_LIB, LOAD_SDC, LOAD_TOP,
# LOAD_OUT and FLOW_HOME set. LOAD_OUT gets one row a net: net, driver pin, capacitance (fF), edge at the driver,
# worst edge at a sink, that sink, and the difference (ps).

proc stop {message} {
  puts "LOAD ERROR: $message"
  exit 1
}

foreach name {LOAD_NETLIST LOAD_SPEF LOAD_TILE_LIB LOAD_SDC LOAD_TOP LOAD_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  return $path
}

# slow corner libraries, the banks' one view and the tile's view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach part [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty [need $lib_dir/asap7sc7p5t_$part]
  }
}
read_liberty [need $lib_dir/fakeram_256x64.lib]
read_liberty [need $::env(LOAD_TILE_LIB)]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
  stop "the units are not ps and fF"
}

read_verilog [need $::env(LOAD_NETLIST)]
link_design $::env(LOAD_TOP)
read_spef [need $::env(LOAD_SPEF)]
set ::clock_tree_built 1
read_sdc [need $::env(LOAD_SDC)]
set_propagated_clock [all_clocks]

proc worst_slew {pin} {
  set worst ""
  foreach side {rise fall} {
    set value [get_property $pin slew_max_$side]
    if {![string is double -strict $value]} {
      stop "no slew at [get_full_name $pin]"
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

set tiles [get_cells -quiet -filter "ref_name == pie_tile" *]
if {[llength $tiles] != 8} {
  stop "[llength $tiles] tile instances, not 8"
}
set out [open $::env(LOAD_OUT) w]
set count 0
foreach tile $tiles {
  foreach driver [get_pins -quiet [get_full_name $tile]/res_data*] {
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] != 1} {
      stop "[get_full_name $driver] drives no net"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
      stop "net [get_full_name $net] has no sink"
    }
    set capacitance [sta::Net_capacitance $net [sta::cmd_scene] max]
    set start [worst_slew $driver]
    set end ""
    set sink ""
    foreach load $loads {
      set value [worst_slew $load]
      if {$end eq "" || $value > $end} {
        set end $value
        set sink [get_full_name $load]
      }
    }
    puts $out [join [list [get_full_name $net] [get_full_name $driver] [format %.3f [expr {$capacitance * 1e15}]] \
      [format %.2f $start] [format %.2f $end] $sink [format %.2f [expr {$end - $start}]]] "\t"]
    incr count
  }
}
close $out
if {$count != 512} {
  stop "$count result nets, not 512"
}
puts "result nets $count"
