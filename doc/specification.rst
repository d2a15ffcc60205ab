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
pin. Its root switch (``clock_mux``) gives the root clock, which is scan_clk
while scan_mode is high and ck_core otherwise, and which drives the ck_core
tree directly. Each clock passes the switch through a gate that takes its
enable only while that clock is low, so the switch never cuts a pulse or adds
an edge, and it completes with ck_core running or stopped low.

* ck_core passes an integrated clock gate. Its enable comes from a 2-stage
  synchronizer (``reset_sync``) that scan_mode clears at once and that is
  released on the second ck_core rising edge after scan_mode falls. A rise of
  scan_mode therefore drops ck_core at once while it is low and otherwise at
  its next falling edge. Counting the first ck_core rising edge after
  scan_mode falls as edge 1, the first ck_core edge on the root is edge 3.
  The synchronizer is clocked by ck_core or scan_clk, which is low outside
  scan, while scan_mode holds it clear inside scan.
* scan_clk passes an AND gate enabled by scan_mode. This is clean because
  scan_mode changes only while scan_clk is low. The first scan_clk rising
  edge comes at least 2 ns after scan_mode rises, when the last ck_core pulse
  has ended and ck_tsv_out{g} keeps its 1.8824 ns least period, and scan_clk
  stays low for at least 1 ns after scan_mode falls (interface document,
  section 7.2). A session holds at least two scan_clk edges, which realign the divider
  and load every divider gate enable with the closed value that scan exit
  needs.

scan_mode is asynchronous to ck_core. The switch takes it directly, and every
other reader takes it behind the buffer ``u_scan_mode_buffer``, at which the
func constraints hold it (2.4). A rise of scan_mode whose cleared enable
reaches the ck_core gate within the setup and hold window of the gate's latch
at a ck_core rising edge can shorten that edge's pulse or leave it out, as at
any clock gate with an asynchronous enable. The interface document, section
7.2, gives that window at the pins. The scan session that follows leaves
every register arbitrary until rst_n in any case (4.3).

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

Each divided clock is made by local clock gates (``clock_gate``), placed with
the registers that they clock and fed from the ck_core tree of their region.
Every crossing between ck_core and a divided clock is cut into lanes. A lane
contains a slice of the crossing on both sides, its own copy of each control
register that the slice pairs with, and its own gate, which clocks only the
lane's divided registers. The gates are listed in the following table, with
g the die group, l the lane (0 to 7) and p the host port.

======  =============  =======================================  =====  ====================================================
Clock   Lane           Gate                                     Count  Divided registers
======  =============  =======================================  =====  ====================================================
ck_tsv  control        ``u_die<g>.u_tsv_gate``                  4      ``cmd_q`` bits 39 to 28, link state, credits, read
                                                                       tag and valid, output hold, and the forwarded clock
                                                                       ck_tsv_out{g}
ck_tsv  command        ``u_die<g>.g_cmd_lane.u_tsv_gate``       4      ``cmd_q`` bits 27 to 0
ck_tsv  write          ``u_die<g>.g_write_lane[l].u_tsv_gate``  32     write data bits 32l+31 to 32l
ck_tsv  read           ``u_die<g>.g_read_lane[l].u_tsv_gate``   32     read data bits 32l+31 to 32l and
                                                                       ``read_valid_lane_q[l]``
ck_mgt  configuration  ``u_config.u_mgt_gate``                  1      configuration and balance
ck_mgt  mapping        ``u_map<p>.u_mgt_gate``                  4      mapping table of port p
======  =============  =======================================  =====  ====================================================

Each die port therefore has 18 ck_tsv gates, 72 in all, and ck_mgt keeps the 5
gates of release 1.1. Release 2.0 had a single control lane with 56 registers
a side, and the gate and leaf cells strong enough to drive them directly moved
its offsets about 13 ps from SS to FF (run r26). The low command bits
therefore have a lane of their own, the command lane. The control lane holds
28 divided registers and pairs with 28 ck_core registers, and the command lane
holds 28 and pairs with 29. The control registers are copied into the lanes as
the following table lists. Every copy is loaded from the same source on the
same edge as its original, and synthesis keeps the copies apart, so every port
and register behaves as in release 1.1. The originals of ``send_valid``,
``send_write`` and ``read_valid_q`` serve the control lane, and those of
``mgt_reset`` and ``output_hold`` the ck_core registers that read them. The
single ``tsv_reset`` and ``map_reset`` registers of release 1.1 had no ck_core
reader and became the per-group and per-table copies.

===================================  ===========  =======  ================  =============================
Copy                                 Unit         Clock    Copies            Paired with
===================================  ===========  =======  ================  =============================
``send_valid_lane[l]``               egress       ck_core  8 a group         die port write data of lane l
``send_write_lane[l]``               egress       ck_core  8 a group         die port write data of lane l
``send_valid_cmd``                   egress       ck_core  1 a group         command lane of the group
``read_valid_lane_q[l]``             die port     ck_tsv   8 a group         ingress crossing register
                                                                             bits of lane l
``tsv_reset[g]``                     reset_ctrl   ck_core  1 a group         control lane of group g
``tsv_reset_lane[g][l]``             reset_ctrl   ck_core  8 a group         read lane l
``output_hold_group[g]``             clock_gen    ck_core  1 a group         control lane of group g
``mgt_reset_config``                 reset_ctrl   ck_core  1                 configuration gate
``mgt_reset_map[p]``                 reset_ctrl   ck_core  4                 mapping table gate of port p
``map_reset[p]``                     reset_ctrl   ck_core  4                 mapping table of port p
===================================  ===========  =======  ================  =============================

Lanes are 32 bits wide. The SRAM data pins of one lane then lie within 1.5 um
(pin pitch 0.048 um), and a lane holds about 34 ck_core and 33 ck_tsv
registers, a load that one leaf buffer and one gate can drive. Section 6.5
derives the width from the lane budget.

Each gate has its own enable register ``gate_enable``, placed beside it and
loaded with ``tsv_next`` (or ``mgt_next``) one cycle early, so the divided
clocks rise on ck_core rising edges, carry one gate delay, and are high for
one ck_core high phase. The test enable of every divider gate is scan_mode,
so every register receives every scan_clk edge in shift mode.

A register that pairs with gates in two regions cannot be copied apart,
because each copy would still pair with both gates. It is retimed instead.
The configuration unit reads each group's link state through a ck_core
register of its own (``link_up_q``), which is loaded one ck_core cycle after
the ingress's ``link_up`` and placed in the configuration lane. STATUS[7:4]
therefore follows the link one ck_core cycle later than in release 1.1. The
frame-error registers of the host ports pair only with the configuration gate,
and are placed in the configuration lane instead of at their ports.

2.3 Divider phase after reset and scan
--------------------------------------

The divider runs through rst_n, so after the first edges from power-up
(interface document, section 5.5) the die side never receives a period shorter
than nominal. Whether those first edges pass rests on the power-up values of
each gate's enable register and of the divider's counter, which rst_n does not
clear, and the root switch passes its first ck_core edge at the first, second
or third ck_core edge after power-up, as its synchronizer powers up (2.1). The
phase is realigned once, on the first root edge after the synchronized rst_n
is released and after the synchronized scan_mode falls: the counter, which
runs two edges ahead of the gates, is then loaded so that the gates act as if
the edge before the new phase had been a coincident ck_tsv and ck_mgt edge.
The realigning edge is never a divided edge. From any phase this load only
lengthens the current ck_tsv and ck_mgt periods, by 0 to 3 ck_core cycles, and
never shortens one. Counting the first ck_core edge after the pin rises as
edge 1, the new phase starts at edge 5, the first ck_tsv edge is edge 6 and
the first ck_mgt edge is edge 8. After scan_mode falls the root starts at edge
3 (2.1), so the new phase starts at edge 7, the first ck_tsv edge is edge 8
and the first ck_mgt edge is edge 10, in whichever ck_core phase scan_mode
falls. The scan_mode synchronizer is a reset synchronizer on the root that
scan_mode sets at once, so a scan session without a scan_clk edge realigns the
phase too. The reset controller releases every domain on a fixed phase (4.2),
so the slice's behaviour after reset is the same from any start state.

2.4 Modes and constraints
-------------------------

The two modes are ``func`` (scan_mode 0, scan_en 0) and ``shift`` (scan_mode 1,
scan_en 1), each with its own SDC. The func SDC holds scan_mode at
``u_scan_mode_buffer``, so the pin's path into the root switch's synchronizer
stays timed as an asynchronous input, bounded to one ck_core period without
the clock tree and with no hold check, like the reset pins. ck_tsv and ck_mgt are created once each as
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
die_port           4       ck_tsv   port registers, link state, 18 ck_tsv gates,
                                    forwarded clock
group_ingress      4       ck_core  crossing registers, read return queue and 64x8 tag
                                    array, bypass, read credits, outstanding read tags
read_xbar          1       ck_core  4x4 on the tag port field, burst-atomic, grant one
                                    cycle ahead from the queue heads
balance            1       ck_mgt   burst meters, shares, throttle
config             1       ck_mgt   packet decode, registers, responses to port 0
pass_through       1       ck_core  288 bits, two registers, no reset
clock_gen          1       root     root switch, divider, scan_mode synchronizer
reset_ctrl         1       ck_core  reset synchronizers, quiesce, domain reset sequence
sram_128x64,       4, 8    ck_core  wrappers of fakeram7_128x64 and fakeram7_64x256
sram_64x256
clock_gate,        -       -        wrappers of the ICG cell, the root switch, the
clock_mux,                          buffer that holds scan_mode and the reset
mode_buffer,                        synchronizer
reset_sync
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

With four groups this gives 2,048 bits of queue data. The timer finds 7,572
crossing register pairs in the release 2.0 layout, 5,596 with ck_tsv and
1,976 with ck_mgt, because one control register pairs with every data
register of its lane.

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

The outline, pin positions, macro placement and power grid are those of
release 1.1, so the LEF abstract and the pin order seen by the base die do not
change. The core and die sizes are fixed figures, given in the following
table.

===============  ===============================================
Item             Value
===============  ===============================================
Core             326.322 x 164.160 um (6,043 sites by 608 rows)
Die              330.642 x 168.480 um, 2.16 um margin each side
Die area         55,706.6 um2, goal at most 55,710 um2
===============  ===============================================

The core is a rectangle of about 2:1, long side east-west. It is not derived
from the synthesized area, because a derived width stays at release 1.1's
6,043 sites only within a band of about 8 um2 of cell area, and one more site
column gives a die of 330.696 x 168.480 um, or 55,715.7 um2, which exceeds the
goal. The width still meets the macro row. One group needs 33.25 + 12 + 33.25 = 78.5 um
for its two 64x256 macros and their shared channel, so four groups with halos
need at least 320 um. The height is 76 steps of 2.16 um, which fit both the
rows and the 0.048 um track grid of M4, so the macros flush with the north edge
keep their pins on the tracks. The floorplan stage reports the starting
utilization (cells and macros over the core area) from the synthesized area.
It was 45.7% in release 1.1 against the 46% target, and the placement check
accepts 45% to 52%. The macros give the following area.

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
edges face a shared channel of 12 um. The 128x64 command queue sits below the
channel mouth. The die port and crossing registers sit in the channel and in
the band south of the macros, under the group's north pins. About 1,040 SRAM
pin wires leave each channel through its mouth, so the mouth, the lowest 4.32
um of the channel and a 3 um band beside the command queue's pin edge carry
soft placement blockages that keep logic out of them. Macros block M1 to M4,
so die port wires reach the band over the macros on M5 and M7.

The registers of each lane (2.2) are placed as one cluster of about 8 x 6 um,
with the lane's leaf buffer and gate inside it. A write or read lane's cluster
lies next to the SRAM pins of its 32 bits, and the clusters of the control and
command lanes under the group's north pins. The configuration lane sits with
configuration and balance, and each mapping table's lane beside its table.

Host port p owns the south end of column p, with its steering registers and
mapping table and the read crossbar output for port p. The crossbars run
north-south on M5 and M7. The pass-through registers form a band through the
middle, stage 1 at the west edge and stage 2 at the east edge, with the bus on
M4 and M6 between them. Configuration and balance sit near port 0, and the
clock generator at the south edge centre.

5.3 Pins
--------

Every signal pin is placed at its release 1.1 position, from a table
generated from the routed release 1.1 layout (``flow/pin_table.txt``). The
table holds the following order. South pins are host0 to host3 from west to
east, with the clock, reset and test pins between host1 and host2. North pins
are dg0 to dg3 and ck_tsv_out0 to ck_tsv_out3 over their columns, and
rst_tsv_n at the centre. Signal pins use M5 on the north and south edges and
M4 on the west and east edges. Each pass_east bit lies at the height of the
same pass_west bit, so that abutting copies meet bit for bit. M7 straps are the
supply pins. The floorplan stage stops on a port that has no pin in the table.

5.4 Spare cells
---------------

Spare cells are placed after global placement, so that a later change can be
made on the metal layers alone. They amount to about 1% of the logic cells, in
clusters of 15 cells. The clusters sit on a grid whose count follows from the
logic cell count and whose pitch is kept small enough that the centre of a grid
cell lies within 30 um of its corners. A node that falls on a macro, its halo
or a placement blockage moves to the nearest free rows within half a pitch, or
is dropped. Each SRAM channel lies beyond the grid's reach, so it gets a
cluster of its own a third of the way down from its top. Every input of a
spare cell is tied low by the tie cell of its cluster, including the clock and
data inputs of the flops, and every output is left open. The instances are
named ``spare_*``, so they are found by name, and are fixed after
legalization. A cluster contains the cells of the following table.

=====================  =========  ========================
Cell                   A cluster  Master
=====================  =========  ========================
NAND2                  2          NAND2x1_ASAP7_75t_R
NOR2                   2          NOR2x1_ASAP7_75t_R
INV                    2          INVx1_ASAP7_75t_R
BUF                    2          BUFx2_ASAP7_75t_R
AO21                   2          AO21x1_ASAP7_75t_R
OA21                   2          OA21x2_ASAP7_75t_R
Flop                   2          DFFHQNx1_ASAP7_75t_R
Tie low                1          TIELOx1_ASAP7_75t_R
=====================  =========  ========================

On the release 2.0 placement this gives 54 grid clusters on a pitch of 32.6 x
27.4 um and 4 channel clusters (58 clusters, 870 cells, 1.15% of the logic
cells), and every logic cell lies within 21.5 um of a cluster. A change that
uses a spare flop on a crossing must choose the lane's gate and leaf cells
again.

6 Clock tree
============

6.1 Tree top
------------

The tree builder builds the ck_core tree from the root switch at the south edge
centre down to the registers and to one sink for each lane, and balances the
lanes against the rest of the tree. The insertion budget at SS is given in
the following table.

==============================================  =========  ===============
Segment                                         ck_core    ck_tsv, ck_mgt
==============================================  =========  ===============
port buffer and root switch                     30 ps      30 ps
tree to the lane's parent net                   270 ps     270 ps
leaf buffer or gate, with its net               40 ps      60 ps
insertion limit                                 350 ps     420 ps
==============================================  =========  ===============

The targets are 80 ps of skew within each domain, an arrival difference of at
most 60 ps at every crossing pair at SS and FF, and a window in which the
divided clock arrives 0 to 20 ps after ck_core at every crossing pair at both
corners. Inside the window the ck_tsv to ck_core direction has hold margin,
and each ck_core to ck_tsv bit needs at most one hold buffer.

A designed trunk, with a root buffer at the mux, two spine buffers and one
tap buffer at the register centroid of each clock region, was built as the
second attempt of release 2.0 (run r17). With the tree builder below its taps
it reached 380.8 ps of ck_core insertion and 129.4 ps of skew at SS at the
tree stage, and shift mode then needed 12,411 hold buffers. It remains in the
flow as the setting ``clock_trunk`` and is off in release 2.0.

6.2 Lanes
---------

Each lane has a leaf buffer for its ck_core registers and its divider gate
for its divided registers, with no further buffer below either, except that
a lane side of more than 100 registers has a tree of its own below its
driver: the configuration lane's two sides (109 ck_core and 327 ck_mgt
registers) and the mapping table gates (128 each). Driven directly, those
sides reached 79.7 to 81.7 ps of clock pin slew at TT against sign-off's
60 ps (run r22). A lane with trees on both sides hangs one tree level higher
than the other lanes, since its trees put its registers some 50 ps later
(run r23). While the tree is built, a lane
buffer drives the leaf buffer and the gate, so that the tree builder sees the
lane as one sink. After the tree is built the lane buffer is removed, and the
leaf buffer and the gate hang on the tree net that fed it, the lane's parent
net. Both sides of every pair in the lane then see the same tree down to that
net. The lane's registers and gate are placed as one cluster (section 5.2),
and after the tree is built every cell of a lane is fixed in place and kept
from resizing. A register that repair resized or that legalization moved
would change the load on its leaf buffer or gate, and the shift mode hold
buffers had moved lane offsets by 5 to 9 ps in this way (run r18).

The gate cell and the leaf buffer cell are chosen for each lane from the
candidates of the following table, in two timing sessions, one with the SS
corner alone and one with the FF corner alone. A session with both corners
loaded gives a divided clock the slow corner's latency up to its gate at the
fast corner too, so it is not used for the choice. A third session, at TT,
gives the clock pin slew. Each pair is judged on three bounds: its crossing
pairs inside 1 to 18 ps at SS and 2.5 to 18 ps at FF (the choice reads mean
arrivals, and the crossing report's derated late arrivals read up to 3 ps
higher at SS and, in two read lanes of run r26, 1.1 ps lower at FF); the
worst clock pin slew of the lane's registers within 55 ps at TT; and the
lane's ck_core registers, and for scan_clk its divided registers, in a span
of 68 ps centred on the ck_core registers outside the lanes, with its
ck_core registers no later than 328 ps at SS, so that the lanes keep the
skew and insertion limits of section 6.1 on mean arrivals with margin. The
choice keeps the pair with the least sum of excesses over the slew and span
bounds, which stand for limits of the specification, then the one with the
least excess over the window, which is the plan's, then the one deepest
inside the window. Summed with the window's excess, the span's let five
lanes of run r29 leave the span, and scan_clk skew at SS reached 84.7 ps. It
is made at the tree stage on
placement wires and made again on the global routes, ahead of the last
repair. On the routed and extracted layout it is made a third time, and only
the lanes whose present cells miss a bound take new cells of the same size
in another threshold voltage, in an edit round of the ECO stage that
reroutes the nets it touches.

==========  ======================================================================
Cell        Candidates
==========  ======================================================================
Gate        ICGx3, ICGx4, ICGx5, ICGx5p33DC, ICGx6p67DC and ICGx8DC in LVT,
            ICGx4, ICGx5, ICGx6p67DC and ICGx8DC in RVT
Leaf        BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8, BUFx10, BUFx12, BUFx12f and BUFx16f
            in LVT, BUFx2, BUFx4, BUFx6f, BUFx12, BUFx12f and BUFx16f in RVT
==========  ======================================================================

6.3 SRAM clocks
---------------

Each SRAM clock pin is fed from the ck_core tree two levels above the
registers, through a buffer of its own beside the nearest ck_core leaf buffer
that is not a lane's. The branch keeps the pin's clock early, which meets the
SRAM's 50 ps input hold without long buffer chains, and keeps the macro's load
off the lane nets.

A strong clock cell in the last sites of a row that ends at an SRAM draws its
current from the far end of the row's M1 rail. The ECO stage therefore moves
each SRAM clock buffer 6 um further from its SRAM's centre (VDD drop 3.13% in
run r24, 2.17% in run r26), and each lane leaf buffer within 3 um of an SRAM
6 um along its row, away from it (VSS drop 3.26% in run r31, 2.07% in run
r32). The move comes after the lane choice. Lane gates stay, since a gate
moved 6 um from its registers put the clock pin slew at TT at 66.1 ps, over
sign-off's 60 ps (run r33).

6.4 Routing rule
----------------

Every clock net is routed with a non-default rule that keeps the minimum width
and doubles the spacing on every layer, because the kit's width tables allow
no doubled width. The widths are given in the following table.

=====  =============  ==========================  ==========  ============
Layer  Minimum width  Widths allowed (LEF table)  Rule width  Rule spacing
=====  =============  ==========================  ==========  ============
M4     0.024 um       0.024, 0.12, 0.216 um       0.024 um    0.048 um
M5     0.024 um       0.024, 0.12, 0.216 um       0.024 um    0.048 um
M6     0.032 um       0.032, 0.16, 0.288 um       0.032 um    0.064 um
M7     0.032 um       0.032, 0.16, 0.288 um       0.032 um    0.064 um
=====  =============  ==========================  ==========  ============

A doubled width (0.048 um on M4 and M5, 0.064 um on M6 and M7) fails the
kit's DRC deck. The global router has no order among nets, so clock nets are
routed together with the signal nets and the lanes are judged again on the
global routes and after extraction.

6.5 Lane budget
---------------

The divided arrival at a lane's pairs is the ck_core arrival plus the offset
of the gate over the leaf buffer, give or take the skew of each leaf. The
offset is made of cell delay, so it shrinks from SS to FF. The lane budget at
each corner is therefore the skew of the lane's ck_core leaf, plus the skew of
its gate's net, plus the change of the offset from SS to FF. It must fit in the
20 ps window with margin.

The budget is derived from the kit's NLDM Liberty, for the rising clock edge,
with the loads and conditions of the following table. The wire capacitance is
the M5 figure of the flow's RC settings.

======================================  ==============  ==============
Item                                    SS              FF
======================================  ==============  ==============
Library corner                          0.63 V, 100 C   0.77 V, 0 C
Flop clock pin (SDFHx1_ASAP7_75t_R)     0.448 fF        0.519 fF
Wire, 10 um at 0.172 fF/um              1.72 fF         1.72 fF
Leaf buffer load, 34 pins and wire      16.94 fF        19.35 fF
Gate load, 33 pins and wire             16.49 fF        18.83 fF
Input slew at the parent net            40 ps           40 ps
======================================  ==============  ==============

The delays of the candidate cells at these loads are given in the following
table.

===================  ==========  ==========  =====  ===============
Cell                 SS (ps)     FF (ps)     FF/SS  SS slew (ps)
===================  ==========  ==========  =====  ===============
ICGx1_ASAP7_75t_R    129.3       62.4        0.48   237.0
ICGx1_ASAP7_75t_L    100.5       52.6        0.52   193.2
ICGx2_ASAP7_75t_R    80.9        40.8        0.50   121.3
ICGx2_ASAP7_75t_L    62.1        33.6        0.54   99.2
ICGx4_ASAP7_75t_R    62.1        33.7        0.54   65.5
ICGx4_ASAP7_75t_L    47.5        27.1        0.57   53.7
BUFx4_ASAP7_75t_R    71.8        40.5        0.56   69.4
BUFx4_ASAP7_75t_L    56.3        33.4        0.59   57.0
BUFx6f_ASAP7_75t_R   49.1        27.2        0.55   46.4
BUFx6f_ASAP7_75t_L   37.7        21.7        0.58   38.5
BUFx8_ASAP7_75t_R    55.6        32.9        0.59   40.8
BUFx8_ASAP7_75t_L    43.6        26.9        0.62   34.1
BUFx12f_ASAP7_75t_R  40.1        23.3        0.58   28.3
BUFx12f_ASAP7_75t_L  30.7        18.5        0.60   24.1
===================  ==========  ==========  =====  ===============

A gate's delay falls to about 0.5 of its SS value at FF and a buffer's to
about 0.6, so the offset changes little only where the gate is about as fast
as the buffer. The offsets of some pairs are given in the following table.

===================  ===================  ===========  ===========  ===========
Gate                 Leaf buffer          SS (ps)      FF (ps)      Change (ps)
===================  ===================  ===========  ===========  ===========
ICGx1_ASAP7_75t_R    BUFx4_ASAP7_75t_R    57.5         21.8         35.7
ICGx2_ASAP7_75t_R    BUFx4_ASAP7_75t_R    9.1          0.3          8.8
ICGx2_ASAP7_75t_L    BUFx4_ASAP7_75t_L    5.8          0.1          5.7
ICGx4_ASAP7_75t_R    BUFx8_ASAP7_75t_R    6.5          0.8          5.7
ICGx4_ASAP7_75t_L    BUFx8_ASAP7_75t_L    3.9          0.3          3.6
ICGx4_ASAP7_75t_L    BUFx12f_ASAP7_75t_R  7.4          3.8          3.6
ICGx4_ASAP7_75t_L    BUFx6f_ASAP7_75t_L   9.8          5.4          4.4
ICGx4_ASAP7_75t_L    BUFx12f_ASAP7_75t_L  16.8         8.6          8.2
===================  ===================  ===========  ===========  ===========

Release 1.1's gate cell (ICGx1_ASAP7_75t_R) is too weak for a lane, and its
offset change alone exceeds the window. The nominal pair is
ICGx4_ASAP7_75t_L over BUFx6f_ASAP7_75t_L. Its change is 0.8 ps larger than
that of the two best pairs, whose offsets at FF are only 0.3 and 3.8 ps, and it
keeps every pair of the lane more than 4 ps above 0 ps at FF. An input slew of
25 ps instead of 40 ps moves its offset at FF by less than 0.1 ps, because
both cells see the same slew.

The skew of each leaf is an Elmore estimate for a cluster of 8 x 6 um, with
the 33 or 34 pins on a 6 by 6 grid, a trunk on M3 along the long side, stubs on
M2 to each pin, and 1.5 times the straight wire length. It gives 1.06 ps at SS
and 1.17 ps at FF, where the pins load more. The leaf buffer and gate inputs on
the parent net differ by about 0.2 ps. The lane budget of the nominal pair is
given in the following table.

==========================================  ============  ============
Item                                        SS            FF
==========================================  ============  ============
Offset, gate over leaf buffer               9.8 ps        5.4 ps
ck_core leaf skew                           1.1 ps        1.2 ps
Gate net skew                               1.1 ps        1.2 ps
Offset change from SS to FF                 4.4 ps        4.4 ps
Lane budget                                 6.6 ps        6.8 ps
Arrival difference at the lane's pairs      8.8 to 10.9   4.2 to 6.6
==========================================  ============  ============

The budget takes about a third of the window, and the rest is held for
routing, extraction and the pad step. The lane width sets the load and the
cluster size, and with them the leaf skew and the offset change. The same
derivation for other widths, with the cluster's long side and the wire scaled
with the width, gives the following table.

==========  =================  ===========  ==========  ===========  ============  ============  ===========
Lane width  ck_core / ck_tsv   Leaf load    Leaf skew   Offset       Budget SS     Budget FF     ck_tsv
            registers          SS (fF)      SS (ps)     change (ps)  (ps)          (ps)          gates
==========  =================  ===========  ==========  ===========  ============  ============  ===========
16          18 / 17            8.9          0.4         2.7          3.6           3.7           136
32          34 / 33            16.9         1.1         4.4          6.6           6.8           72
64          66 / 65            33.0         4.8         7.8          17.4          18.4          40
==========  =================  ===========  ==========  ===========  ============  ============  ===========

A 64-bit lane leaves no margin, and its pairs at SS reach 21.5 ps with the
nominal pair. A 16-bit lane halves the budget but doubles the gates and the
lane copies. The lane width is therefore 32 bits.

6.6 Hold repair
---------------

Hold is repaired five times before routing, each time in a session that loads
SS and FF together: in shift mode and then in func mode on the tree stage's
placement wires, and in func, shift and func mode again on global routes. The
ECO stage repairs only the endpoints that still fail on the extracted layout,
below a margin of 2 ps, since the stage report read func hold at FF 0.4 ps
above sign-off on run r26 and 1.0 ps above it at pass_west[150] on run r34. Each repair pads only the endpoints below its margin.
Padded further, to keep slack in hand, every later repair padded again what
the earlier ones had left, and attempt 3 had 11,991 and 13,294 hold cells at
global route in two of its steps against 5,545 with this rule (run r30). Both
modes time the same pins, because the kit's scan flops have a hold check on D
that holds whatever the scan enable, and one on SI as well. A hold cell is a
buffer or one of the kit's delay cells, HB1xp67 to HB4xp67, which are barred
from every other step. At FF an HB4xp67 gives about 36 ps and a BUFx2 about 15
ps, at 1.4 times the area.

A setup repair on this flow resizes cells on met paths as well as on the
failing ones. Setup is therefore repaired only where func setup misses its
10 ps margin, and on global routes and in the ECO stage only the failing
paths are changed. On the global routes of attempt 2 (run r29) two such
sweeps resized 6,886 and 5,057 cells at a WNS of +15.6 and +19.8 ps, and the
hold repairs after them put in 5,183 hold cells.

Each hold margin covers the hold slack that an endpoint loses between its
repair and the routed, extracted layout. The loss is measured at every
endpoint in the repair's own kind of session against the sign-off's, one
corner a session with the sign-off SPEF (``make hold-slack hold-losses``).
It is taken at the endpoints that the repair left within 10 ps above its
margin, since those are the ones the margin protects. The losses of release
2.0's layout (run r27 on run r26) and of the first restitched layout (run
r29) are given in the following table, in ps.

======  ==============  ==========  ==========  ==========  ==========  ======
Mode    Repair          r26 worst   r26 99.9%   r29 worst   r29 99.9%   Margin
======  ==============  ==========  ==========  ==========  ==========  ======
shift   tree stage      10.7        8.8         17.8        17.8        13
func    tree stage      12.1        7.8         19.2        6.6         13
func    global route 1  10.7        7.1         16.2        7.0         14
shift   global route    13.4        9.8         20.4        12.5        14
func    global route 2  8.3         6.2         18.0        6.6         14
======  ==============  ==========  ==========  ==========  ==========  ======

The margin of a stage is the larger of its two modes' worst losses on run
r26, rounded up to the next ps. One margin serves both modes at a stage,
because a shift margin above the func one had the shift repair pad what the
func repair had left, with delay cells that cost func setup 109 ps (run
r30). The worst losses of run r29 are one endpoint,
``u_die0.read_data_q[184]``/SI, whose lane took new cells in the ECO stage
after routing, which moved its clock. It ended at +4.3 ps and needed no ECO
repair. Without that endpoint, every loss of run r29 lies within the
margins but one of the global-route shift repair, at an SRAM address input
of u_ingress0 (17.3 ps). On the release 2.1 layout (run r30), whose repairs
pad only to the margins, the worst near-margin losses are 13.2 to 18.8 ps and
their 99.9th percentiles 9.8 to 13.3 ps. The losses above the margins are at
five endpoints, pass-through registers (``u_pass.stage_west`` and ``stage_east``) and
read tag registers of u_die3, which end between +0.4 and +8.7 ps at FF with
the sign-off SPEF, so none needs an ECO repair. An endpoint
that loses more than its margin is repaired in the ECO stage, whose
insertions count in the hold cells. The two-corner session reads hold at FF
at most 21.6 ps lower than a session with FF alone, at the 99th percentile
2.8 ps (run r27), so the pessimism errs on the side of padding. The
specification keeps no residual hold margin beyond the SDC's 8 ps hold
uncertainty and 5% derate: routed hold must be 0 ps or more with both.

7 Scan
======

Scan replaces every functional register except those of the following table.
These must keep their values while the chains shift, so that no divided period
is cut short and no handshake output is released when scan_mode falls. The
spare flops are left out because their inputs are tied low.

==================================  ==========================================
Registers                           Instances
==================================  ==========================================
reset synchronizers                 ``u_reset_ctrl.u_sync_*``
clock generator                     every register of ``u_clock_gen``
                                    (scan_mode synchronizer, divider, scan
                                    exit flag, output hold)
enables of all 77 divider gates     every ``gate_enable``
local copies of the output hold     every ``hold_outputs``
spare flops                         ``spare_*``
==================================  ==========================================

The chains are stitched by location after global placement, each within one
clock domain's registers, with at most 800 registers each. Functional clock
gates take scan_en as test enable, and the divider gates scan_mode.

The placement stitch runs before any clock leaf exists, so most of its hops
join registers of two leaves (5,515 of 16,410 on the tree of run r28). Each
such hop carries the skew between its leaves into shift mode hold. Once the
tree is built the chains are therefore restitched. Each chain keeps its
registers, its ports and its first and last register. Between those, the
registers of one leaf net follow each other, each leaf is walked nearest
register first, and the next leaf is the one with the register nearest the
last one. The leaf of the last register comes last. On the tree of run r28
this leaves 944 hops across leaves, and the hold census of that run shows 512
hold cells on them against 2,988 in release 2.0 (run r27). No hop needs a
long chain of hold cells (none carries more than four), so no lockup latch is
used.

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
                  still answered, and a packet behind two reads of port 0 to
                  a throttled group that ports 1 to 3 keep busy, answered
                  within two windows
resets            each reset alone in mid-traffic and in each cycle of a
                  transfer between clocks, at the minimum length, alone and
                  together, from a random start state, with an access in the
                  first cycle after each, and the same reads after two rst_n,
                  with their LINK_ABORT answers, compared edge for edge
================  ===============================================================

The write, read, group and mixed figures must reach 99% of the bandwidth
that the interface document gives in section 8.2.

The project's own simulations add the divider phase simulation and a
four-state simulation in which no control output is unknown after reset. The
divider phase simulation changes scan_mode at random points of both ck_core
phases, with ck_core running or stopped low, checks every pulse and period
of the root and the divided clocks throughout, scan included, and checks the
first edges after each rst_n release and each scan exit. It is seen to fail
on a copy of the RTL with the plain root mux of release 2.1.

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
