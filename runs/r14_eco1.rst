.. ============================================================================
.. r14_eco1.rst : ECO 1 on the release 1.0 routed database
.. ============================================================================

=============================================
r14: ECO 1 on the release 1.0 routed database
=============================================

1 Run
=====

The machine was new, with an empty build folder. ``make gds final`` rebuilt
release 1.0 from the frozen scripts at commit 18fecb4 in about 3 minutes on
fifteen cores. Its stage figures match the earlier runs where they were
recorded: the ECO stage measured +253.6 ps of setup slack in func and +2594.5
ps in shift at FF, as in run r11. ECO 1 was then developed on that database,
commits 1418a6c to 120edd5, with ``make eco-layout``, ``make eco-bench``,
``make eco-bench-case``, ``make eco-equivalence``, ``make
eco-equivalence-case``, ``make views`` and the sign-off checks lock and frozen
of ``signoff/xbar_slice_eco1.toml``. The whole sign-off runs of both
configurations are run r15.

Release 1.0 has no spare cells, so ECO 1 is an all-layer ECO: new cells are
placed in the free sites beside their loads, and their nets are routed on
every layer.

2 Fault and fix
===============

In release 1.0, port 0 hands a configuration packet from its input registers
to the configuration unit while the management reset drains (section 5 of
the design review, case F1). ECO 1 (``eco/eco1/rtl.patch``) adds the drain's
host hold to the hand-over term, so that a waiting packet stays in the input
registers until the reset has ended.

The testbench patch (``eco/eco1/tb.patch``) extends test=reset_mgt with the
case, swept over 43 offsets at each of the four ck_mgt phases. On release
1.0's RTL the run fails (``make eco-bench-case``) with 27 errors, among them
these lines::

  ERROR 4366: port 0 record 579 (phase 60, port 0, cmd f018000105): ABORT at edge 10 of rst_mgt_n for a packet waiting in the input registers, taken at edge 2 of rst_mgt_n
  ERROR 6118: port 0 record 700 (phase 90, port 0, cmd f028000106): ABORT at edge 13 of rst_mgt_n for a packet waiting in the input registers, the packet ahead of it was answered at edge 9 of rst_mgt_n
  ERROR 6474: port 0 record 724 (phase 96, port 0, cmd f028000106): ABORT at edge 12 of rst_mgt_n for a packet waiting in the input registers, the packet ahead of it was answered at edge 8 of rst_mgt_n
  test=reset_mgt         FAIL   0.32 s  abort_offsets 9 reset_mgt_ready_cycles 14
  11 passed, 1 failed

On the patched copy all 12 runs pass, and the sign-off command's design,
bench and coverage checks pass on it (``make eco-bench``). The bench's
abort_offsets figure falls from 4 to 1, because the second packet is no
longer aborted at any offset.

3 Patch
=======

The patched copy synthesizes to 64,045 cells, against 64,389 for release
1.0's RTL, because synthesis restructures the whole netlist. The patch finder
(``scripts/eco_patch.py``) simulated both netlists on 16,384 random patterns,
with registers, macro outputs and ports free and equal by name, and found 202
of 20,900 endpoints changed, all in port 0: the D inputs of the head, skid
and configuration request registers. Copying the changed endpoints' cones
from the new netlist would have added 380 cells and removed 411. It found two
routed nets whose loads, driven by a function of the new netlist instead, fix
3 and 199 of the changed endpoints, so the patch is six gates ahead of those
nets, as follows.

===========================  ======
Figure                       Value
===========================  ======
Endpoints changed            202
Substitution points          2
Cells added                  6
Cells removed                3
Pins rewired                 10
Nets rerouted                19
Endpoints left different     0
===========================  ======

The ECO stage sourced the edit list on release 1.0's final database, placed
the six cells with every other cell locked, rerouted the touched nets
incrementally (0 router violations), filled, and found nothing to repair in
either mode. The sign-off command's frozen check then passed 7 of 7 items on
ports, pins, pin order, outline, clock tree and placement, with only the three
removed gates excepted, and measured 19 nets rerouted.

4 Before and after
==================

The ECO stage measures each mode and corner in a session of its own, with
the flow's margins. Its figures before and after the patch are given in the
following table, in ps. Sign-off's figures are in run r15.

=====  ======  =============  ============  =============  ============
Mode   Corner  Setup before   Setup after   Hold before    Hold after
=====  ======  =============  ============  =============  ============
func   SS      +32.9          +32.9         +23.6          +23.6
func   FF      +253.6         +250.6        +7.7           +7.7
shift  SS      +2309.1        +2309.2       +27.8          +27.9
shift  FF      +2594.5        +2594.6       +9.6           +9.6
=====  ======  =============  ============  =============  ============

5 Equivalence
=============

``make eco-equivalence`` proved the ECO's routed netlist equal to the patched
RTL (exit 0, in 3 minutes). ``make eco-equivalence-case`` ran release 1.0's
routed netlist against the same RTL and was found not equivalent (exit 1,
after 13 minutes), so the proof is seen to fail on a bad input.

6 Views
=======

``make views`` wrote every view from the ECO database in about a minute. The
model sessions read as follows. Against r13, func setup at FF reads 3.0 ps
less, and the other figures differ by 0.4 ps at most.

::

  Model: func at SS, setup WNS 47.9 ps, hold WNS 7.8 ps
  Model: func at TT, setup WNS 189.2 ps, hold WNS -0.4 ps
  Model: func at FF, setup WNS 250.6 ps, hold WNS -6.8 ps
  Model: shift at SS, setup WNS 2319.5 ps, hold WNS 12.0 ps
  Model: shift at TT, setup WNS 2501.2 ps, hold WNS 2.8 ps
  Model: shift at FF, setup WNS 2598.9 ps, hold WNS -4.6 ps

7 Memory of a sign-off run
==========================

A whole sign-off run of release 1.0 with seven threads was started on this
machine to measure it, and stopped by hand after 56 minutes to make room for
run r15. By then 22 checks had passed (lock, size, structure, bench, design,
coverage, crossings, equiv, gatesim, rtl, lvs, mutants, grid, placement,
macros, parasitics, electrical, slack, corners, power, ir and drc), and the
constraint audit of func at SS had checked 2,939 of the ports in its first
pass. The run held about 19 GB through the audits, 12.8 GB of it in the
command's own process and 2.8 GB in each audit session, and peaked at about
30 GB with other sessions beside it. Two runs started together could
therefore exceed the 48 GB of the machine, so ``make signoff`` starts the ECO
run 20 minutes after the release run, each with five threads.

8 Not checked here
==================

The whole sign-off runs, the own reports on the ECO database and the record
are run r15. The ABORT rule of the new case is applied only while the host
keeps rsp_ready high.
