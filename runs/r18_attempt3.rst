.. ============================================================================
.. r18_attempt3.rst : release 2.0 attempt 3, lanes and clusters, window met
.. ============================================================================

=====================================================================
r18: release 2.0, attempt 3, clustered lanes under the builder's top
=====================================================================

1 Attempt
=========

Attempt 3 keeps attempt 2's lane clusters and drops its trunk, so the tree
builder builds the top of the ck_core tree as in attempt 1. It adds RVT gate
and leaf cells to the candidates, makes the lane choice again on the global
routes ahead of the last func repair, routes every clock net with doubled
spacing at the minimum width, and places spare cells after global placement.
The layout was built from the working tree of commit b3f2c59 in build/a3 and
taken to GDS, and the own reports were run on it. It is the attempt that
release 2.0 ships (run r19 rebuilds it from a clean checkout).

2 Passes
========

The attempt took four passes at the tree stage and global route, each
fixing a fault that the previous one showed. The following table gives the
pairs outside the window, counted by the stage reports in one session per
corner.

====  ====================================================  ================  ================
Pass  Change                                                Tree, SS / FF     Global, SS / FF
====  ====================================================  ================  ================
1     as described above, lane parent buffers kept           358 / 0           10 / 8
2     parent buffers removed after the tree                 1,463 / 471       \-
3     lane registers and cells dont-touch                   1,426 / 450       \-
4     lane cells also fixed in place after the tree         0 / 0             5 / 0
====  ====================================================  ================  ================

Pass 1 met the window nearly everywhere but not the limits: on the global
routes ck_core reached 355.7 ps of insertion and 92.4 ps of skew at SS. The
lane registers came last, because each lane hung one parent buffer below the
tree builder's sinks. Pass 2 removes the parent buffer once the tree is
built, and hangs the gate and leaf buffer on the tree net that fed it. That
pass named each lane's leaf buffer by the buffer on its parent net, which is
wrong once several lanes share a parent net, so some lanes took another
lane's cells. Each leaf buffer is now named after its gate. Passes 2 and 3
also showed that the cells chosen at the tree stage did not hold: die 0's read
lane 7 went from 9.0 to 11.7 ps in the choice session to 15.5 to 21.5 ps after
the shift mode repair, whose 8,500 to 9,000 hold buffers displaced the lane's
registers and lengthened its leaf nets. Making the lanes dont-touch (pass 3)
did not help, and fixing their placement (pass 4) did.

3 Results
=========

On the routed and extracted layout of pass 4, 3 pairs of the configuration
lane lay outside the window at SS (up to 21.3 ps) and none at FF. The lane
trim of the ECO stage then gave that lane and die 0's read lane 4 new cells
(4 cells resized, 10 nets rerouted, 0 router violations). The crossing report
on the final layout reads the following lines.

::

  SS     all                  7572      2.3     17.3        0              0  PASS
  FF     all                  7572      0.9     15.2        0              0  PASS

Every one of the 7,572 crossing pairs lies inside the 0 to 20 ps window at SS
and at FF. The following table gives the other figures of the final layout,
with release 1.1 (run r15) beside them.

==========================================  ======================  ======================
Figure                                      Release 1.1 (r15)       Attempt 3
==========================================  ======================  ======================
Pairs outside the window, SS / FF           3,733 / 365             0 / 0
Crossing difference, SS                     3.0 to 37.7 ps          2.3 to 17.3 ps
Crossing difference, FF                     -3.2 to 24.6 ps         0.9 to 15.2 ps
Insertion ck_core / ck_tsv / ck_mgt, SS     302.6 / 322.5 / 299.2   315.7 / 327.0 / 325.2 ps
Skew ck_core / ck_tsv / ck_mgt, SS          35.9 / 18.7 / 9.5       52.1 / 49.7 / 36.6 ps
Setup func SS / hold func FF                +38.8 / +9.4 ps         +9.2 / +19.6 ps
Setup shift SS / hold shift FF              +2323.2 / +9.9 ps       +2221.2 / +16.6 ps
Hold buffers, all / on crossing paths       16,270 / 489            18,041 / 20
Router violations                           0                       0
SLVT share of cells                         1.9%                    1.8%
Synthesized cells                           64,033                  65,001
==========================================  ======================  ======================

Setup and hold here are the flow's stage reports on the extracted layout,
one session per mode and corner. Release 1.1's figures are sign-off's. The
layout is in ``r18_final.png``. The crossing report's table per lane follows.

::

  Crossing lanes: pairs, lowest and highest difference in ps and pairs outside the window, per corner
  lane                       SS pairs  lowest highest outside   FF pairs  lowest highest outside
  configuration lane              440     4.7    13.3       0        440     6.2    15.2       0
  u_die0 control lane             111    12.5    15.8       0        111     6.1     9.6       0
  u_die0 read lane 0               65    12.6    14.6       0         65     6.4     8.5       0
  u_die0 read lane 1               65    10.7    12.6       0         65     4.9     7.0       0
  u_die0 read lane 2               65     7.6     9.9       0         65     1.6     4.2       0
  u_die0 read lane 3               65     9.1    12.6       0         65     3.2     6.6       0
  u_die0 read lane 4               65     7.7    15.2       0         65     2.4    10.2       0
  u_die0 read lane 5               65    10.4    15.0       0         65     6.1    10.5       0
  u_die0 read lane 6               65    10.9    15.4       0         65     5.1    10.0       0
  u_die0 read lane 7               65    10.0    13.2       0         65     5.6     9.1       0
  u_die0 write lane 0              96    12.4    14.5       0         96     5.5     7.8       0
  u_die0 write lane 1              96    12.6    15.8       0         96     5.6     8.9       0
  u_die0 write lane 2              96    11.9    14.2       0         96     5.2     7.7       0
  u_die0 write lane 3              96    13.4    15.3       0         96     6.1     8.3       0
  u_die0 write lane 4              96     9.2    11.5       0         96     4.2     6.7       0
  u_die0 write lane 5              96    14.5    16.8       0         96     6.6     9.1       0
  u_die0 write lane 6              96     8.9    11.7       0         96     4.0     7.0       0
  u_die0 write lane 7              96    13.0    16.6       0         96     5.6     9.5       0
  u_die1 control lane             111    10.5    17.3       0        111     6.6    14.1       0
  u_die1 read lane 0               65    12.0    13.3       0         65     6.3     7.7       0
  u_die1 read lane 1               65    11.5    13.4       0         65     6.1     8.2       0
  u_die1 read lane 2               65    10.7    13.9       0         65     5.4     8.8       0
  u_die1 read lane 3               65     8.7    13.4       0         65     3.0     8.0       0
  u_die1 read lane 4               65     7.4     9.8       0         65     3.2     5.4       0
  u_die1 read lane 5               65    11.2    16.8       0         65     4.5     9.8       0
  u_die1 read lane 6               65     9.7    12.2       0         65     4.9     7.4       0
  u_die1 read lane 7               65    10.5    13.9       0         65     4.7     8.4       0
  u_die1 write lane 0              96    13.7    16.5       0         96     6.2     9.4       0
  u_die1 write lane 1              96    12.0    14.3       0         96     5.4     7.9       0
  u_die1 write lane 2              96    12.4    15.7       0         96     5.0     8.7       0
  u_die1 write lane 3              96    13.4    15.1       0         96     6.3     8.2       0
  u_die1 write lane 4              96    10.5    14.2       0         96     3.9     8.0       0
  u_die1 write lane 5              96    13.2    15.6       0         96     5.8     8.4       0
  u_die1 write lane 6              96     9.5    13.1       0         96     5.5     9.3       0
  u_die1 write lane 7              96     9.9    13.4       0         96     4.6     8.2       0
  u_die2 control lane             111    11.2    16.5       0        111     5.2    11.0       0
  u_die2 read lane 0               65    10.5    12.6       0         65     5.1     7.4       0
  u_die2 read lane 1               65    11.0    12.9       0         65     5.6     7.6       0
  u_die2 read lane 2               65    11.3    14.2       0         65     6.0     9.1       0
  u_die2 read lane 3               65     2.3     6.1       0         65     0.9     5.0       0
  u_die2 read lane 4               65    10.8    14.9       0         65     5.2     9.6       0
  u_die2 read lane 5               65     8.4    13.5       0         65     3.5     8.8       0
  u_die2 read lane 6               65    12.5    14.8       0         65     7.0     9.6       0
  u_die2 read lane 7               65    10.3    13.4       0         65     5.5     8.8       0
  u_die2 write lane 0              96    12.6    15.7       0         96     5.2     8.6       0
  u_die2 write lane 1              96    13.9    15.9       0         96     6.3     8.5       0
  u_die2 write lane 2              96    12.7    15.5       0         96     5.2     8.4       0
  u_die2 write lane 3              96     9.2    11.8       0         96     4.0     6.9       0
  u_die2 write lane 4              96    12.1    13.8       0         96     5.4     7.3       0
  u_die2 write lane 5              96    15.0    16.9       0         96     7.2     9.3       0
  u_die2 write lane 6              96    10.3    12.2       0         96     5.2     7.3       0
  u_die2 write lane 7              96    13.2    16.1       0         96     6.1     9.3       0
  u_die3 control lane             111    10.8    15.7       0        111     4.6    10.0       0
  u_die3 read lane 0               65     9.8    12.2       0         65     4.3     7.0       0
  u_die3 read lane 1               65    10.9    12.1       0         65     5.5     6.8       0
  u_die3 read lane 2               65    13.4    17.0       0         65     7.0    10.8       0
  u_die3 read lane 3               65    10.2    17.1       0         65     5.2    12.4       0
  u_die3 read lane 4               65    11.1    12.9       0         65     6.0     7.9       0
  u_die3 read lane 5               65    11.4    13.1       0         65     6.3     8.0       0
  u_die3 read lane 6               65    10.8    13.1       0         65     6.0     8.5       0
  u_die3 read lane 7               65    11.3    14.2       0         65     5.6     8.7       0
  u_die3 write lane 0              96    11.9    15.0       0         96     5.0     8.3       0
  u_die3 write lane 1              96    13.0    15.7       0         96     5.8     8.8       0
  u_die3 write lane 2              96    13.0    15.5       0         96     5.9     8.6       0
  u_die3 write lane 3              96     8.3    11.8       0         96     3.2     7.1       0
  u_die3 write lane 4              96    12.3    14.5       0         96     5.5     8.0       0
  u_die3 write lane 5              96    12.3    14.0       0         96     5.6     7.5       0
  u_die3 write lane 6              96    13.8    16.2       0         96     6.2     8.8       0
  u_die3 write lane 7              96    12.7    15.2       0         96     5.5     8.3       0
  u_map0 lane                     384     3.8     9.6       0        384     3.2     9.6       0
  u_map1 lane                     384     6.0    12.2       0        384     4.2    10.9       0
  u_map2 lane                     384     5.5    11.1       0        384     3.1     9.2       0
  u_map3 lane                     384     9.3    16.0       0        384     5.1    12.3       0
  

4 Not checked here
==================

Sign-off, IR drop, power and the hand-off views were not run on this build;
run r19 runs them on the same layout rebuilt from a clean checkout. Shift
mode hold is met at +16.6 ps at FF. Global routing ended with 200 gcell edges
over their adjusted capacity, all with free tracks, against 35 in attempt 1,
since the clock rule takes tracks; detailed routing left no violation.
