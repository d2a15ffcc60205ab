.. ============================================================================
.. r07_signoff.rst : whole sign-off run with the longer time-out
.. ============================================================================

==============================================
r07: whole sign-off run, longer time-out
==============================================

1 Run
=====

The whole sign-off command ran again on the layout of r06 (built from commit
40364d3), at commit ed9ccc8, which gives it a patience of 3 and holds r06's
recorded figures in ``runs/signoff.csv``. The command was ``signoff run
signoff/xbar_slice.toml -j 8``, without ``--record``, and took 143 minutes,
most of it in the constraint audit of mode func at SS (about 130 minutes on
one thread). No layout or RTL file changed between r06 and r07.

2 Result
========

Every check passed but one, as the following lines of the report show.

::

  PASS  lock, size, structure, bench, design, crossings, coverage, equiv,
        grid, gatesim, rtl, lvs, mutants, macros, placement, parasitics,
        electrical, slack, corners, power, ir, drc, routing, goals
  PASS  exceptions   3 of 3 items passed, 8585 s
  PASS  clocks       16 of 16 items passed, 8586 s
  PASS  constrained  19 of 19 items passed, 8587 s
  PASS  sdc          20 of 20 items passed, 8589 s
  N/A   frozen, antenna, rebuilt, levels, faults
  FAIL  record       23 of 24 items passed, 0 s
        fail listed: 4 figures are not in runs/signoff.csv (--record writes
        them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
  SIGNOFF FAIL xbar_slice (not signed off): 28 passed; failed: record

The 24 figures that r06 recorded were measured again and matched within 2%.
The four that failed come from the constraint audit, which r06 never
finished, so its ``--record`` could not write them. They were added to
``runs/signoff.csv`` from this run's report (73,968 timed endpoints, 10
exceptions on 24 endpoints, largest max delay 4.9412 ns). No whole run has
been made since then, so the design is still not signed off. The next whole
run compares all 28 figures.

The figures of this run equal r06's: setup slack in func +53.6, +193.0 and
+253.2 ps at SS, TT and FF, hold +35.9, +22.6 and +11.5 ps; in shift setup
+2371.5, +2534.1 and +2616.9 ps, hold +39.8, +25.4 and +14.1 ps; power
104.1 mW, IR drop 2.29% (VDD) and 1.73% (VSS). The clocks check read a port
skew of 25.7 ps for ck_core at SS against its bar of 47.1 ps. The constrained
check notes that rst_n, rst_tsv_n and rst_mgt_n are timed by set_max_delay
alone, with no port budget.
