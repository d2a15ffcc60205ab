.. ============================================================================
.. r37_mutant_tests.rst : bench checks for two mutant survivors
.. ============================================================================

==========================================
r37: bench checks for two mutant survivors
==========================================

Run r36's mutants check passed at 29 of 30 over all modules and 14 of 20 in
control logic, with six control survivors. Each was applied by hand to a
copy of the RTL and run on the bench, and the pin traces of all 12 bench
runs were compared cycle by cycle with those of the true RTL. Two survivors
change the pins under legal input, and the bench now fails on both. The
other four change nothing at the pins (design review, section 8). The RTL,
constraints and layout are those of run r36.

1 Checks added
==============

The checks added and the mutants they catch are listed in the following
table, with the bench's verdict on each mutant.

=============================================  ==================  ===========================================
Mutant                                         Check               Bench on the mutant
=============================================  ==================  ===========================================
u_ingress0 LINK_ABORT sweep counter without    test=reset_core     11 passed, 1 failed: "phase 11 after rst_n:
rst_n (survivor 91)                            replay              000215 host0 tag 27 ... where the first
                                                                   replay had 000171 host0 tag 27"
Write crossbar round-robin pointer cleared     bandwidth floor,    10 passed, 2 failed: "group_gbps 102.8, the
outside reset (survivor 97)                    test=config         interface gives 136.0" and "answered the
                                               contended packet    packet behind group 3 523 cycles after
                                                                   taking it, limit 168"
=============================================  ==================  ===========================================

On the true RTL all 12 runs pass, group_gbps is 136.0 and the contended
packet is answered in 59 cycles. The 12 runs took 1.6 s against 1.3 s
before.

2 Partial sign-off
==================

Three partial sign-off runs on the bench commits (tree of commit 29c799f;
tb/, model/ and the specification as committed) gave:

::

  m1  PASS  bench        15 of 15 items passed, 104 s
      PASS  coverage     3 of 3 items passed, 106 s
      PASS  mutants      2 of 2 items passed, 362 s
  m2  PASS  lock         3 of 3 items passed, 0 s
      PASS  design       14 of 14 items passed, 41 s
      PASS  gatesim      24 of 24 items passed, 491 s
      PASS  power        3 of 3 items passed, 624 s
  m3  PASS  size         2 of 2 items passed, 44 s
      PASS  bench        15 of 15 items passed, 104 s

The mutants check caught 29 of 30 over all modules and 16 of 20 in control
logic, with survivors 93, 98, 110 and 111 left. Lines are covered at 100%
and branches at 99.3%. Power on the workload stays 105.67 mW, because the
workload's stimulus is unchanged. The goals check ended in ERROR in m2 and
m3, since each partial run lacked checks that give its figures. In m3 the
five bench goals passed and die_area_um2 was not measured. No whole
sign-off has run on these commits. Every check that reads no bench or
specification file has the inputs of run r36.
