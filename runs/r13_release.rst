.. ============================================================================
.. r13_release.rst : release run, make signoff on a clean checkout
.. ============================================================================

==================================================
r13: release run, make signoff on a clean checkout
==================================================

1 Run
=====

A clean clone of commit 39fcfa1, with an empty build folder, ran ``make
signoff`` without options on a machine with fifteen 2.0 GHz cores: every
stage to GDS, the whole sign-off command with the record of run r11
(``runs/signoff.csv``) to compare against, and the project's own reports on
the routed layout. Commit 39fcfa1 differs from r12's commit e30aa95 in the
sign-off command's patience (6 in place of 3) and in documents only. The run
took 255 minutes, 8 of them to GDS and 248 in the sign-off command. The
summary reads as follows.

::

  Full run of commit 39fcfa1, 255 minutes
    layout to GDS              PASS (8 min)
    clock report               PASS (3 min)
    crossing report            PASS (3 min)
    scan shift                 PASS (0 min)
    reset and divider          PASS (0 min)
    SLVT share                 PASS (0 min)
    placement check            PASS (0 min)
    sign-off                   PASS, SIGNOFF PASS (248 min)
  FULL RUN PASS: 8 of 8 items passed

The sign-off command ended as follows.

::

  PASS  routing      6 of 6 items passed, 13298 s
  PASS  exceptions   3 of 3 items passed, 14842 s
  PASS  clocks       16 of 16 items passed, 14843 s
  PASS  constrained  19 of 19 items passed, 14844 s
          note: timed by set_max_delay alone, with no port budget: rst_mgt_n, rst_n, rst_tsv_n
  PASS  sdc          20 of 20 items passed, 14849 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS xbar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29 checks that passed are lock, size, design, structure, bench,
coverage, crossings, equiv, grid, placement, gatesim, rtl, mutants, lvs,
macros, power, parasitics, electrical, slack, corners, ir, drc, routing,
exceptions, clocks, constrained, sdc, goals and record. The constraint
audits at SS, which ran out of time in run r12, each ran on one thread for
about 227 minutes (func) and 199 minutes (shift), within the patience of 6
(360 minutes). The record check compared the figures of ``runs/signoff.csv``
(recorded by run r11) with this run's, and every one matched. The run was
made without ``--release``, because the crossing window stays in
``signoff/pending`` (section 4).

2 Layout and timing
===================

The routed DEF of this run is byte for byte that of run r12, and the layout
picture differs from r12's in no pixel, so ``runs/r13_final.png`` shows the
same layout. Every figure that both r12 and r13 measured is equal, except
the wall time of the RTL simulation (1.4 s against 1.8 s). The four figures
that r12 could not measure are 73,968 timed endpoints, 10 exceptions, 24
excepted endpoints and a largest max delay of 4.9412 ns. The figures of the run are given in the following
table.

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
Static IR drop                     VDD 2.64% (16.6 mV), VSS 1.50% (9.45 mV),
                                   estimate
=================================  =========================================

The slack of each mode and corner, from the slack check, is given in the
following table, in ps.

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
======  =========  =========  =========  =========  =========  =========
func    +39.0      +24.8      +195.3     +16.2      +254.8     +9.4
shift   +2323.0    +29.3      +2504.0    +19.7      +2601.8    +10.2
======  =========  =========  =========  =========  =========  =========

3 Own reports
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

4 Arrival difference
====================

``runs/r13_arrival_difference.txt`` gives the difference at every crossing
register pair at SS and FF: the divided clock's late arrival minus that of
the pair's ck_core register, with the sign-off derates and this run's
extracted parasitics. It was generated by ``scripts/arrival_table.py`` from
the crossing report of this run (``build/full_run/reports``). Apart from its
header, which names the run and the commit, it equals
``runs/r12_arrival_difference.txt`` line for line. The summary per clock
pair and corner is given in the following table, in ps. The limit is the
specification's 60 ps on the absolute difference, and no pair reaches it.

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

The plan's window of 0 to 20 ps is missed at 3,733 pairs at SS and 365 at
FF. The cause and the three attempts are in run r10, and the row in
``signoff/pending`` stays open.

5 Divider phase
===============

``make sims`` (``tests/run_sims.sh all``) ran the divider phase simulation
on the RTL of this commit within the full run. It releases rst_n at
power-up and after resets of 4, 8 and 29 cycles, and leaves scan shift
twice, each from a random start state (8 seeds). After each release it
counts ck_core edges from the first edge after the release and checks that
every ck_tsv and ck_mgt gate and every ck_tsv_out pin rises first on the
expected edge and then on every second (ck_tsv) or fourth (ck_mgt) edge. It
measures every divided period. A period shorter than nominal, an edge off a
ck_core edge, or a high phase other than one ck_core high phase each count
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
scan shift included, and "min func" is the shortest outside scan shift. The
longest periods span the reset and scan pauses, in which the gates stop.
Every ck_tsv period is 2 and every ck_mgt period 4 ck_core periods or
longer, no edge is off a ck_core edge, and every high phase is one ck_core
high phase. In the same log, the simulation of the patch
``tests/cases/divider_wrong_realign.patch`` fails at every seed, as it must.

6 Views and two copies side by side
===================================

``make views`` wrote every hand-off view from this run's
``build/layout/6_final.odb`` in 2 min 33 s, each timing model in a session
of its own, with the following lines, which equal r12's.

::

  Model: func at SS, setup WNS 47.9 ps, hold WNS 7.8 ps
  Model: func at TT, setup WNS 189.2 ps, hold WNS -0.4 ps
  Model: func at FF, setup WNS 253.6 ps, hold WNS -6.7 ps
  Model: shift at SS, setup WNS 2319.4 ps, hold WNS 11.9 ps
  Model: shift at TT, setup WNS 2501.2 ps, hold WNS 2.8 ps
  Model: shift at FF, setup WNS 2599.3 ps, hold WNS -4.2 ps

``make pair-timing`` (commits 2ce8359 and b80508a) then timed the pass-through of two
abutted copies from these views in 33 s, once flat and once with the func
models, each corner in a session of its own (integration notes, section
2.4). It wrote the following report.

::

  Corner  Check  Flat worst   bit  Model worst   bit  Largest |model-flat|   bit
  SS      setup       286.0   203        285.4   203                  -3.6   103
  SS      hold        209.8   156        209.2   156                  +3.0   103
  TT      setup       492.2   203        491.6   203                  -3.2   103
  TT      hold        144.9   156        144.4   156                  +3.2   103
  FF      setup       579.7   155        580.2   155                  -3.5   103
  FF      hold        101.7   131        101.0   156                  +3.2   103

  PAIR TIMING PASS

Three probes on the same views showed what the check sees.

=============================================  ==========================================
Probe                                          Result
=============================================  ==========================================
Flat, each copy's SPEF alone, pass_link not    Bit 28 at SS: setup +435.6 ps in place of
joined                                         +391.1. The eastern half of the net (51.6
                                               ps of wire) was left out, and the timer
                                               warned of 4,234 loads not joined to their
                                               drivers. Hence ``scripts/pair_spef.py``.
Model session at FF given the SS model         PAIR TIMING FAIL: FF setup -320.2 ps and
                                               hold +230.8 ps off the flat timing at bit
                                               198
Model sessions without the derates (a probe    PAIR TIMING FAIL at every corner: the
copy of ``flow/pair_timing.tcl`` with the two  models read 18.1 to 30.3 ps more slack
set_timing_derate lines left out)              than the flat timing
=============================================  ==========================================

The last probe shows that the models are written with underated arcs, so a
top must derate them as it derates its own cells (integration notes, section
5.2).

7 Result
========

The release run signs off: SIGNOFF PASS and every own report passes, from a
clean checkout of commit 39fcfa1 with an empty build folder. This is release
1.0. The crossing window of the plan stays open in ``signoff/pending`` with
the figures of section 4, and the other open points are listed in the
README.
