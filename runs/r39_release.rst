.. ============================================================================
.. r39_release.rst : sign-off run of release 2.2 with the bench checks of r37
.. ============================================================================

==================================================================
r39: sign-off run of release 2.2 with the bench checks of run r37
==================================================================

Run r39 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
111f3b2 with an empty build folder, started at 01:00 on fifteen cores and
48 GB, with 8 sign-off jobs. Commit 111f3b2 is release 2.2 (f5b4b4b) with
the bench checks of run r37 and documents; its RTL, constraints and flow are
those of f5b4b4b. The run ended after 181 minutes in SIGNOFF PASS and FULL
RUN PASS. Its routed DEF and netlist are byte for byte those of run r36, so
its picture is that of run r35 (``runs/r35_final.png``); the GDS differs
from run r36's in its bytes, which a stream written at another time does.
The run ran without ``--release``, because the plan's crossing window stays
in ``signoff/pending``. The continuous integration run of commit 6c84f67
ran beside it for 27 minutes.

1 Verdicts
==========

The own items of the full run ended as follows:

::

  layout to GDS                        PASS (11 min)
  clock report                         PASS (3 min)
  crossing report                      PASS (4 min)
  scan shift                           PASS (0 min)
  reset and divider                    PASS (1 min)
  SLVT share                           PASS (0 min)
  placement check                      PASS (0 min)
  hand-off views                       PASS (2 min)
  pair timing                          PASS (0 min)
  sign-off                             PASS, SIGNOFF PASS (171 min)
  FULL RUN PASS: 10 of 10 items passed

The summary's heading reads "Full run of commit 111f3b2 with local changes,
181 minutes". The only change in the clone was ``runs/signoff.csv``, which
sign-off's ``--record`` writes during the run.

Sign-off's verdict lines, with the notes left out:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  design       14 of 14 items passed, 47 s
  PASS  structure    7 of 7 items passed, 56 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 213 s
  PASS  crossings    4 of 4 items passed, 251 s
  PASS  coverage     3 of 3 items passed, 263 s
  PASS  equiv        6 of 6 items passed, 296 s
  PASS  grid         7 of 7 items passed, 590 s
  PASS  gatesim      24 of 24 items passed, 689 s
  PASS  lvs          7 of 7 items passed, 693 s
  PASS  rtl          6 of 6 items passed, 762 s
  PASS  placement    4 of 4 items passed, 815 s
  PASS  macros       11 of 11 items passed, 923 s
  PASS  power        3 of 3 items passed, 1064 s
  PASS  parasitics   3 of 3 items passed, 1119 s
  PASS  electrical   13 of 13 items passed, 1120 s
  PASS  slack        42 of 42 items passed, 1124 s
  PASS  corners      11 of 11 items passed, 1124 s
  PASS  ir           2 of 2 items passed, 1290 s
  PASS  drc          3 of 3 items passed, 1305 s
  PASS  mutants      2 of 2 items passed, 1363 s
  PASS  routing      6 of 6 items passed, 8351 s
  PASS  exceptions   3 of 3 items passed, 10223 s
  PASS  clocks       16 of 16 items passed, 10224 s
  PASS  constrained  19 of 19 items passed, 10224 s
  PASS  sdc          20 of 20 items passed, 10229 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       29 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS xbar_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Figures
=========

Every figure of run r36 (``runs/r36_release.rst``, section 2) came out the
same: setup in func mode +24.9, +189.8 and +268.2 ps at SS, TT and FF, hold
+11.3, +5.8 and +0.4 ps, shift mode +2249.2 ps of setup at SS and +1.2 ps
of hold at FF, 105.67 mW, a static drop of 2.28% on VDD, and a TT clock
pin slew of 54.3 ps. The crossing report lists the same 7,573 pairs with
the same figures as ``runs/r36_arrival_difference.txt``, line for line
below its heading, so no new table is added. The divider phase simulation
passed on 8 seeds, and its two must-fail cases failed with about 1,350 and
267 problems a seed.

The checks that differ from run r36 are those of the bench commits:

::

  mutants  control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
  goals    6 of 6 items passed; die_area_um2 55707 (at most 55710)
  record   29 figures, one more than run r36: bench_contended_answer_cycles 59

The goals check, which ended in ERROR in the partial runs of run r37 for
want of the figures of other checks, passes in this whole run.

3 Open
======

The plan's crossing window and its clock pin slew of 55 ps at TT stay in
``signoff/pending`` with run r36's figures, which this run repeats.
