# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Routed layout of release 1.1, run r15](runs/r15_final.png)

## Status: release 1.1, signed off

Release 1.1 is release 1.0 with ECO 1, built from commit 4a56831. Release
1.0 (commit 39fcfa1, signed off by run r13) has a functional fault: when
rst_mgt_n falls while a second configuration packet waits in port 0's input
registers, the port hands that packet to the configuration unit during the
reset drain, and it is answered ABORT and never written, where the interface
document performs it after the reset (design review, case F1). ECO 1 fixes
it as a functional ECO on release 1.0's routed database: 6 cells added, 3
removed, none moved, 19 nets rerouted (run r14, `runs/r14_eco1.rst`). The
bench case that finds the fault fails on release 1.0's RTL and passes on
the ECO.

Run r15 (`runs/r15_release.rst`) ran `make signoff` on a clean checkout of
4a56831 with an empty build folder, in 179 minutes: it rebuilt release 1.0
to GDS, applied ECO 1 to GDS, and ran the whole sign-off command on both
configurations side by side. Both ended in **SIGNOFF PASS**, and every own
report on the ECO database passed. The release configuration's record
matched all 28 figures of `runs/signoff.csv`; the ECO configuration's
figures were recorded by r15 (`--record`), and a later partial run matched
22 of them. Every figure below comes from r15
on release 1.1. The plan's crossing window stays open in `signoff/pending`
(see "Open"), so neither run used `--release`.

## Targets and results

Figures marked "est." rest on the SRAMs' typical-only timing view or on their
abstract: timing of paths to and from SRAM pins (none of the worst paths below
touches one), the macros' power, and the IR drop, which uses the
specification's macro powers.

| Target                                   | Specification              | Measured, release 1.1                                                          | Run |
|------------------------------------------|----------------------------|--------------------------------------------------------------------------------|-----|
| Write and read bandwidth, spread traffic | 544 Gb/s or more           | 544.0 write, 544.0 read Gb/s                                                   | r15 |
| One group, with host back-pressure       | 136 Gb/s or more           | 136.0 Gb/s                                                                     | r15 |
| Request latency, first beat to die       | 10 cycles or less          | 8 cycles at most                                                               | r15 |
| Read latency, die to first beat          | 8 cycles or less           | 5 cycles                                                                       | r15 |
| Mixed and random traffic                 | measured                   | 544.0 mixed, 347.6 random Gb/s                                                 | r15 |
| Setup, func, SS / TT / FF                | met                        | +38.8 / +195.4 / +254.8 ps                                                     | r15 |
| Hold, func, SS / TT / FF                 | met                        | +24.5 / +16.4 / +9.4 ps                                                        | r15 |
| Setup, shift, SS / TT / FF               | met                        | +2323.2 / +2503.4 / +2601.5 ps                                                 | r15 |
| Hold, shift, SS / TT / FF                | met                        | +29.6 / +19.1 / +9.9 ps                                                        | r15 |
| Skew within each domain, SS              | 80 ps or less              | 35.9 / 18.7 / 9.5 ps (core, tsv, mgt)                                          | r15 |
| Insertion delay, SS                      | 350 / 420 / 420 ps or less | 302.6 / 322.5 / 299.2 ps (core, tsv, mgt)                                      | r15 |
| Crossing arrival difference, every pair  | 60 ps or less              | 3.0 to 37.7 ps at SS, -3.2 to 24.6 ps at FF, all 7,540 pairs                   | r15 |
| Crossing window (plan)                   | 0 to 20 ps                 | missed at 3,733 of 7,540 pairs at SS, 365 at FF (open)                         | r15 |
| Static IR drop, est.                     | 3% a rail                  | 2.64% VDD (16.6 mV), 1.50% VSS (9.45 mV)                                       | r15 |
| Power, workload at SS, est.              | measured                   | 104.3 mW, 71.8 mW of it in the SRAMs                                           | r15 |
| SLVT share of cells                      | 28% or less                | 1.9% of the routed cells                                                       | r15 |
| Outline                                  | about 2:1, width 320 um    | core 326.322 x 164.160 um, die 330.642 x 168.480 um                            | r15 |
| Die area                                 | 55,710 um2 or less         | 55,706.6 um2                                                                   | r15 |
| Starting utilization                     | 46%                        | 45.7% at the floorplan of release 1.0, 50.7% routed                            | r15 |
| Cells                                    | about 50,000               | 64,033 synthesized from the patched RTL (63,749 logic), 97,238 routed          | r15 |
| Scan chains                              | at most 800 each           | 24 chains, 419 to 733 flops, 37,253 bits flushed                               | r15 |
| Router violations, DRC                   | none                       | 0 router violations, 0 DRC markers judged                                      | r15 |
| ECO 1 patch                              | no start cell moved        | 6 cells added, 3 removed, 0 moved, 19 nets rerouted                            | r15 |
| Coverage                                 | 90% lines and branches     | 100% lines, 99.3% branches                                                     | r15 |
| Mutants                                  | 26 of 30, 14 of 20         | 29 of 30, 15 of 20 in control logic                                            | r15 |

## Closed and open

Closed: the specification, interface and design review documents, the
reference model, the full RTL (frozen at commit 9980324 for release 1.0),
the self-checking testbench, the model of the die link, the divider phase
and four-state reset simulations, constraints for both modes, and the layout
flow from synthesis through floorplan, placement, clock trees, repair,
routing, fill, the ECO stage and GDS. Release 1.0 was signed off by run r13,
and r15 rebuilt it from the same scripts to the same figures. Release 1.0's
fault (case F1) is fixed by ECO 1: its RTL and bench patches are in
`eco/eco1`, `make eco-layout` applies them to a copy under the build folder
and implements the patch on release 1.0's routed database, and
`signoff/xbar_slice_eco1.toml` signs it off with release 1.0's database as
its frozen start. The equivalence of the ECO's routed netlist with the
patched RTL is proved (`make eco-equivalence`), and release 1.0's netlist is
found not equivalent to it (`make eco-equivalence-case`). The interface
document's reset section now states which configuration packets rst_mgt_n
can cut and follows the release table for the handshake outputs (case F2).
The hand-off is in `doc/integration.rst`.

Open:

- The plan's crossing window of 0 to 20 ps (specification, clock tree
  section) is missed at 3,733 of 7,540 pairs at SS and 365 at FF; the
  specification's 60 ps limit is met at every pair, and hold is met. Three
  clock tree attempts (run r10) did not meet the window at both corners, and
  ECO 1 leaves the clock tree unchanged. It stays in `signoff/pending`, so
  the release runs did not use `--release`.
- The ECO configuration's record was written by r15 and compared by a
  partial run, which matched 22 of its 26 figures (`runs/r15_release.rst`,
  section 5). The four figures of the constraint audit were not compared,
  because no second whole run of it was made.
- With both of port 0's input registers holding waiting configuration
  packets, release 1.1 takes port 0's first beat after rst_mgt_n at edge
  F + 3, one edge later than release 1.0 (interface document, section 7.1).
- The kit has one set of RC extraction rules, so the corners differ in cells
  only.
- SRAM timing and power rest on a typical-only view and an abstract (the
  "est." rows).
- The timing models were compared with flat timing only at the pass-through
  of two abutted copies (`make pair-timing`, within 3.6 ps at every bit and
  corner, on the release 1.0 views of run r13 and the release 1.1 views of
  run r14). No top with sixteen copies has been timed.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, design, bench, goals, coverage and
placement, the mutants, the project's own simulations and model check, the
flow to the routed layout with its placement check, SLVT share, equivalence
and the early sign-off check, and the ECO's bench on the patched copy
(`make eco-bench`) with its new case shown failing on release 1.0's RTL
(`make eco-bench-case`).

The full run is

    make signoff

From an empty build folder it builds release 1.0 to GDS, applies ECO 1 to
GDS, runs the whole sign-off command on `signoff/xbar_slice.toml` and
`signoff/xbar_slice_eco1.toml` side by side (five threads each, the ECO run
started 20 minutes later to keep the two first phases apart in memory), and
runs the project's own reports on the ECO database (clock report, crossing
report, scan shift through every chain, four-state reset and divider phase
simulations on the patched RTL, SLVT share and the placement check). It ends
with a verdict for each item and configuration in
`build/full_run/summary.txt`, and fails when any item fails or cannot run.
In r15 it took 179 minutes on fifteen cores, 6 of them to the two GDS files,
most of the rest in the single-threaded constraint audits.
`SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS` pass options such as `--record` to the
release and the ECO run.

Other targets: `make bench`, `make mutants`, `make sims`, `make model` (the
Murphi protocol model, outside CI), `make synth`, `make place`, `make gds`,
`make eco` and `make eco-case`, `make clock-report`, `make crossing-report`,
`make scan-shift`, `make pin-order`, `make views` and `make pair-timing`
(the pass-through of two abutted copies, timed flat and with the models),
and for the ECO `make eco-source`, `make eco-synth`, `make eco-patch`,
`make eco-layout`, `make eco-equivalence`, `make eco-equivalence-case` and
`make eco-mutants`.

## Views

`make views` writes the hand-off views of release 1.1 from the ECO 1
database `build/eco1/layout/6_final.odb`, each timing model in a session of
its own. Views are built, never committed. They were built from the ECO 1
layout of run r14, which r15 rebuilt byte for byte, in about a minute.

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
- `doc/design_review.rst`: review findings, the fault of release 1.0, and
  the tests that cover them.
- `runs/README.rst`: the table of runs and their records.
