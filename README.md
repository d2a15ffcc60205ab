# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Routed layout, run r05](runs/r05_final.png)

## Targets and results

The layout figures come from the whole sign-off run r04 (commit d910ab4) and
the checks run again on the fixed layout r05 (commit 3d520b0); the testbench
figures from `make bench` at the same commit. Runs are recorded under `runs/`.
The design is **not signed off**: the whole sign-off command has not yet
passed in one run (see "Closed and open").

| Target                                   | Specification           | Measured                              | Run       |
|------------------------------------------|-------------------------|---------------------------------------|-----------|
| Write and read bandwidth, spread traffic | 544 Gb/s or more        | 544.0 and 544.0 Gb/s                  | bench     |
| One group, with host back-pressure       | 136 Gb/s or more        | 136.0 Gb/s                            | bench     |
| Request latency, first beat to die       | 10 cycles or less       | 7 or 8 cycles                         | bench     |
| Read latency, die to first beat          | 8 cycles or less        | 5 cycles                              | bench     |
| Mixed and random traffic                 | measured                | 544.0 and 347.6 Gb/s                  | bench     |
| Setup, func, SS / TT / FF                | met                     | +53.6 / +193.0 / +253.2 ps            | r05       |
| Hold, func, SS / TT / FF                 | met                     | +35.9 / +22.6 / +11.5 ps              | r05       |
| Setup and hold, shift, every corner      | met                     | setup +2371 ps, hold +14.1 ps or more | r05       |
| Skew within each domain                  | 80 ps or less           | 55.5 / 23.7 / 7.0 ps (core, tsv, mgt) | r05       |
| Insertion delay                          | 350 / 420 ps or less    | 312.6 / 309.2 / 293.8 ps at SS        | r05       |
| Crossing arrival difference              | 60 ps or less           | -7.4 to +30.7 ps at SS, 7,540 pairs   | r05       |
| Static IR drop                           | 3% a rail               | 1.86% VDD, 1.71% VSS                  | r04, r05  |
| SLVT share of cells                      | 28% or less             | 4.0%                                  | r04       |
| Outline                                  | about 2:1, width 320 um | core 326.32 x 164.16 um, die 330.64 x 168.48 um | r04 |
| Starting utilization                     | 46%                     | 45.7% (50.1% routed)                  | r04       |
| Cells                                    | about 50,000            | 64,377 synthesized, MAP_DEPTH 16      | r01, r04  |
| Scan chains                              | at most 800 each        | 24 chains, 419 to 733, all flushed    | r02, r05  |
| Coverage                                 | 90% lines and branches  | 100% and 99.3%                        | r04       |
| Mutants                                  | 26 of 30, 14 of 20      | 29 of 30, 15 of 20                    | r03, r04  |

## Closed and open

Closed: the specification, interface and design review documents, the
reference model, the full RTL, the self-checking testbench (twelve runs), the
Murphi model of the die link, the divider phase and four-state reset
simulations, constraints for both modes, synthesis, and the layout flow from
placement through clock trees, repair, routing, fill and GDS, with the
clock, crossing and scan shift reports and the hand-off view targets.

Open: the whole sign-off command has not passed in one run. Run r04 ran
every check and failed structure, gatesim, electrical, drc and record; each
cause was fixed and those checks passed when run again on the fixed layout
(r05), but the whole run on r05 (about 90 minutes) has not been made. The
plan's crossing window of 0 to 20 ps is missed at some pairs (signoff/pending,
the specification's 60 ps limit is met). About 21 global routing edges end one
track over their adjusted capacity before detailed routing. The outline is
ready to join the locked limits.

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
whole sign-off (about 90 minutes).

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
