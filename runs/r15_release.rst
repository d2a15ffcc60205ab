.. ============================================================================
.. r15_release.rst : release 1.1 run, make signoff on a clean checkout
.. ============================================================================

======================================================
r15: release 1.1 run, make signoff on a clean checkout
======================================================

1 Run
=====

A clean clone of commit 4a56831, with an empty build folder, ran ``make
signoff ECO_SIGNOFF_ARGS=--record`` on fifteen cores and 48 GB. It rebuilt
release 1.0 to GDS from the frozen scripts, applied ECO 1 to GDS, ran the
whole sign-off command on both configurations side by side (five threads
each, the ECO run started 20 minutes after the release run), and ran the
project's own reports on the ECO database. It took 179 minutes. The summary
reads as follows; the local change it notes is ``runs/signoff.csv``, which
``--record`` wrote during the run.

::

  Full run of commit 4a56831 with local changes, 179 minutes
    release 1.0: layout to GDS           PASS (4 min)
    ECO 1: layout to GDS                 PASS (2 min)
    ECO 1: clock report                  PASS (2 min)
    ECO 1: crossing report               PASS (2 min)
    ECO 1: scan shift                    PASS (0 min)
    ECO 1: reset and divider             PASS (0 min)
    ECO 1: SLVT share                    PASS (0 min)
    ECO 1: placement check               PASS (0 min)
    release 1.0: sign-off                PASS, SIGNOFF PASS (143 min)
    ECO 1: sign-off                      PASS, SIGNOFF PASS (152 min)
  FULL RUN PASS: 10 of 10 items passed

The rebuilt release 1.0 DEF is byte for byte the one of run r14, and the ECO
1 DEF is byte for byte r14's too.

2 Sign-off verdicts
===================

The release configuration ended as follows. Its record check compared the
figures that run r11 recorded and matched all 28, so release 1.0 rebuilds
on this machine to the figures that signed it off.

::

  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS xbar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO configuration ended as follows. Its 29 passed checks are lock, size,
structure, design, bench, crossings, equiv, placement, frozen, coverage, lvs,
grid, rtl, gatesim, macros, power, parasitics, electrical, slack, corners,
ir, drc, mutants, routing, exceptions, clocks, constrained, sdc and goals.
equiv and rtl proved the ECO's routed netlist against the resynthesized
patched RTL and against the patched RTL itself. The record check wrote the
configuration's 26 figures (``--record``) and compared none, so record is
not applicable in this run; the comparison is section 5.

::

  PASS  frozen       7 of 7 items passed, 451 s
          note: placement: frozen.except allows 3 changes
  PASS  sdc          20 of 20 items passed, 9108 s
  PASS  goals        13 of 13 items passed, 0 s
  N/A   record       26 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS xbar_slice-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3 Before and after ECO 1
========================

Sign-off's figures of the two configurations are given in the following
table. Setup and hold slack are in ps, with the sign-off derates and
uncertainty.

==============================  ============================  ============================
Figure                          Release 1.0                   Release 1.1
==============================  ============================  ============================
Cells added, removed, moved     \-                            6, 3, 0
Nets rerouted                   \-                            19
Placed cells                    97,235                        97,238
Setup, func, SS / TT / FF       +39.0 / +195.3 / +254.8       +38.8 / +195.4 / +254.8
Hold, func, SS / TT / FF        +24.8 / +16.2 / +9.4          +24.5 / +16.4 / +9.4
Setup, shift, SS / TT / FF      +2323.0 / +2504.0 / +2601.8   +2323.2 / +2503.4 / +2601.5
Hold, shift, SS / TT / FF       +29.3 / +19.7 / +10.2         +29.6 / +19.1 / +9.9
Power, workload at SS           104.31 mW                     104.31 mW
Static IR drop, VDD / VSS       2.64% / 1.50%                 2.64% / 1.50%
Wire length                     1,064,205 um                  1,064,362 um
bench_abort_offsets             4                             1
bench_reset_mgt_ready_cycles    14                            15
==============================  ============================  ============================

The slacks move by 0.6 ps at most. The bench figures differ because the
ECO's bench adds the waiting-packet sweep to test=reset_mgt: abort offsets
count the reset offsets at which a packet was aborted, and the longest
req_ready recovery after rst_mgt_n grows by one cycle where two packets wait
in port 0's input registers (interface document, section 7.1).

4 Own reports on the ECO database
=================================

The clock report gives the same insertion delays and skews as release 1.0
(runs r12 and r13): at SS, ck_core 302.6 ps insertion and 35.9 ps skew,
ck_tsv 322.5 and 18.7 ps, ck_mgt 299.2 and 9.5 ps. The crossing report gives
the following summary of the 7,540 pairs.

::

  SS     all                  7540      3.0     37.7        0           3733  PASS
  FF     all                  7540     -3.2     24.6        0            365  PASS

The lowest difference at SS reads 3.0 ps, 0.1 ps under release 1.0's, and
the pairs outside the plan's window are the same count, so the
crossing_window row of ``signoff/pending`` stands unchanged. The scan shift
flushed 37,253 bits through 24 chains, the divider phase and four-state
reset simulations passed on the patched RTL, the SLVT share is 1.9% (1,843
of 97,238 cells), and the placement check passed 34 of 34 items.

5 Record of the ECO configuration
=================================

The figures written by this run were committed (9a43389). A sign-off run of
the ECO configuration on the same layout, in the working tree, with the
checks lock, design, bench, size, placement, power, slack and record, then
compared the figures that those checks give with the record, and every one
matched.

::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PARTIAL xbar_slice-eco1 (not signed off): 8 passed; not run: coverage, mutants, ...

6 Not checked here
==================

The record comparison of section 5 covers 22 of the 26 recorded figures. The
four figures of the constraint audit (timed_endpoints, exceptions,
excepted_endpoints and max_delays_ns), which only a whole run gives, were
not compared, and no second whole run of the ECO configuration was made.
