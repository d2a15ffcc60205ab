.. ============================================================================
.. r06_signoff.rst : rebuilt layout and the whole sign-off run on it
.. ============================================================================

==========================================
r06: rebuilt layout, whole sign-off run
==========================================

1 Run
=====

The layout was rebuilt from an empty build folder with ``make gds final`` at
commit 40364d3, whose layout inputs are those of r05 (commit 3d520b0). Every
stage from synthesis to GDS ran in about three minutes with eight threads.
The rebuilt layout gives r05's figures to the last digit: 64,377 synthesized
cells, 95,886 placed cells, 12,982.9 um2 of cells, 1,037,008 um of wire
and the same slack in each mode and corner, so the flow repeats exactly from
committed files.

The whole sign-off command then ran on it once, with ``signoff run
signoff/xbar_slice.toml -j 8 --record``, in 134 minutes. The project's clock,
crossing and scan shift reports, the hand-off views (``make views``, 74 s)
and CI in a clean clone with an empty HOME (``.ci/run``, 7 minutes, passed)
ran on the same commit.

2 Sign-off
==========

The run passed 24 checks and stopped four, as the following lines of its
report show.

::

  PASS  lock, size, design, structure, bench, placement, coverage, equiv,
        crossings, gatesim, grid, rtl, mutants, lvs, macros, parasitics,
        electrical, slack, corners, power, ir, drc, routing, goals
  ERROR sdc          0 of 1 items passed, 7960 s
        error run: openroad had not finished after 120 minutes
  ERROR exceptions   (the same run)
  ERROR constrained  (the same run)
  ERROR clocks       (the same run)
  N/A   frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL xbar_slice (not signed off)

The four errors come from one session: the constraint audit of mode func at
SS, which the four checks share, had covered 3,788 of the 4,117 ports when
the time-out of 120 minutes (patience 2) stopped it. The same audit in mode
shift finished in about 106 minutes. The audit runs one session for each mode
on one thread, and its time grows with the number of ports, so the
configuration now gives the sign-off command a patience of 3 (180 minutes).
The record check wrote its 22 figures to ``runs/signoff.csv`` and compared
none, as ``--record`` does. The whole run on the same layout with the new
patience is r07.

The slack of each mode and corner is given in the following table, in ps.

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Hold SS    Setup TT   Hold TT    Setup FF   Hold FF
======  =========  =========  =========  =========  =========  =========
func    +53.6      +35.9      +193.0     +22.6      +253.2     +11.5
shift   +2371.5    +39.8      +2534.1    +25.4      +2616.9    +14.1
======  =========  =========  =========  =========  =========  =========

Its other figures are given in the following table.

=================================  =========================================
Figure                             Value
=================================  =========================================
Power (workload, SS)               104.1 mW, 71.8 mW of it macros, 1.95 mW
                                   leakage
Static IR drop                     VDD 2.29% (14.4 mV), VSS 1.73% (10.9 mV)
Die                                330.642 x 168.480 um, 55,706.6 um2
Core                               326.322 x 164.160 um, 53,569.0 um2
Cells, utilization                 95,886 placed, 50.5%
Wire, vias                         1,037,008 um, 985,131
Router violations, DRC markers     0, 0 beyond those of stock blocks
Coverage                           100% of lines, 99.3% of branches
Mutants                            29 of 30, 15 of 20 in control logic
=================================  =========================================

The IR drop on VDD reads 2.29% here, where r05 gave 1.86% from the ir check
run alone during the DRC fix. The layout is the same; the cause of the
difference was not traced.

3 Own reports
=============

The project's reports on ``build/layout/6_final.def``, extracted by the
report itself, are given in the following table. The clock, crossing and
scan shift reports gave r05's figures.

=====================================  ===================================  =======
Report                                 Result                               Limit
=====================================  ===================================  =======
ck_core insertion, skew (SS)           312.6 ps, 55.5 ps                    350, 80
ck_tsv insertion, skew (SS)            309.2 ps, 23.7 ps                    420, 80
ck_mgt insertion, skew (SS)            293.8 ps, 7.0 ps                     420, 80
ck_core insertion, skew (FF)           204.7 ps, 43.0 ps                    350, 80
ck_tsv insertion, skew (FF)            202.0 ps, 17.1 ps                    420, 80
ck_mgt insertion, skew (FF)            188.5 ps, 7.2 ps                     420, 80
Crossing pairs, difference at SS       7,540 pairs, -7.4 to +30.7 ps        60
Crossing pairs, difference at FF       7,540 pairs, -5.6 to +25.3 ps        60
Pairs outside 0 to 20 ps, SS and FF    2,249 and 275                        plan
Scan shift, 6_final netlist            24 chains, 37,253 bits, no error     \-
SLVT share, placed and routed          3.8% and 2.5% of cells               28%
=====================================  ===================================  =======

At SS most pairs outside the window are ck_core to ck_tsv (1,708, from +1.2
to +30.7 ps). Their spread, 29.5 ps, is wider than the window itself, so no
single delay of the divided clock brings them all inside it; the registers
on each side of the crossing would need less skew among themselves.

The hand-off views were written from this layout, one session for each mode
and corner. Those sessions time the block from the view SDC, which has no
set_driving_cell, so every input port switches with an ideal edge: their own
hold reads +3.9, -2.8 and -7.5 ps in func at SS, TT and FF (worst at FF on
scan_in[12] into u_host3.skid_cmd[14]), where the sign-off command, with the
specification's port drivers, reads +15.7 ps on the same path. The models
carry these arcs, and the top times them with its own drivers.

4 Not met or not checked
========================

The whole sign-off command did not pass in this run (section 2). The plan's
crossing window stands in signoff/pending. About 20 global routing edges end
one track over their adjusted capacity at the SRAM channel mouths, with free
tracks beside them; detailed routing left no violation. One set of RC rules
serves the slow and the fast corner, as the corners check notes, so the
corners differ in cells only.
