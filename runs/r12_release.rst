.. ============================================================================
.. r12_release.rst : release candidate run, make signoff on a clean checkout
.. ============================================================================

================================================================
r12: release candidate run, make signoff on a clean checkout
================================================================

1 Run
=====

A clean clone of commit e30aa95, with an empty build folder, ran ``make
signoff`` without options on a machine with fifteen 2.0 GHz cores: every
stage to GDS, the whole sign-off command with the record of run r11
(``runs/signoff.csv``) to compare against, and the project's own reports on
the routed layout. The run took 211 minutes, 7 of them to GDS and 204 in the
sign-off command. The summary reads as follows.

::

  Full run of commit e30aa95, 211 minutes
    layout to GDS              PASS (7 min)
    clock report               PASS (4 min)
    crossing report            PASS (4 min)
    scan shift                 PASS (0 min)
    reset and divider          PASS (1 min)
    SLVT share                 PASS (0 min)
    placement check            PASS (0 min)
    sign-off                   FAIL, SIGNOFF FAIL, exit 1 (204 min), see build/full_run/signoff.log
  FULL RUN FAIL: 1 of 8 items failed

The sign-off command ended as follows.

::

  ERROR sdc          0 of 1 items passed, 11851 s
          error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
  ERROR exceptions   0 of 1 items passed, 11851 s
  ERROR clocks       0 of 1 items passed, 11851 s
  ERROR constrained  0 of 1 items passed, 11851 s
  FAIL  record       23 of 24 items passed, 0 s
          fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
  SIGNOFF FAIL xbar_slice (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

The other 24 checks passed: lock, size, design, structure, bench, placement,
coverage, crossings, equiv, gatesim, mutants, rtl, lvs, grid, parasitics,
electrical, slack, corners, macros, power, drc, ir, routing and goals. The
record check compared the 22 figures that the run measured with those that
run r11 recorded, and each equals its record to the last digit, from the
bench figures to setup_slack_ns (0.039041), hold_slack_ns (0.009409),
power_mw (104.31) and wire_length_um (1.0642e+06).

2 The time-out
==============

The four failed checks and the four unmeasured figures come from one
session: the constraint audit of mode func at SS, which the sign-off command
runs on one thread. Its second pass had reached 1,941 of the 4,117 ports
(the die-group ports to dg3_rdata[45]) when the time-out of 180 minutes
stopped it; the same audit in mode shift had reached 2,672 of 4,081. In run
r07 the func audit took about 130 minutes, and in r11 the whole sign-off
command 124. The design, the constraints and the sign-off configuration of
e30aa95 are those of r11 (commit e7abb95; the only flow change between them
is the ECO stage's hold margin, and the ECO stage made no change in either
run), and every figure that both runs measured is equal, so the slower
cores of this machine are the cause.

The fix is a patience of 6 (360 minutes) in ``signoff/xbar_slice.toml``,
commit 59c7b8a. From the progress above, the func audit needs about 280
minutes on these cores, so the next whole run takes about five hours. It
was not run in this session, and the release is not signed off until it
passes.

Before the time-out, ``make views`` wrote every hand-off view from this
run's ``build/layout/6_final.odb`` in 2 min 45 s, each timing model in a
session of its own, with the following lines.

::

  Model: func at SS, setup WNS 47.9 ps, hold WNS 7.8 ps
  Model: func at TT, setup WNS 189.2 ps, hold WNS -0.4 ps
  Model: func at FF, setup WNS 253.6 ps, hold WNS -6.7 ps
  Model: shift at SS, setup WNS 2319.4 ps, hold WNS 11.9 ps
  Model: shift at TT, setup WNS 2501.2 ps, hold WNS 2.8 ps
  Model: shift at FF, setup WNS 2599.3 ps, hold WNS -4.2 ps

The negative hold of the model sessions is that of the input pass_west[28]
timed with an ideal edge, because the models are written without port
drivers; sign-off reads +17.1 ps (func) and +19.7 ps (shift) at FF on the
same path (integration notes, section 5.2).

3 Layout and timing
===================

Wherever r11 and r12 measured the same figure, in the sign-off command or
in the own reports, the two are equal to the last digit, and the layout
picture differs from r11's in no pixel, so ``runs/r12_final.png`` shows the
same layout. The figures of the run are given in the following table.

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
                                   routing
Router violations, DRC markers     0, 0 judged
Wire, vias                         1,064,205 um, 996,894
ECO stage                          0 changes, nothing fails
SLVT share                         1.9% routed (1,842 of 97,235 cells)
Power, workload at SS              104.3 mW, 71.8 mW of it in the SRAMs
                                   (estimate)
Static IR drop                     VDD 2.64% (16.6 mV at hold19552, 202.4,
                                   147.2 um), VSS 1.50% (9.45 mV), estimate
=================================  =========================================

The slack of each mode and corner, from the slack check, is given in the
following table, in ps.

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
======  =========  =========  =========  =========  =========  =========
func    +39.0      +24.8      +195.3     +16.2      +254.8     +9.4
shift   +2323.0    +29.3      +2504.0    +19.7      +2601.8    +10.2
======  =========  =========  =========  =========  =========  =========

The worst func setup path at SS runs from host2_req_valid into
``u_host2.skid_data``, and the worst hold at FF from pass_west[170]. Neither
touches an SRAM pin.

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
Scan shift, 6_final netlist            24 chains, 2,231 shifts, 37,253      \-
                                       bits, no error
Divider phase, four-state reset        both pass, 8 seeds                   \-
Placement check                        34 of 34 passed                      \-
SLVT share                             1.9% routed                          28%
=====================================  ===================================  =======

5 Arrival difference
====================

``runs/r12_arrival_difference.txt`` gives the difference at every crossing
register pair at SS and FF: the divided clock's late arrival minus that of
the pair's ck_core register, with the sign-off derates and this run's
extracted parasitics. It was generated by ``scripts/arrival_table.py`` from
the crossing report of this run. The summary per clock pair and corner is
given in the following table, in ps. The limit is the specification's 60
ps on the absolute difference, and no pair reaches it.

======  ==================  =====  ======  =======  =========================================================================
Corner  Clocks              Pairs  Lowest  Highest  Worst pair
======  ==================  =====  ======  =======  =========================================================================
SS      ck_core to ck_mgt   1,365  3.1     22.6     u_reset_ctrl.map_reset to u_map3.entries[39], 22.6
SS      ck_core to ck_tsv   3,440  4.4     35.4     u_egress0.send_cmd[19] to u_die0.cmd_q[19], 35.4
SS      ck_mgt to ck_core   611    4.1     15.4     u_map3.entries[39] to u_steer3.slot0_group[1], 15.4
SS      ck_tsv to ck_core   2,124  3.7     37.7     u_die2.read_data_q[99] to u_ingress2.cross_data[99], 37.7
FF      ck_core to ck_mgt   1,365  -0.6    10.1     u_reset_ctrl.map_reset to u_map3.entries[72], 10.1
FF      ck_core to ck_tsv   3,440  -3.2    23.2     u_egress3.send_cmd[31] to u_die3.cmd_q[31], 23.2
FF      ck_mgt to ck_core   611    3.1     9.2      u_map3.entries[94] to u_steer3.slot0_group[0], 9.2
FF      ck_tsv to ck_core   2,124  -2.8    24.6     u_die2.read_data_q[99] to u_ingress2.cross_data[99], 24.6
======  ==================  =====  ======  =======  =========================================================================

6 Crossing window
=================

The plan's window of 0 to 20 ps is missed at 3,733 pairs at SS and 365 at
FF, the figures of r11: the layout is the same. The cause and the three
attempts are in run r10, and the row in ``signoff/pending`` stays open with
these figures.

7 Divider phase
===============

``make sims`` (``tests/run_sims.sh all``) ran the divider phase simulation
on the RTL of this commit within the full run. It releases rst_n at
power-up and after resets of 4, 8 and 29 cycles, and leaves scan shift
twice, each from a random start state (8 seeds). After each release it
counts ck_core edges from the first edge after the release and checks that
every ck_tsv and ck_mgt gate and every ck_tsv_out pin rises first on the
expected edge and then on every second (ck_tsv) or fourth (ck_mgt) edge. It
measures every divided period: a period shorter than nominal, an edge off a
ck_core edge or a high phase other than one ck_core high phase each count
as an error. The following lines are an excerpt of
``build/full_run/sims.log``.

::

  == divider phase, rtl
  seed 1: DIVIDER PHASE PASS (8 releases)
  [seeds 2 to 7 alike]
  seed 8: DIVIDER PHASE PASS (8 releases)
  rst_n release at power-up          first ck_tsv edge 6 , first ck_mgt edge 8      ok
  rst_n release after 4 cycles       first ck_tsv edge 6 , first ck_mgt edge 8      ok
  rst_n release after 8 cycles       first ck_tsv edge 6 , first ck_mgt edge 8      ok
  rst_n release after 29 cycles      first ck_tsv edge 6 , first ck_mgt edge 8      ok
  scan exit after 10 shifts          first ck_tsv edge 6 , first ck_mgt edge 8      ok
  rst_n release after 4 cycles       first ck_tsv edge 6 , first ck_mgt edge 8      ok
  scan exit after 13 shifts          first ck_tsv edge 6 , first ck_mgt edge 8      ok
  rst_n release after scan           first ck_tsv edge 6 , first ck_mgt edge 8      ok
  clock            nominal  edges     min ns   min func     max ns      short offgrid  width
  ck_tsv_out0       1.8824 244        1.8824     1.8824     9.4748 0          0      0
  ck_tsv_out1       1.8824 244        1.8824     1.8824     9.4748 0          0      0
  ck_tsv_out2       1.8824 244        1.8824     1.8824     9.4748 0          0      0
  ck_tsv_out3       1.8824 244        1.8824     1.8824     9.4748 0          0      0
  u_die0 ck_tsv     1.8824 244        1.8824     1.8824     9.4748 0          0      0
  u_die1 ck_tsv     1.8824 244        1.8824     1.8824     9.4748 0          0      0
  u_die2 ck_tsv     1.8824 244        1.8824     1.8824     9.4748 0          0      0
  u_die3 ck_tsv     1.8824 244        1.8824     1.8824     9.4748 0          0      0
  u_map0 ck_mgt     3.7648 131        3.7648     3.7648    11.3572 0          0      0
  u_map1 ck_mgt     3.7648 132        3.7648     3.7648    11.3572 0          0      0
  u_map2 ck_mgt     3.7648 131        3.7648     3.7648    11.3572 0          0      0
  u_map3 ck_mgt     3.7648 131        3.7648     3.7648    11.3572 0          0      0
  u_config ck_mgt   3.7648 131        3.7648     3.7648    11.3572 0          0      0

  DIVIDER PHASE PASS (8 releases)
  PASS divider phase

The table is that of the last seed. "min ns" and "max ns" are the shortest
and longest rising-edge-to-rising-edge periods over the whole simulation,
scan shift included, and "min func" the shortest outside scan shift. The
longest periods span the reset and scan pauses, in which the gates stop.
Every ck_tsv period is 2 and every ck_mgt period 4 ck_core periods or
longer, no edge is off a ck_core edge, and every high phase is one ck_core
high phase. The divider follows the rule of the specification, section 2.3.

8 Result
========

The layout, the own reports and 24 of the sign-off checks pass, and the 22
figures measured equal r11's record. The run does not sign off, because the
constraint audit ran out of time on this machine, so release 1.0 is not
declared. The next step is ``make signoff`` from a clean checkout of the
commit with patience 6, at the start of a session, and then the release.
