# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Routed layout, run r06](runs/r06_final.png)

## Targets and results

The layout figures come from the whole sign-off runs r06 and r07 on the
layout built from commit 40364d3 (its layout inputs are those of r05, commit
3d520b0, and the rebuild repeats r05 to the last digit); the testbench
figures from the bench of the same runs. Runs are recorded under `runs/`.
The design is **not signed off**: the last whole sign-off run (r07) passed 28
checks and failed only the record check, on four figures that were missing
from `runs/signoff.csv` and have since been added (see "Closed and open").

| Target                                   | Specification           | Measured                              | Run       |
|------------------------------------------|-------------------------|---------------------------------------|-----------|
| Write and read bandwidth, spread traffic | 544 Gb/s or more        | 544.0 and 544.0 Gb/s                  | r07 bench |
| One group, with host back-pressure       | 136 Gb/s or more        | 136.0 Gb/s                            | r07 bench |
| Request latency, first beat to die       | 10 cycles or less       | 7 or 8 cycles                         | r07 bench |
| Read latency, die to first beat          | 8 cycles or less        | 5 cycles                              | r07 bench |
| Mixed and random traffic                 | measured                | 544.0 and 347.6 Gb/s                  | r07 bench |
| Setup, func, SS / TT / FF                | met                     | +53.6 / +193.0 / +253.2 ps            | r06, r07  |
| Hold, func, SS / TT / FF                 | met                     | +35.9 / +22.6 / +11.5 ps              | r06, r07  |
| Setup, shift, SS / TT / FF               | met                     | +2371.5 / +2534.1 / +2616.9 ps        | r06, r07  |
| Hold, shift, SS / TT / FF                | met                     | +39.8 / +25.4 / +14.1 ps              | r06, r07  |
| Skew within each domain, SS              | 80 ps or less           | 55.5 / 23.7 / 7.0 ps (core, tsv, mgt) | r06       |
| Insertion delay, SS                      | 350 / 420 ps or less    | 312.6 / 309.2 / 293.8 ps              | r06       |
| Crossing arrival difference              | 60 ps or less           | -7.4 to +30.7 ps at SS, -5.6 to +25.3 at FF, 7,540 pairs | r06 |
| Static IR drop                           | 3% a rail               | 2.29% VDD, 1.73% VSS                  | r06       |
| Power, workload at SS                    | measured                | 104.1 mW (71.8 mW macros)             | r06       |
| SLVT share of cells                      | 28% or less             | 3.8% placed, 2.5% routed              | r06       |
| Outline                                  | about 2:1, width 320 um | core 326.322 x 164.160 um, die 330.642 x 168.480 um | r06 |
| Starting utilization                     | 46%                     | 45.7% (50.5% routed)                  | r06       |
| Cells                                    | about 50,000            | 64,377 synthesized, MAP_DEPTH 16      | r01, r06  |
| Scan chains                              | at most 800 each        | 24 chains, 419 to 733, all flushed    | r06       |
| Coverage                                 | 90% lines and branches  | 100% and 99.3%                        | r06, r07  |
| Mutants                                  | 26 of 30, 14 of 20      | 29 of 30, 15 of 20                    | r06, r07  |

## Closed and open

Closed: the specification, interface and design review documents, the
reference model, the full RTL, the self-checking testbench (twelve runs), the
Murphi model of the die link, the divider phase and four-state reset
simulations, constraints for both modes, synthesis, and the layout flow from
placement through clock trees, repair, routing, fill and GDS, with the
clock, crossing and scan shift reports and the hand-off views (GDS, LEF,
Liberty for both modes at SS, TT and FF, netlist, SPEF, SDC and pin orders).

Open: no whole sign-off run has passed yet. Run r07 passed every check but
record, which failed because `runs/signoff.csv` lacked the four constraint
figures (the run r06 that recorded it stopped its constraint audit at the
time-out). The figures are now recorded; the next whole run (about 145
minutes, most of it the constraint audit on one thread) should show whether
the design signs off. The plan's crossing window of 0 to 20 ps is missed at
2,249 pairs at SS and 275 at FF (signoff/pending; the specification's 60 ps
limit is met at every pair). About 20 global routing edges end one track over
their adjusted capacity before detailed routing, which then leaves no
violation. The kit has one set of RC rules, so the corners differ in cells
only. The outline is ready to join the locked limits.

RTL freeze: the RTL is frozen at commit 9980324 (the last change to `rtl/`).
From here on an RTL change needs a reason from a report, a review or a failing
test.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, design, bench, goals and coverage,
the mutants, the project's own simulations and model check, the flow through
placement with its placement check, SLVT share, equivalence and the early
sign-off check. Other targets: `make bench`, `make sims`, `make model` (the
Murphi protocol model, outside CI), `make synth`, `make place`, `make gds`,
`make clock-report`, `make crossing-report`, `make scan-shift`, `make views`
(hand-off views: LEF, Liberty for both modes at SS, TT and FF, netlist, SPEF,
SDC, GDS and pin orders), and `signoff run signoff/xbar_slice.toml` for the
whole sign-off (about 145 minutes).

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), the simulator, the
synthesis, layout and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator and Python 3. `build/` holds every result and is never
committed.

## Documents

- `doc/specification.rst`: clocks, divider, pipeline, resets, floorplan,
  clock tree, scan, power.
- `doc/interface.rst`: ports, protocols, registers, resets, latency,
  ordering.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/README.rst`: the table of runs and their records.
