# laypnr hook around a hand-off session: names the checks by which the session ends, then runs it.

set script [file rootname [file tail $env(PNR_SCRIPT)]]

# As in the top's layout stages: scan_clk reaches nothing in the functional mode, scan_in is tied, which
# ties the partitions' scan_in pins, and the partition model has no arc to dfi_wrdata_mask.
set top_allowed {{STA-9760:first scan_clk.} {STA-3793:u_channel0/scan_in[0]} {STA-9716:pin dfi_wrdata_mask[15]}}

# write_timing_model drops exceptions with -to (LPN-0006). In the top's functional constraints these are the
# crossings between its own clocks, which no port path takes, and the bound on scan_out, which belongs to
# the constraints of the level above.
set model_allowed {LPN-0006}

switch $script {
  top_views {
    check_run -allow [concat $top_allowed $model_allowed] {clocked timed}
  }
  netlist {
    check_run -allow $top_allowed {placement routed}
  }
  default {
    error "no checks are named for hand-off script $script"
  }
}

source $env(PNR_SCRIPT)
