# What an ECO stage changed against its start: cells added, removed, moved and resized, and nets routed again

# Each cell's master and place; fill and decap cells only where asked
proc cell_state {{with_fill 0}} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER" || [regexp {^DECAP} [[$inst getMaster] getName]]}]
    if {$fill && !$with_fill} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Each signal net's wire by its length and extent
proc wire_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set state [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set state [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $state
}

# Writes the figures and lists to the report and returns the lists {added removed moved resized rerouted}.
proc report_changes {cells_before wires_before path label {with_fill 0}} {
  set cells_after [cell_state $with_fill]
  set wires_after [wire_state]
  set added {}
  set removed {}
  set moved {}
  set resized {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend added "$name [lindex $state 0]"
      continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
      lappend moved $name
    }
    if {$master ne [lindex $state 0]} {
      lappend resized "$name $master [lindex $state 0]"
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend removed "$name [lindex $state 0]"
    }
  }
  set rerouted {}
  dict for {name state} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
      lappend rerouted $name
    }
  }
  set report [open $path w]
  puts $report "cells_added [llength $added]"
  puts $report "cells_removed [llength $removed]"
  puts $report "cells_moved [llength $moved]"
  puts $report "cells_resized [llength $resized]"
  puts $report "nets_rerouted [llength $rerouted]"
  foreach {title items} [list added $added removed $removed moved $moved resized $resized rerouted $rerouted] {
    foreach item $items {
      puts $report "$title $item"
    }
  }
  close $report
  puts "$label: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved,\
    [llength $resized] resized, [llength $rerouted] nets routed again"
  return [list $added $removed $moved $resized $rerouted]
}
