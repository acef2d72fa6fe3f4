Power grid density on M8 and M9
===============================

Command
-------

::

   make ir FLOW_VARIANT=rtl

on the placement of ``02_first_placement.rst``, once with the grid of the first draft and once
with the grid of ``flow/scripts/pdn.tcl``. The first draft was rebuilt on the same placement by
removing the supply wires and running pdngen again.

Model
-----

Power is the vectorless estimate at the SDC's periods on the typical corner (89 mW of cells) plus
3 mW for each 64x256 bank and 4 mW for each 256x128 store (34 mW). The top level feeds the block
through bumps at a 50 um pitch for each rail, the VSS bumps half a pitch off the VDD bumps in
both directions. Each bump is a 16 um pad, and every M9 strap under the pad takes current. M8
and M9 are given 0.4 ohm a square, as in sign-off. The SRAM views are typical only, so the figures
are estimates.

Result
------

======================================  ==========  ==========
M8 and M9 straps                        VDD drop    VSS drop
======================================  ==========  ==========
1.6 um every 10.8 um for each rail      2.94%       3.29%
2.0 um every 5.4 um for each rail       2.45%       3.06%
======================================  ==========  ==========

The wider and denser straps took 0.5 points off VDD. M8 and M9 carry no signals in this block,
so the straps are the widest that the rules allow (2.0 um) at the pitch of the M5 and M6 straps.
The script reports::

   VDD: 25 bumps, worst drop 17.18 mV, 2.45% of 0.70 V, limit 2.0%: FAIL
   VSS: 36 bumps, worst drop 21.45 mV, 3.06% of 0.70 V, limit 2.0%: FAIL

Both rails still peak at one cluster of about 50 XOR and AOI cells near (36, 21.6) um. The rails
and vias there are complete. Away from that cluster, the drop is under 1.4% on both rails. The
cluster takes the activity that the vectorless estimate propagates through XOR trees, so the
peak is expected to fall with the activity of the workload run.

Open
----

The 2% target is missed at this estimate. The next step is the IR analysis with the activity of
the sustained workload. If the cluster still peaks, a placement density screen over it or more
M2 to M5 vias in that region are the candidates.
