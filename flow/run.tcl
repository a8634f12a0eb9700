# One stage of one level: FLOW_LEVEL and FLOW_STAGE name them, and FLOW_GRADE a speed grade

source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/$level/setup.tcl

# A speed grade's settings follow the level's, and a stage of the grade's own replaces the level's.
set stage_dir $flow_dir/$level
if {[info exists ::env(FLOW_GRADE)]} {
  set grade_dir $flow_dir/${level}_$::env(FLOW_GRADE)
  source $grade_dir/setup.tcl
  if {[file exists $grade_dir/$::env(FLOW_STAGE).tcl]} {
    set stage_dir $grade_dir
  }
}

# The tool's own hooks, where the Makefile names them
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
  stage_checks $::env(FLOW_STAGE)
}

source $stage_dir/$::env(FLOW_STAGE).tcl
