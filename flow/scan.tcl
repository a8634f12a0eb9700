# Scan insertion on the database: flop swap after the floorplan, stitching by place after global placement

proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L)$} $name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    fail "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# Each plain flop becomes its scan twin under the same name, and its SE pin joins the scan enable.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  set remaining 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr remaining
    }
  }
  if {$remaining} {
    fail "$remaining flops have no scan twin"
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in a serpentine over strips of the given width, so that a chain begins and ends near its pins
# on the given side: strips run along that side's edge for east and west, and across it for north and south.
proc serpentine {flops strip side} {
  set across [expr {$side in {east west}}]
  set strips {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    if {$across} {
      dict lappend strips [expr {int($y / $strip)}] [list $x $inst]
    } else {
      dict lappend strips [expr {int($x / $strip)}] [list $y $inst]
    }
  }
  set ordered {}
  set count 0
  foreach key [lsort -integer [dict keys $strips]] {
    set outward [expr {($count % 2 == 0) == ($side in {east north})}]
    set strip_flops [lsort -real -index 0 [expr {$outward ? "-decreasing" : "-increasing"}] [dict get $strips $key]]
    foreach entry $strip_flops {
      lappend ordered [lindex $entry 1]
    }
    incr count
  }
  return $ordered
}

# Splits flops into bands of equal count along x or y, one a chain.
proc split_bands {flops count axis} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set placed {}
  foreach inst $flops {
    lappend placed [list [lindex [inst_center $inst] $index] $inst]
  }
  set placed [lsort -real -index 0 $placed]
  set total [llength $placed]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend bands [lmap entry [lrange $placed $first $last] {lindex $entry 1}]
  }
  return $bands
}

# Removes a net that nothing reads any more, with its driver and whatever fed only that driver: the RTL's
# constant on a scan output and the port buffer that synthesis put behind it.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver "NULL"
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inputs {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

# Joins the flops from scan_in[chain] to scan_out[chain]. The port's old driver, the RTL's constant, goes.
proc stitch_chain {chain flops} {
  set block [ord::get_db_block]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $previous
    set previous [output_net $block $inst]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
  $out connect $previous
  puts "scan: chain $chain has [llength $flops] flops"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Walks each chain from its scan_in port to its scan_out port and fails on a break or an overlong chain.
proc check_scan_chains {chains limit} {
  set block [ord::get_db_block]
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      if {$net eq "NULL"} {
        fail "scan chain $chain breaks after $length flops"
      }
      if {[$block findBTerm "scan_out\[$chain\]"] in [$net getBTerms]} {
        break
      }
      set next "NULL"
      foreach term [$net getITerms] {
        if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
          set next [[$term getInst] findITerm QN]
          break
        }
      }
      if {$next eq "NULL"} {
        fail "scan chain $chain breaks after $length flops"
      }
      set net [$next getNet]
      incr length
      if {$length > $limit} {
        fail "scan chain $chain is longer than $limit flops"
      }
    }
    puts "scan: chain $chain checked, $length flops"
  }
}
