# Scan chains of a routed database, through the buffers and inverters that repair put on them

# The flop or the scan_out pin that a chain net reaches
proc chain_successor {net chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$port in [$net getBTerms]} {
      return port
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return ""
}

# Each chain's flops in order, from its scan_in pin to its scan_out pin; fails on a break or an overlong chain
proc routed_chains {chains limit} {
  set block [ord::get_db_block]
  set result {}
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while 1 {
      set next [chain_successor $net $chain]
      if {$next eq ""} {
        fail "scan chain $chain breaks after [llength $order] flops"
      }
      if {$next eq "port"} {
        break
      }
      lappend order [$next getName]
      set net [[$next findITerm QN] getNet]
      if {[llength $order] > $limit} {
        fail "scan chain $chain is longer than $limit flops"
      }
    }
    dict set result $chain $order
    puts "scan: chain $chain has [llength $order] flops"
  }
  return $result
}
