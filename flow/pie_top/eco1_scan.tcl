# pie_top ECO 1: the scan chains and register masters of the release database, for the target netlist

set release $::env(FLOW_RELEASE)
read_block_libraries slow
read_db $release/final.odb
set block [ord::get_db_block]

source $flow_dir/eco_scan.tcl
set chains [routed_chains [concat $core_chains $fabric_chain] 1000]

# Masters of the registers and clock gates, which pair by name with the target netlist
set masters {}
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_spare $inst]} {
    lappend spares [$inst getName] $master
  } elseif {[regexp {^(SDFH|ICG)} $master]} {
    dict set masters [$inst getName] $master
  }
}

set file [open $build/release_scan.tcl w]
puts $file "# written by flow/pie_top/eco1_scan.tcl from $release/final.odb"
puts $file [list set release_chains $chains]
puts $file [list set release_masters $masters]
puts $file [list set release_spares $spares]
close $file
puts "eco1: [dict size $masters] registers and clock gates and [expr {[llength $spares] / 2}] spare cells recorded"
