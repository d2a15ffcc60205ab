.. ============================================================================
.. r30_attempt3.rst : release 2.1 attempt 3, split lanes, derived margins
.. ============================================================================

======================================================================
r30: release 2.1, attempt 3, split control lanes and derived margins
======================================================================

1 Attempt
=========

Attempt 3 is the first layout of the release 2.1 RTL, in which each die
group's control lane is cut into a control lane and a command lane of 28
registers a side (commit 32b7d1a). It keeps attempt 2's restitch, delay cells
and FF aim, and adds the hold margins derived from run r27, setup repair
only where setup misses its margin, and a lane choice that meets the slew
and span bounds before the window. It was run in five steps from the stage
that each change touched, and the last was routed through the ECO stage.
Each step is listed in the following table with its commit and its hold
cells at global route.

====  ========  =====================================================  ==========
Step  Commit    Change                                                 Hold cells
====  ========  =====================================================  ==========
a     d0433ad   margins per mode from run r27 (func 13 and 11 ps,      11,991
                shift 11 and 14 ps)
b     15bec63   one margin a stage for both modes (13 and 14 ps),      13,294
                setup repair on global routes on failing paths
                alone, the lane choice's slew and span bounds first
c     ce56fea   hold repair pads only the ends below its margin        5,545
d     7c57eac   SRAM clock buffers moved ahead of the ECO lane         5,545
                choice, ECO hold margin 1 ps
e     f470d7a   the lane choice first again, the router called again   5,545
                on faults that it leaves
====  ========  =====================================================  ==========

2 Results
=========

The census of the routed netlist of step e is given in the following table.
The routed netlists of steps c and e are equal, and so are the figures
below. The ECO stage put in no hold cell.

=========================  ==========  =========  ===========  ===========  ===========  ===  =====
Class                      Tree shift  Tree func  Route func   Route shift  Route func   ECO  Total
                                                  (first)                   (second)
=========================  ==========  =========  ===========  ===========  ===========  ===  =====
Crossing                   4           0          1            7            0            0    12
Port path                  2,109       733        373          624          47           0    3,886
SRAM input                 1,390       17         8            24           0            0    1,439
Functional, ck_core        0           0          1            0            0            0    1
Scan, across leaves        80          0          27           32           6            0    145
Scan, within one leaf      38          8          14           2            0            0    62
Total                      3,621       758        424          689          53           0    5,545
=========================  ==========  =========  ===========  ===========  ===========  ===  =====

Of 15,498 hops within one leaf, 62 have a hold cell, and of 916 across
leaves, 131. The other figures are given in the following table. The
crossing and clock reports read the tree stage and the global routes with
wires estimated from placement, and the routed layout extracted.

=========================================  ==================  ==================  ==================
Figure                                     Tree stage          Global route        Routed
=========================================  ==================  ==================  ==================
Hold cells                                 4,379               5,545               5,545
Setup func SS / hold func FF               +29.5 / +12.8 ps    +34.2 / +13.5 ps    +51.7 / +2.2 ps
Setup shift SS / hold shift FF             +2339.5 / +12.4 ps  +2267.8 / +8.0 ps   +2271.4 / +4.2 ps
Pairs outside 0 to 20 ps, SS / FF          \-                  152 / 114           76 / 59
ck_core insertion and skew, SS             \-                  345.0 / 65.9 ps     319.1 / 57.3 ps
ck_tsv, ck_mgt insertion, SS               \-                  \-                  335.9, 322.2 ps
scan_clk skew, SS / FF                     \-                  73.8 / 61.4 ps      74.1 / 56.1 ps
Lanes over 55 ps of clock pin slew at TT   0                   0                   0
Edges over adjusted capacity               \-                  93                  \-
Router violations                          \-                  \-                  0
=========================================  ==================  ==================  ==================

The crossing table of the routed layout for the die control and command
lanes and for the read lanes that miss the window is given in the following
table, in ps, with pairs outside 0 to 20 ps in parentheses. Release 2.0's
two FF misses, u_die0 read lane 4 and u_die3 read lane 3, now read 1.2 to
5.3 ps and 4.1 to 7.8 ps at FF.

=====================  ====================  ====================
Lane                   SS                    FF
=====================  ====================  ====================
u_die0 control         11.5 to 13.6 (0)      5.7 to 7.9 (0)
u_die0 command         13.5 to 17.0 (0)      6.1 to 9.9 (0)
u_die1 control         13.5 to 15.9 (0)      6.2 to 8.8 (0)
u_die1 command         14.1 to 16.9 (0)      6.8 to 9.9 (0)
u_die2 control         12.8 to 14.6 (0)      5.2 to 7.1 (0)
u_die2 command         12.8 to 14.7 (0)      6.3 to 8.2 (0)
u_die3 control         15.5 to 18.8 (0)      4.7 to 8.4 (0)
u_die3 command         14.4 to 16.9 (0)      7.3 to 10.0 (0)
u_die0 read lane 1     19.9 to 22.6 (64)     6.5 to 9.5 (0)
u_die0 read lane 5     11.6 to 21.3 (5)      0.5 to 10.4 (0)
u_die0 read lane 6     4.2 to 8.7 (0)        -1.9 to 2.9 (58)
u_die0 read lane 7     9.7 to 18.8 (0)       -0.6 to 8.6 (1)
u_die1 read lane 4     14.9 to 20.6 (7)      4.6 to 10.2 (0)
=====================  ====================  ====================

Power and IR drop were not measured on the attempt itself. The release run
r31 rebuilds this layout from a clean checkout and measures them.

3 Diagnosis
===========

Step a showed the flow's hold repair keeping slack in hand beyond each
margin: the last func repair on global routes began at a hold WNS of
+15.9 ps against its 14 ps margin and still put in 2,744 hold cells, which
took the WNS to +19.3 ps. Each repair therefore padded again, to its own
margin and about 5 ps more, what the last had left, so the margins did not
count. With a shift margin above the func one, the shift repair on global
routes also padded port paths with delay cells that cost func setup 109 ps,
and the setup repair after it resized 10,668 cells on met paths. Step b
set one margin a stage and limited setup repair to failing paths, and its
global-route count still rose, since the in-hand padding remained. Step c
gave the repairs the tool's option to pad only the ends below the margin:
the global-route repairs then put in 424, 689 and 53 hold cells in place of
3,090, 2,678 and 2,744.

The die control and command lanes came out inside the window at SS and FF
in every routed step. The pairs left outside lie in read lanes of
u_die0 and u_die1. For u_die0 read lanes 1 and 5 the ECO stage's lane
choice read 15.9 to 18.0 ps and 7.6 to 17.2 ps at SS, and the crossing
report on the routed layout read 19.9 to 22.6 ps and 11.6 to 21.3 ps: the
choice's figures came out about 4 ps low after the lane edit, on late
arrivals with derates against the choice's mean arrivals, which the 5%
derate accounts for by less than 1 ps. The cause was not found. Moving the
SRAM clock buffers ahead of the choice (step d) did not remove the error
(20.0 to 22.6 and 12.6 to 23.4 ps), though it left 107 pairs outside at SS
and 1 at FF against 76 and 59, and
its lane edit left router faults (3 after the lane edit, 1 after the shift
round) that three further routing calls did not close, so step e keeps the
choice first. The ck_core registers of u_die0 read lanes 5 to 7 lie at the
top of the span that the lane choice allows (309 to 318 ps at SS on global
routes), so the span bound leaves their divided registers no room above
them, and the choice gives them offsets below the window.

On the routed layout of step e the lane choice's own session, mean
arrivals at SS, reads u_die0 read lane 1 at 17.5 to 20.2 ps, against 15.9 to
18.0 ps chosen on the filled layout before the ECO stage's edits and 19.9
to 22.6 ps in the crossing report: about 2 ps come from the ECO stage's
later edits, whose SRAM clock move put the lane's ck_core registers 1.3 ps
later, and about 2.4 ps from the report's late arrivals with derates.

The hold slack losses from each repair to the routed layout of step e,
measured with run r31's sign-off SPEF of the same layout (``make hold-slack
hold-losses``), are given in the following table, in ps.

======  ==============  ======  ======  ==========  ==========
Mode    Repair          Margin  Near    Near worst  Near 99.9%
======  ==============  ======  ======  ==========  ==========
shift   tree stage      13      3,080   17.7        13.3
func    tree stage      13      3,214   16.8        10.2
func    global route 1  14      4,416   15.5        9.8
shift   global route    14      4,492   13.2        11.7
func    global route 2  14      4,422   18.8        10.6
======  ==============  ======  ======  ==========  ==========

The endpoints that lose more than their margin are five: pass-through
input registers (``u_pass.stage_west[216]`` and ``[11]``, shift register
``u_pass.stage_east[267]``) and read tag registers of u_die3. The worst,
``u_pass.stage_west[216]``/D, ends at +0.4 ps at FF in func mode with the
sign-off SPEF, so none of them needed an ECO repair, but the margin leaves
func hold at FF with less than 1 ps.

4 Next
======

The window is missed at 76 pairs at SS and 59 at FF, and stays in
signoff/pending. The lane choice's high aim at SS (18 ps) leaves 2 ps for a
gap of about 4 ps between the choice and the report on read lanes, and the
span bound holds u_die0 read lanes 5 to 7 below the window at FF. A lower
high aim at SS, and those lanes' ck_core registers moved earlier in the
tree, are the changes that these figures point to; neither was tried,
because the three attempts of this release are used. The release run r31
is made from step e's commit.

