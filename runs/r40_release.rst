.. ============================================================================
.. r40_release.rst : sign-off run of release 2.2 on the documents of 40ef2ab
.. ============================================================================

======================================================================
r40: sign-off run of release 2.2 on commit 40ef2ab, with its documents
======================================================================

Run r40 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
40ef2ab with an empty build folder, on fifteen cores and 48 GB, with 8
sign-off jobs. Commit 40ef2ab is run r39's commit 111f3b2 with the later
documents, run records and the root gate window script of run r38; its RTL,
constraints, flow and tests are those of 111f3b2. The run ended after 195
minutes in SIGNOFF PASS and FULL RUN PASS. Its routed DEF and netlist are
byte for byte those of runs r36 and r39, so its picture is that of run r35
(``runs/r35_final.png``). It ran without ``--release``, because the plan's
crossing window stays in ``signoff/pending``. The continuous integration run
of commit 40ef2ab ran beside it for its first 29 minutes.

1 Verdicts
==========

The own items of the full run ended as follows:

::

  Full run of commit 40ef2ab, 195 minutes
  layout to GDS                        PASS (13 min)
  clock report                         PASS (3 min)
  crossing report                      PASS (4 min)
  scan shift                           PASS (0 min)
  reset and divider                    PASS (1 min)
  SLVT share                           PASS (0 min)
  placement check                      PASS (0 min)
  hand-off views                       PASS (2 min)
  pair timing                          PASS (0 min)
  sign-off                             PASS, SIGNOFF PASS (181 min)
  FULL RUN PASS: 10 of 10 items passed

``runs/signoff.csv``, which sign-off's ``--record`` writes during the run,
came out byte for byte as committed, so the heading names no local change.

Sign-off's verdict lines, with the notes left out:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 53 s
  PASS  design       14 of 14 items passed, 54 s
  PASS  structure    7 of 7 items passed, 58 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 164 s
  PASS  placement    4 of 4 items passed, 248 s
  PASS  coverage     3 of 3 items passed, 254 s
  PASS  crossings    4 of 4 items passed, 270 s
  PASS  equiv        6 of 6 items passed, 312 s
  PASS  gatesim      24 of 24 items passed, 700 s
  PASS  grid         7 of 7 items passed, 704 s
  PASS  lvs          7 of 7 items passed, 732 s
  PASS  rtl          6 of 6 items passed, 844 s
  PASS  macros       11 of 11 items passed, 914 s
  PASS  power        3 of 3 items passed, 948 s
  PASS  ir           2 of 2 items passed, 1145 s
  PASS  parasitics   3 of 3 items passed, 1191 s
  PASS  electrical   13 of 13 items passed, 1192 s
  PASS  slack        42 of 42 items passed, 1198 s
  PASS  corners      11 of 11 items passed, 1198 s
  PASS  drc          3 of 3 items passed, 1448 s
  PASS  mutants      2 of 2 items passed, 1522 s
  PASS  routing      6 of 6 items passed, 9267 s
  PASS  exceptions   3 of 3 items passed, 10867 s
  PASS  clocks       16 of 16 items passed, 10868 s
  PASS  constrained  19 of 19 items passed, 10869 s
  PASS  sdc          20 of 20 items passed, 10872 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       29 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS xbar_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Figures
=========

Sign-off's report of this run was compared key by key with that of run r39.
Apart from run times, the GDS input's digest and the folder names in three
notes, every value is the same, so every figure of run r36
(``runs/r36_release.rst``, section 2) stands: setup in func mode +24.9,
+189.8 and +268.2 ps at SS, TT and FF, hold +11.3, +5.8 and +0.4 ps, shift
mode +2249.2 ps of setup at SS and +1.2 ps of hold at FF, 105.67 mW, a
static drop of 2.28% on VDD, a TT clock pin slew of 54.3 ps, mutants 29 of
30 over all modules and 16 of 20 in control logic, and 6 of 6 goals. The
crossing report lists the same 7,573 pairs with the same figures as
``runs/r36_arrival_difference.txt``, line for line below its heading, so no
new table is added. The divider phase simulation passed on 8 seeds, and its
two must-fail cases failed with about 1,350 and 267 problems a seed.

3 Open
======

The plan's crossing window and its clock pin slew of 55 ps at TT stay in
``signoff/pending`` with run r36's figures, which this run repeats.
