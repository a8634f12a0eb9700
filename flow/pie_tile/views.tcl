# pie_tile abstract and timing views for the top, one corner a session so that no view mixes corners

set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
set ::clock_tree_built 1
read_libraries {} $corner
read_db $build/$stage.odb

# A model would count the inputs' driving cell into every arc, so the views read the constraints without it.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set view_sdc $build/views_$corner.sdc
set copy [open $view_sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $view_sdc

set_wire_values
read_spef $build/$stage.spef
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

# The model leaves out the constraints' limit on the inputs' edge, which the top's repairs must meet, so it goes
# into each signal pin of the view but the clock's. On an output it holds the top's net at the tile's own driver.
if {![regexp -line {^\s*set_max_transition\s+(\S+)\s+\[all_inputs -no_clocks\]} $text -> edge_limit]} {
  fail "the constraints state no edge for the inputs"
}
set view $build/${level}_$corner.lib
set source [open $view]
set lines [split [read $source] "\n"]
close $source

# A pin without a limit of its own, such as a tied index bit, gets one.
set edited {}
set limited 0
set added 0
set open_input -1
foreach line [concat $lines [list {    pin("")}]] {
  if {[regexp {^    pin\("([^"]*)"\)} $line -> pin]} {
    if {$open_input >= 0} {
      set edited [linsert $edited [expr {$open_input + 1}] [format "      max_transition : %.5f;" $edge_limit]]
      incr added
    }
    set open_input -1
    if {$pin eq ""} {
      break
    }
  } elseif {[regexp {^      direction : (input|output);} $line] && $pin ne "clk"} {
    set open_input [llength $edited]
  } elseif {[regexp {^      max_transition : ([0-9.]+);} $line -> value] && $open_input >= 0} {
    set line [format "      max_transition : %.5f;" [expr {min($value, $edge_limit)}]]
    set open_input -1
    incr limited
  }
  lappend edited $line
}
if {!$limited} {
  fail "no signal pin of the view has an edge limit"
}
set copy [open $view w]
puts -nonewline $copy [join $edited "\n"]
close $copy
puts "views: $limited signal pins limited to $edge_limit ps, $added given that limit"

# The registers' mean clock latency behind the clock pin, which the top's tree allows for, at the edge that the
# top's tree gives the pin
set_input_transition $clock_pin_slew [get_ports clk]
set latency [open $build/${level}_$corner.latency w]
puts $latency [format "%s %.1f" $corner [mean_clock_arrival clk]]
close $latency
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
