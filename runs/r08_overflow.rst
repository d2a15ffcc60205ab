.. ============================================================================
.. r08_overflow.rst : global-route overflow at the SRAM channel mouths
.. ============================================================================

================================================
r08: global-route overflow at the channel mouths
================================================

1 Report
========

The layout of r06 (flow of commit 40364d3) left global-route overflow before
detailed routing. The router's first global route ended as follows, and the
incremental route after the shift hold repair, which writes the guides for
detailed routing, ended at 41 edges.

::

  [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (120.8, 118.6) (123.1, 120.8) um: 114% of what detailed routing can fill
  [INFO GRT-9010] 41 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.

Detailed routing cleared them, with 0 violations, but the guides that it
started from were over capacity.

2 Diagnosis
===========

The congestion report of the first route lists 40 markers, all vertical
congestion one track over capacity. They lie on two lines. The first is the
gcell row at y = 119.1 to 121.4 um, which holds the south edge of the 64x256
macro row (y = 119.52 um). Its markers sit at x = 38 to 46, 114 to 136, 202
and 284 to 292 um, the feet of the four SRAM channels (x = 37.5 to 48.4,
119.1 to 130.0, 200.6 to 211.6 and 282.2 to 293.2 um) and the macro edges
beside them. The second is y = 138.5 to 139.7 um inside channels 1 and 3. No
marker lies in the pin bands or in the pass-through band.

Both SRAMs of a pair face the channel with their pin edges, so about 1,040
pin wires leave each 11 um channel southwards through its mouth, the 8 um gap
between the macro row and the command queue. The placer put about 1,000
cells into each channel and 160 to 190 into each mouth, the SRAM input hold
buffers among them, so the mouth's lower layers carried pins as well as the
through wires. The channel average was 35% of the area, but the picture
shows the cells packed at the top of the channel and in the mouth. OpenROAD's
own global router, run on the same tree-stage database with the same layer
adjustments, ended with no overflow, so the margin was one track at a few
edges.

3 Fix
=====

Each attempt was judged at global route in a folder of its own. A partial
blockage at 30% density over the channels stopped placement at once: the
tap cells under it fail the placement check (DPL-0033). The others are
given in the following table, with the overflow of the last global route
before detailed routing and the func setup slack at SS of that stage and of
the routed layout.

==================================================  ========  ==========  =========
Variant                                             Overflow  Groute WNS  Route WNS
==================================================  ========  ==========  =========
r06 flow: 11 um channel                             41 edges  +25.0 ps    +49.0 ps
11 um channel, mouth kept free                      5 edges   -0.5 ps     \-
12 um channel                                       5 edges   +5.1 ps     \-
12 um channel, mouth kept free                      0         -38.9 ps    +4.3 ps
as above, func repair after the shift repair        0         +23.0 ps    +27.3 ps
as above, pass-through pins in line                 3 edges   +36.6 ps    +46.7 ps
as above, band beside the command queue pins (r08)  0         +31.6 ps    +32.9 ps
==================================================  ========  ==========  =========

The flow now has the following changes.

* The channel is 12 um wide (``channel_width``). A pair then takes 78.5 um
  of the 81.6 um column.
* A soft placement blockage covers each mouth, from the command queue's top
  edge to 4.32 um into the channel (``mouth_depth``), across the command
  queue's width. A second one covers a 3 um band beside the command queue's
  own pin edge (``pin_band_width``). Repair buffers may still go there.
* Global routing repairs func mode again after the shift hold repair. The
  shift repair put hold buffers on SRAM address pins, which cost func setup
  up to 53 ps on the path from ``u_ingress3.read_ptr`` to the address of
  ``u_ingress0.u_read_queue.u_ram``. The last repair sees them.
* The pass_east pins take the heights of the pass_west pins, so that abutting
  copies meet bit for bit. Before, 71 of the 288 bits were out of line by up
  to 0.576 um.

The last global route of the final flow now ends without congestion
markers::

  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 109. Rerouting them
                  with the nets around the congestion, in up to 50 passes.
  [WARNING GRT-1279] This global route stored no congestion markers.

The first global route of the stage still ends with 2 edges over, tightest at
(116.3, 94.6) um beside a command queue, and the repairs after it route
without overflow. Routed func setup at SS came out 16 ps lower than in r06,
within the spread between variants of the same floorplan seen above. The
same figures came out of the clean-checkout build of run r11.
