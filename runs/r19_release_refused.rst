.. ============================================================================
.. r19_release_refused.rst : first release 2.0 run, refused and rebuilt
.. ============================================================================

=====================================================
r19: first release 2.0 run, refused by the sign-off
=====================================================

1 Run
=====

Run r19 ran ``make signoff SIGNOFF_ARGS="--release --record"`` on a clean
checkout of commit bc64660 with an empty build folder. It rebuilt attempt 3
(run r18) to GDS in 9 minutes with the same figures, then ended after 16
minutes with the following summary.

::

  layout to GDS                        PASS (9 min)
  clock report                         PASS (2 min)
  crossing report                      FAIL, exit 2 (3 min)
  scan shift                           PASS (0 min)
  reset and divider                    PASS (0 min)
  SLVT share                           PASS (0 min)
  placement check                      PASS (0 min)
  hand-off views                       PASS (1 min)
  pair timing                          PASS (0 min)
  sign-off                             FAIL, SIGNOFF ERROR, exit 2 (7 min)
  FULL RUN FAIL: 2 of 10 items failed

2 Causes
========

The sign-off command refuses ``--release`` together with ``--record``:

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The crossing report stopped with ``too many values to unpack (expected 5)``.
The timing session reader returns the spare flops as a sixth value since
the clock report was taught to count them apart, and the crossing report's
own change was left out of that commit. Attempt 3 had run the working copy.
Commit 3c1bf5e fixes it.

A partial run on the r19 layout then wrote the record (``--only
lock,design,bench,size,placement,power,slack,record --record``). Lock, size,
design, placement, bench and slack passed (slack 42 of 42, setup +25.9 ps at
SS and hold +16.2 ps at FF), but power could not read the routed netlist:

::

  ERROR: Cannot add cell `\spare_0_0_tie' because a signal with the same name was already created

Each spare cluster's tie net had its tie cell's name, which a Verilog
netlist cannot hold. The equivalence check of CI had read the same netlist
without complaint. Commit b0f15a9 names the net ``spare_<column>_<row>_low``.
No figure of this partial run was kept, and the release is rebuilt from the
fixed commit: the record is written by a run of its own on that layout, and
the release run (r20) then compares with it.

3 Figures kept
==============

The layout, views and own reports of r19 passed and are those of release
2.0 apart from the tie net names: the clock report (ck_core 315.7 ps of
insertion and 52.1 ps of skew at SS), the scan shift (24 chains, 2,249
shifts, 37,542 bits), the reset and divider simulations, the SLVT share
(1.8%), the placement check (34 of 34), the views, whose abstract equals
release 1.1's byte for byte, and pair timing (PAIR TIMING PASS, worst flat
setup 294.4 ps at SS and hold 111.2 ps at FF). The integration notes cite
them as run r19.
