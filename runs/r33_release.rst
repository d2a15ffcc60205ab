.. ============================================================================
.. r33_release.rst : full run of release 2.2
.. ============================================================================

==========================================
r33: full run of release 2.2
==========================================

Run r33 is the first full run of release 2.2, ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit eb07c8c with an empty
build folder, started at 17:42. Every item of the full run and 22 sign-off
checks passed by 19:00, but sign-off's constraint audit of the 4,117 ports
was still running when the work was committed, so the run has no verdict
line here. The partial run q1 on the same layout failed the clocks check on
the clock pin slew at TT, 66.1 ps against 60 ps, and passed every other
check that the whole run had not yet reported but routing and goals
(section 4). Runs r34 and r35 record the fix.

1 Run
=====

The clone ran on fifteen cores and 48 GB, with 8 sign-off jobs. Its routed
DEF is byte for byte that of the layout on which the partial runs q1 and q2
were made from the same RTL and flow (commit 2ed6e2c and later; only the
bench and documents differ). The own items ended as follows:

::

  layout to GDS        PASS (14 min)
  clock report         PASS, 8 of 8 domain and corner checks
  crossing report      PASS, 2 of 2 corners, 7,573 pairs, none over 60 ps
  scan shift           PASS, 24 chains, 2,252 shifts, 37,604 bits checked
  reset and divider    PASS, 5 passed, 0 failed
  SLVT share           PASS, 6.8% (5,886 of 86,715 cells)
  placement check      PASS, 34 passed, 0 failed
  hand-off views       PASS
  pair timing          PASS

Sign-off's verdict lines by 19:00, with the notes left out:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 76 s
  PASS  size         2 of 2 items passed, 82 s
  PASS  structure    7 of 7 items passed, 104 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 297 s
  PASS  coverage     3 of 3 items passed, 360 s
  PASS  crossings    4 of 4 items passed, 394 s
  PASS  equiv        6 of 6 items passed, 426 s
  PASS  gatesim      24 of 24 items passed, 892 s
  PASS  lvs          7 of 7 items passed, 938 s
  PASS  rtl          6 of 6 items passed, 953 s
  PASS  placement    4 of 4 items passed, 1095 s
  PASS  grid         7 of 7 items passed, 1218 s
  PASS  macros       11 of 11 items passed, 1411 s
  PASS  power        3 of 3 items passed, 1414 s
  PASS  electrical   13 of 13 items passed, 1576 s
  PASS  parasitics   3 of 3 items passed, 1578 s
  PASS  corners      11 of 11 items passed, 1583 s
  PASS  slack        42 of 42 items passed, 1583 s
  PASS  drc          3 of 3 items passed, 1775 s
  PASS  ir           2 of 2 items passed, 1785 s
  PASS  mutants      2 of 2 items passed, 1833 s

The crossings check lists scan_mode into the root switch's synchronizer as
an asynchronous input of the reset scheme (4 of 4 items, 3 in release 2.1).
The clocks, sdc, constrained, exceptions, routing and goals checks had not
reported at commit time. The partial run q1 (``--only
structure,crossings,sdc,constrained,exceptions,clocks``), started at 16:05 on
the same layout, ended after 205 minutes:

::

  PASS  structure    7 of 7 items passed, 73 s
  PASS  crossings    4 of 4 items passed, 157 s
  PASS  exceptions   3 of 3 items passed, 12299 s
  FAIL  clocks       14 of 16 items passed, 12300 s
        fail slew/func/TT: 66.099 ps (at most 60), u_die3.read_data_q[65]$_DFFE_PP_/CLK; 15 of 16549 pins over
        fail slew/shift/TT: 66.099 ps (at most 60), u_die3.read_data_q[65]$_DFFE_PP_/CLK; 15 of 16549 pins over
  PASS  constrained  19 of 19 items passed, 12300 s
        note: timed by set_max_delay alone, with no port budget: rst_mgt_n, rst_n, rst_tsv_n, scan_mode
  PASS  sdc          20 of 20 items passed, 12305 s

So run r33 is expected to end in SIGNOFF FAIL on the clocks check alone. The audit had checked all 4,117 ports of its first pass at func SS in about
105 minutes of the partial run q1, against a whole sign-off of 84 minutes in
run r32.

2 Figures
=========

The sign-off timing sessions give the following worst slacks, in ps.

======  ======  ========  =======
Mode    Corner  Setup     Hold
======  ======  ========  =======
func    SS      +24.7     +11.2
func    TT      +189.3    +5.4
func    FF      +267.9    +0.1
shift   SS      +2244.7   +13.3
shift   FF      +2558.2   +1.3
======  ======  ========  =======

The worst setup path runs from host1_req_valid to
``u_host1.head_data[76]``, and the worst hold path from pass_west[150] to
``u_pass.stage_west[150]``. Power on the workload at SS is 105.67 mW, and the
static drop is 1.88% on VDD and 1.45% on VSS. The mutants check caught 29 of
30 over all modules and 14 of 20 in control logic. The hold census
(``make hold-census``) counts 5,237 hold cells: 3,558 on port paths, 1,492
at SRAM inputs, 137 on scan hops across leaves, 46 within one leaf, 3 on
crossing paths and 1 on a functional ck_core path.

3 Crossings and divider phase
=============================

Every one of the 7,573 crossing pairs lies within the specification's 60 ps
at SS and FF (``runs/r33_arrival_difference.txt``). 11 pairs at SS and 29
at FF lie outside the plan's window of 0 to 20 ps:

::

  lane                       SS pairs  lowest highest outside   FF pairs  lowest highest outside
  configuration lane              441    -0.0     3.8       0        441    -0.1     3.6       1
  u_die0 read lane 5               65    10.6    17.6       0         65    -1.6     5.4      28
  u_die0 read lane 6               65    17.4    20.9       9         65     8.7    12.4       0
  u_die3 read lane 2               65    11.1    20.5       2         65     6.7    16.9       0

The divider phase simulation passed on 8 seeds of 20 events each. Every
scan exit gave root edge 3, first ck_tsv edge 8 and first ck_mgt edge 10,
and every rst_n release edges 6 and 8, in both ck_core phases, with ck_core
running or stopped low. Its cases fail as they must, the plain root mux of
release 2.1 with 267 problems a seed:

::

  scan 0 in core high, out core high, 18 shifts                root edge 3, first ck_tsv edge 8, first ck_mgt edge 10, 0 faults     ok
  scan 2 in core stopped, out core stopped, 6 shifts           root edge 3, first ck_tsv edge 8, first ck_mgt edge 10, 0 faults     ok
  scan 7 in core stopped in shift, out core low, 5 shifts      root edge 3, first ck_tsv edge 8, first ck_mgt edge 10, 0 faults     ok
  DIVIDER PHASE PASS (20 events)

The least ck_mgt period across scan entry is 2.287 ns, since ck_mgt then
follows scan_clk from 2 ns after scan_mode rises. No ck_mgt pin leaves the
slice.

4 Clock pin slew at TT
======================

The ECO stage moves lane leaf buffers and gates that stand at a row end
beside an SRAM 6 um along the row, after the lane choice. In this layout it
moved the gates of u_die0 read lane 4, u_die2 write lane 3 and u_die3 read
lane 2. The TT session of sign-off lists 15 register clock pins over 60 ps,
up to 66.1 ps at ``u_die3.read_data_q[65]``, all behind the gate of u_die3
read lane 2. ``scripts/clock_slew.tcl`` at TT reads 67.7 ps at that gate's
output and 56.3 and 55.9 ps at the other two. Run r34 keeps the gates in
place.
