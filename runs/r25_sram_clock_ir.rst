.. ============================================================================
.. r25_sram_clock_ir.rst : VDD drop at the SRAM clock buffers
.. ============================================================================

==========================================
r25: VDD drop at the SRAM clock buffers
==========================================

1 Cause
=======

Sign-off's IR check of release run r24 failed on VDD:

::

  FAIL  ir           1 of 2 items passed, 1278 s
          fail drop/VDD: 3.1259 % (at most 3), 19.7 mV at sram_clock18565 (202.446, 121.23)

The worst nodes of run r22 (2.73%) and of run r24 lie at the same place, the
west end of the rows in the 9.9 um channel between the SRAMs
u_egress2.u_data_queue and u_ingress2.u_read_queue (x = 202.2 um), the far
end of each row's M1 rail from the straps. Sign-off's instance power within
15 um of the node is 3.45 mW in r22 and 3.52 mW in r24, 2.98 mW of it in
u_ingress2.u_read_queue in both. In r24 the rail end holds two SRAM
clock buffers (BUFx4f_SL, sram_clock18565 and sram_clock18566) and a ck_core
leaf buffer (BUFx12f_SL) within 0.5 um. The clock tree stage puts each SRAM
clock buffer beside the ck_core leaf buffer nearest the SRAM's clock pin,
and r24's new tree had put that leaf buffer at the rail end.

2 Fix
=====

An edit round of the ECO stage (``flow/sram_clock_spread.tcl``, commit
317a92e) moves each SRAM clock buffer 6 um further from its SRAM's centre.
The ECO stage now counts moved cells as changes, legalizes them with the new
and resized ones and reroutes their nets. The tree stage and everything
before the ECO stage are unchanged, so the trial ran the ECO stage alone on
run r24's filled database (3 minutes on 8 threads).

3 Results
=========

Twelve buffers moved; one went 8.1 um, since no site was free nearer. The
router left 0 violations.

=============================================  ============  ============
Figure                                         r24           r25
=============================================  ============  ============
VDD drop (sign-off ir)                         3.13%         2.17%
VSS drop (sign-off ir)                         1.95%         1.85%
Power (sign-off power), mW                     106.41        106.42
Flip-flop clock pins over 60 ps at TT          0             0
scan_clk skew at SS (clock report), ps         77.3          78.7
ck_core insertion at SS (clock report), ps     316.9         318.3
Crossing pairs outside 0 to 20 ps, SS / FF     45 / 1        47 / 2
Flow setup WNS, func SS, ps                    +28.6         +28.2
Flow hold WNS, shift FF, ps                    +12.0         +9.7
=============================================  ============  ============

The r24 figures are those of its full run (sign-off and own reports) and of
its ECO stage summary; the r25 figures come from the ECO stage summary,
``scripts/clock_slew.tcl`` at TT, ``make clock-report``, ``make
crossing-report`` and a partial sign-off run of power and ir with its own
output folder. The worst VDD node moved to the row ends at x = 283.8 um.

Not run on r25: a whole sign-off run. The scan_clk skew is now 1.3 ps inside
the 80 ps limit.
