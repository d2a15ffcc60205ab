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
make target.

2 First review
==============

The findings of the first review are listed in the following table.

====  ===========================================  ========  ==========================================  ============================================
ID    Failing case                                 Severity  Fix                                         Covered by
====  ===========================================  ========  ==========================================  ============================================
R1    A read returns 256 data bits and an 8-bit    high      64x8 tag array in registers beside each     test=workload, test=random: every read
      tag, and the 64x256 macro holds only the              read return queue, same slots               from every port to every group with a
      data, so the tag is lost                                                                          distinct tag, data and tag checked
R2    Counted from the pins, a write reaches the   medium    counts from the pins, empty-queue bypass    test=workload: request_latency_cycles and
      die port after 10 edges with no margin                 on every queue, host register is the read  read_latency_cycles over both slot phases
                                                             crossbar output
R3    Reads and writes together need one command   medium    bandwidth stated a direction on            test=workload (write_gbps, read_gbps),
      a burst, so 544 Gb/s holds one direction at            conflict-free traffic; mixed and random    test=mixed, test=random
      a time, and random traffic loses more                  figures measured
R4    A quarter-rate meter counts one burst in     medium    transfers held to a ck_mgt edge or taken   test=config: one response a packet, 25%
      four, and a one-cycle request is missed                once a ck_mgt period; ck_core pre-counts    share measured
R5    A throttled group blocks every port, and a   medium    share at least one burst a window; the      test=config: group at the minimum share,
      zero share stops the packet that raises it             head-of-line effect stated                  packet on port 0 answered, share raised
R6    Four groups of macros need 310 um against    high      width set by the macro row, at least 320    make check-place (outline, aspect,
      a 306 um core                                          um                                          utilization, macro legality)
R7    ck_core insertion reaches 370 to 400 ps      medium    no matching buffer on ck_core; the divided  clock report per domain at SS and FF
      with a gate-matched buffer                             clocks carry the gate in their 420 ps       (first full pass)
R8    Root-gated divided trees share nothing       medium    divided clocks gated locally from the       arrival-difference report at SS and FF,
      below the mux, so one direction of each                ck_core tree; window of 0 to 20 ps          hold at FF in sign-off (first full pass)
      crossing pair fails hold at FF
R9    About 19 chains are needed against 16        medium    chain count from the first synthesis        make check-place (chains), scan shift
                                                             count, about 20                             simulation (first full pass)
R10   The die cannot tell the divider's phase,     high      ck_tsv_out{g} forwarded with each group's   make divider-sim; forwarded clocks in the
      so it samples on the wrong edge                        port                                        SDC
R11   A divided domain reset cuts a transfer in    high      synchronized resets, quiesce, domain reset  test=reset_tsv, test=reset_mgt: asserted
      flight                                                 on a phase edge, ABORT for a taken packet   in each cycle of a transfer
R12   Credit counts fall out of step after a die   medium    both counts restart at zero; credits        test=reset_tsv, test=reset_die
      link reset                                             granted only while the link is up (S2)
R13   Separate rst_n synchronizers release         medium    one rst_n synchronizer; divided domain      make divider-sim: every divided period
      ck_mgt early, with short periods                       resets released on phase edges              measured after release
R14   The configuration opcode from ports 1 to 3   medium    decoded on every port, answered with ERROR  test=config: opcode sent on ports 1 to 3
      is forwarded and never answered
R15   A read queue entry is read before its        medium    grant one cycle ahead from the queue        test=group: 136 Gb/s with host response
      grant, halving one group's bandwidth                   heads, 3-entry skid at the host             back-pressure
====  ===========================================  ========  ==========================================  ============================================

3 Second review
===============

The findings of the second review are listed in the following table. Each
held for the plan, and each fix is in the specification.

====  ===========================================  ========  ==========================================  ============================================
ID    Failing case                                 Severity  Fix                                         Covered by
====  ===========================================  ========  ==========================================  ============================================
S1    With reads queued, a write's data finds its  high      bypass only with the command queue empty,   test=mixed: reads queued behind withheld
      own queue empty and leaves beside the first            no read in flight and a credit, command     command credits, then writes; data checked
      read, ahead of its command                             and data together                           against its own command at the die
S2    Credits granted while the other side is in   high      link-ready level each way; counts cleared   test=reset_die: die side resets alone,
      reset are lost and the link hangs                      while either is low, credits granted only   slice side later, traffic resumes
                                                             while both are high
S3    Reads already sent are lost by a die link    high      256-bit outstanding tag vector a group;     test=reset_tsv: every lost read answered
      reset and the host waits forever                       LINK_ABORT for each before new commands     once with LINK_ABORT
S4    During rst_n every gate passes every pulse,  high      the divider runs through rst_n and          make divider-sim: no divided period below
      so the die sees twice its rated clock                  realigns only by lengthening a period       nominal during and after rst_n
S5    A request waiting through rst_mgt_n is       high      mapping tables reset by rst_n only and      test=reset_mgt: remapped entry kept, the
      steered by the reset mapping                           never written during rst_mgt_n              waiting write steered by it
S6    Shifted state sends commands and credits     medium    unscanned flag holds every handshake        test=scan_exit, make reset-sim
      between scan exit and the reset taking                 output low from scan_mode until an rst_n
      effect                                                 sequence has ended
====  ===========================================  ========  ==========================================  ============================================
