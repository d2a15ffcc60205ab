.. ============================================================================
.. r32_release.rst : full run of release 2.1, the release run
.. ============================================================================

=================================================
r32: full run of release 2.1, the release run
=================================================

The full run on a clean checkout of commit c009cfa ended in SIGNOFF PASS (29
checks passed, 5 not applicable) and FULL RUN PASS (10 of 10 items) in 93
minutes. It is the release run of release 2.1. The VSS drop, which run r31
failed at 3.26%, is 2.07%. The plan's crossing window stays open in
``signoff/pending``: 64 pairs at SS and 96 at FF lie outside 0 to 20 ps, all
in read lanes of u_die0, and every pair meets the specification's 60 ps. The
clock pin slew at TT is 57.0 ps, within sign-off's 60 ps but above the
plan's 55 ps, and is also listed there.

1 Run
=====

A clean clone of commit c009cfa, with an empty build folder, ran ``make
signoff`` on fifteen cores and 48 GB (sign-off with 8 jobs). Its flow is run
r31's with the ECO stage's row-end move of commit 85950f9, and its record
(``runs/signoff.csv``) is run r31's. Its routed DEF is byte for byte that of
the layout on which the partial runs of ``runs/r31_release.rst`` were made.
It ran without ``--release``, since the crossing window is listed in
``signoff/pending``. The summary reads:

::

  Full run of commit c009cfa, 93 minutes
    layout to GDS                        PASS (8 min)
    clock report                         PASS (3 min)
    crossing report                      PASS (3 min)
    scan shift                           PASS (0 min)
    reset and divider                    PASS (1 min)
    SLVT share                           PASS (0 min)
    placement check                      PASS (0 min)
    hand-off views                       PASS (2 min)
    pair timing                          PASS (0 min)
    sign-off                             PASS, SIGNOFF PASS (84 min)
  FULL RUN PASS: 10 of 10 items passed

Sign-off's verdict lines, with the notes left out:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 41 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    7 of 7 items passed, 52 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 181 s
  PASS  coverage     3 of 3 items passed, 215 s
  PASS  crossings    3 of 3 items passed, 226 s
  PASS  equiv        6 of 6 items passed, 335 s
  PASS  placement    4 of 4 items passed, 495 s
  PASS  gatesim      24 of 24 items passed, 577 s
  PASS  lvs          7 of 7 items passed, 592 s
  PASS  rtl          6 of 6 items passed, 633 s
  PASS  grid         7 of 7 items passed, 703 s
  PASS  macros       11 of 11 items passed, 795 s
  PASS  power        3 of 3 items passed, 920 s
  PASS  parasitics   3 of 3 items passed, 940 s
  PASS  electrical   13 of 13 items passed, 940 s
  PASS  corners      11 of 11 items passed, 941 s
  PASS  slack        42 of 42 items passed, 942 s
  PASS  drc          3 of 3 items passed, 1120 s
  PASS  ir           2 of 2 items passed, 1133 s
  PASS  mutants      2 of 2 items passed, 1189 s
  PASS  exceptions   3 of 3 items passed, 4902 s
  PASS  clocks       16 of 16 items passed, 4902 s
  PASS  constrained  19 of 19 items passed, 4903 s
  PASS  sdc          20 of 20 items passed, 4905 s
  PASS  routing      6 of 6 items passed, 5046 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s

2 Sign-off figures
==================

The main figures of sign-off's report are given in the following table,
with run r31's beside them.

=========================================  ==============================  ==============================
Figure                                     Run r31 (d781d68)               Run r32 (c009cfa)
=========================================  ==============================  ==============================
Setup func SS / TT / FF                    +60.8 / +216.1 / +269.5 ps      +60.5 / +215.8 / +269.1 ps
Hold func SS / TT / FF                     +12.9 / +6.1 / +1.7 ps          +13.0 / +6.0 / +1.4 ps
Setup shift SS / TT / FF                   +2290.1 / +2476.5 / +2576.3 ps  +2289.3 / +2475.3 / +2576.5 ps
Hold shift SS / TT / FF                    +15.9 / +8.0 / +2.4 ps          +16.0 / +6.9 / +2.4 ps
Clock pin slew at TT                       51.9 ps                         57.0 ps (u_die1.wdata_q[200])
Power, workload at SS, est.                105.64 mW                       105.64 mW
Static IR drop, est.                       VDD 1.85%, VSS 3.26%            VDD 2.01%, VSS 2.07%
Cell area, placed cells                    12,428 um2, 86,995              12,428 um2, 86,995
Wire length                                1,152,722 um                    1,152,815 um
Coverage, mutants                          100%, 99.3%; 28 of 30, 14 of    100%, 99.3%; 28 of 30, 14 of
                                           20                              20
DRC, router violations                     0, 0                            0, 0
=========================================  ==============================  ==============================

The sign-off reference arrivals at SS are 257.6 ps (ck_core), 280.8 ps
(ck_tsv), 291.3 ps (ck_mgt) and 260.7 ps (scan_clk). The port skew at the
ck_core port registers is 32.2 ps at SS against 47.1 ps.

3 Own reports
=============

The clock report, insertion delay and skew per domain and corner, in ps:

::

  func   SS     ck_core    13410    12     261.8     319.4    350   57.6     80     99.7  PASS
  func   SS     ck_tsv      2304     0     286.0     336.5    420   50.5     80     99.9  PASS
  func   SS     ck_mgt       839     0     309.6     322.2    420   12.6     80     64.0  PASS
  shift  SS     scan_clk   16553    12     261.2     335.8      -   74.6     80    121.7  PASS
  func   FF     ck_core    13410    12     160.3     210.2    350   49.9     80     73.4  PASS
  func   FF     ck_tsv      2304     0     170.2     216.8    420   46.6     80     72.8  PASS
  func   FF     ck_mgt       839     0     187.8     199.5    420   11.7     80     40.4  PASS
  shift  FF     scan_clk   16553    12     159.6     216.1      -   56.5     80     82.7  PASS

The census of the routed netlist (``make hold-census``) is run r30's, whose
netlist this run's equals in its hold cells: 5,545 hold cells, 3,886 on port
paths, 1,439 on SRAM inputs, 145 on scan hops across leaves, 62 on hops
within one leaf, 12 on crossing paths and 1 on a ck_core functional path.
The ECO stage added 5 buffers for slew and no hold cell.

The crossing report per lane at SS and FF, late arrivals with the SDC's
derates, in ps, follows. Every pair is listed in
``runs/r32_arrival_difference.txt``, generated by
``scripts/arrival_table.py``.

::

  Crossing lanes: pairs, lowest and highest difference in ps and pairs outside the window, per corner
  lane                       SS pairs  lowest highest outside   FF pairs  lowest highest outside
  configuration lane              440     9.1    13.9       0        440     4.5     9.7       0
  u_die0 command lane              56    13.5    16.9       0         56     6.0     9.9       0
  u_die0 control lane              55    11.6    13.6       0         55     5.7     8.0       0
  u_die0 read lane 0               65    13.1    16.5       0         65     5.7     9.4       0
  u_die0 read lane 1               65    19.9    22.6      64         65     6.6     9.5       0
  u_die0 read lane 2               65    10.0    15.0       0         65     1.6     6.9       0
  u_die0 read lane 3               65     9.7    15.7       0         65    -0.6     6.0      10
  u_die0 read lane 4               65     2.1     6.0       0         65    -0.7     3.1      23
  u_die0 read lane 5               65    10.9    18.6       0         65    -0.7     7.1       1
  u_die0 read lane 6               65     3.2     8.5       0         65    -2.7     2.8      61
  u_die0 read lane 7               65     9.9    19.0       0         65    -0.4     8.7       1
  u_die0 write lane 0              96    13.6    15.4       0         96     5.5     7.5       0
  u_die0 write lane 1              96    13.0    14.6       0         96     5.7     7.5       0
  u_die0 write lane 2              96     6.9     9.2       0         96     2.9     5.4       0
  u_die0 write lane 3              96    11.3    18.8       0         96     4.2    12.3       0
  u_die0 write lane 4              96    14.9    17.7       0         96     5.7     8.8       0
  u_die0 write lane 5              96     9.2    12.0       0         96     4.1     7.2       0
  u_die0 write lane 6              96     7.7     9.9       0         96     4.1     6.6       0
  u_die0 write lane 7              96    14.0    17.5       0         96     6.1     9.9       0
  u_die1 command lane              56    14.0    16.8       0         56     6.8     9.9       0
  u_die1 control lane              55    13.5    15.9       0         55     6.2     8.8       0
  u_die1 read lane 0               65    15.1    17.4       0         65     6.7     9.1       0
  u_die1 read lane 1               65    10.1    12.2       0         65     5.0     7.5       0
  u_die1 read lane 2               65     9.0    11.5       0         65     4.9     7.7       0
  u_die1 read lane 3               65    13.8    19.4       0         65     4.1     9.8       0
  u_die1 read lane 4               65    13.9    19.6       0         65     3.3     9.0       0
  u_die1 read lane 5               65    14.3    19.4       0         65     4.1     8.9       0
  u_die1 read lane 6               65    10.8    14.8       0         65     5.3     9.7       0
  u_die1 read lane 7               65     8.7    11.9       0         65     4.7     8.2       0
  u_die1 write lane 0              96    13.7    15.9       0         96     6.1     8.5       0
  u_die1 write lane 1              96    13.5    15.7       0         96     6.2     8.8       0
  u_die1 write lane 2              96    14.2    15.8       0         96     5.8     7.5       0
  u_die1 write lane 3              96    14.6    18.2       0         96     6.5    10.5       0
  u_die1 write lane 4              96    13.3    14.4       0         96     5.9     7.2       0
  u_die1 write lane 5              96    12.0    15.4       0         96     6.6    10.3       0
  u_die1 write lane 6              96     9.1    15.1       0         96     3.8    10.0       0
  u_die1 write lane 7              96     7.2    13.9       0         96     3.3    10.2       0
  u_die2 command lane              56    12.9    14.6       0         56     6.2     8.2       0
  u_die2 control lane              55    12.9    14.6       0         55     5.2     7.1       0
  u_die2 read lane 0               65    13.7    15.6       0         65     5.9     8.1       0
  u_die2 read lane 1               65    15.3    17.1       0         65     7.4     9.2       0
  u_die2 read lane 2               65    10.9    14.3       0         65     5.7     9.5       0
  u_die2 read lane 3               65    11.7    13.9       0         65     6.8     9.2       0
  u_die2 read lane 4               65    12.2    14.7       0         65     6.0     8.8       0
  u_die2 read lane 5               65     8.6    15.5       0         65     3.5    10.2       0
  u_die2 read lane 6               65    12.8    16.7       0         65     6.2    10.4       0
  u_die2 read lane 7               65    10.9    13.1       0         65     6.1     8.6       0
  u_die2 write lane 0              96    13.8    16.5       0         96     5.7     8.8       0
  u_die2 write lane 1              96    14.5    16.7       0         96     5.3     7.8       0
  u_die2 write lane 2              96    13.2    16.3       0         96     5.1     8.6       0
  u_die2 write lane 3              96    12.4    16.0       0         96     4.4     8.4       0
  u_die2 write lane 4              96    11.7    14.1       0         96     4.0     6.7       0
  u_die2 write lane 5              96    13.6    15.8       0         96     6.0     8.3       0
  u_die2 write lane 6              96    12.9    15.5       0         96     5.3     8.2       0
  u_die2 write lane 7              96    14.2    16.4       0         96     5.4     7.7       0
  u_die3 command lane              56    14.5    17.0       0         56     7.2    10.1       0
  u_die3 control lane              55    15.5    18.8       0         55     4.7     8.4       0
  u_die3 read lane 0               65    13.2    15.5       0         65     5.7     8.1       0
  u_die3 read lane 1               65    15.5    17.6       0         65     6.4     8.7       0
  u_die3 read lane 2               65     6.2    13.3       0         65     2.3     9.5       0
  u_die3 read lane 3               65    12.8    16.1       0         65     4.0     7.7       0
  u_die3 read lane 4               65    10.5    13.2       0         65     5.2     8.3       0
  u_die3 read lane 5               65    14.5    16.3       0         65     6.8     8.8       0
  u_die3 read lane 6               65    12.5    15.3       0         65     6.8     9.8       0
  u_die3 read lane 7               65    13.0    15.2       0         65     4.4     6.7       0
  u_die3 write lane 0              96    11.2    12.9       0         96     4.9     6.8       0
  u_die3 write lane 1              96    13.7    17.2       0         96     4.9     8.8       0
  u_die3 write lane 2              96    14.7    16.9       0         96     6.7     9.1       0
  u_die3 write lane 3              96    13.1    16.7       0         96     5.1     8.9       0
  u_die3 write lane 4              96    12.5    14.7       0         96     5.3     7.6       0
  u_die3 write lane 5              96    15.0    17.1       0         96     7.2     9.6       0
  u_die3 write lane 6              96    15.0    18.7       0         96     6.8    10.9       0
  u_die3 write lane 7              96    13.1    16.6       0         96     5.1     9.0       0
  u_map0 lane                     384    11.4    13.1       0        384    11.2    13.3       0
  u_map1 lane                     384    10.7    12.5       0        384    11.0    12.9       0
  u_map2 lane                     384     6.1     7.6       0        384     9.9    11.6       0
  u_map3 lane                     384     5.9     7.1       0        384    10.8    12.2       0
  

The divider phase simulation, which shows both dividers in phase with
ck_core after each reset and after each exit from scan shift, on the RTL:

::

  == divider phase, rtl
  seed 1: DIVIDER PHASE PASS (8 releases)
  seed 2: DIVIDER PHASE PASS (8 releases)
  seed 3: DIVIDER PHASE PASS (8 releases)
  seed 4: DIVIDER PHASE PASS (8 releases)
  seed 5: DIVIDER PHASE PASS (8 releases)
  seed 6: DIVIDER PHASE PASS (8 releases)
  seed 7: DIVIDER PHASE PASS (8 releases)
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

The scan shift simulation passed through all 24 chains of the routed
netlist (2,249 shifts, 37,538 bits), and the four-state reset simulation
passed (52 checks from edge 48 on). Pair timing of two abutted copies
passed: 381.9 ps of setup at SS and 81.4 ps of hold at FF at the pass_link
bits, the models within 2.1 ps of flat timing.

4 Not checked
=============

No ``--release`` run was made, because the crossing window and the TT slew
bound are open. The hand-off views were written and the abstract and pin
order compared with release 2.0's (integration notes, section 1.1); no top
of sixteen copies was timed.
