# Ulexite-XBAR slice

`xbar_slice` is the channel routing crossbar slice of an HBM base die: four
host pseudo-channel ports on the south edge, four core-die groups on the north
edge, a 288-bit pass-through bus from west to east, and per-port mapping tables
that steer each request to a die group and a remapped bank. It runs at
1.0625 GHz (ck_core) with on-block divided clocks ck_tsv (2:1) for the die
ports and ck_mgt (4:1) for configuration, balance and mapping, plus scan_clk in
shift mode. It is hardened flat in ASAP7 on M1 to M7, with 12 SRAM macros, and
is placed 16 times on the base die.

![Routed layout of release 2.2, runs r35 and r36](runs/r35_final.png)

## Status: release 2.2 signed off

Release 2.2 is signed off by run r36, `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of commit f5b4b4b: SIGNOFF PASS with 28 checks passed
and the rest not applicable, and FULL RUN PASS with 10 of 10 items, in 164
minutes (run record r36 in `runs/`). It ran without `--release`, because the
plan's crossing window stays open (below). Its layout is byte for byte that
of run r35, whose picture is shown above. Run r39, the same command on a
clean checkout of commit 111f3b2, which adds the bench checks of run r37 to
f5b4b4b, ended in SIGNOFF PASS and FULL RUN PASS too, in 181 minutes, on the
same routed DEF and netlist and with the same figures, and with the control
draw of the mutants at 16 of 20 and all six goals passed (run record r39).
Run r40, the same command on a clean checkout of commit 40ef2ab, which adds
the later documents, run records and the root gate window script to 111f3b2,
ended in SIGNOFF PASS and FULL RUN PASS in 195 minutes, again on the same
layout and with the same figures (run record r40).

Release 2.2 mends two faults of release 2.1 that could be shown at the ports
with legal input:

- The root clock switch. A scan_mode change while ck_core was high cut the
  root and ck_tsv_out pulses at scan entry and added an edge off the ck_core
  grid at scan exit. ck_core now passes a clock gate whose enable is a
  2-stage synchronizer that scan_mode clears at once, and scan_clk passes an
  AND gate on scan_mode, so no edge is added, and no pulse is cut unless
  scan_mode rises within the gate's window before a ck_core edge (interface
  document, section 7.2), with ck_core running or stopped low. After scan exit the clocks start at
  ck_core edge 3, and the first ck_tsv and ck_mgt edges are edges 8 and 10
  (specification, sections 2.1 and 2.3). The pins keep scan_clk low for 2 ns
  after scan_mode rises and 1 ns after it falls, with two scan_clk edges or
  more a session (interface document, section 7.2). The func constraints
  time scan_mode as an asynchronous input into the synchronizer.
- Port 0's configuration hand-over. With rsp_ready low, a packet behind an
  unanswered one was handed to the configuration unit before that answer
  reached the pins, so an rst_mgt_n could reset a register whose write was
  then answered CFG_OK. Port 0 now hands the packet over at the edge that
  launches the answer ahead of it on the pins, and holds the requests behind.

Commits after f5b4b4b change no RTL, constraint or flow file. They add the
run records, the integration notes of run r36, bench checks that catch two
more mutants (run r37), signed off whole by run r39 on 111f3b2, and, after
111f3b2, the documents' root gate window at scan entry with the script that
measures it (run r38), port 0's hand-over rules behind an ERROR answer and
the forwarded clocks' first edges after power-up, signed off whole by run
r40 on 40ef2ab; the commits after 40ef2ab change run records, the README and
the integration notes' list of sign-off runs only. Release 2.1 (run r32) is
rebuilt from commit c009cfa, release 2.0 (run r26) from commit 02d5406, and
release 1.1 from commit 4a56831. Run r33, the first layout of release 2.2 on
commit eb07c8c, failed sign-off's TT clock slew behind a lane gate that the
ECO stage moved, which the ECO stage no longer does.

## Targets and results

Release 2.2 figures come from run r36 (sign-off and the own reports of the
full run on commit f5b4b4b, and the hold census on its netlist), release
2.1 figures from run r32 (commit c009cfa). Figures marked "est." rest on the
SRAMs' typical-only timing view or on their abstract.

| Target | Specification or plan | Release 2.1 (r32) | Release 2.2 (r36) |
|------------------------------------------|----------------------------|-------------------------------------------------|-------------------------------------------------|
| Write and read bandwidth, spread traffic | 544 Gb/s or more | 544.0, 544.0 Gb/s | 544.0, 544.0 Gb/s |
| One group, with host back-pressure | 136 Gb/s or more | 136.0 Gb/s | 136.0 Gb/s |
| Request / read latency | 10 / 8 cycles or less | 8 / 5 cycles | 8 / 5 cycles |
| Setup, func, SS / TT / FF | met | +60.5 / +215.8 / +269.1 ps | +24.9 / +189.8 / +268.2 ps |
| Hold, func, SS / TT / FF | met, no residual margin | +13.0 / +6.0 / +1.4 ps | +11.3 / +5.8 / +0.4 ps |
| Setup / hold, shift, SS / FF | met | +2289.3 / +2.4 ps | +2249.2 / +1.2 ps |
| Slew, capacitance, fanout | met | met (electrical 13 of 13) | met (electrical 13 of 13) |
| Clock slew at TT | 60 ps (sign-off); 55 ps (plan) | 57.0 ps, 0 pins over 60 | 54.3 ps (sign-off), 0 pins over 60; 56.7 ps (own script), **open** against 55 |
| Skew within each domain, SS | 80 ps or less | 57.6 / 50.5 / 12.6 ps; scan_clk 74.6 | 60.4 / 57.0 / 11.8 ps; scan_clk 71.7 |
| Insertion delay, SS | 350 / 420 / 420 ps or less | 319.4 / 336.5 / 322.2 ps | 332.0 / 343.3 / 333.9 ps |
| Crossing difference, every pair | 60 ps or less | 2.1 to 22.6 SS, -2.7 to 13.3 FF | -0.0 to 22.6 SS, -0.1 to 14.0 FF |
| Crossing window (plan), pairs outside | 0 to 20 ps | 64 SS, 96 FF of 7,572 | 61 SS, 1 FF of 7,573: **open** |
| Hold cells, all / on crossing paths | 8,911 or fewer (plan) | 5,545 / 12 | 5,240 / 3 |
| Power, workload at SS, est. | below 106.42 mW (plan) | 105.64 mW | 105.67 mW |
| Static IR drop, est. | 3% a rail | 2.01% VDD, 2.07% VSS | 2.28% VDD, 1.76% VSS |
| SLVT share of cells | 28% or less | 7.3% | 6.8% (5,887 of 86,718) |
| Die area | 55,710 um2 or less | 55,706.6 um2 | 55,706.6 um2 (same outline) |
| Cells, synthesized / placed | about 50,000 | 65,124 / 86,995 | 65,079 / 86,718 |
| Spare cells | about 1%, within about 30 um | 48 clusters, 720 cells, 0.95%, 23.1 um | 48 clusters, 720 cells, 0.95%, 23.2 um at placement |
| Scan chains | at most 800 each | 24 chains, 419 to 739 | 24 chains, 419 to 740, 37,604 bits flushed |
| DRC, router violations | none | 0, 0 | 0, 0 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% / 99.3%; 28 of 30, 14 of 20 | 100% / 99.3%; 29 of 30, 14 of 20 (r39: 16 of 20) |

## Closed and open

Closed in release 2.2, on the evidence of run r36: the glitch-free root
switch with its constraints, crossing scheme and pin rules, seen in the
divider phase simulation (`make sims`, which fails on the plain mux of
release 2.1) and in test=scan at the ports; port 0's configuration
hand-over, seen in test=reset_mgt, whose held-response sweep fails on
release 2.1's RTL; the stale comments on the die-port gate and lane counts;
the interface document's clarifications of sections 4.1, 5.4, 6.1 to 6.3,
7.1 and 9; the root gate's window at scan entry at the pins for each corner
(interface document, sections 5.5 and 7.2, run r38) and port 0's hand-over
edges behind an ERROR answer and behind forwarded requests that wait
(section 7.1); the design review of both faults (section 8); and the whole
sign-off with every own report of the full run. The two survivors of the
mutant draw that the new logic brought, and two older control survivors, are
caught by better tests (run r37), signed off whole by run r39.

Open:

- The plan's crossing window (`signoff/pending`, row `crossing_window`), so
  `--release` cannot pass: 61 pairs at SS and 1 at FF in run r36, in read
  lanes 3, 5 and 6 of u_die0 and one configuration pair, up to 22.6 ps.
  Every pair meets the specification's 60 ps.
- The plan's clock pin slew of 55 ps at TT (`signoff/pending`, row
  `tt_clock_slew`): `scripts/clock_slew.tcl` reads 56.7 ps in run r36 at a
  lane leaf buffer that the ECO stage moves away from an SRAM after the lane
  choice. Sign-off's clocks check reads 54.3 ps at the register clock pins
  of the same layout, and the row stays open on the project's own figure.
- Known weaknesses, listed in the design review, section 8: a scan_mode rise
  within the ck_core gate latch's window can shorten the last ck_core pulse
  (the window at the pins is in the interface document, section 7.2); a scan
  session needs two scan_clk edges; the bench models the hand-over behind an
  ERROR answer more narrowly than the RTL does it; five survivors of the mutant
  draw change nothing at the pins under the interface document's rules; the
  contended-packet bound of test=config reads the interface document,
  section 6.3, as holding under contention; no make target checks the
  forwarded clocks' first edges after power-up, which the interface
  document, section 5.5, states as an exception.
- Shift mode times the D pins of every scan flop and the SRAM inputs, whose
  values do not matter while scan_en is high; no timing exception was
  written for them. One RC rule set serves every corner; SRAM timing and
  power are estimates; no top with sixteen copies has been timed.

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
separate runs. On this machine a whole run took 164 minutes in run r36,
most of it in the sign-off's constraint audit.

Other targets: `make bench`, `make mutants`, `make sims`, `make model`,
`make synth`, `make place`, `make gds`, `make eco` and `make eco-case`,
`make clock-report`, `make crossing-report`, `make scan-shift`,
`make pin-order`, `make views`, `make pair-timing`, `make forwarded-clocks`,
`make root-gate-window`, `make dg-multicycle`, `make hold-census`,
`make hold-slack hold-losses`, and for a later functional ECO (`ECO_NAME`) `make eco-source`, `make eco-synth`,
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
  in release 2.2.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/README.rst`: the table of runs and their records.
