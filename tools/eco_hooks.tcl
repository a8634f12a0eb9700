# Layout tool hooks of the ECO stages: the release's checks, and those of the stages that only an ECO has

source [file join [file dirname [info script]] hooks.tcl]
rename stage_checks release_stage_checks

# The scan record and the target netlist have no placement to check; the ECO stage ends as routing does.
proc stage_checks {stage} {
  switch -- $stage {
    eco1_scan - eco1_target {
      check_run
    }
    eco1 - eco2 {
      check_run -allow STA-1556 {placement power_grid routed route_violations antennas timed setup hold limits}
    }
    default {
      release_stage_checks $stage
    }
  }
}

# The target netlist goes onto the placed database by laypnr's netlist update, with its repair left to the ECO
# stage.
proc apply_target_netlist {netlist} {
  update_layout -skip_repair $netlist
}

# An ECO keeps every release cell, so its repairs may take out no buffer that laypnr finds does not pay.
rename layout_settings release_layout_settings
proc layout_settings {} {
  release_layout_settings
  set_opt_config -keep_port_buffers 1
}
