.. ============================================================================
.. r34_eco_fix.rst : ECO stage fix for the TT clock slew, runs r34 and r35
.. ============================================================================

==================================================
r34 and r35: ECO stage fix for the TT clock slew
==================================================

Run r33's TT timing session lists 15 register clock pins over sign-off's
60 ps of clock slew, up to 66.1 ps, all behind the gate of u_die3 read lane
2, which the ECO stage had moved 6 um along its row away from an SRAM and
from its 34 registers after the lane choice (``runs/r33_release.rst``). Runs
r34 and r35 are layouts of the same RTL with the ECO stage changed, each
built from the tree stage on, and checked by partial sign-off runs only. No
whole sign-off has run on either.

1 Run r34: lane gates stay
==========================

``flow/sram_clock_spread.tcl`` moves only the lane leaf buffers at row ends
beside SRAMs (6 of them in this layout) and no longer the gates. The worst
register clock pin slew at TT (``scripts/clock_slew.tcl``) fell from 67.7 ps
at the gate of u_die3 read lane 2 to 56.7 ps at the leaf buffer of u_die1
write lane 7. Sign-off's slack check then failed one endpoint:

::

  FAIL  slack        41 of 42 items passed, 674 s
        fail hold/func/FF: -8e-06 ns (at least 0), pass_west[150] to u_pass.stage_west[150]$_DFF_P_/D

The ECO stage had read +1.0 ps there. Its rounds judged only the figures
taken before the first round, and hold only below 0 ps, so no round
repaired it. Power and IR passed.

2 Run r35: latest figures and a 2 ps margin
===========================================

The ECO stage now measures every mode and corner again after each round, each
round judges the latest figures of its mode, and hold fails below the stage's
margin, raised from 1 to 2 ps. A first try of the 2 ps margin alone padded
more in the shift round and cost func setup at SS 25 ps (-6.9 ps), which the
func round, judging the earlier figures, did not repair. With both changes
the func round repaired setup and hold (5 changes):

::

  ECO figures: between func   SS          -6.9      -6.9      15.6       0.0      0      0      0
  ECO func: repairing hold, setup
  ECO func: 5 changes, 1 inserted, 0 removed, 4 resized, 0 moved
  ECO figures: after   func   SS          18.4       0.0      15.6       0.0      0      0      0
  ECO figures: after   func   FF         265.9       0.0       3.0       0.0      0      0      0

Partial sign-off runs on run r35's layout:

::

  PASS  electrical   13 of 13 items passed, 610 s
  PASS  slack        42 of 42 items passed, 612 s
  PASS  power        3 of 3 items passed, 578 s
  PASS  ir           2 of 2 items passed, 818 s

The results against run r33 are given in the following table.

===================================  ===================  ===================
Figure                               r33                  r35
===================================  ===================  ===================
Setup func SS / TT / FF (ps)         +24.7 / +189.3       +24.9 / +189.8
                                     / +267.9             / +268.2
Hold func SS / TT / FF (ps)          +11.2 / +5.4 / +0.1  +11.3 / +5.8 / +0.4
Setup / hold shift SS / FF (ps)      +2244.7 / +1.3       +2249.2 / +1.2
Clock pin slew at TT, worst (ps)     67.7 (own script)    56.7 (own script)
Power (mW)                           105.67               105.67
IR drop VDD / VSS                    1.88% / 1.45%        2.28% / 1.76%
Crossing pairs outside 0..20, SS/FF  11 / 29              61 / 1
Worst crossing pair SS / FF (ps)     20.9 / -1.6          22.6 / -0.1
Clock report                         8 of 8 pass          8 of 8 pass
===================================  ===================  ===================

The window misses of run r35 lie in u_die0 read lanes 3, 5 and 6 at SS
(15, 36 and 10 pairs) and one configuration pair at FF. The clocks, sdc,
constrained and exceptions checks, DRC, LVS and the function checks were
not run on r35's layout.
