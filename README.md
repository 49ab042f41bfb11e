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

**Status: signed off at both levels.** One `make signoff` call from a clean
clone with an empty build folder, `signoff_call2` at commit `f216ae2`, gave
SIGNOFF PASS on the partition and on the top, and the own checks passed
(`runs/signoff.rst`). Release 1.0 rests on that call: `signoff run --release` on the same build
gave SIGNOFF PASS at both levels (`make release`). What is still open is listed under
[Open items](#open-items).

## Release 1.0

Release 1.0 is commit `f216ae2`. Its single `make signoff` call
`signoff_call2` (76 minutes from an empty build folder) gave SIGNOFF PASS on
the partition (30 checks) and the top (31 checks), the own checks passed,
and the hold-repair area is 0.21% of the partition's cell area and 2.72% of
the top's, against 10%. `make release` on that build then ran the release
bars, in which nothing may be open: the partition gave SIGNOFF PASS (30
checks, 29 minutes) and the top SIGNOFF PASS (31 checks, 22 minutes). At a release of over 10,000
cells the command leaves out the kit's extra DRC rules at both levels; the
partition's whole runs include them. Later commits change only documents,
the final make targets (which now also write the top's corner parasitics
for the hand-off) and a comment in the top's configuration
(`runs/signoff.rst`).

Delivered:

- RTL of both levels (`rtl/`), frozen at commit `42759a6`, with two later
  changes to simulation-only assertion lines (`doc/spec.rst`).
- Constraints of both modes (`constraints/`), layout scripts (`flow/`) and
  the tool steps (`tools/`), from which `make signoff` rebuilds and judges
  both levels from a clean checkout.
- `make handoff`: GDS, LEF, Liberty at the slow, typical and fast corners,
  netlists with and without supply pins, SPEF at the three RC corners, the
  SDC of both modes at each corner as the timer holds them, the clock and
  hold-repair reports and a manifest, for each level under `build/handoff/`
  (`runs/handoff.rst`, `runs/handoff_sdc.rst`).
- Integration notes (`doc/integration.rst`), specification, interface and
  design review (`doc/`), the testbench (`tb/`) and the run records
  (`runs/`).

## Targets and measured results

Figures come from the single `make signoff` call `signoff_call2` at commit
`f216ae2` (`runs/signoff.rst`): its sign-off runs of the partition and the
top, and the own checks that it runs on the same layouts.

| Target (requirements) | Limit | Partition `rhe_channel` | Top `turriff_rhe` | Source |
|---|---|---|---|---|
| Setup at slow corner, 5% OCV, 3% uncertainty | >= 0 | +0.360 ns | +0.919 ns | sign-off slack |
| Hold, slow and fast, func and shift | >= 0 | +0.051 ns | +0.071 ns | sign-off slack |
| Flat timing across the hierarchy, both modes, slow and fast, each corner's RC | >= 0 | | pass (4 sessions; dfi_clk setup 0.357 ns, hold 0.022 ns) | `make flat-timing` |
| DFI budgets 3.3 ns out, 2.9 ns in; host 5.0 ns; pass-through 4.4 ns | as stated | pass | pass | sign-off sdc, slack |
| Pass-through: exactly two register stages | 2 | | 2 (every bit) | bench run `trace` |
| dfi_clk skew in the partition / across the hierarchy | 0.6 / 0.8 ns | 0.370 ns with SRAM pins | 0.530 ns with SRAM pins | `flow/report_clock.py` |
| host_clk, trace_clk skew | 0.5 ns | | 0.189, 0.055 ns with SRAM pins | same |
| dfi_clk insertion to every sink | 5.1 ns | 1.625 ns (partition alone) | 3.228 ns | same |
| host_clk, trace_clk insertion | 3.0 ns | | 1.341, 1.999 ns | same |
| Hold-repair cells | 10% of cell area | 0.21% | 2.72% | `flow/report_hold_area.py` |
| Partition outline 1.5:1 at 53% utilization | 1.5, 53% | 1044.48 x 1564.92 um core (1.498), 53.5% | | sign-off placement |
| Outline goals (die area) | 1,660,000 / 8,860,000 um2 | 1,657,520 um2 | 8,847,976 um2 | sign-off goals |
| Partitions in a row on the south edge, channels | <= 40 um | | 39.84 um (all three); die 4416.48 x 2003.40 um | `flow/check_floorplan.py --level turriff_rhe` |
| Scan chains | 5 / 4, <= 1,000 flops | 5 chains, at most 973 | 4 chains, at most 607, 2 lockup latches | `make scan-shift` (all 24 chains through the top pass) |
| Signal layers Metal1-Metal5; grids | as stated | pass | pass | sign-off routing, grid |
| Static IR drop (typical corner, bench workload) | 1.0% / 1.5% | 0.065%, fed where the top's TopMetal2 crosses the pins | 0.665% VDD, 0.446% VSS, fed from the die edge, partitions at 29.19 mW each | sign-off ir with `power.sources` |
| DRC, LVS | clean | pass | pass (DRC without the kit's extra rules) | sign-off drc, lvs |
| Power, typical corner, bench workload | | 29.19 mW | 142.27 mW with the four partitions | sign-off power |
| Sustained activates per 1,000 DFI cycles | >= 571 | | 571 | bench run `workload` |
| Cells at synthesis | plan 17,000 / 13,000 | 31,742 (4,861 flops, V = 4) | 8,089 (2,423 flops) | sign-off size |
| Line and branch coverage | 90% | 100% / 99.4% | 99.7% / 98.3% | sign-off coverage |
| Mutants: all / control | 85% / 70% | 96.7% / 90% | 96.7% / 80% | sign-off mutants (`runs/channel_mutants.rst`, `runs/top_mutants.rst`) |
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
| `doc/` | Specification, interface, design review, integration notes |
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
| `make release` | `signoff run --release` on both levels of the build that `make signoff` made, each into `build/release/` |
| `make handoff` | The hand-off views of both levels into `build/handoff/`, with a manifest, checked against the layouts (`runs/handoff.rst`) |
| `make channel-final`, `make top-final` | One level to GDS |
| `make model` | Murphi models |
| `make bench-saturation` | Long testbench run outside sign-off and CI that drives one victim's exposure past `2**20 - 1` |
| `make scan-shift reset-xcheck flat-timing channel-targets top-targets` | Own checks: scan shift through every chain, four-state reset check, flat timing across the hierarchy, clock insertion and skew, hold-repair area |

## Open items

`signoff/pending` is empty. The items below are limits of what was
checked or modelled, and weaknesses found along the way.

- **Mutants.** Both levels pass (partition 96.7% and 90%, top 96.7% and
  80%). The partition's survivors 5 and 109 change no port. Survivor 104
  turns the neighbor finder's round-robin pick into a fixed order; the
  specification now bounds the wait (seven grants, section *Pipeline*) and
  a simulation-only assertion catches the mutant in the bench, but the
  mutation check simulates the RTL without assertions, so it still counts
  as a survivor (`runs/channel_mutants.rst`). The top's five were worked
  through from the RTL and a port comparison in simulation: three change no
  port, one changes `dfi_wrdata` only while `dfi_wrdata_en` is low, and one
  changes only the latency of register read responses, which the interface
  leaves free (`runs/top_mutants.rst`). None was proved equivalent by the
  command.
- **Bench gaps.** The channel's start_while_busy error (unreachable from
  the host), the timing side of a one-domain reset (only the function is
  simulated), and a dfi reset in the middle of a write phase (the device
  model reports the write beats that the reset cuts off, so it needs to
  drop them first) are not covered. Exposure saturation is covered by
  `make bench-saturation`, outside sign-off and CI
  (`runs/exposure_saturation.rst`).
- **Size.** The partition synthesizes to 31,742 cells (4,861 flops) against
  the planned 17,000, and the top to 8,089 against 13,000. Neither was padded
  or cut. V = 4 is the only value inside the 4,900-flop scan budget.
- **IR drop feed points** are a model of the chip: the top is fed at both
  ends of its TopMetal2 straps on the die edge, and the partition where the
  top's straps cross its pins (`flow/power_sources.py`). The chip's real
  pads or bumps are not known here. With 6.0 um TopMetal2 straps the top
  drops 0.665% (was 1.26% with 2.2 um straps, `runs/top_grid.rst`).
- **Top DRC** runs without the kit's extra rules (`[decks] extra_rules =
  false` in `signoff/turriff_rhe.toml`, as a release of over 10,000 cells
  does). A run with them on the final top (same DEF as
  `signoff_call2`, `patience = 16`) had not finished after 3 hours 30 minutes,
  its deck of extra rules running on one core (`runs/signoff.rst`). The partition's DRC includes them.
- **Hold margin at the DFI ports.** The DFI hold windows of each channel
  are about 0.1 ns wide at the fast corner and are centred by the top's
  clock tree in steps of one buffer (about 0.055 ns). Flat timing gives
  0.022 ns of hold on `ch1_dfi_rddata_valid[0]` at the fast corner, against
  0.071 ns from the partition's Liberty model in sign-off.
- **CI time.** The clean-checkout CI entry (`.ci/run`, `make -j5 ci`, each
  function check a sign-off run of its own) passed in 667 s at commit
  `fee98de` with the machine otherwise nearly idle, against 1,116 s for the
  old command. Beside other heavy jobs it took 1,068 s (`runs/ci_time.rst`),
  so a shared or slower CI machine has less margin.
- **Hand-off.** The delivered SDC files need no part of the sign-off
  installation, but they name reference registers of the final layouts, and
  `make handoff` checks them against the sign-off runs of the same layouts,
  so it needs those runs in `build/signoff/` (`runs/handoff_sdc.rst`). The
  Liberty models cover the functional mode only (`runs/handoff.rst`).
- **RTL freeze** is declared at commit `42759a6`; coverage runs in CI from
  there on. The two later changes to `rtl/` touch only assertion lines that
  synthesis does not read (commits `5b526dd` and `7b5ab3a`).
