# laypnr hook around a layout stage of the top: names the checks by which the stage ends, then runs it.
# Hold, clock slew and pulse width wait for the clock tree, so no placement stage is held to them.

set stage [file rootname [file tail $env(PNR_SCRIPT)]]

# scan_clk is held off by the clock muxes in the functional mode and reaches nothing there, so it has no
# delay. scan_in is held at 0 there, which also ties the partitions' scan_in pins, where the partition
# model has only setup and hold checks. dfi_wrdata_mask is tied to 0 inside the partition, so its model
# has no arc for those pins.
set allowed {{STA-9760:first scan_clk.} {STA-3793:u_channel0/scan_in[0]} {STA-9716:pin dfi_wrdata_mask[15]}}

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
  default {
    error "no checks are named for stage $stage"
  }
}

source $env(PNR_SCRIPT)
