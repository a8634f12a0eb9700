# Mean, earliest and latest clock arrival at the top's flops, the tiles' clock pins and the banks' clock pins, midway
# between early and late as the constraints count it, for the integration notes' insertion delays.
# sta -exit -no_init scripts/clock_arrivals.tcl, with ARRIVAL_BUILD (a top's build folder), ARRIVAL_CORNER (slow or
# fast), ARRIVAL_TILE_VIEW (the tile's Liberty view of that corner) and FLOW_HOME set.

proc stop {message} {
  puts "ARRIVAL ERROR: $message"
  exit 1
}

foreach name {ARRIVAL_BUILD ARRIVAL_CORNER ARRIVAL_TILE_VIEW FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set build $::env(ARRIVAL_BUILD)
set corner $::env(ARRIVAL_CORNER)
set code [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach part [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                  OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                  SEQ_${vt}_${code}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$part
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(ARRIVAL_TILE_VIEW)
read_verilog $build/final.v
link_design pie_top
read_spef $build/final.spef

# The clock pins take the edge that the constraints' driving cell gives them, without that cell's delay, so that the
# figures count from the edge at the pin: the constraints are read without their set_driving_cell lines.
set source [open constraints/pie_top_func.sdc]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set copy [file tempfile sdc .sdc]
puts -nonewline $copy $text
close $copy
read_sdc $sdc
file delete $sdc
foreach {port slow fast} {clk 20.6 11.1 fab_clk 25.6 13.9} {
  set_input_transition [expr {$corner eq "slow" ? $slow : $fast}] [get_ports $port]
}

proc arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    stop "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc summary {clock sinks pins} {
  global code
  if {![llength $pins]} {
    stop "no $sinks on $clock"
  }
  set arrivals [lmap pin $pins {arrival $clock $pin}]
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "arrival %s %s %s %d mean %.1f min %.1f max %.1f" $clock $code $sinks [llength $arrivals] $mean \
    [lindex $sorted 0] [lindex $sorted end]]
}

foreach clock {clk fab_clk} {
  set flops {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[regexp {^SDFH} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
    }
  }
  summary $clock flops $flops
}
summary clk tile_pins [get_pins u_tile*/clk]
summary clk bank_pins [get_pins {u_bank*.u_macro/clk}]
