# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Routed layout of release 2.0, run r26](runs/r26_final.png)

## Status: release 2.0, signed off by run r26

Run r26, `make signoff` on a clean checkout of commit 02d5406 with an empty
build folder, ended in SIGNOFF PASS (29 checks passed, 5 not applicable) and
FULL RUN PASS (10 of 10 items: layout, clock report, crossing report, scan
shift, reset and divider simulations, SLVT share, placement check, hand-off
views, pair timing, sign-off) in 179 minutes (`runs/r26_release.rst`). The
figures below come from that commit's layout. It ran without `--release`,
because one item stays open in `signoff/pending`: the plan's crossing window
of 0 to 20 ps is missed at 47 of 7,572 crossing pairs at SS and 2 at FF,
while every pair meets the specification's 60 ps limit. Run r24 had failed
sign-off's IR check on VDD (3.13%); the ECO stage now moves the 12 SRAM clock
buffers 6 um away from their SRAMs (commit 317a92e), and run r26 gives 2.17%.
Release 1.1 (run r15, commit 4a56831) stays available as the previous
release.

Release 2.0 is release 1.1 with ECO 1 in its RTL
(`rtl/host_port.sv`), every crossing between ck_core and a divided clock cut
into 73 lanes, each with its own divider gate, leaf buffer and copies of the
control registers it pairs with, the configuration unit's link status
retimed by one ck_core cycle, spare cell clusters, and a clock tree built
for the plan's crossing window of 0 to 20 ps. The outline, pin boxes, macro
placement and power grid are release 1.1's, and its abstract and pin order
are unchanged. Release 1.1 is rebuilt from commit 4a56831 and release 1.0
from commit 39fcfa1.

Three layout attempts were made (`runs/r16_attempt1.rst` to
`runs/r18_attempt3.rst`); the third, with clustered, fixed lanes whose cells
are chosen per corner, met the window at every pair and is the base of
release 2.0. Runs r19 to r22 fixed a refused option pair, a spare tie net
name, missing port buffers, the trim's footprint and the slew of the test
nets. Run r22's release run then found the lane gates and leaf buffers too
weak for their loads at TT. Trials r23 (`runs/r23_lane_bounds.rst`) put a
tree below every lane side of more than 100 registers and bound the lane
choice by the clock pin slew at TT and by the span of the lanes' arrivals.
The die control lanes, which drive 56 registers per side directly, now
leave 47 pairs above the window at SS and 2 below it at FF (run r26).

## Targets and results

Release 2.0 figures come from run r26 (sign-off and the own reports of the
full run on commit 02d5406); the column of run r24 (commit c2ed3aa, before
the SRAM clock buffer move) is kept for comparison where the two differ.
Figures marked "est." rest on the SRAMs' typical-only timing view or on
their abstract.

| Target | Specification | Release 1.1 (r15) | Release 2.0 (r26) |
|------------------------------------------|----------------------------|----------------------------------------|-------------------------------------------------|
| Write and read bandwidth, spread traffic | 544 Gb/s or more | 544.0, 544.0 Gb/s | 544.0, 544.0 Gb/s |
| One group, with host back-pressure | 136 Gb/s or more | 136.0 Gb/s | 136.0 Gb/s |
| Request / read latency | 10 / 8 cycles or less | 8 / 5 cycles | 8 / 5 cycles |
| Setup, func, SS / TT / FF | met | +38.8 / +195.4 / +254.8 ps | +37.3 / +190.6 / +269.2 ps (r24: +38.4 / +190.8 / +269.1) |
| Hold, func, SS / TT / FF | met | +24.5 / +16.4 / +9.4 ps | +40.8 / +27.5 / +14.5 ps (r24: +41.3 / +28.3 / +15.4) |
| Setup / hold, shift, SS / FF | met | +2323.2 / +9.9 ps | +2193.3 / +11.5 ps (r24: +2192.3 / +12.3) |
| Slew, capacitance, fanout | met | met | met (electrical 13 of 13) |
| Clock slew at TT (sign-off clocks check) | 60 ps or less | 34.2 ps (r11) | 51.9 ps, 0 of 16,533 pins over |
| Skew within each domain, SS | 80 ps or less | 35.9 / 18.7 / 9.5 ps | 68.9 / 61.1 / 9.7 ps (core, tsv, mgt); scan_clk 78.7 |
| Insertion delay, SS | 350 / 420 / 420 ps or less | 302.6 / 322.5 / 299.2 ps | 318.3 / 328.0 / 322.0 ps (core, tsv, mgt) |
| Crossing difference, every pair | 60 ps or less | 3.0 to 37.7 SS, -3.2 to 24.6 FF | 1.8 to 21.9 SS, -0.1 to 12.6 FF |
| Crossing window (plan), pairs outside | 0 to 20 ps | 3,733 SS, 365 FF of 7,540 | 47 SS, 2 FF of 7,572: **open** (r24: 45, 1) |
| Hold buffers, all / on crossing paths | no more than release 1.1 | 16,270 / 489 | 17,822 / 11 |
| Power, workload at SS, est. | measured | 104.3 mW | 106.4 mW |
| Static IR drop, est. | 3% a rail | 2.64% VDD, 1.50% VSS | 2.17% VDD, 1.85% VSS (r24: 3.13% VDD, failed) |
| SLVT share of cells | 28% or less | 1.9% | 5.7% (5,743 of 100,188) |
| Die area | 55,710 um2 or less | 55,706.6 um2 | 55,706.6 um2 (same outline) |
| Cells, synthesized | about 50,000 | 64,033 | 64,989 (sign-off count) |
| Spare cells | about 1% of logic | none | 58 clusters, 870 cells, 1.15%, within 21.6 um |
| Scan chains | at most 800 each | 24 chains, 419 to 733 | 24 chains, 419 to 739, 37,542 bits flushed |
| Wire length | measured | 1,064,362 um | 1,210,494 um |
| DRC, router violations | none | 0, 0 | 0, 0 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | met | lines 100%, branches 99.3%; 29 of 30, 14 of 20 |

The hold buffer figures come from `scripts/hold_buffers.py` on run r26's
routed netlist and the spare cell figures from the placement stage of run
r22's layout, which r24 and r26 share; the spare cell reach was measured on the
same flow in run r19.

## Closed and open

Closed in release 2.0: the specification, interface and design review
documents, with the review of the release 2.0 plan (V1 to V5) and of its
rewrite (W1 to W11); the lane RTL with ECO 1 folded in and its bench case
(`make bench-f1-case` shows it failing on a copy without the fix); the
STATUS link timing check in test=link; the fixed floorplan; lanes, clusters
and the per-corner cell choice; spare cells; the test net slew; the clock
pin slew at TT, with lane trees and a bounded lane choice; the VDD drop,
with the SRAM clock buffers moved in the ECO stage; and the whole sign-off
of commit 02d5406 (run r26, SIGNOFF PASS, FULL RUN PASS). The integration
notes give run r26's figures, including the forwarded clock arrivals (`make
forwarded-clocks`) and the dg multicycle lines timed again on the new
models (`make dg-multicycle`). The crossing report per pair and corner of
run r26 is `runs/r26_arrival_difference.txt`.

Open:

- The plan's crossing window (`signoff/pending`, row `crossing_window`),
  so `--release` cannot pass: 45 pairs at SS in the u_die3 control lane, up
  to 21.9 ps, and 2 in the u_die0 control lane, up to 20.1 ps; at FF 2
  pairs at -0.1 ps (u_die0 read lane 4, u_die3 read lane 3), run r26. The
  specification's 60 ps is met at every pair. The die control lanes drive 56
  registers per side directly, and the cells that keep their slew at TT
  within bounds move their offsets by about 13 ps from SS to FF. Three
  layout attempts are recorded (runs r16 to r18); splitting the die control
  lanes in the RTL was not tried.
- scan_clk skew at SS is 78.7 ps against 80 ps (run r26), 1.3 ps of margin.
- Bench weaknesses, listed in the design review: the ABORT rule is applied
  only with rsp_ready kept high, rst_n fall edges are checked only by edges 6
  and 8, the bench connects 20 of 24 scan bits, and test=link cannot tell a
  status copy one edge late from the right one.
- One RC rule set serves every corner; SRAM timing and power are estimates;
  no top with sixteen copies has been timed, and the dg multicycle lines
  were timed with one die register on each side of group 0 only.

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
`make pin-order`, `make views`, `make pair-timing`, `make forwarded-clocks`,
`make dg-multicycle`, and for a later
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
