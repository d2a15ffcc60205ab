.. ============================================================================
.. r16_attempt1.rst : release 2.0 attempt 1, lanes under the builder's tree
.. ============================================================================

===============================================================
r16: release 2.0, attempt 1, crossing lanes under the tree builder's top
===============================================================

1 Attempt
=========

Attempt 1 is the first layout of the release 2.0 RTL (commit 0f7b1c9, lanes
and the status retiming). The tree stage finds each of the 73 divider gates'
ck_core partners, hangs the gate and a leaf buffer for the partners on a lane
parent buffer, and leaves the lane nets out of the tree builder's reach. The
gate and leaf cells are chosen per lane from the LVT candidates, in one
timing session per corner. The tree above the lanes is the tree builder's
own, and the lane registers are placed where the timing-driven placer puts
them, with no cluster. The run was made again in a worktree of commit
3963c74 with the cluster pull set to 0 and the attempt's cell candidates,
because its first build folder was overwritten by a later stage. The rebuilt
tree stage gave the same figures as the first build.

2 Results
=========

The window figures below come from the stage reports, each mode and corner in
a session of its own, with the lanes' crossing pairs found by the timer. The
following table gives the figures at the tree stage after repair and on the
global routes.

===========================================  ====================  ====================
Figure                                       Tree stage            Global route
===========================================  ====================  ====================
Pairs outside 0 to 20 ps, SS / FF            1,128 / 241           1,293 / 96
Pairs (all)                                  7,572                 7,572
ck_core insertion and skew, SS               318.4 / 81.3 ps       330.1 / 78.3 ps
ck_tsv insertion and skew, SS                323.4 / 43.2 ps       342.1 / 50.8 ps
ck_mgt insertion and skew, SS                333.7 / 71.2 ps       349.6 / 78.1 ps
Setup func SS / hold func FF                 +26.9 / +19.9 ps      +31.5 / +19.9 ps
Setup shift SS / hold shift FF               +2326.8 / +6.0 ps     +2269.6 / +17.8 ps
Hold buffers, all / on crossing paths        \-                    18,648 / 63
Global route edges over adjusted capacity    \-                    35
===========================================  ====================  ====================

The per-lane choice left 34 of the 73 lanes with a pair outside the window at
SS or FF. Release 1.1 missed the window at 3,733 pairs at SS and 365 at FF,
with 489 hold buffers on crossing paths (``scripts/hold_buffers.py`` on its
routed netlist).

The layout on the global routes is in ``r16_groute.png``.

3 Diagnosis
===========

The write lanes came out mostly inside the window, 3.5 to 13.9 ps at SS for
die 0, because the SRAM read pins of one lane lie within 1.5 um and the
placer keeps their registers together. The read lanes spread over up to 32
ps (die 0 read lane 7: 3.5 to 35.9 ps at SS before the cell choice): the
ingress crossing registers sit by the read queue's write pins while the die
port registers sit by the die pins, so one leaf buffer and one gate drive
registers far apart. The mapping table lanes came out late (78.6 ps at SS
before the choice) because an ICGx4 gate drives 128 registers with no tree.

4 Next
======

The lane registers are pulled toward their lane's centroid before
legalization, so that each lane is one cluster, and the mapping table gates
get the strongest ICG cells among the candidates. Attempt 2 adds these to a
designed trunk. Global routing was not judged as a decision point for this
attempt, because the tree stage already showed the cause.
