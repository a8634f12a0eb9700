# pie_top ECO 1 on release 1.0's final database: the target netlist comes in, new cells go into free sites
# around the fixed ones, and only changed nets are routed again

set ::clock_tree_built 1
set release $::env(FLOW_RELEASE)
file copy -force $release/spares.txt $build/spares.txt
read_block_libraries
read_db $release/final.odb
read_constraints
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set_global_routing_layer_adjustment $signal_layers($level) $route_adjustment

set block [ord::get_db_block]

source $flow_dir/eco_changes.tcl

set cells_before [cell_state]
set wires_before [wire_state]

# Every cell of the release stays where it is. The fillers go, so that new cells find free sites.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

# The target netlist: only registers, blocks and ports whose signals differ get new logic.
apply_target_netlist $build/target.v

# A new cell may carry the name of a release cell that it replaces; it takes a name of its own.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst rename eco1_$name
  }
}

# The netlist change places each new clock gate beside its inputs and hangs it on a leaf of the tree. The gate
# moves to the middle of its flops, so that the gated clock net stays short, and its clock moves one level up, to
# the net that feeds that leaf's buffer, so that the gate's own delay stands in for the buffer's and the gated
# flops are clocked with their neighbours. On the recovered top the gates' flops lie further apart than the
# netlist change's ICGx2 can drive within the tree's edge, so each gate is an ICGx4.
set gate_master ICGx4_ASAP7_75t_L
global_route -start_incremental
set new_gates {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" && [regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend new_gates $inst
  }
}
foreach inst $new_gates {
  set x 0
  set y 0
  set flops 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
      incr flops
    }
  }
  $inst setLocation [expr {$x / $flops}] [expr {$y / $flops}]
  $inst swapMaster [[ord::get_db] findMaster $gate_master]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
detailed_placement
foreach inst $new_gates {
  set clock [$inst findITerm CLK]
  set leaf [$clock getNet]
  set leaf_buffer "NULL"
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_buffer [$term getInst]
    }
  }
  if {$leaf_buffer eq "NULL" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    fail "clock gate [$inst getName] hangs on [$leaf getName], which no tree buffer drives"
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  $clock disconnect
  $clock connect $feed

  # Both nets are routed again through the center column, where the tree's double-spacing rule left global
  # routing over capacity on the first ECO trials, so they go without it.
  foreach net [list $leaf $feed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "eco1: [$net getName] keeps the default rule"
    }
  }
  puts "eco1: clock gate [$inst getName] moves from [$leaf getName] to [$feed getName]"
}
end_incremental_route $build/eco1.congestion.rpt

# Fillers go back ahead of the router, as in the release's routing stage, and the new cells join the grid.
filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/eco1.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/eco1.antenna.rpt

# Routed parasitics of the changed layout, by which the ECO stage's repair judges it. The port budgets count from
# the register nearest the mean clock arrival, which the new flops can change, so the constraints are read again.
extract_wires route
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
read_constraints

# The new flops' clock edges are held to the tree's own limit, which repair does not mend.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
    set pin [get_pins "[$inst getName]/CLK"]
    set slew [get_property $pin slew_max]
    puts [format "eco1: clock edge %.1f ps at %s" $slew [get_full_name $pin]]
    if {$slew > $clock_slew_limit} {
      fail [format "the clock edge at %s is %.1f ps, over the tree's limit of %s ps" [get_full_name $pin] $slew \
        $clock_slew_limit]
    }
  }
}
write_db $build/eco1_routed.odb
eco_stage

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# What changed against the release: cells added, removed, moved and resized, and nets routed again
lassign [report_changes $cells_before $wires_before $build/eco1.changes.rpt eco1] added removed moved resized rerouted
if {[llength $moved]} {
  fail "[llength $moved] release cells moved"
}

# chains after the change, the new flops in theirs
source $flow_dir/eco_scan.tcl
set chains [routed_chains [concat $core_chains $fabric_chain] 1000]
set report [open $build/eco1.changes.rpt a]
dict for {chain flops} $chains {
  puts $report "chain $chain [llength $flops]"
}
close $report
save_stage eco
check_stage eco
report_stage eco
