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

**Status: not signed off.** See [Open items](#open-items).

## Targets and measured results

@TABLE@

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
| `make ci` | The test command that CI runs (`.ci/run`): function checks of both levels, the partition through global placement, equivalence of that netlist, early constraint checks of both levels, floorplan and scan rules |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run` on the partition and the top, and the own checks |
| `make channel-final`, `make top-final` | One level to GDS |
| `make model` | Murphi models |
| `make scan-shift reset-xcheck flat-timing` | Own checks: scan shift through every chain, four-state reset check, flat timing across the hierarchy |

## Open items

@OPEN@
