.. ============================================================================
.. r17_attempt2.rst : release 2.0 attempt 2, designed trunk and lane clusters
.. ============================================================================

===========================================================
r17: release 2.0, attempt 2, designed trunk and lane clusters
===========================================================

1 Attempt
=========

Attempt 2 builds the top of the ck_core tree by script, as the plan's tree
top section asks. A tap buffer at the register centroid of each of ten clock
regions (four die group columns, four host port columns, the pass-through
band, configuration and balance) takes its region's sinks off the root net.
The west and east taps hang on two spine buffers, and both on a root buffer
at the clock mux, so every tap sees the same two levels. The trunk cells are
fixed and their nets get a rule of doubled spacing before the tree builder
runs below the taps. The lane registers are pulled 70% of the way to their
lane's centroid before legalization, and BUFx2 joins the leaf candidates. The
run was made again in a worktree of commit 3963c74 with ``clock_trunk`` set
and the attempt's candidates, and gave the same tree stage figures.

2 Results
=========

The following table gives the figures at the tree stage after repair and on
the global routes.

===========================================  ====================  ====================
Figure                                       Tree stage            Global route
===========================================  ====================  ====================
Pairs outside 0 to 20 ps, SS / FF            1,230 / 0             1,949 / 0
ck_core insertion and skew, SS               380.3 / 131.2 ps      346.6 / 124.7 ps
ck_tsv insertion and skew, SS                398.0 / 86.1 ps       366.7 / 60.2 ps
ck_mgt insertion and skew, SS                383.0 / 66.8 ps       348.7 / 58.6 ps
Setup func SS / hold func FF                 +10.7 / +6.9 ps       +23.3 / +20.0 ps
Setup shift SS / hold shift FF               +2264.7 / -6.2 ps     +2220.1 / +15.2 ps
Shift hold buffers at the tree stage         12,411                \-
Hold buffers, all / on crossing paths        \-                    19,934 / 36
Global route edges over adjusted capacity    \-                    176
===========================================  ====================  ====================

The tree stage's own report gave the same picture before repair: ck_core
from 251.4 to 380.8 ps at SS, a skew of 129.4 ps, and ck_mgt up to 421.6 ps.
The lane choice left 4 of 73 lanes with a pair outside the window.

The layout on the global routes is in ``r17_groute.png``.

3 Diagnosis
===========

The clusters worked: at FF no pair lies outside the window, and at SS the
misses are lanes whose offsets sit 1 to 3 ps over 20 ps. The trunk did not.
Its taps carry 48 to 1,672 sinks, so the tree builder puts a different number
of levels below each, and it balances each tap's subtree alone. The trunk's
three levels come on top of the builder's own, so the latest registers are
30 ps over the 350 ps insertion limit and the skew is 131 ps against 80. The
skew between regions also reaches the scan chains, which cross regions, and
shift mode needed 12,411 hold buffers at the tree stage against 10,494 in
attempt 1. The pass-through tap sits at the centroid of two register groups
320 um apart, as the design review's W5 found.

4 Next
======

The trunk is dropped: it misses two limits of the specification by itself,
and a balanced trunk would have to know the depth of every subtree below it,
which the tree builder decides. It stays in the flow as the setting
``clock_trunk``, off. Attempt 3 keeps the clusters under the tree builder's
top and repeats the lane choice on the global routes.
