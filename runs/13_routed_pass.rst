Bounded clock gate clones and the routed pass
=============================================

Command
-------

::

   make cts grt route final

on the placement of ``11_frozen_rtl_flow.rst`` (frozen RTL, density 0.56), with the tree stage of
commit 72e0613. Eight threads.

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
