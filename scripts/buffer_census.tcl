# Census of the buffers and inverters that the layout flow added to a level, by net group, repair and cause, with
# the spare cells apart and sign-off's power by group
#
# openroad -exit -no_splash -no_init scripts/buffer_census.tcl, from the repository, with FLOW_HOME set.
# CENSUS_LEVEL (pie_top, pie_tile, an ECO of the top in a folder of its own, or a level of a speed grade such as
# pie_tile_1250; default pie_top) names the layout folder in CENSUS_LAYOUTS (default build/flow), which holds the stage
# DEFs and SPEF. A grade's level reads the grade's settings and constraints, and the grade's other level. An ECO
# folder without the early stages takes the origin of the release's cells from CENSUS_RELEASE (default: the folder
# whose final.odb the ECO's stamp records, in CENSUS_LAYOUTS), and a release that is itself an ECO from its own
# stamp's release. CENSUS_POWER names
# sign-off's per-instance power table of the same layout. CENSUS_OUT (default build/census) gets census_LEVEL.rpt and
# census_LEVEL.tsv, and the detail tables, in CENSUS_OUT for pie_top and in CENSUS_OUT/LEVEL for the others. The
# layout tool's databases are read as DEF, which every stage writes beside its database.

proc stop {message} {
  puts "CENSUS ERROR: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
  return $path
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set repository [file normalize [file dirname [info script]]/..]
set layouts [file normalize [setting CENSUS_LAYOUTS $repository/build/flow]]
set out [file normalize [setting CENSUS_OUT $repository/build/census]]
set census_level [setting CENSUS_LEVEL pie_top]
if {![regexp {^(pie_tile|pie_top)(?:_(eco[0-9]+)|_([0-9]+))?$} $census_level -> design eco_name grade]} {
  stop "CENSUS_LEVEL is pie_tile, pie_top, an ECO folder or a grade's level such as pie_tile_1250,\
    not $census_level"
}
set grade_suffix [expr {$grade eq "" ? "" : "_$grade"}]
set level_build $layouts/$census_level
set power_file [setting CENSUS_POWER ""]
if {$power_file ne ""} {
  set power_file [need [file normalize $power_file]]
}
set is_top [expr {$design eq "pie_top"}]
set details [expr {$census_level eq "pie_top" ? $out : "$out/$census_level"}]
file mkdir $details

# The flow's own settings and library readers. The bank library's copy for the second corner goes to the
# census folder, not to the layout's.
set ::env(FLOW_LEVEL) $design
set ::env(FLOW_BUILD) $details
set ::env(FLOW_THREADS) [setting CENSUS_THREADS 4]
source [need $repository/flow/common.tcl]
source [need $repository/flow/$design/setup.tcl]
if {$grade ne ""} {
  source [need $repository/flow/$design$grade_suffix/setup.tcl]
}
set tile_build $layouts/pie_tile$grade_suffix
if {!$is_top} {
  set tile_master ""
}

# DEF sections
proc component_names {def} {
  set names {}
  set source [open $def]
  set declared -1
  while {[gets $source line] >= 0} {
    if {$declared < 0} {
      regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lappend names $name $master
    }
  }
  close $source
  if {$declared < 0} {
    stop "$def has no COMPONENTS section"
  }
  if {[llength $names] != 2 * $declared} {
    stop "$def declares $declared components, and [expr {[llength $names] / 2}] were read"
  }
  return $names
}

proc is_buffer_master {name} {
  regexp {^(BUF|INV|HB|CKINV)} $name
}

# Spare cells are a class of their own: never a flow buffer, a hold buffer or synthesis's logic.
source [need $repository/flow/spares.tcl]
proc is_spare_name {name} {
  regexp $::spare_pattern $name
}

# Stage DEFs of a layout folder, in the flow's order
set flow_stages {floorplan place cts grt route eco final}
proc stage_defs {folder} {
  global flow_stages
  if {![file isdirectory $folder]} {
    stop "no layout folder $folder"
  }
  set found {}
  foreach def [glob -nocomplain -directory $folder *.def] {
    set stage [file rootname [file tail $def]]
    # an ECO's own intermediate layout
    if {[regexp {^eco[0-9]+_} $stage]} {
      continue
    }
    if {$stage ni $flow_stages} {
      stop "$def is not a stage of the flow"
    }
    lappend found $stage
  }
  lmap stage $flow_stages { if {$stage in $found} { set stage } else continue }
}

proc need_stages {folder stages} {
  global flow_stages
  set missing [lmap stage $flow_stages { if {$stage ni $stages} { set stage } else continue }]
  if {[llength $missing]} {
    stop "$folder lacks the stage DEFs of [join $missing {, }]"
  }
}

# stage where each instance first appears
array set origin {}
array set stage_buffers {}
proc read_stage {label def} {
  global origin stage_buffers
  set found 0
  set names {}
  foreach {name master} [component_names [need $def]] {
    if {![info exists origin($name)]} {
      set origin($name) $label
    }
    if {[is_buffer_master $master] && ![is_spare_name $name]} {
      set stage_buffers($label,$name) 1
      incr found
    }
    lappend names $name
  }
  puts "census: $label has $found buffers and inverters"
  return $names
}

# A layout folder's stages in the flow's order, into the origin table. An ECO folder holds only its own stages: the
# release that its stamp records is read first, and only the cells that the ECO added take one of its stages.
set releases {}
proc read_layout {folder eco release} {
  global origin layouts releases
  set found [stage_defs $folder]
  if {"final" ni $found} {
    stop "$folder has no final.def"
  }
  if {"floorplan" in $found || $eco eq ""} {
    need_stages $folder $found
    foreach stage $found {
      set names [read_stage $stage $folder/$stage.def]
    }
    return [list $found $names]
  }

  # The ECO started from the release's final database, whose hash the ECO's stamp records.
  set stamp [need $folder/$eco.sum]
  set source [open $stamp]
  set records {}
  foreach line [split [read $source] \n] {
    if {[regexp {^([0-9a-f]{64})\s+(\S+)$} $line -> hash path] && [file tail $path] eq "final.odb"} {
      lappend records [file tail [file dirname $path]] $hash
    }
  }
  close $source
  if {$release eq ""} {
    if {[llength $records] != 2} {
      stop "$stamp records [expr {[llength $records] / 2}] final databases, not one"
    }
    set release $layouts/[lindex $records 0]
  }
  set release [file normalize $release]
  if {![dict exists $records [file tail $release]]} {
    stop "$stamp records no final.odb of [file tail $release]"
  }
  if {[lindex [exec sha256sum [need $release/final.odb]] 0] ne [dict get $records [file tail $release]]} {
    stop "$release/final.odb is not the database that [file tail $folder] started from, by $stamp"
  }
  set release_eco ""
  regexp {_(eco[0-9]+)$} [file tail $release] -> release_eco
  lassign [read_layout $release $release_eco ""] stages release_names
  lappend releases $release

  # Release cells keep the release's stage.
  array set in_release {}
  foreach name $release_names {
    set in_release($name) 1
  }
  foreach name [array names origin] {
    if {![info exists in_release($name)]} {
      unset origin($name)
    }
  }
  foreach stage $found {
    set names [read_stage $eco:$stage $folder/$stage.def]
    lappend stages $eco:$stage
  }
  return [list $stages $names]
}

set stages [lindex [read_layout $level_build $eco_name [setting CENSUS_RELEASE ""]] 0]

# Buffers that a stage removed: present in the stage before it and in none after
set removed {}
foreach earlier [lrange $stages 0 end-1] later [lrange $stages 1 end] {
  foreach key [array names stage_buffers $earlier,*] {
    set name [string range $key [string length $earlier,] end]
    if {![info exists stage_buffers($later,$name)]} {
      regsub {[0-9_]+$} $name "" prefix
      dict incr removed "$later $prefix"
    }
  }
}

# A tile counts as often as the top places it.
set copies 1
if {$design eq "pie_tile"} {
  set copies 0
  foreach {name master} [component_names [need $layouts/pie_top$grade_suffix/final.def]] {
    if {$master eq "pie_tile"} {
      incr copies
    }
  }
  if {!$copies} {
    stop "$layouts/pie_top$grade_suffix/final.def places no pie_tile"
  }
}

# final layout with timing at both corners
if {$is_top} {
  read_block_libraries {slow fast}
  read_lefs [list $bank_lef $tile_build/$tile_master.lef]
} else {
  read_libraries {} {slow fast}
  read_lefs
}
set ::clock_tree_built 1
set constraints [need $repository/constraints/$design${grade_suffix}_func.sdc]
foreach {command path} [list read_def [need $level_build/final.def] read_sdc $constraints \
    read_spef [need $level_build/final.spef]] {
  if {[catch {$command $path} message]} {
    stop "$command $path failed: $message"
  }
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Sign-off's power at TT, one row per instance of the same layout, in whole attowatts so that sums are exact. It is
# read before the long work, so that a bad table stops the census at once.
proc attowatts {watts} {
  expr {round($watts * 1e18)}
}

proc milliwatts {attowatts} {
  expr {$attowatts / 1e15}
}

set power_parts {internal switching leakage total}
array set power_of {}
if {$power_file ne ""} {
  array set layout_inst {}
  foreach inst [$block getInsts] {
    set layout_inst([string map {\\ ""} [$inst getName]]) $inst
  }
  if {[array size layout_inst] != [llength [$block getInsts]]} {
    stop "instance names of the layout collide once their escapes are dropped"
  }
  set source [open $power_file]
  set header [gets $source]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    stop "$power_file line 1 is not the header instance, cell, internal_w, switching_w, leakage_w, total_w"
  }
  set row 1
  while {[gets $source line] >= 0} {
    incr row
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      stop "$power_file line $row has [llength $fields] fields, not 6"
    }
    set values [lrange $fields 2 end]
    foreach value $values {
      if {![string is double -strict $value]} {
        stop "$power_file line $row has the value '$value', which is not a number"
      }
    }
    lassign $fields name cell internal switching leakage total
    if {![info exists layout_inst($name)]} {
      stop "$power_file line $row names $name, which the layout lacks"
    }
    set inst $layout_inst($name)
    if {[info exists power_of([$inst getName])]} {
      stop "$power_file line $row names $name a second time"
    }
    if {[[$inst getMaster] getName] ne $cell} {
      stop "$power_file line $row gives $name as $cell, and the layout as [[$inst getMaster] getName]"
    }
    # The timer sums the parts in single precision.
    if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-15} {
      stop "$power_file line $row: the parts of $name do not add up to its total"
    }
    set power_of([$inst getName]) [lmap value $values { attowatts $value }]
  }
  close $source
  if {[array size power_of] != [array size layout_inst]} {
    stop "$power_file holds [array size power_of] of the layout's [array size layout_inst] instances"
  }
  puts "census: power of [array size power_of] instances read from $power_file"
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / $units}]
set die_height [expr {[$die yMax] / $units}]

# Floorplan regions: at the top from the macros, in the tile by the distance from its pins on the east edge
if {$is_top} {
  set tile_boxes {}
  set bank_boxes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    if {$master eq $tile_master} {
      lappend tile_boxes $rect
    } elseif {$master eq $bank_master} {
      lappend bank_boxes $rect
    }
  }
  set column_west [tcl::mathfunc::max {*}[lmap box $tile_boxes { if {[lindex $box 0] < $die_width / 2} { lindex $box 2 } else continue }]]
  set column_east [tcl::mathfunc::min {*}[lmap box $tile_boxes { if {[lindex $box 0] > $die_width / 2} { lindex $box 0 } else continue }]]
  set banks_west [tcl::mathfunc::max {*}[lmap box $bank_boxes { if {[lindex $box 0] < $die_width / 2} { lindex $box 2 } else continue }]]
  set banks_east [tcl::mathfunc::min {*}[lmap box $bank_boxes { if {[lindex $box 0] > $die_width / 2} { lindex $box 0 } else continue }]]
  set banks_bottom [tcl::mathfunc::min {*}[lmap box $bank_boxes { lindex $box 1 }]]
  set banks_top [tcl::mathfunc::max {*}[lmap box $bank_boxes { lindex $box 3 }]]

  proc region {x y} {
    global column_west column_east banks_west banks_east banks_bottom banks_top
    if {$x < $column_west} {
      return "west tiles"
    }
    if {$x > $column_east} {
      return "east tiles"
    }
    if {$y > $banks_top} {
      return "center north"
    }
    if {$y < $banks_bottom} {
      return "center south"
    }
    if {$x < $banks_west} {
      return "west gap"
    }
    if {$x > $banks_east} {
      return "east gap"
    }
    return "between banks"
  }
} else {
  proc region {x y} {
    global die_width
    set from_pins [expr {$die_width - $x}]
    if {$from_pins < 10} {
      return "pins to 10 um"
    }
    if {$from_pins < 30} {
      return "10 to 30 um"
    }
    return "over 30 um"
  }
}

# Cell classes by master
array set cell_class {}
proc cell_class {master} {
  global cell_class
  set name [$master getName]
  if {![info exists cell_class($name)]} {
    if {[$master isBlock]} {
      set cell_class($name) block
    } elseif {[regexp {^ICG} $name]} {
      set cell_class($name) gate
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
      set cell_class($name) register
    } elseif {[regexp {^TIE} $name]} {
      set cell_class($name) tie
    } elseif {[is_buffer_master $name]} {
      set cell_class($name) buffer
    } else {
      set cell_class($name) logic
    }
  }
  return $cell_class($name)
}

# Labels of registers, ports and blocks
if {$is_top} {
  proc register_class {name} {
    set name [string map {\\ ""} $name]
    if {[is_spare_name $name]} {
      return spare
    }
    if {[regexp {^u_bank[0-9]+\.(data_q|address_q|write_q|valid_q)} $name]} {
      return bankreq
    }
    if {[regexp {^u_bank[0-9]+\.read_data} $name]} {
      return bankread
    }
    if {[regexp {^u_bank[0-9]+\.} $name]} {
      return bankctl
    }
    if {[regexp {^(u_\w*reset\w*\.|tile_rst_n)} $name]} {
      return reset
    }
    foreach module {coef_port packet sequencer} {
      if {[string match u_$module.* $name]} {
        return $module
      }
    }
    return top
  }

  proc port_label {name} {
    switch -regexp -- $name {
      {^scan_in} { return port:si }
      {^scan_out} { return port:so }
      {^scan_en$} { return port:se }
      {^(fab_)?rst_n$} { return port:rst }
      {^(fab_)?clk$} { return clk }
      {^coef_} { return port:coef }
      default { return port:stream }
    }
  }

  proc block_label {inst pin} {
    global tile_master
    if {[[$inst getMaster] getName] ne $tile_master} {
      switch -- $pin {
        clk { return clk }
        rd_out { return macro:out }
        default { return macro:in }
      }
    }
    switch -regexp -- $pin {
      {^bc_data} { return tile:bc }
      {^col_data} { return tile:col }
      {^(ctl_|col_)} { return tile:ctl }
      {^rst_n$} { return tile:rst }
      {^scan_en$} { return tile:se }
      {^scan_in} { return tile:si }
      {^scan_out} { return tile:so }
      {^res_data} { return tile:res }
      {^clk$} { return clk }
      default { return tile:tie }
    }
  }
} else {
  # The tile's input registers sit at its pins: the broadcast and column words and the control beside them.
  proc register_class {name} {
    set name [string map {\\ ""} $name]
    switch -regexp -- $name {
      {^spare_g[0-9]+_} { return spare }
      {^rst_n_q} { return reset }
      {^bc_data_q} { return bc_in }
      {^col_data_q} { return col_in }
      {^(ctl_\w+|col_\w+|tile_index|current_buffer)_q} { return ctl_in }
      {^g_element\[[0-9]+\]\.u_element\.result\[} { return result }
      default { return element }
    }
  }

  proc port_label {name} {
    switch -regexp -- $name {
      {^scan_in} { return port:si }
      {^scan_out} { return port:so }
      {^scan_en$} { return port:se }
      {^rst_n$} { return port:rst }
      {^clk$} { return clk }
      {^bc_data} { return port:bc }
      {^col_data} { return port:col }
      {^res_data} { return port:res }
      default { return port:ctl }
    }
  }
}

proc lookup {table key default} {
  expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}

proc pin_name {term} {
  [$term getMTerm] getName
}

# Labels of the registers, blocks and ports that a net reaches forward through logic and buffers
array set sinks_of {}
proc sink_labels {net} {
  global sinks_of
  set key [$net getName]
  if {[info exists sinks_of($key)]} {
    return $sinks_of($key)
  }
  set sinks_of($key) {}
  set labels {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin [pin_name $term]
    switch -- [cell_class [$inst getMaster]] {
      block {
        lappend labels [block_label $inst $pin]
      }
      register {
        lappend labels [lookup {SI si SE se CLK clk} $pin ff:[register_class [$inst getName]]]
      }
      gate {
        lappend labels [lookup {SE se CLK clk} $pin gate:[register_class [$inst getName]]]
      }
      tie {
      }
      default {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend labels {*}[sink_labels [$output getNet]]
          }
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend labels [port_label [$port getName]]
    }
  }
  set sinks_of($key) [lsort -unique $labels]
}

# Labels of the registers, blocks and ports that a net comes from, backward through logic and buffers
array set sources_of {}
proc source_labels {net} {
  global sources_of
  set key [$net getName]
  if {[info exists sources_of($key)]} {
    return $sources_of($key)
  }
  set sources_of($key) {}
  set labels {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    switch -- [cell_class [$inst getMaster]] {
      block {
        lappend labels [block_label $inst [pin_name $term]]
      }
      register {
        lappend labels ff:[register_class [$inst getName]]
      }
      gate {
        lappend labels clk
      }
      tie {
        lappend labels tie
      }
      default {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend labels {*}[source_labels [$input getNet]]
          }
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend labels [port_label [$port getName]]
    }
  }
  set sources_of($key) [lsort -unique $labels]
}

proc subset {labels allowed} {
  if {![llength $labels]} {
    return 0
  }
  foreach label $labels {
    if {$label ni $allowed} {
      return 0
    }
  }
  return 1
}

if {$is_top} {
  # Net groups, first match wins. The bank read data feeds the broadcast, column and drain multiplexers at once,
  # so a buffer there counts for the first of them that it reaches.
  set groups {broadcast column results bank_inputs coefficient control scan scan_en resets clock other}
  array set group_title {
    broadcast "broadcast to tiles" column "column route" results "results" bank_inputs "bank inputs"
    coefficient "drain and coef port" control "control to tiles" scan "scan chains" scan_en "scan_en"
    resets "resets" clock "clock tree" other "other"
  }
  proc net_group {sources sinks} {
    if {[subset $sinks {clk}] || [subset $sources {clk port:clk}]} {
      return clock
    }
    if {"port:se" in $sources} {
      return scan_en
    }
    if {[subset $sinks {si port:so tile:si}]} {
      return scan
    }
    if {"tile:rst" in $sinks || [subset $sources {ff:reset port:rst}]} {
      return resets
    }
    if {"tile:bc" in $sinks} {
      return broadcast
    }
    if {"tile:col" in $sinks} {
      return column
    }
    if {"tile:res" in $sources} {
      return results
    }
    if {"tile:ctl" in $sinks} {
      return control
    }
    if {"ff:bankreq" in $sinks || "macro:in" in $sinks || "gate:bankctl" in $sinks} {
      return bank_inputs
    }
    if {"ff:coef_port" in $sinks || "ff:coef_port" in $sources || "port:coef" in $sinks || "port:coef" in $sources} {
      return coefficient
    }
    return other
  }
} else {
  # Net groups, first match wins. The input groups hold the path from the pins to the input registers and the
  # registers' fanout into the elements, so a net that mixes the column word with control counts as column.
  set groups {broadcast column control element results scan scan_en resets clock other}
  array set group_title {
    broadcast "broadcast inputs" column "column inputs" control "control inputs" element "element datapath"
    results "results" scan "scan chains" scan_en "scan_en" resets "resets" clock "clock tree" other "other"
  }
  proc net_group {sources sinks} {
    if {[subset $sinks {clk}] || [subset $sources {clk port:clk}]} {
      return clock
    }
    if {"port:se" in $sources} {
      return scan_en
    }
    if {[subset $sinks {si port:so}]} {
      return scan
    }
    if {[subset $sources {ff:reset port:rst}]} {
      return resets
    }
    foreach {group port register} {broadcast port:bc ff:bc_in column port:col ff:col_in control port:ctl ff:ctl_in} {
      if {$port in $sources || $register in $sources} {
        return $group
      }
    }
    if {"port:res" in $sinks} {
      return results
    }
    if {[llength [lsearch -all -regexp [concat $sources $sinks] {^(ff|gate):}]]} {
      return element
    }
    return other
  }
}

# Repair by stage, for the first table. Cells that an ECO added carry the ECO's label in their stage.
proc repair_kind {name stage} {
  if {[string match *:* $stage]} {
    return [lindex [split $stage :] 0]
  }
  if {[regexp {^(clkbuf|(top|tile)_clock_delay)} $name] || [string match *_clock_buffer $name]} {
    return clock
  }
  if {[string match hold* $name]} {
    return hold_$stage
  }
  if {[regexp {^(input|output)[0-9]} $name]} {
    return port
  }
  return repair_$stage
}
set kinds {port repair_place repair_cts repair_grt hold_cts hold_grt clock}

# Cause of each buffer by the stage that added it and the name that the tool gave it: the rule, the cause and
# whether the cause is read off the stage script and log or inferred. At placement the timing-driven global
# placement keeps its rebuffering (repair_design itself names its buffers load_slew and max_length). It buffers
# for timing, so it counts as setup, except on nets without setup paths, which the buffer loop below moves to
# slew/cap.
set causes {slew_cap setup hold grt_repair clock port eco}
array set cause_title {
  slew_cap slew/cap setup setup hold hold grt_repair grt_repair clock clock port port eco ECO
}
proc buffer_cause {name stage} {
  if {[string match *:* $stage]} {
    return {eco* eco read "in the ECO's layout and not in the release's final one"}
  }
  if {[string match *_clock_buffer $name]} {
    return {*_clock_buffer clock read "the top's bank clock buffers (cts.tcl)"}
  }
  if {[regexp {^early_clock_[0-9]+_buffer$} $name]} {
    return {early_clock_* clock read "the top's early taps of the coefficient port's input registers (cts.tcl)"}
  }
  if {[regexp {^(top|tile)_clock_delay} $name]} {
    return {*_clock_delay* clock read "the top's delay cells that meet the tiles' insertion delay (cts.tcl)"}
  }
  if {[regexp {^clk(buf|load|inv)} $name]} {
    return {clk* clock read "clock_tree_synthesis"}
  }
  if {$stage eq "place" && [regexp {^(input|output)[0-9]+$} $name]} {
    return {input*/output* port read "buffer_ports"}
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return {hold* hold read "repair_timing -hold"}
  }
  if {[regexp {^(load_slew|max_cap|fanout|wire|max_length)[0-9]+$} $name -> prefix]} {
    if {$stage eq "grt"} {
      return [list $prefix* grt_repair read "repair_design on the global route's wires (grt.tcl)"]
    }
    if {$prefix eq "max_length"} {
      return {max_length* slew_cap inferred "repair_design's long-wire repeaters, counted with slew and capacitance"}
    }
    return [list $prefix* slew_cap read "repair_design"]
  }
  if {[regexp {^(rebuffer|split|clone|remap)[0-9]+$} $name -> prefix]} {
    if {$stage eq "place"} {
      return [list $prefix* setup inferred "the timing-driven global placement's rebuffering, kept in the layout"]
    }
    return [list $prefix* setup read "repair_timing -setup"]
  }
  stop "no cause for $name, which $stage added"
}

# Routed length of every net, by layer, in um
proc wire_lengths {net} {
  global units
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  array set lengths {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set dx [$box getDX]
      set dy [$box getDY]
      set layer [[$box getTechLayer] getName]
      set lengths($layer) [expr {([info exists lengths($layer)] ? $lengths($layer) : 0.0) + (max($dx, $dy) - min($dx, $dy)) / $units}]
    }
  }
  return [array get lengths]
}

proc total_length {lengths} {
  set total 0.0
  foreach {layer length} $lengths {
    set total [expr {$total + $length}]
  }
  return $total
}

# A port's handle names its type.
proc is_port {term} {
  string match *dbBTerm $term
}

proc term_xy {term} {
  global units
  if {[is_port $term]} {
    lassign [$term getFirstPinLocation] found x y
  } else {
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  list [expr {$x / $units}] [expr {$y / $units}]
}

proc net_terms {net} {
  concat [$net getITerms] [$net getBTerms]
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach term [net_terms $net] {
    if {![is_port $term] && [$term getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [term_xy $term] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  return "NULL"
}

proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# A net without setup paths, such as scan_en under case analysis, is buffered for its slew and load alone.
proc has_setup_path {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set slack [get_property [get_pins "[[$term getInst] getName]/[pin_name $term]"] slack_max]
      return [expr {[string is double -strict $slack] && $slack < 1e20}]
    }
  }
  return 0
}

# Every buffer and inverter of the final layout that was not in the floorplan's netlist
set synthesis_buffers 0
set buffers {}
array set buffer_group {}
array set buffer_cause_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[cell_class $master] ne "buffer" || [is_spare_name $name]} {
    continue
  }
  if {![info exists origin($name)]} {
    stop "$name is in the final layout but in no stage's DEF"
  }
  if {$origin($name) eq "floorplan"} {
    incr synthesis_buffers
    continue
  }
  set input_net "NULL"
  set output_net "NULL"
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input_net [$term getNet]
    } elseif {[$term isOutputSignal]} {
      set output_net [$term getNet]
    }
  }
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    stop "$name has an unconnected input or output"
  }
  set kind [repair_kind $name $origin($name)]
  lassign [buffer_cause $name $origin($name)] rule cause basis note
  if {$cause eq "setup" && $origin($name) eq "place" && ![has_setup_path $output_net]} {
    lassign {slew_cap inferred "the timing-driven global placement's rebuffering of nets without setup paths"} \
      cause basis note
  }
  set sources [source_labels $input_net]
  set sinks [sink_labels $output_net]
  if {$kind eq "clock" || [$output_net getSigType] eq "CLOCK"} {
    set group clock
  } else {
    set group [net_group $sources $sinks]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set buffer_group($name) $group
  set buffer_cause_of($name) $cause
  lappend buffers [dict create name $name inst $inst master [$master getName] stage $origin($name) kind $kind \
    group $group x $x y $y area $cell_area region [region $x $y] input $input_net output $output_net \
    sources $sources sinks $sinks cause $cause rule $rule basis $basis note $note]
}
puts "census: [llength $buffers] buffers and inverters added by the flow, $synthesis_buffers from synthesis"

# Spare cells by kind. A spare is in use once a pin, the flop's clock aside, leaves its group's tie net.
array set spare_master {}
foreach {kind master} $spare_kinds {
  set spare_master($kind) $master
}
set spares {}
array set spare_groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_spare_name $name]} {
    continue
  }
  if {![regexp {^(spare_g([0-9]+)_)(\w+)$} $name -> prefix group kind] || ![info exists spare_master($kind)]} {
    stop "$name is named as a spare, and of no spare kind"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $spare_master($kind)} {
    stop "the spare $name is a $master, not the $kind spare's $spare_master($kind)"
  }
  set used 0
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
    if {[$term isOutputSignal] && $net ne "" && $net ne "${prefix}tie_lo"} {
      set used 1
    }
    if {[$term isInputSignal] && $net ne "${prefix}tie_lo" && !($kind eq "flop" && [pin_name $term] eq "CLK")} {
      set used 1
    }
  }
  set spare_groups($group) 1
  set master_object [$inst getMaster]
  lappend spares [dict create name $name kind $kind master $master used $used \
    area [expr {[$master_object getWidth] * [$master_object getHeight] / $units / $units}]]
}

# The placement's record gives the count.
set spare_record $level_build/spares.txt
if {[file exists $spare_record]} {
  set source [open [need $spare_record]]
  set text [read $source]
  close $source
  if {![regexp -line {^cells ([0-9]+)$} $text -> placed_spares]} {
    stop "$spare_record gives no spare count"
  }
  if {[llength $spares] != $placed_spares} {
    stop "[llength $spares] spare cells in the layout, not the $placed_spares of $spare_record"
  }
} elseif {[llength $spares]} {
  stop "[llength $spares] spare cells in the layout, and no placement record $spare_record"
}
set used_spares [lmap spare $spares { if {[dict get $spare used]} { dict get $spare name } else continue }]
puts "census: [llength $spares] spare cells in [array size spare_groups] groups, [llength $used_spares] in use"
foreach buffer $buffers {
  if {[dict get $buffer kind] ni $kinds} {
    lappend kinds [dict get $buffer kind]
  }
}

# Nets of each group: those a group's buffer drives, and the net into the first buffer of a chain
array set net_group_of {}
array set net_lengths {}
foreach buffer $buffers {
  set net_group_of([[dict get $buffer output] getName]) [dict get $buffer group]
}
foreach buffer $buffers {
  set net [dict get $buffer input]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_port $driver] || ![info exists buffer_group([[$driver getInst] getName])]} {
    if {![info exists net_group_of([$net getName])]} {
      set net_group_of([$net getName]) [dict get $buffer group]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_lengths([$net getName]) [wire_lengths $net]
}

# counts, area and length by group and repair
array set count {}
array set area {}
array set places {}
array set spacing {}
foreach buffer $buffers {
  set group [dict get $buffer group]
  set kind [dict get $buffer kind]
  incr count($group,$kind)
  incr count($group,all)
  set area($group) [expr {([info exists area($group)] ? $area($group) : 0) + [dict get $buffer area]}]
  dict incr places($group) [dict get $buffer region]
  if {[string match repair_* $kind]} {
    set driver [net_driver [dict get $buffer input]]
    if {$driver ne "NULL"} {
      lassign [term_xy $driver] from_x from_y
      lappend spacing($group) [expr {abs([dict get $buffer x] - $from_x) + abs([dict get $buffer y] - $from_y)}]
    }
  }
}
set layers {M2 M3 M4 M5 M6 M7}
array set length {}
array set long_length {}
array set net_count {}
foreach {net group} [array get net_group_of] {
  incr net_count($group)
  set lengths $net_lengths($net)
  set total [total_length $lengths]
  foreach layer [concat all $layers] {
    set part [expr {$layer eq "all" ? $total : ([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0)}]
    set length($group,$layer) [expr {([info exists length($group,$layer)] ? $length($group,$layer) : 0.0) + $part}]
    if {$total >= 30} {
      set long_length($group,$layer) [expr {([info exists long_length($group,$layer)] ? $long_length($group,$layer) : 0.0) + $part}]
    }
  }
}

# Buffer trees: from a net that no flow buffer drives, through every buffer below it, to the first other loads
proc tree_below {net} {
  global buffer_group net_lengths
  set result [dict create buffers 0 nets [list $net] length [total_length $net_lengths([$net getName])] leaves {} depth 0]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[cell_class [$inst getMaster]] eq "buffer" && ![is_spare_name [$inst getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set below [tree_below [$output getNet]]
        dict incr result buffers [expr {[dict get $below buffers] + [info exists buffer_group([$inst getName])]}]
        dict lappend result nets {*}[dict get $below nets]
        dict set result length [expr {[dict get $result length] + [dict get $below length]}]
        dict lappend result leaves {*}[dict get $below leaves]
        dict set result depth [expr {max([dict get $result depth], [dict get $below depth] + 1)}]
        continue
      }
    }
    dict lappend result leaves $term
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      dict lappend result leaves $port
    }
  }
  return $result
}

proc driver_class {driver} {
  if {$driver eq "NULL"} {
    return none
  }
  if {[is_port $driver]} {
    return [port_label [$driver getName]]
  }
  set inst [$driver getInst]
  switch -- [cell_class [$inst getMaster]] {
    block { return [block_label $inst [pin_name $driver]] }
    register { return ff:[register_class [$inst getName]] }
    default { return [cell_class [$inst getMaster]] }
  }
}

set trees {}
foreach {net group} [array get net_group_of] {
  set net [$block findNet $net]
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![is_port $driver] && [cell_class [[$driver getInst] getMaster]] eq "buffer"} {
    continue
  }
  set tree [tree_below $net]
  if {![dict get $tree buffers]} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [concat [list $driver] [dict get $tree leaves]] {
    if {$term eq "NULL"} {
      continue
    }
    lassign [term_xy $term] x y
    lappend xs $x
    lappend ys $y
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set driver_name [expr {$driver eq "NULL" ? "-" : ([is_port $driver] ? [$driver getName] : "[[$driver getInst] getName]/[pin_name $driver]")}]
  lappend trees [list $group [$net getName] $driver_name [dict get $tree buffers] [llength [dict get $tree leaves]] \
    [dict get $tree depth] [dict get $tree length] $hpwl [driver_class $driver]]
}

# Detours: two-pin nets of the groups whose route is much longer than the distance between their pins
set detours {}
foreach {net group} [array get net_group_of] {
  set db_net [$block findNet $net]
  if {[llength [net_terms $db_net]] != 2} {
    continue
  }
  set routed [total_length $net_lengths($net)]
  set hpwl [net_hpwl $db_net]
  if {$routed > 20 && $routed > 1.5 * $hpwl + 5} {
    lappend detours [list $group $net $routed $hpwl]
  }
}

# buffer table
set table [open $details/buffers.csv w]
puts $table "name,master,stage,kind,group,x,y,region,area,input_net,output_net,output_length,sources,sinks,cause"
foreach buffer [lsort -index 1 $buffers] {
  puts $table [join [list [dict get $buffer name] [dict get $buffer master] [dict get $buffer stage] [dict get $buffer kind] \
    [dict get $buffer group] [format %.2f [dict get $buffer x]] [format %.2f [dict get $buffer y]] [dict get $buffer region] \
    [format %.4f [dict get $buffer area]] [[dict get $buffer input] getName] [[dict get $buffer output] getName] \
    [format %.1f [total_length $net_lengths([[dict get $buffer output] getName])]] \
    [join [dict get $buffer sources] " "] [join [dict get $buffer sinks] " "] [dict get $buffer cause]] ,]
}
close $table

set table [open $details/nets.csv w]
puts $table "net,group,pins,hpwl,length,[join $layers ,]"
foreach net [lsort [array names net_group_of]] {
  set lengths $net_lengths($net)
  set db_net [$block findNet $net]
  set row [list $net $net_group_of($net) [llength [net_terms $db_net]] [format %.1f [net_hpwl $db_net]] \
    [format %.1f [total_length $lengths]]]
  foreach layer $layers {
    lappend row [format %.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
  }
  puts $table [join $row ,]
}
close $table

set table [open $details/trees.csv w]
puts $table "group,root_net,driver,driver_class,buffers,leaves,depth,length,hpwl"
foreach tree [lsort -real -decreasing -index 6 $trees] {
  lassign $tree group net driver count_buffers leaves depth total hpwl class
  puts $table [join [list $group $net $driver $class $count_buffers $leaves $depth [format %.1f $total] [format %.1f $hpwl]] ,]
}
close $table

# Timing: the hold paths that hold buffers serve, at the fast corner
package require json
set tile_latency {}
if {$is_top} {
  foreach corner {slow fast} {
    set tile_latency [dict merge $tile_latency [read [open [need $tile_build/pie_tile_$corner.latency]]]]
  }
}

proc endpoint_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[cell_class [$inst getMaster]] eq "buffer" && ![is_spare_name [$inst getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[endpoint_pins [$output getNet]]
        continue
      }
    }
    lappend pins $term
  }
  return $pins
}

proc sta_pin {term} {
  get_pins -quiet "[[$term getInst] getName]/[pin_name $term]"
}

# Input and output delays have no clock path here; they count from the ideal edge.
proc last_arrival {points} {
  if {![llength $points]} {
    return 0.0
  }
  expr {[dict get [lindex $points end] arrival] * 1e12}
}

# worst path to a pin at a corner, as a dict, from the timer's JSON report
proc worst_path {pin side corner} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -to $pin -format json]
  set report [json::json2dict $text]
  if {![dict exists $report checks] || ![llength [dict get $report checks]]} {
    return {}
  }
  lindex [dict get $report checks] 0
}

proc point_instance {point} {
  lindex [split [dict get $point pin] /] 0
}

# The clock net at a register and the clock gate above it, if any
proc clock_source {inst} {
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    set term [$inst findITerm clk]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return {- -}
  }
  set leaf [[$term getNet] getName]
  set net [$term getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver]} {
      return [list $leaf -]
    }
    set cell [$driver getInst]
    if {[cell_class [$cell getMaster]] eq "gate"} {
      return [list $leaf [$cell getName]]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list $leaf -]
    }
    set net [$input getNet]
  }
}

proc register_of {pin_name} {
  set cells [get_cells -quiet [join [lrange [split $pin_name /] 0 end-1] /]]
  if {![llength $cells]} {
    return "NULL"
  }
  sta::sta_to_db_inst $cells
}

array set hold_endpoint_group {}
array set hold_protects {}
foreach buffer $buffers {
  if {![string match hold_* [dict get $buffer kind]]} {
    continue
  }
  set protects none
  foreach term [endpoint_pins [dict get $buffer output]] {
    set pin [sta_pin $term]
    if {![llength $pin]} {
      stop "no timing pin for [[$term getInst] getName]/[pin_name $term]"
    }
    set hold_endpoint_group([get_full_name $pin]) [dict get $buffer group]
    set inst [$term getInst]
    switch -- [cell_class [$inst getMaster]] {
      block { set protects [block_label $inst [pin_name $term]] }
      register { set protects "[register_class [$inst getName]]/[pin_name $term]" }
      default { set protects [cell_class [$inst getMaster]] }
    }
  }
  dict incr hold_protects([dict get $buffer group]) $protects
}
puts "census: [array size hold_endpoint_group] endpoints behind hold buffers"

set hold_rows {}
foreach endpoint [lsort [array names hold_endpoint_group]] {
  set path [worst_path [get_pins $endpoint] min fast]
  if {![llength $path]} {
    continue
  }
  set launch [last_arrival [lookup $path source_clock_path {}]]
  set capture [last_arrival [lookup $path target_clock_path {}]]
  set start [dict get $path startpoint]
  set points [dict get $path source_path]
  set start_arrival [expr {[dict get [lindex $points 0] arrival] * 1e12}]
  set hold_delay 0.0
  set hold_count 0
  set previous ""
  foreach point $points {
    set inst [point_instance $point]
    if {[string match hold* $inst] && $previous ne "" && [point_instance $previous] eq $inst} {
      set hold_delay [expr {$hold_delay + ([dict get $point arrival] - [dict get $previous arrival]) * 1e12}]
      incr hold_count
    }
    set previous $point
  }
  # The tiles' registers are clocked their insertion delay after the tile's clock pin.
  set launch_register $launch
  set capture_register $capture
  if {[regexp {^u_tile[0-9]+/} $start]} {
    set launch_register [expr {$launch + [dict get $tile_latency fast]}]
  }
  if {[regexp {^u_tile[0-9]+/} $endpoint]} {
    set capture_register [expr {$capture + [dict get $tile_latency fast]}]
  }
  set slack [expr {[dict get $path slack] * 1e12}]
  set margin [expr {[dict get $path margin] * 1e12}]
  set crpr [expr {[dict get $path crpr] * 1e12}]
  # Ports launch at their input delay, which the constraints tie to a register's clock.
  if {[string first / $start] < 0} {
    set launch_register $start_arrival
  }
  set skew [expr {$capture_register + $crpr - $launch_register}]
  set unbuffered [expr {$slack - $hold_delay}]
  set start_register [register_of $start]
  set end_register [register_of $endpoint]
  lassign [expr {$start_register eq "NULL" ? {- -} : [clock_source $start_register]}] start_leaf start_gate
  lassign [expr {$end_register eq "NULL" ? {- -} : [clock_source $end_register]}] end_leaf end_gate
  lappend hold_rows [list $hold_endpoint_group($endpoint) $endpoint $start $launch_register $capture_register \
    $skew $margin $crpr $slack $hold_count $hold_delay $unbuffered [expr {$unbuffered + $skew}] \
    $start_leaf $end_leaf $start_gate $end_gate]
}
set table [open $details/hold_paths.csv w]
puts $table "group,endpoint,startpoint,launch_clock,capture_clock,skew_after_crpr,hold_time,crpr,slack,hold_buffers,hold_buffer_delay,slack_unbuffered,slack_unbuffered_at_zero_skew,launch_leaf,capture_leaf,launch_gate,capture_gate"
foreach row $hold_rows {
  puts $table [join [lmap value $row { expr {[string is double -strict $value] ? [format %.1f $value] : "\"$value\""} }] ,]
}
close $table

# Clock arrival of the registers by class at the fast corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((?:fab_)?clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}
array set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [get_full_name [$pin instance]]
  set master [get_property [$pin instance] ref_name]
  if {$master eq $tile_master} {
    set class tile_registers
    set offset [dict get $tile_latency fast]
  } elseif {$master eq $bank_master} {
    set class bank_macros
    set offset 0
  } else {
    set class [register_class $cell]
    set offset 0
  }
  set arrival [clock_arrival $pin fast]
  if {$arrival ne ""} {
    lappend arrivals($class) [expr {$arrival + $offset}]
  }
}

# Every scan connection between two registers: does the capturing register share the launching one's clock leaf,
# and did hold repair put a buffer between them?
array set stitch {}
foreach inst [$block getInsts] {
  if {[cell_class [$inst getMaster]] ne "register"} {
    continue
  }
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$input getNet]
  set buffered 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_port $driver]} {
      break
    }
    set cell [$driver getInst]
    if {[cell_class [$cell getMaster]] ne "buffer"} {
      break
    }
    if {[string match hold* [$cell getName]]} {
      set buffered 1
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$driver eq "NULL" || [is_port $driver] || [cell_class [[$driver getInst] getMaster]] ne "register"} {
    continue
  }
  lassign [clock_source $inst] end_leaf end_gate
  lassign [clock_source [$driver getInst]] start_leaf start_gate
  set key [expr {$start_leaf eq $end_leaf ? "same leaf" : ($start_gate eq $end_gate ? "other leaf, same gate or none" : "other clock gate")}]
  lappend stitch($key) $buffered
}

# Slews at the outputs of each group's buffers, worst over the corners
array set slews {}
foreach buffer $buffers {
  set pin [get_pins -quiet [dict get $buffer name]/Y]
  if {[llength $pin]} {
    lappend slews([dict get $buffer group]) [get_property $pin slew_max]
  }
}

# Worst setup slack at the slow corner over the endpoints that each group's repair buffers lead to
array set group_endpoints {}
foreach buffer $buffers {
  if {![string match repair_* [dict get $buffer kind]] || [dict get $buffer group] eq "clock"} {
    continue
  }
  foreach term [endpoint_pins [dict get $buffer output]] {
    set group_endpoints([dict get $buffer group],[[$term getInst] getName]/[pin_name $term]) $term
  }
}
array set worst_setup {}
array set worst_setup_pin {}
foreach key [array names group_endpoints] {
  set group [lindex [split $key ,] 0]
  set pin [sta_pin $group_endpoints($key)]
  if {![llength $pin]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    continue
  }
  if {![info exists worst_setup($group)] || $slack < $worst_setup($group)} {
    set worst_setup($group) $slack
    set worst_setup_pin($group) [get_full_name $pin]
  }
}
set paths_report $details/group_paths.rpt
close [open $paths_report w]
foreach group $groups {
  if {[info exists worst_setup_pin($group)]} {
    set pin [get_pins $worst_setup_pin($group)]
    with_output_to_variable text [list report_checks -path_delay max -scenes slow -to $pin -format full_clock_expanded \
      -fields {fanout capacitance slew} -digits 1]
    set report [open $paths_report a]
    puts $report "==== $group_title($group): worst setup path into its repair buffers' endpoints, slow corner\n$text"
    close $report
  }
}

proc table_value {table key {default 0}} {
  upvar #0 $table values
  expr {[info exists values($key)] ? $values($key) : $default}
}

# Causes by group and by stage, and the rule that gave each
array set cause_count {}
array set cause_area {}
array set stage_count {}
array set stage_area {}
array set rules {}
foreach buffer $buffers {
  lassign [lmap field {group stage cause rule basis note area} { dict get $buffer $field }] \
    group stage cause rule basis note cell_area
  incr cause_count($group,$cause)
  set cause_area($group,$cause) [expr {[table_value cause_area $group,$cause 0.0] + $cell_area}]
  incr stage_count($stage,$cause)
  set stage_area($stage,$cause) [expr {[table_value stage_area $stage,$cause 0.0] + $cell_area}]
  set key [list $stage $rule $cause]
  if {![info exists rules($key)]} {
    set rules($key) [list 0 $basis $note]
  }
  lset rules($key) 0 [expr {[lindex $rules($key) 0] + 1}]
}
foreach {name table} {groups cause_count stages stage_count} {
  set sum 0
  foreach {key value} [array get $table] {
    incr sum $value
  }
  if {$sum != [llength $buffers]} {
    stop "the $name by cause count $sum buffers, not [llength $buffers]"
  }
}

# Power by group. Each row's switching is that of the nets its cell drives, so the clock buffers and gates carry
# the clock nets.
set power_groups {clock_buffers clock_gates registers logic buffers hold spares banks tiles physical}
array set power_title {
  clock_buffers "clock buffers" clock_gates "clock gates" registers "registers" logic "combinational logic"
  buffers "flow buffers" hold "hold buffers" spares "spare cells" banks "macros: banks" tiles "macros: tiles"
  physical "fillers and taps"
}
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc power_group {inst} {
  global buffer_group buffer_cause_of bank_master tile_master
  set master [$inst getMaster]
  set name [$inst getName]
  if {[is_spare_name $name]} {
    return spares
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    return physical
  }
  switch -- [cell_class $master] {
    block {
      if {[$master getName] eq $bank_master} {
        return banks
      }
      if {[$master getName] eq $tile_master} {
        return tiles
      }
      stop "no power group for the block $name ([$master getName])"
    }
    gate {
      return clock_gates
    }
    register {
      return registers
    }
    buffer {
      if {[info exists buffer_group($name)]} {
        if {$buffer_group($name) eq "clock"} {
          return clock_buffers
        }
        return [expr {$buffer_cause_of($name) eq "hold" ? "hold" : "buffers"}]
      }
      set net [output_net $inst]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return clock_buffers
      }
      return logic
    }
  }
  return logic
}

array set power_sum {}
array set power_cells {}
array set power_area {}
array set buffer_power {}
set power_total {internal 0 switching 0 leakage 0 total 0}
if {$power_file ne ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [power_group $inst]
    incr power_cells($group)
    set master [$inst getMaster]
    set power_area($group) [expr {[table_value power_area $group 0.0] + \
      [$master getWidth] * [$master getHeight] / $units / $units}]
    foreach part $power_parts amount $power_of($name) {
      set power_sum($group,$part) [expr {[table_value power_sum $group,$part] + $amount}]
      dict incr power_total $part $amount
    }
    if {[info exists buffer_group($name)]} {
      set buffer_power($name) [lindex $power_of($name) end]
    }
  }
  foreach part $power_parts {
    set sum 0
    set file_sum 0
    foreach group $power_groups {
      incr sum [table_value power_sum $group,$part]
    }
    foreach {name amounts} [array get power_of] {
      incr file_sum [lindex $amounts [lsearch $power_parts $part]]
    }
    if {$sum != $file_sum || $sum != [dict get $power_total $part]} {
      stop "the power groups' $part sums to [milliwatts $sum] mW and the file's to [milliwatts $file_sum] mW"
    }
  }
}

# Power of the flow's buffers by group and cause and by stage and cause
array set cause_power {}
array set stage_power {}
foreach buffer $buffers {
  lassign [lmap field {name group stage cause} { dict get $buffer $field }] name group stage cause
  set amount [table_value buffer_power $name]
  set cause_power($group,$cause) [expr {[table_value cause_power $group,$cause] + $amount}]
  set stage_power($stage,$cause) [expr {[table_value stage_power $stage,$cause] + $amount}]
}

proc power_text {attowatts {digits 4}} {
  global power_file
  if {$power_file eq ""} {
    return -
  }
  format %.${digits}f [milliwatts $attowatts]
}

# report
set report [open $out/census_$census_level.rpt w]
puts $report "Buffer census of $census_level from $level_build (final.def, final.spef; stage DEFs for the origin)"
if {[llength $releases]} {
  puts $report "Cells of the release take their stage from [join $releases ", then "]; the ECO's own cells, from\
    $level_build"
}
puts $report "Layouts written [clock format [file mtime $level_build/final.def] -format {%Y-%m-%d %H:%M} -gmt 1] UTC\n"
set placed 0
foreach inst [$block getInsts] {
  if {[cell_class [$inst getMaster]] ne "block" && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr placed
  }
}
puts $report [format "Flow-added buffers and inverters: %d of %d placed cells; from synthesis: %d; spare cells, in\
  neither: %d" [llength $buffers] $placed $synthesis_buffers [llength $spares]]
puts $report "Removed by a later stage (stage prefix count):"
foreach key [lsort [dict keys $removed]] {
  puts $report "  $key [dict get $removed $key]"
}
puts $report ""

# spare cells by kind
array set spare_count {}
array set spare_area {}
array set spare_power {}
foreach spare $spares {
  set key [dict get $spare kind],[expr {[dict get $spare used] ? "used" : "free"}]
  incr spare_count($key)
  set spare_area($key) [expr {[table_value spare_area $key 0.0] + [dict get $spare area]}]
  if {$power_file ne ""} {
    set spare_power($key) [expr {[table_value spare_power $key] + [lindex $power_of([dict get $spare name]) end]}]
  }
}
puts $report [format "Spare cells: %d in %d groups, %d in use%s" [llength $spares] [array size spare_groups] \
  [llength $used_spares] [expr {[llength $used_spares] ? " ([join [lsort $used_spares] {, }])" : ""}]]
set spare_header [format "%-8s %-20s %6s %6s %9s %9s" kind master cells used area_um2 power_mW]
puts $report $spare_header
puts $report [string repeat - [string length $spare_header]]
foreach {kind master} $spare_kinds {
  set cells [expr {[table_value spare_count $kind,free] + [table_value spare_count $kind,used]}]
  if {!$cells} {
    continue
  }
  puts $report [format "%-8s %-20s %6d %6d %9.1f %9s" $kind $master $cells [table_value spare_count $kind,used] \
    [expr {[table_value spare_area $kind,free 0.0] + [table_value spare_area $kind,used 0.0]}] \
    [power_text [expr {[table_value spare_power $kind,free] + [table_value spare_power $kind,used]}]]]
}
set spare_all_area [tcl::mathop::+ 0.0 {*}[lmap {key value} [array get spare_area] { set value }]]
set spare_all_power [tcl::mathop::+ 0 {*}[lmap {key value} [array get spare_power] { set value }]]
puts $report [format "%-8s %-20s %6d %6d %9.1f %9s" total "" [llength $spares] [llength $used_spares] $spare_all_area \
  [power_text $spare_all_power]]
if {$copies > 1} {
  puts $report [format "x%d at the top: %d spare cells, %.1f um2" $copies [expr {$copies * [llength $spares]}] \
    [expr {$copies * $spare_all_area}]]
}
puts $report "Spares are counted in none of the tables of flow-added or hold buffers below. A spare is in use once a pin"
puts $report "other than the flop's clock leaves its group's tie net.\n"

set header [format "%-20s" group]
foreach kind $kinds {
  append header [format " %6s" [regsub {^repair_} $kind ""]]
}
append header [format " %7s %8s %6s %9s %9s" total "area_um2" nets "wire_um" "M6+M7_%"]
puts $report $header
puts $report [string repeat - [string length $header]]
set totals {}
foreach group $groups {
  if {![info exists count($group,all)]} {
    continue
  }
  set row [format "%-20s" $group_title($group)]
  foreach kind $kinds {
    set value [expr {[info exists count($group,$kind)] ? $count($group,$kind) : 0}]
    dict incr totals $kind $value
    append row [format " %6d" $value]
  }
  set wire [expr {[info exists length($group,all)] ? $length($group,all) : 0.0}]
  set upper [expr {([info exists length($group,M6)] ? $length($group,M6) : 0.0) + ([info exists length($group,M7)] ? $length($group,M7) : 0.0)}]
  dict incr totals all $count($group,all)
  append row [format " %7d %8.1f %6d %9.0f %9.1f" $count($group,all) $area($group) \
    [expr {[info exists net_count($group)] ? $net_count($group) : 0}] $wire [expr {$wire > 0 ? 100.0 * $upper / $wire : 0.0}]]
  puts $report $row
}
set row [format "%-20s" total]
foreach kind $kinds {
  append row [format " %6d" [dict get $totals $kind]]
}
append row [format " %7d %8.1f" [dict get $totals all] [tcl::mathop::+ {*}[lmap {group value} [array get area] { set value }]]]
puts $report "$row\n"
puts $report "port: port buffers after placement; place, cts, grt: design and setup repair of that stage (the"
puts $report "placement's count includes the timing-driven placement's buffers); hold_cts, hold_grt: hold repair; clock:"
if {$is_top} {
  puts $report "the tree, the bank clock buffers and the delay buffer. Nets: those the group's buffers drive and the nets"
  puts $report "into the first buffer of each chain; wire: their routed length in final.def."
} else {
  puts $report "the tree. Nets: those the group's buffers drive and the nets into the first buffer of each chain; wire:"
  puts $report "their routed length in final.def."
}
foreach kind $kinds {
  if {[regexp {^eco([0-9]+)$} $kind -> number]} {
    puts $report "$kind: the cells that ECO $number added."
  }
}
puts $report ""

# causes by group
set cause_header [format "%-20s" group]
foreach cause $causes {
  append cause_header [format " %10s" $cause_title($cause)]
}
append cause_header [format " %7s %9s %9s" total area_um2 power_mW]
if {$copies > 1} {
  append cause_header [format " %8s" "x$copies"]
}
puts $report "Flow-added buffers and inverters by cause (count; area and TT power of the group's buffers)"
puts $report $cause_header
puts $report [string repeat - [string length $cause_header]]
set cause_totals {}
foreach group $groups {
  if {![info exists count($group,all)]} {
    continue
  }
  set row [format "%-20s" $group_title($group)]
  set group_area 0.0
  set group_power 0
  foreach cause $causes {
    set value [table_value cause_count $group,$cause]
    dict incr cause_totals $cause $value
    set group_area [expr {$group_area + [table_value cause_area $group,$cause 0.0]}]
    set group_power [expr {$group_power + [table_value cause_power $group,$cause]}]
    append row [format " %10d" $value]
  }
  append row [format " %7d %9.1f %9s" $count($group,all) $group_area [power_text $group_power]]
  if {$copies > 1} {
    append row [format " %8d" [expr {$copies * $count($group,all)}]]
  }
  puts $report $row
}
set all_area [tcl::mathop::+ 0.0 {*}[lmap {key value} [array get cause_area] { set value }]]
set all_power [tcl::mathop::+ 0 {*}[lmap {key value} [array get cause_power] { set value }]]
set row [format "%-20s" total]
foreach cause $causes {
  append row [format " %10d" [dict get $cause_totals $cause]]
}
append row [format " %7d %9.1f %9s" [llength $buffers] $all_area [power_text $all_power]]
if {$copies > 1} {
  append row [format " %8d" [expr {$copies * [llength $buffers]}]]
  puts $report $row
  set row [format "%-20s" "total x$copies"]
  foreach cause $causes {
    append row [format " %10d" [expr {$copies * [dict get $cause_totals $cause]}]]
  }
  append row [format " %7d %9.1f %9s" [expr {$copies * [llength $buffers]}] [expr {$copies * $all_area}] \
    [power_text [expr {$copies * $all_power}]]]
}
puts $report "$row\n"

# causes by stage
set stage_header [format "%-20s" stage]
foreach cause $causes {
  append stage_header [format " %10s" $cause_title($cause)]
}
append stage_header [format " %7s %9s %9s" total area_um2 power_mW]
puts $report "Flow-added buffers and inverters by the stage that added them and by cause"
puts $report $stage_header
puts $report [string repeat - [string length $stage_header]]
foreach stage $stages {
  set values [lmap cause $causes { table_value stage_count $stage,$cause }]
  if {![tcl::mathop::+ {*}$values]} {
    continue
  }
  set row [format "%-20s" $stage]
  foreach value $values {
    append row [format " %10d" $value]
  }
  append row [format " %7d %9.1f %9s" [tcl::mathop::+ {*}$values] \
    [tcl::mathop::+ 0.0 {*}[lmap cause $causes { table_value stage_area $stage,$cause 0.0 }]] \
    [power_text [tcl::mathop::+ 0 {*}[lmap cause $causes { table_value stage_power $stage,$cause }]]]]
  puts $report $row
}
puts $report ""

puts $report "How each cause was found: stage, name, buffers, cause, and whether the stage script and log give it"
foreach key [lsort -command {apply {{a b} {
  global stages
  set order [expr {[lsearch $stages [lindex $a 0]] - [lsearch $stages [lindex $b 0]]}]
  expr {$order ? $order : [string compare [lrange $a 1 end] [lrange $b 1 end]]}
}}} [array names rules]] {
  lassign $key stage rule cause
  lassign $rules($key) number basis note
  puts $report [format "  %-14s %-16s %6d  %-10s %-8s %s" $stage $rule $number $cause_title($cause) $basis $note]
}
puts $report "slew/cap: repair_design of the stage; grt_repair: repair_design on the global route's wires; setup:"
puts $report "repair_timing -setup, and at placement the timing-driven placement's rebuffering of nets with setup paths;"
puts $report "hold: repair_timing -hold (the setup repair's own hold step included); clock: the tree and the cells that"
puts $report "cts.tcl adds to it; port: buffer_ports. An inferred cause follows from the stage, the name and the net, and"
puts $report "the stage log's counts agree with it.\n"

# hold buffers of the scan chains
set scan_hold [lmap buffer $buffers { if {[dict get $buffer group] eq "scan" && [dict get $buffer cause] eq "hold"} { set buffer } else continue }]
set by_stage {}
foreach stage $stages {
  set number [llength [lmap buffer $scan_hold { if {[dict get $buffer stage] eq $stage} { set buffer } else continue }]]
  if {$number} {
    dict set by_stage $stage $number
  }
}
set connections 0
set buffered 0
foreach key [array names stitch] {
  incr connections [llength $stitch($key)]
  incr buffered [tcl::mathop::+ 0 {*}$stitch($key)]
}
set scan_area [tcl::mathop::+ 0.0 {*}[lmap buffer $scan_hold { dict get $buffer area }]]
set scan_power [tcl::mathop::+ 0 {*}[lmap buffer $scan_hold { table_value buffer_power [dict get $buffer name] }]]
set scan_line [format "Hold buffers on the scan chains: %d (%s), %.1f um2" [llength $scan_hold] \
  [join [lmap {stage number} $by_stage { format "%s %d" $stage $number }] ", "] $scan_area]
if {$power_file ne ""} {
  append scan_line ", [power_text $scan_power] mW"
}
puts $report $scan_line
puts $report "$buffered of $connections scan connections between registers have a hold buffer"
if {$copies > 1} {
  set scan_line [format "x%d at the top: %d hold buffers on the tiles' scan chains, %.1f um2" $copies \
    [expr {$copies * [llength $scan_hold]}] [expr {$copies * $scan_area}]]
  if {$power_file ne ""} {
    append scan_line ", [power_text [expr {$copies * $scan_power}]] mW"
  }
  puts $report $scan_line
}
puts $report ""

# power by group
if {$power_file eq ""} {
  puts $report "Power: no per-instance table given (CENSUS_POWER)\n"
} else {
  puts $report "Power at TT by group, mW, from $power_file"
  set power_header [format "%-22s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
  puts $report $power_header
  puts $report [string repeat - [string length $power_header]]
  set file_total [dict get $power_total total]
  proc power_row {title cells parts {share 1}} {
    global file_total
    set row [format "%-22s %7d" $title $cells]
    foreach amount $parts {
      append row [format " %10.4f" [milliwatts $amount]]
    }
    if {$share} {
      append row [format " %6.1f%%" [expr {$file_total ? 100.0 * [lindex $parts end] / $file_total : 0.0}]]
    }
    return $row
  }
  foreach group $power_groups {
    if {![info exists power_cells($group)]} {
      continue
    }
    puts $report [power_row $power_title($group) $power_cells($group) [lmap part $power_parts { table_value power_sum $group,$part }]]
    if {$group eq "clock_gates"} {
      set parts [lmap part $power_parts { expr {[table_value power_sum clock_buffers,$part] + [table_value power_sum clock_gates,$part]} }]
      puts $report [power_row "  clock network" [expr {[table_value power_cells clock_buffers] + [table_value power_cells clock_gates]}] $parts]
    }
  }
  set parts [lmap part $power_parts { dict get $power_total $part }]
  puts $report [power_row "file total" [array size power_of] $parts]
  if {$copies > 1} {
    puts $report [power_row "file total x$copies" [expr {$copies * [array size power_of]}] \
      [lmap amount $parts { expr {$copies * $amount} }] 0]
  }
  set terms [lmap group $power_groups {
    if {![info exists power_cells($group)]} continue
    format "%.4f" [milliwatts $power_sum($group,total)]
  }]
  puts $report "[join $terms " + "] = [format %.4f [milliwatts $file_total]] mW, the file's total"
  puts $report "The groups add up to the file's total in every column, to the attowatt. Clock network: the clock"
  puts $report "buffers and inverters and the clock gates, whose switching is the clock nets' (the registers' clock pins"
  puts $report "stay with the registers). Flow buffers: the flow's other buffers and inverters; synthesis's own are logic."
  puts $report "Spare cells: every spare, in use or not, the flop included."
  if {[info exists power_cells(tiles)]} {
    puts $report [format "The tiles' rows hold what the tile's Liberty states, %.4f mW in all. Sign-off's figure for the\
      level adds" [milliwatts [table_value power_sum tiles,total]]]
    puts $report "the macros' stated power and each tile at its own sign-off, which this table does not hold."
  }
  puts $report ""
}

puts $report "Routed length by layer, um, of the group's nets (all nets / nets of 30 um or more)"
puts $report [format "%-20s %s" group [join [lmap layer $layers { format %15s $layer }] ""]]
foreach group $groups {
  if {![info exists length($group,all)]} {
    continue
  }
  set row [format "%-20s" $group_title($group)]
  foreach layer $layers {
    set all [expr {[info exists length($group,$layer)] ? $length($group,$layer) : 0.0}]
    set long [expr {[info exists long_length($group,$layer)] ? $long_length($group,$layer) : 0.0}]
    append row [format " %7.0f/%-7.0f" $all $long]
  }
  puts $report $row
}
puts $report ""

if {$is_top} {
  puts $report "Where the buffers sit (tiles: the channels between the tiles; gap: between a tile column and its bank"
  puts $report "column; center north and south: above and below the banks), and the distance from each repair buffer to"
  puts $report "the driver of its input (um)"
} else {
  puts $report "Where the buffers sit (by the distance from the pins on the east edge), and the distance from each repair"
  puts $report "buffer to the driver of its input (um)"
}
foreach group $groups {
  if {![info exists places($group)]} {
    continue
  }
  set where [lmap {place number} [lsort -stride 2 -index 1 -integer -decreasing $places($group)] { format "%s %d" $place $number }]
  set spaced [expr {[info exists spacing($group)] ? [format "median %.1f, mean %.1f over %d" [median $spacing($group)] \
    [expr {[tcl::mathop::+ {*}$spacing($group)] / [llength $spacing($group)]}] [llength $spacing($group)]] : "none"}]
  puts $report [format "%-20s %s" $group_title($group) [join $where ", "]]
  puts $report [format "%-20s spacing: %s" "" $spaced]
}
puts $report ""

puts $report "Buffer trees by group: count, buffers, mean length and largest (um), mean routed length over HPWL of driver and leaves"
foreach group $groups {
  set mine [lsearch -all -inline -index 0 $trees $group]
  if {![llength $mine]} {
    continue
  }
  set lengths [lmap tree $mine { lindex $tree 6 }]
  set ratios [lmap tree $mine { expr {[lindex $tree 7] > 1 ? [lindex $tree 6] / [lindex $tree 7] : 1.0} }]
  puts $report [format "%-20s %5d trees %6d buffers, length mean %6.1f max %6.1f, routed/HPWL mean %.2f" $group_title($group) \
    [llength $mine] [tcl::mathop::+ {*}[lmap tree $mine { lindex $tree 3 }]] \
    [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths] \
    [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]]
}
puts $report "Trees by the class of their root driver (trees, buffers, mean length um)"
foreach group $groups {
  set mine [lsearch -all -inline -index 0 $trees $group]
  if {![llength $mine]} {
    continue
  }
  array unset by_class
  foreach tree $mine {
    lappend by_class([lindex $tree 8]) $tree
  }
  set items {}
  foreach class [lsort [array names by_class]] {
    set rows $by_class($class)
    lappend items [format "%s %d/%d/%.0f" $class [llength $rows] [tcl::mathop::+ {*}[lmap tree $rows { lindex $tree 3 }]] \
      [expr {[tcl::mathop::+ {*}[lmap tree $rows { lindex $tree 6 }]] / [llength $rows]}]]
  }
  puts $report [format "  %-20s %s" $group_title($group) [join $items ", "]]
}
puts $report "Longest trees:"
foreach tree [lrange [lsort -real -decreasing -index 6 $trees] 0 14] {
  lassign $tree group net driver count_buffers leaves depth total hpwl class
  puts $report [format "  %-12s %-42s %4d buffers %3d leaves depth %2d  %7.1f um routed, HPWL %6.1f" $group $driver \
    $count_buffers $leaves $depth $total $hpwl]
}
puts $report ""

puts $report "Two-pin nets routed 1.5 times their pin distance or more (and over 20 um): [llength $detours]"
foreach detour [lrange [lsort -real -decreasing -index 2 $detours] 0 9] {
  lassign $detour group net routed hpwl
  puts $report [format "  %-12s %-24s %7.1f um routed, pins %6.1f um apart" $group $net $routed $hpwl]
}
puts $report ""

puts $report "Hold buffers by the pin they protect"
foreach group $groups {
  if {[info exists hold_protects($group)]} {
    set items [lmap {pin number} [lsort -stride 2 -index 1 -integer -decreasing $hold_protects($group)] { format "%s %d" $pin $number }]
    puts $report [format "  %-20s %s" $group_title($group) [join $items ", "]]
  }
}
puts $report ""

if {$is_top} {
  puts $report "Hold-buffered endpoints at the fast corner (ps): launch and capture clock at the registers (a tile's"
  puts $report "registers come [dict get $tile_latency fast] ps after its clock pin; a port launches at its input delay),"
} else {
  puts $report "Hold-buffered endpoints at the fast corner (ps): launch and capture clock at the registers (a port"
  puts $report "launches at its input delay),"
}
puts $report "skew as capture less launch after the pessimism removal, the hold time, slack without the hold buffers"
puts $report "on the path, and that slack had the skew been zero"
puts $report [format "%-20s %5s %8s %8s %8s %8s %9s %9s %10s" group ends launch capture skew hold_t "buffers" unbuffered "zero_skew"]
foreach group $groups {
  set mine [lsearch -all -inline -index 0 $hold_rows $group]
  if {![llength $mine]} {
    continue
  }
  set n [llength $mine]
  set mean {}
  foreach index {3 4 5 6 9 11 12} {
    lappend mean [expr {[tcl::mathop::+ {*}[lmap row $mine { lindex $row $index }]] / $n}]
  }
  set saved [llength [lmap row $mine { if {[lindex $row 12] >= $hold_margin} { set row } else continue }]]
  puts $report [format "%-20s %5d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %10.1f   zero skew clears %d of %d" \
    $group_title($group) $n {*}$mean $saved $n]
}
puts $report "(means; buffers is the mean count of hold buffers on the worst path)\n"

puts $report "Clock of the start and end registers of hold-buffered paths (count, mean skew ps, mean unbuffered slack ps)"
array set sharing {}
foreach row $hold_rows {
  lassign [lrange $row 13 16] start_leaf end_leaf start_gate end_gate
  if {$start_leaf eq "-" || $end_leaf eq "-"} {
    set key "port or block at one end"
  } elseif {$start_leaf eq $end_leaf} {
    set key "same leaf net"
  } elseif {$start_gate eq $end_gate} {
    set key [expr {$start_gate eq "-" ? "different leaves, both ungated" : "different leaves, same clock gate"}]
  } elseif {$start_gate eq "-" || $end_gate eq "-"} {
    set key "one end behind a clock gate"
  } else {
    set key "behind different clock gates"
  }
  lappend sharing($key) $row
}
foreach key [lsort [array names sharing]] {
  set rows $sharing($key)
  set n [llength $rows]
  puts $report [format "  %-34s %5d  skew %6.1f  unbuffered %6.1f" $key $n \
    [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 5 }]] / $n}] \
    [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 11 }]] / $n}]]
}
puts $report ""

puts $report "Scan connections between the [expr {$is_top ? "top's" : "tile's"}] registers by the clock of the two ends (connections, with a hold buffer)"
foreach key [lsort [array names stitch]] {
  puts $report [format "  %-30s %5d %5d" $key [llength $stitch($key)] [tcl::mathop::+ {*}$stitch($key)]]
}
puts $report ""

puts $report "Pairs of launch and capture classes on hold-buffered paths (count, mean skew ps, mean hold buffers)"
array set pair {}
foreach row $hold_rows {
  set start [lindex $row 2]
  set end [lindex $row 1]
  set from [expr {[regexp {^u_tile[0-9]+/} $start] ? "tile" : ([string first / $start] < 0 ? "port" : [register_class $start])}]
  set to [expr {[regexp {^u_tile[0-9]+/} $end] ? "tile" : [register_class $end]}]
  set pin [lindex [split $end /] end]
  lappend pair($from>$to/$pin) $row
}
foreach key [lsort [array names pair]] {
  set rows $pair($key)
  set n [llength $rows]
  puts $report [format "  %-40s %5d  skew %6.1f  buffers %4.1f" $key $n \
    [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 5 }]] / $n}] \
    [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 9 }]] / $n}]]
}
puts $report ""

puts $report "Clock arrival at the registers by class, fast corner (ps; tiles at their registers)"
foreach class [lsort [array names arrivals]] {
  set values $arrivals($class)
  puts $report [format "  %-16s %5d  min %6.1f  mean %6.1f  max %6.1f" $class [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
puts $report ""

puts $report "Slew at the outputs of each group's buffers, worst corner (ps): median and largest"
foreach group $groups {
  if {[info exists slews($group)]} {
    puts $report [format "  %-20s median %6.1f  max %6.1f" $group_title($group) [median $slews($group)] \
      [tcl::mathfunc::max {*}$slews($group)]]
  }
}
puts $report ""

puts $report "Worst setup slack at the slow corner over the endpoints of each group's repair buffers (ps)"
foreach group $groups {
  if {[info exists worst_setup($group)]} {
    puts $report [format "  %-20s %7.1f at %s" $group_title($group) $worst_setup($group) $worst_setup_pin($group)]
  }
}
close $report

# Rows to diff against a later run: level, table, group (or stage), cause, count, area um2, power mW
set rows {}
proc tsv_row {table group cause number cell_area power} {
  global rows census_level
  if {$cell_area ne "-"} {
    set cell_area [format %.4f $cell_area]
  }
  lappend rows [join [list $census_level $table $group $cause $number $cell_area $power] \t]
}
foreach group $groups {
  foreach kind $kinds {
    if {[info exists count($group,$kind)]} {
      tsv_row group_kind $group $kind $count($group,$kind) - -
    }
  }
}
foreach scale [lsort -unique [list 1 $copies]] {
  set table [expr {$scale == 1 ? "group_cause" : "group_cause_x$scale"}]
  foreach group $groups {
    foreach cause $causes {
      if {[info exists cause_count($group,$cause)]} {
        tsv_row $table $group $cause [expr {$scale * $cause_count($group,$cause)}] \
          [expr {$scale * $cause_area($group,$cause)}] [power_text [expr {$scale * [table_value cause_power $group,$cause]}] 6]
      }
    }
  }
  tsv_row $table total all [expr {$scale * [llength $buffers]}] [expr {$scale * $all_area}] \
    [power_text [expr {$scale * $all_power}] 6]
}
foreach stage $stages {
  foreach cause $causes {
    if {[info exists stage_count($stage,$cause)]} {
      tsv_row stage_cause $stage $cause $stage_count($stage,$cause) $stage_area($stage,$cause) \
        [power_text [table_value stage_power $stage,$cause] 6]
    }
  }
}
foreach key [lsort [array names rules]] {
  lassign $key stage rule cause
  tsv_row rule_cause $stage/$rule $cause [lindex $rules($key) 0] - -
}
foreach {stage number} $by_stage {
  tsv_row scan_hold $stage hold $number - -
}
tsv_row scan_hold all hold [llength $scan_hold] $scan_area [power_text $scan_power 6]
foreach key [lsort [dict keys $removed]] {
  tsv_row removed [join $key /] - [dict get $removed $key] - -
}
foreach key [lsort [array names spare_count]] {
  lassign [split $key ,] kind state
  tsv_row spares $kind $state $spare_count($key) $spare_area($key) [power_text [table_value spare_power $key] 6]
}
tsv_row spares all all [llength $spares] $spare_all_area [power_text $spare_all_power 6]
if {$power_file ne ""} {
  foreach group $power_groups {
    if {[info exists power_cells($group)]} {
      foreach part $power_parts {
        tsv_row power $group $part $power_cells($group) $power_area($group) [power_text $power_sum($group,$part) 6]
      }
    }
  }
  foreach part $power_parts {
    tsv_row power file $part [array size power_of] - [power_text [dict get $power_total $part] 6]
  }
}
set table [open $out/census_$census_level.tsv w]
puts $table [join {level table group cause count area_um2 power_mw} \t]
puts $table [join $rows \n]
close $table
puts "census: wrote census_$census_level.rpt and census_$census_level.tsv in $out, and the detail tables in $details"
