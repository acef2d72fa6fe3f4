Bounded clock gate clones, global route and the first detailed route
=====================================================================

Command
-------

::

   make cts grt route

on the placement of ``11_frozen_rtl_flow.rst`` (frozen RTL, density 0.56), with the tree stage of
commit 72e0613 and the global route settings of ee3ce48. Eight threads unless noted. The stages
ran in the flow variants ``v2`` (tree, global route with repair) and ``v2s`` (global route
without repair, detailed route).

Diagnosis
---------

The clone groups of ``clone_gates.tcl`` were cut in columns of sinks sorted by x, and each column
in rows by count, with no bound on the extent. Gates whose registers spread over the die gave
tall, narrow groups. On the tree database of ``11_frozen_rtl_flow.rst`` (``clone_extent`` session,
registers traced through the tree buffers below each gate):

==================================  =============  =============
Clock gate groups                   before         after
==================================  =============  =============
gates and clones                    1,333          3,662
groups overlapping a macro          293            0
largest half perimeter              over 200 um    40 um
==================================  =============  =============

Those long leaf nets were most of the overflow over the right bank column (``clknet_0__046016_``
and its neighbours, 73 gcells each in the bins at x = 220 um).

The tree builder also balanced the gated and ungated registers poorly. Measured after the
memory clock buffers were hung on the register tree, the ungated registers arrived 52 ps after
the gated ones on average (584.6 against 532.1 ps in a trial tree), because those buffers load the
register tree's upper nets after the tree builder has set its delay chain.

Fix
---

* Clone groups are cut in two at the median of their longer side until each has at most 24
  registers, a half perimeter of at most 40 um and no overlap with a macro.
* After the memory clock buffers and the chain reorder, the delay buffers at the root of the
  register tree are removed one at a time while the ungated registers' mean arrival exceeds the
  gated registers' by more than half a buffer.

The tree stage logged::

   clock gates: 207, clones added: 3455, at most 24 registers and 40 um each
   register clock arrival: 2894 ungated, mean 561.1 ps; 25707 gated, mean 509.9 ps
   register clock arrival: 2894 ungated, mean 505.6 ps; 25707 gated, mean 510.6 ps
   root chain: 3 delay buffers removed, 5 left
   [INFO RSZ-0032] Inserted 9066 hold buffers.
   worst slack max -71.6
   worst slack min 4.4
   tns max -808.8

The ungated mean in these lines also counted the 144 registers of ``fabric_clk`` (about 152 ps),
so it read 18 ps low, and the ungated core registers of this run still arrive 13.5 ps after the
gated ones on average. After this run the count was limited to registers on the ``core_clk``
tree. On the trial tree the corrected step removes four buffers instead of three (2,750 ungated
registers, 529.2 against 532.9 ps).

Clock arrivals at SS after repair (``cts_analyze`` session, placement parasitics):

==========================  ======  ========  ========  ========  ========
Sinks                       count   min (ps)  p10       p90       max
==========================  ======  ========  ========  ========  ========
gated registers             25,707  465.0     494.1     523.5     549.8
ungated registers           2,750   479.9     490.4     558.0     600.9
memories                    10      337.1     -         -         483.2
==========================  ======  ========  ========  ========  ========

==================================  ==================  ==================
After the tree, SS                  11_frozen_rtl_flow  this run
==================================  ==================  ==================
setup WNS                           -110.3 ps           -71.6 ps
setup TNS                           -5,415.7 ps         -808.8 ps
hold endpoints to repair            4,315               -
hold buffers                        14,199              9,066
==================================  ==================  ==================

The worst path after the tree is still the one of ``11_frozen_rtl_flow.rst``: a Q buffer read
pointer of processor 1 (ungated, clock at 583.3 ps) to ``g_lane[5].u_lane/new_sign_reg`` (gated,
clock at 421.1 ps), with 111.2 ps of wire on its last net.

``signoff run --only structure,crossings,equiv`` with this run's ``4_cts.odb`` in place of the
final database passed all three (structure 80 s, equiv 158 s, crossings 179 s): the netlist with
the 3,455 clones, the trimmed delay chain and the 9,066 hold buffers is proved equal to the
synthesized one with scan held off.

Global route check
------------------

A copy of the tree database built with the bounded groups, but with the delay chain measured
before the memory clock buffers, was globally routed without repair (``SKIP_INCREMENTAL_REPAIR =
1``, seven threads) to judge routability alone:

==============================  ================  ================
Congestion report               gcells over       total overflow
==============================  ================  ================
``congestion-5.rpt``            147               198
``congestion-10.rpt``           49                84
``congestion-15.rpt``           33                34
``congestion-20.rpt``           3                 3
==============================  ================  ================

It was stopped at iteration 20 to free the cores for the run below. The remaining overflow lay
in front of the right bank column's pin face, at (180, 140) to (180, 160) um.

Global route
------------

The tree database of this run routed globally with no overflow after 20 extra iterations, in 44
minutes of which 21 were pin access (eight threads)::

   [INFO GRT-0096] Final congestion report:
   Total          9540582       3930758           41.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2608550 um
   [INFO GRT-0014] Routed nets: 153990

==============================  ================  ================
Congestion report               gcells over       total overflow
==============================  ================  ================
``congestion-5.rpt``            134               188
``congestion-10.rpt``           50                80
``congestion-15.rpt``           11                13
``congestion-20.rpt``           1                 1
==============================  ================  ================

With global route parasitics, setup read -219.9 ps before repair, against -71.6 ps with
placement estimates after the tree. The flow's repair at global route took 45 minutes to bring
it to -101.7 ps (70 endpoints, TNS -3,116.3 ps), then found 1,914 hold endpoints, the worst at
the write data of ``u_post_ram_3`` (-66.5 ps), and repaired about 18 of them a minute. That run
was stopped after ten minutes of hold repair.

``SKIP_INCREMENTAL_REPAIR = 1`` is now set in ``flow/config.mk``, and the same tree database was
routed globally again without repair (seven threads, the same 2,608,550 um and no overflow).
Without any repair the long placement buffer nets were left with their slew: setup read
-394.6 ps (729 endpoints, TNS -74,366.7 ps), the worst path ending in 527.5 ps of slew at a lane
register of processor 1 behind a buffer with 52 loads. ``grt_post.tcl`` (``POST_GLOBAL_ROUTE_TCL``)
repairs slew and capacitance only, with incremental global routing. In this pass it was applied
to the saved ``5_1_grt.odb`` in a session of its own, which is the point where the hook runs::

   [INFO RSZ-0034] Found 240 slew violations.
   [INFO RSZ-0036] Found 11 capacitance violations.
   [INFO RSZ-0038] Inserted 450 buffers in 240 nets.
   worst slack max -209.5
   worst slack min -91.0
   tns max -15268.4

==========================  ==================  ==================  ==================
Global route, SS and FF     no repair           design rules        timing repair
                                                (grt_post.tcl)      (stopped)
==========================  ==================  ==================  ==================
setup WNS                   -394.6 ps           -209.5 ps           -101.7 ps
setup TNS                   -74,366.7 ps        -15,268.4 ps        -3,116.3 ps
hold WNS                    -91.0 ps            -91.0 ps            -66.5 ps (1,914)
run time                    -                   2 minutes           over 55 minutes
==========================  ==================  ==================  ==================

The detailed route starts from the design rule repair.

Detailed route
--------------

The first detailed route ran with twelve threads. Pin access took 12 minutes. Iteration 0 had
reached 10% after 7 minutes, and 16 nets had failed maze routing, every one at a pin of the left
bank column (``u_post_ram_0`` to ``u_post_ram_2``, east edge at x = 81.04 um)::

   Failed to find a path between pin u_post_ram_2\/u_macro/rd_out[11] and source aps:
   ( 615 510 5 ) (Idx) / ( 83790 41360 ) (coords)
   extBBox (xDim, yDim, zDim) = (924, 1160, 10)
   [ERROR DRT-0255] Maze Route cannot find path of net u_post_ram_2\/rd[11] in worker of routeBox ( 79800 39900 ) ( 83790 43890 ).

Each failure widened its search box to most of the die, and the router's memory rose from 22 GB
at 10% to 40 GB 18 minutes later, at about 0.8 GB a minute, with 47 GB in the machine. The run
was stopped before it ran out of memory, still short of 20% of iteration 0.

The pins of the six banks lie on M4 at the macro edge, 24 nm high, and no bank pin is centred
on an M4 track (track centres at 12 nm modulo 48 nm; the pin centres of ``u_post_ram_0`` to
``u_post_ram_5`` fall at 42, 36 and 30 nm). The right column has the same offsets and reported
no failure, so the offset alone does not explain the left column. Its pins are the macro's east
edge after the MY mirror, and the M5 track that crosses them lies 4 nm inside the edge, against
6 nm on the right column; whether the via enclosure there meets the macro's M4 obstruction was
not checked. The fix belongs in the floorplan (bank positions snapped so that the pins sit on
the M4 tracks, or the left column unmirrored), which restarts the flow from the floorplan.

A second detailed route of the same global route with eight threads was stopped during pin
access, since it would meet the same pins.

Floorplan change
----------------

``floorplan.tcl`` now moves each memory by whole rows, at most eight, until the centre of its
first M4 signal pin lies on an M4 track. With rows of 270 nm and tracks every 48 nm, the macros
land on multiples of 2.16 um. On a floorplan of the same synthesis (flow variant ``fp2``) every
bank, check store and ring memory has its pins at 0 nm modulo 48 nm from the pin's lower edge,
that is on a track, where eight of the ten were off it before:

===================  =============  =============
Macro                y before (um)  y after (um)
===================  =============  =============
``u_post_ram_0, 3``  190.35         190.08
``u_post_ram_1, 4``  115.56         116.64
``u_post_ram_2, 5``  40.77          41.04
``u_check_ram_1``    45.09          45.36
``u_llr_ram_1``      45.09          45.36
===================  =============  =============

``u_check_ram_0`` and ``u_llr_ram_0`` were on the tracks already and did not move. The x
positions are unchanged. On the global placement of that floorplan ``make ci-flow``, ``make
ci-early`` (placement, exceptions, constrained, sdc pass) and the floorplan check with its
failing-input test pass.

Not checked
-----------

No detailed route finished, so there is no DRC count, no GDS, no final database and no sign-off
run beyond structure, crossings and equiv on the tree netlist. The floorplan change has been run
through detailed placement only (flow variant ``fp2``); its tree stage was stopped at the start.
Whether it clears the router's failures at the left bank column is open until the flow reaches
detailed routing again. Timing at global
route was read with global route parasitics in sessions of their own; hold at FF after a routed
extraction is unknown. The corrected balance step has been tried on a trial tree only.
