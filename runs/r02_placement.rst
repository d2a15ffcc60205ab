.. ============================================================================
.. r02_placement.rst : first placement of the full design
.. ============================================================================

==============================
r02: placement at 46% and SS
==============================

1 Run
=====

The full design was taken through synthesis, floorplan, power grid, scan swap,
global placement, scan stitching and placed timing with ``make place
check-place slvt equivalence early`` at commit 9980324 (MAP_DEPTH 16, 24 scan
chains). Placed timing is at SS with ideal clocks, 5% early and late derates,
10% on the SRAMs, 3% setup uncertainty and the port budgets against the mean
clock arrival.

2 Path that decided the run
===========================

The first placement of the full design, at commit b65df8c (MAP_DEPTH 64), missed
setup by 21.3 ps. The placed timing report named two units.

::

  Placed: u_host3     2 failing ends, worst -21.3 ps from u_steer3.tsv_next to u_host3.head_cmd[36]
  Placed: u_ingress0  5 failing ends, worst -17.6 ps from u_ingress0.scan[6] to u_ingress0.owed[6]

The second path started at the 256-way lookup of the tag swept by the
LINK_ABORT counter and ran through the read crossbar's arbitration into the
SRAM enables and credit counters of the other groups, 24 gate levels across
the block. The lookup was registered (commit e6c1b6b), which halves the sweep
rate and takes the lookup off every cross-column path. The first path is a
fan-out of the steering stage's take signal into the 170 head registers of
its host port. It was left as it is, because it passed in this run and the
clock tree will move it.

3 Results
=========

The figures before and after are given in the following table.

=======================  ================  ================
Figure                   b65df8c (64)      9980324 (16)
=======================  ================  ================
Synthesized cells        71,815            64,389
Registers                17,864            16,322
Core (um)                333.88 x 167.13   326.32 x 163.35
Utilization, floorplan   45.9%             45.9%
Utilization, placed      47.7%             47.6%
Placed cells             82,858            75,267
Setup WNS at SS          -21.3 ps          +13.7 ps
Setup TNS at SS          -74.0 ps          0.0 ps
SLVT share, placed       3.5%              3.6%
Scan chains              24 (567 to 792)   24 (419 to 733)
=======================  ================  ================

The placement check passed 34 of 34 items. The equivalence checker proved the
placed, stitched netlist equal to the RTL with scan_en held at 0 and the scan
outputs left out. The early sign-off run on the placed DEF passed lock,
constraints, exceptions and taps in both modes.

4 Not checked
=============

Hold was not repaired or judged, because the clock trees are not built yet.
Routing, IR drop and DRC were not run. The layout picture is
``r02_place.png``.
