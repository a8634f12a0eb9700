# pie_top clock tree, balanced against the tiles' insertion delay, then setup and hold repair

load_stage place
set block [ord::get_db_block]

# The tree builder would put the banks on a macro tree of their own, clocked well before the registers. Their
# clock pins leave the net here and join the register tree next to them once it stands.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set term [$inst findITerm clk]
    lappend bank_clocks $term
    $term disconnect
  }
}

# The platform prices clock wires at 51 ohm/um, and the tree is routed on M5 with 19. The tiles' models give
# their insertion delay, which the tree takes off their clock pins.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[step_options clock_tree]

# Each bank gets a strong clock buffer of its own beside its clock pin, tapped from the branch of the nearest
# register without a clock gate. The banks need 50 ps of hold on every input, so the tap sits a few levels above
# that register's leaf buffer and the bank is clocked ahead of its request registers. Their setup has over 500 ps
# to spare, and each level saves hold buffers on the 74 inputs of every bank.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return "NULL"
}

set core_leaves {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [[[$term getInst] getMaster] getName] in [list $bank_master $tile_master]} {
    continue
  }
  if {[ungated [$term getNet]]} {
    lappend core_leaves $term
  }
}
set units [$block getDbUnitsPerMicron]
foreach term $bank_clocks {
  lassign [$term getAvgXY] found x y
  set best ""
  set distance inf
  foreach leaf $core_leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $leaf
    }
  }
  set leaf_buffer [net_driver [$best getNet]]
  set feed [[$leaf_buffer findITerm A] getNet]
  for {set level 0} {$level < $bank_clock_lead} {incr level} {
    set upper [net_driver $feed]
    if {$upper eq "NULL" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
      break
    }
    set feed [[$upper findITerm A] getNet]
  }
  set bank [$term getInst]
  set name [string map {. _} [$bank getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_buffer] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $term connect $net
  set box [$bank getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * 2 * $units}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s, %.1f um from the leaf %s" [$bank getName] [$feed getName] \
    [expr {$distance / 1000.0}] [$leaf_buffer getName]]
}
global_connect

# Port budgets count from the mean clock arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The tiles' registers come their measured insertion delay after their clock pins. Where they come later than the
# top's registers, which the tree builder leaves when it prices the insertion at a sharper edge than the tiles get,
# the branch of the top's registers is delayed to meet them.
set tile_latency {}
foreach corner {slow fast} {
  set source [open $tile_build/${tile_master}_$corner.latency]
  set tile_latency [dict merge $tile_latency [read $source]]
  close $source
}
set tiles [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set inst
}]

# rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc tile_lag {corner} {
  global tiles tile_latency
  set total 0.0
  foreach inst $tiles {
    set arrival [clock_arrival [get_pins [$inst getName]/clk] $corner]
    set total [expr {$total + $arrival + [dict get $tile_latency $corner]}]
  }
  expr {$total / [llength $tiles] - [mean_clock_arrival clk $corner]}
}

# The net where the tiles' branches part from the registers' branch: below it, no load leads to a tile.
proc leads_to_tile {inst} {
  global tile_master
  if {[[$inst getMaster] getName] eq $tile_master} {
    return 1
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal] && [leads_to_tile [$term getInst]]} {
      return 1
    }
  }
  return 0
}

# The branches that lead to no tile, found from the root down: each group holds the loads of one net, and one
# delay cell in front of each group delays every top register alike.
proc register_branches {net} {
  set groups {}
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![leads_to_tile $inst]} {
      lappend pins [$inst getName]/[[$term getMTerm] getName]
    } elseif {[[$inst getMaster] getName] ne $::tile_master} {
      lappend groups {*}[register_branches [[$inst findITerm Y] getNet]]
    }
  }
  if {[llength $pins]} {
    lappend groups $pins
  }
  return $groups
}
set branches [register_branches [[$block findBTerm clk] getNet]]
puts "cts: [llength $branches] branches of the tree lead to top registers only"

# Port budgets count from the mean arrival over the registers that a view sees: the top's alone here and at
# sign-off, the tiles' as well in flat timing. Both means agree only when the tiles' registers meet the top's, at
# the fast corner as much as at the slow one. Each delay cell is tried in front of the top registers' branches and
# in front of every tile's clock pin, and the one that leaves the smaller worst lag of the two corners is kept.
proc lag_error {} {
  estimate_parasitics -placement
  expr {max(abs([tile_lag slow]), abs([tile_lag fast]))}
}

proc remove_delay {delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] ne $delay} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

proc delay_groups {groups cell name} {
  set delays {}
  set index 0
  foreach pins $groups {
    lappend delays [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -buffer_name ${name}_${index} -net_name ${name}_${index}]
    incr index
  }
  return $delays
}

set sides [dict create top $branches tiles [lmap inst $tiles { list [$inst getName]/clk }]]
set names {top top_clock_delay tiles tile_clock_delay}
set error [lag_error]
puts [format "cts: tile registers %.1f ps (slow) and %.1f ps (fast) after the top's" [tile_lag slow] [tile_lag fast]]
set rounds 0
while {$error > $tile_lag_limit && $rounds < 3} {
  set best ""
  dict for {side groups} $sides {
    foreach cell $clock_delay_buffers {
      set delays [delay_groups $groups $cell [dict get $names $side]]
      set trial [lag_error]
      puts [format "cts: with %s before the %s, tile registers %.1f ps (slow) and %.1f ps (fast) after" $cell \
        $side [tile_lag slow] [tile_lag fast]]
      foreach delay $delays {
        remove_delay [sta::sta_to_db_inst $delay]
      }
      if {$trial < $error} {
        set error $trial
        set best [list $side $cell]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best side cell
  set delays [delay_groups [dict get $sides $side] $cell [dict get $names $side]_$rounds]
  dict set sides $side [lmap delay $delays { list [get_full_name $delay]/A }]
  incr rounds
  set error [lag_error]
  puts [format "cts: %s before the %s, tile registers %.1f ps (slow) and %.1f ps (fast) after" $cell $side \
    [tile_lag slow] [tile_lag fast]]
}
# The east tiles' clock pins sit in gcells at the blocks' edge with two free M4 tracks, where the tree's
# double-spacing rule does not fit: global routing overflowed there. The short net from the last buffer to each
# tile's pin goes without the rule.
foreach inst $tiles {
  set net [[$inst findITerm clk] getNet]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    puts "cts: [$net getName] into [$inst getName] keeps the default rule"
  }
}

# The registers that capture the coefficient port's inputs hold against the registers' mean clock arrival, while
# the tree clocks them about 20 ps after it. Each leaf's group of them gets a buffer of its own, tapped from the net
# above the leaf's parent buffer, which clocks them one stage earlier and spares hold buffers on the 128 read-data
# inputs. A stage is about 45 ps at SS, and sign-off holds port registers to 44 ps of the mean at every corner, so
# one stage is all the port window allows.
set nets {}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT" && [string match $early_inputs [$port getName]]} {
    lappend nets [$port getNet]
  }
}
set early_flops {}
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      if {[[$term getMTerm] getName] eq "D"} {
        dict set early_flops [$inst getName] $inst
      }
    } elseif {![[$inst getMaster] isBlock] && ![regexp {^ICG} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set early_leaves {}
foreach inst [dict values $early_flops] {
  set term [$inst findITerm CLK]
  dict lappend early_leaves [[$term getNet] getName] $term
}
proc mean_arrival {terms corner} {
  set total 0.0
  foreach term $terms {
    set total [expr {$total + [clock_arrival [sta::db_to_sta_pin $term] $corner]}]
  }
  expr {$total / [llength $terms]}
}
set early_terms [concat {*}[dict values $early_leaves]]
if {![llength $early_terms]} {
  fail "no register captures $early_inputs"
}
estimate_parasitics -placement
set before [mean_arrival $early_terms fast]
set index 0
set early_buffers {}
dict for {leaf terms} $early_leaves {
  set leaf_net [$block findNet $leaf]
  set leaf_buffer [net_driver $leaf_net]
  set tap $leaf_net
  for {set level 0} {$level < $early_clock_lead} {incr level} {
    set upper [net_driver $tap]
    if {$upper eq "NULL" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
      fail "the leaf $leaf of the early registers has fewer than $early_clock_lead buffers above it"
    }
    set tap [[$upper findITerm A] getNet]
  }
  set name early_clock_$index
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach term $terms {
    $term disconnect
    $term connect $net
    lassign [$term getAvgXY] found term_x term_y
    incr x $term_x
    incr y $term_y
  }
  $buffer setLocation [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
  $buffer setPlacementStatus PLACED
  dict set early_buffers $buffer [list $terms [[$leaf_buffer findITerm A] getNet]]
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }
  incr index
}
global_connect
estimate_parasitics -placement

# Where a stage of the tree is about as long as the port window (the 1.25 GHz grade), each early buffer is sized
# down until its registers come at most early_clock_window before the registers' mean at SS. A buffer with only a
# few registers stays early at any size, so it is then tapped one stage lower, beside the leaf that it left, and
# sized there the same way. If no choice meets the window, the least early one is kept.
if {[info exists early_clock_window]} {
  dict for {buffer group} $early_buffers {
    lassign $group terms lower_net
    set input [$buffer findITerm A]
    set choices {}
    foreach net [list [$input getNet] $lower_net] stage {"" " one stage lower"} {
      foreach cell $early_clock_cells {
        lappend choices [list $net $cell $stage]
      }
    }
    set best ""
    foreach choice $choices {
      lassign $choice net cell stage
      $input disconnect
      $input connect $net
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set lead [expr {[mean_clock_arrival clk slow] - [mean_arrival $terms slow]}]
      if {$best eq "" || $lead < [lindex $best 0]} {
        set best [list $lead {*}$choice]
      }
      if {$lead <= $early_clock_window} {
        break
      }
    }
    lassign $best lead net cell stage
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    puts [format "cts: %s as %s%s, %d registers %.1f ps before the mean (slow)" [$buffer getName] $cell $stage \
      [llength $terms] $lead]
  }
  estimate_parasitics -placement
}
puts [format "cts: %d early registers on %d buffers, clocked at %.1f ps (fast) instead of %.1f" \
  [llength $early_terms] $index [mean_arrival $early_terms fast] $before]

read_constraints
estimate_parasitics -placement
report_corners cts_tree

repair_design
repair_timing -setup -setup_margin $setup_margin {*}[step_options setup_repair]
repair_timing -hold -hold_margin $hold_margin {*}[step_options hold_repair]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_stage cts
report_stage cts
report_corners cts
save_stage cts
