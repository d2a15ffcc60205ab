.. ============================================================================
.. r01_sizing.rst : mapping table depth from the first synthesis
.. ============================================================================

=======================================
r01: MAP_DEPTH from the first synthesis
=======================================

The specification plans the mapping table at 32 entries a port and accepts 16
to 64 once synthesis gives the area, with the depth set to come nearest the
planned 50,000 cells. The full RTL was synthesized at the SS corner with
``make synth`` and the table depth overridden in a copy of the top, at the
RTL of commit 5f67a41 (the depth is the only difference). The counts are
given in the following table.

=========  ========  =========  ==========  ==========================
MAP_DEPTH  Cells     Registers  Area (um2)  Distance from 50,000 cells
=========  ========  =========  ==========  ==========================
64         71,815    17,864     23,956      +21,815
32         67,173    16,834     23,305      +17,173
16         64,515    16,314     22,945      +14,515
=========  ========  =========  ==========  ==========================

MAP_DEPTH is set to 16 (commit 9980324). Every depth lies above the plan: the
tag arrays, the 256-bit outstanding read vectors and the 3-entry response
skids add about 3,300 registers that the first estimate did not hold.

The scan chain count was set from the count at MAP_DEPTH 64, as the
specification asks: 17,864 registers need 17 ck_core, 3 ck_mgt and 4 ck_tsv
chains of at most 800 registers, so 24 chains. At MAP_DEPTH 16 the same 24
chains hold 419 to 733 registers each (run r02).
