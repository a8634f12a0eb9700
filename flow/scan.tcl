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

# Flops grouped by the net on their clock pin before the tree: the clock itself or a clock gate's output
proc clock_domains {flops} {
  set domains {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      fail "flop [$inst getName] has no clock"
    }
    dict lappend domains [$net getName] $inst
  }
  return [dict values $domains]
}

proc mean_position {flops index} {
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [lindex [inst_center $inst] $index]}]
  }
  expr {$sum / [llength $flops]}
}

# Chains of whole clock-gate domains where their sizes allow, so that neighbours in a chain share their clock
# gate and the hold check between them sees little of the tree. Domains go to the chains in bands along the
# axis; one is split only where a chain would otherwise miss its share by more than a quarter.
proc domain_chains {flops count limit axis side} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set domains {}
  foreach domain [clock_domains $flops] {
    set placed {}
    foreach inst $domain {
      lappend placed [list [lindex [inst_center $inst] $index] $inst]
    }
    lappend domains [list [mean_position $domain $index] [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]]
  }
  set left [llength $flops]
  set open_chains $count
  set share [expr {double($left) / $open_chains}]
  set pieces {}
  set chain {}
  set size 0
  foreach entry [lsort -real -index 0 $domains] {
    set domain [lindex $entry 1]
    while {[llength $domain]} {
      set length [llength $domain]
      set short [expr {$share - $size}]
      set over [expr {$size + $length - $share}]
      if {$open_chains == 1 || $over <= 0} {
        lappend chain $domain
        incr size $length
        set domain {}
        continue
      }
      set close_short [expr {$size > 0 && $short <= $over && $short <= $share / 4}]
      if {!$close_short && $over <= $share / 4 && $size + $length <= $limit} {
        lappend chain $domain
        incr size $length
        set domain {}
      } elseif {!$close_short} {
        set taken [expr {int(round($short))}]
        lappend chain [lrange $domain 0 [expr {$taken - 1}]]
        incr size $taken
        set domain [lrange $domain $taken end]
      }
      lappend pieces $chain
      set left [expr {$left - $size}]
      incr open_chains -1
      set share [expr {double($left) / $open_chains}]
      set chain {}
      set size 0
    }
  }
  if {[llength $chain]} {
    lappend pieces $chain
  }
  if {[llength $pieces] != $count} {
    fail "clock domains fill [llength $pieces] chains, not $count"
  }

  set chains {}
  foreach chain $pieces {
    lappend chains [nearest_order $chain $side]
  }
  return $chains
}

# A path through the domains of a chain, from the chain's side of the block: each step goes to the nearest flop
# of the current domain, and once a domain is done, to the nearest flop of any domain left.
proc nearest_order {domains side} {
  set points {}
  foreach domain $domains {
    lappend points [lmap inst $domain { list {*}[inst_center $inst] $inst }]
  }
  set all [concat {*}$points]
  set xs [lmap point $all { lindex $point 0 }]
  set ys [lmap point $all { lindex $point 1 }]
  switch -- $side {
    east { set here [list [tcl::mathfunc::max {*}$xs] [mean $ys]] }
    west { set here [list [tcl::mathfunc::min {*}$xs] [mean $ys]] }
    north { set here [list [mean $xs] [tcl::mathfunc::max {*}$ys]] }
    south { set here [list [mean $xs] [tcl::mathfunc::min {*}$ys]] }
  }
  set ordered {}
  while {[llength $points]} {
    set best_domain 0
    set best_distance inf
    set index 0
    foreach domain $points {
      foreach point $domain {
        set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_domain $index
        }
      }
      incr index
    }
    set left [lindex $points $best_domain]
    set points [lreplace $points $best_domain $best_domain]
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach point $left {
        set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set point [lindex $left $best]
      set left [lreplace $left $best $best]
      set here [lrange $point 0 1]
      lappend ordered [lindex $point 2]
    }
  }
  return $ordered
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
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
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![is_spare $inst]} {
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
