.. ============================================================================
.. r11_signoff.rst : full run with --record on the final layout
.. ============================================================================

=============================================
r11: full run with --record, final layout
=============================================

1 Run
=====

A clean clone of commit e7abb95, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record``. The full run built every stage to GDS in 5
minutes, with the ECO stage and the overflow fix of r08, then ran the whole
sign-off command with ``--record`` and the project's own reports beside it.
It took 128 minutes, 124 of them in the sign-off command, whose constraint
audit of mode func at SS is the longest session. The summary reads as
follows ("local changes" is ``runs/signoff.csv``, which ``--record``
writes).

::

  Full run of commit e7abb95 with local changes, 128 minutes
    layout to GDS              PASS (5 min)
    clock report               PASS (2 min)
    crossing report            PASS (2 min)
    scan shift                 PASS (0 min)
    reset and divider          PASS (0 min)
    SLVT share                 PASS (0 min)
    placement check            PASS (0 min)
    sign-off                   PASS, SIGNOFF PASS (124 min)
  FULL RUN PASS: 8 of 8 items passed

Every sign-off check passed or had nothing to judge (frozen, antenna,
rebuilt, levels, faults). The record check wrote 26 figures to
``runs/signoff.csv`` and compared none, as ``--record`` does. The file was
committed as 236e632, and run r12 compares them.

2 Layout
========

The layout has the following figures.

=================================  =========================================
Item                               Value
=================================  =========================================
Cells, synthesized                 64,377 (64,098 without buffers and ties)
Cells, placed and routed           75,264 placed, 97,235 routed
Die, core                          330.642 x 168.480 um (55,706.6 um2, goal
                                   55,710), 326.322 x 164.160 um
Utilization                        45.7% floorplan, 47.4% placed, 50.7%
                                   routed
Global-route overflow              0 at the last route before detailed
                                   routing (r08)
Router violations, DRC markers     0, 0 beyond those of stock blocks
Wire, vias                         1,064,205 um, 996,894
ECO stage                          0 changes, 6_final.def equal to
                                   6_1_fill.def
SLVT share                         3.3% placed, 1.9% routed
=================================  =========================================

Wire grew 2.6% over r06, because the mouth blockages move logic away from
the SRAM pins.

3 Timing and power
==================

The slack of each mode and corner, from the slack check, is given in the
following table, in ps.

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
======  =========  =========  =========  =========  =========  =========
func    +39.0      +24.8      +195.3     +16.2      +254.8     +9.4
shift   +2323.0    +29.3      +2504.0    +19.7      +2601.8    +10.2
======  =========  =========  =========  =========  =========  =========

The worst func setup path at SS runs from host2_req_valid to
``u_host2.skid_data[10]``, and the worst hold at every corner from
pass_west[170] to ``u_pass.stage_west[170]``. Neither touches an SRAM pin.
The other figures of the run are given in the following table.

=================================  =========================================
Item                               Value
=================================  =========================================
Power, workload at SS              104.3 mW, 71.8 mW of it in the SRAMs
                                   (estimate)
Static IR drop                     VDD 2.64% (16.6 mV at hold19552, 202.4,
                                   147.2 um), VSS 1.50% (9.45 mV)
Clock latency, skew, slew          286.5 ps, 43.2 ps, 34.2 ps at TT
Port skew, ck_core at SS           15.7 ps against 47.1 ps
Coverage, mutants                  100% lines, 99.3% branches; 29 of 30,
                                   15 of 20 in control logic
=================================  =========================================

The VDD drop rose from 2.29% in r06. Its worst node moved into the channel
of group 2, 28 um above the foot of the channel, among the channel's cells,
which the mouth blockage keeps out of its lowest 4.32 um. The slice uses 88%
of the 3% budget.

4 Own reports
=============

The project's reports on ``build/layout/6_final.def``, extracted by the
reports themselves, are given in the following table.

=====================================  ===================================  =======
Report                                 Result                               Limit
=====================================  ===================================  =======
ck_core insertion, skew (SS)           302.6 ps, 35.9 ps                    350, 80
ck_tsv insertion, skew (SS)            322.5 ps, 18.7 ps                    420, 80
ck_mgt insertion, skew (SS)            299.2 ps, 9.5 ps                     420, 80
ck_core insertion, skew (FF)           195.7 ps, 27.0 ps                    350, 80
scan_clk insertion, skew (SS)          306.1 ps, 55.8 ps                    \-, 80
Crossing pairs, difference (SS)        7,540, 3.1 to 37.7 ps                60
Crossing pairs, difference (FF)        7,540, -3.2 to 24.6 ps               60
Pairs outside 0 to 20 ps, SS and FF    3,733 and 365                        plan
Scan shift, 6_final netlist            24 chains, 37,253 bits, no error     \-
Divider phase, four-state reset        both pass, 8 seeds                   \-
Placement check                        34 of 34 passed                      \-
=====================================  ===================================  =======

The crossing window is missed at more pairs than in r06 (2,249 and 275): the
divided clocks now arrive later at SS (ck_tsv insertion 322.5 ps against
309.2 ps, ck_core 302.6 ps against 312.6 ps), and the ck_core partners of each group
still spread wider than the window (r10). The row in ``signoff/pending``
carries these figures.

5 ECO stage on a bad input
==========================

``make eco-case`` deletes the hold buffers ahead of six pass-through flops (21
buffers) on a copy of this layout's filled database and runs the ECO stage
with that edit list. With the committed margin of 0 ps it gave the
following summary.

::

  edit    func   inserted 0 removed 21 resized 0 router_violations 0
  before  func   FF         253.6       0.0     -29.7     -96.4      0      0      0
  before  shift  FF        2594.5       0.0     -27.2     -86.4      0      0      0
  repair  shift  inserted 187 removed 0 resized 55 router_violations 0
  repair  func   inserted 13 removed 0 resized 18 router_violations 0
  after   func   FF         253.6       0.0      19.4       0.0      0      0      0
  after   shift  FF        2588.6       0.0       9.1       0.0      0      0      0
  ECO: 294 changes
  eco-case: hold misses repaired and rerouted clean

With a margin of 5 ps the same case took 1,253 buffers (1,402 changes). The
repair session loads both corners, which reads divided-clock hold
pessimistically, so the margin padded every end below it.
