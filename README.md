# Turriff-RHE

Turriff-RHE is the row-hammer and disturbance test engine of a DRAM
characterization chip, built in IHP SG13G2. It drives four x16 DDR3 devices
through DFI 1:4 PHYs at 137.5 MHz (dfi_clk), hammers chosen victim rows at
the rate that tFAW allows, counts every neighbor activation that each
victim sees, reads the victims back and logs every flipped bit with its
exposure. One channel partition (`rhe_channel`) is hardened once and placed
four times under the top (`turriff_rhe`), which holds the host packet
interface, the phase sequencer, the flip-log merge, the result buffer and
the eye-scan trace pass-through.

![Routed channel partition](runs/rhe_channel_route.png)

**Status: signed off at both levels.** The whole sign-off runs `ch_whole3`
(partition) and `top_whole3` (top) gave SIGNOFF PASS at commit `c6c317f`,
and the own checks pass (`runs/signoff.rst`). The layouts were built from
an empty build folder and the runs were started one by one with the same
commands as `make signoff`, not by one call of it. What is still open is
listed under [Open items](#open-items).

## Targets and measured results

Figures come from the whole sign-off runs `ch_whole3` (partition) and
`top_whole3` (top) on the layouts that `make` builds from commit `5b526dd`
(`runs/signoff.rst`), from the flow's own reports (run names in
`runs/runs.csv`) and from the own checks (`make scan-shift reset-xcheck
flat-timing channel-targets top-targets`, run on the same layouts).

| Target (requirements) | Limit | Partition `rhe_channel` | Top `turriff_rhe` | Source |
|---|---|---|---|---|
| Setup at slow corner, 5% OCV, 3% uncertainty | >= 0 | +0.360 ns | +1.051 ns | sign-off slack |
| Hold, slow and fast, func and shift | >= 0 | +0.051 ns | +0.056 ns | sign-off slack |
| Flat timing across the hierarchy, both modes, slow and fast | >= 0 | | pass (4 sessions) | `make flat-timing` |
| DFI budgets 3.3 ns out, 2.9 ns in; host 5.0 ns; pass-through 4.4 ns | as stated | pass | pass | sign-off sdc, slack |
| Pass-through: exactly two register stages | 2 | | 2 (every bit) | bench run `trace` |
| dfi_clk skew in the partition / across the hierarchy | 0.6 / 0.8 ns | 0.370 ns with SRAM pins | 0.53 ns with SRAM pins | `flow/report_clock.py` (runs `channel_route_u53`, `top_port_band`) |
| host_clk, trace_clk skew | 0.5 ns | | 0.17, 0.05 ns | same |
| dfi_clk insertion to every sink | 5.1 ns | 1.625 ns (partition alone) | 3.12 ns | same |
| host_clk, trace_clk insertion | 3.0 ns | | 1.27, 1.78 ns | same |
| Hold-repair cells | 10% of cell area | 0.21% | 1.80% | `flow/report_hold_area.py` |
| Partition outline 1.5:1 at 53% utilization | 1.5, 53% | 1044.48 x 1564.92 um core (1.498), 53.5% | | sign-off placement |
| Partitions in a row on the south edge, channels | <= 40 um | | 39.84 um; die 4416.48 x 2003.40 um | `runs/top_port_band.rst` |
| Scan chains | 5 / 4, <= 1,000 flops | 5 chains, at most 973 | 4 chains, at most 606, 2 lockup latches | `make scan-shift` (all 24 chains through the top pass) |
| Signal layers Metal1-Metal5; grids | as stated | pass | pass | sign-off routing, grid |
| Static IR drop (typical corner, bench workload) | 1.0% / 1.5% | 0.065%, fed where the top's TopMetal2 crosses the pins | 1.26%, fed from the die edge, partitions at 29.19 mW each | sign-off ir with `power.sources` |
| DRC, LVS | clean | pass | pass (DRC without the kit's extra rules) | sign-off drc, lvs |
| Power, typical corner, bench workload | | 29.19 mW | 142.02 mW with the four partitions | sign-off power |
| Sustained activates per 1,000 DFI cycles | >= 571 | | 571 | bench run `workload` |
| Cells at synthesis | plan 17,000 / 13,000 | 31,742 (4,861 flops, V = 4) | 8,089 (2,423 flops) | sign-off size |
| Line and branch coverage | 90% | 100% / 99.3% | 99.7% / 98.3% | sign-off coverage |
| Mutants: all / control | 85% / 70% | 96.7% / 90% | 96.7% / 80% | sign-off mutants (`runs/channel_mutants.rst`) |
| Gate-level simulation | every run, four starts | pass, 24 of 24 | pass, 24 of 24 | sign-off gatesim |


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, DDR3 device model, host driver, scoreboard (`tb/README.rst`) |
| `model/` | Python reference model and case generator; Murphi models of the DDR3 protocol and the activate pipeline |
| `tests/cases/` | Inputs the project writes: generated bench cases, bad inputs for the own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout stages by level (`flow/channel/`, `flow/top/`), make fragments, own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |
| `signoff/` | Sign-off configurations, locked limits, pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, layout pictures |

## Tools

The sign-off command `signoff` (1.6d) is a tool this project needs: only its
verdict SIGNOFF PASS signs a level off. Synthesis, place and route,
simulation and equivalence run on the machine's installed tools, named with
their versions in `tools/README.rst`; the layout stages use OpenROAD's
commands. Murphi models need the Debian package `rumur` (`make model`,
outside CI).

## Commands

| Command | What it does |
|---|---|
| `make -j5 ci` | The test command that CI runs (`.ci/run`) on 15 cores: function checks of both levels, each check a sign-off run of its own, the partition through global placement, equivalence of that netlist, early constraint checks of both levels, floorplan and scan rules |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on the partition and the top, and the own checks |
| `make channel-final`, `make top-final` | One level to GDS |
| `make model` | Murphi models |
| `make bench-saturation` | Long testbench run outside sign-off and CI that drives one victim's exposure past `2**20 - 1` |
| `make scan-shift reset-xcheck flat-timing channel-targets top-targets` | Own checks: scan shift through every chain, four-state reset check, flat timing across the hierarchy, clock insertion and skew, hold-repair area |

## Open items

Both levels pass the sign-off command as a whole run, and `signoff/pending`
is empty. The items below are limits of what was checked or modelled, and
weaknesses found along the way.

- **Mutants.** Both levels pass (partition 96.7% and 90%, top 96.7% and
  80%). Of the partition's three survivors, two change no port and one
  changes only the order in which banks are served, which the specification
  leaves free (`runs/channel_mutants.rst`). Four of the top's five (sequencer
  credit check on the wrong channel, exposure clear at context allocation,
  an unreset context timer, a start that does not clear a bank's job) are
  believed unobservable at the ports, from reading the RTL; this was not
  proved, and the fifth (an unreset write-data burst count) was not studied.
- **Size.** The partition synthesizes to 31,742 cells (4,861 flops) against
  the planned 17,000, and the top to 8,089 against 13,000. Neither was padded
  or cut. V = 4 is the only value inside the 4,900-flop scan budget.
- **IR drop feed points** are a model of the chip: the top is fed at both
  ends of its TopMetal2 straps on the die edge, and the partition where the
  top's straps cross its pins (`flow/power_sources.py`). The chip's real
  pads or bumps are not known here. The top's 1.26% leaves the least margin
  of any figure against its limit.
- **Top DRC** runs without the kit's extra rules (`[decks] extra_rules =
  false` in `signoff/turriff_rhe.toml`); with them the check did not finish
  in its time in an earlier run. The partition's DRC includes them.
- **Bench gaps.** Exposure saturation at 2**20 - 1, the channel's
  start_while_busy error (unreachable from the host), and the timing side of
  a one-domain reset (only the function is simulated) are not covered.
- **CI time.** The clean-checkout CI command passed in 1,116 s (18.6
  minutes) at commit `51060eb` on an otherwise idle 15-core machine. With
  each function check in a sign-off run of its own (`make -j5 ci`) it took
  1,068 s at commit `7b5ab3a`, against 1,242 s for the old command in the
  same conditions, with other jobs holding about half of the machine
  (`runs/ci_time.rst`). That is inside the 20-minute aim but not at about
  15 minutes, because the layout stages and the two coverage runs after
  them are now the longest path.
- **RTL freeze** is declared at commit `42759a6`; coverage runs in CI from
  here on. The only later change to `rtl/` (commit `5b526dd`) holds the
  assertions off until the first reset, in lines that synthesis does not
  read. An RTL change now needs a reason from a report, a review or a
  failing test.

