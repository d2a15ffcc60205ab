.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

===================================
Ulexite-XBAR slice: design review
===================================

1 Scope
=======

The plan was reviewed twice against the requirements before and during design
work, by reading only. Each finding below gives the failing case, its
severity, the fix now in the specification or the reason for none, and the
test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``); the project's own simulations and checks are named by their
make target. Section 4 adds the faults that the model check of the die link
found, section 5 the fault found in release 1.0, section 6 the review of
the release 2.0 plan, section 7 that of the release 2.1 plan, and section 8
the two faults at the ports of release 2.1 that release 2.2 mends.

2 First review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read returns 256 data bits and an 8-bit tag, and the 64x256 macro holds only the data, so the tag is lost
     - high
     - 64x8 tag array in registers beside each read return queue, same slots
     - test=workload, test=random: every read from every port to every group with a distinct tag, data and tag checked
   * - R2
     - Counted from the pins, a write reaches the die port after 10 edges with no margin
     - medium
     - counts from the pins, empty-queue bypass on every queue, host register is the read crossbar output
     - test=workload: request_latency_cycles and read_latency_cycles over both slot phases
   * - R3
     - Reads and writes together need one command a burst, so 544 Gb/s holds one direction at a time, and random traffic loses more
     - medium
     - bandwidth stated a direction on conflict-free traffic; mixed and random figures measured
     - test=workload (write_gbps, read_gbps), test=mixed, test=random
   * - R4
     - A quarter-rate meter counts one burst in four, and a one-cycle request is missed
     - medium
     - transfers held to a ck_mgt edge or taken once a ck_mgt period; ck_core pre-counts
     - test=config: one response a packet, 25% share measured
   * - R5
     - A throttled group blocks every port, and a zero share stops the packet that raises it
     - medium
     - share at least one burst a window; the head-of-line effect stated
     - test=config: group at the minimum share, packet on port 0 answered, share raised
   * - R6
     - Four groups of macros need 310 um against a 306 um core
     - high
     - width set by the macro row, at least 320 um
     - make check-place (outline, aspect, utilization, macro legality)
   * - R7
     - ck_core insertion reaches 370 to 400 ps with a gate-matched buffer
     - medium
     - no matching buffer on ck_core; the divided clocks carry the gate in their 420 ps
     - make clock-report: insertion per domain at SS and FF (runs r05, r11, r12, r13)
   * - R8
     - Root-gated divided trees share nothing below the mux, so one direction of each crossing pair fails hold at FF
     - medium
     - divided clocks gated locally from the ck_core tree; window of 0 to 20 ps
     - make crossing-report at SS and FF, hold at FF in sign-off (runs r04, r05, r11, r12, r13); the window is missed and listed in signoff/pending (run r10)
   * - R9
     - About 19 chains are needed against 16
     - medium
     - chain count from the first synthesis count, about 20
     - make check-place (chains), make scan-shift through all 24 chains (runs r05, r11, r12, r13)
   * - R10
     - The die cannot tell the divider's phase, so it samples on the wrong edge
     - high
     - ck_tsv_out{g} forwarded with each group's port
     - make sims (divider phase); forwarded clocks in the SDC
   * - R11
     - A divided domain reset cuts a transfer in flight
     - high
     - synchronized resets, quiesce, domain reset on a phase edge, ABORT for a taken packet
     - test=reset_tsv, test=reset_mgt: asserted in each cycle of a transfer
   * - R12
     - Credit counts fall out of step after a die link reset
     - medium
     - both counts restart at zero; credits granted only while the link is up (S2)
     - test=reset_tsv, test=link
   * - R13
     - Separate rst_n synchronizers release ck_mgt early, with short periods
     - medium
     - one rst_n synchronizer; divided domain resets released on phase edges
     - make sims (divider phase): every divided period measured after release
   * - R14
     - The configuration opcode from ports 1 to 3 is forwarded and never answered
     - medium
     - decoded on every port, answered with ERROR
     - test=config: opcode sent on ports 1 to 3
   * - R15
     - A read queue entry is read before its grant, halving one group's bandwidth
     - medium
     - grant one cycle ahead from the queue heads, 3-entry skid at the host
     - test=group: 136 Gb/s with host response back-pressure

3 Second review
===============

The findings of the second review are listed in the following table. Each
held for the plan, and each fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With reads queued, a write's data finds its own queue empty and leaves beside the first read, ahead of its command
     - high
     - bypass only with the command queue empty, no read in flight and a credit, command and data together
     - test=mixed: reads queued behind withheld command credits, then writes; data checked against its own command at the die
   * - S2
     - Credits granted while the other side is in reset are lost and the link hangs
     - high
     - link-ready level each way; counts cleared while either is low, credits granted only while both are high
     - test=link: die side resets alone, slice side later, traffic resumes
   * - S3
     - Reads already sent are lost by a die link reset and the host waits forever
     - high
     - 256-bit outstanding tag vector a group; LINK_ABORT for each before new commands
     - test=reset_tsv: every lost read answered once with LINK_ABORT
   * - S4
     - During rst_n every gate passes every pulse, so the die sees twice its rated clock
     - high
     - the divider runs through rst_n and realigns only by lengthening a period
     - make sims (divider phase): no divided period below nominal during and after rst_n, counting the periods that start after the third ck_core edge from power-up; the first edges from power-up are the exception of the interface document, section 5.5
   * - S5
     - A request waiting through rst_mgt_n is steered by the reset mapping
     - high
     - mapping tables reset by rst_n only and never written during rst_mgt_n
     - test=reset_mgt: remapped entry kept, the waiting write steered by it
   * - S6
     - Shifted state sends commands and credits between scan exit and the reset taking effect
     - medium
     - unscanned flag holds every handshake output low from scan_mode until an rst_n sequence has ended
     - test=scan, make sims (four-state reset simulation)

4 Die link model
================

The model check of the die link (specification, section 9.1) found the
faults of the following table in variants of the link rules. Each rule is now
in the interface document's section 5.4, and each case is replayed by the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - link_ready low for one ck_tsv cycle: a credit that the die pulsed in that cycle survives the reset, and the slice holds one credit more than the die has space
     - high
     - link_ready low for at least two ck_tsv cycles on every reset of the link
     - test=reset_tsv: rst_tsv_n at its minimum with a credit in the first low cycle, commands counted against grants
   * - M2
     - die_ready low for one cycle: a read sent in that cycle is taken by the die without a credit and also answered with LINK_ABORT
     - high
     - the die holds die_ready low for at least two ck_tsv cycles
     - test=link: die_ready low for two cycles right after a read, exactly one LINK_ABORT and no data
   * - M3
     - the die keeps unperformed commands over a link reset and later answers a read that the slice has already answered or forgotten
     - high
     - the die discards unperformed commands when it sees the link down
     - test=reset_core, test=reset_tsv: reads in the die buffer discarded, read data for a tag not outstanding flagged

5 Release 1.0
=============

A directed simulation of release 1.0's RTL at the ports found the fault of
the following table, which the testbench's runs of that release did not
catch. ECO 1 fixes it on release 1.0's routed database, and release 1.1 is
release 1.0 with ECO 1. Release 2.0 carries the fix in its RTL and the case
in its testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Port 0 takes two configuration writes back to back (0x105 and 0x106, data 0x25, tags 1 and 2) and rst_mgt_n falls while the second waits in the input registers. During the drain the port hands the second packet to the configuration unit, the domain reset cuts it, and it is answered ABORT, where the interface document performs it after the reset; a read of 0x106 returns the reset value
     - high
     - ECO 1: the hand-over of a configuration packet also waits for the end of the drain's host hold, implemented in release 1.1 as a six-cell patch of release 1.0's routed database and folded into rtl/host_port.sv in release 2.0
     - test=reset_mgt of the ECO's bench: rst_mgt_n swept over every offset of the drain at each ck_mgt phase, each packet answered once, CFG_OK exactly when the register reads back written, ABORT only where section 7.1 of the interface document allows it; make bench-f1-case shows it failing on a copy of the RTL without the fix
   * - F2
     - The interface document gave the handshake outputs as low from the second ck_core edge after any reset pin falls, where the release table keeps dg{g}_link_ready high up to ck_tsv edge E + 2 and lets a queued command leave
     - low
     - the document follows the release table, which the RTL implements
     - test=reset_tsv of the ECO's bench: dg{g}_link_ready checked high at every edge up to E + 2 and low after it, with a queued command leaving during the drain

The following weaknesses of these tests are known. Port 0's responses are held
back across rst_mgt_n behind an ERROR beat, with one to three configuration
packets behind it and rsp_ready raised once, at edge 2, 3 or 6 of the pin or
at edge F + 2 of the release table. Behind read data, the ERROR beat waits
behind the two beats of a single read, and rsp_ready is raised for those two
beats at one of edges -19 to 2 of the pin and then once more. Two or more
reads ahead of the ERROR beat are not tested.
The fall edges of rst_n are checked only by edge 6 at the host ports and edge
8 at the die ports. With two packets waiting in port 0's input registers,
release 1.1 takes port 0's first beat at edge F + 3 of the release table, one
edge later than release 1.0, and the bench accepts F + 3 in that case only.
While the host holds port 0's responses back, port 0's req_ready is not
checked at F + 3, because the waiting packets move on only once the answer
ahead reaches the pins. The testbench declares 20 scan chains and connects 20
of the 24 scan_in and scan_out bits. The RTL does not read scan_in, because
the chains are stitched in the layout, so no run depends on the other four
bits, and the shift through all 24 chains is simulated on the routed netlist
by ``make scan-shift``.

6 Release 2.0
=============

6.1 Plan review
---------------

The release 2.0 plan was first drafted with a designed trunk and, for each
die group, two sibling branches of equal depth below it, one for the group's
divider gate and one for its ck_core crossing registers. It was reviewed once,
by a review that received only the requirements and the plan and recomputed
its budgets from release 1.1's run records. The findings of the following
table were shown, and the plan was rewritten for them. Runs r16 to r18 are
the three layout attempts of release 2.0, r19 to r21 its first release
run and rebuilds, r22 its release run, ``make signoff`` with ``--release``
on a clean checkout, which failed only the clock slew bar at TT, r24 the
full run with the lane trees and the bounded lane choice, which failed the
IR check on VDD, corrected in trial r25, and r26 the full run of that
correction on a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``send_valid`` pairs with 298 ck_tsv registers and ``read_valid_q`` with 266 ck_core registers, so the offsets under one gate span its subtree skew plus its partners' skew. Equal sibling subtrees at release 1.1's ck_tsv skews (10.8 to 16.0 ps) span 21.6 to 32.0 ps before routing against the 20 ps window, and run r10's attempt 3, which built this structure, spread 17.9 to 33.2 ps
     - high
     - crossing lanes of 32 bits, each with its own control register copies and its own gate, the gate and the lane's ck_core leaf on one parent net, and a lane budget of 6.6 ps at SS and 6.8 ps at FF (specification, sections 2.2, 6.2 and 6.5)
     - the crossing report per lane at SS and FF at the tree stage, global route and after extraction (runs r16 to r18, r21 to r24, r26)
   * - V2
     - A trunk of doubled width is 0.048 um on M5 and 0.064 um on M6, which the kit's LEF width tables do not allow and its DRC deck flags, so every trunk segment fails DRC
     - medium
     - the clock routing rule keeps the minimum width and doubles the spacing (specification, section 6.4)
     - DRC of the release run r22 (0 violations), and r16 to r22 routed with no router violation
   * - V3
     - Routing only a tree that meets the window at the tree stage leaves nothing to ship when no attempt meets it, and release 1.1's database cannot stand in for the changed RTL
     - medium
     - the best attempt is routed in any case and judged again after extraction, and a missed window stays in signoff/pending with its figure
     - the records of runs r16 to r18: each attempt was judged at global route, and the third was routed and judged after extraction
   * - V4
     - ``u_ingress<g>.link_up`` is read by the configuration unit's status register, so it pairs with a die gate and with the configuration gate. A copy per gate loaded from the same source still pairs with both, at about 9 to 51 ps at SS at the configuration gate or -31 to +11 ps at the die gate
     - medium
     - the configuration unit reads its own ``link_up_q``, loaded one ck_core cycle later, and STATUS[7:4] follows the link one cycle later (specification, section 2.2)
     - the crossing report on the ``link_up_q`` pairs (run r21), and test=link, which sweeps a link change across STATUS reads and checks each answer against the link state at A + 3 (it prints status_link_lag_cycles)
   * - V5
     - A core width derived from the synthesized area keeps release 1.1's 6,043 sites only within an area band of 8.1 um2. One more site column gives 55,715.7 um2 against the die area goal of 55,710 um2
     - medium
     - core and die sizes fixed at release 1.1's figures (specification, section 5.1)
     - the die_area_um2 goal of the release run r22 and make check-place

The review did not check hold at the pass-through tap, the IR drop of the
compact lane clusters, hold in shift mode after the tree change, or setup from
the deeper crossing registers. The records of runs r16 to r22 give each of
these; the IR drop of the release run r22 is 2.73% on VDD and 2.02% on VSS
against 3%. Neither the review nor the plan bounded the clock slew of the
lane gates and leaf buffers, which drive 33 to 128 registers each with no
tree below them: the release run r22 found 850 clock pins over sign-off's
60 ps at TT, up to 79.9 ps at the mapping table gates. Lane sides of more
than 100 registers now have a tree below their driver, and the lane choice
bounds the slew at TT and keeps the lanes' registers in a span around the
rest of ck_core (specification, section 6.2). On that flow no flip-flop
clock pin is over 60 ps at TT and the clock report passes at every domain
and corner (runs r23, r24 and r26). The die control lanes, which still
drive 56 registers per side directly, then leave 45 crossing pairs above the
plan's window at SS and 1 below it at FF (run r24), and 47 and 2 after the
SRAM clock buffer move of the IR correction (run r26). This finding is
listed in signoff/pending. test=link sees a status copy one edge early, but not one edge late:
every ck_mgt edge is also a ck_tsv edge, so M - A is always even and a copy
loaded at A + 3 answers as one loaded at A + 2. This weakness stays listed.

6.2 Findings of the release 2.0 review
--------------------------------------

The rewritten plan was reviewed again with the requirements alone, and the
budgets were recomputed from the kit's Liberty and LEF files. The findings
are listed in the following table with what release 2.0 does about each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The domain resets are ck_core registers that pair with divided registers under every lane gate of their domain, so a single reset register spans all lanes of four regions
     - high
     - every lane gate gets its own copy of its domain reset, loaded from the same source on the same edge: 36 copies of the ck_tsv reset, 5 of the ck_mgt reset and 4 of the map reset. No reset moves by a cycle
     - the crossing report per lane, test=reset_tsv, test=reset_mgt, test=reset_all and the four-state reset simulation
   * - W2
     - With 5% OCV on the gate and buffer below the parent net, a lane whose nominal pairs reach 15.6 ps at SS reaches 20.2 ps, and one more flop 30 um from the gate moves the offset by 8 ps
     - medium
     - the window is judged on late arrivals with the constraints' derates, and each lane's gate and leaf cells are chosen from its own load at SS and at FF after placement (section 6 of the specification)
     - the lane table of each attempt at the tree stage, global route and after extraction
   * - W3
     - With one gate a lane, no gate is left for the forwarded clock ck_tsv_out{g}
     - medium
     - the control lane's gate drives ck_tsv_out{g}, as the single gate did in release 1.1, and the die ports keep their budget against the mean arrival at the port registers
     - the sign-off port budgets and the pair timing of the hand-off views
   * - W4
     - A doubled width is illegal on every layer from M2 to M7, not only on M5 and M6
     - medium
     - the clock rules keep the minimum width on every layer and widen only the spacing
     - DRC of the sign-off run
   * - W5
     - A single pass-through tap at the centroid of the band lies 155 um from every one of its registers
     - medium
     - the designed trunk was built as an attempt and missed the insertion and skew limits, so release 2.0 keeps the tree builder's top, which has no such tap
     - the record of attempt 2 (run r17)
   * - W6
     - Spare flops with tied inputs are unclocked, outside the scan chains and not listed
     - medium
     - spare inputs are tied by a TIELO cell of each cluster, the spare flops are listed as unscanned (section 7 of the specification) and the placed stage's check of unconstrained endpoints leaves them out by name. A spare flop used on a crossing needs the lane's cells chosen again
     - make check-place and the sign-off run
   * - W7
     - A die-group tap at its registers' centroid falls inside the command queue, north of where the trunk must stay
     - low
     - as W5, the release has no designed trunk
     - the record of attempt 2 (run r17)
   * - W8
     - A 30 um spare grid does not reach the north end of the SRAM channels
     - low
     - each SRAM channel gets a cluster of its own, which brings every logic cell within 21.5 um of a cluster
     - the Spare line of the placement log
   * - W9
     - The SRAMs' 50 ps input hold does not scale with corner, while the early clock that meets it shrinks at FF
     - low
     - none in the design: SRAM hold is checked at FF by the sign-off run, and every SRAM figure is marked as an estimate
     - the sign-off run
   * - W10
     - The fixed outline starts above the 46% utilization of the plan
     - low
     - the specification gives the release 2.0 starting utilization, and the placement check keeps its range of 45 to 52%
     - make check-place
   * - W11
     - With ECO 1 in the RTL, an ECO build that still applied its patch would apply it twice
     - low
     - eco/eco1 and its sign-off configuration are removed from main, and the functional ECO targets ask for an ECO name
     - make signoff on a clean checkout

7 Release 2.1
=============

The release 2.1 plan (a hold census, chains restitched on the built tree,
margins derived from measured losses, the die control lanes split and a
higher aim at FF) was reviewed once, by a review that received only the
requirements and the plan and worked its cases from release 2.0's run
records. Its findings are listed in the following table, and each fix is in
the specification. Run r27 is the census of release 2.0's layout, r28 to
r30 are the three layout attempts of release 2.1, r31 its first full run,
which failed the VSS drop at a row end, and r32 its release run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A target of half of release 2.0's 17,822 hold buffers conflicts with keeping hold slack at release 2.0's figures: its 20 ps margins left routed hold at FF at +14.5 ps (func) and +11.5 ps (shift), so the worst endpoints lose at least 5.5 and 8.5 ps to extraction, and any margin cut that removes thousands of buffers lowers those figures and the port hold figures near 20 ps. Release 1.0's first routed layout, with about half the skew, still had 11,828 hold buffers, so the restitch alone is unlikely to reach half
     - high
     - hold is judged at 0 ps or more with the sign-off derates and the SDC's uncertainty, with no residual margin beyond them, and not against release 2.0's figures. The census budgets the removals by class and lever before the first attempt and states the floor (specification, section 6.6)
     - the census of run r27 and the census by class of each attempt (runs r28 to r30) and of the release run r32
   * - H2
     - A scan_clk skew goal of 75 ps reopens the window: in the release 2.0 trials a lane span of 64 ps gave 74.7 ps of scan_clk skew with 42 to 122 pairs outside the window at SS and 7 to 16 at FF, and 60 ps gave 60 at FF. Release 2.0's two FF misses lie in u_die0 read lane 4 and u_die3 read lane 3, which the control lane split does not touch
     - high
     - no skew goal beyond the specification's limit, the span bound stays at 68 ps, and the lane choice aims at 2.5 ps at FF in place of 1 ps, since it reads mean arrivals and the crossing report derated ones (specification, section 6.2)
     - the crossing table per lane at the tree stage, global route and after extraction of each attempt and of the release run
   * - H3
     - The margin derivation measured a different slack from the one the repair acts on: the repairs load SS and FF in one session, which gives a divided clock the slow latency at FF, while the stage reports and sign-off read one corner a session. The loss also varies by layout (8.9 and 11.3 ps in release 1.0's first layout), and a shift margin of 8.5 ps taken from release 2.0 alone leaves endpoints of that kind at about -2.8 ps for the ECO stage, which pads far more per endpoint
     - medium
     - each margin comes from the worst loss at the endpoints near it, measured in the repair's own kind of session against the sign-off's sessions, on release 2.0's layout and again on the first restitched layout, and the ECO stage's insertions count in the total (specification, section 6.6)
     - the loss tables of runs r27 and r29, and the census of the release run r32
   * - H4
     - Holding the TT clock pin slew and the IR drop to release 2.0's figures rejects layouts within their limits: release 2.0's worst TT slew is 51.9 ps, a weaker gate on the control lane half that also drives ck_tsv_out and its 4 fF port load is likely to land between 51.9 and 55 ps, and moving 12 buffers by 6 um moved the VDD drop from 3.13% to 2.17%
     - medium
     - TT slew is held to the lane choice's 55 ps and the IR drop to below 3% a rail (specification, sections 6.2 and 8)
     - the clocks and ir checks of runs r31 (VSS 3.26%, corrected in the ECO stage) and r32

The review did not check the per-endpoint hold slack of release 2.0 at each
repair stage, the size of the two-corner pessimism at the repairs, whether
the earliest scan_clk sinks are the SRAM clock pins, the TT slew of the lane
half that drives ck_tsv_out, or whether the die port edit moves the mutant
draw. Run r27 gives the first two: the losses at the endpoints near each
margin reach 8.3 to 13.4 ps, and the two-corner session reads hold at FF at
most 21.6 ps lower than FF alone (2.8 ps at the 99th percentile). The census
of run r27 also found that most of the shift repair sits on port paths and
SRAM inputs, not on scan hops across leaves as the plan expected, and that
setup repairs on global routes resized thousands of cells on met paths ahead
of the hold repair. The earliest scan_clk sinks of run r29 are the die
control lanes' ck_core registers (``u_egress1.send_cmd[31]``, 248.9 ps at
SS), not the SRAM clock pins. The die port edit moves one mutant of the
sign-off draw onto the new command lane's clock, where it survives; it is
listed in signoff/pending, since the testbench is locked for this release.

8 Release 2.2
=============

Two faults of release 2.1 were shown at the ports with legal input. Both are
in the RTL, so release 2.2 mends them in one change set with a new layout.
They are listed in the following table with the test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - scan_mode changing while ck_core is high cut the root pulse and every ck_tsv_out pulse to 200 ps at scan entry, and added a root edge off the ck_core grid at scan exit, which the divider counted, so ck_tsv_out rose at edges 5, 7 and 9 after the exit. The root mux took the scan_mode pin as its select, and neither the divider phase simulation nor the constraints met the case
     - high
     - a glitch-free root switch: ck_core passes a clock gate enabled by a 2-stage synchronizer that scan_mode clears at once, scan_clk an AND gate on scan_mode, and the divider's scan_mode synchronizer is set at once by scan_mode. The first ck_tsv and ck_mgt edges after scan exit are edges 8 and 10, in either ck_core phase. The func constraints hold scan_mode at a buffer behind the switch and bound the pin's path into the synchronizer like a reset's (specification, sections 2.1, 2.3 and 2.4; interface document, section 7.2)
     - make sims: the divider phase simulation changes scan_mode at random points of both ck_core phases, with ck_core running and stopped low, checks every root and divided clock pulse and period from the fourth ck_core edge after power-up on, and the first edges after each exit; it fails on ``tests/cases/root_plain_mux.patch``, the plain mux. test=scan: six scan sessions change scan_mode at random points of both ck_core phases with ck_core running, and every ck_tsv_out{g} pulse, the first rise at edge 8 after each exit with every second edge after it, and pass_east from edge 5 are checked at the pins; it fails on the plain mux too. The crossings and constrained checks of the sign-off run
   * - P2
     - With rsp_ready low, port 0 handed a configuration packet to the configuration unit as soon as the answer ahead left its one-beat response slot, while that answer still waited in the skid behind another beat. An rst_mgt_n in that time reset a register whose write was then answered CFG_OK, and port 0 went on taking the requests behind the packet
     - high
     - port 0 follows its configuration answer through the read crossbar and the skid, and hands the next packet over at the edge that loads that answer into the response register, so the requests behind it wait in the input registers. With rsp_ready high the edges are those of release 2.1
     - test=reset_mgt: a third sweep holds port 0's responses back across rst_mgt_n behind an ERROR with one to three packets and checks each packet's hand-over edge, answer and read-back against the interface document, sections 6.1 and 7.1. In 18 of its steps the ERROR beat waits behind a read's two beats, port 0 takes only the read beats, and the first packet's answer stays behind the ERROR beat on the pins, with and without rst_mgt_n. The run fails on release 2.1's RTL with 35 errors, and on a copy of the RTL in which the launch of an ERROR beat counts as that of a configuration answer

The following weaknesses are known. A rise of scan_mode within the setup and
hold window of the ck_core gate's latch at a ck_core rising edge can shorten
that edge's pulse or leave it out, as at any clock gate with an asynchronous
enable; no simulation can show this, because the RTL has no delays. The
interface document, section 7.2, gives the window at the pins from static
timing of run r36's layout (run r38). The divider phase simulation loads no
scan data, so the shift state that it leaves is the functional one. A scan
session needs two scan_clk edges, which the interface document states as a
rule rather than the design tolerating fewer. One port that holds rsp_ready
low can stop its die group for every port while the group owes it LINK_ABORT
answers or while its read data heads the group's read queue. A reserved
opcode, or a configuration packet on port 0, at the head of the input
registers is answered while the steering register waits, so a port can take
more than the three further requests of section 7.1 of the interface document.
No bench run places a configuration packet directly behind a throttled
request, whose answer at once the interface document, section 6.3, now states
from the RTL. The RTL hands a configuration packet behind a request answered
ERROR to the configuration unit at the edge after the ERROR answer has left
port 0's answer slot, at the ERROR's launch edge at the latest (interface
document, section 7.1). The bench takes that launch edge as the hand-over
edge, or the edge after the packet was taken where read data waits ahead of
the ERROR. A run of all 12 bench entries with the RTL's hand-over edges
recorded, made once outside the bench, found the RTL handing the first packet
over between those two edges in 18 steps of test=reset_mgt. The bench uses the
edge only to judge whether the packet was handed over by edge 2 of rst_mgt_n,
which was the same for both edges in those steps, and no step holds two or
more reads ahead of the ERROR. test=scan never stops ck_core during a session,
which the divider phase simulation covers. The divider phase simulation
leaves out the periods that start at the first three ck_core edges after
power-up, where the root switch's synchronizer and the divider gate enables
still hold their power-up values, so no make target checks the power-up
exception of the interface document, section 5.5; the exception rests on the
RTL of the divider and of the die port's control lane gate and on RTL
simulation of power-ups from random start states, made once outside the make
targets.

The sign-off draw of mutants for release 2.2 is caught at 29 of 30 over all
modules and 16 of 20 in control logic (run r37). Two control survivors of the
draw in run r36 are caught by stronger bench checks. The LINK_ABORT sweep
counter of u_ingress0 left out of rst_n is caught by test=reset_core, which
replays the same reads after two rst_n and compares the pins edge for edge.
The write crossbar's round-robin pointer cleared outside reset is caught by
the bandwidth runs, which now hold each figure to 99% of the interface
document, section 8.2, and by test=config, which has port 0's packet behind
a group that ports 1 to 3 keep busy answered within two windows. That bound
reads the interface document, section 6.3, as holding under contention,
which the section does not state.

Four control survivors change nothing at the pins under legal input. The
pin traces of all 12 bench runs, recorded cycle by cycle, equal those of the
true RTL for each of them.

* u_egress2's send_valid loaded on every ck_core edge instead of on B edges
  only. At each A edge it loads zero, because no command is ready in the
  cycle before an A edge, and no register reads it in the B half that
  follows.
* u_egress1's hold_valid set to 1 during core_reset. core_reset is released
  on the B edge after a ck_mgt edge, so the first cycle out of reset ends in
  an A edge, where hold_valid takes beat_valid, which the reset held low.
* u_steer1's slot1_leaves without its phase term. beat1_due is set only in
  the cycle after slot 0 left on a B edge, which ends in an A edge, so the
  phase term is high whenever beat1_due is, except while the divider
  realigns, when grants are held low.
* The write crossbar's throttle copy loaded on every ck_core edge instead of
  on the B edge after each ck_mgt edge. The throttle changes only at ck_mgt
  edges, and the crossbar reads the copy only for grants on A edges, where
  both hold the same value.

The survivor over all modules, the
map table gate enable of port 1 stuck at 1, clocks the table on every
ck_core edge, which lands a mapping write up to three edges before its ck_mgt
edge. The interface document, section 9, leaves the entry that a request
taken before the CFG_OK's launch uses free, so no bench can fail on it.
