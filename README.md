# Turriff-RHE

Turriff-RHE is the row-hammer and disturbance test engine of a DRAM
characterization chip, built in IHP SG13G2. It drives four x16 DDR3 devices
through DFI 1:4 PHYs, hammers chosen victim rows at the rate that tFAW
allows, counts every neighbor activation that each victim sees, reads the
victims back and logs every flipped bit with its exposure. One channel
partition (`rhe_channel`) is hardened once and placed four times under the
top (`turriff_rhe`), which holds the host packet interface, the phase
sequencer, the flip-log merge, the result buffer and the eye-scan trace
pass-through. It runs at two speed grades from one RTL and one layout per
level: 1,100 MT/s with dfi_clk at 137.5 MHz (7.272 ns), and DDR3-1333 with
dfi_clk at 166.67 MHz (6.000 ns).

![Routed channel partition](runs/rhe_channel_route.png)

**Status: signed off on both levels at both grades at commit `9671280`:
SIGNOFF PASS on all four configurations, and every own target met.** Six
faults of release 2.0's RTL are mended (see [Known faults of release
2.0](#known-faults-of-release-20) and `runs/rtl_mends.rst`), and both levels
were laid out again at 6.000 ns in release 1.1's outline and pins. The
first call on those layouts, `signoff_call8`, missed one own target, the
top's dfi_clk skew with SRAM pins across the hierarchy (0.866 ns against
0.8 ns). The top's clock tree stage now holds that skew, and a new ECO stage
on the routed top repairs setup at sign-off's maximum RC
(`runs/top_skew.rst`). One `make signoff THREADS=14` call from a clean clone
of `9671280` with an empty build folder, `signoff_call9`, then gave SIGNOFF
PASS on all four configurations (the partitions at 42 and 43 minutes, the
tops at 72 and 73), and all own checks passed; make ended with exit status
0 at 76.6 minutes (`runs/signoff.rst`). `signoff/pending` is empty. The
release bars (`make release`) and the hand-off (`make handoff`) passed on
that call's build: this is [Release 3.0](#release-30). Later commits
change records and documents only. What is still open is listed under
[Open items](#open-items).

| Grade | Configuration, partition | Configuration, top | dfi_clk | Status |
|---|---|---|---|---|
| 1,100 MT/s | `rhe_channel` | `turriff_rhe` | 7.272 ns | SIGNOFF PASS (`signoff_call9`), own targets met |
| DDR3-1333 | `rhe_channel_1333` | `turriff_rhe_1333` | 6.000 ns | SIGNOFF PASS (`signoff_call9`), own targets met |

The integration notes (`doc/integration.rst`, section *Choosing the speed
grade*) say which delivered constraint files belong to each grade. The
layouts, views and GDS are the same for both.

## Targets and measured results

Every figure comes from the call `signoff_call9` (`runs/signoff.rst`): its
four sign-off runs and the own checks that it ran on the same layouts.
Where one figure serves both grades (hold, clocks, area, layout rules), it
stands in both columns.

| Target (requirements) | Limit | Partition, 1,100 MT/s | Partition, DDR3-1333 | Top, 1,100 MT/s | Top, DDR3-1333 | Source |
|---|---|---|---|---|---|---|
| dfi_clk period, setup uncertainty | 7.272 / 6.000 ns, 3% | 7.272 ns, 0.218 ns | 6.000 ns, 0.180 ns | 7.272 ns, 0.218 ns | 6.000 ns, 0.180 ns | grade files |
| Setup at slow corner, 5% OCV | >= 0 | +0.750 ns | +0.088 ns | +1.292 ns | +0.058 ns | sign-off slack |
| Hold, every corner, func and shift | >= 0 | +0.060 ns | +0.060 ns | +0.051 ns | +0.051 ns | sign-off slack |
| Flat timing across the hierarchy, both modes, slow and fast | >= 0 | | | pass, 4 sessions: dfi_clk setup +1.292 ns, DFI hold +0.054 ns in, +0.159 ns out | pass, 4 sessions: dfi_clk setup +0.058 ns, DFI hold +0.054 ns in, +0.159 ns out | `make flat-timing` |
| DFI budgets 3.3 ns out, 2.9 ns in; host 5.0 ns; pass-through 4.4 ns | as stated | pass | pass | pass | pass | sign-off sdc, slack |
| SRAM pins: setup slow, hold fast | >= 0 | read data +1.453 ns, hold +0.124 ns | read data +0.219 ns, hold +0.124 ns | | | `make channel-sram-timing` |
| dfi_clk insertion to every sink | 5.1 / 4.2 ns | 1.557 ns (partition alone) | 1.557 ns | 3.167 ns | 3.167 ns | `flow/report_clock.py` |
| dfi_clk skew with SRAM pins, partition / hierarchy | 0.6 / 0.8 ns | 0.490 ns | 0.490 ns | 0.719 ns | 0.719 ns | same |
| host_clk, trace_clk insertion and skew | 3.0, 0.5 ns | | | 1.172 / 1.776 ns, 0.068 / 0.037 ns | the same | same |
| Hold-repair cells | 10% of cell area | 0.63% | 0.63% | 2.90% | 2.90% | `flow/report_hold_area.py` |
| Outline and pins | release 1.1's | equal, 554 pins | equal | 4416.48 x 2003.40 um | the same | `flow/pin_table.py`, `flow/check_floorplan.py` |
| Outline goals (die area) | 1,660,000 / 8,860,000 um2 | 1,657,520 um2 | 1,657,520 um2 | 8,847,976 um2 | 8,847,976 um2 | sign-off goals |
| Utilization of the partition core | reported | 55.3% with spares | 55.3% | | | sign-off placement |
| Partitions in a row on the south edge, channels | <= 40 um | | | 39.84 um | 39.84 um | `flow/check_floorplan.py` |
| Scan chains | 5 / 4, <= 1,000 flops | 5 chains, at most 989 | 5 chains, at most 989 | 4 chains, at most 733, 2 lockup latches | the same | `make scan-shift` |
| Static IR drop (typical corner, bench workload) | 1.0% / 1.5% | 0.060% | 0.072% | 0.663% | 0.772% | sign-off ir |
| Power, typical corner, bench workload | | 28.45 mW | 33.36 mW | 142.22 mW | 165.37 mW | sign-off power |
| Sustained activates per 1,000 DFI cycles | 571 / 533 | | | 571 | 533 | sign-off goals, bench run `workload` |
| DRC, LVS | clean | pass | pass | pass | pass | sign-off drc, lvs |
| Cells at synthesis | plan 17,000 / 13,000 | 32,597 (4,944 flops) | 32,597 | 10,298 (2,931 flops) | 10,298 | sign-off size |
| Line and branch coverage | 90% | 100% / 99.6% | 100% / 99.6% | 99.7% / 98.6% | 99.7% / 98.6% | sign-off coverage |
| Mutants: all / control | 85% / 70% | 100% / 95% | 100% / 95% | 96.7% / 90% | 96.7% / 90% | sign-off mutants |
| Gate-level simulation | every run, four starts | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim |
| Four-state reset check | no control output unknown | pass | | pass | | `make reset-xcheck` |

## Release 3.0

Release 3.0 is commit `9671280`, the commit of `signoff_call9`. On that
call's build, with nothing rebuilt, `make -j4 release THREADS=3` gave
SIGNOFF PASS with `--release` on all four configurations (56 minutes), and
`make handoff` passed its checks (8 minutes): the abstracts' pins against
the DEFs (554 and 1,881 pins), the top's models against flat timing at
every corner (worst difference 10.2 ps, tolerance 20 ps), and the delivered
SDC files against the call's sign-off runs (largest difference 0.000156 ns,
tolerance 0.010 ns), each spoiled input failing (`runs/signoff.rst`). Each
release run notes that the kit's extra DRC rules were not run, as for any
release of over 10,000 cells. The manifests name `9671280` with uncommitted
changes: the two partition power tables' comment line, which the call
rewrote and which is committed in the next commit.

| Change | Release 2.0 (`signoff_call7`) | Release 3.0 (`signoff_call9`) |
|---|---|---|
| RTL | release 2.0's | the six faults below mended (`d4cc690`, `10c70f4`) |
| Partition flops, cells at synthesis | 4,888, 32,320 | 4,944, 32,597 |
| Top flops, cells at synthesis | 2,423, 8,083 | 2,931, 10,298 |
| Partition setup at 7.272 ns / 6.000 ns | +0.937 / +0.053 ns | +0.750 / +0.088 ns |
| Top setup at 7.272 ns / 6.000 ns | +1.642 / +0.408 ns | +1.292 / +0.058 ns |
| Hold, partition / top | +0.054 / +0.050 ns | +0.060 / +0.051 ns |
| dfi_clk skew with SRAM pins, partition / hierarchy | 0.407 / 0.661 ns | 0.490 / 0.719 ns |
| Hold-repair area, partition / top | 0.61% / 2.22% | 0.63% / 2.90% |
| Partition utilization | 54.4% with spares | 55.3% with spares |
| Layout flow | | ECO stage on the routed layout of each level (setup at sign-off's maximum RC, by sizing); the top's tree stage holds the skew with SRAM pins |
| `make signoff` | 134.4 min at `THREADS=14` | 76.6 min at `THREADS=14` |

## Release 2.0

Release 2.0 is commit `8fe4a50`, the commit of `signoff_call7`.
Against release 1.1 it adds the DDR3-1333 grade on the same outline and
pins, so either grade drops into the integrator's floorplan. What changed:

| Change | Release 1.1 (`signoff_call3`) | Release 2.0 (`signoff_call7`) |
|---|---|---|
| Speed grades signed off | 1,100 MT/s | 1,100 MT/s and DDR3-1333, one layout per level |
| Layout closed at | 7.272 ns | 6.000 ns (`runs/closure_1333.rst`) |
| SRAM read path | pin buffer on each read-data pin, balanced clocks | capture flop fixed under the pin, no buffer; read clocks 0.31 to 0.45 ns early on buffers of their own |
| RTL | release 1.0's | two faults fixed (`e5712a2`, `87ea9d9`), and the read contexts' timers, read-tag logic and neighbor inverse map re-pipelined with every port cycle-exact (`runs/rtl_1333_paths.rst`) |
| Partition flops, cells at synthesis | 4,861, 31,742 | 4,888, 32,320 |
| Partition setup at 7.272 ns / 6.000 ns | +0.349 ns / none | +0.937 ns / +0.053 ns |
| Top setup at 7.272 ns / 6.000 ns | +1.075 ns / none | +1.642 ns / +0.408 ns |
| Hold, partition / top | +0.090 / +0.085 ns | +0.054 / +0.050 ns |
| dfi_clk skew with SRAM pins, partition / hierarchy | 0.268 / 0.451 ns | 0.407 / 0.661 ns |
| Hold-repair area, partition / top | 0.43% / 1.68% | 0.61% / 2.22% |
| Partition utilization | 53.5% with spares | 54.4% with spares |
| Delivered SDC | one grade | the functional constraints of each grade at each corner, and scan shift once (`runs/handoff_sdc.rst`) |
| `make signoff` | 99 min at `THREADS=8`, two configurations | 134.4 min at `THREADS=14`, four configurations |

Known faults of release 1.1 and release 1.0, both fixed in release 2.0 and
found by the testbench at the DDR3-1333 timings (`runs/bench_ddr3_1333.rst`):

- **A hammer-phase PRE could not take phase 0** (fixed in `e5712a2`). At
  DDR3-1333 timings the PRE of an ACT on phase 0 moved onto the next tFAW
  window's ACT slot, and the workload gave 521 activates per 1,000 cycles
  against 533. At 1,100 MT/s the ACTs fall on even clocks and their PREs on
  odd ones, so the rate there was not affected.
- **REF and raw commands did not wait for tRFC** (fixed in `87ea9d9`). A
  channel that held a due REF through the hammer phase could send a second
  REF 128 nCK after the first, inside tRFC. No run at 7.272 ns met it, but
  nothing in release 1.1 prevents it at that grade either.

Release 1.1 is commit `c5983a9` and rests on
`signoff_call3`; release 1.0 is commit `f216ae2` and
rests on `signoff_call2` (`runs/signoff.rst`). Both sign off the 1,100 MT/s
grade only.

Delivered:

- RTL of both levels (`rtl/`), constraints of both modes and a file for
  each grade (`constraints/`), layout scripts (`flow/`) and the tool steps
  (`tools/`), from which `make signoff` rebuilds and judges both levels from
  a clean checkout.
- `make handoff`: GDS, LEF, Liberty at the slow, typical and fast corners,
  netlists with and without supply pins, SPEF at the three RC corners, the
  functional SDC of each grade and the scan-shift SDC at each corner as the
  timer holds them, the clock and hold-repair reports and a manifest, for
  each level under `build/handoff/` (`runs/handoff.rst`,
  `runs/handoff_sdc.rst`).
- Integration notes (`doc/integration.rst`), specification, interface and
  design review (`doc/`), the testbench (`tb/`) and the run records
  (`runs/`).

## Known faults of release 2.0

All six were found by running the partition and the top on the RTL, and
all are mended at `1374970` (commits `d4cc690` and `10c70f4`), each with a test
that fails on release 2.0's RTL (`runs/rtl_mends.rst`).

- **RAW_CMD writes could be lost or doubled** (serious). A write that came
  while an earlier raw command waited, for example behind the channel's own
  REF, replaced it, and one in the cycle of the issue went out twice. A
  mode-register sequence sent with refresh on came out wrong in 8 to 16 of
  24 channel sequences. Each write is now one command, in order.
- **The channel's own REF could follow a raw MRS, ZQCS, ZQCL or REF too
  soon** (serious), inside tMOD, tZQCS, tZQoper or tRFC, and could go out
  while a raw ACT held a row open. The channel now holds its own commands
  for those times and postpones its REF until a raw PRE closes such a row.
- **A start refused in the cycle in which a phase ended** shared that
  phase's phase_done pulse. Each event now has a cycle of its own.
- **One channel's flip records drained at 2 every 7 cycles**, under the
  host's 50 million a second at 7.272 ns. Four flip credits now carry 4 in 7.
- **cfg_req_wdata took the command FIFO's unqualified word** on every
  register read. No function failed, but 32 flops a channel sampled a word
  that the other clock was writing. It now loads with writes only.
- **An RTL assertion fired when a scan shift began during a phase.** The
  assertions now judge nothing while scan_mode is 1.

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
| `make signoff THREADS=14` | Both levels from a clean checkout to GDS at 6.000 ns (each with an ECO stage on its routed layout), then `signoff run` on all four configurations (each grade's partition and then its top, the two grades side by side on half of `THREADS` each), and the own checks at both grades; `signoff_call9` passed in 76.6 minutes (the default is `THREADS=4`) |
| `make signoff-1100`, `make signoff-1333` | The whole runs of one grade on the same layouts, with the partition's power written into that grade's top IR model in between |
| `make -j4 release THREADS=3` | `signoff run --release` on all four configurations of the build that `make signoff` made, each into `build/release/` |
| `make handoff` | The hand-off views of both levels into `build/handoff/`, with the constraints of each grade and a manifest, checked against the layouts and the sign-off runs (`runs/handoff.rst`, `runs/handoff_sdc.rst`) |
| `make channel-final`, `make top-final` | One level to GDS |
| `make ... GRADE=1100` | The layout stages at the 1,100 MT/s grade, with `constraints/dfi_grade_1100.sdc` read ahead of the functional constraints; the default `GRADE=1333` builds the layout that both grades sign off |
| `make trial-1333`, `make channel-path-classes` | The partition synthesized and placed in `build/grade_1333/`, and its worst paths by class at any stage (`CLASSES_STAGE`, `CLASSES_SPEF`; `runs/trial_1333_place.rst`, `runs/closure_1333.rst`) |
| `make model` | Murphi models |
| `make bench-saturation` | Long testbench run outside sign-off and CI that drives one victim's exposure past `2**20 - 1` |
| `make scan-shift reset-xcheck channel-targets top-targets channel-sram-timing` and `make flat-timing FLAT_GRADE=1333` (or `1100`) | Own checks: scan shift through every chain, four-state reset check of the top RTL and netlist, clock insertion and skew, hold-repair area, grid shapes against the grid scripts, spare cells and decap, the partition's outline and pins against release 1.1, SRAM pin timing at both grades, and flat timing across the hierarchy at the named grade |

## Open items

`signoff/pending` is empty. The items below are limits of what was checked
or modelled, and weaknesses found along the way.

- **DFI input hold at the fast corner.** The skew target across the
  hierarchy is met by delaying each partition's clock pin one buffer
  (`runs/top_skew.rst`), which moves each channel's DFI hold window toward
  the outputs. The inputs keep +0.077 ns at sign-off and +0.054 ns in flat
  timing (against +0.144 and +0.254 ns before), the outputs +0.212 and
  +0.159 ns. Both are met with the 50 ps hold uncertainty included, but
  this is now the tightest hold of the top. More DFI hold margin inside the
  partition, or SRAM read clocks less early there, would give it back.
- **Setup margin at DDR3-1333.** The top passes at 6.000 ns with
  +0.058 ns, and flat timing across the hierarchy with +0.058 ns: a command
  FIFO read pointer into the sequencer, whose read word carries a chain of
  delay cells that hold repair placed for the shift mode on a path shared
  with the setup path. The flow's repairs time wires on nominal RC; both
  levels now end with an ECO stage that sizes cells on the routed layout at
  sign-off's maximum RC (one cell in the partition, six at the top).
- **The 4.2 ns insertion limit** at DDR3-1333 is an assumption about the
  PHY's capture window (specification, *Speed grades*), to be confirmed
  against the PHY's timing at 666.67 MHz. The layout has 3.167 ns
  (`signoff_call9`).
- **The top's Liberty model** gives dfi_clk a minimum period of 5.480 ns,
  below the partition's own 5.853 ns; both grades clear both, but an
  integrator reading the top's model alone would not see the partition's
  limit (`runs/handoff_sdc.rst`).
- **Mutant survivors.** Four are left, each with the reason that no
  interface rule sees it: the partition's neighbor-finder round-robin
  pointer (106), and at the top a write-data queue register without reset
  (19), a read context's exposure clear that a later copy always overwrites
  (94) and a bank start that never meets a context grant (108). Scores:
  partition 100% / 95%, top 96.7% / 90% (`runs/rtl_mends.rst`).
- **DDR3-1333 mutants** run in the faster grade's whole runs of `make
  signoff`, not in CI, which has no room for their 72 CPU minutes
  (`runs/ci_time.rst`).
- **Refresh case at 1,100 MT/s.** The case is release 1.1's, byte for byte,
  and passed on release 2.0's RTL. Most of channel 0's closes there come
  from a REF, which REOPEN_COUNT does not count: at dfi_clk periods of 7.20
  to 7.34 ns it counted 1 to 4 closes, against 16 to 32 for the DDR3-1333
  case. A latency change can make the 1,100 MT/s check fail without a fault
  of the design (`runs/bench_ddr3_1333.rst`).
- **Bench gaps.** The partition bench (`tb/rhe_channel_tb.sv`, runs
  `done` and `raw`), which covers what the top's sequencer never asks of a
  channel (refused starts, raw commands cycle by cycle), runs in sign-off's
  coverage and mutation checks only, not in its bench check and not at a
  release. The timing side of a one-domain reset (only the function is
  simulated) and a dfi reset in the middle of a write phase are not
  covered. Exposure saturation is covered by `make bench-saturation`,
  outside sign-off and CI, at 1,100 MT/s only
  (`runs/exposure_saturation.rst`).
- **Bench checks tighter or looser than the interface.** The device model
  holds every command after an MRS to tMOD (12 nCK), MRS included, where
  DDR3 allows tMRD (4 nCK) between two MRS; the design meets the 12. A read
  restart after discarded beats must come exactly five cycles after the
  last beat, the design's own latency, where the interface says only that
  RDs restart once the last beat has returned. The device model lets a
  REF be up to 40 cycles late after a raw command's hold or a REFRESH
  write of 0, looser than the interface's bound for the latter. That bound,
  and the lowest tREFI at which every phase ends, were checked in a
  simulation of the partition outside the repository (46,506 and 3,336
  cases), not by the project's benches.
- **Size.** The partition synthesizes to 32,597 cells (4,944 flops)
  against the planned 17,000, and the top to 10,298 (2,931 flops) against
  13,000. Neither was padded or cut. The partition's flop budget is the
  5,000 that its five chains of 1,000 hold (the plan's 4,900 is passed by
  44); the chains keep 56 spare places. V = 4 rests on that budget: V = 5
  adds 304 flops, 5,248 in all.
- **IR drop feed points** are a model of the chip: the top is fed at both
  ends of its TopMetal2 straps on the die edge, and the partition where the
  top's straps cross its pins (`flow/power_sources.py`). The chip's real
  pads or bumps are not known here.
- **Top DRC** runs without the kit's extra rules (`[decks] extra_rules =
  false`, as a release of over 10,000 cells does). A run with them on the
  top of release 1.0 had not finished after 3 hours 30 minutes
  (`runs/signoff.rst`); none was tried since. The partition's DRC includes
  them.
- **DFI hold reference.** Sign-off at the top counts the DFI port budget
  from the register nearest the mean clock arrival of the top's own
  registers, flat timing from that of all registers. Both pass, but which
  reference is right is not settled (`runs/dfi_hold.rst`).
- **Spares and decap.** There is no spare flop; an ECO builds a register
  from two spare MUX2 latches. The metal-only ECO that uses the spares has
  not been tried (`runs/spare_decap.rst`).
- **Reset check.** It runs without delays, so reset recovery, removal and
  glitches on the reset tree are left to the timing checks
  (`runs/reset_xcheck_top.rst`).
- **CI time.** The clean-clone CI entry (`.ci/run`, `make -j7 ci`) passed
  in 678 s with an empty HOME on an otherwise idle machine (run `ci19`,
  commit `6a4b29c`), against 1,138 s at release 2.0 on another machine
  (`ci18`); the two machines are not compared further (`runs/ci_time.rst`).
- **Release and hand-off.** `make release` and `make handoff` were not run
  on this commit; release 2.0's were (`runs/signoff.rst`,
  `runs/handoff.rst`).
- **Antennas across the partitions' edges.** The kit's antenna deck with
  its exemption for protection joined only on a higher metal taken out
  found no item in the top's GDS; it was run once outside make, is not a make
  target, and its probe covered a join on Metal2 only
  (`runs/top_antenna_strict.rst`).
- **Hand-off.** The delivered SDC files name reference registers of the
  final layouts, and `make handoff` checks them against the sign-off runs
  of the same layouts, so it needs those runs in `build/signoff/`
  (`runs/handoff_sdc.rst`). The Liberty models cover the functional mode
  only, and the model-against-flat check runs at DDR3-1333, the layout's
  grade (`runs/handoff.rst`).
- **RTL freeze** was declared at commit `42759a6`. Since then the RTL
  changed for the two faults of release 1.1 (`e5712a2`, `87ea9d9`) and for
  the re-pipelining at 6.000 ns (`0b73a48`, `c108681`, `2f658dc`), and for
  the six faults of release 2.0 (`d4cc690`, `10c70f4`); two other commits
  touched only assertion lines (`5b526dd`, `7b5ab3a`).
