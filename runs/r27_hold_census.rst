.. ============================================================================
.. r27_hold_census.rst : hold buffer census and repair margins of run r26
.. ============================================================================

==============================================================
r27: hold buffer census and repair margins of run r26's layout
==============================================================

Run r27 counts and sorts the 17,822 hold buffers of run r26's routed netlist
(commit 02d5406) and measures how much hold slack each endpoint loses from
each repair stage to the routed, extracted layout, as the architecture
document asks in section 11.1 and the design review in findings H1 and H3.
Nothing was rebuilt. The inputs are r26's stage netlists and databases and
the SPEF files of r26's sign-off run. The census is ``make hold-census``
(``scripts/hold_buffers.py``), the timing sessions ``make hold-slack``
(``scripts/hold_slack.tcl``, 4 threads) and the tables ``make hold-losses``
(``scripts/hold_losses.py``), each with ``LAYOUT_DIR`` and ``LOSS_SPEF_DIR``
set to r26's folders. All figures below come from these three targets.

1 Census
========

Each hold buffer is classed by the endpoints in its fan-out, through logic,
and by the clocks and ports in the fan-in of its chain. A buffer that feeds
endpoints of several classes is counted once, under the first of crossing,
port path, SRAM input, functional, scan across leaves and scan within one
leaf. A scan class therefore holds only buffers that serve scan hops alone.
A scan hop is within one leaf when the launching and the capturing flop hang
on the same clock net. The repair of each buffer is the first stage netlist
that holds its name. The census checks that every name keeps its output net
from stage to stage, and that an input net changes only where a later repair
put buffers in front of it.

The census of r26 by class and repair is given in the following table.

=========================  ==========  =========  ===========  ===========  ===========  ===  ======
Class                      Tree shift  Tree func  Route func   Route shift  Route func   ECO  Total
                                                  (first)                   (second)
=========================  ==========  =========  ===========  ===========  ===========  ===  ======
Crossing                   0           3          4            2            2            0    11
Port path                  4,359       1,823      395          927          210          0    7,714
SRAM input                 3,973       195        85           10           26           0    4,289
Functional, ck_core        2           2          33           0            4            0    41
Scan, across leaves        611         817        852          74           634          0    2,988
Scan, within one leaf      176         23         1,378        0            1,202        0    2,779
Total                      9,121       2,863      2,747        1,013        2,078        0    17,822
=========================  ==========  =========  ===========  ===========  ===========  ===  ======

The second global-route func repair removed 18 buffers of the tree-stage
shift repair, so that stage netlist holds 9,139. The ECO stage added three
slew buffers and no hold buffer. The crossing class holds the same 11
buffers as the census's first line (``hold buffers 17822, on crossing paths
11``). No buffer feeds a functional path inside ck_tsv or ck_mgt alone.

The scan hops of the routed netlist are given in the following table. The
first flop of each chain, fed from a port, is counted under port path. The
scan flops hang on 490 clock leaves.

==================  ======  ===============  ========  =====  =====  =====  ====
Hop                 Hops    Hops with        Buffers   1      2-3    4-7    8+
                            buffers
==================  ======  ===============  ========  =====  =====  =====  ====
Within one leaf     10,895  2,788            2,802     2,783  1      4      0
Across leaves       5,515   2,598            3,000     2,255  339    4      0
==================  ======  ===============  ========  =====  =====  =====  ====

No hop carries eight buffers or more, and only four hops across leaves carry
four to seven. No hop needs a lockup latch on r26's tree.

2 Where the buffers are
=======================

The census does not bear out the expectation of the architecture document,
section 11.2, that most of the shift repair sits on scan hops across leaves.
Of the 9,121 buffers of the tree-stage shift repair, 611 are on such hops.
The rest are on port paths (4,359, nearly all from input ports to flop D
pins) and SRAM data inputs (3,973). In shift mode every functional input
port is timed on scan_clk with a minimum input delay of 0 ps against the mean
register arrival, so a capturing register later than the mean needs pad.
The shift repair runs first at the tree stage, and the func repair after it
found most of these paths padded already. Why the shift repair put twenty
times as many buffers on SRAM data inputs as the func repair was not traced.
Note that in shift mode the scan enable selects the scan input, so these D
pin and SRAM input checks guard nothing that a scan session keeps. The same
holds the other way round in func mode: the kit's Liberty gives the scan
input an unconditional hold check besides those conditioned on the scan
enable, so the func repairs put 4,906 buffers on scan hops (every scan class
buffer of the three func repairs).

The two global-route func repairs put 2,580 buffers on scan hops within one
leaf, where the skew is a few ps. Their sessions first repair setup, and the
second one resized 10,061 cells for it, most of them on paths that met,
7,350 of them by threshold voltage. Its hold repair then inserted
2,051 buffers. In a session of the same kind on the same database before the
repair (section 4), 2,310 of the first repair's 2,747 buffers and 2,008 of
the second's 2,078 feed endpoints that already met the 20 ps margin.

3 Budget
========

The removals are budgeted by lever in the following table, against the
target of at most 8,911 hold buffers. All figures are estimates.

=====================  =======  ========  =======  ====  ==============
Class                  r26      Restitch  Margin   Skew  Left
=====================  =======  ========  =======  ====  ==============
Crossing               11       0         2        0     9
Port path              7,714    0         746      0     6,968
SRAM input             4,289    0         347      0     3,942
Functional, ck_core    41       0         3        0     38
Scan hops              5,767    1,440     1,100    0     3,227
Total                  17,822   1,440     2,198    0     14,184
=====================  =======  ========  =======  ====  ==============

The levers were estimated as follows.

* Restitch. If only about one hop per leaf crossed leaves, 490 of the 16,410
  hops would cross and 15,920 would lie within one leaf. At r26's rates of
  0.544 buffers a hop across leaves and 0.257 within one leaf, the hops
  would carry 267 and 4,094 buffers, 4,361 in all against 5,802 now
  (hop buffers that also feed other classes included). If the stripe rules
  made the chains enter each leaf twice, the saving falls to about 1,300.
* Margin. At each repair the margin of section 4 replaces the flat one, and
  each endpoint keeps the buffers that its pad per buffer, measured before
  and after the repair in the repair's kind of session, needs to reach the
  new margin. The estimate reads 2,080, 254, 2,310, 107 and 2,008 buffers at
  the present margins, where it should read none, so that error is taken off
  each stage. It gives 2,566: 1,467 on scan hops, 746 on port paths, 347 on
  SRAM inputs and 5 others, rounded by class. After the restitch, the scan share (25% of the
  scan buffers) is taken of the 4,361 hop buffers that remain, about 1,100.
* Skew. The lane choice keeps its 68 ps span (architecture document,
  section 11.4), so the plan lowers neither ck_core nor scan_clk skew, and
  no removal is counted for it. The port path and SRAM input classes are the
  ones that a narrower arrival spread would shrink.

Half cannot be reached with these three levers. The floor that they justify
is about 14,200 hold buffers, 1.6 times the target. Two causes outside the
levers hold more than the shortfall of 5,300, and both need a decision
before an attempt:

* the setup repair's resizing of paths that met, in the global-route func
  repairs (section 2), which about 4,300 of their 4,825 buffers follow;
* hold checks that guard nothing in their mode: the shift repairs' 9,269
  buffers on port paths and SRAM inputs, and the func repairs' 4,906 on scan
  hops. Leaving these checks out takes timing
  exceptions by mode, each with its written reason, and the requirements bar
  blanket false paths, so this is a question for review, not a lever. Note
  that a shift buffer on a D path also lengthens the func path, so the func
  repair would take back part of it.

4 Margin derivation
===================

Each endpoint's hold slack was read after each repair in a session of the
repair's own kind: SS and FF loaded together, on placement wires at the tree
stage and on global routes at global route. The global routes are made again
from the stage database after the constraints are read, as the repair makes
them, with the lane cells and the clock rule that the repair puts in first.
The routed slack was read on ``6_final.odb`` with the sign-off SPEF of each
corner, read ahead of the constraints and again after them, one corner a
session, and the worse of FF and SS is taken. The loss of an endpoint is its
stage slack less its routed slack. Endpoints that a later repair padded are
left out, since their routed slack no longer shows what the stage left.
"Near" counts the endpoints whose stage slack was at most 10 ps above the
stage margin, the ones that the margin protects. The SDC's 8 ps hold
uncertainty and 5% derates are in every figure.

The losses are given in the following table, in ps. The first four figures
cover all endpoints of the stage, the last four its near endpoints.

=====  ===========  ======  =========  =====  =====  =====  =====  =====  =====  =====  =====  =====
Mode   Stage        Margin  Endpoints  Worst  99.9%  99%    95%    Near   Worst  99.9%  99%    95%
=====  ===========  ======  =========  =====  =====  =====  =====  =====  =====  =====  =====  =====
shift  4_2_repair   15      26,545     44.1   28.5   16.7   8.9    1,370  10.7   8.8    3.2    1.7
func   4_cts        20      28,469     44.3   27.9   18.6   8.6    6,782  12.1   7.8    3.4    1.7
func   5_0_groute   20      31,001     55.6   31.7   19.4   9.3    6,231  10.7   7.1    4.3    2.3
shift  5_1_shift    20      31,734     70.9   38.4   22.2   8.8    7,004  13.4   9.8    4.9    2.2
func   5_1_groute   20      37,412     54.6   32.9   18.2   8.5    5,980  8.3    6.2    3.8    2.1
=====  ===========  ======  =========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The large losses over all endpoints fall on endpoints with tens of ps to
spare. The worst near endpoints are die port registers, for example
``u_die1.read_data_q[69]$_DFFE_PP_/SI`` in func mode (28.2 ps at the tree
stage, 16.1 ps routed) and ``u_die1.read_data_q[30]$_DFFE_PP_/D`` in shift
mode (22.8 ps at global route, 9.4 ps routed).

The two-corner pessimism at FF is the FF slack of a session with FF alone
less the FF slack of a session with SS loaded too. Both sessions of a pair
see the same wires: the placement, or global routes made ahead of the
constraints, because the router weighs nets by slack and otherwise routes
each kind of session differently. The pessimism is given in the following
table, in ps. FF is the worse corner at every endpoint of every stage.

=====  ===========  =========  =====  =====  =====  =====  =================
Mode   Stage        Endpoints  Worst  99.9%  99%    95%    Over 1 ps
=====  ===========  =========  =====  =====  =====  =====  =================
shift  4_2_repair   37,380     9.0    5.4    2.8    0.9    512
func   4_cts        37,412     13.9   0.0    0.0    0.0    26
func   5_0_groute   37,412     13.9   13.9   2.4    0.3    603
shift  5_1_shift    37,380     16.8   5.2    0.0    0.0    371
func   5_1_groute   37,412     21.6   14.1   1.8    0.0    603
=====  ===========  =========  =====  =====  =====  =====  =================

The pessimism lowers the stage slack that the repair reads, so it is already
inside the losses above. It is small for most endpoints and reaches 14 to
22 ps on a few hundred.

The stage slack of every endpoint against its stage margin is given in the
following table, as counts of endpoints by band above the margin.

=====  ===========  ======  =====  ======  ======  ======  ======  ======
Mode   Stage        Margin  Below  0-1 ps  1-2 ps  2-5 ps  5-10    10 ps
                                                           ps      and up
=====  ===========  ======  =====  ======  ======  ======  ======  ======
shift  4_2_repair   15      0      198     307     1,284   5,079   30,512
func   4_cts        20      0      483     1,282   3,545   6,209   25,893
func   5_0_groute   20      65     51      104     2,582   5,915   28,695
shift  5_1_shift    20      209    55      163     2,447   5,932   28,574
func   5_1_groute   20      14     14      22      847     5,082   31,433
=====  ===========  ======  =====  ======  ======  ======  ======  ======

Each margin is set from the worst loss of the near endpoints, rounded up to
a whole ps, and not from a percentile. An endpoint that loses more than its
margin moves its repair into the ECO stage, whose two-corner session pads
far more per endpoint (run r11). With 6,000 to 7,000 near endpoints a
stage, the 99.9th percentile, 2 to 4 ps lower, would leave six or seven
endpoints to that stage. The derived margins are given in the following
table, in ps.

=====  ===========  =======  ==========  ======  =======
Mode   Stage        Present  Worst loss  99.9%   Derived
=====  ===========  =======  ==========  ======  =======
shift  4_2_repair   15       10.7        8.8     11
func   4_cts        20       12.1        7.8     13
func   5_0_groute   20       10.7        7.1     11
shift  5_1_shift    20       13.4        9.8     14
func   5_1_groute   20       8.3         6.2     9
=====  ===========  =======  ==========  ======  =======

The flow has one func margin for both stages, so it would take 13 ps, the
shift repair 11 ps at the tree stage and 14 ps at global route. The
residual margin that the specification states for sign-off adds to these.
They are of the size of run r04's worst losses (8.9 ps in func, 11.3 ps in
shift) and rest on one layout, so they are measured again on the first
restitched layout.

5 Checks and limits
===================

The census failed as it must on its bad inputs (``make hold-census-case``):

::

  hold_buffers: FAIL, build/cases/hold_census_truncated.v is empty or truncated (no module or no endmodule)
  hold_buffers: FAIL, stage netlist build/cases/hold_census_missing.v is missing
  hold-census-case: the census failed on both bad inputs

By hand it also failed on an empty netlist, on a stage netlist whose buffer
``hold18576`` was given another output net (exit code 1, ``hold18576 is
reused``) and on a netlist whose first reset synchronizer took its reset
from a hold buffer (exit code 1, ``whose class is unknown``). The join
failed on an empty slack table (``make hold-losses-case``, exit code 2). The
census's first line equals that of the previous script on all seven stage
netlists.

The routed sessions read the worst func endpoint as sign-off does (14.5 ps
at FF), and the worst shift endpoint at 9.4 ps against sign-off's 11.5 ps.
Against sign-off's own FF timing tables they read more than 1 ps lower on
6,865 endpoints, by up to 31.6 ps, the most on die and host input registers,
and up to 2.1 ps lower on the worst near endpoints above, so the losses lean
high.

The stage sessions on global routes make new routes from the saved
database. The repairs ended at 20.0 ps, but the new routes read 65, 209 and
14 endpoints below the margin at the three global-route stages. Those are
counted among the near endpoints. The margin estimate of section 3 rests on
sessions before each repair, and for the two global-route func repairs it
is dominated by the setup resizing of section 2, so its 480 there are the
least sure part of the budget.

Each timing session took 3 to 6 s on placement wires, 9 to 20 s on global
routes and 4 to 7 s on the SPEF, after a few seconds of reading. The 24
sessions of ``make hold-slack`` took 3 minutes 43 s and the census 14 to
18 s.

Not run: no layout was rebuilt, no restitch or margin was tried, and no
sign-off run was made. The skew lever and the two causes outside the levers
are not measured beyond the counts above, and the recovery and removal
checks of the reset synchronizers were not read.
