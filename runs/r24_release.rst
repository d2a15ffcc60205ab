.. ============================================================================
.. r24_release.rst : full run with the bounded lane choice
.. ============================================================================

==============================================
r24: full run with the bounded lane choice
==============================================

The run ended with SIGNOFF FAIL on one check, the IR drop on VDD (section
2). The clocks check, which failed run r22 on the clock pin slew at TT,
passed 16 of 16 items, and every own report passed.

1 Run
=====

A clean clone of commit c2ed3aa, with an empty build folder, ran ``make
signoff`` on fifteen cores and 48 GB (sign-off with 8 jobs). The flow is that
of run r23's trial e2 (``runs/r23_lane_bounds.rst``), and its routed DEF is
byte for byte that trial's. The record compared is that of c2ed3aa, written
by partial ``--record`` runs on trial e2. It ran without ``--release``, since
the crossing window is listed in ``signoff/pending``. The summary reads:

::

  Full run of commit c2ed3aa, 184 minutes
    layout to GDS                        PASS (15 min)
    clock report                         PASS (3 min)
    crossing report                      PASS (4 min)
    scan shift                           PASS (0 min)
    reset and divider                    PASS (0 min)
    SLVT share                           PASS (0 min)
    placement check                      PASS (0 min)
    hand-off views                       PASS (2 min)
    pair timing                          PASS (0 min)
    sign-off                             FAIL, SIGNOFF FAIL, exit 1 (168 min), see build/full_run/signoff.log
  FULL RUN FAIL: 1 of 10 items failed

Sign-off's verdict lines, with the notes left out:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 51 s
  PASS  design       14 of 14 items passed, 57 s
  PASS  structure    7 of 7 items passed, 73 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 114 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  crossings    3 of 3 items passed, 236 s
  PASS  placement    4 of 4 items passed, 261 s
  PASS  equiv        6 of 6 items passed, 318 s
  PASS  grid         7 of 7 items passed, 501 s
  PASS  gatesim      24 of 24 items passed, 542 s
  PASS  lvs          7 of 7 items passed, 630 s
  PASS  rtl          6 of 6 items passed, 646 s
  PASS  macros       11 of 11 items passed, 873 s
  PASS  power        3 of 3 items passed, 1032 s
  PASS  parasitics   3 of 3 items passed, 1123 s
  PASS  electrical   13 of 13 items passed, 1124 s
  PASS  slack        42 of 42 items passed, 1127 s
  PASS  corners      11 of 11 items passed, 1127 s
  PASS  mutants      2 of 2 items passed, 1218 s
  PASS  drc          3 of 3 items passed, 1265 s
  FAIL  ir           1 of 2 items passed, 1278 s
          fail drop/VDD: 3.1259 % (at most 3), 19.7 mV at sram_clock18565 (202.446, 121.23)
  PASS  routing      6 of 6 items passed, 9932 s
  PASS  exceptions   3 of 3 items passed, 10073 s
  PASS  clocks       16 of 16 items passed, 10074 s
  PASS  constrained  19 of 19 items passed, 10074 s
  PASS  sdc          20 of 20 items passed, 10078 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF FAIL xbar_slice (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

2 Failures
==========

Sign-off's IR check found 3.13% of VDD drop (19.7 mV) against 3% at
sram_clock18565, at the west end of the rows between two SRAMs, where run
r22 had 2.73%. The cause and the fix, commit 317a92e, are in
``runs/r25_sram_clock_ir.rst``. VSS had 1.95%.

The clocks check gives a clock pin slew of 51.9 ps at TT at
u_die0.read_data_q[188] CLK, with 0 of 16,533 pins over 60 ps (run r22: 79.9
ps, 850 pins). The record check matched 29 of 29 figures with the record of
c2ed3aa. The reference clock arrivals of sign-off, in ps:

::

  Clock     SS      TT      FF
  ck_core   256.8   193.3   159.5
  ck_tsv    278.4   208.8   171.9
  ck_mgt    291.5   220.5   183.0
  scan_clk  259.3   195.1   160.9

3 Own reports
=============

The clock report of the run, in ps, with the SDC's derates:

::

  func   SS     ck_core    13402    12     249.3     316.9    350   67.5     80    109.7  PASS
  func   SS     ck_tsv      2304     0     266.9     326.6    420   59.7     80    106.6  PASS
  func   SS     ck_mgt       839     0     312.3     322.0    420    9.7     80     61.6  PASS
  shift  SS     scan_clk   16545    12     248.3     325.6      -   77.3     80    124.5  PASS
  func   FF     ck_core    13402    12     150.3     202.7    350   52.3     80     75.6  PASS
  func   FF     ck_tsv      2304     0     154.8     209.0    420   54.2     80     78.4  PASS
  func   FF     ck_mgt       839     0     193.1     201.4    420    8.3     80     37.8  PASS
  shift  FF     scan_clk   16545    12     149.5     208.2      -   58.7     80     84.6  PASS
  

The crossing report gives every pair within 60 ps at both corners; 45 pairs
at SS and 1 at FF lie outside the plan's window:

::

  corner direction           pairs   lowest  highest  over 60  outside 0..20  result
  SS     all                  7572      1.8     21.8        0             45  PASS
  FF     all                  7572     -0.1     12.6        0              1  PASS

The crossing table per lane, lowest and highest difference in ps and the
pairs outside 0 to 20 ps, per corner:

::

  lane                       SS pairs  lowest highest outside   FF pairs  lowest highest outside
  configuration lane              440     5.9     9.1       0        440     3.4     6.8       0
  u_die0 control lane             111    16.5    20.0       0        111     4.1     7.9       0
  u_die0 read lane 0               65    12.6    14.6       0         65     6.2     8.5       0
  u_die0 read lane 1               65    10.3    12.5       0         65     4.8     7.1       0
  u_die0 read lane 2               65    10.6    13.1       0         65     4.9     7.8       0
  u_die0 read lane 3               65     7.8    11.1       0         65     2.8     6.0       0
  u_die0 read lane 4               65     2.1    10.6       0         65    -0.1     8.7       1
  u_die0 read lane 5               65    12.2    16.2       0         65     7.3    11.4       0
  u_die0 read lane 6               65     9.2    15.9       0         65     5.4    12.4       0
  u_die0 read lane 7               65    11.9    14.9       0         65     3.9     7.1       0
  u_die0 write lane 0              96    13.2    14.8       0         96     5.7     7.4       0
  u_die0 write lane 1              96     7.2    10.3       0         96     2.9     6.4       0
  u_die0 write lane 2              96    14.0    16.1       0         96     5.5     7.8       0
  u_die0 write lane 3              96     7.0     8.9       0         96     3.8     5.9       0
  u_die0 write lane 4              96     8.1    11.9       0         96     3.3     7.6       0
  u_die0 write lane 5              96     7.7    10.0       0         96     4.0     6.6       0
  u_die0 write lane 6              96     7.1    10.0       0         96     3.4     6.6       0
  u_die0 write lane 7              96     3.9     7.6       0         96     1.6     5.6       0
  u_die1 control lane             111    15.0    18.6       0        111     4.1     8.0       0
  u_die1 read lane 0               65    12.4    14.8       0         65     5.9     8.6       0
  u_die1 read lane 1               65    11.2    13.7       0         65     5.8     8.4       0
  u_die1 read lane 2               65    12.1    16.7       0         65     5.8    10.8       0
  u_die1 read lane 3               65     9.2    13.0       0         65     5.4     9.5       0
  u_die1 read lane 4               65     7.3    10.1       0         65     3.3     5.9       0
  u_die1 read lane 5               65     5.2     8.6       0         65     2.5     5.8       0
  u_die1 read lane 6               65    10.4    13.2       0         65     5.0     8.0       0
  u_die1 read lane 7               65    12.1    15.3       0         65     5.2     8.7       0
  u_die1 write lane 0              96    13.6    15.4       0         96     5.8     7.7       0
  u_die1 write lane 1              96    10.6    13.8       0         96     4.4     7.9       0
  u_die1 write lane 2              96     8.3    11.3       0         96     3.6     6.9       0
  u_die1 write lane 3              96     8.5    10.8       0         96     3.5     6.1       0
  u_die1 write lane 4              96     9.9    13.9       0         96     4.0     8.3       0
  u_die1 write lane 5              96     8.9    11.9       0         96     3.6     7.0       0
  u_die1 write lane 6              96     7.1    10.7       0         96     3.9     7.7       0
  u_die1 write lane 7              96    10.8    15.0       0         96     4.7     9.3       0
  u_die2 control lane             111    11.5    18.0       0        111     0.6     7.4       0
  u_die2 read lane 0               65    10.8    13.0       0         65     4.6     7.1       0
  u_die2 read lane 1               65    13.8    15.7       0         65     7.2     9.3       0
  u_die2 read lane 2               65    10.6    13.4       0         65     5.8     8.7       0
  u_die2 read lane 3               65     8.6    11.1       0         65     5.6     8.3       0
  u_die2 read lane 4               65    11.3    15.0       0         65     5.5     9.6       0
  u_die2 read lane 5               65     8.7    14.2       0         65     3.8     9.4       0
  u_die2 read lane 6               65    10.9    13.7       0         65     6.0     9.3       0
  u_die2 read lane 7               65    11.3    15.0       0         65     5.5     9.6       0
  u_die2 write lane 0              96    11.0    14.1       0         96     4.2     7.7       0
  u_die2 write lane 1              96    11.3    13.2       0         96     5.4     7.6       0
  u_die2 write lane 2              96    13.3    16.2       0         96     5.8     8.9       0
  u_die2 write lane 3              96     8.9    11.5       0         96     3.8     6.6       0
  u_die2 write lane 4              96    11.2    14.6       0         96     3.3     7.1       0
  u_die2 write lane 5              96     9.9    12.6       0         96     4.4     7.4       0
  u_die2 write lane 6              96     9.2    13.9       0         96     3.9     9.0       0
  u_die2 write lane 7              96    11.1    14.6       0         96     4.6     8.5       0
  u_die3 control lane             111    16.4    21.8      45        111     4.1     9.6       0
  u_die3 read lane 0               65    12.1    14.5       0         65     5.9     8.7       0
  u_die3 read lane 1               65    10.4    11.7       0         65     5.3     6.7       0
  u_die3 read lane 2               65    12.3    15.5       0         65     5.9     9.4       0
  u_die3 read lane 3               65     1.8     5.1       0         65     0.0     3.5       0
  u_die3 read lane 4               65    11.1    13.4       0         65     6.1     8.4       0
  u_die3 read lane 5               65    11.5    13.4       0         65     6.3     8.5       0
  u_die3 read lane 6               65     2.4     4.9       0         65     0.4     3.2       0
  u_die3 read lane 7               65     9.2    12.1       0         65     5.6     8.6       0
  u_die3 write lane 0              96    13.2    15.4       0         96     5.6     8.0       0
  u_die3 write lane 1              96    10.7    14.0       0         96     2.5     6.1       0
  u_die3 write lane 2              96    12.5    14.8       0         96     5.7     8.2       0
  u_die3 write lane 3              96     7.2    10.6       0         96     3.5     7.2       0
  u_die3 write lane 4              96    13.3    14.9       0         96     5.8     7.6       0
  u_die3 write lane 5              96    13.3    15.5       0         96     4.8     7.2       0
  u_die3 write lane 6              96    16.0    17.7       0         96     8.2    10.1       0
  u_die3 write lane 7              96    10.6    13.2       0         96     4.3     7.1       0
  u_map0 lane                     384     4.2     5.5       0        384     8.7    10.0       0
  u_map1 lane                     384     9.5    11.8       0        384    10.0    12.6       0
  u_map2 lane                     384     6.8     8.3       0        384     7.3     9.2       0
  u_map3 lane                     384     7.5     9.4       0        384     8.5    10.6       0

Scan shift through every chain passed (24 chains, 2,249 shifts, 37,542 bits
checked). The four-state reset and divider phase simulations passed 4 of 4,
with the check seen to fail on the divider without a reset load. The SLVT
share is 5.7% (5,744 of 100,188 cells), and the placement check passed 34 of
34. ``scripts/hold_buffers.py`` counts 17,822 hold buffers, 11 of them on
crossing paths (run r22: 19,064 and 27).
