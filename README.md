# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Routed layout, run r13](runs/r13_final.png)

## Status: release 1.0, signed off

Release 1.0 is the slice built from commit 39fcfa1. Run r13
(`runs/r13_release.rst`) ran `make signoff` on a clean checkout of that
commit with an empty build folder, in 255 minutes (248 of them in the
sign-off command), and ended in **SIGNOFF PASS** with every own report
passing. Its record check matched all figures that run r11 recorded in
`runs/signoff.csv`. Every figure below comes from r13. The plan's crossing
window stays open in `signoff/pending` (see "Open"), so the run was made
without `--release`. Later commits add documents and the pair timing
target, and change no RTL, constraint, layout script or sign-off
configuration.

## Targets and results

Figures marked "est." rest on the SRAMs' typical-only timing view or on their
abstract: timing of paths to and from SRAM pins (none of the worst paths below
touches one), the macros' power, and the IR drop, which uses the
specification's macro powers.

| Target                                   | Specification              | Measured                                                                       | Run |
|------------------------------------------|----------------------------|--------------------------------------------------------------------------------|-----|
| Write and read bandwidth, spread traffic | 544 Gb/s or more           | 544.0 write, 544.0 read Gb/s                                                   | r13 |
| One group, with host back-pressure       | 136 Gb/s or more           | 136.0 Gb/s                                                                     | r13 |
| Request latency, first beat to die       | 10 cycles or less          | 8 cycles at most                                                               | r13 |
| Read latency, die to first beat          | 8 cycles or less           | 5 cycles                                                                       | r13 |
| Mixed and random traffic                 | measured                   | 544.0 mixed, 347.6 random Gb/s                                                 | r13 |
| Setup, func, SS / TT / FF                | met                        | +39.0 / +195.3 / +254.8 ps                                                     | r13 |
| Hold, func, SS / TT / FF                 | met                        | +24.8 / +16.2 / +9.4 ps                                                        | r13 |
| Setup, shift, SS / TT / FF               | met                        | +2323.0 / +2504.0 / +2601.8 ps                                                 | r13 |
| Hold, shift, SS / TT / FF                | met                        | +29.3 / +19.7 / +10.2 ps                                                       | r13 |
| Skew within each domain, SS              | 80 ps or less              | 35.9 / 18.7 / 9.5 ps (core, tsv, mgt)                                          | r13 |
| Insertion delay, SS                      | 350 / 420 / 420 ps or less | 302.6 / 322.5 / 299.2 ps (core, tsv, mgt)                                      | r13 |
| Crossing arrival difference, every pair  | 60 ps or less              | 3.1 to 37.7 ps at SS, -3.2 to 24.6 ps at FF, all 7,540 pairs                   | r13 |
| Crossing window (plan)                   | 0 to 20 ps                 | missed at 3,733 of 7,540 pairs at SS, 365 at FF (open)                         | r13 |
| Static IR drop, est.                     | 3% a rail                  | 2.64% VDD (16.6 mV), 1.50% VSS (9.45 mV)                                       | r13 |
| Power, workload at SS, est.              | measured                   | 104.3 mW, 71.8 mW of it in the SRAMs                                           | r13 |
| SLVT share of cells                      | 28% or less                | 1.9% of the routed cells                                                       | r13 |
| Outline                                  | about 2:1, width 320 um    | core 326.322 x 164.160 um, die 330.642 x 168.480 um                            | r13 |
| Die area                                 | 55,710 um2 or less         | 55,706.6 um2                                                                   | r13 |
| Starting utilization                     | 46%                        | 45.7% (47.4% placed, 50.7% routed)                                             | r13 |
| Cells                                    | about 50,000               | 64,377 synthesized (64,098 logic), 97,235 routed                               | r13 |
| Scan chains                              | at most 800 each           | 24 chains, 419 to 733 flops, 37,253 bits flushed                               | r13 |
| Global-route overflow, router violations | none                       | 0 overflow at the last global route, 0 router violations, 0 DRC markers judged | r13 |
| Coverage                                 | 90% lines and branches     | 100% lines, 99.3% branches                                                     | r13 |
| Mutants                                  | 26 of 30, 14 of 20         | 29 of 30, 15 of 20 in control logic                                            | r13 |

## Closed and open

Closed: the specification, interface and design review documents, the
reference model, the full RTL (frozen at commit 9980324), the self-checking
testbench, the model of the die link, the divider phase and four-state reset
simulations, constraints for both modes, and the layout flow from synthesis
through floorplan, placement, clock trees, repair, routing, fill, the ECO
stage and GDS. `make signoff` runs all of it with the whole sign-off command
and the project's own reports, and signed off release 1.0 in run r13. The
global-route overflow at the SRAM channel mouths is cleared (run r08), the
cause of the earlier IR drop difference is written down (run r09), the
figures of `runs/signoff.csv` were recorded by run r11 and matched by r13,
and the ECO stage made no change on the final layout and repairs a bad input
(`make eco-case`, run r11). The hand-off is in `doc/integration.rst`, with
the arrival difference of every crossing pair in
`runs/r13_arrival_difference.txt` and the divider phase excerpt in
`runs/r13_release.rst`.

Open:

- The plan's crossing window of 0 to 20 ps (specification, clock tree
  section) is missed at 3,733 of 7,540 pairs at SS and 365 at FF; the
  specification's 60 ps limit is met at every pair, and hold is met. Three
  clock tree attempts (run r10) did not meet the window at both corners. It
  stays in `signoff/pending`, so the release run did not use `--release`.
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
when any item fails or cannot run. In r13 it took 255 minutes on fifteen
2.0 GHz cores, 7 of them to GDS and 248 in the sign-off command, most of it
in the single-threaded constraint audit of mode func at SS (r11 took 128
minutes on faster cores). `SIGNOFF_ARGS=--record` or `--release`
passes options to the sign-off command.

Other targets: `make bench`, `make mutants`, `make sims`, `make model` (the
Murphi protocol model, outside CI), `make synth`, `make place`, `make gds`,
`make eco` and `make eco-case`, `make clock-report`, `make crossing-report`,
`make scan-shift`, `make pin-order`, `make views` and `make pair-timing`
(the pass-through of two abutted copies, timed flat and with the models).

## Views

`make views` writes the hand-off views from the routed database
`build/layout/6_final.odb`, each timing model in a session of its own. Views
are built, never committed. For release 1.0 they were built from the layout
of run r13, in 2 min 33 s.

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
