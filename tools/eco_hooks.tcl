# Layout tool hooks of the ECO stages: the release's checks, and those of the stages that only an ECO has

source [file join [file dirname [info script]] hooks.tcl]
rename stage_checks release_stage_checks

# The scan record and the target netlist have no placement to check; the ECO stage ends as routing does.
proc stage_checks {stage} {
  switch -- $stage {
    eco1_scan - eco1_target {
      check_run
    }
    eco1 {
      check_run -allow STA-1556 {placement power_grid routed route_violations antennas timed setup hold limits}
    }
    default {
      release_stage_checks $stage
    }
  }
}
