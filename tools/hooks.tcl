# Layout tool hooks: the checks by which each stage ends under --run-record and --no-guess

# The end checks time one scene, the first (slow), which STA-1556 reports; hold is judged after the tree.
proc stage_checks {stage} {
  switch -- $stage {
    floorplan {
      check_run power_grid
    }
    place {
      check_run -allow STA-1556 {placement power_grid timed}
    }
    views {
      check_run
    }
    default {
      check_run -allow STA-1556 {placement power_grid timed setup hold limits}
    }
  }
}
