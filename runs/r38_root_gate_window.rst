.. ============================================================================
.. r38_root_gate_window.rst : window of the root switch's ck_core gate
.. ============================================================================

==================================================
r38: window of the root switch's ck_core gate
==================================================

The root switch's ck_core clock gate takes its enable from a synchronizer
that scan_mode clears asynchronously (specification, section 2.1). A rise of
scan_mode whose cleared enable reaches the gate within the setup and hold
time of the gate's latch at a ck_core rising edge can shorten the pulse of
that edge or leave it out. Run r38 gives that window at the pins, for the
interface document, section 7.2. No RTL, constraint or layout changed.

1 Command
=========

``make root-gate-window``, from the commit that adds this record and its
scripts (``scripts/root_gate_window.tcl`` and
``scripts/root_gate_window.sdc``), with ``REPORT_DEF`` set to run r36's
routed DEF (``build/layout/6_final.def`` of its clean checkout of f5b4b4b)
and ``REPORT_SPEF_DIR`` to that run's sign-off parasitics
(``build/signoff/full/parasitics``). It runs one OpenROAD session a corner
and took 5 minutes.

The script times the scan_mode pin on ck_core alone, launched at a ck_core
rising edge at the pins, with the func constraints' derates of 0.95 and
1.05 and no uncertainty. The enable falls through the synchronizer's
asynchronous clear, which is timed, and the synchronizer's clocked arc is
left out. The gate's setup and hold times are read back from the slacks of
its enable at the cell library's values for the layout's slews.

2 Result
========

The output of the three sessions follows, as printed by the make target,
with its tabs shown as spaces.
Times are in ps. The window is the range of scan_mode rise times, before a
ck_core rising edge at the pins, at which the cleared enable can meet the
gate's setup or hold time at that edge.

::

   SS  setup 51.5  hold -28.7  scan_mode to enable 103.0 to 142.2  ck_core to gate 10.9 to 12.6  window 182.7 to 119.1 ps before the edge
   TT  setup 34.8  hold -19.7  scan_mode to enable 70.6 to 96.5    ck_core to gate 8.8 to 10.1   window 122.6 to 80.2 ps before the edge
   FF  setup 24.0  hold -13.5  scan_mode to enable 52.6 to 70.4    ck_core to gate 7.7 to 8.9    window 86.7 to 57.3 ps before the edge

The hold times are negative, so the whole window lies before the edge at
the gate, and the delay from the scan_mode pin moves it further ahead at the
pins. A rise of scan_mode after the window and before the edge lets that
edge's pulse pass whole as the last one.

3 Not done
==========

No simulation shows the window, because the RTL and the bench carry no
delays. The window holds for run r36's layout. A new layout needs the
target run again.
