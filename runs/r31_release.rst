.. ============================================================================
.. r31_release.rst : full run of release 2.1, VSS drop over the limit
.. ============================================================================

==============================================================
r31: full run of release 2.1, failed on the VSS drop at a row end
==============================================================

The full run on a clean checkout of commit d781d68 ended in SIGNOFF FAIL and
FULL RUN FAIL in 103 minutes. Sign-off passed 27 checks and failed one, the
static IR drop on VSS: 3.26% against 3%, at two lane leaf buffers at the end
of a row beside an SRAM. Every own report passed. The ECO stage now moves
such cells along their row (commit 85950f9), and partial sign-off runs on
that layout give 2.01% on VDD and 2.07% on VSS.

1 Run
=====

A clean clone of commit d781d68, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` on fifteen cores and 48 GB (sign-off with 8
jobs). It ran with ``--record``, because release 2.1 moves the recorded
figures of release 2.0 (cell area, power, wire length), and without
``--release``, since the crossing window is listed in ``signoff/pending``.
Its routed DEF is byte for byte that of attempt 3, step e (run r30). The
summary reads as follows. The words "with local changes" come from the
record that the sign-off command wrote into ``runs/signoff.csv`` before the
summary was written.

::

  Full run of commit d781d68 with local changes, 103 minutes
    layout to GDS                        PASS (10 min)
    clock report                         PASS (3 min)
    crossing report                      PASS (4 min)
    scan shift                           PASS (0 min)
    reset and divider                    PASS (0 min)
    SLVT share                           PASS (0 min)
    placement check                      PASS (0 min)
    hand-off views                       PASS (3 min)
    pair timing                          PASS (0 min)
    sign-off                             FAIL, SIGNOFF FAIL, exit 1 (93 min), see build/full_run/signoff.log
  FULL RUN FAIL: 1 of 10 items failed

Sign-off's verdict lines, with the notes left out:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 56 s
  PASS  structure    7 of 7 items passed, 64 s
  PASS  design       14 of 14 items passed, 80 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 170 s
  PASS  coverage     3 of 3 items passed, 216 s
  PASS  crossings    3 of 3 items passed, 222 s
  PASS  equiv        6 of 6 items passed, 253 s
  PASS  gatesim      24 of 24 items passed, 650 s
  PASS  lvs          7 of 7 items passed, 664 s
  PASS  rtl          6 of 6 items passed, 699 s
  PASS  placement    4 of 4 items passed, 723 s
  PASS  grid         7 of 7 items passed, 844 s
  PASS  macros       11 of 11 items passed, 895 s
  PASS  power        3 of 3 items passed, 990 s
  PASS  parasitics   3 of 3 items passed, 1060 s
  PASS  electrical   13 of 13 items passed, 1073 s
  PASS  slack        42 of 42 items passed, 1077 s
  PASS  corners      11 of 11 items passed, 1077 s
  FAIL  ir           1 of 2 items passed, 1233 s
  PASS  drc          3 of 3 items passed, 1305 s
  PASS  mutants      2 of 2 items passed, 1366 s
  PASS  exceptions   3 of 3 items passed, 5462 s
  PASS  clocks       16 of 16 items passed, 5462 s
  PASS  constrained  19 of 19 items passed, 5462 s
  PASS  sdc          20 of 20 items passed, 5465 s
  PASS  routing      6 of 6 items passed, 5587 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       27 figures were written to runs/signoff.csv, not compared

2 Sign-off figures
==================

The main figures of the run are given in the following table, from
sign-off's report.

=========================================  =====================================
Figure                                     Run r31
=========================================  =====================================
Setup func SS / TT / FF                    +60.8 / +216.1 / +269.5 ps
Hold func SS / TT / FF                     +12.9 / +6.1 / +1.7 ps
Setup shift SS / TT / FF                   +2290.1 / +2476.5 / +2576.3 ps
Hold shift SS / TT / FF                    +15.9 / +8.0 / +2.4 ps
Clock pin slew at TT                       51.9 ps (at most 60)
Power, workload at SS, est.                105.64 mW
Static IR drop, est.                       VDD 1.85%, VSS 3.26% (20.5 mV)
Cell area, placed cells                    12,428 um2, 86,995
Wire length                                1,152,722 um
Coverage, mutants                          lines 100%, branches 99.3%;
                                           28 of 30, 14 of 20
DRC, router violations                     0, 0
=========================================  =====================================

The worst hold endpoint is ``pass_west[216]`` into ``u_pass.stage_west[216]``
(+1.7 ps in func at FF). The IR check's failing line reads::

  fail drop/VSS: 3.2578 % (at most 3), 20.5 mV at lane_leaf_u_die0_g_read_lane_4_u_tsv_gate_u_cell (46.44, 126.9)

3 Diagnosis and fix
===================

The leaf buffers of u_die0 read lanes 4 and 5 (BUFx8 and BUFx10 in SLVT)
stand side by side in the last sites of a row whose east end meets the read
queue SRAM of u_ingress0, with three repair buffers beside them. That end
of the row's M1 rail lies farthest from the straps, as at the SRAM clock
buffers of run r24. The lane choice placed 10 lane cells at such row ends,
within 2.2 um of an SRAM. The ECO stage's SRAM clock buffer edit now also
moves every lane leaf buffer and gate within 3 um of an SRAM along its row,
6 um away from it (commit 85950f9). Moving every lane cell within 6 um (45
cells, commit dce2ded) gave 2.01% on VDD and 2.09% on VSS, but left 232
crossing pairs at SS outside the window against 76. The row-end rule moves
13 cells. Its figures, from ``signoff run --only power,ir`` and the own
crossing report on the layout of commit 85950f9, are given in the following
table.

=========================================  ===============  ===============
Figure                                     Run r31          Commit 85950f9
=========================================  ===============  ===============
Static IR drop, VDD / VSS                  1.85% / 3.26%    2.01% / 2.07%
Power, workload at SS, est.                105.64 mW        105.64 mW
Pairs outside 0 to 20 ps, SS / FF          76 / 59          64 / 96
Hold func / shift at FF, stage report      +2.2 / +4.2 ps   +2.8 / +3.7 ps
=========================================  ===============  ===============

4 Own reports
=============

The clock report passed at every domain and corner (insertion and skew at
SS: ck_core 319.1 / 57.3 ps, ck_tsv 335.9 / 50.1 ps, ck_mgt 322.2 / 12.6 ps,
scan_clk skew 74.1 ps). The scan shift simulation passed through all 24
chains of the restitched netlist (2,249 shifts, 37,538 bits), and the
divider phase and four-state reset simulations passed. The crossing report
of run r31 per lane is given in ``runs/r30_attempt3.rst``, whose layout this
is, and every pair is listed in ``runs/r31_arrival_difference.txt``,
generated by ``scripts/arrival_table.py``.
