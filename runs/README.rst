.. ============================================================================
.. README.rst : table of layout and sign-off runs
.. ============================================================================

====================
Ulexite-XBAR: runs
====================

1 Table
=======

Every run that decided something is listed in the following table, failed
ones too. Setup slack is at SS with the sign-off derates and uncertainty, and
hold at FF. A dash means that the stage did not produce the figure.

=====  ==========  =========  ================  ========  =========  =======  =========  =====  ==============================
Run    Commit      Stage      Cells (synth)     WNS (ps)  TNS (ps)   Hold     Overflow   DRC    Area (um2), outline (um)
=====  ==========  =========  ================  ========  =========  =======  =========  =====  ==============================
r01    9980324     synthesis  71,815 / 67,173   \-        \-         \-       \-         \-     cells 10,063 at MAP_DEPTH 64
                              / 64,515
r02    9980324     placement  64,389            +13.7     0.0        \-       \-         \-     53,304; 326.32 x 163.35
r03    2f6b2e0     mutants    \-                \-        \-         \-       \-         \-     29 of 30 and 15 of 20 caught
r04    d910ab4     sign-off   64,377            +49.3     0.0        +10.2    21 edges   68     55,707; 330.64 x 168.48 die
r05    3d520b0     sign-off   64,377            +53.6     0.0        +11.5    21 edges   0      55,707; 330.64 x 168.48 die
r06    40364d3     sign-off   64,377            +53.6     0.0        +11.5    20 edges   0      55,707; 330.64 x 168.48 die
r07    ed9ccc8     sign-off   64,377            +53.6     0.0        +11.5    20 edges   0      28 of 29 checks; record failed
r08    dbdfd64     groute     64,377            +32.9     0.0        \-       0          \-     channel 12 um, mouth blockages
r09    28bc566     ir         \-                \-        \-         \-       \-         \-     cause of the r05 IR figure
r10    28bc566     tree       \-                \-        \-         \-       \-         \-     3 crossing-window attempts
r11    e7abb95     full run   64,377            +39.0     0.0        +9.4     0          0      SIGNOFF PASS with --record
r12    e30aa95     release    64,377            +39.0     0.0        +9.4     0          0      audit time-out; 24 checks passed
r13    39fcfa1     release    64,377            +39.0     0.0        +9.4     0          0      SIGNOFF PASS, release 1.0
r14    120edd5     ECO 1      64,045            \-        \-         \-       \-         0      6 cells added, 3 removed
r15    4a56831     release    64,033            +38.8     0.0        +9.4     \-         0      SIGNOFF PASS, both releases
r16    3963c74     groute     65,001            +31.5     0.0        +19.9    35 edges   \-     lanes: 1,293 / 96 pairs outside
r17    3963c74     groute     65,001            +23.3     0.0        +20.0    176 edges  \-     trunk: skew 124.7, 1,949 / 0
r18    b3f2c59     layout     65,001            +9.2      0.0        +19.6    200 edges  0      window met, 0 / 0 pairs outside
r19    bc64660     full run   65,001            \-        \-         \-       200 edges  0      SIGNOFF ERROR: --release --record
r20    211399a     partial    65,001            +42.7     0.0        +18.4    \-         \-     electrical: slew on test nets
r21    422cc6e     layout     65,001            +49.3     0.0        +19.6    \-         0      window met; slew open (1f87ce7)
r22    06925f7     release    64,989            +58.5     0.0        +12.5    \-         0      SIGNOFF FAIL: clock slew at TT
r23    9998346     layout     64,989            +38.4     0.0        +12.3    \-         \-     slew met; window 45 / 1 outside
r24    c2ed3aa     full run   64,989            +38.4     0.0        +12.3    \-         0      SIGNOFF FAIL: ir on VDD, 3.13%
r25    317a92e     ECO        64,989            +37.3     0.0        +11.5    \-         \-     ir 2.17% VDD in a partial run
r26    02d5406     full run   64,989            +37.3     0.0        +11.5    \-         0      SIGNOFF PASS, FULL RUN PASS
r27    02d5406     census     64,989            \-        \-         \-       \-         \-     hold census, floor 14,200
r28    89725a2     groute     64,989            +24.5     0.0        +14.3    288 edges  \-     restitch; 16,133 hold cells
r29    a198adc     layout     64,989            +20.3     0.0        +4.7     \-         0      delay cells; 11,164, skew 84.7
r30    f470d7a     layout     65,124            +51.7     0.0        +2.2     93 edges   0      split lanes; 5,545; 76 / 59 out
r31    d781d68     full run   65,112            +60.8     0.0        +1.7     \-         0      SIGNOFF FAIL: ir on VSS, 3.26%
r32    c009cfa     full run   65,112            +60.5     0.0        +1.4     \-         0      SIGNOFF PASS, FULL RUN PASS
r33    eb07c8c     full run   65,079            +24.7     0.0        +0.1     \-         0      no verdict at commit; slew 66.1
r34    d8552c1     partial    65,079            \-        \-         -0.008   \-         0      gates stay; slew 56.7, hold miss
r35    a5be829     partial    65,079            +24.9     0.0        +0.4     \-         0      latest figures, 2 ps ECO margin
r36    f5b4b4b     full run   65,079            +24.9     0.0        +0.4     \-         0      SIGNOFF PASS, release 2.2
r37    29c799f     partial    \-                \-        \-         \-       \-         \-     bench checks; 16 of 20 mutants
=====  ==========  =========  ================  ========  =========  =======  =========  =====  ==============================

2 Records
=========

Each run with a record of its own is listed below.

* ``r01_sizing.rst``: cell counts at MAP_DEPTH 64, 32 and 16, and the choice
  of 16.
* ``r02_placement.rst``: first placement of the full design at 46%
  utilization, placed timing at SS.
* ``r03_mutants.rst``: mutant survivors, the tests added for them, and the
  survivors that no test at the pins can see.
* ``r04_route.rst``: clock trees, routing, GDS and the whole sign-off run,
  its five failures and their causes.
* ``r05_final.rst``: the fixed layout and the failed checks run again, with
  the clock, crossing and scan shift reports.
* ``r06_signoff.rst``: the layout rebuilt from an empty build folder, and the
  whole sign-off run on it, whose constraint audit ran out of time.
* ``r07_signoff.rst``: the whole sign-off run on the same layout with a
  longer time-out: 28 checks passed and the record check failed on four
  figures that r06 could not record.
* ``r08_overflow.rst``: the global-route overflow at the SRAM channel mouths,
  the variants tried at global route and the fix.
* ``r09_ir.rst``: why r05's ir check read 1.86% on VDD where r06 read 2.29%.
* ``r10_crossing.rst``: the cause of the crossing-window spread and three
  clock tree attempts, none of which meets the window at both corners.
* ``r11_signoff.rst``: the full run with ``--record`` on the final layout,
  which signs off, with the ECO stage on a bad input.
* ``r12_release.rst``: the release candidate run, ``make signoff`` on a clean checkout
  of the release commit, with the arrival difference of every crossing pair
  (``r12_arrival_difference.txt``) and the divider phase excerpt.
* ``r13_release.rst``: the release run, ``make signoff`` on a clean checkout
  of 39fcfa1, which signs off release 1.0, with the arrival difference of
  every crossing pair (``r13_arrival_difference.txt``), the divider phase
  excerpt and the pass-through of two abutted copies.
* ``r14_eco1.rst``: ECO 1 on the release 1.0 routed database: the fault, the
  new bench case failing on release 1.0's RTL, the patch, its figures before
  and after, the equivalence proof and its bad input, and the memory of one
  sign-off run.
* ``r15_release.rst``: the release 1.1 run, ``make signoff`` on a clean
  checkout of 4a56831, with both configurations signed off, the figures
  before and after ECO 1, the own reports on the ECO database and the record
  of the ECO configuration.
* ``r16_attempt1.rst``: release 2.0, attempt 1: crossing lanes with their
  own gates and leaf buffers under the tree builder's top, without clusters,
  judged at the tree stage and on the global routes.
* ``r17_attempt2.rst``: attempt 2: a designed trunk with ten region taps and
  lane clusters, which missed the insertion and skew limits.
* ``r18_attempt3.rst``: attempt 3: lane clusters under the tree builder's
  top, its four passes, the lane trim on the routed layout, and the window
  met at every pair, with the table per lane.
* ``r19_release_refused.rst``: the first release 2.0 run, refused by the
  sign-off command, the crossing report's unpacking fault and the spare tie
  net name that stopped the power check.
* ``r20_partial_signoff.rst``: partial sign-off runs on two rebuilt layouts:
  test net slew and missing port buffers, and their fixes.
* ``r21_rebuilds.rst``: three more rebuilds, the trim that keeps footprints,
  the test net slew still open, and the crossing table per lane of the
  release 2.0 candidate.
* ``r22_release.rst``: the test net slew repaired on the extracted layout,
  the record written by partial runs, and the release 2.0 run, ``make
  signoff SIGNOFF_ARGS=--release`` on a clean checkout of 06925f7, which
  failed only the clock slew at TT, with the crossing table per lane and the
  port budgets.
* ``r23_lane_bounds.rst``: eight layout trials on the clock slew at TT:
  trees below the large lane sides, and a lane choice bounded by slew at TT,
  the window and the lanes' arrival span; the record written by partial runs
  on the committed trial.
* ``r24_release.rst``: the full run on a clean checkout of c2ed3aa, with the
  bounded lane choice, its verdict lines and the crossing table per lane.
* ``r25_sram_clock_ir.rst``: the VDD drop at the SRAM clock buffers of run
  r24, the move of the buffers in the ECO stage and a partial sign-off run
  of power and ir on it.
* ``r26_release.rst``: the release 2.0 run, ``make signoff`` on a clean
  checkout of 02d5406, with SIGNOFF PASS and FULL RUN PASS, its verdict
  lines, the crossing table per lane, the divider phase simulation, the
  port budgets, forwarded clock arrivals and dg lines;
  ``r26_arrival_difference.txt`` lists every crossing pair at SS and FF.
* ``r27_hold_census.rst``: the census of run r26's hold buffers by class
  and repair, the budget by lever, and the hold slack losses from each
  repair to the routed layout, with the margins derived from them.
* ``r28_attempt1.rst``: release 2.1 attempt 1, the scan chains restitched
  on the built tree, judged at global route.
* ``r29_attempt2.rst``: release 2.1 attempt 2, delay cells in hold repair,
  routed, with the hold slack losses measured again.
* ``r30_attempt3.rst``: release 2.1 attempt 3, the die control lanes split,
  derived margins, hold repair on missed ends only, routed.
* ``r31_release.rst``: the full run of release 2.1 on a clean checkout of
  d781d68 with ``--record``, which failed the VSS drop at two lane leaf
  buffers at a row end, with the ECO fix and its partial runs;
  ``r31_arrival_difference.txt`` lists every crossing pair at SS and FF.
* ``r32_release.rst``: the release 2.1 run, ``make signoff`` on a clean
  checkout of c009cfa, with SIGNOFF PASS and FULL RUN PASS, its verdict
  lines, the crossing table per lane and the divider phase simulation;
  ``r32_arrival_difference.txt`` lists every crossing pair at SS and FF.
* ``r33_release.rst``: the first full run of release 2.2, ``make signoff
  SIGNOFF_ARGS=--record`` on a clean checkout of eb07c8c, with the root
  switch and port 0's hand-over, its items and sign-off checks as far as
  they had run at commit time, the crossing table per lane and the divider
  phase simulation, and the TT clock slew over 60 ps behind a moved lane
  gate; ``r33_arrival_difference.txt`` lists every crossing pair at SS and
  FF.
* ``r34_eco_fix.rst``: runs r34 and r35, the ECO stage with the lane gates
  kept in place and then with each round judging the latest figures and a
  2 ps hold margin, checked by partial sign-off runs; ``r35_final.png`` is
  run r35's routed layout.
* ``r36_release.rst``: the release 2.2 run, ``make signoff
  SIGNOFF_ARGS=--record`` on a clean checkout of f5b4b4b, with SIGNOFF PASS
  and FULL RUN PASS on run r35's layout, its verdict lines, the crossing
  table per lane and the divider phase simulation;
  ``r36_arrival_difference.txt`` lists every crossing pair at SS and FF.
* ``r37_mutant_tests.rst``: bench checks for two control survivors of run
  r36's mutant draw, the four survivors that change nothing at the pins, and
  the partial sign-off runs of the bench commits.
* ``r38_root_gate_window.rst``: the window of the root switch's ck_core
  gate at the pins at SS, TT and FF, from ``make root-gate-window`` on run
  r36's routed layout and sign-off parasitics, for the interface document,
  section 7.2.
* ``r39_release.rst``: ``make signoff SIGNOFF_ARGS=--record`` on a clean
  checkout of 111f3b2, release 2.2 with the bench checks of run r37, with
  SIGNOFF PASS and FULL RUN PASS on run r36's layout and its figures.
* ``r40_release.rst``: the same command on a clean checkout of 40ef2ab,
  release 2.2 with the later documents and run r38's script, with SIGNOFF
  PASS and FULL RUN PASS on run r36's layout and its figures.
