# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Routed layout of release 2.1, run r32](runs/r32_final.png)

## Status: release 2.1, signed off by run r32

Run r32, `make signoff` on a clean checkout of commit c009cfa with an empty
build folder, ended in SIGNOFF PASS (29 checks passed, 5 not applicable) and
FULL RUN PASS (10 of 10 items: layout, clock report, crossing report, scan
shift, reset and divider simulations, SLVT share, placement check, hand-off
views, pair timing, sign-off) in 93 minutes (`runs/r32_release.rst`). The
figures below come from that commit's layout. It ran without `--release`,
because two items of the release 2.1 plan stay open in `signoff/pending`:
the crossing window of 0 to 20 ps is missed at 64 of 7,572 pairs at SS and
96 at FF, all in read lanes of u_die0, while every pair meets the
specification's 60 ps limit; and the clock pin slew at TT is 57.0 ps
against the plan's 55 ps, within sign-off's 60 ps. The run before it, r31
on commit d781d68 with `--record`, failed only the VSS drop (3.26%) at two
lane leaf buffers at a row end beside an SRAM, which the ECO stage now moves
(`runs/r31_release.rst`). Release 2.0 (run r26) is rebuilt from commit
02d5406, and release 1.1 from commit 4a56831.

Release 2.1 is a new layout of release 2.0's RTL with one RTL change: each
die group's control lane is cut into a control lane and a command lane of
28 registers a side, so the slice has 77 crossing lanes. The scan chains are
restitched by clock leaf once the tree is built, hold repair uses the kit's
delay cells, pads only the endpoints below its margin, and takes margins
derived from the hold slack that endpoints lose between each repair and the
extracted layout (run r27), and setup repair on global routes changes only
failing paths. The ECO stage also moves the lane cells that stand at a row
end beside an SRAM 6 um along the row, which keeps the VSS drop within 3%.
Hold cells fell from 17,822 to 5,545. The outline, pin boxes,
macro placement, power grid, limits and testbench are release 2.0's, and the
abstract and pin order are unchanged. Three layout attempts are recorded
(`runs/r28_attempt1.rst` to `runs/r30_attempt3.rst`) after the census of
release 2.0 (`runs/r27_hold_census.rst`).

## Targets and results

Release 2.1 figures come from run r32 (sign-off and the own reports of the
full run on commit c009cfa), release 2.0 figures from run r26 (commit
02d5406). Figures marked "est." rest on the SRAMs' typical-only timing view
or on their abstract.

| Target | Specification or plan | Release 2.0 (r26) | Release 2.1 (r32) |
|------------------------------------------|----------------------------|-------------------------------------------------|-------------------------------------------------|
| Write and read bandwidth, spread traffic | 544 Gb/s or more | 544.0, 544.0 Gb/s | 544.0, 544.0 Gb/s |
| One group, with host back-pressure | 136 Gb/s or more | 136.0 Gb/s | 136.0 Gb/s |
| Request / read latency | 10 / 8 cycles or less | 8 / 5 cycles | 8 / 5 cycles |
| Setup, func, SS / TT / FF | met | +37.3 / +190.6 / +269.2 ps | +60.5 / +215.8 / +269.1 ps |
| Hold, func, SS / TT / FF | met, no residual margin | +40.8 / +27.5 / +14.5 ps | +13.0 / +6.0 / +1.4 ps |
| Setup / hold, shift, SS / FF | met | +2193.3 / +11.5 ps | +2289.3 / +2.4 ps |
| Slew, capacitance, fanout | met | met (electrical 13 of 13) | met (electrical 13 of 13) |
| Clock slew at TT (sign-off clocks check) | 60 ps; lane choice 55 ps | 51.9 ps, 0 of 16,533 pins over | 57.0 ps, 0 of 16,541 pins over 60: **open** against 55 (r31: 51.9) |
| Skew within each domain, SS | 80 ps or less | 68.9 / 61.1 / 9.7 ps; scan_clk 78.7 | 57.6 / 50.5 / 12.6 ps; scan_clk 74.6 |
| Insertion delay, SS | 350 / 420 / 420 ps or less | 318.3 / 328.0 / 322.0 ps | 319.4 / 336.5 / 322.2 ps |
| Crossing difference, every pair | 60 ps or less | 1.8 to 21.9 SS, -0.1 to 12.6 FF | 2.1 to 22.6 SS, -2.7 to 13.3 FF |
| Crossing window (plan), pairs outside | 0 to 20 ps | 47 SS, 2 FF of 7,572 | 64 SS, 96 FF of 7,572: **open** (r31: 76, 59) |
| Hold cells, all / on crossing paths | 8,911 or fewer (plan) | 17,822 / 11 | 5,545 / 12 |
| Hold cells: port paths / SRAM inputs / scan hops across, within leaves | measured | 7,714 / 4,289 / 2,988 / 2,779 | 3,886 / 1,439 / 145 / 62 |
| Power, workload at SS, est. | below 106.42 mW (plan) | 106.4 mW | 105.64 mW |
| Static IR drop, est. | 3% a rail | 2.17% VDD, 1.85% VSS | 2.01% VDD, 2.07% VSS (r31: 3.26% VSS, failed) |
| SLVT share of cells | 28% or less | 5.7% (5,743 of 100,188) | 7.3% (6,349 of 86,995) |
| Die area | 55,710 um2 or less | 55,706.6 um2 | 55,706.6 um2 (same outline) |
| Cells, synthesized / placed | about 50,000 | 64,989 / 100,188 | 65,124 / 86,995 |
| Spare cells | about 1%, within about 30 um | 58 clusters, 870 cells, 1.15%, 21.6 um | 48 clusters, 720 cells, 0.95%, 23.1 um |
| Scan chains | at most 800 each | 24 chains, 419 to 739 | 24 chains, 419 to 739, restitched, 37,538 bits flushed |
| Wire length | measured | 1,210,494 um | 1,152,815 um |
| DRC, router violations | none | 0, 0 | 0, 0 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% / 99.3%; 29 of 30, 14 of 20 | lines 100%, branches 99.3%; 28 of 30, 14 of 20 |

The hold cell figures come from `make hold-census` (`scripts/hold_buffers.py`)
on each run's routed netlist (runs r27 and r32). The spare
cells follow the placement, and the spare cell figures come from run r32's
placement log. The crossing and clock figures come from the full run's own
reports (`make crossing-report`, `make clock-report`).

## Closed and open

Closed in release 2.1: the hold census of release 2.0 (run r27) and the
derived margins (specification, section 6.6); the restitch (section 7); the
die control lane split, with the locked testbench passing unchanged (12 of
12 runs), equivalence and `make bench-f1-case` in CI; the lane choice's FF
aim and the order of its bounds (section 6.2); the hold cell target (5,545
against 8,911 or fewer); the power target (105.64 mW against 106.42 mW);
the VSS drop at row ends, with the lane cells there moved in the ECO stage;
the design review of the release 2.1 plan (section 7, H1 to H4); and the
whole sign-off of commit c009cfa (run r32, SIGNOFF PASS, FULL RUN PASS).
The abstract and pin order equal release 2.0's byte for byte. The
integration notes give run r32's figures. The crossing report per pair and
corner of run r32 is `runs/r32_arrival_difference.txt`.

Open:

- The plan's crossing window (`signoff/pending`, row `crossing_window`),
  so `--release` cannot pass: 64 pairs at SS in u_die0 read lane 1, up to
  22.6 ps, and 96 at FF in u_die0 read lanes 3 to 7, down to -2.7 ps, run
  r32, after the three attempts of runs r28 to r30. The die control and
  command lanes are inside the window at both corners. The lane choice reads
  mean arrivals about 4 ps below the crossing report after the ECO stage's
  edits, the span that keeps scan_clk within its skew limit leaves u_die0
  read lanes 5 to 7 no room at FF, and the row-end move for the VSS drop
  comes after the choice (`runs/r30_attempt3.rst`, `runs/r31_release.rst`).
- The clock pin slew at TT (`signoff/pending`, row `tt_clock_slew`): 57.0 ps
  at u_die1.wdata_q[200] against the plan's 55 ps, since the row-end move
  puts that lane's gate 6 um further from its registers; sign-off's 60 ps
  is met.
- One mutant that the lane split draws survives on the locked testbench
  (`signoff/pending`, row `mutant_cmd_lane_clock`); the mutants check
  passes at 28 of 30 and 14 of 20.
- Bench weaknesses, listed in the design review: port 0's responses are held
  back across rst_mgt_n with one read at most ahead of the ERROR beat, rst_n
  fall edges are checked only by edges 6 and 8, the bench connects 20 of 24
  scan bits, and test=link cannot tell a status copy one edge late from the
  right one. The testbench is locked for this release.
- Shift mode times the D pins of every scan flop and the SRAM inputs, whose
  values do not matter while scan_en is high, because the kit's hold checks
  on D hold whatever the scan enable; most of the remaining hold cells are
  on port paths and SRAM inputs (run r27). No timing exception was written
  for them.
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
`make dg-multicycle`, `make hold-census`, `make hold-slack hold-losses`, and
for a later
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
  in release 2.1.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/README.rst`: the table of runs and their records.
