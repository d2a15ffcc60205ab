.. ============================================================================
.. r29_attempt2.rst : release 2.1 attempt 2, delay cells for hold repair
.. ============================================================================

==================================================================
r29: release 2.1, attempt 2, delay cells in hold repair, routed
==================================================================

1 Attempt
=========

Attempt 2 is attempt 1 (run r28) with hold repair allowed to use the kit's
delay cells HB1xp67 to HB4xp67 (commit a198adc), which the flow bars
elsewhere. Its margins were still release 2.0's (func 20 ps, shift 15 and
20 ps), and the RTL release 2.0's. It was routed through the ECO stage and
judged at the tree stage, at global route and after extraction, and is the
first restitched layout on which the hold slack losses were measured again
(``make hold-slack hold-losses`` with the SPEF of ``signoff run --only
parasitics``). Its power and IR drop were not measured.

2 Results
=========

The census of the routed netlist is given in the following table.

=========================  ==========  =========  ===========  ===========  ===========  ===  ======
Class                      Tree shift  Tree func  Route func   Route shift  Route func   ECO  Total
                                                  (first)                   (second)
=========================  ==========  =========  ===========  ===========  ===========  ===  ======
Crossing                   0           0          1            2            1            0    4
Port path                  2,035       862        805          646          258          0    4,606
SRAM input                 1,749       76         17           16           8            0    1,866
Functional, ck_core        2           2          13           0            8            0    25
Scan, across leaves        103         114        184          12           128          0    541
Scan, within one leaf      195         39         1,535        0            2,353        0    4,122
Total                      4,084       1,093      2,555        676          2,756        0    11,164
=========================  ==========  =========  ===========  ===========  ===========  ===  ======

The ECO stage changed the cells of 20 lanes, resized 32 cells and put in 2
hold buffers that are not named as hold cells. The other figures are given
in the following table. The crossing and clock reports on the routed layout
read it extracted.

=========================================  ==================  ==================  ==================
Figure                                     Tree stage          Global route        Routed
=========================================  ==================  ==================  ==================
Hold cells                                 5,177               11,164              11,164
Setup func SS / hold func FF               +28.7 / +20.0 ps    +21.5 / +18.1 ps    +20.3 / +4.7 ps
Setup shift SS / hold shift FF             +2350.8 / +14.5 ps  +2263.3 / +6.5 ps   +2268.7 / +4.7 ps
Pairs outside 0 to 20 ps, SS / FF          \-                  \-                  28 / 14
ck_core insertion and skew, SS             \-                  \-                  321.0 / 71.6 ps
scan_clk skew, SS / FF                     \-                  \-                  84.7 / 65.7 ps
Lanes over 55 ps of clock pin slew at TT   2                   1                   0
Wire length                                \-                  \-                  1,184,200 um
Router violations                          \-                  \-                  0
=========================================  ==================  ==================  ==================

The pairs outside the window lie in u_die0's control lane (10 at SS, 17.5 to
20.8 ps), u_die0 read lane 5 (18 at SS, up to 22.4 ps) and u_die2's control
lane (14 at FF, down to -0.7 ps). The clock report fails scan_clk at SS:
84.7 ps from ``u_egress1.send_cmd[31]`` (248.9 ps, a die control lane's
ck_core register) to ``u_die0.read_data_q[188]`` (333.7 ps).

The hold slack losses from each repair to the routed layout are given in
the following table, in ps, over all endpoints and over those that the
repair left within 10 ps above its margin.

======  ==============  ======  ==========  ==========  ======  ==========  ==========
Mode    Repair          Margin  All worst   All 99.9%   Near    Near worst  Near 99.9%
======  ==============  ======  ==========  ==========  ======  ==========  ==========
shift   tree stage      15      81.9        41.8        654     17.8        17.8
func    tree stage      20      55.9        29.9        5,623   19.2        6.6
func    global route 1  20      47.7        37.9        5,085   16.2        7.0
shift   global route    20      53.9        34.0        5,671   20.4        12.5
func    global route 2  20      53.6        32.8        5,103   18.0        6.6
======  ==============  ======  ==========  ==========  ======  ==========  ==========

3 Diagnosis
===========

The delay cells halved the tree-stage repairs (5,177 against 10,922 in run
r28). On global routes, each func repair began with a setup repair although
setup met its margin nearly (+15.6 and +19.8 ps): the tool's setup repair
resized 6,886 and 5,057 cells on met paths, and the hold repairs after them
put in 2,555 and 2,756 hold cells, most on scan hops within one leaf, whose
launching flops the sizing had made faster. The worst near-margin loss of
every stage is one endpoint, ``u_die0.read_data_q[184]``/SI, whose lane took
new cells in the ECO stage after routing. It ended at +4.3 ps. The scan_clk
skew fails because the lane choice summed the window's excess with the
span's, and five lanes left the span.

4 Next
======

Attempt 3 adds the die control lane split, repairs setup only where it
misses its margin and then only on failing paths, sets the margins from the
measured losses, and has the lane choice meet the slew and span bounds
before the window.
