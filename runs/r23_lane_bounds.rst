.. ============================================================================
.. r23_lane_bounds.rst : clock slew at TT, lane trees and lane choice bounds
.. ============================================================================

===================================================================
r23: clock slew at TT, lane trees and the bounds of the lane choice
===================================================================

Run r22 failed sign-off's clock pin slew bar at TT (79.9 ps against 60 ps,
850 pins). These trials changed the flow from the clock tree stage on and
were judged after extraction with ``scripts/clock_slew.tcl`` at TT, the
clock report and the crossing report. Every trial started from the placement
of run r22 (commit 06925f7; the stages before the clock tree are unchanged)
and ran to GDS in 11 to 13 minutes on 8 threads. Trials were run two at a
time. The committed flow is the last one, commit 9998346.

1 Cause
=======

The nets over 60 ps in r22 drove their registers with no tree below them:
the mapping table gates (ICGx8DC, 128 registers each), the configuration
lane's leaf buffer (BUFx12f, 109), the die control gates (ICGx5, 56) and two
read lane gates (33). The lane choice chose the cells for the crossing
window only, and the largest cells of the kit do not drive 109 or 128 clock
pins within 60 ps.

2 Trials
========

Slew is the count of flip-flop clock pins over 60 ps at TT; skew is the
clock report's at SS (late arrivals); the window counts are the crossing
report's pairs outside 0 to 20 ps at SS and FF, of 7,572.

==  ================================================  ==========  ======================  ========
#   Change                                            Slew        Skew at SS              Window
==  ================================================  ==========  ======================  ========
a   trees below lane sides of more than 100           3 control   ck_core 98.3, scan_clk  not read
    registers; TT slew bound of 55 ps in the choice   gates, up   112.3: fail
                                                      to 62.5 ps
b   as a, trees from 48 registers (control lanes      \-          \-                      \-
    too); stopped at the tree stage
c1  a, with the arrival span bound (72 ps) and a      0           scan_clk 85.1: fail     0 / 16
    lane with trees on both sides one level higher
c2  c1, trees from 48 registers; stopped on global    \-          \-                      \-
    routes
d1  c1, window aim 1 to 18 ps, divided registers in   0           scan_clk 74.7           122 / 16
    the span, span 64 ps
d2  d1, span 60 ps                                    0           scan_clk 75.9           46 / 60
e1  d1, with BUFx12, BUFx12_R and BUFx16f_R leaves    0           scan_clk 74.7           42 / 7
e2  e1, span 68 ps (committed)                        0           scan_clk 77.3           45 / 1
==  ================================================  ==========  ======================  ========

Trial b was stopped at the tree stage, where the control lanes' ck_core
registers lay at 318 to 342 ps against 254 to 292 ps for the rest of
ck_core (mean arrivals at SS). In trial c2 the shift mode hold repair on
global routes stopped on too high routing congestion.

Findings:

- A lane side with a tree of the tree builder's gets a root buffer and a
  leaf level, about 50 ps at SS (trial b), so a lane with trees on both
  sides is hung one level higher, onto the net above the tree buffer that
  fed its parent buffer.
- A stronger gate or leaf for slew moves the lane's registers earlier, and
  the lane choice had no bound on where a lane's registers sit in their
  domain: trial a met the slew at the flip-flops but widened ck_core's skew
  to 98.3 ps. The choice now keeps each lane's ck_core registers, and for
  scan_clk its divided registers, in a span around the ck_core registers
  outside the lanes.
- The band of the ck_core registers outside the lanes moves from the global
  routes to the extracted layout (at SS 259.5 to 305.6 ps against 239.8 to
  279.9 ps in trial c1), so the span needs margin: 72 ps let scan_clk reach
  85.1 ps.
- The lane choice reads mean arrivals. The crossing report's late arrivals
  with the SDC's derates read the die control lanes 2.3 to 2.5 ps higher at
  SS in trial c1, hence the aim of 1 to 18 ps.
- The die control lanes drive 56 registers per side directly. The cells
  that keep their slew within 55 ps (ICGx8DC with BUFx12f) move their
  offsets by about 13 ps from SS to FF, and the VT steps of the leaf move
  them by about 13 ps, so the window is hard to hit: in e2 the u_die3
  control lane reaches 21.8 ps at SS.

3 Committed trial e2
====================

The flow of commit 9998346 on r22's placement:

::

  clock_slew: 0 of 16649 register clock pins over 60 ps

  mode   corner clock      sinks SRAMs  earliest insertion  limit   skew  limit  derated  result
  func   SS     ck_core    13402    12     249.3     316.9    350   67.5     80    109.7  PASS
  func   SS     ck_tsv      2304     0     266.9     326.6    420   59.7     80    106.6  PASS
  func   SS     ck_mgt       839     0     312.3     322.0    420    9.7     80     61.6  PASS
  shift  SS     scan_clk   16545    12     248.3     325.6      -   77.3     80    124.5  PASS
  func   FF     ck_core    13402    12     150.3     202.7    350   52.3     80     75.6  PASS
  func   FF     ck_tsv      2304     0     154.8     209.0    420   54.2     80     78.4  PASS
  func   FF     ck_mgt       839     0     193.1     201.4    420    8.3     80     37.8  PASS
  shift  FF     scan_clk   16545    12     149.5     208.2      -   58.7     80     84.6  PASS

  SS     all                  7572      1.8     21.8        0             45  PASS
  FF     all                  7572     -0.1     12.6        0              1  PASS

  figures mode   corner setup_wns setup_tns  hold_wns  hold_tns
  after   func   SS          28.6       0.0      34.9       0.0
  after   func   FF         266.0       0.0      15.9       0.0
  after   shift  SS        2174.3       0.0      29.8       0.0
  after   shift  FF        2529.9       0.0      12.0       0.0

The 45 pairs outside at SS are all in the u_die3 control lane (16.4 to 21.8
ps) and the one at FF is in the u_die0 read lane 4 (-0.1 ps). Every pair is
within the specification's 60 ps. The window is listed in
``signoff/pending`` (row ``crossing_window``).

Partial sign-off runs with ``--record`` on this layout, each with its own
output folder, wrote the record of commit c2ed3aa: lock, size, design,
bench, placement, power, electrical (13 of 13), slack (42 of 42) in 14
minutes, with setup +38.4 ps, hold +12.3 ps and power 106.41 mW; routing (6
of 6) in 8 minutes, with a wire length of 1,210,240 um. The four constraint
audit figures were kept, since the change adds no timing endpoint and no
exception.

Not done: no trial split the die control lanes into smaller lanes (an RTL
change), and none gave the choice cells between the VT steps of ICGx8DC and
BUFx12f.
