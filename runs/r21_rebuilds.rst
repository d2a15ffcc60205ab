.. ============================================================================
.. r21_rebuilds.rst : three rebuilds of release 2.0 after the r20 fixes
.. ============================================================================

=====================================================
r21: three rebuilds of release 2.0 after r20's fixes
=====================================================

1 Runs
======

Each layout below was built with ``make gds final`` on a clean checkout, and
the own reports were run on it. The first also had a partial sign-off run
(lock, design, bench, size, placement, power, slack, electrical, record).
The following table gives the results.

==========  =====================================  ===================  ==================  ===================
Commit      Change                                 Window SS / FF       Own reports         Sign-off (partial)
==========  =====================================  ===================  ==================  ===================
1f87ce7     strong scan_mode and scan_en buffers   0 / 1 pair outside   clock PASS          electrical 11 of 13,
                                                   (-0.6 ps at FF)                          12 slew pins; all
                                                                                            else passed
422cc6e     trim keeps each cell's footprint       0 / 0                crossing PASS,      not run
                                                   (3.2 to 18.7 SS,     placement 34 of 34
                                                   2.3 to 15.9 FF)
b92247c     strong cells on the test net trees     160 / 0              clock FAIL (shift   stopped
                                                   (up to 24.0 ps SS)   skew 80.8 ps)
==========  =====================================  ===================  ==================  ===================

2 Diagnosis
===========

On 1f87ce7 the trim gave die 2's read lane 3 a larger gate and leaf buffer.
The legalizer moved them away from the lane, whose other cells are fixed, and
one pair ended at -0.6 ps at FF where the trim had predicted 5.1 ps. Commit
422cc6e lets the trim change only threshold voltages, which keep the
footprint, and its layout meets the window at all 7,572 pairs.

The partial sign-off run on 1f87ce7 passed slack (setup +57.1 ps at SS, hold
+12.9 ps at FF), power (106.2 mW, estimate) and the bench, but electrical
still found 12 pins over the slew limit on scan_mode and scan_en, up to
0.355 ns at u_egress3.space SE. Placement's repair had put BUFx2 cells on
these nets, and the timer sees no slew under case analysis, so no later
repair grows them. Commit b92247c gave every buffer and inverter of the two
trees a strong cell. That moved 978 cells, the shift-mode skew rose to 80.8
ps against 80, and the trim's edit round left 53 router violations and 160
pairs outside the window at SS. It was reverted, so main builds the layout
of 422cc6e.

3 Open
======

The slew misses on the test nets and the record of release 2.0 stand in
signoff/pending. Release 2.0 had no whole sign-off run: DRC, LVS, antenna,
IR drop, the constraint audits and the remaining checks were run on none of
these layouts. The fix still to try is a slew repair of the two test nets
with their case analysis lifted, on extracted or global-route wires, where
the placement estimate saw no miss.

The layout of 422cc6e is in ``r21_final.png``. Its crossing report per lane
follows.

::

  Crossing lanes: pairs, lowest and highest difference in ps and pairs outside the window, per corner
  lane                       SS pairs  lowest highest outside   FF pairs  lowest highest outside
  configuration lane              440     3.2    14.0       0        440     4.9    15.9       0
  u_die0 control lane             111    12.7    16.0       0        111     6.1     9.6       0
  u_die0 read lane 0               65    12.9    15.2       0         65     6.4     8.9       0
  u_die0 read lane 1               65    11.2    13.1       0         65     5.4     7.4       0
  u_die0 read lane 2               65    11.1    13.5       0         65     5.2     7.7       0
  u_die0 read lane 3               65     6.6    10.4       0         65     2.4     6.2       0
  u_die0 read lane 4               65    12.0    17.8       0         65     6.9    12.9       0
  u_die0 read lane 5               65    11.3    17.1       0         65     6.6    12.3       0
  u_die0 read lane 6               65    10.6    14.7       0         65     5.8    10.3       0
  u_die0 read lane 7               65    15.7    18.7       0         65     7.3    10.6       0
  u_die0 write lane 0              96    12.5    14.5       0         96     5.6     7.8       0
  u_die0 write lane 1              96    13.2    15.7       0         96     5.9     8.8       0
  u_die0 write lane 2              96    12.6    14.5       0         96     5.7     7.8       0
  u_die0 write lane 3              96    13.0    15.3       0         96     5.7     8.3       0
  u_die0 write lane 4              96     8.4    12.5       0         96     3.4     7.9       0
  u_die0 write lane 5              96     9.0    11.2       0         96     3.9     6.4       0
  u_die0 write lane 6              96    10.0    11.9       0         96     4.9     7.0       0
  u_die0 write lane 7              96    10.5    13.1       0         96     4.6     7.4       0
  u_die1 control lane             111     7.6    14.7       0        111     3.4    11.2       0
  u_die1 read lane 0               65    11.7    13.7       0         65     5.9     8.1       0
  u_die1 read lane 1               65    11.2    13.6       0         65     5.7     8.2       0
  u_die1 read lane 2               65    11.0    13.9       0         65     5.6     8.8       0
  u_die1 read lane 3               65     9.2    13.4       0         65     3.5     7.9       0
  u_die1 read lane 4               65     7.1     9.8       0         65     2.8     5.5       0
  u_die1 read lane 5               65    10.0    15.9       0         65     3.3     9.1       0
  u_die1 read lane 6               65    10.0    12.2       0         65     5.2     7.4       0
  u_die1 read lane 7               65    10.6    13.3       0         65     4.9     7.9       0
  u_die1 write lane 0              96    13.2    16.0       0         96     5.8     9.0       0
  u_die1 write lane 1              96    11.7    14.3       0         96     5.4     8.1       0
  u_die1 write lane 2              96    12.7    15.6       0         96     5.4     8.6       0
  u_die1 write lane 3              96    12.6    14.7       0         96     5.7     7.9       0
  u_die1 write lane 4              96    10.4    14.2       0         96     4.0     8.1       0
  u_die1 write lane 5              96    13.4    15.7       0         96     5.9     8.5       0
  u_die1 write lane 6              96     9.2    12.9       0         96     5.0     9.1       0
  u_die1 write lane 7              96     8.7    12.5       0         96     3.8     7.9       0
  u_die2 control lane             111    10.1    14.7       0        111     4.7     9.7       0
  u_die2 read lane 0               65    10.3    12.2       0         65     4.9     7.0       0
  u_die2 read lane 1               65    11.6    13.5       0         65     5.8     8.0       0
  u_die2 read lane 2               65    11.3    15.1       0         65     5.8     9.8       0
  u_die2 read lane 3               65    12.2    15.6       0         65     4.3     7.9       0
  u_die2 read lane 4               65    11.1    14.7       0         65     5.3     9.3       0
  u_die2 read lane 5               65     8.8    13.2       0         65     3.9     8.4       0
  u_die2 read lane 6               65    12.5    14.2       0         65     7.0     8.9       0
  u_die2 read lane 7               65    11.2    13.2       0         65     5.4     7.7       0
  u_die2 write lane 0              96    12.7    16.0       0         96     5.2     8.8       0
  u_die2 write lane 1              96     8.8    11.2       0         96     4.2     6.8       0
  u_die2 write lane 2              96    12.7    14.3       0         96     5.7     7.5       0
  u_die2 write lane 3              96     8.9    11.5       0         96     3.9     6.7       0
  u_die2 write lane 4              96    13.0    14.8       0         96     6.3     8.4       0
  u_die2 write lane 5              96     8.8    11.8       0         96     4.2     7.4       0
  u_die2 write lane 6              96    10.6    12.5       0         96     5.4     7.4       0
  u_die2 write lane 7              96    13.2    16.1       0         96     6.1     9.3       0
  u_die3 control lane             111    10.5    15.6       0        111     4.2     9.8       0
  u_die3 read lane 0               65    10.1    12.2       0         65     4.5     6.8       0
  u_die3 read lane 1               65    11.0    12.3       0         65     5.6     7.0       0
  u_die3 read lane 2               65    11.7    15.6       0         65     6.6    10.8       0
  u_die3 read lane 3               65    10.1    14.2       0         65     5.3     9.8       0
  u_die3 read lane 4               65    11.2    13.1       0         65     6.0     8.2       0
  u_die3 read lane 5               65    11.1    13.1       0         65     6.0     8.2       0
  u_die3 read lane 6               65    13.6    15.1       0         65     7.2     8.9       0
  u_die3 read lane 7               65    12.3    14.5       0         65     6.4     8.7       0
  u_die3 write lane 0              96    12.6    15.4       0         96     5.4     8.5       0
  u_die3 write lane 1              96    12.6    15.4       0         96     5.6     8.6       0
  u_die3 write lane 2              96    13.3    15.9       0         96     6.2     9.2       0
  u_die3 write lane 3              96     8.8    12.1       0         96     3.7     7.3       0
  u_die3 write lane 4              96    11.6    14.6       0         96     5.1     8.3       0
  u_die3 write lane 5              96    12.1    14.3       0         96     5.3     7.9       0
  u_die3 write lane 6              96    13.5    16.3       0         96     5.9     9.1       0
  u_die3 write lane 7              96    12.5    15.2       0         96     5.5     8.4       0
  u_map0 lane                     384     5.6    11.8       0        384     2.3     9.1       0
  u_map1 lane                     384     6.5    12.5       0        384     5.0    11.5       0
  u_map2 lane                     384     5.6    11.5       0        384     3.4     9.9       0
  u_map3 lane                     384     9.2    16.0       0        384     5.0    12.4       0
  
