# Layout tool hooks: the checks by which each stage ends under --run-record and --no-guess

# The end checks time one scene, the first (slow), which STA-1556 reports; hold is judged after the tree. The strip
# measurement only routes a saved database again, and a fresh global route from the tree's database times hold on
# estimates that the next stage repairs, so it checks placement and the grid alone.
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
    strip {
      check_run -allow STA-1556 {placement power_grid}
    }
    route - eco - final {
      check_run -allow STA-1556 {placement power_grid routed route_violations antennas timed setup hold limits}
    }
    default {
      check_run -allow STA-1556 {placement power_grid timed setup hold limits}
    }
  }
}

# The tree builder spends skew on data paths unless a limit bounds it, and aims its slew at the level's limit.
# Hold repair pads only the ends that miss the margin; by default laypnr also pads ends that meet it narrowly.
proc step_options {step} {
  switch -- $step {
    clock_tree {
      return [list -max_skew $::clock_skew_limit -max_slew $::clock_slew_limit]
    }
    hold_repair {
      return [list -hold_missed_only]
    }
    default {
      return {}
    }
  }
}

# The repairs keep to the edges and limits that the constraints state. Without these settings, laypnr sharpens
# the edges of resets, block inputs and wires over hardened blocks by rules of its own (RSZ-9972), and keeps
# buffers behind ports that do not pay.
proc layout_settings {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 0
}

# Routing tracks on the cells' pin grid
proc snap_tracks {} {
  align_tracks
}
