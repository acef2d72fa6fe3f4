The detailed router's memory, memory clock feeds and the first detailed route
=============================================================================

Command
-------

::

   make route FLOW_VARIANT=fp2s FLOW_CORES=10      # detailed route only (do-5_2_route)
   make grt FLOW_VARIANT=fp3b FLOW_CORES=4         # tree and global route (do-cts do-5_1_grt)

``fp2s`` is the tree and global route of ``fp2e`` (runs/14: floorplan of 642cd64, tree stage with
enable copies of 3221cc1, global route hook of 6f3ffd9), with the scan input of each of the 15
enable copies moved from the chain net to its own D net, as the tree stage of ca4bf8a does. That
change was made on ``fp2e/5_1_grt.odb`` between ``global_route -start_incremental`` and
``-end_incremental`` (15 pins, under a minute), so the netlist is the one that the committed tree
stage builds, while its global routes are those of ``fp2e`` plus the touched nets. ``fp3`` and
``fp3b`` are trees built on the placement of ``fp2`` with the memory feed repeaters below; the
tree stage of ``fp3b`` is that of 83bf3e1.

Where the router's memory goes
------------------------------

runs/13 and runs/14 stopped the detailed route when its memory passed 39 GB early in iteration 0.
This run was started with the jemalloc allocator and its heap profiler
(``LD_PRELOAD=libjemalloc.so.2``, ``MALLOC_CONF=prof:true,lg_prof_sample:20,lg_prof_interval:36``),
which wrote a sampled heap every 64 GB of allocation. Each address in the profiles was named by
the nearest exported symbol of ``openroad.bin`` below it, so a function that is not exported
shows under its neighbour. Live heap, iteration 0:

==========  ==============  ==========================================================
Time        live heap       router's report
==========  ==============  ==========================================================
21:53       2.2 GB          pin access and track assignment
22:03       17.5 GB         ``Completing 10% with 0 violations``, 17.0 GB at 22:02
22:13       30.7 GB
22:21       -               ``Completing 20% with 0 violations``, 37.7 GB
22:24       9.7 GB
22:37       -               ``Completing 30% with 37763 violations``, 11.9 GB
==========  ==============  ==========================================================

Between the profiles of 21:59 and 22:04 the heap grew by 11.3 GB, most of it in the design rule
checker's data that each routing worker builds in its ``init`` step:

==============================================================  ========
Allocation site (``drt::``)                                     growth
==============================================================  ========
``FlexGCWorker::Impl::initNet_pins_polygonEdges``               2.2 GB
``FlexGCWorker::Impl::initNet_pins_polygonCorners_helper``      2.0 GB
``FlexGCWorker::Impl::initNet_pins_polygon``                    1.4 GB
``FlexGridGraph::initGrids``                                    1.3 GB
``FlexGCWorker::Impl::initDesign``                              1.0 GB
``addNonTaperedPatches``                                        0.5 GB
``FlexGCWorker::Impl::initNet_pins_maxRectangles``              0.5 GB
==============================================================  ========

The router's own count stayed at no violation at 10% and 20% and was 37,763 at 30%, and the
heap fell from 30.7 to 9.7 GB between 22:13 and 22:24. Read together: the workers of a batch are
kept, with their checker data, until the whole batch has run, and only then are their routes and
markers written back and the workers freed. The memory is therefore not a leak and does not follow
the thread count, as runs/14 found; it is the checker data of one batch, which on this netlist
(153,287 nets, a gcell grid of 487 by 487 gcells of 0.57 um) reached 37.7 GB before the first
batch ended.

Fix: a swap file of 64 GB (``fallocate``, ``mkswap``, ``swapon``) takes the finished workers'
data, which is not read again before the batch ends. The flow's ``route`` target now refuses to
start with less than 56 GB of memory and swap together.

Memory clock feeds with repeaters
---------------------------------

runs/14 found the memories' clock feeds to be unbuffered branches of the register tree's upper
nets, up to 173 by 145 um, which the tree stage judged with placement estimates and which took
148 ps at global route. The tree stage now puts a ``BUFx12f_ASAP7_75t_L`` repeater every 40 um on
the straight line from the branch's driver to the memory's own clock buffer. Two trees were built
from the placement of ``fp2`` with the committed tree stage otherwise unchanged (enable copies
whose scan input takes their D net), four threads:

* ``fp3``: repeaters, with the branch chosen as before (a 150 ps lead without the feed's delay).
* ``fp3b``: repeaters, with the branch chosen so that its arrival plus 25 ps for each repeater
  stage still leads the nearest leaf by 150 ps. 25 ps a stage is what ``fp3`` measured.

Lead of each memory's clock over its nearest leaf, SS, placement parasitics, before the root chain
is trimmed::

   fp3   u_check_ram_0 11.8 ps, u_post_ram_3 20.6 ps, u_llr_ram_0 42.2 ps, the others 79.9 to 120.5 ps
   fp3b  149.0 to 194.8 ps, every memory

==========================  ==================  ==================  ==================
Tree stage, SS and FF       fp2e (runs/14)      fp3                 fp3b
==========================  ==================  ==================  ==================
setup WNS                   -22.7 ps            -13.0 ps            -4.9 ps
setup TNS                   -85.6 ps            -52.9 ps            -19.3 ps
hold WNS                    +3.9 ps             +3.9 ps             +3.9 ps
hold buffers                8,709               10,210              8,368
feed repeaters              -                   22                  30
==========================  ==================  ==================  ==================

With the feeds' delay counted, ``fp3`` needed 1,501 more hold buffers than ``fp2e`` at the three
memories that lost their lead; ``fp3b`` needs 341 fewer than ``fp2e``. The tree stage of the
flow is that of ``fp3b``.

Global route of ``fp3b`` (four threads, 64 minutes, pin access included)::

   [INFO GRT-0102] Start extra iteration 9/50
   Total          9542184       3855261           40.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2539140 um
   worst slack max -63.5
   worst slack min -31.7
   tns max -3819.9

==========================  ==================  ==================
Global route, SS and FF     fp2e (runs/14)      fp3b
==========================  ==================  ==================
setup WNS                   -73.7 ps            -63.5 ps
setup TNS                   -3,988.5 ps         -3,819.9 ps
setup endpoints failing     161                 143
hold WNS                    -91.2 ps            -31.7 ps
hold endpoints failing      902                 815
overflow                    0 (10 iterations)   0 (9 iterations)
wire length                 2,543,310 um        2,539,140 um
==========================  ==================  ==================

Read on ``fp3b/5_1_grt.odb`` with global route parasitics, the largest groups of hold misses are
the read data of ``u_llr_ram_0`` (159 endpoints) and ``u_llr_ram_1`` (66), then scan inputs behind
the Q buffer entries (133). The worst path::

   233.5 ^ delaybuf_657_core_clk/Y (BUFx16f_ASAP7_75t_L)
    32.3  265.8 ^ clkbuf_sram_u_llr_ram_1_u_macro_1/Y (BUFx12f_ASAP7_75t_L)
    25.4  291.2 ^ clkbuf_sram_u_llr_ram_1_u_macro_2/Y (BUFx12f_ASAP7_75t_L)
    28.1  319.3 ^ clkbuf_sram_u_llr_ram_1_u_macro/Y (BUFx12f_ASAP7_75t_L)
     4.5  323.8 ^ u_llr_ram_1/u_macro/clk (fakeram_256x128)
   196.2  520.0 v u_llr_ram_1/u_macro/rd_out[30] (fakeram_256x128)
    23.5  543.5 v u_scheduler/u_seed_reader/g_queue[0].entry[5][158]_reg/D (SDFHx1_ASAP7_75t_L)
   -31.7  slack (VIOLATED)

The memory's feed now leaves the register tree's root chain, and the memory is clocked well ahead
of the gated registers that capture its read data. A lead of 150 ps helps its inputs' 50 ps hold,
but the read data then reaches registers clocked later; the lead wants to be set from both
sides, and the capture registers need hold margin that survives the global route. The setup
misses start as in runs/14 at ``u_xbar/back_bank[*]_reg`` (49), the clock gate enables from
``u_scheduler/advance_reg`` and ``g_lane[*].u_lane/start_reg`` (17 each) and
``u_proc_1/copy_4_reg`` (16).

``signoff run --only equiv,structure,crossings`` with ``fp3b/4_cts.odb`` in place of the final
database (a scratch copy of the configuration, four threads)::

   PASS  structure    7 of 7 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  crossings    6 of 6 items passed, 191 s

``make scan-sim`` on ``fp3b/4_cts.odb`` (Verilator build 833 s)::

   SCAN PASS: 8 of 8 chains shift

Detailed route of ``fp2s``
--------------------------

Ten threads, with the swap file of 64 GB in place from 22:08. Pin access took 14 minutes (no
access point missing, ``#macroNoAp = 0``) and track assignment 2.5. Iteration 0 started at 21:56::

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 02:17:25, elapsed time = 00:14:19, memory = 2170.84 (MB), peak = 2361.49 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:06:57, memory = 17000.85 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:23:33, memory = 37735.95 (MB).
       Completing 30% with 37763 violations.
       elapsed time = 00:40:05, memory = 11937.20 (MB).
       Completing 40% with 37763 violations.
       elapsed time = 01:11:53, memory = 32630.21 (MB).
       Completing 50% with 64294 violations.
       elapsed time = 01:53:20, memory = 10613.97 (MB).
       Completing 60% with 67991 violations.
       elapsed time = 02:17:23, memory = 23126.88 (MB).
       Completing 70% with 67991 violations.
       elapsed time = 03:54:25, memory = 44886.92 (MB).

Each batch rose to 38 to 45 GB and fell back when it ended; the kernel moved up to 5.4 GB to swap
while the tree and global route of ``fp3b`` ran beside it, and the router was never short of
memory. It kept ten cores busy throughout (``top``: 982% CPU, 39 hours of CPU time at 01:40).

Memory is no longer the limit; time is. From 60% to 70% took 97 minutes. Iteration 0 had used
about 39 CPU hours at 60 to 70%,
where the sign-off tool's closing notes give about 50 minutes on eight cores for the whole
detailed route of a flat block of 59,000 cells. The run is stopped with this record; a session of
eight hours cannot hold this detailed route at the present cell count. At 02:36, 4 h 40 min into
iteration 0, it had not reached 80%.

Next
----

* Find where iteration 0 spends its time: a detailed route with ``-droute_end_iter 1`` writes the
  markers of iteration 0 by layer and rule, and the congestion map of the global route shows
  whether the slow workers lie over the processors' lanes or at the memories.
* Judge at global route the layer adjustments that the closing notes report halving detailed
  routing on other kits (more demand moved off M2 and M3), then route the better tree of
  ``fp3b`` rather than ``fp2s``.
* Set the memories' clock lead from both sides: the read data of the LLR memories now miss hold
  at registers clocked up to 250 ps after the memory.
* The cell count, 2.5 times the plan, sets both the router's memory and its time.
