# pie_top ECO 1 target netlist: the resynthesized netlist with the release's scan chains and register masters,
# and each new flop in the chain of the register that it sits beside in the logic

read_lefs [list $bank_lef $tile_build/$tile_master.lef]
read_block_libraries slow
read_verilog $::env(FLOW_NETLIST)
link_design $level
source $build/release_scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set enable [port_net $block scan_en]

# Replaces an instance by another master under the same name, keeping its connections.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  return $new
}

# The wrapper's gate is the RVT x1 cell, whose edge at five flops is over 200 ps at the slow corner; the new gates
# take the LVT x2 cell, as the release's tree took stronger LVT and SLVT gates.
set eco_clock_gate ICGx2_ASAP7_75t_L

# Registers take the release's scan flop and clock gates its size; new flops take their scan twin.
set kept 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $release_masters $name]} {
    set release_master [dict get $release_masters $name]
    if {$release_master ne $master} {
      set inst [replace_master $inst [$db findMaster $release_master]]
    }
    incr kept
  } elseif {[regexp {^DFF} $master]} {
    set twin [scan_twin $master]
    if {$twin eq ""} {
      fail "new flop $name ($master) has no scan twin"
    }
    set inst [replace_master $inst [$db findMaster $twin]]
    lappend added $name
  } elseif {[regexp {^ICG} $master]} {
    replace_master $inst [$db findMaster $eco_clock_gate]
    lappend added $name
    continue
  } else {
    continue
  }
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $enable
  }
}
foreach name [dict keys $release_masters] {
  if {[$block findInst $name] eq "NULL"} {
    fail "release register $name is missing from the new netlist"
  }
}
puts "eco1: $kept registers and clock gates kept, [llength $added] new: $added"

# New flops follow the register beside which they sit in the logic.
# The database escapes brackets in names, so prefixes are compared without the escapes.
set anchors [dict create \
  {u_sequencer.g_set[0].} {u_sequencer.result_xh\[0\]$_DFFE_PP_} \
  {u_sequencer.g_set[1].} {u_sequencer.result_xh\[1\]$_DFFE_PP_} \
  {u_coef_port.} {u_coef_port.xh_q$_DFFE_PP_}]

set chains $release_chains
set last {}
foreach name [lsort -dictionary $added] {
  if {[regexp {^ICG} [[[$block findInst $name] getMaster] getName]]} {
    continue
  }
  set anchor ""
  dict for {prefix register} $anchors {
    if {[string first $prefix [string map {\\ {}} $name]] == 0} {
      set anchor $register
    }
  }
  if {$anchor eq ""} {
    fail "new flop $name has no anchor register"
  }
  set after [expr {[dict exists $last $anchor] ? [dict get $last $anchor] : $anchor}]
  set placed 0
  dict for {chain flops} $chains {
    set position [lsearch -exact $flops $after]
    if {$position >= 0} {
      # A chain keeps its last flop, so that the scan output's buffers stay.
      if {$after eq $anchor && $position == [llength $flops] - 1} {
        incr position -1
      }
      dict set chains $chain [linsert $flops [expr {$position + 1}] $name]
      dict set last $anchor $name
      set placed 1
      puts "eco1: $name joins chain $chain after [lindex $flops $position]"
      break
    }
  }
  if {!$placed} {
    fail "anchor $anchor of $name is in no chain"
  }
}

# The release's spare cells join the target netlist as they were tied, so that the netlist change keeps them.
set clock [port_net $block clk]
foreach {name master} $release_spares {
  tie_spare [odb::dbInst_create $block [$db findMaster $master] $name] $clock
}
puts "eco1: [expr {[llength $release_spares] / 2}] spare cells kept"

# chains in the new order
dict for {chain flops} $chains {
  stitch_chain $chain [lmap name $flops {$block findInst $name}]
}
check_scan_chains [dict keys $chains] 1000

write_verilog $build/target.v
puts "eco1: target netlist written"
