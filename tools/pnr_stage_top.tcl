# laypnr hook around a layout stage of the top: names the checks by which the stage ends, then runs it.
# Hold, clock slew and pulse width wait for the clock tree, so no placement stage is held to them.

set stage [file rootname [file tail $env(PNR_SCRIPT)]]

# scan_clk is held off by the clock muxes in the functional mode and reaches nothing there, so it has no
# delay. scan_in is held at 0 there, which also ties the partitions' scan_in pins, where the partition
# model has only setup and hold checks. dfi_wrdata_mask is tied to 0 inside the partition, so its model
# has no arc for those pins.
set allowed {{STA-9760:first scan_clk.} {STA-3793:u_channel0/scan_in[0]} {STA-9716:pin dfi_wrdata_mask[15]}}

# Stages behind the tree time two modes on two corners each, and the end-of-stage checks then take the
# first scene and say so (STA-1556). The stage scripts report every scene themselves. In shift the
# partitions' reset pins are tied inactive through the clamps, which the models see as tied pins.
#
# In shift the DFI inputs are bounded by set_max_delay alone and have no hold check, and laypnr's
# check_setup and its check timed count their 617 partition pins as untimed ends (STA-9764), although
# report_checks times each against the bound. Behind the tree the stages are therefore not held to
# timed, which the placement stages hold in the functional mode.
set behind_tree {STA-1556 {STA-3793:u_channel0/rst_n} {STA-9764:617 unconstrained endpoint(s), first u_channel0/dfi_init_complete}}

# The router names the technology LEF's density, current-density and preferred-enclosure rules as
# rules that it does not hold (DRT-9890). They belong to fill, the grid and via preference. The
# partitions' abstract has no antenna values on its pins (ANT-9312), which is why the route stage
# puts a diode beside each of them.
set router {DRT-9890 {ANT-9312:in the LEF (rhe_channel/}}

# laypnr's repair also buffers nets that switching neighbours could flip, wires over the partitions
# included, which no limit of ours asks for. At a top it can add thousands of buffers and overflow the
# global route, so behind the tree it is turned off as soon as the database is read.
proc quiet_noise_cures {args} {
  set_signoff_parts -noise_cures 0
}
if {$stage in {cts route eco finish}} {
  trace add execution read_db leave quiet_noise_cures
}

switch $stage {
  floorplan -
  scan_swap {
    check_run -allow $allowed power_grid
  }
  global_place {
    check_run -allow $allowed clocked
  }
  scan_stitch {
    check_run -allow $allowed {clocked timed}
  }
  detail_place {
    check_run -allow $allowed {placement power_grid clocked timed}
  }
  cts {
    # Once the tree stands, the functional constraints are read again as mode func, which drops
    # those that the tree was built with (STA-3451). Setup and hold are held at the finish, after
    # the repair on global routes.
    check_run -allow [concat $allowed $behind_tree STA-3451] {placement power_grid clocked limits}
  }
  route {
    check_run -allow [concat $allowed $behind_tree $router] {placement power_grid routed route_violations antennas clocked}
  }
  eco {
    check_run -allow [concat $allowed $behind_tree $router] \
      {placement power_grid routed route_violations antennas clocked setup hold limits}
  }
  finish {
    check_run -allow [concat $allowed $behind_tree $router] \
      {placement power_grid routed route_violations antennas clocked setup hold limits}
  }
  default {
    error "no checks are named for stage $stage"
  }
}

source $env(PNR_SCRIPT)
