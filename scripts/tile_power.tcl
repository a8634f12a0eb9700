# Sign-off's power of a tile, then the flops' power again with their data pins quiet
#
# openroad -exit -no_init -no_splash scripts/tile_power.tcl, with TILE_POWER_LIBS, TILE_POWER_ODB, TILE_POWER_SPEF,
# TILE_POWER_PORTS, TILE_POWER_ACTIVITY and TILE_POWER_OUT set (scripts/tile_power.py sets them).

proc stop {message} {
  puts "TILE POWER ERROR: $message"
  exit 1
}

foreach name {LIBS ODB SPEF PORTS ACTIVITY OUT} {
  if {![info exists ::env(TILE_POWER_$name)]} {
    stop "TILE_POWER_$name is not set"
  }
}

if {[catch {

suppress_message STA 1212
foreach lib $::env(TILE_POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(TILE_POWER_ODB)

# The SPEF's own divider while it is read, as sign-off does
set spef $::env(TILE_POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(TILE_POWER_PORTS)
namespace eval ::so {}
source $::env(TILE_POWER_ACTIVITY)

# Sign-off's power
set scene [sta::cmd_scene]
set table [open $::env(TILE_POWER_OUT)/sta_power.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set flops {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst $scene]] \t]
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell]} {
    lappend flops $inst
  }
}
close $table

# Data pins quiet. SE is quiet in the workload already, and SI follows the chain's Q, so it is silenced too.
foreach inst $flops {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {D SI Q QN}} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}

set table [open $::env(TILE_POWER_OUT)/sta_quiet.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $flops {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "FLOPS [llength $flops]"

} message]} {
  stop $message
}
puts "TILE POWER DONE"
