# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Routed layout, run r12](runs/r12_final.png)

## Status: not signed off

The figures below come from run r12 (`runs/r12_release.rst`), which ran
`make signoff` on a clean checkout of commit e30aa95 with an empty build
folder, as the release candidate, in 211 minutes. The layout, the project's
own reports and 24 of the sign-off checks passed, and the 22 figures that it
measured equal those that run r11 recorded in `runs/signoff.csv`. It ended
in **SIGNOFF FAIL**: the constraint audit of mode func at SS, one session on
one thread, had not finished when the time-out of 180 minutes stopped it on
this machine's 2.0 GHz cores, so the checks clocks, sdc, constrained and
exceptions could not run and record missed four figures. In run r11 (commit
e7abb95, same design, constraints and sign-off configuration, and the same
figures) the whole command signed off in 124 minutes on another machine.
The configuration now gives the command a patience of 6 (360 minutes); the
next whole run, about five hours here, was not made. **Release 1.0 is not
declared** until a clean-checkout `make signoff` passes.

## Targets and results

Figures marked "est." rest on the SRAMs' typical-only timing view or on their
abstract: timing of paths to and from SRAM pins (none of the worst paths below
touches one), the macros' power, and the IR drop, which uses the
specification's macro powers.

| Target                                   | Specification              | Measured                                                                       | Run |
|------------------------------------------|----------------------------|--------------------------------------------------------------------------------|-----|
| Write and read bandwidth, spread traffic | 544 Gb/s or more           | 544.0 write, 544.0 read Gb/s                                                   | r12 |
| One group, with host back-pressure       | 136 Gb/s or more           | 136.0 Gb/s                                                                     | r12 |
| Request latency, first beat to die       | 10 cycles or less          | 8 cycles at most                                                               | r12 |
| Read latency, die to first beat          | 8 cycles or less           | 5 cycles                                                                       | r12 |
| Mixed and random traffic                 | measured                   | 544.0 mixed, 347.6 random Gb/s                                                 | r12 |
| Setup, func, SS / TT / FF                | met                        | +39.0 / +195.3 / +254.8 ps                                                     | r12 |
| Hold, func, SS / TT / FF                 | met                        | +24.8 / +16.2 / +9.4 ps                                                        | r12 |
| Setup, shift, SS / TT / FF               | met                        | +2323.0 / +2504.0 / +2601.8 ps                                                 | r12 |
| Hold, shift, SS / TT / FF                | met                        | +29.3 / +19.7 / +10.2 ps                                                       | r12 |
| Skew within each domain, SS              | 80 ps or less              | 35.9 / 18.7 / 9.5 ps (core, tsv, mgt)                                          | r12 |
| Insertion delay, SS                      | 350 / 420 / 420 ps or less | 302.6 / 322.5 / 299.2 ps (core, tsv, mgt)                                      | r12 |
| Crossing arrival difference, every pair  | 60 ps or less              | 3.1 to 37.7 ps at SS, -3.2 to 24.6 ps at FF, all 7,540 pairs                   | r12 |
| Crossing window (plan)                   | 0 to 20 ps                 | missed at 3,733 of 7,540 pairs at SS, 365 at FF (open)                         | r12 |
| Static IR drop, est.                     | 3% a rail                  | 2.64% VDD (16.6 mV), 1.50% VSS (9.45 mV)                                       | r12 |
| Power, workload at SS, est.              | measured                   | 104.3 mW, 71.8 mW of it in the SRAMs                                           | r12 |
| SLVT share of cells                      | 28% or less                | 1.9% of the routed cells                                                       | r12 |
| Outline                                  | about 2:1, width 320 um    | core 326.322 x 164.160 um, die 330.642 x 168.480 um                            | r12 |
| Die area                                 | 55,710 um2 or less         | 55,706.6 um2                                                                   | r12 |
| Starting utilization                     | 46%                        | 45.7% (47.4% placed, 50.7% routed)                                             | r12 |
| Cells                                    | about 50,000               | 64,377 synthesized (64,098 logic), 97,235 routed                               | r12 |
| Scan chains                              | at most 800 each           | 24 chains, 419 to 733 flops, 37,253 bits flushed                               | r12 |
| Global-route overflow, router violations | none                       | 0 overflow at the last global route, 0 router violations, 0 DRC markers judged | r12 |
| Coverage                                 | 90% lines and branches     | 100% lines, 99.3% branches                                                     | r12 |
| Mutants                                  | 26 of 30, 14 of 20         | 29 of 30, 15 of 20 in control logic                                            | r12 |

## Closed and open

Closed: the specification, interface and design review documents, the
reference model, the full RTL (frozen at commit 9980324), the self-checking
testbench, the model of the die link, the divider phase and four-state reset
simulations, constraints for both modes, and the layout flow from synthesis
through floorplan, placement, clock trees, repair, routing, fill, the ECO
stage and GDS. `make signoff` runs all of it with the whole sign-off command
and the project's own reports. The global-route overflow at the SRAM channel
mouths is cleared (run r08), the cause of the earlier IR drop difference is
written down (run r09), the figures of `runs/signoff.csv` were recorded by
run r11 and reproduced by r12, and the ECO stage made no change on the
final layout and repairs a bad input (`make eco-case`, run r11). The
hand-off is in `doc/integration.rst`, with the arrival difference of every
crossing pair in `runs/r12_arrival_difference.txt` and the divider phase
excerpt in `runs/r12_release.rst`.

Open:

- Sign-off of the release candidate: run r12 stopped in the constraint
  audit at the 180-minute time-out (see "Status"). A whole `make signoff`
  with the patience of 6 is the next run, and release 1.0 follows it.
- The plan's crossing window of 0 to 20 ps (specification, clock tree
  section) is missed at 3,733 of 7,540 pairs at SS and 365 at FF; the
  specification's 60 ps limit is met at every pair, and hold is met. Three
  clock tree attempts (run r10) did not meet the window at both corners. It
  stays in `signoff/pending`, so a release run cannot use `--release`.
- The kit has one set of RC extraction rules, so the corners differ in cells
  only.
- SRAM timing and power rest on a typical-only view and an abstract (the
  "est." rows).
- The timing models were compared with flat timing only at the pass-through
  of two abutted copies (`make pair-timing`, within 3.6 ps at every bit and
  corner, run r13). No top with sixteen copies has been timed.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, design, bench, goals, coverage and
placement, the mutants, the project's own simulations and model check, the
flow to the routed layout with its placement check, SLVT share, equivalence
and the early sign-off check.

The full run is

    make signoff

It builds every stage to GDS from an empty build folder, runs the whole
`signoff run signoff/xbar_slice.toml` and the project's own reports on the
routed layout (clock report, crossing report, scan shift through every chain,
four-state reset and divider phase simulations, SLVT share and the placement
check), and ends with a summary in `build/full_run/summary.txt`. It fails
when any item fails or cannot run. In r12 it took 211 minutes, 7 of them to
GDS and 204 in the sign-off command, whose func constraint audit was stopped
at 180 minutes; with the patience of 6 the whole run is expected to take
about five hours on 2.0 GHz cores (r11 took 128 minutes on another
machine). `SIGNOFF_ARGS=--record` or `--release`
passes options to the sign-off command.

Other targets: `make bench`, `make mutants`, `make sims`, `make model` (the
Murphi protocol model, outside CI), `make synth`, `make place`, `make gds`,
`make eco` and `make eco-case`, `make clock-report`, `make crossing-report`,
`make scan-shift`, `make pin-order`, `make views` and `make pair-timing`
(the pass-through of two abutted copies, timed flat and with the models).

## Views

`make views` writes the hand-off views from the routed database
`build/layout/6_final.odb`, each timing model in a session of its own. Views
are built, never committed. For the release candidate they were built from
the layout of run r12, in 2 min 45 s.

| View                                  | Path under `build/views/`                     | Target              |
|---------------------------------------|-----------------------------------------------|---------------------|
| Layout                                | `xbar_slice.gds`                              | `make view-gds`     |
| Abstract                              | `xbar_slice.lef`                              | `make view-lef`     |
| Netlist                               | `xbar_slice.v`                                | `make view-netlist` |
| Liberty, func and shift at SS, TT, FF | `xbar_slice_{func,shift}_{SS,TT,FF}.lib`      | `make view-liberty` |
| Parasitics per corner                 | `xbar_slice_{SS,TT,FF}.spef`                  | `make view-spef`    |
| Constraints per mode                  | `xbar_slice_{func,shift}.sdc`                 | `make view-sdc`     |
| Pin order per edge                    | `xbar_slice_{north,south,west,east}_pins.txt` | `make view-pins`    |

`make views` builds them all. The pin order tables of `doc/pin_order.rst`
are generated from the same DEF by `make pin-order`.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools listed with their versions and
steps in `tools/README.rst`, as well as OpenROAD, KLayout, Verilator and
Python 3. `build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: clocks, divider, pipeline, resets, floorplan,
  clock tree, scan, power.
- `doc/interface.rst`: ports, protocols, registers, resets, latency,
  ordering.
- `doc/integration.rst`: the datasheet for chip integration: outline,
  placement of sixteen copies, pin order, clocks, timing models, power,
  resets, scan, and what was not checked.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/README.rst`: the table of runs and their records.
