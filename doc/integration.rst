.. ============================================================================
.. integration.rst : placing and timing the slice in the base die
.. ============================================================================

=================================
Ulexite-XBAR slice: integration
=================================

1 Design
========

The slice ``xbar_slice`` is a hard block in ASAP7, routed flat on M1 to M7,
and is placed sixteen times side by side on the base die. Its host ports face
the controllers on the south edge, its die-group ports face the TSV field on
the north edge, and the neighbouring slice's read-return bus enters on the
west edge and leaves on the east edge. Ports, protocols and resets are
specified in the document "Ulexite-XBAR slice: interface", cited here as the
interface document, and clocking and floorplan in "Ulexite-XBAR slice:
specification".

This document describes release 2.2 as laid out by run r36, ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit f5b4b4b, made without
``--release``. Release 2.2 is signed off. The sign-off command ended in
SIGNOFF PASS, with 28 checks passed and the rest not applicable, and every
one of the 10 items of the full run passed. Release 2.2's figures below are
run r36's. The specification's limits are met, and two bounds of the plan are
missed and stay open: the crossing window of 0 to 20 ps, missed at 61 pairs
at SS and one at FF (section 4.4), and the clock pin slew of 55 ps at TT,
which the project's own script reads as 56.7 ps (section 4.1).

Release 2.2 is a new layout of release 2.1 with two changes to the RTL. The
root switch (``clock_mux``), which passes ck_core or scan_clk to the root, is
glitch-free. ck_core passes a clock gate whose enable comes from a 2-stage
synchronizer that scan_mode clears at once, and scan_clk passes an AND gate on
scan_mode (specification, section 2.1). Every other reader takes scan_mode
behind the buffer ``u_scan_mode_buffer``, and the divider's scan_mode
synchronizer is a reset synchronizer that scan_mode sets at once
(specification, section 2.3). Host port 0 holds a configuration packet back
until the answer of the packet ahead of it is loaded into the response
register (section 7). Every other port and register behaves as in release 2.1.
The outline, pin boxes, macro placement and power grid are those of release
1.1, whose pin table (``flow/pin_table.txt``) places every pin. Every crossing
between ck_core and a divided clock is cut into lanes, each with its own
divider gate and its own copies of the control and reset registers. Each die
port has 18 ck_tsv gates: the control lane's gate, which also drives
ck_tsv_out{g}, the command lane's gate, which clocks the low command bits
(``cmd_q[27:0]``), and one gate for each of the 8 write lanes and 8 read lanes
of 32 bits. ck_mgt keeps its 5 gates, so the slice has 77 divider gates. The
scan chains are stitched again on the built clock tree, and hold is repaired
with the kit's delay cells to margins derived from measured losses
(specification, sections 6.6 and 7). The routed netlist of run r36 holds 5,240
hold cells, against 5,545 in release 2.1 (run r32), as counted by
``scripts/hold_buffers.py``. The configuration unit reads the link state one
ck_core edge later than release 1.1 (interface document, section 6.2), and
clusters of spare cells are placed over the core.

Release 2.2 (commit f5b4b4b) is signed off by run r36, and again with the
bench checks of run r37 by run r39 on commit 111f3b2, and with the later
documents by run r40 on commit 40ef2ab, on the same layout and with the same
figures; release 2.1 (commit c009cfa) by run r32, release 2.0 (commit 02d5406)
by run r26, release 1.1 (commit 4a56831) by run r15, and release 1.0 (commit
39fcfa1) by run r13. Release 1.1 is release 1.0 with ECO 1, a functional patch
of six gates in the configuration hand-over of host port 0, which release 2.0
took into the RTL. Each table names the run of its figures: r12 and r13
measured release 1.0, r15 release 1.1, r19 to r26 release 2.0, r31 and r32
release 2.1, and r33 to r36 release 2.2, whose first layout was that of run
r33 on commit eb07c8c. Release 2.1's figures (run r32) are given beside
release 2.2's where the change matters at the top.

The hand-off views are written by ``make views`` from the routed database
(``build/layout/6_final.odb``), as listed in the following table.

==============================  ============================================
View                            Files
==============================  ============================================
Layout                          xbar_slice.gds
Abstract                        xbar_slice.lef
Netlist                         xbar_slice.v
Timing models                   xbar_slice_MODE_CORNER.lib, MODE func or
                                shift, CORNER SS, TT or FF
Parasitics                      xbar_slice_CORNER.spef
Constraints                     xbar_slice_MODE.sdc
Pin order                       xbar_slice_EDGE_pins.txt, one for each edge
==============================  ============================================

1.1 Changes for the integrator
------------------------------

Release 2.2 changes the following items at the boundary against release
2.1.

=====================  ==============================  ===========================
Item                   Release 2.2                     Action at the top
=====================  ==============================  ===========================
Outline and abstract   LEF equal to release 2.1's      none
                       byte for byte, and so to
                       release 1.1's (section 3)
Pin order              that of releases 1.1 to 2.1     none
                       (section 3)
Scan entry and exit    first scan_clk rising edge at   keep these spacings in the
                       least 2 ns after scan_mode      test sequence, and raise
                       rises, at least two scan_clk    scan_mode outside the
                       rising edges a session,         window where the die side
                       scan_clk low for at least 1 ns  needs a whole last
                       after scan_mode falls, ck_core  ck_tsv_out pulse
                       running or stopped low; a
                       scan_mode rise within the
                       root gate's window before a
                       ck_core edge can shorten that
                       edge's pulse (section 8;
                       interface document, section
                       7.2)
Clocks after scan      slice clocks from edge 3,       count from these edges
exit                   first ck_tsv edge 8 and first
                       ck_mgt edge 10 (section 8)
scan_mode              asynchronous input, timed in    time it like a reset pin
                       func mode into the root
                       switch's synchronizer (section
                       5.1)
Port 0 configuration   with rsp_ready low, a packet    none, req_ready shows when
                       waits in port 0 until the       port 0 takes requests
                       answer ahead is in the
                       response register, and the
                       first beat after rst_mgt_n can
                       come later than edge F + 3
                       (section 7)
Scan chains            chains 0 to 17 change length    generate the test patterns
                       and polarity (section 8)        again
dg multicycle lines    unchanged, timed again on the   none
                       models of run r36 (section
                       4.2)
Timing models          new, from the layout of run     read all six models again
                       r36
Clock tree arcs        min arcs at the root switch's   balance against the new
                       synchronizer, 40.9 ps at SS,    max arcs
                       max arcs 4.9 ps later in func
                       and 13.4 ps earlier in shift
                       mode at SS (section 4.1)
Forwarded clocks       60.5 to 74.5 ps after the       use the new arrivals
                       ck_tsv reference at SS,
                       against 59.2 to 82.8 ps
                       (section 4.2)
Hold figures           lower, 0.4 ps at pass_west      time hold again with the
                       and 7.3 ps at scan_in at FF     models
                       in sign-off (section 5)
IR drop                VDD 2.28% and VSS 1.76%,        budget the base die with
                       against 2.01% and 2.07% in      0.72% on VDD and 1.24% on
                       release 2.1 (section 6)         VSS
Crossings              60 ps limit met, 0 to 20 ps     none, they are internal
                       window missed at 61 pairs at
                       SS and 1 at FF (section 4.4)
=====================  ==============================  ===========================

2 Outline and placement
=======================

2.1 Outline
-----------

The outline of the routed DEF is given in the following table (run r12). The
DEFs of runs r19, r32 and r36 have the same die, rows and site.

==============================  ============================================
Item                            Value
==============================  ============================================
Die                             330.642 x 168.480 um, origin at (0, 0)
Core                            326.322 x 164.160 um, from (2.160, 2.160)
Site                            asap7sc7p5t, 0.054 x 0.270 um
Rows                            608, the first at y = 2.160 um in
                                orientation N, then alternating FS and N
Routing layers                  M1 to M7, supply pins on M7
Abstract                        CLASS BLOCK, M1 to M7 blocked over the whole
                                die
==============================  ============================================

The abstract blocks every layer that the slice uses over its whole area, so
the top routes across a slice on M8 and M9 only.

2.2 Placement of sixteen copies
-------------------------------

Every copy is placed in orientation R0, and the abstract declares no
symmetry. A mirrored copy would exchange the pass-through sides or bring the
host ports to the north. Copies in a row share one y origin.

The slice width is a whole number of sites (6,123) but not of the 48 nm
pitch of the M4 and M5 tracks, on which the signal pins sit. A copy whose
origin lies on a multiple of 0.432 um in x and of 2.16 um in y keeps its rows
on the top's site grid and its pins on the top's M4 and M5 tracks, given the
kit's track offsets at the top. Sixteen copies without gaps are 5,290.272 um
wide, and at the smallest such pitch (330.912 um) they span 5,294.322 um.

Every pass_east pin sits at the height of the same bit of pass_west, and in
runs r12, r19, r32 and r36 none of the 288 bits is out of line (section 3).
Copies placed side by side therefore join the bus bit for bit. At the pitch
of 330.912 um they stand 0.270 um apart, and each bit is closed by a straight
M4 wire at its own height.

2.3 Pass-through
----------------

pass_east equals pass_west of exactly two ck_core cycles earlier (interface
document, section 10). Stage 1 sits at the west edge and stage 2 at the east
edge. Neither has a reset, and a bus that crosses n copies arrives 2n cycles
later. The functional constraints give pass_west an input delay and pass_east
an output delay of at most 470 ps against ck_core, both with a minimum of
0 ps and counted from the mean ck_core arrival at the port registers. The
specification sets these budgets with a BUFx2_ASAP7_75t_R driver and a 4 fF
load at every port.

Between two copies the path runs from stage 2 of the western copy to stage 1
of the eastern copy in one ck_core period. By the budgets alone, each side
takes 941.2 - 28.2 - 470 = 443.0 ps, which leaves 27.0 ps for the wire and for
the difference in ck_core arrival between the two copies. The worst port
slacks of release 2.2 (run r36) leave more, as the following table shows. A
positive skew means that the eastern copy receives ck_core later than the
western copy.

================================  ==========  ==========================  =====
Item                              Value (ps)  From                        Run
================================  ==========  ==========================  =====
pass_east output setup slack, SS  +181.0      pass_east[248]              r36
pass_west input setup slack, SS   +111.9      pass_west[255]              r36
Wire delay minus skew, at most    319.9       both, plus 27.0 of budget   r36
pass_east output hold slack, FF   +59.0       pass_east[213]              r36
pass_west input hold slack, FF    +0.4        pass_west[150]              r36
Skew minus wire delay, at most    67.4        both, plus 8.0 uncertainty  r36
================================  ==========  ==========================  =====

The worst bits differ on the two sides, so the sums are conservative. They
hold for the sign-off driver and load, and the top's own timing replaces
them. The port slacks come from the sign-off timing tables of run r36 by
``scripts/port_budgets.py`` (section 5.1). Hold is repaired to low margins
(specification, section 6.6), and pass_west keeps 0.4 ps of hold at FF,
against 1.4 ps in release 2.1 (run r32) and 20.1 ps in release 2.0 (run r26).
The sum of 67.4 ps is 4.1 ps more than release 2.1's, because pass_east
gained more hold than pass_west lost.

2.4 Two copies side by side
---------------------------

``make pair-timing`` times the pass-through of two abutted copies in func
mode. The top has a western copy u_w and an eastern copy u_e, and the
pass_east of u_w drives the pass_west of u_e on the top net pass_link. The
top is generated by ``scripts/pair_top.py``. Each corner is timed twice, in
a session of its own each time. The flat session reads both routed
netlists, with each copy's SPEF read into its instance. Each pass_link net
is joined from its two halves plus the 0.270 um of M4 across the gap
(``scripts/pair_spef.py``). The model session reads two instances of the
func model of that corner. Both sessions take ck_core as ideal and equal at
the two copies' pins, with the uncertainty and derates of the functional
constraints. ``scripts/pair_compare.py`` compares the slack at every bit. It
fails where a flat slack is negative, or where the model differs from the
flat timing by more than 5 ps. The results, from the views of release 2.2
(run r36), are given in the following table, in ps.

======  =====  ==========  =====  ===========  =====  ================
Corner  Check  Flat worst  Bit    Model worst  Bit    Largest model
                                                      minus flat
======  =====  ==========  =====  ===========  =====  ================
SS      setup  +389.0      264    +388.8       264    -1.9 (bit 4)
SS      hold   +172.3      50     +172.2       50     -1.3 (bit 129)
TT      setup  +557.2      264    +557.0       264    +1.3 (bit 170)
TT      hold   +115.6      50     +115.3       50     -1.2 (bit 129)
FF      setup  +645.7      100    +646.0       100    +0.8 (bit 12)
FF      hold   +80.1       50     +79.6        50     -1.1 (bit 129)
======  =====  ==========  =====  ===========  =====  ================

With equal ck_core arrival at both copies, the pass-through between
neighbours has 389.0 ps of setup slack at SS and 80.1 ps of hold slack at FF
(run r36), against 381.9 and 81.4 ps in release 2.1 (run r32). To first
order, the eastern copy may receive ck_core up to about 80 ps later than its
western neighbour, or up to about 389 ps earlier. These margins are wider
than the budget sums of section 2.3. There, the budgets' minimum of 0 ps
stands for the western copy's clock-to-output and wire delay, and here their
real values count. Sixteen copies repeat the same junction fifteen times. No
top with sixteen copies was timed.

3 Pin order
===========

Signal pins use M5 on the north and south edges and M4 on the west and east
edges, with their shapes at the die edge. The abstract gives every pin's
shape. The tables below are generated from the routed DEF by ``make
pin-order``, here from the layout of run r36, and equal those of runs r12,
r19, r22 and r32 apart from the header. The order is that of release 1.1. In
run r36 the pins of the routed DEF, the pin order files of the hand-off views
and the abstract are equal byte for byte to those of release 2.1, rebuilt
from commit c009cfa, so the abstract is still release 1.1's byte for byte
(runs r19, r22, r24, r26, r31, r32 and r36).

.. include:: pin_order.rst

4 Clocks at the boundary
========================

4.1 ck_core
-----------

ck_core enters on the south edge, next to scan_clk, at the position given in
section 3. It drives the root switch at the pin, the ck_core tree and the local
gates of ck_tsv and ck_mgt. The insertion delay and skew of each domain,
measured by ``make clock-report`` on the routed layout with extracted
parasitics and the sign-off derates, are given in the following table, in ps.
The spare flops have their clock pins tied low and are left out. The two
registers of the root switch's synchronizer are clocked by ck_core or
scan_clk at the pin, ahead of the root, and are left out as well.

=======  ========  ========  =========  ====  =====  =====
Corner   Clock     Earliest  Insertion  Skew  Limit  Run
=======  ========  ========  =========  ====  =====  =====
SS       ck_core   271.6     332.0      60.4  350    r36
SS       ck_tsv    286.3     343.3      57.0  420    r36
SS       ck_mgt    322.1     333.9      11.8  420    r36
SS       scan_clk  252.5     324.1      71.7  \-     r36
FF       ck_core   164.2     210.1      45.9  350    r36
FF       ck_tsv    171.7     214.7      43.0  420    r36
FF       ck_mgt    198.2     207.7      9.5   420    r36
FF       scan_clk  154.9     205.4      50.5  \-     r36
=======  ========  ========  =========  ====  =====  =====

Against release 2.1 (run r32) the earliest ck_core sink at SS is 9.8 ps
later and the latest 12.6 ps later, so the ck_core skew rose from 57.6 to
60.4 ps, while the scan_clk skew fell from 74.6 to 71.7 ps. The ck_tsv
insertion rose from 336.5 to 343.3 ps and the ck_mgt insertion from 322.2 to
333.9 ps. A top that balanced its tree against the slice's must take the new
clock tree arcs given below.

Sign-off's clocks check judges the clock pin slew at TT against 60 ps, and
reads 54.3 ps at u_egress1.send_valid_lane[7] (run r36). The plan holds the
clock pins of the lanes' registers to 55 ps at TT, the bound of the lane
choice (specification, section 6.2). ``scripts/clock_slew.tcl``, which
extracts and times the layout on its own, reads up to 56.7 ps there, at 14
register clock pins behind the leaf buffer of u_die1 write lane 7 (run r36).
The ECO stage moves that buffer 6 um along its row, away from an SRAM, after
the lane choice (section 6). This bound of the plan is missed and stays open.

Port budgets count from the register whose clock arrival is nearest the mean
of the port registers. Its arrival at each corner is given in the following
table, in ps, from sign-off's clocks check of release 2.2 (run r36).
Release 2.1 had 257.6, 280.8, 291.3 and 260.7 ps at SS (run r32).

========  ======  ======  ======  =====
Clock     SS      TT      FF      Run
========  ======  ======  ======  =====
ck_core   268.1   200.7   164.7   r36
ck_tsv    288.3   215.6   177.0   r36
ck_mgt    302.3   227.8   188.5   r36
scan_clk  255.2   192.5   159.0   r36
========  ======  ======  ======  =====

For the top's clock tree the models carry the slice's tree as
min_clock_tree_path and max_clock_tree_path arcs on the clock pin. Their
values for a rising edge with a 20 ps input transition are given in the
following table, in ps, from the models of release 2.2 (run r36), with
release 2.1's at SS for comparison (run r32).

======  ========  =====  =====  =====  =====  ==========
Mode    Pin       Arc    SS     TT     FF     SS, r32
======  ========  =====  =====  =====  =====  ==========
func    ck_core   min    40.9   30.5   24.6   223.3
func    ck_core   max    318.5  241.2  200.7  313.6
shift   scan_clk  min    38.9   29.0   23.2   219.6
shift   scan_clk  max    299.2  228.4  191.5  312.6
======  ========  =====  =====  =====  =====  ==========

The min arcs end at the two registers of the root switch's synchronizer,
which are clocked at the pin ahead of the root, and no longer at the earliest
register of the tree, which the table of insertion delays above gives. These
two registers feed only the root switch's own clock gate, so a top that
balances its tree against the slice should take the max arcs.

4.2 Forwarded clocks
--------------------

Each die group g has its own forwarded clock ck_tsv_out{g}, driven by the gate
of the group's control lane (interface document, section 5.5). In the
functional constraints it is a generated clock on its output port, derived
from ck_tsv. In shift mode it is scan_clk divided by 1. The die side launches
and samples every dg{g} port on the rising edge of ck_tsv_out{g}.

The dg port budgets, 850 ps of input delay and 850 ps of output delay, count
from the ck_tsv reference arrival of section 4.1, not from the ck_tsv_out{g}
pin. The forwarded clocks leave the slice later than that reference. The
following table gives their late arrival at the ck_tsv_out{g} pins, with the
constraints' derates, and its difference to the ck_tsv reference arrival of
section 4.1, in ps, from ``make forwarded-clocks`` on the routed layout of run
r36 with sign-off's parasitics. The last column gives the difference at SS of
release 2.1 (run r32).

=============  ======  ======  ======  ======  ==========
Clock          SS      After   FF      After   After at
                       ck_tsv          ck_tsv  SS, r32
=============  ======  ======  ======  ======  ==========
ck_tsv_out0    362.8   74.5    219.8   42.8    82.8
ck_tsv_out1    358.9   70.6    211.5   34.5    66.6
ck_tsv_out2    361.9   73.6    215.5   38.5    72.6
ck_tsv_out3    348.8   60.5    208.9   31.9    59.2
=============  ======  ======  ======  ======  ==========

A die register clocked from ck_tsv_out{g} therefore has that much less than
850 ps for its path into the slice, and that much more for its path from the
slice. The control lane gates that drive the forwarded clocks are ICGx3 and
ICGx4 cells in release 2.2, and ICGx3 and ICGx5 cells in release 2.1. At SS
ck_tsv_out0 now leaves 8.3 ps less after the ck_tsv reference than in
release 2.1, and the other three 1.0 to 4.0 ps more.

The registers behind every dg port are ck_tsv registers, which load on every
second ck_core edge. Every arc of the models refers to the ck_core pin, so
the models time every dg port against ck_core alone, and the half-rate
relation of ck_tsv is lost. A top that uses the models must therefore create
the forwarded clock on each instance pin and add multicycle paths on the dg
ports, with two ck_core periods for setup and the same edge for hold. For
group 0 of instance u_slice0 these are:

::

  create_generated_clock -name u_slice0_tsv0 -source [get_pins u_slice0/ck_core] \
      -master_clock ck_core -edges {1 2 5} [get_pins u_slice0/ck_tsv_out0]
  set u_slice0_dg0_in [get_pins -filter "direction == input" u_slice0/dg0_*]
  set_multicycle_path 2 -setup -end   -from [get_clocks u_slice0_tsv0] -to $u_slice0_dg0_in
  set_multicycle_path 1 -hold  -end   -from [get_clocks u_slice0_tsv0] -to $u_slice0_dg0_in
  set_multicycle_path 2 -setup -start -through [get_pins u_slice0/dg0_*] -to [get_clocks u_slice0_tsv0]
  set_multicycle_path 1 -hold  -start -through [get_pins u_slice0/dg0_*] -to [get_clocks u_slice0_tsv0]

The -to lists keep to the input pins, because the output pins of a model are
not endpoints and the timer warns on each of them. ``make dg-multicycle``
times these lines with the func model at SS and one die register on each
side of group 0 (``scripts/dg_multicycle.py``), with all clocks propagated
after the lines. Without them the dg paths are timed over one ck_core
period, and with them over two, with the hold check on the same edge. The
slacks, in ps, are given in the following table for the func model at SS of
release 2.2 (run r36), with those of release 2.1 (run r32) for comparison.

==================================  =====  ======  ===============  ============
Path                                Run    Check   Without lines    With lines
==================================  =====  ======  ===============  ============
die register into dg0_rdata[0]      r36    setup   +505.5           +1446.7
dg0_cmd[40] into die register       r36    setup   +750.9           +1692.1
die register into dg0_rdata[0]      r36    hold    +296.6           +296.6
dg0_cmd[40] into die register       r36    hold    +79.5            +79.5
die register into dg0_rdata[0]      r32    setup   +496.4           +1437.6
dg0_cmd[40] into die register       r32    setup   +745.8           +1687.0
die register into dg0_rdata[0]      r32    hold    +302.7           +302.7
dg0_cmd[40] into die register       r32    hold    +72.1            +72.1
==================================  =====  ======  ===============  ============

dg0_cmd[40] is driven by ``u_die0.cmd_q[16]``, one of the low command bits
of the command lane. These bits launch from the command lane's gate, not from
the gate that drives ck_tsv_out0, and the hold slack of their path is 79.5 ps,
against 72.1 ps in release 2.1.

Which ck_core edges are ck_tsv edges is set by the divider after each rst_n
and each scan exit (specification, section 2.3), and the forwarded clock
follows it. Releases 2.0 to 2.2 keep the dg ports, their constraints and
the forwarded clock's source, so the lines are unchanged. A top that sets its
clocks propagated before it creates the forwarded clock leaves that clock
ideal, and its die registers then see an ideal edge; with the models of run
r24 that moved the two hold slacks by 25 and 23 ps, one down and one up.

4.3 scan_clk
------------

scan_clk runs at 250 MHz in shift mode only, and must be held low outside
scan test. In shift mode the root switch passes it as the root, so it clocks
every register and SRAM through the ck_core tree and every local gate, and
it leaves on ck_tsv_out{g}. scan_clk is asynchronous to ck_core.

4.4 Crossings
-------------

``make crossing-report`` lists every register pair that crosses between
ck_core and a divided clock, with both clock arrivals, in one table for SS and
one for FF. The difference is the divided clock's late arrival minus that of
ck_core, with the sign-off derates. Its range for each direction on the
layout of release 2.2 is given in the following table, in ps, from the
crossing report of run r36.

======  ==================  =====  ======  =======  ========  ===============
Corner  Direction           Pairs  Lowest  Highest  Over 60   Outside 0 to 20
======  ==================  =====  ======  =======  ========  ===============
SS      ck_core to ck_mgt   1,365  -0.0    12.3     0         0
SS      ck_core to ck_tsv   3,472  6.4     19.1     0         0
SS      ck_mgt to ck_core   612    1.3     12.6     0         0
SS      ck_tsv to ck_core   2,124  6.7     22.6     0         61
SS      all                 7,573  -0.0    22.6     0         61
FF      ck_core to ck_mgt   1,365  -0.1    12.8     0         1
FF      ck_core to ck_tsv   3,472  1.4     11.6     0         0
FF      ck_mgt to ck_core   612    1.2     13.0     0         0
FF      ck_tsv to ck_core   2,124  0.6     14.0     0         0
FF      all                 7,573  -0.1    14.0     0         1
======  ==================  =====  ======  =======  ========  ===============

Every pair is within the limit of 60 ps at both corners. The window of 0 to
20 ps that the specification's clock tree section sets is missed at 61 of the
7,573 pairs at SS, all in read lanes 3, 5 and 6 of u_die0, and at one pair at
FF, in the configuration lane. The die control and command lanes, and the
lanes that miss the window, are given in the following table, in ps, with the
pairs outside 0 to 20 ps in parentheses (run r36).

=====================  =====  ====================  ====================
Lane                   Pairs  SS                    FF
=====================  =====  ====================  ====================
u_die0 control         55     9.2 to 11.6 (0)       3.9 to 6.5 (0)
u_die0 command         56     14.0 to 16.8 (0)      6.8 to 10.0 (0)
u_die1 control         55     13.9 to 15.8 (0)      6.5 to 8.6 (0)
u_die1 command         56     13.9 to 16.1 (0)      5.8 to 8.2 (0)
u_die2 control         55     13.5 to 15.1 (0)      6.9 to 8.5 (0)
u_die2 command         56     11.3 to 13.9 (0)      4.7 to 7.6 (0)
u_die3 control         55     14.0 to 16.0 (0)      6.4 to 8.7 (0)
u_die3 command         56     14.0 to 15.8 (0)      6.7 to 8.8 (0)
u_die0 read lane 3     65     14.1 to 21.6 (15)     6.7 to 14.0 (0)
u_die0 read lane 5     65     12.7 to 22.6 (36)     0.6 to 10.5 (0)
u_die0 read lane 6     65     17.2 to 20.9 (10)     8.7 to 12.6 (0)
configuration          441    -0.0 to 3.8 (0)       -0.1 to 3.6 (1)
=====================  =====  ====================  ====================

The leaf buffers of u_die0 read lanes 3 and 5 are among the lane cells that
the ECO stage moves away from an SRAM after the lane choice (section 6). The
worst pair at SS is u_die0.read_valid_lane_q[5] into
u_ingress0.cross_data[167] at 22.6 ps, and the highest at FF is
u_die0.read_valid_lane_q[3] into u_ingress0.cross_data[96] at 14.0 ps. The
lowest pair at both corners, and the one outside the window at FF, is
u_host2.frame_error into u_config.frame_seen[2], at -0.0 ps at SS and
-0.1 ps at FF. Release 2.1 missed the window at 64 pairs at SS and 96 at FF
(run r32), release 2.0 at 47 and 2 (run r26), and release 1.1 at 3,733 and
365 (run r12). The crossings are internal, so the top needs no constraint for
them.

5 Timing
========

5.1 Port budgets
----------------

The functional budgets and the worst slack inside each are given in the
following table, from sign-off of release 2.2 (run r36), by
``scripts/port_budgets.py`` on sign-off's timing tables. Setup slack is at SS
and hold slack at FF, with the sign-off driver, load, derates and uncertainty.
Each figure is the worst of the endpoints whose worst path in the sign-off
timing starts or ends at those ports. The hold slack of release 2.1 is given
beside it (run r32).

=============  ========  ======  ==========  =========  =========  ==================  ==================
Ports          Clock     Budget  Setup (ps)  Hold (ps)  Hold, r32  Worst setup at      Worst hold at
=============  ========  ======  ==========  =========  =========  ==================  ==================
host inputs    ck_core   375 ps  +24.9       +9.6       +12.5      host1_req_valid     host0_req_cmd[38]
host outputs   ck_core   375 ps  +155.4      +47.4      +46.9      host1_req_ready     host2_rsp_tag[7]
dg inputs      ck_tsv    850 ps  +346.2      +23.3      +32.9      dg2_rdata_valid     dg1_rdata[155]
dg outputs     ck_tsv    850 ps  +572.8      +38.5      +40.0      dg2_wdata[107]      dg2_wdata[250]
pass_west      ck_core   470 ps  +111.9      +0.4       +1.4       pass_west[255]      pass_west[150]
pass_east      ck_core   470 ps  +181.0      +59.0      +53.9      pass_east[248]      pass_east[213]
scan_in        ck_core   235 ps  +321.8      +7.3       +8.0       scan_in[18]         scan_in[13]
scan_out       ck_core   235 ps  +189.7      +90.5      +98.5      scan_out[5]         scan_out[11]
=============  ========  ======  ==========  =========  =========  ==================  ==================

Every budget is met, and every input group keeps less hold slack than in
release 2.1 (section 2.3). The host inputs keep 24.9 ps of setup at SS,
against 73.9 ps in release 2.1, on the path from host1_req_valid into the
head register of port 1. In func mode the worst hold slack of the slice lies
at a pass_west bit at every corner, 0.4 ps at pass_west[150] at FF. In shift
mode it lies at dg1_rdata[150] at SS and TT, and at FF at the data input
wd_in[58] of u_ingress3's read queue SRAM, 1.2 ps from
u_ingress3.cross_data[58] (section 5.2).

The scan ports are idle in functional mode, and are timed there at a quarter
period only so that the first and last register of each chain keep a checked
path. The reset pins have no port budget. Each is bounded to one period of
the mode's clock from the pin to its synchronizer, without clock latency, and
has no hold check. In functional mode scan_mode is an asynchronous input in
the same way, bounded to one ck_core period from the pin into the root
switch's synchronizer (specification, section 2.4).

5.2 Models
----------

One Liberty model is written for each mode and corner, each in its own
timing session on the routed database with extracted parasitics. The kit has
one set of extraction rules, so the three SPEF files are equal. The models
are written from the constraints without set_driving_cell, because the timer
would count a port's driver into every arc of the model, and the top times
each port with its own driver and load. Inputs in these sessions therefore
switch with an ideal edge, which makes input paths faster, so input setup
reads better and input hold worse than in sign-off. Other paths differ by a
few ps either way, because the sessions and sign-off each extract and time
the layout on their own. Arcs through the SRAMs rest on their typical-only
view and are estimates (section 9).

The worst slack of each model session of release 2.2 is given in the
following table, in ps, beside sign-off of the same layout (both run r36).

======  ======  ===============  ==============  ================  ===============
Mode    Corner  Model setup      Model hold      Sign-off setup    Sign-off hold
======  ======  ===============  ==============  ================  ===============
func    SS      +28.4            -13.0           +24.9             +11.3
func    TT      +194.0           -10.4           +189.8            +5.8
func    FF      +272.0           -10.5           +268.2            +0.4
shift   SS      +2269.7          -18.7           +2249.2           +15.7
shift   TT      +2466.5          -10.7           +2452.3           +8.0
shift   FF      +2570.7          -11.5           +2561.5           +1.2
======  ======  ===============  ==============  ================  ===============

At func SS the worst model setup path ends at u_host1.head_data[76], which
is also the endpoint of sign-off's worst setup path, from host1_req_valid.
Every negative model hold lies on an input path, which the ideal input edge
of the model sessions makes faster. In func mode the worst ends at the scan
input of u_host3.skid_data[54] at every corner, the first register of chain
13, loaded from scan_in[13]. In shift mode it ends at a die port input
register, u_die2.read_tag_q[3] at SS and u_die1.read_data_q[17] at TT and
FF. Sign-off, which drives every input with BUFx2_ASAP7_75t_R, gives every
mode and corner 0.4 ps of hold or more, the worst at pass_west[150] at FF in
func mode. Release 2.1's models read -11.2 to -7.8 ps of hold in func mode
and -27.1 to -10.1 ps in shift mode (run r32).

The model carries the hold requirement of each input as an arc, so the top's
timing gives the true figure with the real driver and wire. A driver faster
than BUFx2_ASAP7_75t_R at pass_west or scan_in can use up the few ps of hold
that sign-off leaves there (section 5.1), so the top must time hold at those
pins with the models. Between two copies the driver of pass_west is the
pass_east output of the western copy. Section 2.3 gives the margin that the
sign-off figures leave there, and section 2.4 the margin of two copies timed
together.

The arcs of the models are not derated. A top that uses them applies the
derates of the slice's constraints (set_timing_derate -early 0.95 and -late
1.05) to the model instances as well, as it does to its own cells. With those
derates, the models agree with the flat timing within 1.9 ps at every bit and
corner at the pass-through of two copies (section 2.4, run r36). Without them,
the models read 18 to 30 ps more slack than the flat timing (run r13).

6 Power
=======

VDD and VSS are brought in on the M7 straps listed in the supply table of
section 3. They run north-south over the core, alternating VSS and VDD, and
the top connects them from M8. The slice's power and its own static drop,
with ideal supplies at its M7 pins, are given in the following table, from
sign-off of release 2.2 (run r36).

==============================  ============================================
Item                            Value
==============================  ============================================
Power, workload at SS           105.7 mW, 71.8 mW of it in the SRAMs,
                                2.23 mW leakage (estimate)
Supply current at 0.63 V        168 mA (estimate)
Static drop, VDD                14.3 mV, 2.28% of 0.63 V, at
                                clkbuf_leaf_4__034862_ (195.1, 108.3 um)
                                (estimate)
Static drop, VSS                11.1 mV, 1.76% of 0.63 V, at _066016_
                                (46.7, 125.8 um) (estimate)
==============================  ============================================

Release 2.1 drew 105.6 mW on the same workload (run r32).

The limit of 3% a rail (18.9 mV) holds from the die's supply to each cell,
and the drops of the base die grid and of the slice add. The share of that
limit that the slice uses is given in the following table (release 2.2, run
r36), with release 2.1's drop beside it (run r32).

======  ===========  ==================  ===============================  ===========
Rail    Slice drop   Share of the limit  Left for the top, to the M7      Slice drop,
                                         pins                             r32
======  ===========  ==================  ===============================  ===========
VDD     2.28%        76%                 0.72%, 4.6 mV                    2.01%
VSS     1.76%        59%                 1.24%, 7.8 mV                    2.07%
======  ===========  ==================  ===============================  ===========

The base die may lose up to 0.72% on VDD and 1.24% on VSS up to the M7 pins
of every copy, with all sixteen copies drawing their current at once. The
slice's figure counts each SRAM at its Liberty power plus the
specification's macro power, about twice what the macros draw (run r09), so
it is pessimistic, and a top that budgets with it keeps that margin.

A strong clock cell in the last sites of a row that ends at an SRAM draws its
current from the far end of the row's M1 rail. The ECO stage therefore moves
each SRAM clock buffer 6 um further from its SRAM's centre, and each lane leaf
buffer within 3 um of an SRAM 6 um along its row, away from it
(specification, section 6.3). In run r36 it moved the 12 SRAM clock buffers
and 6 lane leaf buffers. Lane gates stay in place to keep the clock pin slew
of their registers low, and the worst node of each rail lies beside one of
them at such a row end, the gate of u_die2 write lane 3 for VDD and that of
u_die0 read lane 4 for VSS.

7 Resets
========

The slice has three asynchronous reset pins, rst_n and rst_mgt_n on the south
edge and rst_tsv_n on the north edge, at the positions given in section 3.
Their length, sequence and release are specified in the interface document,
section 7.1, which opens with the rule at the pins:

  Each reset pin is asserted asynchronously and must stay low for at least 4
  ck_core cycles. [...] ck_core must run throughout.

The same section gives the outputs during each reset and the edge at which
the first access can be made after each release, and section 7.2 the rule
after a scan session. The sequences behind them are in the specification,
section 4.

Port 0 hands a configuration packet to the configuration unit at the edge
after the one that took it, or later when something waits ahead of it: at
the edge that loads the answer of an unanswered packet ahead into the
response register, by the edge that loads an ERROR answer ahead at the
latest, and after the forwarded requests ahead have left its input registers
(interface document, section 7.1). While the host holds rsp_ready low, the
packet and the requests behind it therefore wait in port 0's input registers
(interface document, section 6.1). A configuration packet that waits there
when rst_mgt_n falls is performed after the reset and answered CFG_OK. When
both input registers hold waiting packets, port 0 takes its first beat at
edge F + 3 of the release table, or later while rsp_ready holds back the
answer ahead of them.

Each copy synchronizes its reset pins alone, so one rst_n net that releases
all sixteen copies can end their resets in different ck_core cycles. The
copies share only the pass-through bus, which has no reset, so no order
between copies is needed. A host need not count edges after a release,
because req_ready is low until its port takes requests again.

8 Scan
======

The slice has 24 scan chains, each from scan_in[i] to scan_out[i] and each
within one clock domain. They are stitched by location after placement, and
stitched again once the clock tree is built, so that the registers of one
clock leaf follow each other (specification, section 7). The chains are
given in the following table, from the shift simulation of ``make
scan-shift`` on the routed netlist of run r36 (24 chains, 2,252 shifts,
37,604 bits checked, no error) and the placement check of the same run,
which found every one of the 16,444 scan registers stitched. An inverting
chain gives at scan_out the complement of the bit shifted in. Against
release 2.1 (run r32) chains 0 to 16 are one register longer, chain 17 is 11
registers shorter, and chains 0 to 17 have the opposite polarity, so test
patterns must be generated again.

============  ========  =============  ================================
Chains        Domain    Length         Polarity
============  ========  =============  ================================
0 to 16       ck_core   740 each       non-inverting
17            ck_core   725            inverting
18            ck_mgt    420            non-inverting
19            ck_mgt    419            inverting
20 to 23      ck_tsv    575 each       inverting, one a die group
Total                   16,444
============  ========  =============  ================================

The scan ports and the shift-mode settings are given in the following table.

==============================  ============================================
Item                            Setting
==============================  ============================================
scan_mode                       1 (selects scan_clk, opens every clock gate)
scan_en                         1 (shifts the chains)
scan_clk                        4.0 ns, setup uncertainty 120 ps
ck_core                         stopped at the root switch, taken as low
Reset pins                      bounded to 4.0 ns, as in section 5.1
scan_in, scan_out               1000 ps input and output delay against
                                scan_clk
Functional ports                idle, 1000 ps against scan_clk
Longest load                    740 scan_clk cycles
==============================  ============================================

scan_mode changes only while scan_clk is low, and the root switch needs
scan_clk low around each change. The first scan_clk rising edge comes at
least 2 ns after scan_mode rises, at least two scan_clk rising edges come
before scan_mode falls, and scan_clk stays low for at least 1 ns after
scan_mode falls (interface document, section 7.2). scan_mode can change in
either ck_core phase, and ck_core can run through a scan session or stop low.
Counting the first ck_core rising edge after scan_mode falls as edge 1, the
slice's clocks and ck_tsv_out{g} start at edge 3, the first ck_tsv edge is
edge 8 and the first ck_mgt edge is edge 10. The divider phase simulation of
run r36 found these edges after every scan exit, with ck_core high, low or
stopped at entry and exit. The reset synchronizers, the clock generator, the
divider gate enables, the output hold copies and the spare flops are not
scanned (specification, section 7). After a scan session every handshake output stays low until an
rst_n sequence has ended. Only the functional and shift modes are timed, and
a capture cycle with scan_mode high and scan_en low has no constraints of its
own.

9 Not checked, and estimates
============================

The following points were not checked, or rest on an estimate.

* The kit has one set of RC extraction rules, so every corner uses the same
  parasitics and the corners differ in cells only.
* The SRAMs (fakeram7_64x256 and fakeram7_128x64) have a typical-only timing
  view and an abstract. Their cell delays take 10% either way in both modes,
  and their power, so also the power and the IR drop of section 6, is an
  estimate.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
* The IR drop is the slice's own, with ideal supplies at its M7 pins. It
  counts each SRAM at its Liberty power plus the specification's 4 mW
  (64x256) or 1 mW (128x64), so the macros draw about twice that count and
  the drop is pessimistic (run r09).
* The plan's crossing window of 0 to 20 ps is missed at 61 pairs at SS, in
  read lanes 3, 5 and 6 of u_die0, and at one configuration pair at FF (run
  r36). The specification's 60 ps limit is met at every pair.
* The plan's clock pin slew of 55 ps at TT is missed at 14 register clock
  pins of u_die1 write lane 7, up to 56.7 ps by ``scripts/clock_slew.tcl``
  (run r36). Sign-off's clocks check reads 54.3 ps against its bar of 60 ps.
* The models were compared with flat timing only at the pass-through of two
  abutted copies (section 2.4). Their other arcs were not compared with a
  flat timing in a top, and no top with sixteen copies has been timed.
* The pass-through margins of section 2.3 assume the sign-off driver and load
  at both sides.
* The dg multicycle paths of section 4.2 were tried with one die register on
  each side of group 0 only, with the models of runs r06, r11, r26, r31, r32
  and r36.
* STATUS[7:4] follows the link one ck_core edge later than in release 1.1
  (interface document, section 6.2). The testbench finds a status copy that
  answers one edge early, but not one that answers one edge late, because
  every ck_mgt edge is also a ck_tsv edge.
* The 48 spare cell clusters hold 720 cells, of which 96 are flops, and
  every logic cell lies within 23.2 um of a cluster at placement (run r36). Every spare
  input is tied low, including the flops' clock and data, and every spare
  output is open. The spare flops are left out of the clock reports and the
  scan chains. A change that uses a spare flop on a crossing must choose the
  lane's gate and leaf cells again (specification, section 5.4).
* Capture with scan_mode high and scan_en low is not timed.
* A rise of scan_mode within the window of the root switch's ck_core gate
  before a ck_core rising edge can shorten that edge's pulse or leave it
  out, and the ck_tsv_out{g} pulse with it, as at any clock gate with an
  asynchronous enable (specification, section 2.1). The interface document,
  section 7.2, gives the window at the pins for each corner. No simulation
  covers it, because the RTL has no delays, and the scan session that
  follows leaves every register arbitrary until rst_n.
