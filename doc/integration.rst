Integration notes
=================

The slice is a flat hard macro of 278.1 x 278.1 um. Signals use M1 to M7. M8 and M9 carry the
block's power straps, and the supply pins are the M9 straps, where the top level's grid connects.

Power
-----

The block expects its supplies from the top level's bumps. The IR analysis of the block models
each bump as a 16 um pad with a 50 um pitch for each rail, the VSS bumps half a pitch off the VDD
bumps in both directions, and feeds every M9 strap under a pad. The M8 and M9 straps are 2.0 um
wide every 5.4 um for each rail, and also run over the check store and LLR ring columns.

======================  =============================================
Item                    Value
======================  =============================================
Bump pitch, each rail   50 um
Pad size                16 um
SRAM power (full)       3 mW per 64x256, 4 mW per 256x128
Static IR limit         2% per rail, shared with the top level's drop
======================  =============================================

The IR limit is shared between the levels, because their drops add. The block's own figures are
in the run records (runs/03_power_grid.rst and runs/06_ci_flow_and_placement.rst).

Pins and keep-out
-----------------

LLR pins are on the west edge, data and status on the east, AHB-Lite with the fabric clock and
reset on the south, and the core clock, core reset, scan and test mode on the north. The 20 x 20
um south-east corner holds no cell, pin, strap or signal wire on M1 to M7. It is reserved for
the top level's process and thermal monitor.

Clocks and modes
----------------

core_clk (950 ps) and fabric_clk (2.5 ns) are asynchronous. In shift mode both run at 10 ns with
scan_en and test_mode at 1. There are eight scan chains: chains 0 to 6 on core_clk and chain 7
on fabric_clk.
