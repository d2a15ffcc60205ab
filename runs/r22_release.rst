.. ============================================================================
.. r22_release.rst : release 2.0, test net slew, record and release run
.. ============================================================================

=====================================================================
r22: release 2.0, the test net slew, its record and its release run
=====================================================================

The release run ended with SIGNOFF FAIL on one check, the clock slew at TT
(section 3). Every other check and every own report passed.

1 Test net slew
===============

Run r21's partial sign-off run failed electrical on 12 pins of the
scan_mode and scan_en trees, up to 0.355 ns against 0.32 ns at SS. Both
ports are held by case analysis in both modes, so the timer propagates no
slew on their nets and no repair of the flow saw the misses. A session on
the extracted layout of 422cc6e at SS, with the case analysis of the two
ports lifted, counted 33 pins over the limit (up to 0.400 ns at
u_egress3.space SE), a superset of sign-off's 12, and found the cause in
three weak drivers: rebuffer1045 (BUFx2, 11 loads), rebuffer31 and the
driver of the mapping gates' test enables.

Commit 65a2667 makes the ECO stage count slew, capacitance and fanout with
the case analysis of the test ports lifted, and run its design repair that
way on the extracted layout, with the values put back before the timing
repair. The stage's figures on a clean checkout of 65a2667 (``make gds
final``, 10 minutes on 8 threads) are given below; slew counts pins over the
limit with the test ports free.

::

  figures mode   corner setup_wns setup_tns  hold_wns  hold_tns   slew    cap fanout
  edit    func   inserted 0 removed 0 resized 3 router_violations 0
  before  func   SS          49.3       0.0      42.1       0.0     33      0      0
  before  func   FF         277.7       0.0      19.6       0.0      0      0      0
  before  shift  SS        2196.1       0.0      25.4       0.0     33      0      0
  before  shift  FF        2529.6       0.0      10.7       0.0      0      0      0
  repair  shift  inserted 3 removed 0 resized 3 router_violations 0
  after   func   SS          49.3       0.0      42.1       0.0      0      0      0
  after   func   FF         277.1       0.0      19.6       0.0      0      0      0
  after   shift  SS        2194.9       0.0      24.4       0.0      0      0      0
  after   shift  FF        2529.5       0.0      10.7       0.0      0      0      0

Three buffers went in and three drivers were resized on the test nets, 12
nets were rerouted with no router violation, and no slack moved by more than
1.2 ps. No lane cell was touched, since the lane cells are fixed and every
other cell is locked during the ECO's legalization.

2 Record
========

The record was written by three partial ``--record`` runs, each with its own
output folder, before the release run, since the sign-off command takes no
``--release`` with ``--record``:

==================  ========================  =======================================  ========
Layout              Checks                    Figures written                          Duration
==================  ========================  =======================================  ========
65a2667, clean      lock, design, bench,      22: bench, synth_cells, areas, power,    12 min
checkout            size, placement, power,   period, setup and hold slack
                    slack, electrical
65a2667, clean      routing                   wire_length_um 1,212,856 um              9 min
checkout
422cc6e (r21)       constrained, exceptions   timed_endpoints 74,804, exceptions 10,   144 min
                                              excepted_endpoints 24, max_delays_ns
                                              4.9412
==================  ========================  =======================================  ========

Electrical passed 13 of 14 items in the first of these runs, the one left
being the pending row that no longer failed. The wire length is 14% over
release 1.1's 1,064,205 um (the lanes, their clusters, the spare cells and
the clock nets' doubled spacing), so the release run would have failed its
record check without this run. A further partial run on the same layout
passed structure, crossings, equiv, grid, lvs, rtl, macros, parasitics,
corners, gatesim, ir (2.73%) and drc (0 violations), with antenna not
applicable. The layout of 422cc6e differs from that of 65a2667 only in the
ECO of section 1, which adds no timing endpoint and no exception, so its
constraint audit serves the record. The audit ran beside the release run and
ended before it; its timed endpoints are 1.1% over release 1.1's 73,968 and
its three other figures equal release 1.1's, so the release run, which
compared with the record as committed in 06925f7 (release 1.1's four audit
figures), and the record with these figures agree within the 2% that the
record check allows. The four figures were put into ``runs/signoff.csv``
after the release run.

3 Release run
=============

A clean clone of commit 06925f7, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release`` on fifteen cores and 48 GB (sign-off with 8
jobs). Its layout is byte for byte that of the clean checkout of 65a2667
(same DEF). The summary reads:

::

  Full run of commit 06925f7, 175 minutes
    layout to GDS                        PASS (8 min)
    clock report                         PASS (2 min)
    crossing report                      PASS (2 min)
    scan shift                           PASS (0 min)
    reset and divider                    PASS (0 min)
    SLVT share                           PASS (0 min)
    placement check                      PASS (0 min)
    hand-off views                       PASS (1 min)
    pair timing                          PASS (0 min)
    sign-off                             FAIL, SIGNOFF FAIL, exit 1 (167 min), see build/full_run/signoff.log
  FULL RUN FAIL: 1 of 10 items failed

Sign-off's verdict lines, with the notes left out:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 38 s
  PASS  design       14 of 14 items passed, 42 s
  PASS  structure    7 of 7 items passed, 56 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 86 s
  PASS  equiv        6 of 6 items passed, 156 s
  PASS  crossings    3 of 3 items passed, 168 s
  PASS  coverage     3 of 3 items passed, 187 s
  PASS  gatesim      24 of 24 items passed, 371 s
  PASS  rtl          6 of 6 items passed, 382 s
  PASS  grid         7 of 7 items passed, 385 s
  PASS  lvs          7 of 7 items passed, 416 s
  PASS  placement    4 of 4 items passed, 536 s
  PASS  macros       11 of 11 items passed, 605 s
  PASS  power        3 of 3 items passed, 728 s
  PASS  parasitics   3 of 3 items passed, 764 s
  PASS  electrical   13 of 13 items passed, 764 s
  PASS  slack        42 of 42 items passed, 766 s
  PASS  corners      11 of 11 items passed, 766 s
  PASS  drc          3 of 3 items passed, 863 s
  PASS  ir           2 of 2 items passed, 887 s
  PASS  mutants      2 of 2 items passed, 933 s
  PASS  routing      6 of 6 items passed, 9718 s
  PASS  exceptions   3 of 3 items passed, 10030 s
  FAIL  clocks       14 of 16 items passed, 10031 s
          fail slew/func/TT: 79.898 ps (at most 60), u_map3.entries[66]$_DFFE_PP_/CLK; 850 of 16533 pins over
          fail slew/shift/TT: 79.898 ps (at most 60), u_map3.entries[66]$_DFFE_PP_/CLK; 850 of 16533 pins over
  PASS  constrained  19 of 19 items passed, 10032 s
  PASS  sdc          20 of 20 items passed, 10034 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF FAIL xbar_slice (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is therefore not signed off. The record check compared 29
figures with the record of 06925f7 and matched all of them; the run's
figures are setup +58.5 ps and hold +12.5 ps (worst of both modes), power
106.18 mW, wire length 1.2129e+06 um, 64,989 cells and 74,804 timed
endpoints. The clocks check's port skews passed at every corner (ck_core
27.3 ps at SS against 47.1 ps).

The clocks check judges the clock slew at TT against 60 ps. Release 1.1 had
34.2 ps (run r11); no earlier release 2.0 run had run the clocks check,
whose time follows the constraint audit's. ``scripts/clock_slew.tcl``, run
on the release layout at TT with extracted parasitics, lists the nets that
drive register clock pins over 60 ps. It counts more pins than sign-off (911
against 850), with the same worst pin:

::

  clock_slew:   81.7 ps  ICGx8DC_ASAP7_75t_L          _018874_                  129 pins  u_map3.u_mgt_gate.u_cell/GCLK
  clock_slew:   80.4 ps  ICGx8DC_ASAP7_75t_L          _018871_                  129 pins  u_map0.u_mgt_gate.u_cell/GCLK
  clock_slew:   79.7 ps  BUFx12f_ASAP7_75t_R          lane_leaf_net18390        110 pins  lane_leaf_u_config_u_mgt_gate_u_cell/Y
  clock_slew:   79.4 ps  ICGx8DC_ASAP7_75t_L          _018872_                  129 pins  u_map1.u_mgt_gate.u_cell/GCLK
  clock_slew:   79.3 ps  ICGx8DC_ASAP7_75t_L          _018873_                  129 pins  u_map2.u_mgt_gate.u_cell/GCLK
  clock_slew:   68.7 ps  ICGx5_ASAP7_75t_L            net16337                   58 pins  u_die0.u_tsv_gate.u_cell/GCLK
  clock_slew:   66.7 ps  ICGx5_ASAP7_75t_L            net16340                   58 pins  u_die3.u_tsv_gate.u_cell/GCLK
  clock_slew:   65.6 ps  ICGx4_ASAP7_75t_L            _018852_                   34 pins  u_die1.g_read_lane[5].u_tsv_gate.u_cell/GCLK
  clock_slew:   64.5 ps  ICGx3_ASAP7_75t_L            _018858_                   34 pins  u_die2.g_read_lane[3].u_tsv_gate.u_cell/GCLK
  clock_slew:   63.1 ps  ICGx5_ASAP7_75t_L            net16339                   58 pins  u_die2.u_tsv_gate.u_cell/GCLK
  clock_slew:   62.6 ps  ICGx5_ASAP7_75t_L            net16338                   58 pins  u_die1.u_tsv_gate.u_cell/GCLK
  clock_slew: 911 of 16722 register clock pins over 60 ps

Every over-limit net is a lane's gate output or leaf net, which drives its
registers directly. The lane choice (specification, section 6) picks the
gate and leaf cells for the crossing window alone, and the largest clock gate
of the kit, ICGx8DC, cannot drive a mapping table's 128 registers within 60
ps. The fix needs smaller loads per gate, such as mapping table lanes of 32
registers like the die lanes, and a slew bound in the lane choice for the
other nets. It was not made in this run. The item is listed in
``signoff/pending``. A partial run with ``--only clocks`` on the release
layout started the constraint audit sessions of both modes as well, so a
check of a fix by sign-off takes about as long as the audit (it was stopped
after 15 minutes); ``scripts/clock_slew.tcl`` takes about a minute.

4 Own reports
=============

The clock report of the release run, in ps, with the SDC's derates:

::

  mode   corner clock      sinks SRAMs  earliest insertion  limit   skew  limit  derated  result
  func   SS     ck_core    13402    12     272.2     325.0    350   52.9     80     99.9  PASS
  func   SS     ck_tsv      2304     0     283.9     340.9    420   57.0     80    105.4  PASS
  func   SS     ck_mgt       839     0     286.7     332.4    420   45.8     80     94.1  PASS
  shift  SS     scan_clk   16545    12     270.9     339.7      -   68.7     80    120.7  PASS
  func   FF     ck_core    13402    12     161.8     204.7    350   42.9     80     68.8  PASS
  func   FF     ck_tsv      2304     0     168.2     212.8    420   44.5     80     70.2  PASS
  func   FF     ck_mgt       839     0     177.1     201.5    420   24.4     80     52.5  PASS
  shift  FF     scan_clk   16545    12     160.9     211.9      -   51.0     80     79.6  PASS

The crossing report of the release run:

::

  corner direction           pairs   lowest  highest  over 60  outside 0..20  result
  SS     ck_core to ck_mgt    1365      3.2     15.5        0              0  PASS
  SS     ck_core to ck_tsv    3472      7.6     16.7        0              0  PASS
  SS     ck_mgt to ck_core     611      5.6     15.9        0              0  PASS
  SS     ck_tsv to ck_core    2124      6.6     18.7        0              0  PASS
  SS     all                  7572      3.2     18.7        0              0  PASS
         worst pair u_die0.read_data_q[246]$_DFFE_PP_ (ck_tsv) to u_ingress0.cross_data[246]$_DFFE_PP_ (ck_core), 18.7 ps
  FF     ck_core to ck_mgt    1365      2.9     14.1        0              0  PASS
  FF     ck_core to ck_tsv    3472      3.4     11.2        0              0  PASS
  FF     ck_mgt to ck_core     611      2.2     15.9        0              0  PASS
  FF     ck_tsv to ck_core    2124      2.4     12.9        0              0  PASS
  FF     all                  7572      2.2     15.9        0              0  PASS
         worst pair u_config.rsp_valid$_DFF_P_ (ck_mgt) to u_host0.g_config.local_value[13]$_DFFE_PP_ (ck_core), 15.9 ps

Every one of the 7,572 pairs lies inside the plan's window of 0 to 20 ps at
both corners. The per-lane table is section 6. The other own reports of the
release run: scan shift through all 24 chains (2,249 shifts, 37,542 bits, no
error); the divider phase simulation (8 releases on each seed) and the
four-state reset simulation passed, and the four-state check was seen to
fail on the divider without its reset load; SLVT share 6.1% (6,231 of
101,409 cells); placement check 34 of 34; pair timing of two abutted copies
passed, the models within 4.3 ps of flat timing at every bit and corner.
``scripts/hold_buffers.py`` on the routed netlist counts 19,064 hold buffers,
27 of them on crossing paths (489 in release 1.1).

5 Port budgets
==============

``scripts/port_budgets.py`` on the sign-off timing tables of the release run
(func mode, setup at SS and hold at FF, the worst endpoint whose worst path
starts or ends at the group's ports):

::

  Ports          Clock    Budget  Setup (ps)  Hold (ps)  Worst setup at       Worst hold at
  host inputs    ck_core  375 ps       +58.5      +22.8  host0_req_valid      host2_req_data[62]
  host outputs   ck_core  375 ps      +196.1      +50.8  host0_rsp_data[120]  host1_rsp_data[90]
  dg inputs      ck_tsv   850 ps      +306.1      +36.6  dg1_rdata_valid      dg1_rdata[51]
  dg outputs     ck_tsv   850 ps      +538.7      +47.2  dg0_wdata[90]        dg2_wdata[193]
  pass_west      ck_core  470 ps      +115.5      +22.0  pass_west[282]       pass_west[104]
  pass_east      ck_core  470 ps      +152.7      +51.2  pass_east[270]       pass_east[71]
  scan_in        ck_core  235 ps      +319.8      +26.1  scan_in[19]          scan_in[9]
  scan_out       ck_core  235 ps      +209.6      +88.8  scan_out[12]         scan_out[19]

6 Crossing lanes
================

The crossing report's table per lane, from the release run. Each row gives
the pairs, the lowest and highest difference in ps and the pairs outside the
window, at SS and at FF.

::

  lane                       SS pairs  lowest highest outside   FF pairs  lowest highest outside
  configuration lane              440     3.2    14.0       0        440     5.0    15.9       0
  u_die0 control lane             111    12.7    16.0       0        111     6.1     9.7       0
  u_die0 read lane 0               65    13.0    15.2       0         65     6.4     8.9       0
  u_die0 read lane 1               65    11.2    13.1       0         65     5.3     7.4       0
  u_die0 read lane 2               65    11.2    13.4       0         65     5.2     7.7       0
  u_die0 read lane 3               65     6.6    10.5       0         65     2.4     6.2       0
  u_die0 read lane 4               65    12.0    17.7       0         65     6.9    12.9       0
  u_die0 read lane 5               65    11.2    17.1       0         65     6.5    12.4       0
  u_die0 read lane 6               65    10.5    14.7       0         65     5.8    10.3       0
  u_die0 read lane 7               65    15.6    18.7       0         65     7.2    10.6       0
  u_die0 write lane 0              96    12.5    14.5       0         96     5.5     7.7       0
  u_die0 write lane 1              96    13.1    15.7       0         96     5.8     8.8       0
  u_die0 write lane 2              96    12.6    14.5       0         96     5.7     7.8       0
  u_die0 write lane 3              96    13.1    15.3       0         96     5.8     8.2       0
  u_die0 write lane 4              96     8.4    12.6       0         96     3.4     8.0       0
  u_die0 write lane 5              96     8.9    11.1       0         96     3.9     6.4       0
  u_die0 write lane 6              96    10.0    11.9       0         96     4.9     7.0       0
  u_die0 write lane 7              96    10.4    13.1       0         96     4.5     7.5       0
  u_die1 control lane             111     7.6    14.7       0        111     3.4    11.2       0
  u_die1 read lane 0               65    11.7    13.6       0         65     6.0     8.1       0
  u_die1 read lane 1               65    11.3    13.6       0         65     5.7     8.2       0
  u_die1 read lane 2               65    11.0    13.9       0         65     5.6     8.8       0
  u_die1 read lane 3               65     9.2    13.4       0         65     3.5     7.8       0
  u_die1 read lane 4               65     7.1     9.7       0         65     2.9     5.4       0
  u_die1 read lane 5               65    10.0    15.8       0         65     3.4     9.0       0
  u_die1 read lane 6               65    10.1    12.3       0         65     5.2     7.5       0
  u_die1 read lane 7               65    10.7    13.3       0         65     5.0     7.8       0
  u_die1 write lane 0              96    13.3    16.1       0         96     5.8     8.9       0
  u_die1 write lane 1              96    11.8    14.2       0         96     5.3     8.2       0
  u_die1 write lane 2              96    12.8    15.7       0         96     5.5     8.6       0
  u_die1 write lane 3              96    12.6    14.6       0         96     5.6     7.8       0
  u_die1 write lane 4              96    10.3    14.2       0         96     3.9     8.1       0
  u_die1 write lane 5              96    13.4    15.7       0         96     5.8     8.5       0
  u_die1 write lane 6              96     9.2    12.9       0         96     5.1     9.1       0
  u_die1 write lane 7              96     8.8    12.6       0         96     3.8     7.9       0
  u_die2 control lane             111    10.0    14.6       0        111     4.7     9.7       0
  u_die2 read lane 0               65    10.3    12.1       0         65     4.9     7.1       0
  u_die2 read lane 1               65    11.6    13.6       0         65     5.8     8.0       0
  u_die2 read lane 2               65    11.2    15.1       0         65     5.8     9.8       0
  u_die2 read lane 3               65    12.2    15.5       0         65     4.3     8.0       0
  u_die2 read lane 4               65    11.0    14.7       0         65     5.4     9.3       0
  u_die2 read lane 5               65     8.8    13.2       0         65     3.9     8.5       0
  u_die2 read lane 6               65    12.5    14.3       0         65     7.1     8.9       0
  u_die2 read lane 7               65    11.1    13.1       0         65     5.5     7.6       0
  u_die2 write lane 0              96    12.7    15.9       0         96     5.1     8.7       0
  u_die2 write lane 1              96     8.9    11.2       0         96     4.2     6.8       0
  u_die2 write lane 2              96    12.7    14.3       0         96     5.6     7.5       0
  u_die2 write lane 3              96     9.0    11.5       0         96     3.9     6.8       0
  u_die2 write lane 4              96    13.0    14.8       0         96     6.3     8.4       0
  u_die2 write lane 5              96     8.8    11.8       0         96     4.1     7.4       0
  u_die2 write lane 6              96    10.5    12.5       0         96     5.3     7.5       0
  u_die2 write lane 7              96    13.2    16.2       0         96     6.1     9.3       0
  u_die3 control lane             111    10.5    15.7       0        111     4.2     9.9       0
  u_die3 read lane 0               65    10.1    12.1       0         65     4.5     6.8       0
  u_die3 read lane 1               65    11.0    12.3       0         65     5.6     7.0       0
  u_die3 read lane 2               65    11.6    15.6       0         65     6.6    10.7       0
  u_die3 read lane 3               65    10.0    14.3       0         65     5.3     9.8       0
  u_die3 read lane 4               65    11.1    13.1       0         65     6.0     8.1       0
  u_die3 read lane 5               65    11.2    13.1       0         65     6.1     8.2       0
  u_die3 read lane 6               65    13.6    15.1       0         65     7.2     8.8       0
  u_die3 read lane 7               65    12.4    14.5       0         65     6.4     8.6       0
  u_die3 write lane 0              96    12.6    15.4       0         96     5.4     8.5       0
  u_die3 write lane 1              96    12.7    15.5       0         96     5.6     8.7       0
  u_die3 write lane 2              96    13.2    15.9       0         96     6.3     9.2       0
  u_die3 write lane 3              96     8.8    12.2       0         96     3.6     7.3       0
  u_die3 write lane 4              96    11.7    14.5       0         96     5.1     8.3       0
  u_die3 write lane 5              96    12.0    14.3       0         96     5.3     7.9       0
  u_die3 write lane 6              96    13.4    16.3       0         96     5.9     9.1       0
  u_die3 write lane 7              96    12.6    15.1       0         96     5.5     8.4       0
  u_map0 lane                     384     5.6    11.8       0        384     2.2     9.1       0
  u_map1 lane                     384     6.4    12.4       0        384     4.9    11.5       0
  u_map2 lane                     384     5.6    11.5       0        384     3.4     9.9       0
  u_map3 lane                     384     9.1    15.9       0        384     5.0    12.5       0

The layout picture of the release run is ``r22_final.png``.
