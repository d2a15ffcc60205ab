.. ============================================================================
.. r10_crossing.rst : crossing window, cause of the spread and three attempts
.. ============================================================================

=======================================================
r10: crossing window, cause of the spread and attempts
=======================================================

1 Report
========

The specification's clock tree section places the divided clocks 0 to 20 ps
after ck_core at every crossing pair, so that a same-edge ck_core to ck_tsv
bit needs at most one hold buffer. On the r06 layout the crossing report
(``scripts/crossing_report`` on ``6_final.def``, extracted) read the
following lines.

::

  SS     all                  7540     -7.4     30.7        0           2249  PASS
  FF     all                  7540     -5.6     25.3        0            275  PASS

Every pair met the 60 ps limit, but 2,249 pairs at SS and 275 at FF lay
outside the window.

2 Diagnosis
===========

Every ck_core register is 10 cell levels from the port: two port buffers,
the clock mux, the root, levels 5 to 8 and a leaf buffer at level 9. Each die
group has one level 7 buffer (``clkbuf_leaf_<g>__034160_``) that drives the
group's level 8 ck_core buffers, its three SRAM clock buffers and its
``u_tsv_gate`` clock gate, so the die gates sit at level 8. Below each gate
are 3 or 4 buffers and 18 to 20 leaves, so the ck_tsv registers are at level
11. The following table gives the arrivals of the routed r06 layout, in ps,
per gate: "div" are the gate's crossing registers and "core" their ck_core
partners, and "out" counts the pairs outside the window.

===========  =============  ===========  ===========  =============  ======  ===========  ===========  =============  ======
Gate         CLK SS / FF    SS div       SS core      SS difference  SS out  FF div       FF core      FF difference  FF out
===========  =============  ===========  ===========  =============  ======  ===========  ===========  =============  ======
u_die0       206.2 / 136.6  285.5-301.6  274.7-289.3  -1.2..23.3     125     184.9-196.3  174.7-188.6  -0.5..18.9     19
u_die1       212.8 / 141.6  300.6-309.2  277.2-312.6  -7.4..27.4     499     195.7-202.0  174.9-204.7  -5.6..25.3     157
u_die2       207.5 / 134.4  289.8-304.6  273.4-296.4  3.9..29.8      683     184.9-195.2  173.1-188.1  3.4..21.1      6
u_die3       215.1 / 138.7  296.7-305.9  273.4-303.5  -4.2..30.7     756     187.6-195.4  171.6-193.0  -2.9..21.8     93
u_config     220.6 / 143.3  286.7-290.7  269.4-281.0  5.9..18.6      0       181.2-185.0  171.3-180.5  2.5..11.3      0
u_map0 to 3  231 / 148-150  290.3-293.8  269.9-280.4  9.9..22.8      186     184.9-188.5  171.9-176.3  9.1..16.1      0
===========  =============  ===========  ===========  =============  ======  ===========  ===========  =============  ======

The ck_tsv subtrees are compact, 8.6 to 16 ps each. Their ck_core partners
spread over 23 to 35 ps, more than the window, and no shift of a gate can
fit them: one enable bit pairs with all 256 data bits (``send_valid`` with
every ``wdata_q``, ``read_valid_q`` with every ``cross_data``), so a group's
whole set of partners would have to lie within 20 ps. The spread has the
following causes.

* Partners hang on several branches, some under another group's trunk. Part
  of ``u_ingress1.cross_data`` is on ``clkbuf_5_13`` under die2's trunk
  (277 to 284 ps), the rest on ``clkbuf_5_7`` under die1's (293.6 to 312.6
  ps).
* The SRAM clock buffers stretch each group's level 7 net about 65 um to the
  north, so the level 8 inputs on ``clkbuf_leaf_1``'s net range from 197 to
  214 ps.
* ``clkbuf_5_7`` drives 27 leaves, a 37 to 42 ps stage, and the leaves that
  reach 21 to 29 um into the SRAM channel give the latest registers (303.8 to
  312.6 ps).
* Routing widens the spread: ck_core spans 259 to 282 ps in the tree stage's
  estimate and 268.8 to 312.6 ps after routing.
* The gate pad and Vt choice in ``flow/cts.tcl`` judges from a session with
  both corners loaded, and on the same stage it disagrees with the
  single-corner crossing report (die1 at SS: 2.5..23.4 against 0.3..32.4).

3 Attempts
==========

All three attempts follow one idea: each die gate's own ck_core partners (565
per gate) move onto a copy of the gate's subtree, fed from the gate's clock
net through a buffer that stands in for the clock gate, so that both sides of
every pair see the same levels, cells and wire. They were made in a work
folder of their own on the r06 placement and judged at the tree stage with
the crossing report, as the following table shows.

==================================  ===========  ==========  ===========  ==========
Tree                                SS           SS outside  FF           FF outside
==================================  ===========  ==========  ===========  ==========
r06 flow, tree stage                -1.1..33.0   1,841       -2.6..31.8   1,001
r06 flow, routed                    -7.4..30.7   2,249       -5.6..25.3   275
1: leaves copied in place           -14.0..55.2  3,779       -13.9..32.3  2,510
2: as 1, loads limited, pad chosen  -3.4..47.5   2,442       -8.5..37.4   282
3: compact groups, a leaf at each   -11.8..43.9  1,766       -9.0..30.0   1,911
==================================  ===========  ==========  ===========  ==========

Attempt 3 narrowed the moved pairs to 17.9 to 33.2 ps at SS and 15.4 to 24.8
ps at FF, but about 9 pairs per die gate stayed at +24 to +44 ps. They are
registers shared by several gates and not moved (``u_reset_ctrl.tsv_reset``,
``u_clock_gen.output_hold`` and ``u_ingress<g>.link_up``), and they drove the
pad choice to no pad for die0, die1 and die3, so the moved pairs centred near
0 ps. It kept every pair within 60 ps and met hold, but ck_core insertion at
SS reached 345.6 ps against the 350 ps limit, and its skew 66.7 ps, because
the moved registers are one level deeper. It was not routed.

4 Result
========

No attempt meets the window at both corners, so the flow keeps the r06 tree
and the window stays open in ``signoff/pending`` with the figures of the
final run. The following changes would be next, each from the causes above:
move the shared registers too, or give them a delay cell; judge the pad from
one corner per session; tap the die gates one level higher or give their
subtrees two levels, so that both sides end at level 10; and feed the SRAM
clock buffers from outside the group's level 7 net.
