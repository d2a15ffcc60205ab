.. ============================================================================
.. interface.rst : ports, protocols and registers of the slice
.. ============================================================================

================================
Ulexite-XBAR slice: interface
================================

1 Design
========

The slice ``xbar_slice`` joins four host pseudo-channel ports on its south
edge to four core-die groups on its north edge. A host request is steered by
its port's mapping table to one die group and one remapped bank, switched by
the write crossbar into that group's queues and sent to the die at half rate.
Read data returns through a queue per group and the read crossbar, which
routes on the port field of the tag. This document gives everything that is
seen at the pins, with the outcome wherever requests can meet. Times are in
ck_core cycles (0.9412 ns) unless stated otherwise.

2 Ports
=======

2.1 Host ports
--------------

Each of the four host ports (p = 0 to 3) has a request channel and a response
channel, both on ck_core, as listed in the following table.

=========================  =====  ======  ===============================================
Port                       Dir    Width   Function
=========================  =====  ======  ===============================================
host{p}_req_valid          in     1       request beat valid
host{p}_req_ready          out    1       slice takes the beat (registered)
host{p}_req_cmd            in     40      command, read on the first beat of a request
host{p}_req_data           in     128     write data beat, or configuration write data
host{p}_req_last           in     1       last beat of a request
host{p}_rsp_valid          out    1       response beat valid (registered)
host{p}_rsp_ready          in     1       host takes the beat
host{p}_rsp_data           out    128     read data beat, or response code and value
host{p}_rsp_tag            out    8       tag of the request answered
host{p}_rsp_last           out    1       last beat of a response
=========================  =====  ======  ===============================================

2.2 Die-group ports
-------------------

Each die group (g = 0 to 3) has the ports in the following table. All except
ck_tsv_out{g} are timed against ck_tsv, and the die side samples and launches
them on ck_tsv_out{g}, which is the group's own ck_tsv.

=========================  =====  ======  ===============================================
Port                       Dir    Width   Function
=========================  =====  ======  ===============================================
dg{g}_cmd_valid            out    1       die command valid, one ck_tsv cycle a command
dg{g}_cmd                  out    64      die command
dg{g}_cmd_credit           in     1       one command credit a ck_tsv cycle
dg{g}_wdata_valid          out    1       write data valid, in the cycle of its command
dg{g}_wdata                out    256     write data burst
dg{g}_rdata_valid          in     1       read data valid
dg{g}_rdata                in     256     read data burst
dg{g}_rdata_tag            in     8       tag of the read answered
dg{g}_rdata_credit         out    1       one read data credit a ck_tsv cycle
dg{g}_link_ready           out    1       slice side of the link is out of reset
dg{g}_die_ready            in     1       die side of the link is out of reset
ck_tsv_out{g}              out    1       forwarded ck_tsv, 531.25 MHz
=========================  =====  ======  ===============================================

2.3 Pass-through, clocks, resets and test
-----------------------------------------

The remaining ports are listed in the following table. N is the number of
scan chains (24).

=========================  =====  ======  ===============================================
Port                       Dir    Width   Function
=========================  =====  ======  ===============================================
pass_west                  in     288     neighbour's read-return bus, from the west
pass_east                  out    288     the same bus, exactly 2 ck_core cycles later
ck_core                    in     1       core clock, 1.0625 GHz
scan_clk                   in     1       scan shift clock, 250 MHz, shift mode only
rst_n                      in     1       slice reset, asynchronous, active low
rst_tsv_n                  in     1       die link reset, asynchronous, active low
rst_mgt_n                  in     1       management reset, asynchronous, active low
scan_mode                  in     1       1 selects scan_clk and opens every clock gate
scan_en                    in     1       1 shifts the scan chains
scan_in                    in     N       scan chain inputs
scan_out                   out    N       scan chain outputs
=========================  =====  ======  ===============================================

3 Host requests
===============

3.1 Handshake and framing
-------------------------

A beat is taken at a rising edge of ck_core at which host{p}_req_valid and
host{p}_req_ready are both high. Once valid is raised it must stay high, with
command, data and last unchanged, until the beat is taken. Ready is a
registered output and does not depend on valid in the same cycle.

Requests are framed by their opcode: a write is two beats and every other
request is one beat. The command is read on the first beat only. The host must
drive req_last high on the last beat of each request and low on the others.
A beat whose req_last disagrees with the framing sets the port's bit in
STATUS.FRAME_ERR, and the slice still frames by opcode.

3.2 Command format
------------------

The 40-bit command is laid out as in the following table.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
39:36    opcode      1 read, 2 write, 15 configuration, all others reserved
35:28    tag         tag[7:6] is the port field, tag[5:0] is the host's own tag
27:22    bank        bank address, indexes the mapping table
21:0     location    row and column, passed to the die unchanged
=======  ==========  ===========================================================

The slice replaces the port field tag[7:6] with the number of the port that
took the request, so every response on port p carries rsp_tag[7:6] = p. Among
a port's outstanding reads, tag[5:0] must be unique. A read is outstanding
from the beat that carries it until its response has been taken.

Write data of a write burst is req_data of beat 0 in bits 127:0 and of beat 1
in bits 255:128 of the die's 256-bit burst.

3.3 Steering
------------

Each port has a mapping table of MAP_DEPTH entries (16). The table is indexed
by the low log2(MAP_DEPTH) bits of the bank field. An entry holds a die group
(bits 7:6) and a remapped bank (bits 5:0), which replaces the whole bank field
in the die command. After rst_n entry i holds group i mod 4 and bank i, so the
reset mapping spreads consecutive banks over the four groups.

3.4 Opcodes by port
-------------------

The opcodes are handled as in the following table.

================  ==========  =================================================
Opcode            Port        Handling
================  ==========  =================================================
1 read            any         steered to a die group, answered with read data
2 write           any         steered to a die group, not answered
15 configuration  0           register access, answered on port 0
15 configuration  1 to 3      never forwarded, answered with ERROR
reserved          any         never forwarded, answered with ERROR
================  ==========  =================================================

Writes are posted. A host learns that a write has reached the die group's
order by a later read to the same address from the same port.

4 Host responses
================

4.1 Read data
-------------

A read is answered with a two-beat response: rsp_data of beat 0 is bits 127:0
of the die's burst and beat 1 bits 255:128, rsp_tag is the request's tag on
both beats, and rsp_last is high on beat 1 only. The two beats of a response
are never separated by a beat of another response, although rsp_valid may
drop between them while the slice waits for rsp_ready. Once rsp_valid is high,
it stays high with rsp_data, rsp_tag and rsp_last unchanged until the host
takes the beat, except under rst_n and in scan mode.

4.2 One-beat responses
----------------------

Every other response is one beat with rsp_last high. rsp_data[127:120] holds
the response code, rsp_data[31:0] a register value where the code has one, and
all other bits are zero. The codes are given in the following table.

======  ===========  ==========================================================
Code    Name         Sent for
======  ===========  ==========================================================
0x01    CFG_OK       configuration packet done; bits 31:0 hold the register
0x02    ERROR        configuration opcode on ports 1 to 3, or a reserved opcode
0x03    ABORT        configuration packet cut by rst_mgt_n
0x04    LINK_ABORT   read sent to a die group whose link went down
0x05    BAD_ADDRESS  configuration packet to an unmapped register
======  ===========  ==========================================================

A host tells a read data response from a one-beat response by rsp_last on
the first beat.

5 Die-group link
================

5.1 Die command and write data
------------------------------

A command is sent as dg{g}_cmd_valid high for one ck_tsv cycle with the
command on dg{g}_cmd. A write's data is sent in the same ck_tsv cycle, with
dg{g}_wdata_valid high. The die command is laid out as in the following table.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
63:60    opcode      1 read, 2 write
59:52    tag         port field and host tag
51:46    bank        remapped bank from the mapping table
45:24    location    row and column from the host command
23:0     reserved    zero
=======  ==========  ===========================================================

Commands of one group leave in the order in which the write crossbar took them.
The die must perform a group's commands to one address in that order.

5.2 Read data
-------------

The die answers a read with dg{g}_rdata_valid high for one ck_tsv cycle, with
the burst on dg{g}_rdata and the command's tag on dg{g}_rdata_tag. The die may
answer reads in any order. The slice delivers a group's read data to the host
ports in the order in which it arrived.

5.3 Credits
-----------

Both directions are credit-controlled, one credit for each burst.

* Command credits. The die grants one credit for each ck_tsv cycle in which
  dg{g}_cmd_credit is high. The slice sends a command, with its write data
  where it has one, only against a credit. The die must not hold more than 127
  unused credits at the slice.
* Read data credits. The slice grants one credit for each ck_tsv cycle in
  which dg{g}_rdata_credit is high. The die sends read data only against a
  credit. The slice grants 64 credits after the link comes up, at most one a
  ck_tsv cycle, and one more for each entry that leaves its read return queue.

5.4 Link state
--------------

dg{g}_link_ready is high while the slice's side of the link is out of reset,
and dg{g}_die_ready is driven high by the die while its side is out of reset.
The link is up while both are high at a ck_tsv edge. The rules are:

* While the link is down, the slice sends no command, grants no credit and
  takes no read data, and both of its credit counts are zero.
* When the link comes up, the die grants its command credits afresh and the
  slice grants its free read queue space (5.3).
* When the link goes down, every read sent on it and not answered is lost.
  The slice answers each such read with LINK_ABORT, which reaches its host
  port before the group sends a new command, and appears once the host has
  taken the beats ahead of it. A write sent before the link went down may or
  may not have been performed.
* Commands still queued in the slice when the link goes down are kept, and are
  sent once the link is up again.

dg{g}_link_ready is low during rst_n and rst_tsv_n, during scan_mode and after
it until an rst_n sequence has ended, and each time for at least two ck_tsv
cycles. The die side must hold these rules of its own:

* It drops dg{g}_die_ready whenever it resets its end of the link, for at
  least two ck_tsv cycles, and clears its credit counts.
* When it sees the link down, it discards every command that it has not yet
  performed, and later grants credits for its whole command buffer.

The slice takes a command credit or read data at a ck_tsv edge, and launches a
command or a read data credit at it, only when it samples dg{g}_die_ready high
at that edge and drives dg{g}_link_ready high both before and after it. A
command already in the slice's output registers when the link goes down is
not sent: a read there is answered with LINK_ABORT, and a write there is lost,
like any write whose performance the link down leaves open.

5.5 Forwarded clock
-------------------

ck_tsv_out{g} is the ck_tsv of group g. Its rising edges coincide with ck_core
rising edges, its high time is one ck_core high phase, and no period is
shorter than 1.8824 ns, including during and after rst_n, except after
power-up. Counting the first ck_core rising edge after power-up as edge 1, the
first two rising edges of an output, which come by edge 4, can be one ck_core
cycle apart, and the four outputs can differ in the first ck_core pulse that
the slice passes to its clocks, which comes by edge 3; from each output's
second rising edge on the rules of this section hold. rst_n does not change
this, because the divider runs through it. The rules hold at scan entry too,
except that a rise of scan_mode within the window of section 7.2 can shorten
the last pulse. The die side launches and samples every dg{g} port on the
rising edge of ck_tsv_out{g}. In shift mode it carries scan_clk.

6 Configuration
===============

6.1 Packet
----------

A configuration packet is one beat on port 0 with opcode 15. Bit 27 of the
command is 1 for a write and 0 for a read, bits 11:0 hold the register address
and req_data[31:0] the write data. Bits 26:12 of the command and
req_data[127:32] are ignored. The packet is answered on port 0 with
CFG_OK and the register's value after the access, or with BAD_ADDRESS. Port 0
performs one configuration packet at a time. Packets behind it are taken into
the port's two input registers while these have room, and wait there, with
all requests behind them, until the packet before them is answered. The
answers come in the order in which the packets were taken.

6.2 Register map
----------------

The registers are 32 bits wide and listed in the following table. Bits not
listed read as zero and ignore writes.

=============================  =========  ======  ============  ===============================================
Address                        Name       Access  Reset         Content
=============================  =========  ======  ============  ===============================================
0x000                          ID         RO      0x58420110    [31:16] 0x5842, [15:8] version 1, [7:0] MAP_DEPTH
0x001                          STATUS     mixed   0             [3:0] FRAME_ERR by port, write 1 to clear; [7:4] link up by group, RO
0x002                          WINDOW     RW      256           [15:0] meter window in ck_mgt cycles, at least 16
0x004 + g                      SHARE{g}   RW      0xFFFF        [15:0] bursts a window for group g, at least 1
0x008 + g                      COUNT{g}   RO      0             [15:0] bursts sent to group g in the last whole window
0x100 + 0x40 p + i             MAP{p}[i]  RW      see 3.3       [7:6] group, [5:0] bank, for i < MAP_DEPTH
=============================  =========  ======  ============  ===============================================

A framing error enters STATUS at the first ck_mgt edge after the edge that
took the beat. A write to STATUS clears only the bits that entered before the
ck_mgt edge that registers its answer, so an error that enters at that edge
stays set.

STATUS[7:4] shows the link state through the slice's own registers. A
change of group g's link at a ck_tsv edge A is taken by the ingress at the B
edge A + 1 and by a status copy in the configuration unit at A + 2, so a
STATUS read shows it when the configuration unit registers the answer at a
ck_mgt edge at or after A + 3. An answer is launched on port 0's pins 3 edges
after the ck_mgt edge that registers it, when port 0 has no other beat
waiting, so a STATUS answer launched at A + 7 or later shows the change and
one launched at A + 5 or earlier does not. Release 1.1 read the ingress
register itself and showed the change from A + 2. The extra edge keeps every
register that pairs with the configuration unit's gate out of the die ports'
lanes.

A write of WINDOW below 16 stores 16, and a write of SHARE{g} of zero stores
1, because a zero share would block port 0 and with it the packet that could
raise the share. Any address not in the table answers BAD_ADDRESS.

6.3 Balance
-----------

The slice counts the bursts (reads and writes alike) that the write crossbar
sends to each group in each window of WINDOW ck_mgt cycles. Once group g's
count in a window reaches SHARE{g}, the crossbar sends no further burst to
group g in that window. Counts are carried to the ck_mgt domain once a ck_mgt
cycle, so a group can receive up to 4 bursts beyond its share in a window. At
full load a group takes 2 bursts a ck_mgt cycle, so a share of WINDOW/2 is
25% of the group's bandwidth.

A throttled group holds up every port whose oldest request goes to it, since
each port keeps its own order. A configuration packet directly behind such a
request is answered at once, because the request waits in the port's steering
register. Behind a second forwarded request the packet waits for the next
window, and is then answered.

7 Resets and scan
=================

7.1 Resets
----------

Each reset pin is asserted asynchronously and must stay low for at least 4
ck_core cycles. The slice runs its own reset sequence from the pin, holding
each domain in reset for at least two of that domain's edges, and releases it
a fixed number of cycles after the pin rises. ck_core must run throughout. The
effects are listed in the following table.

==========  ======================================================  ====================================
Reset       Clears                                                  Keeps
==========  ======================================================  ====================================
rst_n       every queue, credit, meter and register, the mapping     ck_tsv_out running at its nominal
            tables (to 3.3), STATUS, the divider phase               period (5.5), pass-through bus
rst_tsv_n   the die port registers and link state of every           queued commands and write data,
            group; credits restart (5.4); outstanding reads          read data already in the slice,
            answered with LINK_ABORT                                 host ports, configuration
rst_mgt_n   configuration, WINDOW, SHARE, COUNT, meters, STATUS      mapping tables, queues, link
==========  ======================================================  ====================================

The outputs during each reset are given in the following table. A dash means
that the output works as usual.

=====================  ==========  ==========  ===========
Output                 rst_n       rst_tsv_n   rst_mgt_n
=====================  ==========  ==========  ===========
host{p}_req_ready      low         \-          low
host{p}_rsp_valid      low         \-          \-
dg{g}_cmd_valid        low         low         \-
dg{g}_wdata_valid      low         low         \-
dg{g}_rdata_credit     low         low         \-
dg{g}_link_ready       low         low         \-
ck_tsv_out{g}          running     running     running
pass_east              \-          \-          \-
=====================  ==========  ==========  ===========

The release of each reset follows exact rules, so that the first access
after it can be placed on its edge. Edges are ck_core rising edges, and edge 1
after a pin change is the first rising edge after it. An output is low or high
from edge n, and appears at edge n, when edge n is the first edge that samples
it so. After rst_n the ck_mgt edges are edges 8, 12, 16 and so on after the
rst_n pin rose (section 2.3 of the specification), and the ck_tsv edges are
every second edge from edge 6, so the host can count both. An rst_n pin that
falls again before edge 3 leaves the divider phase as it was. The rules are
given in the following table.

===========  ==============================================================================
Reset        Release
===========  ==============================================================================
rst_n        The first beat can be taken at edge 18 after the pin rises, whatever the pulse
             length and the divider phase. After a scan session the output hold is released
             one edge later, and the first beat can be taken at edge 19. The output hold
             powers up unknown, so after the first rst_n from power-up the first beat can
             be taken at edge 18 or 19. In all these cases dg{g}_link_ready is high again
             after the ck_tsv edge 18.
rst_tsv_n    The die link reset rises at the first ck_tsv edge at or after edge 5 after the
             pin falls (edge E), and falls at the first ck_tsv edge (edge F) that is both at
             least 4 edges after E and at or after edge 4 after the pin rises.
             dg{g}_link_ready is low after the ck_tsv edge E + 2 and high again after the
             ck_tsv edge F + 2.
rst_mgt_n    The management reset rises at the first ck_mgt edge at or after edge 6 after
             the pin falls (edge E), and falls at the first ck_mgt edge (edge F) that is both
             at least 8 edges after E and at or after edge 4 after the pin rises.
             req_ready is low from edge 3 after the pin falls and high again after edge
             F + 1, so the first beat can be taken at edge F + 2.
===========  ==============================================================================

With rst_tsv_n the host ports keep taking requests until the queues are full.
A group without command credits takes commands until it holds 128 of them or
64 writes, and each port's own registers then hold up to three more requests,
four beats at most.

With rst_mgt_n a configuration packet that had reached the configuration unit
and was not yet answered is answered exactly once, with CFG_OK if it finished
before the domain reset and with ABORT otherwise. A packet reaches the
configuration unit at the edge after the one that took it, or later when
something waits ahead of it in port 0:

- behind forwarded requests that wait in port 0's input registers while the
  steering register is busy (section 6.3), at the edge after the last of
  them leaves;
- behind an unanswered packet, at the edge before that packet's answer
  appears on the pins;
- behind a request answered ERROR whose answer is not yet on the pins, at an
  edge from the edge after the one that took it to the edge before that
  ERROR appears on the pins. The beats that wait ahead of the ERROR for
  rsp_ready decide the edge.

After the rst_mgt_n pin falls, port 0 hands no packet to the
configuration unit after edge 2, so only a packet taken by edge 1 whose packet
ahead was answered by edge 3 can be answered ABORT. Every other configuration
packet waits in port 0's input registers, is performed after the reset in the
order taken, and is answered CFG_OK. When both input registers hold waiting
packets, port 0 takes its first beat at edge F + 3, or later if the answer
ahead of them has not yet appeared on the pins, because rsp_ready holds it
back.

The handshake outputs of the outputs table go low as follows and stay low
until the reset's own sequence has ended, which can be after the pin rises.
With rst_mgt_n host{p}_req_ready is low from edge 3 after the pin falls.
With rst_tsv_n the die port outputs work up to ck_tsv edge E + 2, so a
command already queued can still leave, and are low after it. With rst_n every handshake output is low by edge 6 after the pin falls at
the host ports and by edge 8 at the die ports. rst_n answers nothing: every
request that the slice had taken is lost, and the host must reset its own
state.

7.2 Scan
--------

While scan_mode is high, every register is clocked by scan_clk and shifts from
scan_in to scan_out while scan_en is high. scan_mode changes only while
scan_clk is low, the first scan_clk rising edge comes at least 2 ns after
scan_mode rises, at least two scan_clk rising edges come before scan_mode
falls, and scan_clk stays low for at least 1 ns after scan_mode falls.
scan_mode can change in either ck_core phase, with ck_core running or stopped
low.

The ck_core pulse in progress when scan_mode rises is passed whole. Each
ck_core rising edge at the pins has a window before it, given in the
following table. When scan_mode rises after the window of an edge and before
the edge, the slice passes that edge's pulse whole too, and it is the last
one. When scan_mode rises before the window, the slice passes no pulse from
that edge on. A rise within the window can pass that edge's pulse whole,
shorten it or leave it out, and ck_tsv_out{g} with it. The window is the setup and hold time of the enable of the root switch's ck_core
clock gate, from the cell library at the layout's slews, moved by the delays
from the scan_mode and ck_core pins to the gate in the layout of run r36,
with derates of 0.95 and 1.05 (run r38).

======  ========================  =========================  ==================
Corner  Window before the edge    Gate setup and hold        Pins to gate
======  ========================  =========================  ==================
SS      182.7 to 119.1 ps         51.5 ps and -28.7 ps       scan_mode 103.0 to
                                                             142.2 ps, ck_core
                                                             10.9 to 12.6 ps
TT      122.6 to 80.2 ps          34.8 ps and -19.7 ps       scan_mode 70.6 to
                                                             96.5 ps, ck_core
                                                             8.8 to 10.1 ps
FF      86.7 to 57.3 ps           24.0 ps and -13.5 ps       scan_mode 52.6 to
                                                             70.4 ps, ck_core
                                                             7.7 to 8.9 ps
======  ========================  =========================  ==================

After scan_mode falls, the slice's clocks and ck_tsv_out{g} start at edge 3
(edge 1 is the first ck_core rising edge after the fall, or after ck_core
starts again), the ck_tsv edges are every second edge from edge 8, and the ck_mgt edges are edges 10, 14, 18
and so on. The edge counts of section 7.1 hold for an rst_n pin that rises at
edge 3 or later. host{p}_req_ready, host{p}_rsp_valid, dg{g}_cmd_valid,
dg{g}_wdata_valid, dg{g}_rdata_credit and dg{g}_link_ready are low while
scan_mode is high, and stay low after it falls until an rst_n sequence has
ended, because the scanned state is arbitrary.

8 Latency and bandwidth
=======================

8.1 Latency
-----------

Latency is counted in ck_core cycles from the edge at which the source
launches an item onto the input pins to the edge at which the slice launches
the result onto the output pins, with every queue empty and credits
available. The figures are given in the following table.

==============================================  ==========  ==================================
Path                                            Cycles      Depends on
==============================================  ==========  ==================================
first request beat to dg{g}_cmd_valid            7 or 8      ck_tsv phase of the first beat
dg{g}_rdata_valid to first host{p}_rsp_valid     5           none
==============================================  ==========  ==================================

The specification's limits are 10 and 8 cycles.

8.2 Bandwidth
-------------

Each group carries one burst (256 bits) of either kind a ck_tsv cycle, 136
Gb/s. With traffic spread evenly and without conflict over the groups, so that
in each burst slot the four ports reach four different groups, the slice
carries 544 Gb/s of writes or 544 Gb/s of reads. Mixed reads and writes share
the same 544 Gb/s when each host keeps its port in two-cycle burst slots, so
that a read leaves the second cycle of its slot idle. Random traffic loses
bandwidth to conflicts at the crossbars. The testbench measured the figures of
the following table (run r02).

=====================================================  ============
Traffic                                                Gb/s
=====================================================  ============
writes, spread over the groups without conflict        544.0
reads, spread over the groups without conflict         544.0
one group, reads and writes, host back-pressure        136.0
mixed reads and writes in burst slots                  544.0
random ports, groups and kinds                         347.6
=====================================================  ============

9 Ordering and conflicts
========================

The outcome wherever requests can meet is given in the following table.

==================================================  ==============================================================
Case                                                Outcome
==================================================  ==============================================================
two requests of one port to one group               kept in port order to the die
requests of one port to different groups            order free
requests of two ports to one address                order free; each port's own order kept
reads of one group to one port                      answered in the order the die returned them
responses of two groups to one port                 order free, two-beat responses never interleaved
mapping change with traffic to the remapped bank    requests taken at or after the edge that launches the
                                                    CFG_OK use the new entry; requests taken before it may
                                                    use either, and if the group changes their order against
                                                    later requests is free
configuration packet and traffic on port 0          requests behind the packet are not held once it has reached
                                                    the configuration unit (6.1)
rst_tsv_n with transfers in flight                  5.4 and 7.1: reads answered with LINK_ABORT, queue kept
rst_mgt_n with a configuration packet in flight     answered once, CFG_OK or ABORT
rst_n with transfers in flight                      all lost, no response
==================================================  ==============================================================

To move a bank between groups without a hazard, software must stop traffic to
that bank and wait for its responses before it writes the mapping entry.

10 Pass-through
===============

pass_east equals pass_west of exactly two ck_core cycles earlier. The two
registers have no reset, so the neighbour's bus runs through every reset of
this slice.
