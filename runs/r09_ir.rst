.. ============================================================================
.. r09_ir.rst : the IR drop of r05 against r06 and r07
.. ============================================================================

=================================================
r09: IR drop, lone ir check against the whole run
=================================================

1 Cause
=======

Run r05 (section 3) gives the static drop as 1.86% on VDD and 1.71% on VSS,
from the sign-off command's ir check run alone. Runs r06 and r07 give 2.29%
and 1.73% on the rebuilt layout that repeats r05. The difference is in the
layout, not in the check's inputs. The 1.86% was measured on a layout that
had the V1 end-caps of the DRC fix but not the scan_clk port buffer, which
went into the same commit (3d520b0). That layout was never the r05 layout,
and no longer exists in build/.

The port buffer changes the clock tree and every repair after it. The power
grid is the same in both layouts (the SPECIALNETS sections of both final
DEFs are identical), and so are the total power and the average drop. Only
the cells along the short M1 rail segments beside the macros differ, and
the worst VDD node moved to one of them.

2 Commands
==========

The following commands were run with 4 threads. The first two ran at commit
28bc566, on ``build/layout/6_final.def``, which is the layout of r06 and
r07::

  signoff run signoff/xbar_slice.toml --only ir --out build/signoff/ir_alone -j 4
  signoff run signoff/xbar_slice.toml --only power,ir --out build/signoff/ir_with_power -j 4

To rebuild the layout of the DRC fix, commit 3d520b0 was exported into
``build/signoff/ir_trace/src``, with ``flow/cts.tcl`` taken from d910ab4
(no scan_clk port buffer). The V1 end-caps in ``flow/droute.tcl`` were kept.
Outside that folder nothing was changed. The commands there were::

  git archive 3d520b0 | tar -x -C build/signoff/ir_trace/src
  git show d910ab4:flow/cts.tcl > build/signoff/ir_trace/src/flow/cts.tcl
  make gds final TOOL_THREADS=4
  signoff run signoff/xbar_slice.toml --only ir --out build/signoff/ir_endcap_only -j 4

No whole sign-off run was made.

3 Inputs compared
=================

A lone ``--only ir`` run does not skip the workload. It builds the activity
simulation and runs the power session first, just as the whole run does. In
``ir_alone``, ``ir_with_power`` and ``full2`` (r07) the following files are
the same, apart from their output folder. The same holds between
``full`` (r06) and ``full2``.

==================================  ===============================================
File                                Content, same in lone and whole runs
==================================  ===============================================
activity/activity.tcl               workload activity, test=workload, 647.6 ns
power/power.tcl, ports.sdc          SS Liberty, SS.spef, the same annotation
power/macro0.lib, macro1.lib        the SRAM models
power/instances.tsv                 byte-identical, 104.09 mW in total
ir/VDD.tcl, ir/VSS.tcl              watts per instance, layer ohms, 0.63 V,
                                    15 M7 source boxes per net
==================================  ===============================================

In ``power/mode.sdc`` only the date line and the order of two
``set_timing_derate`` lines on fakeram7_128x64 differ. In the configuration,
``[power]`` has corner SS and macro_mw of 4.0 (64x256) and 1.0 (128x64),
with no sources. That table has not changed since the limits were first
committed.

4 Results
=========

The lone ir check on the r06 layout repeats the whole run, as its report
shows::

  drop/VDD  2.2902 % (at most 3), 14.4 mV at rebuffer12562 (121.257, 149.31)
  drop/VSS  1.7322 % (at most 3), 10.9 mV at _079149_ (216.675, 108)

The layout of the DRC fix alone repeats the r05 figure::

  drop/VDD  1.8565 % (at most 3), 11.7 mV at clkbuf_5_6__f__034160_ (113.454, 88.83)
  drop/VSS  1.7059 % (at most 3), 10.7 mV at _079149_ (216.675, 108)

The following table gives each measurement.

=========================  ===========  ==========  =========  =========  ==========
Layout                     Run          Power (mW)  VDD drop   VSS drop   Wire (um)
=========================  ===========  ==========  =========  =========  ==========
r04 (d910ab4)              r04 whole    104.1       1.85%      \-         \-
end-caps only              r05 note     \-          1.86%      1.71%      \-
end-caps only, rebuilt     ir alone     104.11      1.86%      1.71%      1,024,200
r05 = r06 (3d520b0)        r06 whole    104.09      2.29%      1.73%      1,037,008
r06                        r07 whole    104.09      2.29%      1.73%      1,037,008
r06                        ir alone     104.09      2.29%      1.73%      1,037,008
r06                        power,ir     104.09      2.29%      1.73%      1,037,008
=========================  ===========  ==========  =========  =========  ==========

The average VDD drop is 0.755 mV in r06 and 0.757 mV on the end-cap layout.
The r06 worst node is the left end of a row segment at x = 121.1 um, where
a macro halo cuts the M1 rail at y = 149.31 um. Between x = 121 and 131 um
the cells on that rail draw 31.7 uW in r06, against 10.4 uW on the end-cap
layout. There the same node reads 6.8 mV instead of 14.4 mV.

5 Open points
=============

The layout on which r05's figure was first taken was not kept, so the match
rests on a rebuild of it. The match is exact, which the flow's repeatability
(r06, section 1) makes likely. Where the rebuild puts its worst node was not
compared with r04's, because r04's report lines for the node are not kept.
Commit 3d520b0 states that the IR drop was unchanged, and run r05 reports
1.86% as measured on the r05 grid. Both figures come from the end-cap-only
layout.

The sign-off command adds macro_mw to the Liberty power of each SRAM
(2.98 mW, which gives 6.98 and 3.98 mW). The macros then count 71.8 mW,
where the specification's count of 4 and 1 mW gives 36 mW. This makes the
drop pessimistic. It does not affect the comparison, because both runs use
the same figure.

The repository has no IR analysis of its own. ``flow/power.tcl`` builds the
grid, and no flow or script calls ``analyze_power_grid``. Section 8 of the
specification and the README give only the sign-off figures, so no change
to a flow script is needed.
