# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Routed layout of the release 2.0 candidate, run r21](runs/r21_final.png)

## Status: release 2.0, not yet signed off as a whole

Release 2.0 is built from commit 8b3f3c1 (the layout of 422cc6e). It is release 1.1 with ECO 1 in
its RTL (`rtl/host_port.sv`), every crossing between ck_core and a divided
clock cut into 73 lanes, each with its own divider gate, leaf buffer and
copies of the control registers it pairs with, the configuration unit's link
status retimed by one ck_core cycle, spare cell clusters, and a clock tree
that meets the plan's crossing window of 0 to 20 ps at every one of the 7,572
crossing pairs at SS and FF on the extracted layout. The outline, pin boxes,
macro placement and power grid are release 1.1's, and its abstract and pin
order are unchanged (run r19). Release 1.1 is rebuilt from commit 4a56831 and
release 1.0 from commit 39fcfa1; release 1.1 stays the signed-off release
(run r15) until release 2.0 has its whole sign-off run.

Three layout attempts were made (`runs/r16_attempt1.rst` to
`runs/r18_attempt3.rst`): lanes under the tree builder's top, a designed trunk
with lane clusters (it missed the insertion and skew limits and is not used),
and clustered, fixed lanes under the builder's top with their cells chosen per
corner at the tree stage, on the global routes and once more on the routed
layout. The third meets the window.

The first release run, r19, was refused by the sign-off command, which takes
no `--release` with `--record`, and partial runs then found a netlist naming
fault of the spare cells and slew misses on the test nets (runs r19 and r20).
Run r21 rebuilt three fixed commits from clean checkouts (`runs/r21_rebuilds.rst`).
The layout of commit 422cc6e, which main builds, meets the window at every
pair and passes the clock, crossing, SLVT and placement reports. A partial sign-off run on the layout just
before it (1f87ce7) passed lock, design, bench, size, placement, slack and
power, and failed electrical on 12 pins of the test nets' slew, which stays
open in `signoff/pending`. No whole `make signoff` run of release 2.0 was
made, so release 2.0 is not signed off; see "Open".

## Targets and results

Figures marked "est." rest on the SRAMs' typical-only timing view or on their
abstract. Release 2.0 figures are of the layout of commit 422cc6e (run r21)
unless marked: "partial" figures come from the partial sign-off run of r21 on
commit 1f87ce7, whose layout differs from it only in the trim of two lanes,
and "flow" figures from the flow's extracted stage reports, one session per
mode and corner.

| Target                                   | Specification              | Release 1.1 (r15)                      | Release 2.0                                     | Run |
|------------------------------------------|----------------------------|----------------------------------------|-------------------------------------------------|-----|
| Write and read bandwidth, spread traffic | 544 Gb/s or more           | 544.0, 544.0 Gb/s                      | 544.0, 544.0 Gb/s (partial)                     | r21 |
| One group, with host back-pressure       | 136 Gb/s or more           | 136.0 Gb/s                             | 136.0 Gb/s (partial)                            | r21 |
| Request / read latency                   | 10 / 8 cycles or less      | 8 / 5 cycles                           | 8 / 5 cycles (partial)                          | r21 |
| Setup, func, SS (sign-off)               | met                        | +38.8 ps                               | +57.1 ps (partial, on 1f87ce7); +49.3 ps flow                          | r21 |
| Hold, func, FF (sign-off)                | met                        | +9.4 ps                                | +12.9 ps (partial, on 1f87ce7); +19.6 ps flow                           | r21 |
| Setup / hold, shift, SS / FF (flow)      | met                        | +2323.2 / +9.9 ps (sign-off)           | +2196.1 / +10.7 ps (flow, extracted)          | r21 |
| Slew, capacitance, fanout                | met                        | met                                    | 12 slew pins on scan_mode and scan_en (partial, on 1f87ce7), open                                        | r21 |
| Skew within each domain, SS              | 80 ps or less              | 35.9 / 18.7 / 9.5 ps                   | 52.8 / 57.0 / 45.8 ps (core, tsv, mgt)                    | r21 |
| Insertion delay, SS                      | 350 / 420 / 420 ps or less | 302.6 / 322.5 / 299.2 ps               | 325.3 / 341.1 / 332.7 ps (core, tsv, mgt)                     | r21 |
| Crossing difference, every pair          | 60 ps or less              | 3.0 to 37.7 SS, -3.2 to 24.6 FF        | 3.2 to 18.7 SS, 2.3 to 15.9 FF                                       | r21 |
| Crossing window (plan), pairs outside    | 0 to 20 ps                 | 3,733 SS, 365 FF of 7,540              | 0 SS, 0 FF of 7,572                             | r21 |
| Hold buffers, all / on crossing paths    | no more than release 1.1   | 16,270 / 489                           | 19,064 / 27                                     | r21 |
| Power, workload at SS, est.              | measured                   | 104.3 mW                               | 106.2 mW (partial, on 1f87ce7)                          | r21 |
| Static IR drop, est.                     | 3% a rail                  | 2.64% VDD, 1.50% VSS                   | not measured in r21                             | \-  |
| SLVT share of cells                      | 28% or less                | 1.9%                                   | 6.1%                                        | r21 |
| Die area                                 | 55,710 um2 or less         | 55,706.6 um2                           | 55,707 um2 (same outline)                       | r21 |
| Cells, synthesized                       | about 50,000               | 64,033                                 | 65,001 (64,989 counted by sign-off)             | r21 |
| Spare cells                              | about 1% of logic          | none                                   | 58 clusters, 870 cells, 1.15%, within 21.6 um   | r21 |
| Scan chains                              | at most 800 each           | 24 chains, 419 to 733                  | 24 chains, 419 to 739, 37,542 bits (r19 layout)                                        | r21 |
| Router violations                        | none                       | 0                                      | 0                                               | r21 |
| Coverage, mutants (CI)                   | 90%; 26 of 30, 14 of 20    | met                                    | passed (`make ci` on commit 81d041a, same RTL)  | CI  |

## Closed and open

Closed: the release 2.0 specification, interface and design review
documents, with the review of the release 2.0 plan (V1 to V5) and of its
rewrite (W1 to W11); the lane RTL with ECO 1 folded in and its bench case
(`make bench-f1-case` shows it failing on a copy without the fix); the STATUS
link timing check in test=link; the fixed floorplan; lanes, clusters and the
per-corner cell choice; spare cells; the crossing window at every pair; and
the own reports on the layout of r21 (clock, crossing, SLVT share,
placement check; scan shift and the reset and divider simulations on the
same flow's r19 and r21 layouts). The integration notes
describe release 2.0 with the figures of run r19's views and pair timing.

Open:

- Release 2.0 has no whole sign-off run, so it is not signed off and
  `--release` was not run. The partial run of r21 covered lock, design,
  bench, size, placement, power, slack and electrical on 1f87ce7, and that
  of r20 crossings, gatesim and rtl on an earlier rebuild. DRC, LVS,
  antenna, IR drop, the constraint audits, structure, clocks and corners
  were run on no release 2.0 layout.
- Slew on scan_mode and scan_en (12 pins up to 0.355 ns against 0.32 ns)
  fails sign-off's electrical check (`signoff/pending`). Case analysis hides
  these nets from the flow's repair, and a first fix broke the shift skew
  and was reverted (`runs/r21_rebuilds.rst`).
  Equivalence, coverage and mutants passed in CI on the same RTL, and
  crossings, gatesim and rtl passed in the partial run of r20 on the first
  rebuilt layout.
- The record (`runs/signoff.csv`) still holds release 1.x figures; release
  2.0's must be written by a `--record` run of their own (`signoff/pending`).
- The sign-off tables of the integration notes (port budgets, power and IR)
  still give release 1.x figures and say so.
- Bench weaknesses, listed in the design review: the ABORT rule is applied
  only with rsp_ready kept high, rst_n fall edges are checked only by edges 6
  and 8, the bench connects 20 of 24 scan bits, and test=link cannot tell a
  status copy one edge late from the right one.
- One RC rule set serves every corner; SRAM timing and power are estimates;
  no top with sixteen copies has been timed.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, design, bench, goals, coverage and
placement, the mutants, the project's own simulations and model check, the
flow to the routed layout with its placement check, SLVT share, equivalence
and the early sign-off check, and `make bench-f1-case`.

The full run is

    make signoff

From an empty build folder it lays the slice out to GDS, runs the whole
sign-off command on `signoff/xbar_slice.toml` in the background, and beside
it the own reports (clock report, crossing report with its table per lane,
scan shift through every chain, four-state reset and divider phase
simulations, SLVT share, placement check), the hand-off views and pair
timing. It ends with a verdict for each item in `build/full_run/summary.txt`
and fails when any item fails or cannot run. `SIGNOFF_ARGS` passes options
such as `--release` or `--record`; the sign-off command takes the two only in
separate runs.

Other targets: `make bench`, `make mutants`, `make sims`, `make model`,
`make synth`, `make place`, `make gds`, `make eco` and `make eco-case`,
`make clock-report`, `make crossing-report`, `make scan-shift`,
`make pin-order`, `make views`, `make pair-timing`, and for a later
functional ECO (`ECO_NAME`) `make eco-source`, `make eco-synth`,
`make eco-patch`, `make eco-layout`, `make eco-bench`, `make eco-equivalence`.

## Views

`make views` writes the hand-off views from `build/layout/6_final.odb`, each
timing model in a session of its own: GDS, LEF, netlist, Liberty for each
mode at SS, TT and FF, SPEF per corner, SDC per mode and the pin order of
each edge, under `build/views/`. Views are built, never committed. The pin
order tables of `doc/pin_order.rst` are generated by `make pin-order`.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools listed with their versions and
steps in `tools/README.rst`, as well as OpenROAD, KLayout, Verilator and
Python 3. `build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: clocks, lanes, pipeline, resets, floorplan, spare
  cells, clock tree and lane budget, scan, power.
- `doc/interface.rst`: ports, protocols, registers, resets, latency,
  ordering.
- `doc/integration.rst`: the datasheet for chip integration and what changed
  in release 2.0.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/README.rst`: the table of runs and their records.
