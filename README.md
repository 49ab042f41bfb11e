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

**Status: signed off at both levels.** One `make signoff THREADS=8` call
from a clean clone with an empty build folder, `signoff_call3` at commit
`c5983a9`, gave SIGNOFF PASS on the partition and on the top, and the own
checks passed (`runs/signoff.rst`). Release 1.1 rests on that call. What is
still open is listed under [Open items](#open-items).

**Since release 1.1:** a faster speed grade, DDR3-1333 (dfi_clk at 6.000
ns), is in preparation and **not signed off**
(see [DDR3-1333 grade](#ddr3-1333-grade-in-preparation)). Its testbench runs
found two faults of the design that hold at both grades, and the RTL was
changed for them. The 1,100 MT/s grade was then signed off again from a
clean clone by one `make signoff THREADS=8` call, `signoff_call5` at
commit `7aa598e`: SIGNOFF PASS on the partition (30 checks) and the top (31
checks), the own checks passing, and the DDR3-1333 mutants passing at both
levels, in 123 minutes (`runs/signoff.rst`, which also gives the figures
that moved: partition setup 0.277 ns and hold 0.052 ns, top hold repair
3.35%, flat DFI input hold 0.065 ns). No new release was made: `make
release` and `make handoff` were not run on that build, and the figures
below are those of release 1.1.

## Release 1.1

Release 1.1 is commit `c5983a9` (tag `release-1.1`). Its single
`make signoff THREADS=8` call `signoff_call3` took 99 minutes from an
empty build folder and gave SIGNOFF PASS on the partition (30 checks)
and the top (31 checks), with the own checks passing. `make release`
on that build gave SIGNOFF PASS at both levels (partition 30 checks, top 31, without the kit's
extra DRC rules as a release of over 10,000 cells runs), and `make handoff`
passed its checks in 8 minutes (`runs/signoff.rst`). Later commits change
only documents, a comment in the top's floorplan script and the routed top
picture. The RTL is the same as in release 1.0. What changed:

| Change | Release 1.0 (`signoff_call2`) | Release 1.1 (`signoff_call3`) |
|---|---|---|
| Spare cells for metal-only ECOs (`runs/spare_decap.rst`) | none | partition 25 clusters, 500 cells (1.29%); top 10 clusters, 200 cells (1.38%); listed in `runs/spare_cells_*.tsv` |
| Decap, placed before detailed routing | none, plain fill | partition 1.90 nF in 687,534 um2, top 3.20 nF in 1,146,612 um2, against 1.47 and 1.29 nF needed; leakage +42 and +71 uW |
| VSS strap on TopMetal2 along the top's south edge (`runs/top_edge_strap.rst`) | 3.0 um at y = 2.0 um, unexplained | taken out; TopMetal2 clear up to 15.9 um; every grid wire from a line of its script |
| Delivered SDC (`runs/handoff_sdc.rst`) | sources the sign-off procedures | written back per level, mode and corner; worst port-group difference to sign-off 0.000005 ns (limit 0.010) |
| Flat DFI hold at the fast corner (`runs/dfi_hold.rst`) | 0.022 ns in, 0.065 ns out | 0.097 ns in, 0.088 ns out |
| Four-state reset check (`runs/reset_xcheck_top.rst`) | top RTL, partition netlist | also the top's final netlist with the partition's, every register checked |
| Hold-repair area, partition / top | 0.21% / 2.72% | 0.43% / 1.68% |
| Static IR drop of the top, VDD / VSS | 0.665% / 0.446% | 0.655% / 0.668% (the strap had joined the port band's VSS rail) |
| Setup slack, partition / top | 0.360 / 0.919 ns | 0.349 / 1.075 ns |
| `make signoff` wall time | 76 min at `THREADS=8` | 99 min at `THREADS=8` |

Release 1.0 (commit `f216ae2`, tag `release-1.0`) stays buildable from its
tag; its single `make signoff` call `signoff_call2` took 76 minutes at
`THREADS=8`, and `make release` on it passed at both levels.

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

## DDR3-1333 grade (in preparation)

The faster grade runs each channel's devices at DDR3-1333, dfi_clk at
6.000 ns with 0.180 ns of setup uncertainty, from the same RTL and the same
layout of each level, with the same outline and pin places
(`doc/spec.rst`, section *Speed grades*). Its timing closure is a job of its
own, which has not started: the grade is not signed off, and release 1.1 and
the figures in the next section are those of the 1,100 MT/s grade. What stands:

| Item | State | Source |
|---|---|---|
| Specification: targets of both grades, DDR3-1333 register settings in nCK, derivations | written | `doc/spec.rst`, *Speed grades* |
| Bench cases at both grades from one generator; 1,100 MT/s files byte for byte those of release 1.1 | written | `model/gen_cases.py`, `tests/cases/ddr3_1333/` |
| Testbench: grade from the dfi_clk period that sign-off applies; DDR3-1333 timings, mode registers and device minimums at 6.000 ns | all 12 runs pass at 6.000 ns and at 7.272 ns | `tb/README.rst`, `runs/bench_ddr3_1333.rst` |
| Refresh run at 6.000 ns (release 1.1 bench: `ch0 register 047 reads 0`) | cause found: a REF closed the row before each flip-log fill, which is not counted; case changed at DDR3-1333 | `runs/bench_ddr3_1333.rst` |
| Design faults found by the runs at 6.000 ns | fixed in the RTL: hammer-phase PRE on phase 0 (`e5712a2`), REF and raw commands wait for tRFC (`87ea9d9`) | same |
| Sustained activates per 1,000 DFI cycles at DDR3-1333 | 533 (goal at least 533) | bench run `workload`, sign-off bench at 6.000 ns |
| Sign-off configurations `rhe_channel_1333`, `turriff_rhe_1333` | `--only lock,design,bench` passes on both | `signoff/*_1333.toml`, `constraints/dfi_grade_1333.sdc` |
| Top's IR model at the grade's own partition power | 33.225 mW a partition, from a power and IR run at 6.000 ns on the 1,100 MT/s layout | `signoff/turriff_rhe_1333.partition_power.toml` |
| Trial synthesis and placement of the partition at 6.000 ns (run trial_1333_place_c) | 32,265 cells, 4,861 flops; worst setup -0.29 ns, TNS -12.76 ns, 125 endpoints | `runs/trial_1333_place.rst` |
| Mutants at DDR3-1333, in `make signoff` | partition 96.7% / 90%, top 96.7% / 80% in `signoff_call5` | `runs/signoff.rst`, `runs/ci_time.rst` |
| Hand-off at both grades: functional SDC once per grade (`LEVEL.func_1100`, `LEVEL.func_1333`), shift once, one set of views | each file within 0.001 ns of its own grade's sign-off slack (run handoff_grades_b) | run record *Hand-off SDC*, section *Both speed grades*; integration notes, *Choosing the speed grade* |
| Design review rows S1 to S9 | S1, S4 to S9 covered; S2, S3 planned for the closure | `doc/design_review.rst`, *Speed grade DDR3-1333* |

Worst setup slack by class at placement in the frozen outline, slow corner,
scan flops and clock gates in, 5% OCV and 0.180 ns uncertainty (run
trial_1333_place_c): SRAM read 1P -0.294 ns, 2P -0.225 ns, other register
paths (the read contexts' timers) -0.204 ns, north outputs +0.152 ns,
read-tag logic +0.154 ns, reset recovery +0.281 ns, activate loop +0.467 ns,
north inputs +0.740 ns, DFI outputs +1.623 ns, DFI inputs +2.132 ns. The
partition has no host or pass-through ports; the top was not placed at
6.000 ns, since the partition does not pass its clock tree stage there.

## Targets and measured results

Figures come from the single `make signoff THREADS=8` call `signoff_call3`
at commit `c5983a9` (`runs/signoff.rst`): its sign-off runs of the
partition and the top, and the own checks that it runs on the same layouts.

| Target (requirements) | Limit | Partition `rhe_channel` | Top `turriff_rhe` | Source |
|---|---|---|---|---|
| Setup at slow corner, 5% OCV, 3% uncertainty | >= 0 | +0.349 ns | +1.075 ns | sign-off slack |
| Hold, slow and fast, func and shift | >= 0 | +0.090 ns | +0.085 ns | sign-off slack |
| Flat timing across the hierarchy, both modes, slow and fast, each corner's RC | >= 0 | | pass (4 sessions; dfi_clk setup 0.348 ns; DFI hold 0.097 ns in, 0.088 ns out) | `make flat-timing` |
| DFI budgets 3.3 ns out, 2.9 ns in; host 5.0 ns; pass-through 4.4 ns | as stated | pass | pass | sign-off sdc, slack |
| Pass-through: exactly two register stages | 2 | | 2 (every bit) | bench run `trace` |
| dfi_clk skew in the partition / across the hierarchy | 0.6 / 0.8 ns | 0.268 ns with SRAM pins | 0.451 ns with SRAM pins | `flow/report_clock.py` |
| host_clk, trace_clk skew | 0.5 ns | | 0.163, 0.064 ns with SRAM pins | same |
| dfi_clk insertion to every sink | 5.1 ns | 1.541 ns (partition alone) | 3.005 ns | same |
| host_clk, trace_clk insertion | 3.0 ns | | 1.069, 1.867 ns | same |
| Hold-repair cells | 10% of cell area | 0.43% | 1.68% | `flow/report_hold_area.py` |
| Partition outline 1.5:1 at 53% utilization | 1.5, 53% | 1044.48 x 1564.92 um core (1.498); 53.2% functional cells and SRAMs, 53.5% with the spares | | `flow/report_spares.py`, sign-off placement |
| Outline goals (die area) | 1,660,000 / 8,860,000 um2 | 1,657,520 um2 | 8,847,976 um2 | sign-off goals |
| Partitions in a row on the south edge, channels | <= 40 um | | 39.84 um (all three); die 4416.48 x 2003.40 um | `flow/check_floorplan.py --level turriff_rhe` |
| Spare cells (specification, 1 to 2%) | | 500 in 25 clusters (1.29%) | 200 in 10 clusters (1.38%) | `flow/report_spares.py` |
| Decap | | 1.90 nF (1.47 nF needed) | 3.20 nF (1.29 nF needed) | same |
| Scan chains | 5 / 4, <= 1,000 flops | 5 chains, at most 973 | 4 chains, at most 607, 2 lockup latches | `make scan-shift` (all 24 chains through the top pass) |
| Signal layers Metal1-Metal5; grids | as stated | pass; every grid wire from its script | pass; every grid wire from its script | sign-off routing, grid; `flow/check_grid.py` |
| Static IR drop (typical corner, bench workload) | 1.0% / 1.5% | 0.071%, fed where the top's TopMetal2 crosses the pins | 0.655% VDD, 0.668% VSS, fed from the die edge, partitions at 28.73 mW each | sign-off ir with `power.sources` |
| DRC, LVS | clean | pass (DRC with the kit's extra rules) | pass (DRC without the kit's extra rules) | sign-off drc, lvs |
| Power, typical corner, bench workload | | 28.73 mW | 139.32 mW with the four partitions | sign-off power |
| Sustained activates per 1,000 DFI cycles | >= 571 | | 571 | bench run `workload` |
| Cells at synthesis | plan 17,000 / 13,000 | 31,742 (4,861 flops, V = 4) | 8,112 (2,423 flops) | sign-off size |
| Line and branch coverage | 90% | 100% / 99.4% | 99.7% / 98.3% | sign-off coverage |
| Mutants: all / control | 85% / 70% | 96.7% / 90% | 96.7% / 80% | sign-off mutants (`runs/channel_mutants.rst`, `runs/top_mutants.rst`) |
| Gate-level simulation | every run, four starts | pass, 24 of 24 | pass, 24 of 24 | sign-off gatesim |
| Four-state reset check | no control output unknown | pass on the final netlist | pass on the RTL and on the final netlist with the partition's (21,867 registers) | `make reset-xcheck` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, DDR3 device model, host driver, scoreboard (`tb/README.rst`) |
| `model/` | Python reference model and case generator; Murphi models of the DDR3 protocol and the activate pipeline |
| `tests/cases/` | Inputs the project writes: generated bench cases, bad inputs for the own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`), and a file a speed grade with the dfi_clk period and setup uncertainty, read ahead of `func` |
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
| `make -j7 ci` | The test command that CI runs (`.ci/run`) on 15 cores: lock, design and bench of all four configurations (both levels at both grades), coverage at both grades, mutants at 1,100 MT/s, each a sign-off run of its own; the partition through global placement, equivalence of that netlist, early constraint checks of both levels at both grades, floorplan and scan rules |
| `make signoff THREADS=8` | Every level from a clean checkout to GDS, then `signoff run` on the partition and the top, the own checks, and the DDR3-1333 mutants of both levels (`make signoff-1333-mutants`), which do not fit CI's time; 123 minutes in `signoff_call5` (99 in `signoff_call3`, before the mutants were added; the default is `THREADS=4`) |
| `make signoff-1333` | Whole sign-off runs of the DDR3-1333 configurations on the same layouts, with the partition's power written into the top's IR model in between; they cannot pass before the grade's timing closure |
| `make -j2 release THREADS=6` | `signoff run --release` on both levels of the build that `make signoff` made, side by side, each into `build/release/` (targets `release-channel`, `release-top`) |
| `make handoff` | The hand-off views of both levels into `build/handoff/`, with a manifest, checked against the layouts (`runs/handoff.rst`) |
| `make channel-final`, `make top-final` | One level to GDS |
| `make ... GRADE=1333` | Any of these at the DDR3-1333 grade, with `constraints/dfi_grade_1333.sdc` read ahead of the functional constraints; the default `GRADE=1100` reads `dfi_grade_1100.sdc` |
| `make trial-1333` | The partition synthesized and placed at the DDR3-1333 grade in `build/grade_1333/`, and its worst paths by class at both grades (`make channel-path-classes`, `runs/trial_1333_place.rst`) |
| `make model` | Murphi models |
| `make bench-saturation` | Long testbench run outside sign-off and CI that drives one victim's exposure past `2**20 - 1` |
| `make scan-shift reset-xcheck flat-timing channel-targets top-targets` | Own checks: scan shift through every chain, four-state reset check of the top RTL and netlist, flat timing across the hierarchy, clock insertion and skew, hold-repair area, grid shapes against the grid scripts, spare cells and decap |

## Open items

`signoff/pending` is empty. The items below are limits of what was
checked or modelled, and weaknesses found along the way.

- **DDR3-1333 is not signed off.** Its timing closure has not started. At
  placement in the frozen outline the partition misses by 0.294 ns (1P SRAM
  read), 0.225 ns (2P SRAM read) and 0.204 ns (the read contexts' timers);
  no clock tree, route, fast corner, power or IR drop of a layout closed at
  6.000 ns exists, and the top was not placed at that period
  (`runs/trial_1333_place.rst`). Design review rows S2 (SRAM clocks early
  inside the skew) and S3 (sign-off power and IR at 6.000 ns) are planned
  for the closure. `make signoff-1333` cannot pass until then.
- **DDR3-1333 mutants** run in `make signoff`, not in CI, which has no room
  for their 72 CPU minutes (`runs/ci_time.rst`). A partition mutant that left tRRD
  unreset survived at DDR3-1333 only, since that grade's bring-up writes the
  timing registers before any read; the packet run now reads their reset
  values first, and the rerun caught it (96.7% / 90%, survivors 5, 104 and
  109 as at 1,100 MT/s; `runs/ci_time.rst`).
- **Refresh case at 1,100 MT/s.** The case is release 1.1's, byte for byte.
  It passes, but most of channel 0's closes there come from a REF, which
  REOPEN_COUNT does not count: at dfi_clk periods of 7.20 to 7.34 ns it
  counted 1 to 4 closes, against 16 to 32 for the DDR3-1333 case at 5.95 to
  6.05 ns. A latency change can make the 1,100 MT/s check fail without a
  fault of the design (`runs/bench_ddr3_1333.rst`).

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
  the planned 17,000, and the top to 8,112 against 13,000. Neither was padded
  or cut. V = 4 is the only value inside the 4,900-flop scan budget.
- **IR drop feed points** are a model of the chip: the top is fed at both
  ends of its TopMetal2 straps on the die edge, and the partition where the
  top's straps cross its pins (`flow/power_sources.py`). The chip's real
  pads or bumps are not known here. With 6.0 um TopMetal2 straps the top
  drops 0.655% on VDD and 0.668% on VSS (was 1.26% with 2.2 um straps,
  `runs/top_grid.rst`).
- **Top DRC** runs without the kit's extra rules (`[decks] extra_rules =
  false` in `signoff/turriff_rhe.toml`, as a release of over 10,000 cells
  does). A run with them on the final top of release 1.0 (same DEF as
  `signoff_call2`, `patience = 16`) had not finished after 3 hours 30 minutes,
  its deck of extra rules running on one core (`runs/signoff.rst`); none was
  tried on release 1.1, whose decap adds to the top's rows. The partition's
  DRC includes them.
- **DFI hold reference.** Sign-off at the top counts the DFI port budget
  from the register nearest the mean clock arrival of the top's own
  registers, flat timing from that of all registers, 51 ps apart at the
  fast corner. The partition's hold repair keeps 60 ps in hand on the DFI
  paths, so both pass (flat 0.097 ns in, 0.088 ns out in release 1.1, 0.065
  and 0.099 ns in `signoff_call5`), but which reference is right is not
  settled (`runs/dfi_hold.rst`).
- **Spares and decap.** There is no spare flop; an ECO builds a register
  from two spare MUX2 latches. The decap leaks 42 uW in each partition, five
  times its logic's leakage (0.15% of its power). At the top, 63 gaps of four
  sites or more, which the hold repair on extracted wires opened after
  routing, hold fill rather than decap. The metal-only ECO that uses the
  spares has not been tried (`runs/spare_decap.rst`).
- **South-edge strap.** Why the grid builder lays it was found only by
  leaving grid lines out; the floorplan stage takes it out by its width
  (`runs/top_edge_strap.rst`).
- **Reset check.** It runs without delays, so reset recovery, removal and
  glitches on the reset tree are left to the timing checks; all four
  partition instances run one netlist, and after release only the ports are
  checked, since registers fed from unwritten SRAMs hold X
  (`runs/reset_xcheck_top.rst`).
- **CI time.** With both grades, the clean-clone CI entry (`.ci/run`,
  `make -j7 ci`) passed in 796 s at commit `7aa598e` on an otherwise idle
  machine (run `ci16`), and in 1,451 s, over its 20 minutes, beside a
  `make signoff THREADS=8` call (run `ci15`); its longest path is the four
  coverage runs after the layout stages (`runs/ci_time.rst`). Before the
  grade was added, the
  clean-checkout CI entry (`.ci/run`, `make -j5 ci`, each
  function check a sign-off run of its own) passed in 667 s at commit
  `fee98de` with the machine otherwise nearly idle, against 1,116 s for the
  old command. Beside other heavy jobs it took 1,068 s, and at commit
  `4d3c377` of release 1.1, beside a sign-off run, 767 s
  (`runs/ci_time.rst`), so a shared or slower CI machine has less margin.
- **Hand-off.** The delivered SDC files need no part of the sign-off
  installation, but they name reference registers of the final layouts, and
  `make handoff` checks them against the sign-off runs of the same layouts,
  so it needs those runs in `build/signoff/` (`runs/handoff_sdc.rst`). The
  Liberty models cover the functional mode only (`runs/handoff.rst`).
- **RTL freeze** is declared at commit `42759a6`; coverage runs in CI from
  there on. Four changes to `rtl/` have been made since. Two touch only
  assertion lines that synthesis does not read (commits `5b526dd` and
  `7b5ab3a`). Two change the function, for faults that the testbench found
  at the DDR3-1333 timings and that apply at both grades (commits `e5712a2`
  and `87ea9d9`, `runs/bench_ddr3_1333.rst`); release 1.1 does not have
  them.
