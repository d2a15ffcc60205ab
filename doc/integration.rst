.. ============================================================================
.. integration.rst : placing and timing the slice in the base die
.. ============================================================================

=================================
Ulexite-XBAR slice: integration
=================================

1 Design
========

The slice ``xbar_slice`` is a hard block in ASAP7, routed flat on M1 to M7,
and is placed sixteen times side by side on the base die. Its host ports face
the controllers on the south edge, its die-group ports face the TSV field on
the north edge, and the neighbouring slice's read-return bus enters on the
west edge and leaves on the east edge. Ports, protocols and resets are
specified in the document "Ulexite-XBAR slice: interface", cited here as the
interface document, and clocking and floorplan in "Ulexite-XBAR slice:
specification".

The figures in this document come from the layout of run r06 (built from
commit 40364d3) and from the whole sign-off run r07 on that same layout. Each
table names its run. The slice is not signed off yet. Run r07 passed 28
checks and failed only its record check.

The hand-off views are written by ``make views`` from the routed database,
as listed in the following table.

==============================  ============================================
View                            Files
==============================  ============================================
Layout                          xbar_slice.gds
Abstract                        xbar_slice.lef
Netlist                         xbar_slice.v
Timing models                   xbar_slice_MODE_CORNER.lib, MODE func or
                                shift, CORNER SS, TT or FF
Parasitics                      xbar_slice_CORNER.spef
Constraints                     xbar_slice_MODE.sdc
Pin order                       xbar_slice_EDGE_pins.txt, one for each edge
==============================  ============================================

2 Outline and placement
=======================

2.1 Outline
-----------

The outline of the routed DEF is given in the following table (run r06).

==============================  ============================================
Item                            Value
==============================  ============================================
Die                             330.642 x 168.480 um, origin at (0, 0)
Core                            326.322 x 164.160 um, from (2.160, 2.160)
Site                            asap7sc7p5t, 0.054 x 0.270 um
Rows                            608, the first at y = 2.160 um in
                                orientation N, then alternating FS and N
Routing layers                  M1 to M7, supply pins on M7
Abstract                        CLASS BLOCK, M1 to M7 blocked over the whole
                                die
==============================  ============================================

The abstract blocks every layer that the slice uses over its whole area, so
the top routes across a slice on M8 and M9 only.

2.2 Placement of sixteen copies
-------------------------------

Every copy is placed in orientation R0, and the abstract declares no
symmetry. A mirrored copy would exchange the pass-through sides or bring the
host ports to the north. Copies in a row share one y origin.

The slice width is a whole number of sites (6,123) but not of the 48 nm
pitch of the M4 and M5 tracks, on which the signal pins sit. A copy whose
origin lies on a multiple of 0.432 um in x and of 2.16 um in y keeps its rows
on the top's site grid and its pins on the top's M4 and M5 tracks, given the
kit's track offsets at the top. Sixteen copies without gaps are 5,290.272 um
wide, and at the smallest such pitch (330.912 um) they span 5,294.322 um.

The west and east pins occupy the same 288 heights, but not bit for bit. The
note under the east table of section 3 gives how many bits differ. Until the
pin order matches, copies cannot be joined by abutment, and the top must
route the bus between neighbouring copies.

2.3 Pass-through
----------------

pass_east equals pass_west of exactly two ck_core cycles earlier (interface
document, section 10). Stage 1 sits at the west edge and stage 2 at the east
edge. Neither has a reset, and a bus that crosses n copies arrives 2n cycles
later. The functional constraints give pass_west an input delay and pass_east
an output delay of at most 470 ps against ck_core, both with a minimum of
0 ps and counted from the mean ck_core arrival at the port registers. The specification sets these budgets
with a BUFx2_ASAP7_75t_R driver and a 4 fF load at every port.

Between two copies the path runs from stage 2 of the western copy to stage 1
of the eastern copy in one ck_core period. By the budgets alone, each side
takes 941.2 - 28.2 - 470 = 443.0 ps, which leaves 27.0 ps for the wire and
for the difference in ck_core arrival between the two copies. The worst port
slacks of run r07 leave more, as the following table shows. A positive skew
means that the eastern copy receives ck_core later than the western copy.

================================  ==========  ==========================  =====
Item                              Value (ps)  From                        Run
================================  ==========  ==========================  =====
pass_east output setup slack, SS  +115.2      pass_east[137]              r07
pass_west input setup slack, SS   +87.9       pass_west[73]               r07
Wire delay minus skew, at most    230.1       both, plus 27.0 of budget   r07
pass_east output hold slack, FF   +60.1       pass_east[114]              r07
pass_west input hold slack, FF    +11.5       pass_west[286]              r07
Skew minus wire delay, at most    79.6        both, plus 8.0 uncertainty  r07
================================  ==========  ==========================  =====

The worst bits differ on the two sides, so the sums are conservative. They
hold for the sign-off driver and load, and the top's own timing replaces
them.

3 Pin order
===========

Signal pins use M5 on the north and south edges and M4 on the west and east
edges, with their shapes at the die edge. The abstract gives every pin's
shape. The tables below are generated from the routed DEF by ``make
pin-order``.

.. include:: pin_order.rst

4 Clocks at the boundary
========================

4.1 ck_core
-----------

ck_core enters on the south edge, next to scan_clk, at the position given in
section 3. It drives the clock mux at the pin, the ck_core tree and the local
gates of ck_tsv and ck_mgt. The insertion delay and skew of each domain,
measured by ``make clock-report`` on the routed layout with extracted
parasitics and the sign-off derates, are given in the following table, in ps.

=======  ========  ========  =========  ====  =====  =====
Corner   Clock     Earliest  Insertion  Skew  Limit  Run
=======  ========  ========  =========  ====  =====  =====
SS       ck_core   257.1     312.6      55.5  350    r06
SS       ck_tsv    285.5     309.2      23.7  420    r06
SS       ck_mgt    286.7     293.8      7.0   420    r06
SS       scan_clk  240.4     295.9      55.5  \-     r06
FF       ck_core   161.7     204.7      43.0  350    r06
FF       ck_tsv    184.9     202.0      17.1  420    r06
FF       ck_mgt    181.2     188.5      7.2   420    r06
FF       scan_clk  150.5     193.5      43.0  \-     r06
=======  ========  ========  =========  ====  =====  =====

Port budgets count from the register whose clock arrival is nearest the mean
of the port registers. Its arrival at each corner is given in the following
table, in ps.

========  ======  ======  ======  =====
Clock     SS      TT      FF      Run
========  ======  ======  ======  =====
ck_core   257.3   196.8   164.6   r07
ck_tsv    276.7   212.9   179.3   r07
scan_clk  244.3   186.7   156.0   r07
========  ======  ======  ======  =====

For the top's clock tree the models carry the slice's tree as
min_clock_tree_path and max_clock_tree_path arcs on the clock pin. Their
values for a rising edge with a 20 ps input transition are given in the
following table, in ps.

======  ========  =====  =====  =====  =====
Mode    Pin       Arc    SS     TT     FF
======  ========  =====  =====  =====  =====
func    ck_core   min    220.8  171.0  142.6
func    ck_core   max    288.7  225.2  191.5
shift   scan_clk  min    204.3  157.9  131.3
shift   scan_clk  max    273.0  212.9  180.9
======  ========  =====  =====  =====  =====

These are read from the models of run r06.

4.2 Forwarded clocks
--------------------

Each die group g has its own forwarded clock ck_tsv_out{g}, driven by the
group's ck_tsv gate (interface document, section 5.5). In the functional
constraints it is a generated clock on its output port, derived from ck_tsv.
In shift mode it is scan_clk divided by 1. The die side launches and samples
every dg{g} port on the rising edge of ck_tsv_out{g}.

The dg port budgets, 850 ps of input delay and 850 ps of output delay, count
from the ck_tsv reference arrival of section 4.1, not from the ck_tsv_out{g}
pin. The forwarded clocks leave the slice later than that reference, as the
following table shows (run r07, SS).

=============  =================  ===================
Clock          Arrival (ps)       After ck_tsv (ps)
=============  =================  ===================
ck_tsv_out0    324.4              47.7
ck_tsv_out1    339.1              62.4
ck_tsv_out2    324.4              47.7
ck_tsv_out3    375.8              99.1
=============  =================  ===================

A die register clocked from ck_tsv_out{g} therefore has that much less than
850 ps for its path into the slice, and that much more for its path from the
slice.

The registers behind every dg port are ck_tsv registers, which load on every
second ck_core edge. The models cannot hold that, and they time every dg port
against ck_core. A top that uses the models must create the forwarded clock
on each instance pin and give each dg port two ck_core periods for setup and
the same edge for hold, for example for group 0 of instance u_slice0:

::

  create_generated_clock -name u_slice0_tsv0 -source [get_pins u_slice0/ck_core] \
      -master_clock ck_core -edges {1 2 5} [get_pins u_slice0/ck_tsv_out0]
  set_multicycle_path 2 -setup -end   -from [get_clocks u_slice0_tsv0] -to [get_pins u_slice0/dg0_*]
  set_multicycle_path 1 -hold  -end   -from [get_clocks u_slice0_tsv0] -to [get_pins u_slice0/dg0_*]
  set_multicycle_path 2 -setup -start -through [get_pins u_slice0/dg0_*] -to [get_clocks u_slice0_tsv0]
  set_multicycle_path 1 -hold  -start -through [get_pins u_slice0/dg0_*] -to [get_clocks u_slice0_tsv0]

In a timing session with the func model at SS and one die register on each
side of group 0, the dg paths were timed over one ck_core period without
these lines and over two periods, with a same-edge hold check, with them.
Which ck_core edges are ck_tsv edges is set by the divider after each rst_n
and each scan exit (specification, section 2.3), and the forwarded clock
follows it.

4.3 scan_clk
------------

scan_clk runs at 250 MHz in shift mode only, and must be held low outside
scan test. In shift mode the clock mux selects it as the root, so it clocks
every register and SRAM through the ck_core tree and every local gate, and
it leaves on ck_tsv_out{g}. scan_clk is asynchronous to ck_core.

5 Timing
========

5.1 Port budgets
----------------

The functional budgets and the worst slack inside each are given in the
following table (run r07). Setup slack is at SS and hold slack at FF, with
the sign-off driver, load, derates and uncertainty.

=============  ========  ======  ==========  ==========  ====================
Ports          Clock     Budget  Setup (ps)  Hold (ps)   Worst setup at
=============  ========  ======  ==========  ==========  ====================
host inputs    ck_core   375 ps  +53.6       +18.2       host1_req_valid
host outputs   ck_core   375 ps  +143.4      +52.1       host2_req_ready
dg inputs      ck_tsv    850 ps  +471.1      +43.8       dg1_rdata_valid
dg outputs     ck_tsv    850 ps  +604.3      +51.5       dg1_wdata[59]
pass_west      ck_core   470 ps  +87.9       +11.5       pass_west[73]
pass_east      ck_core   470 ps  +115.2      +60.1       pass_east[137]
scan_in        ck_core   235 ps  +333.4      +15.7       scan_in[21]
scan_out       ck_core   235 ps  +212.2      +85.9       scan_out[11]
=============  ========  ======  ==========  ==========  ====================

The scan ports are idle in functional mode, and are timed there at a quarter
period only so that the first and last register of each chain keep a checked
path. The reset pins have no port budget. Each is bounded to one period of
the mode's clock from the pin to its synchronizer, without clock latency, and
has no hold check.

5.2 Models
----------

One Liberty model is written for each mode and corner, each in its own
timing session on the routed database with extracted parasitics. The kit has
one set of extraction rules, so the three SPEF files are equal. The models
are written from the constraints without set_driving_cell, because the timer
would count a port's driver into every arc of the model, and the top times
each port with its own driver and load. Inputs in these sessions therefore
switch with an ideal edge, which makes input paths faster, so setup at the
ports looks better and hold worse than in sign-off. Arcs through the SRAMs
rest on their typical-only view and are estimates (section 9).

The worst slack of each session and of sign-off is given in the following
table, in ps.

======  ======  ===============  ==============  ================  ===============
Mode    Corner  Model setup      Model hold      Sign-off setup    Sign-off hold
======  ======  ===============  ==============  ================  ===============
func    SS      +60.4            +3.9            +53.6             +35.9
func    TT      +200.0           -2.8            +193.0            +22.6
func    FF      +259.3           -7.5            +253.2            +11.5
shift   SS      +2377.7          +7.2            +2371.5           +39.8
shift   TT      +2534.6          -0.3            +2534.1           +25.4
shift   FF      +2616.8          -4.9            +2616.9           +14.1
======  ======  ===============  ==============  ================  ===============

The model sessions are those of run r06, and the sign-off figures those of
runs r06 and r07, which agree. The worst model hold at FF in both modes is
at scan_in[12] into u_host3.skid_cmd[14], the first register of scan chain
12. The same path reads -7.5 ps in func at FF in the model session and +15.7 ps
in sign-off, where the BUFx2_ASAP7_75t_R driver adds its delay and slew to
the port. The model carries the hold requirement of this input as an arc, so
the top's timing gives the true figure with the real driver and wire. The
hold can fail there only where scan_in[12] is driven harder than by the
sign-off's BUFx2 into 4 fF, and the top's own timing then shows it.

6 Power
=======

VDD and VSS are brought in on the M7 straps listed in the supply table of
section 3. They run north-south over the core, alternating VSS and VDD, and
the top connects them from M8. The slice's power and its own static drop,
with ideal supplies at its M7 pins, are given in the following table (run
r06, repeated by r07).

==============================  ============================================
Item                            Value
==============================  ============================================
Power, workload at SS           104.1 mW, 71.8 mW of it in the SRAMs,
                                1.95 mW leakage (estimate)
Supply current at 0.63 V        165 mA (estimate)
Static drop, VDD                14.4 mV, 2.29% of 0.63 V (estimate)
Static drop, VSS                10.9 mV, 1.73% of 0.63 V (estimate)
==============================  ============================================

The limit of 3% a rail (18.9 mV) holds from the die's supply to each cell,
and the drops of the base die grid and of the slice add. The share of that
limit that the slice uses is given in the following table (run r06).

======  ===========  ==================  ===================================
Rail    Slice drop   Share of the limit  Left for the top, to the M7 pins
======  ===========  ==================  ===================================
VDD     2.29%        76%                 0.71%, 4.5 mV
VSS     1.73%        58%                 1.27%, 8.0 mV
======  ===========  ==================  ===================================

The VDD drop therefore sets the top's grid. The base die must lose no more
than 4.5 mV on VDD up to the M7 pins of every copy, with all sixteen copies
drawing their current at once.

7 Resets
========

The slice has three asynchronous reset pins, rst_n and rst_mgt_n on the south
edge and rst_tsv_n on the north edge, at the positions given in section 3.
Their length, sequence and release are specified in the interface document,
section 7.1, which opens with the rule at the pins:

  Each reset pin is asserted asynchronously and must stay low for at least 4
  ck_core cycles. [...] ck_core must run throughout.

The same section gives the outputs during each reset and the edge at which
the first access can be made after each release, and section 7.2 the rule
after a scan session. The sequences behind them are in the specification,
section 4.

Each copy synchronizes its reset pins alone, so one rst_n net that releases
all sixteen copies can end their resets in different ck_core cycles. The
copies share only the pass-through bus, which has no reset, so no order
between copies is needed. A host need not count edges after a release,
because req_ready is low until its port takes requests again.

8 Scan
======

The slice has 24 scan chains, each from scan_in[i] to scan_out[i], stitched
by location after placement and each within one clock domain. They are given
in the following table, from the shift simulation of ``make scan-shift`` on
the routed netlist of run r06 (24 chains, 2,231 shifts, 37,253 bits checked,
no error). An inverting chain gives at scan_out the complement of the bit
shifted in.

============  ========  =============  ================================
Chains        Domain    Length         Polarity
============  ========  =============  ================================
0 to 16       ck_core   733 each       inverting
17            ck_core   723            inverting
18            ck_mgt    420            non-inverting
19            ck_mgt    419            inverting
20 to 23      ck_tsv    567 each       inverting, one a die group
Total                   16,291
============  ========  =============  ================================

The scan ports and the shift-mode settings are given in the following table.

==============================  ============================================
Item                            Setting
==============================  ============================================
scan_mode                       1 (selects scan_clk, opens every clock gate)
scan_en                         1 (shifts the chains)
scan_clk                        4.0 ns, setup uncertainty 120 ps
ck_core                         stopped at the clock mux, taken as low
Reset pins                      bounded to 4.0 ns, as in section 5.1
scan_in, scan_out               1000 ps input and output delay against
                                scan_clk
Functional ports                idle, 1000 ps against scan_clk
Longest load                    733 scan_clk cycles
==============================  ============================================

scan_mode changes only while scan_clk is low (interface document, section
7.2). The reset synchronizers, the clock generator, the divider gate enables
and the output hold copies are not scanned (specification, section 7). After
a scan session every handshake output stays low until an rst_n sequence has
ended. Only the functional and shift modes are timed, and a capture cycle
with scan_mode high and scan_en low has no constraints of its own.

9 Not checked, and estimates
============================

The following points were not checked, or rest on an estimate.

* The kit has one set of RC extraction rules, so every corner uses the same
  parasitics and the corners differ in cells only.
* The SRAMs (fakeram7_64x256 and fakeram7_128x64) have a typical-only timing
  view and an abstract. Their cell delays take 10% either way in both modes,
  and their power, so also the power and the IR drop of section 6, is an
  estimate.
* The activity for power comes from a simulation without cell delays, so
  glitch power is left out.
* The IR drop is the slice's own, with ideal supplies at its M7 pins. Run r05
  read 1.86% on VDD for the same layout, against 2.29% in runs r06 and r07,
  and the cause of the difference was not traced.
* The models were not compared with a flat timing of the slice in a top, and
  no top with sixteen copies has been timed.
* The pass-through margins of section 2.3 assume the sign-off driver and load
  at both sides.
* Capture with scan_mode high and scan_en low is not timed.
