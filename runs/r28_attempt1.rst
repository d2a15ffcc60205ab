.. ============================================================================
.. r28_attempt1.rst : release 2.1 attempt 1, chains restitched by leaf
.. ============================================================================

=====================================================================
r28: release 2.1, attempt 1, scan chains restitched on the built tree
=====================================================================

1 Attempt
=========

Attempt 1 is release 2.0's RTL and placement (run r26's synthesis, floorplan
and placement, copied) with two changes of commits 5690a17 and 89725a2. The
scan chains are restitched once the tree stands (specification, section 7),
and the lane choice aims at 2.5 ps in place of 1 ps as its low bound at FF.
The margins were still release 2.0's (func 20 ps, shift 15 and 20 ps). The
run went to global route and was judged there, and was not routed.

2 Results
=========

The restitch left 944 hops across leaves of the 16,410, against 5,515 in the
placement stitch. The census of the global-route netlist (``make
hold-census``) is given in the following table, with release 2.0's totals
(run r27) in the last column.

=========================  ==========  =========  ===========  ===========  ===========  ======  ======
Class                      Tree shift  Tree func  Route func   Route shift  Route func   Total   r26
                                                  (first)                   (second)
=========================  ==========  =========  ===========  ===========  ===========  ======  ======
Crossing                   0           3          7            2            3            15      11
Port path                  4,435       1,855      397          781          143          7,611   7,714
SRAM input                 3,924       156        42           47           59           4,228   4,289
Functional, ck_core        1           2          9            13           9            34      41
Scan, across leaves        124         128        133          19           108          512     2,988
Scan, within one leaf      228         45         1,691        0            1,769        3,733   2,779
Total                      8,712       2,189      2,279        862          2,091        16,133  17,822
=========================  ==========  =========  ===========  ===========  ===========  ======  ======

The other figures of the attempt are given in the following table. The
crossing and clock reports read the stage's DEF with wires estimated from
placement. The stage reports time each mode and corner in a session of its
own.

=========================================  ==================  ==================
Figure                                     Tree stage          Global route
=========================================  ==================  ==================
Hold cells                                 10,922              16,133
Pairs outside 0 to 20 ps, SS / FF          211 / 0             91 / 4
Lanes missing the choice's bounds          4 of 73             10 of 73
Setup func SS / hold func FF               +19.9 / +20.0 ps    +24.5 / +20.3 ps
Setup shift SS / hold shift FF             +2256.7 / +14.8 ps  +2185.2 / +14.3 ps
ck_core insertion and skew, SS             349.0 / 81.4 ps     343.8 / 78.9 ps
scan_clk skew, SS                          94.7 ps             91.3 ps
Edges over adjusted capacity               \-                  288
=========================================  ==================  ==================

3 Diagnosis
===========

The restitch removed 2,476 of the 2,988 hold buffers on hops across leaves,
but the total fell by only 1,689, because the hops within one leaf took
3,733, one each. Such a hop has about 20 to 25 ps of hold slack at FF before
repair (u_egress0.cmd_used[7] to cmd_used[6], +22.6 ps on the tree stage), so
a 20 ps margin pads every hop that setup repair speeds up. Both global-route
func repairs resized thousands of cells on paths that met (a sweep of the
tool's setup repair, section 6.6 of the specification), and the hold repair
after each put in the hold cells that follow. Port paths and SRAM inputs, 11,839
buffers in all, are not touched by the restitch. The tree-stage hold slack
deficit below 20 ps at FF was 67,710 ps on functional D pins, nearly all on
the host and die input registers, 33,675 ps on SRAM inputs and 3,729 ps on
scan inputs, so at about 15 ps a buffer those classes alone take some 7,000
buffers at that margin.

4 Next
======

Attempt 2 lets hold repair use the kit's delay cells, which give about 36 ps
at FF each against 15 ps for a BUFx2, and is routed.
