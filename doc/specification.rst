.. ============================================================================
.. specification.rst : slice plan, clocking, pipeline and floorplan
.. ============================================================================

===================================
Ulexite-XBAR slice: specification
===================================

1 Design
========

The slice ``xbar_slice`` is the channel routing crossbar of an HBM base die.
Sixteen copies serve the die's 64 pseudo-channels. Each copy joins four host
pseudo-channel ports on its south edge to four core-die groups (stack IDs) on
its north edge, and carries the neighbouring slice's 288-bit read-return bus
from west to east. The slice is hardened once, flat, in ASAP7 on layers M1 to
M7, at 1.0625 GHz. The ports, protocols and registers are specified in the
document "Ulexite-XBAR slice: interface", which this document cites as the
interface document.

The main figures are listed in the following table.

==============================  ==============================================
Item                            Value
==============================  ==============================================
ck_core                         1.0625 GHz, 0.9412 ns
ck_tsv, ck_mgt                  ck_core divided by 2 and by 4, on-block
scan_clk                        250 MHz, shift mode only
Host ports                      4, 128-bit beats, 40-bit command
Die groups                      4, 256-bit bursts at half rate
Bandwidth                       544 Gb/s a direction, 136 Gb/s a group
Queues a group                  command 128x64, write data 64x256, read 64x256
SRAM macros                     12 (fakeram7_128x64 x4, fakeram7_64x256 x8)
Mapping table                   MAP_DEPTH = 16 entries a port
Cells                           about 50,000 planned, 64,377 synthesized
Scan chains                     24, at most 800 registers each
==============================  ==============================================

2 Clocks and modes
==================

2.1 Clocks
----------

The slice has the four clocks of the following table. Their names are fixed,
because the sign-off limits use them.

========  ==============================  ===========  ==============================================
Clock     Source                          Period (ns)  Registers
========  ==============================  ===========  ==============================================
ck_core   port, south edge centre         0.9412       host ports, steering, crossbars, queues,
                                                       SRAMs, pass-through, reset control, divider
ck_tsv    local gates, divide by 2        1.8824       die port registers and link state
ck_mgt    local gates, divide by 4        3.7648       configuration, balance, mapping tables
scan_clk  port, south edge                4.0          every scan register, shift mode only
========  ==============================  ===========  ==============================================

The clock generator ``clock_gen`` sits at the south edge beside the ck_core
pin. Its clock mux (``clock_mux``) gives the root clock, which is scan_clk
while scan_mode is high and ck_core otherwise. The root drives the ck_core
tree directly.

2.2 Divider and local gates
---------------------------

A 2-bit phase counter in ``clock_gen`` counts on every root edge and is
broadcast as ck_core data. A ck_tsv edge is a ck_core edge at which the phase
becomes even, and a ck_mgt edge one at which it becomes 0. Every unit that
exchanges data with a divided domain keeps its own copies of two registers
loaded from the phase:

* ``tsv_next`` is high in the ck_core cycle that ends in a ck_tsv edge.
* ``mgt_next`` is high in the ck_core cycle that ends in a ck_mgt edge.

In this document a ck_core edge that is also a ck_tsv edge is an A edge, and
the edge between two A edges is a B edge.

Each divided clock is made by local clock gates (``clock_gate``, one
ICGx1_ASAP7_75t_R each), placed next to the ck_core registers that they
exchange data with and fed from the ck_core tree of that region. The gates are
listed in the following table.

============  =====  ==========================================================
Clock         Gates  Region
============  =====  ==========================================================
ck_tsv        4      one in each die port, south of the group's macros
ck_mgt        5      one beside each mapping table, one for configuration and
                     balance
============  =====  ==========================================================

Each gate's enable is a local register loaded with ``tsv_next`` (or
``mgt_next``) one cycle early, so the divided clocks rise exactly on ck_core
rising edges, carry one gate delay, and are high for one ck_core high phase.
The test enable of every divider gate is scan_mode, so every register receives
every scan_clk edge in shift mode. Each group's gate output also drives its
forwarded clock ck_tsv_out{g}.

2.3 Divider phase after reset and scan
--------------------------------------

The divider runs through rst_n, so the die side never receives a period
shorter than nominal. The phase is realigned once, on the first root edge after
the synchronized rst_n is released and after the synchronized scan_mode falls:
the counter, which runs two edges ahead of the gates, is then loaded so that
the gates act as if the edge before the new phase had been a coincident ck_tsv
and ck_mgt edge. The realigning edge is never a divided edge. From any phase
this load only lengthens the current ck_tsv and ck_mgt periods, by 0 to 3
ck_core cycles, and never shortens one. Counting the first ck_core edge after
the pin rises (or after scan_mode falls) as edge 1, the new phase starts at
edge 5, the first ck_tsv edge is edge 6 and the first ck_mgt edge is edge 8,
the same after reset and after scan. The reset controller releases every domain
on a fixed phase (4.2), so the slice's behaviour after reset is the same from
any start state.

2.4 Modes and constraints
-------------------------

The two modes are ``func`` (scan_mode 0, scan_en 0) and ``shift`` (scan_mode 1,
scan_en 1), each with its own SDC. ck_tsv and ck_mgt are created once each as
generated clocks on all their gate outputs with ``-edges {1 2 5}`` and
``{1 2 9}`` of ck_core, and ck_tsv_out0 to ck_tsv_out3 as generated clocks on
their output ports. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps. Paths between ck_core, ck_tsv and ck_mgt are synchronous and
fully timed, with no multicycle path: a ck_core to ck_tsv path has one ck_core
period for setup and a same-edge hold check. Port delays are set against the
mean clock arrival at the port registers, with ck_tsv for every dg port. The
budgets are 375 ps at the host ports, 850 ps at the dg ports and 470 ps at the
pass-through ports, with BUFx2_ASAP7_75t_R as driver and 4 fF as load at every
port.

3 Units and pipeline
====================

3.1 Units
---------

One module sits in each file under ``rtl/``. The units are listed in the
following table in the order of the data flow.

=================  ======  =======  ======================================================
Unit               Copies  Clock    Function
=================  ======  =======  ======================================================
host_port          4       ck_core  request input registers, opcode check, framing check,
                                    response registers with a 3-entry skid
steer              4       ck_core  registered mapping lookup, tag port field, request
                                    held whole (both beats) for the crossbar
map_table          4       ck_mgt   MAP_DEPTH entries, local ck_mgt gate
write_xbar         1       ck_core  4x4, 168 bits, burst-atomic round-robin per group,
                                    grant registered one stage ahead of the data mux
group_egress       4       ck_core  burst assembly, command and write data queues,
                                    empty-queue bypass, output registers, command credits
die_port           4       ck_tsv   port registers, link state, local ck_tsv gate,
                                    forwarded clock
group_ingress      4       ck_core  crossing registers, read return queue and 64x8 tag
                                    array, bypass, read credits, outstanding read tags
read_xbar          1       ck_core  4x4 on the tag port field, burst-atomic, grant one
                                    cycle ahead from the queue heads
balance            1       ck_mgt   burst meters, shares, throttle
config             1       ck_mgt   packet decode, registers, responses to port 0
pass_through       1       ck_core  288 bits, two registers, no reset
clock_gen          1       root     clock mux, divider, scan_mode synchronizer
reset_ctrl         1       ck_core  reset synchronizers, quiesce, domain reset sequence
sram_128x64,       4, 8    ck_core  wrappers of fakeram7_128x64 and fakeram7_64x256
sram_64x256
clock_gate,        -       -        wrappers of the ICG cell, the clock mux, the reset
clock_mux,                          synchronizer and the 2-stage synchronizer
reset_sync,
sync_2ff
=================  ======  =======  ======================================================

3.2 Request path
----------------

The request path has the stages of the following table. Edge numbers count
from the edge that takes the first beat into the input register.

=====  ===========================  ===========================================
Edge   Stage                        Content
=====  ===========================  ===========================================
1      host_port input register     beat 0 (beat 1 follows one edge later)
2      steer register               lookup result, remapped command, beat 0
3      write_xbar grant register    on an A edge only, request complete
4      write_xbar output register   beat 0 (command), on a B edge
5      egress assembly              beat 1 beside the held beat 0, A edge
6      egress output register       SRAM read or bypass, B edge
7      die port register            ck_tsv edge, command on the pins
=====  ===========================  ===========================================

A request whose first beat is taken on a B edge waits one edge for its grant,
so the request latency is 7 or 8 ck_core cycles from the host's launch edge to
the die port's launch edge. A port's requests are granted in order. The steer
stage holds a request whole, so a write is granted only when its second beat
is present or in the input register, and its two beats reach the group on
consecutive edges.

A group takes at most one burst every two ck_core cycles, and the write
crossbar grants a group only on A edges, so each burst reaches the group's
egress with its first beat on a B edge. The egress therefore needs no input
buffer: every burst is written to its queues, or bypassed, on the B edge after
its last beat. A group is granted only while its queues have room for the
bursts in flight (``space``, registered) and while it is not throttled.

3.3 Egress queues and bypass
----------------------------

Each group's egress holds a command queue (128x64 SRAM, 128 entries) and a
write data queue (64x256 SRAM, 64 bursts). Both SRAMs are single-port and
clocked by ck_core. They are written on B edges and read on A edges. A write
burst takes one entry of each queue, and a read one command entry.

A command is popped on an A edge when its queue is not empty, a command credit
is available, the link is up, and the group is neither quiesced nor answering
lost reads (3.6). Both SRAMs are read at that edge, and the egress output
registers load on the following B edge: the command always, and the write
data only when the command is a write, which then advances the data queue. The
die port registers take the output registers on the next A edge.

The empty-queue bypass loads the output registers straight from the assembly
registers on the B edge at which a burst would be written. It is taken only
when the command queue is empty, no SRAM read is in flight, and a command
credit is available, and then command and data are bypassed together. Write
data therefore never leaves before or after its command: command and data of
a write always leave in the same ck_tsv cycle, and the data queue is popped
only with its own command.

3.4 Read return path
--------------------

The read return path has the stages of the following table.

=====  ===========================  ===========================================
Edge   Stage                        Content
=====  ===========================  ===========================================
1      die port input register      ck_tsv edge (A)
2      ingress crossing register    ck_core, B edge
3      ingress output register      SRAM write or bypass, A edge
4      host response register       beat 0 through the read crossbar
5      host response register       beat 1
=====  ===========================  ===========================================

The read return queue (64x256 SRAM) is written on A edges and read on B edges.
The die's read tag is kept in a 64x8 register array beside it, written and read
in the same slots, because the macro holds exactly the 256 data bits.

The read crossbar grants one queue entry to each host port at a time. It
forms the grant from the tag at each queue head, so an entry is read from the
SRAM only once its port has granted it: a queued entry is granted on a B edge
and read from the SRAM on the same edge, and a bypassed entry is granted on an
A edge from the crossing register. Beat 0 goes to the host response register
straight from the SRAM output or the crossing register, and only beat 1 is held
in the ingress output register, because the SRAM output is valid for one
cycle only. A group delivers one entry (two beats) every two ck_core cycles,
which is its full bandwidth.

The grant does not look at host{p}_rsp_ready, to keep the pin off the path to
the SRAM read enable. Each host response register therefore has a 3-entry skid
behind it, which covers the beats already granted when the host stops. The
host port's own one-beat responses (configuration, error) wait for a free
response slot. On port 0 an ERROR response also waits while a configuration
packet is pending, so that its CFG_OK or ABORT always has a slot.

3.5 Transfers between clocks
----------------------------

Every ck_core and ck_tsv transfer is register to register, with the
registers next to each other. ck_core registers that feed ck_tsv registers
load on B edges only and hold across the following A edge. ck_core registers
that take ck_tsv data load on B edges only. The crossings are listed in the
following table.

=========================================  =====  ==========================
Crossing                                   Bits   Direction
=========================================  =====  ==========================
egress output to die port (command, data)  322    ck_core to ck_tsv
die port to ingress (data, tag, valid)     265    ck_tsv to ck_core
credits, link state                        4      both
=========================================  =====  ==========================

With four groups this gives 2,048 bits of queue data and about 2,360 crossing
pairs in all.

Transfers with ck_mgt are rate-matched, because ck_core holds the divider
phase. A ck_core to ck_mgt transfer (a configuration request, a burst count)
is held in its ck_core register until a ck_mgt edge has taken it. A ck_mgt to
ck_core transfer (a configuration response, a throttle) is taken once a ck_mgt
period, on the B edge after the ck_mgt edge. The burst meters add ck_core
pre-counts, each covering one ck_mgt period, so no burst is counted twice or
missed. The steering lookup reads the ck_mgt mapping registers every ck_core
cycle and registers the result, so the quarter-rate paths end in one register
stage next to each port.

3.6 Link state and lost reads
-----------------------------

Each die port keeps ``link_ready`` (low while its ck_tsv domain is in reset)
and the registered ``die_ready`` input, and the link is up while both are high.
The link state crosses to ck_core like the data. While the link is down, the
egress clears its command credit count and pops nothing, and the ingress
clears its granted read credits and grants none. When the link comes up the
ingress grants 64 credits less the entries held in its SRAM, at most one a
ck_tsv cycle.

Each ingress keeps a 256-bit vector of outstanding read tags, set when its
egress pops a read command and cleared when read data with that tag arrives.
When the link goes down, the ingress waits until the read data already in its
queue has left, then steps a counter over the 256 tags, one every two
cycles (the lookup of the tag is registered for timing), and answers every tag
still set with a one-beat LINK_ABORT response through the read crossbar. Its
egress pops nothing until the vector is empty, which takes at most about 512
cycles plus the answers. The vector needs no ordering from
the die and no limit on outstanding reads.

The die port takes the die_ready pin at each ck_tsv edge, and the link is up
at a ck_tsv edge when its own link_ready register and die_ready are both high
and the die link reset is released. The reset controller holds link_ready low for at least two ck_tsv
cycles on every reset of the link, because a single low cycle lets a credit
granted before the reset survive it.

3.7 Balance and configuration
-----------------------------

The balance unit keeps, for each group, a burst count for the current window,
the share, and a throttle bit that is carried to the write crossbar once a
ck_mgt period. The window counter runs in ck_mgt cycles. A share is at least
one burst a window, so port 0 always progresses.

The configuration unit takes one packet at a time from port 0, held in ck_core
until a ck_mgt edge, performs the access in the ck_mgt domain, and returns the
response, which host port 0 takes once. The mapping tables are written by the
configuration unit only, and are reset by rst_n alone. A table is never
written while its domain is in reset.

4 Resets
========

4.1 Synchronizers and domain resets
-----------------------------------

The three reset pins are each synchronized into ck_core by a 2-stage reset
synchronizer (``reset_sync``, asynchronous assertion), because ck_core runs
from the spine through every reset. The reset controller ``reset_ctrl`` then
drives the domain resets as ck_core registers, given in the following table.
Registers use their domain reset synchronously, because no ASAP7 scan flop has
a reset pin. The divider gates are not gated by reset, so each divided domain
receives its own edges while its reset is asserted.

=============  =========================================  =====================
Domain reset   Asserted by                                Clears
=============  =========================================  =====================
core           rst_n                                      ck_core registers
tsv            rst_n, rst_tsv_n                           ck_tsv registers
mgt            rst_n, rst_mgt_n                           ck_mgt registers
map            rst_n                                      mapping tables
=============  =========================================  =====================

4.2 Sequences
-------------

The reset controller runs each sequence to its end, however short the pin's
pulse, so the only rule at the pin is the minimum low time of 4 ck_core cycles
that the synchronizer needs.

* rst_n asserts every domain reset two edges after the pin falls. After the
  synchronized release the divider realigns (2.3), and the controller releases
  the tsv, mgt and map resets on a ck_mgt edge at least two ck_mgt periods
  later, then the core reset, so every divided domain leaves reset a full
  divided period before its first functional edge. Host ready rises after all
  domains are released.
* rst_tsv_n first quiesces the egress (no pops), lets the command already in
  the output registers reach the die port, and then asserts the tsv reset on
  an A edge for at least two ck_tsv edges and until the synchronized pin
  rises. The release is on an A edge.
* rst_mgt_n first drops host ready on every port, lets a transfer already
  held for the ck_mgt domain be taken, and then asserts the mgt reset on a
  ck_mgt edge for at least two ck_mgt edges and until the synchronized pin
  rises. A configuration packet that was taken and not answered when the mgt
  reset is asserted is answered with ABORT by host port 0.

4.3 Scan exit
-------------

An unscanned flag in ``clock_gen`` is set while scan_mode is high and cleared
only at the end of an rst_n sequence. While scan_mode or the flag is high,
every handshake output of the interface document's section 7.2 is forced low
at the port, so arbitrary shifted state cannot send commands, responses or
credits before the reset has cleared it.

5 Floorplan
===========

5.1 Outline
-----------

The core is a rectangle of about 2:1, long side east-west, sized for 46%
starting utilization (cells and macros over the core area). Its width is set by
the macro row. One group needs 33.25 + 12 + 33.25 = 78.5 um for its two 64x256
macros and their shared channel, so four groups with halos need at least 320
um. The flow derives the height from the synthesized area. The macros give
the following area.

================  =====  ==============  ============
Macro             Count  Size (um)       Area (um2)
================  =====  ==============  ============
fakeram7_64x256   8      33.25 x 46.80   12,449
fakeram7_128x64   4      16.72 x 21.60   1,445
Total             12                     13,894
================  =====  ==============  ============

5.2 Placement
-------------

Each die group owns a column of one quarter of the width, group 0 at the
west. Its two 64x256 macros sit flush with the north core edge, the write data
queue mirrored (MY) and the read return queue unmirrored, so that both pin
edges face a shared channel of 12 um. The 128x64 command queue sits
below the channel mouth. The die port and crossing registers sit in the
channel and in the band south of the macros, under the group's north pins.
About 1,040 SRAM pin wires leave each channel through its mouth, so the mouth,
the lowest 4.32 um of the channel and a 3 um band beside the command queue's
pin edge carry soft placement blockages that keep logic out of them.
Macros block M1 to M4, so die port wires reach the band over the macros on M5
and M7.

Host port p owns the south end of column p, with its steering registers and
mapping table and the read crossbar output for port p. The crossbars run
north-south on M5 and M7. The pass-through registers form a band through the
middle, stage 1 at the west edge and stage 2 at the east edge, with the bus on
M4 and M6 between them. Configuration and balance sit near port 0, and the
clock generator at the south edge centre.

5.3 Pins
--------

South pins are host0 to host3 from west to east, with the clock, reset and
test pins between host1 and host2. North pins are dg0 to dg3 and ck_tsv_out0
to ck_tsv_out3 over their columns, and rst_tsv_n at the centre. Signal pins
use M5 on the north and south edges and M4 on the west and east edges. Each
pass_east bit lies at the height of the same pass_west bit, so that abutting
copies meet bit for bit. M7 straps are the supply pins.

6 Clock tree
============

The three functional trees are built from the root with matched insertion
delay. The budget at SS is given in the following table.

=======================================  =========  ===============
Segment                                  ck_core    ck_tsv, ck_mgt
=======================================  =========  ===============
port buffer and clock mux                30 ps      30 ps
ck_core tree to the leaf or the gate     300 ps     240 to 280 ps
local gate and its subtree                          80 to 110 ps
insertion limit                          350 ps     420 ps
=======================================  =========  ===============

Each local gate is tapped one or two levels above the ck_core leaves, so that
at every crossing pair the divided clock arrives 0 to 20 ps after ck_core at
both SS and FF. The ck_tsv to ck_core direction then has hold margin, and each
ck_core to ck_tsv bit needs at most one hold buffer. The targets are 80 ps of
skew within each domain, and an arrival difference of at most 60 ps at every
crossing pair at SS and FF. The SRAM clock pins are hung on the register tree.

7 Scan
======

Scan replaces every functional register except the reset synchronizers, the
scan_mode synchronizer, the registers of the clock generator (divider and scan
exit flag), the enables of the divider gates (``gate_enable``) and the local
copies of the output hold (``hold_outputs``). These must keep their values
while the chains shift, so that no divided period is cut short and no
handshake output is released when scan_mode falls. The chains are stitched by location after
global placement, each within one clock domain's registers, with at most 800
registers each. Functional clock gates take scan_en as test enable, and the
divider gates scan_mode.

8 Power
=======

The grid has M1 rails, M5 and M6 straps, and M7 straps that are the block's
supply pins, with a macro grid over each SRAM. The static drop limit is 3% a
rail at SS, counting 4 mW for each 64x256 macro and 1 mW for each 128x64
macro. SLVT cells are at most 28% of all cells, and LVT is unrestricted.

9 Verification
==============

A Python reference model (``model/``) follows this document and the interface
document at transaction level. The self-checking testbench compares the
slice against it with a scoreboard (nothing lost, duplicated or misrouted,
order per group, tags). Its runs are listed in the following table.

================  ===============================================================
Run               Content
================  ===============================================================
workload          write phase and read phase, each port rotating over the groups;
                  prints write_gbps, read_gbps, request and read latency
group             one group at full load with host response back-pressure;
                  prints group_gbps
mixed             reads and writes together; prints mixed_gbps
random            random ports, groups and kinds; prints random_gbps
config            every register, ERROR on ports 1 to 3, a throttle at a 25%
                  share measured, a group at the minimum share with port 0
                  still answered
resets            each reset alone in mid-traffic and in each cycle of a
                  transfer between clocks, at the minimum length, alone and
                  together, from a random start state, with an access in the
                  first cycle after each
================  ===============================================================

The project's own simulations add the divider phase simulation (both dividers
in phase with ck_core after reset and after scan exit, every divided period
measured) and a four-state simulation in which no control output is unknown
after reset.

9.1 Link model
--------------

The die link protocol of section 3.6 and the interface document's section 5 is
model-checked in Murphi (``make model``, outside CI) at the smallest size at
which requests collide: one group, two host ports with three tags between
them, a command queue of two entries, and two credits each way. Resets may hit
either side in any ck_tsv cycle. The model checks that every read taken from a
host is answered exactly once unless rst_n discards it, that no credit count
exceeds the other side's free space, that no message arrives that its receiver
does not expect, that data travels with its own tag, and that queued commands
drain once resets end. It found three rules that are now in the interface
document's section 5.4: link_ready and die_ready each stay low for at least two
ck_tsv cycles, and the die discards its unperformed commands when it sees the
link down. Its run took 644,449 states and 39 s.

The model leaves out the ck_core pipeline (crossing and link-state registers
are folded into a one-cycle channel), the full queue sizes and the 127-credit
limit, write data and addresses, the other groups, the crossbars, throttle,
configuration and scan. Its drain check follows one eager schedule rather than
a full liveness proof. A fourth tag was checked for safety only, because the
full check then runs past five minutes. The egress slots and bypass are not
modelled; the testbench covers them.
