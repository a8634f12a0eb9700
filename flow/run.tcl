# One stage of one level: FLOW_LEVEL and FLOW_STAGE name them

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/$level/setup.tcl

# The tool's own hooks, where the Makefile names them
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
  stage_checks $::env(FLOW_STAGE)
}

source $flow_dir/$level/$::env(FLOW_STAGE).tcl
