.. ============================================================================
.. r36_release.rst : sign-off run of release 2.2
.. ============================================================================

==================================
r36: sign-off run of release 2.2
==================================

Run r36 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
f5b4b4b with an empty build folder, started at 20:38 on fifteen cores and
48 GB, with 8 sign-off jobs. It ended after 164 minutes in SIGNOFF PASS and
FULL RUN PASS, so release 2.2 is signed off. Its routed DEF and netlist are
byte for byte those of run r35 (``runs/r34_eco_fix.rst``), and its picture is
``runs/r35_final.png``. The run ran without ``--release``, because the plan's
crossing window stays in ``signoff/pending``. Its record is
``runs/signoff.csv``.

1 Verdicts
==========

The own items of the full run ended as follows:

::

  layout to GDS                        PASS (8 min)
  clock report                         PASS (2 min)
  crossing report                      PASS (3 min)
  scan shift                           PASS (0 min)
  reset and divider                    PASS (1 min)
  SLVT share                           PASS (0 min)
  placement check                      PASS (0 min)
  hand-off views                       PASS (2 min)
  pair timing                          PASS (0 min)
  sign-off                             PASS, SIGNOFF PASS (156 min)
  FULL RUN PASS: 10 of 10 items passed

The summary's heading reads "Full run of commit f5b4b4b with local changes,
164 minutes". The only change in the clone was ``runs/signoff.csv``, which
sign-off's ``--record`` writes during the run.

Sign-off's verdict lines, with the notes left out:

::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 37 s
  PASS  design       14 of 14 items passed, 37 s
  PASS  structure    7 of 7 items passed, 42 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 142 s
  PASS  crossings    4 of 4 items passed, 199 s
  PASS  coverage     3 of 3 items passed, 218 s
  PASS  equiv        6 of 6 items passed, 235 s
  PASS  rtl          6 of 6 items passed, 539 s
  PASS  gatesim      24 of 24 items passed, 544 s
  PASS  lvs          7 of 7 items passed, 582 s
  PASS  grid         7 of 7 items passed, 688 s
  PASS  placement    4 of 4 items passed, 701 s
  PASS  macros       11 of 11 items passed, 737 s
  PASS  parasitics   3 of 3 items passed, 782 s
  PASS  electrical   13 of 13 items passed, 782 s
  PASS  slack        42 of 42 items passed, 786 s
  PASS  corners      11 of 11 items passed, 786 s
  PASS  power        3 of 3 items passed, 1168 s
  PASS  drc          3 of 3 items passed, 1303 s
  PASS  ir           2 of 2 items passed, 1356 s
  PASS  mutants      2 of 2 items passed, 1376 s
  PASS  routing      6 of 6 items passed, 7753 s
  PASS  exceptions   3 of 3 items passed, 9348 s
  PASS  clocks       16 of 16 items passed, 9350 s
  PASS  constrained  19 of 19 items passed, 9350 s
  PASS  sdc          20 of 20 items passed, 9353 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       28 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS xbar_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check, which failed on run r33's layout at 66.1 ps, now reads a
worst clock pin slew at TT of 54.3 ps:

::

  slew/func/TT 54.339 ps (at most 60), u_egress1.send_valid_lane[7]$_DFFE_PP_/CLK; 0 of 16549 pins over

The sign-off took 156 minutes, most of them in its constraint audit, against
205 minutes for the audit's checks in the partial run q1 on run r33's layout.

2 Figures
=========

The sign-off timing sessions give the following worst slacks, in ps.

======  ======  ========  =======
Mode    Corner  Setup     Hold
======  ======  ========  =======
func    SS      +24.9     +11.3
func    TT      +189.8    +5.8
func    FF      +268.2    +0.4
shift   SS      +2249.2   +15.7
shift   TT      +2452.3   +8.0
shift   FF      +2561.5   +1.2
======  ======  ========  =======

The worst setup path runs from host1_req_valid to ``u_host1.head_data[76]``,
the worst func hold path from pass_west[150] to ``u_pass.stage_west[150]``,
and the worst shift hold path to an SRAM data input of u_ingress3. Power on
the workload at SS is 105.67 mW, and the static drop is 2.28% on VDD and
1.76% on VSS. The mutants check caught 29 of 30 over all modules and 14 of
20 in control logic. The hold census (``scripts/hold_buffers.py`` on the
routed netlist and the stage netlists) counts 5,240 hold cells: 3,560 on
port paths, 1,493 at SRAM inputs, 137 on scan hops across leaves, 46 within
one leaf, 3 on crossing paths and 1 on a functional ck_core path. Placed
cells are 86,718, of which 5,887 are SLVT (6.8%), and the wire length is
1,154,102 um with no router violation.

3 Crossings and divider phase
=============================

Every one of the 7,573 crossing pairs lies within the specification's 60 ps
at SS and FF (``runs/r36_arrival_difference.txt``). 61 pairs at SS and one
at FF lie outside the plan's window of 0 to 20 ps:

::

  lane                       SS pairs  lowest highest outside   FF pairs  lowest highest outside
  configuration lane              441    -0.0     3.8       0        441    -0.1     3.6       1
  u_die0 read lane 3               65    14.1    21.6      15         65     6.7    14.0       0
  u_die0 read lane 5               65    12.7    22.6      36         65     0.6    10.5       0
  u_die0 read lane 6               65    17.2    20.9      10         65     8.7    12.6       0

The divider phase simulation passed on 8 seeds of 20 events each. Every
scan exit gave root edge 3, first ck_tsv edge 8 and first ck_mgt edge 10,
and every rst_n release edges 1, 6 and 8, in both ck_core phases, with
ck_core running or stopped low. Its cases fail as they must: the wrong
realignment with about 1,350 problems a seed and the plain root mux of
release 2.1 with 267.

::

  scan 3 in core stopped in shift, out core high, 15 shifts    root edge 3, first ck_tsv edge 8, first ck_mgt edge 10, 0 faults     ok
  scan 4 in core high, out core low, 9 shifts, rst_n low       root edge 3, first ck_tsv edge 8, first ck_mgt edge 10, 0 faults     ok
  scan 5 in core low, out core stopped, 14 shifts              root edge 3, first ck_tsv edge 8, first ck_mgt edge 10, 0 faults     ok
  clock            nominal  edges   min ns   max ns  short offgrid  width source  early missed
  ck_tsv_out0       1.8824 608      1.8824  21.1504 0      0       0      0      0      0
  u_map0 ck_mgt     3.7648 357      2.2873  23.0328 0      0       0      0      0      0
  clk_root          0.9412 1158     0.9412  16.4444 0      0       0      0      0      0
  DIVIDER PHASE PASS (20 events)

The least ck_mgt period, 2.287 ns, falls across scan entry, where ck_mgt
follows scan_clk from 2 ns after scan_mode rises. No ck_mgt pin leaves the
slice.

4 Open
======

The plan's window misses above and its clock pin slew of 55 ps at TT stay in
``signoff/pending``. ``scripts/clock_slew.tcl`` reads 56.7 ps at the leaf
buffer of u_die1 write lane 7 on this layout, while sign-off's clocks check
reads 54.3 ps at the register clock pins. The two differ in extraction and
in the pins they read, and the row stays open on the project's own figure.
