# Edges of the top nets into and over the tiles, for one mode and corner.
# sta -exit -no_init scripts/edge_check.tcl, with EDGE_MODE, EDGE_CORNER (slow, typical or fast), EDGE_NETLIST,
# EDGE_SPEF, EDGE_TILE_LIB, EDGE_SDC, EDGE_NETS (from edge_check.py), EDGE_REPORTS and FLOW_HOME set.

proc stop {message} {
  puts "EDGE ERROR: $message"
  exit 1
}

foreach name {EDGE_MODE EDGE_CORNER EDGE_NETLIST EDGE_SPEF EDGE_TILE_LIB EDGE_SDC EDGE_NETS EDGE_REPORTS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set reports $::env(EDGE_REPORTS)
file mkdir $reports

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  return $path
}

# libraries of the corner: cells, the banks' one view, the tile's view
if {![dict exists {slow SS typical TT fast FF} $::env(EDGE_CORNER)]} {
  stop "unknown corner $::env(EDGE_CORNER)"
}
set code [dict get {slow SS typical TT fast FF} $::env(EDGE_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach part {AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz
                OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz
                SEQ_${vt}_${code}_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[subst $part]]
  }
}
read_liberty [need $lib_dir/fakeram_256x64.lib]
read_liberty [need $::env(EDGE_TILE_LIB)]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "the time unit is not 1 ps"
}

read_verilog [need $::env(EDGE_NETLIST)]
link_design pie_top
set tiles [get_cells -quiet -filter "ref_name == pie_tile" *]
if {[llength $tiles] != 8} {
  stop "[llength $tiles] tile instances, not 8"
}

read_spef [need $::env(EDGE_SPEF)]
set ::clock_tree_built 1
read_sdc [need $::env(EDGE_SDC)]
set_propagated_clock [all_clocks]

# drivers of the nets without parasitics
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set stream [open $reports/annotation.rpt]
set text [read $stream]
close $stream
if {![regexp {Found \d+ [a-z ]*unannotated} $text]} {
  stop "the annotation report has no count"
}
set unannotated {}
foreach line [split $text "\n"] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}

proc worst_slew {object} {
  set worst ""
  foreach side {rise fall} {
    set value [get_property $object slew_max_$side]
    if {![string is double -strict $value]} {
      return ""
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# every pin and port of each net, driver and loads
set stream [open [need $::env(EDGE_NETS)]]
set rows [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set out [open $reports/edges.tsv w]
set count 0
set clocks 0
set worst ""
foreach row $rows {
  lassign [split $row "\t"] name kind group connections
  set net [get_nets -quiet $name]
  if {[llength $net] != 1 || [get_full_name $net] ne $name} {
    stop "net $name of the DEF is not in the netlist"
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] != $connections} {
    stop "net $name has [expr {[llength $pins] + [llength $ports]}] connections in the netlist and $connections in the DEF"
  }
  set clock 0
  foreach pin $pins {
    if {[get_property $pin is_clock]} {
      set clock 1
    }
    if {[dict exists $unannotated [get_full_name $pin]] && $connections > 1} {
      stop "net $name has no parasitics"
    }
  }
  foreach port $ports {
    if {[dict exists $unannotated [get_full_name $port]] && $connections > 1} {
      stop "net $name has no parasitics"
    }
  }
  if {$clock} {
    incr clocks
    puts $out [join [list $name clock $group [llength $pins] 0 -] "\t"]
    continue
  }
  set net_worst ""
  set net_pin ""
  foreach object [concat $pins $ports] {
    set value [worst_slew $object]
    if {$value eq ""} {
      stop "no slew at [get_full_name $object] on net $name"
    }
    if {$net_worst eq "" || $value > $net_worst} {
      set net_worst $value
      set net_pin [get_full_name $object]
    }
  }
  puts $out [join [list $name $kind $group [llength $pins] [format %.1f $net_worst] $net_pin] "\t"]
  if {$worst eq "" || $net_worst > [lindex $worst 0]} {
    set worst [list $net_worst $net_pin $name]
  }
  incr count
}
close $out
if {$count == 0} {
  stop "no net to time"
}
puts "nets $count clocks $clocks"
puts [format "worst %.1f %s %s" {*}$worst]
puts "edge check done"
