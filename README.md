# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Placed layout, run r02](runs/r02_place.png)

## Targets and results

Figures come from commit 9980324 (runs r01 and r02 under `runs/`, and the
testbench run of `make bench`). The design is **not signed off**: only the
checks named below have run.

| Target                                   | Specification         | Measured                      | Run          |
|------------------------------------------|-----------------------|-------------------------------|--------------|
| Write bandwidth, spread traffic          | 544 Gb/s or more      | 544.0 Gb/s                    | bench        |
| Read bandwidth, spread traffic           | 544 Gb/s or more      | 544.0 Gb/s                    | bench        |
| One group, with host back-pressure       | 136 Gb/s or more      | 136.0 Gb/s                    | bench        |
| Request latency, first beat to die       | 10 cycles or less     | 7 or 8 cycles                 | bench        |
| Read latency, die to first beat          | 8 cycles or less      | 5 cycles                      | bench        |
| Mixed and random traffic                 | measured              | 544.0 and 347.6 Gb/s          | bench        |
| Setup at SS, placed, ideal clocks        | met                   | WNS +13.7 ps, TNS 0           | r02          |
| SLVT share of cells                      | 28% or less           | 3.6% placed                   | r02          |
| Outline                                  | about 2:1, width 320+ | 326.32 x 163.35 um core, 2.00 | r02          |
| Starting utilization                     | 46%                   | 45.9% (47.6% placed)          | r02          |
| Cells                                    | about 50,000          | 64,389 at MAP_DEPTH 16        | r01, r02     |
| Scan chains                              | at most 800 each      | 24 chains, 419 to 733         | r02          |
| Skew, insertion, crossing arrivals       | 80, 350/420, 60 ps    | not built yet                 | open         |
| Setup and hold, routed, both modes       | met at SS, TT, FF     | not run yet                   | open         |
| Static IR drop                           | 3% a rail             | not run yet                   | open         |

## Closed and open

Closed: the specification and interface documents, the design review table,
the reference model, the full RTL, the self-checking testbench (twelve runs,
all passing), the Murphi model of the die link, the divider phase and
four-state reset simulations, constraints for both modes, synthesis, and the
layout flow through placement with its scan chains, equivalence and early
sign-off checks.

Open: clock trees, routing, GDS and the whole sign-off run in both modes at
every corner; the clock, crossing and scan shift reports; power and IR drop;
the hand-off views; coverage in CI and RTL freeze.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, design, bench and goals, the
mutants, the project's own simulations and model check, the flow through
placement with its placement check, SLVT share, equivalence and the early
sign-off check. Other targets: `make bench`, `make sims`, `make model` (the
Murphi protocol model, outside CI), `make synth`, `make place`,
`make check-place`, `make equivalence`, `make early`.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), the simulator, the
synthesis, layout and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator and Python 3. `build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: clocks, divider, pipeline, resets, floorplan,
  clock tree, scan, power.
- `doc/interface.rst`: ports, protocols, registers, resets, latency,
  ordering.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/README.rst`: the table of runs and their records.
