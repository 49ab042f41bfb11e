# laypnr hook around a layout stage: names the checks by which the stage ends, then runs it.
# Hold, clock slew and pulse-width limits wait for the clock tree, so no placement stage is held to them.
# The route stage is held to setup and hold in its own reports only, since its repair runs on global routes.
# Stages behind the tree load the slow and fast corners, and these checks read the first of them
# (STA-1556), so the stage scripts check hold at the fast corner themselves. The router names the
# technology LEF's density, current-density and preferred-enclosure rules as rules it does not
# hold (DRT-9890). The first belong to metal fill, the second to the power grid and the third is
# a preference, so none of them is a routing rule that the stage could break.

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
  cts {
    check_run -allow STA-1556 {placement power_grid clocked timed setup hold limits}
  }
  route {
    check_run -allow {STA-1556 DRT-9890} {placement power_grid routed route_violations antennas clocked timed}
  }
  eco {
    check_run -allow {STA-1556 DRT-9890} {placement power_grid routed route_violations antennas clocked timed setup hold limits}
  }
  finish {
    check_run -allow {STA-1556 DRT-9890} {placement power_grid routed route_violations antennas clocked timed setup hold limits}
  }
  shift {
    check_run -allow STA-1556 {clocked timed}
  }
  views {
    check_run {clocked timed}
  }
  path_classes {
    check_run {clocked timed}
  }
  sram_timing {
    check_run {clocked timed}
  }
  default {
    error "no checks are named for stage $stage"
  }
}

source $env(PNR_SCRIPT)
