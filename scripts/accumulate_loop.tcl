# The elements' accumulate loops in a tile netlist: every accumulator register has a path back to itself through
# logic alone, and the loops' worst setup slack at SS against one clock period.
# sta -exit -no_init scripts/accumulate_loop.tcl, with ACCUMULATE_NETLIST, ACCUMULATE_SPEF, ACCUMULATE_SDC,
# ACCUMULATE_PACKAGE, ACCUMULATE_REPORTS and FLOW_HOME set.

proc stop {message} {
  puts "ACCUMULATE ERROR: $message"
  exit 1
}

foreach name {ACCUMULATE_NETLIST ACCUMULATE_SPEF ACCUMULATE_SDC ACCUMULATE_PACKAGE ACCUMULATE_REPORTS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set reports $::env(ACCUMULATE_REPORTS)
file mkdir $reports

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  return $path
}

# sizes of the package
set stream [open [need $::env(ACCUMULATE_PACKAGE)]]
set package [read $stream]
close $stream
foreach {name pattern} {width {localparam int ACC_W = ([0-9]+);} elements {localparam int P = ([0-9]+);}} {
  if {![regexp $pattern $package -> $name]} {
    stop "$::env(ACCUMULATE_PACKAGE) has no line '[string map {( "" ) "" {[0-9]+} N} $pattern]'"
  }
}
puts "package: $elements elements, $width-bit accumulators"

# slow corner, cells in ps
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach part {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[subst $part]]
  }
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "the time unit is not 1 ps"
}

read_verilog [need $::env(ACCUMULATE_NETLIST)]
link_design pie_tile
read_spef [need $::env(ACCUMULATE_SPEF)]
set ::clock_tree_built 1
read_sdc [need $::env(ACCUMULATE_SDC)]
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# Drivers without parasitics count only where something else is on their net, as an adder's unused carry is not.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set stream [open $reports/annotation.rpt]
set text [read $stream]
close $stream
if {![regexp {Found \d+ [a-z ]*unannotated} $text]} {
  stop "the annotation report has no count"
}
set unannotated 0
foreach line [split $text "\n"] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
      set pin [get_ports -quiet $driver]
    }
    if {![llength $pin]} {
      stop "the annotation report names $driver, which is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
}
puts "unannotated $unannotated"

# accumulator registers of each element, and their data pins
set registers {}
set data_pins {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {^g_element\[([0-9]+)\]\.u_element\.(sum_real|sum_imag)\[([0-9]+)\]} $name -> element part bit]} {
    continue
  }
  if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    stop "$name is a [get_property $cell ref_name], not a flip-flop"
  }
  set pin ""
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate lib_pin_name] eq "D"} {
      set pin $candidate
    }
  }
  if {$pin eq ""} {
    stop "$name has no D pin"
  }
  dict lappend registers "$element $part" [list $bit $cell $pin]
  lappend data_pins $pin
}
foreach key [dict keys $registers] {
  if {[lindex $key 0] >= $elements} {
    stop "accumulator registers of element [lindex $key 0], and the package has $elements"
  }
}
if {![llength $data_pins]} {
  stop "no accumulator register (g_element\[N\].u_element.sum_real or sum_imag) in the netlist"
}

# The capture edge of a path is its required time less the capture clock's delay, plus the setup time. It
# comes to the period less the uncertainty, plus the pessimism removed, on a path of one cycle.
proc cycles {end} {
  global period
  set edge [expr {[sta::time_sta_ui [$end data_required_time]] - [sta::time_sta_ui [$end target_clk_delay]]
                  + [sta::time_sta_ui [$end margin]]}]
  expr {round($edge / $period)}
}

# from each accumulator register to every accumulator register it reaches, itself and the carries
set loops 0
set broken 0
set paths 0
set multicycle 0
set worst ""
set worst_self ""
for {set element 0} {$element < $elements} {incr element} {
  foreach part {sum_real sum_imag} {
    set bits [expr {[dict exists $registers "$element $part"] ? [dict get $registers "$element $part"] : {}}]
    set numbers [lsort -integer -unique [lmap entry $bits {lindex $entry 0}]]
    if {[llength $bits] != $width || [llength $numbers] != $width || [lindex $numbers 0] != 0
        || [lindex $numbers end] != $width - 1} {
      puts "FAIL element $element $part: [llength $bits] registers, not bits 0 to [expr {$width - 1}]"
      incr broken
      continue
    }
    foreach entry $bits {
      lassign $entry bit cell pin
      set self ""
      foreach end [find_timing_paths -from $cell -to $data_pins -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        incr paths
        set slack [sta::time_sta_ui [$end slack]]
        set to [get_full_name [$end pin]]
        if {![$end is_check] || [$end check_role] ne "setup" || [$end is_path_delay] || [cycles $end] != 1} {
          puts "FAIL [get_full_name $cell] to $to is not a setup check of one cycle"
          incr multicycle
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $to]
        }
        if {$to eq [get_full_name $pin]} {
          set self $slack
        }
      }
      if {$self eq ""} {
        puts "FAIL [get_full_name $cell] has no path back to itself"
        incr broken
        continue
      }
      if {$worst_self eq "" || $self < [lindex $worst_self 0]} {
        set worst_self [list $self [get_full_name $cell]]
      }
      incr loops
    }
  }
}
report_checks -from [lmap entry [concat {*}[dict values $registers]] {lindex $entry 1}] -to $data_pins \
  -path_delay max -format full_clock -digits 1 > $reports/worst.rpt
puts [format "loops %d of %d broken %d period %.2f paths %d multicycle %d" $loops [expr {2 * $elements * $width}] \
  $broken $period $paths $multicycle]
if {$worst_self ne ""} {
  puts [format "worst self %.1f %s" {*}$worst_self]
}
if {$worst ne ""} {
  puts [format "worst %.1f %s" {*}$worst]
}
puts "accumulate check done"
