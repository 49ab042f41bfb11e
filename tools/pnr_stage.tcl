# laypnr hook around a layout stage: names the checks by which the stage ends, then runs it.
# Hold, clock slew and pulse-width limits wait for the clock tree, so no placement stage is held to them.

set stage [file rootname [file tail $env(PNR_SCRIPT)]]
switch $stage {
  floorplan -
  scan_swap {
    check_run power_grid
  }
  global_place {
    check_run clocked
  }
  scan_stitch {
    check_run {clocked timed}
  }
  place {
    check_run {placement power_grid clocked timed}
  }
  default {
    error "no checks are named for stage $stage"
  }
}

source $env(PNR_SCRIPT)
