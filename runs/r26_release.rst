.. ============================================================================
.. r26_release.rst : full run of release 2.0 with the SRAM clock buffer move
.. ============================================================================

======================================================
r26: full run of release 2.0, SRAM clock buffers moved
======================================================

The full run on a clean checkout of commit 02d5406 ended in SIGNOFF PASS (29
checks passed, 5 not applicable) and FULL RUN PASS (10 of 10 items) in 179
minutes. It is the release run of release 2.0. The IR check, which run r24
failed on VDD (3.13%), passed with 2.17% on VDD and 1.85% on VSS. The plan's
crossing window stays open in ``signoff/pending``: 47 pairs at SS and 2 at
FF lie outside 0 to 20 ps, and every pair meets the specification's 60 ps.

1 Run
=====

A clean clone of commit 02d5406, with an empty build folder, ran ``make
signoff`` on fifteen cores and 48 GB (sign-off with 8 jobs). Its flow is run
r24's with the ECO stage of commit 317a92e, which moves the 12 SRAM clock
buffers 6 um away from their SRAMs. The routed DEF is byte for byte that of
trial r25 (``runs/r25_sram_clock_ir.rst``), whose partial ``--record`` runs
wrote the record that this run compares. It ran without ``--release``, since
the crossing window is listed in ``signoff/pending``. The summary reads:

::

  Full run of commit 02d5406, 179 minutes
    layout to GDS                        PASS (14 min)
    clock report                         PASS (3 min)
    crossing report                      PASS (3 min)
    scan shift                           PASS (0 min)
    reset and divider                    PASS (0 min)
    SLVT share                           PASS (0 min)
    placement check                      PASS (0 min)
    hand-off views                       PASS (2 min)
    pair timing                          PASS (0 min)
    sign-off                             PASS, SIGNOFF PASS (164 min)
  FULL RUN PASS: 10 of 10 items passed

Sign-off's verdict lines, with the notes left out:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 43 s
  PASS  design       14 of 14 items passed, 50 s
  PASS  structure    7 of 7 items passed, 54 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 94 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  equiv        6 of 6 items passed, 205 s
  PASS  crossings    3 of 3 items passed, 205 s
  PASS  gatesim      24 of 24 items passed, 503 s
  PASS  rtl          6 of 6 items passed, 514 s
  PASS  lvs          7 of 7 items passed, 561 s
  PASS  placement    4 of 4 items passed, 685 s
  PASS  grid         7 of 7 items passed, 713 s
  PASS  macros       11 of 11 items passed, 800 s
  PASS  power        3 of 3 items passed, 819 s
  PASS  parasitics   3 of 3 items passed, 978 s
  PASS  electrical   13 of 13 items passed, 979 s
  PASS  slack        42 of 42 items passed, 981 s
  PASS  corners      11 of 11 items passed, 981 s
  PASS  mutants      2 of 2 items passed, 1020 s
  PASS  ir           2 of 2 items passed, 1099 s
  PASS  drc          3 of 3 items passed, 1142 s
  PASS  routing      6 of 6 items passed, 9740 s
  PASS  exceptions   3 of 3 items passed, 9856 s
  PASS  clocks       16 of 16 items passed, 9857 s
  PASS  constrained  19 of 19 items passed, 9857 s
  PASS  sdc          20 of 20 items passed, 9860 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS xbar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Sign-off figures
==================

Worst slack in ps, with the sign-off derates and uncertainty:

::

  mode    check   SS        TT        FF
  func    setup      +37.3    +190.6    +269.2
  func    hold       +40.8     +27.5     +14.5
  shift   setup    +2193.3   +2420.6   +2536.6
  shift   hold       +32.3     +18.9     +11.5

Power 106.42 mW (71.8 mW in the SRAMs, 2.26 mW leakage). IR drop, VDD: 2.1686
% (at most 3), 13.7 mV at _069538_ (283.905, 129.87); VSS: 1.8462 % (at most
3), 11.6 mV at _089059_ (209.682, 127.44). Run r24 had 3.1259% on VDD at
sram_clock18565. Wire length 1,210,494 um, 1,141,262 vias, 0 router
violations; 64,989 cells synthesized, 100,188 placed. Clock pin slew at TT:
51.927 ps (at most 60), u_die0.read_data_q[188]$_DFFE_PP_/CLK; 0 of 16533 pins
over. Coverage: lines 100 % (at least 90), 649 of 649 covered; branches 99.31
% (at least 90), 288 of 290 covered; not rtl/balance.sv:58 (cond_then),
rtl/reset_ctrl.sv:134 (else). Mutants: all 96.667 % (at least 85), 29 of 30
caught (0 others proved equivalent); control 70 % (at least 70), 14 of 20
caught (1 others proved equivalent, 1 set aside).

The reference clock arrivals of sign-off, in ps:

::

  Clock     SS      TT      FF
  ck_core   257.1   193.5   159.7
  ck_tsv    279.1   209.4   172.5
  ck_mgt    291.5   220.5   183.0
  scan_clk  259.6   195.3   161.1

3 Own reports
=============

The clock report of the run, in ps, with the SDC's derates (columns: mode,
corner, clock, sinks, SRAMs, earliest, insertion, limit, skew, limit,
derated spread, result):

::

  func   SS     ck_core    13402    12     249.3     318.3    350   68.9     80    111.1  PASS
  func   SS     ck_tsv      2304     0     266.9     328.0    420   61.1     80    108.0  PASS
  func   SS     ck_mgt       839     0     312.3     322.0    420    9.7     80     61.6  PASS
  shift  SS     scan_clk   16545    12     248.3     327.0      -   78.7     80    125.9  PASS
  func   FF     ck_core    13402    12     150.3     203.8    350   53.5     80     76.7  PASS
  func   FF     ck_tsv      2304     0     154.8     210.2    420   55.4     80     79.6  PASS
  func   FF     ck_mgt       839     0     193.1     201.4    420    8.3     80     37.8  PASS
  shift  FF     scan_clk   16545    12     149.5     209.3      -   59.8     80     85.8  PASS

The crossing report gives every pair within 60 ps at both corners; 47 pairs
at SS and 2 at FF lie outside the plan's window:

::

  SS     all                  7572      1.8     21.9        0             47  PASS
  FF     all                  7572     -0.1     12.6        0              2  PASS

The crossing table per lane, lowest and highest difference in ps and the
pairs outside 0 to 20 ps, per corner:

::

  lane                       SS pairs  lowest highest outside   FF pairs  lowest highest outside
  configuration lane              440     5.9     9.1       0        440     3.4     6.8       0
  u_die0 control lane             111    16.6    20.1       2        111     4.2     8.0       0
  u_die0 read lane 0               65    12.6    14.5       0         65     6.2     8.4       0
  u_die0 read lane 1               65    10.3    12.5       0         65     4.8     7.1       0
  u_die0 read lane 2               65    10.6    13.1       0         65     4.9     7.7       0
  u_die0 read lane 3               65     7.6    11.5       0         65     2.6     6.3       0
  u_die0 read lane 4               65     2.1    10.5       0         65    -0.1     8.6       1
  u_die0 read lane 5               65    12.2    16.3       0         65     7.4    11.4       0
  u_die0 read lane 6               65     9.2    15.9       0         65     5.4    12.4       0
  u_die0 read lane 7               65    11.9    14.9       0         65     3.9     7.2       0
  u_die0 write lane 0              96    13.3    14.7       0         96     5.7     7.5       0
  u_die0 write lane 1              96     7.2    10.3       0         96     2.8     6.3       0
  u_die0 write lane 2              96    14.0    16.1       0         96     5.4     7.8       0
  u_die0 write lane 3              96     7.0     8.9       0         96     3.8     5.9       0
  u_die0 write lane 4              96     8.1    12.0       0         96     3.3     7.5       0
  u_die0 write lane 5              96     7.6    10.1       0         96     4.0     6.6       0
  u_die0 write lane 6              96     7.1    10.0       0         96     3.5     6.6       0
  u_die0 write lane 7              96     3.9     7.6       0         96     1.6     5.5       0
  u_die1 control lane             111    15.0    18.6       0        111     4.1     8.0       0
  u_die1 read lane 0               65    12.4    14.7       0         65     5.9     8.5       0
  u_die1 read lane 1               65    11.3    13.7       0         65     5.8     8.4       0
  u_die1 read lane 2               65    12.1    16.7       0         65     5.9    10.8       0
  u_die1 read lane 3               65     9.1    13.0       0         65     5.4     9.5       0
  u_die1 read lane 4               65     7.3    10.1       0         65     3.3     5.9       0
  u_die1 read lane 5               65     5.2     8.6       0         65     2.5     5.8       0
  u_die1 read lane 6               65    10.4    13.1       0         65     5.0     8.0       0
  u_die1 read lane 7               65    12.1    15.4       0         65     5.2     8.7       0
  u_die1 write lane 0              96    13.6    15.4       0         96     5.8     7.8       0
  u_die1 write lane 1              96    10.5    13.7       0         96     4.4     7.9       0
  u_die1 write lane 2              96     8.3    11.3       0         96     3.7     6.8       0
  u_die1 write lane 3              96     8.4    10.8       0         96     3.5     6.0       0
  u_die1 write lane 4              96     9.9    13.9       0         96     4.0     8.2       0
  u_die1 write lane 5              96     8.8    12.0       0         96     3.6     7.0       0
  u_die1 write lane 6              96     7.1    10.7       0         96     3.9     7.7       0
  u_die1 write lane 7              96    10.8    15.0       0         96     4.7     9.3       0
  u_die2 control lane             111    11.5    18.0       0        111     0.6     7.3       0
  u_die2 read lane 0               65    10.8    13.1       0         65     4.7     7.2       0
  u_die2 read lane 1               65    13.8    15.7       0         65     7.2     9.3       0
  u_die2 read lane 2               65    10.7    13.5       0         65     5.8     8.7       0
  u_die2 read lane 3               65     8.5    11.1       0         65     5.6     8.3       0
  u_die2 read lane 4               65    11.3    15.0       0         65     5.5     9.6       0
  u_die2 read lane 5               65     8.7    14.3       0         65     3.7     9.5       0
  u_die2 read lane 6               65    10.9    13.7       0         65     6.1     9.2       0
  u_die2 read lane 7               65    11.3    15.0       0         65     5.5     9.6       0
  u_die2 write lane 0              96    11.0    14.1       0         96     4.2     7.7       0
  u_die2 write lane 1              96    11.2    13.1       0         96     5.4     7.6       0
  u_die2 write lane 2              96    13.3    16.2       0         96     5.8     9.0       0
  u_die2 write lane 3              96     8.8    11.4       0         96     3.8     6.6       0
  u_die2 write lane 4              96    11.1    14.6       0         96     3.3     7.1       0
  u_die2 write lane 5              96     9.9    12.6       0         96     4.4     7.4       0
  u_die2 write lane 6              96     9.2    13.9       0         96     3.9     9.0       0
  u_die2 write lane 7              96    11.1    14.6       0         96     4.6     8.5       0
  u_die3 control lane             111    16.5    21.9      45        111     4.1     9.7       0
  u_die3 read lane 0               65    12.1    14.6       0         65     6.0     8.8       0
  u_die3 read lane 1               65    10.4    11.6       0         65     5.3     6.7       0
  u_die3 read lane 2               65    12.2    15.4       0         65     6.0     9.5       0
  u_die3 read lane 3               65     1.8     5.1       0         65    -0.1     3.5       1
  u_die3 read lane 4               65    11.1    13.3       0         65     6.1     8.5       0
  u_die3 read lane 5               65    11.4    13.3       0         65     6.3     8.5       0
  u_die3 read lane 6               65     2.3     4.9       0         65     0.4     3.2       0
  u_die3 read lane 7               65     9.3    12.1       0         65     5.6     8.7       0
  u_die3 write lane 0              96    13.2    15.5       0         96     5.5     8.1       0
  u_die3 write lane 1              96    10.7    14.0       0         96     2.5     6.0       0
  u_die3 write lane 2              96    12.5    14.7       0         96     5.8     8.2       0
  u_die3 write lane 3              96     7.2    10.6       0         96     3.5     7.3       0
  u_die3 write lane 4              96    13.2    14.9       0         96     5.7     7.6       0
  u_die3 write lane 5              96    13.4    15.5       0         96     4.9     7.2       0
  u_die3 write lane 6              96    16.0    17.8       0         96     8.1    10.1       0
  u_die3 write lane 7              96    10.7    13.2       0         96     4.3     7.1       0
  u_map0 lane                     384     4.2     5.5       0        384     8.7    10.0       0
  u_map1 lane                     384     9.5    11.8       0        384    10.0    12.6       0
  u_map2 lane                     384     6.8     8.3       0        384     7.3     9.2       0
  u_map3 lane                     384     7.5     9.4       0        384     8.5    10.6       0

Every pair, with its difference at SS and FF, is listed in
``runs/r26_arrival_difference.txt``, generated by ``scripts/arrival_table.py``
from the crossing report of this run.

The divider phase simulation of the run (``make sims``, on the RTL):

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

The other own reports: scan shift through every chain passed (24 chains,
2,249 shifts, 37,542 bits checked); the four-state reset and divider phase
simulations passed 4 of 4, with the four-state check seen to fail on the
divider without a reset load and the divider phase check on the wrong
realignment; the SLVT share is 5.7% (5,743 of 100,188 cells: RVT 90,329,
LVT 4,116), and the placement check passed 34 of 34.
``scripts/hold_buffers.py`` on the routed netlist:

::

  hold buffers 17822, on crossing paths 11
    ck_core to ck_tsv                        2
    ck_core->ck_mgt to ck_core               5
    ck_core->ck_tsv to ck_core               2
    ck_core->ck_tsv to ck_tsv                2

4 Boundary figures
==================

``scripts/port_budgets.py`` on the sign-off timing tables of func mode (setup
at SS, hold at FF):

::

  Generated by scripts/port_budgets.py from build/signoff/full/timing/func/SS/sta.tsv and build/signoff/full/timing/func/FF/sta.tsv
  Ports          Clock    Budget  Setup (ps)  Hold (ps)  Worst setup at       Worst hold at
  host inputs    ck_core  375 ps       +37.3      +22.5  host0_req_valid      host1_req_data[54]
  host outputs   ck_core  375 ps      +201.5      +42.4  host0_rsp_data[59]   host2_rsp_tag[2]
  dg inputs      ck_tsv   850 ps      +295.3      +36.7  dg3_rdata_valid      dg1_rdata[30]
  dg outputs     ck_tsv   850 ps      +595.8      +35.8  dg0_wdata[90]        dg3_cmd_valid
  pass_west      ck_core  470 ps      +111.8      +20.1  pass_west[3]         pass_west[57]
  pass_east      ck_core  470 ps      +156.1      +49.6  pass_east[281]       pass_east[78]
  scan_in        ck_core  235 ps      +314.4      +22.1  scan_in[18]          scan_in[15]
  scan_out       ck_core  235 ps      +162.7     +109.5  scan_out[0]          scan_out[19]

``make forwarded-clocks`` on the routed layout with sign-off's parasitics,
late arrival at each ck_tsv_out pin in ps, and its difference to sign-off's
ck_tsv reference arrival:

::

  Clock         SS      after   FF      after
  ck_tsv_out0   343.5   64.4    207.4   34.9
  ck_tsv_out1   328.9   49.8    194.5   22.0
  ck_tsv_out2   326.3   47.2    190.1   17.6
  ck_tsv_out3   323.0   43.9    191.4   18.9

``make dg-multicycle`` on the func model at SS of this run:

::

  dg port lines on build/views/xbar_slice_func_SS.lib, slacks in ps
  path                               check   without lines  with lines
  die register into dg0_rdata[0]     setup           485.6      1426.8
  die register into dg0_rdata[0]     hold            309.9       309.9
  dg0_cmd[40] into die register      setup           706.5      1647.7
  dg0_cmd[40] into die register      hold            112.5       112.5

Pair timing of two abutted copies (``make pair-timing``):

::

  Pass-through between two abutted copies, func mode (generated by scripts/pair_compare.py)
  Slack in ps at each pass_link bit; ck_core ideal and equal at both copies; tolerance 5.0 ps

  Corner  Check  Flat worst   bit  Model worst   bit  Largest |model-flat|   bit
  SS      setup       373.3    20        373.1    20                  -2.9    32
  SS      hold        187.4   104        187.2   104                  +2.4    32
  TT      setup       546.1    20        545.8    20                  -2.8    32
  TT      hold        129.2    57        130.1    57                  +2.3    32
  FF      setup       638.0    34        637.0    34                  -2.5    32
  FF      hold         87.8    57         88.5    57                  +2.1    32

  PAIR TIMING PASS

5 Against run r24
=================

Run r26's layout is run r24's with the 12 SRAM clock buffers moved 6 um away
from their SRAMs and their nets rerouted. The move changed, in ps unless
given otherwise:

::

  item                              r24       r26
  IR drop, VDD / VSS                3.13%     2.17%   (1.95% / 1.85% VSS)
  func setup SS                     +38.4     +37.3
  func hold FF                      +15.4     +14.5
  shift hold FF                     +12.3     +11.5
  ck_core insertion / skew, SS      316.9     318.3 / 68.9 (r24 67.5)
  scan_clk skew, SS                 77.3      78.7, limit 80
  window misses, SS / FF            45 / 1    47 / 2
  wire length (um)                  1,210,240 1,210,494

The scan_clk skew at SS leaves 1.3 ps below the 80 ps limit, and any later
change of the tree near the SRAMs should be judged against it. The record
check matched all 29 figures that the partial ``--record`` runs on trial
r25 wrote for this layout.
