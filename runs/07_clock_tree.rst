Clock tree
==========

Command
-------

::

   make cts

on the placement of ``06_ci_flow_and_placement.rst`` (commit c526011), with the project's own
tree stage: ``flow/scripts/cts_pre.tcl`` before the tree builder and ``flow/scripts/cts_post.tcl``
after it, ``SKIP_CTS_REPAIR_TIMING = 1`` and ``HOLD_SLACK_MARGIN = 5`` (ps). Eight threads.

The stage does the following, in order.

#. The clock wire RC is set from M5 (``set_wire_rc -clock -layer M5``), because the platform
   routes clock nets on M4 to M7 and estimates them at 51 ohm/um otherwise.
#. The memories' clock pins are taken off the net, so that the tree builder does not put them on
   a macro tree of their own.
#. Every clock gate with more than 24 registers is cloned, one clone for each group of up to 24
   registers by location (207 gates, 1,102 clones), and the enable nets are repaired.
#. ``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels`` with
   BUFx8, BUFx12f and BUFx16f (LVT). The core_clk tree enters at the north pin.
#. Each memory gets a BUFx12f of its own, fed from the first branch above its nearest register
   leaf that arrives at least 150 ps ahead of that leaf.
#. The scan chains are reordered so that the flops of one clock net follow each other. The last
   flop of each chain and the chain lengths are kept.
#. ``set ::clock_tree_built 1``, the SDC is sourced again (port budgets from the built tree), and
   ``repair_timing`` repairs setup and hold, followed by detailed placement.

Diagnosis
---------

The first run with the stock tree (memories hung on register leaves, hold margin 10 ps) was stopped
in hold repair after 6,071 buffers, with 21,185 endpoints to repair and a worst hold slack of
-125 ps at ``u_llr_ram_0/u_macro/wd_in[24]``. Trial sessions on the same placement, each running
the tree builder and reading the slack with placement parasitics, then found three causes.

* The tree builder puts the 207 clock gates on a macro tree and balances it against the ungated
  registers as if the gated registers sat at the gate. Each gate then has a tree of its own below
  it, so the gated registers arrived 100 to 250 ps after the ungated ones (register latencies from
  230 to 602 ps at SS). Cloning the gates down to leaf clusters took the gated registers to a
  spread of 478 to 507 ps (10th to 90th percentile).
* A memory hung on a register leaf loads it with its 25 fF clock pin, so it was clocked up to
  100 ps after the registers that drive it, against a 50 ps hold time.
* The chains had been stitched by location before the tree existed, so neighbours in a chain sat
  on different leaves and the shift paths (Q to SI) missed hold by the skew between leaves.

Hold violators before repair in the trial sessions, counted by endpoint pin (slack below 0 ps,
with placement parasitics, both corners):

======================================================  ========  =======  =======  ========
Tree                                                    SI        D        memory   total
======================================================  ========  =======  =======  ========
gates cloned, memories on leaves                        11,959    955      1,833    14,747
gates cloned, levels balanced, memories 90 ps ahead     9,052     652      1,036    10,742
as above, memories 150 ps ahead, chains reordered       1,128     685      429      2,244
======================================================  ========  =======  =======  ========

Result
------

The stage took 19.5 minutes. Repair reported::

   [INFO RSZ-0046] Found 3080 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7144 hold buffers.
   hold buffers added after the tree: 7144
   worst slack max -21.0
   worst slack min 0.3
   tns max -33.3

Clock arrival at the register clock pins, core_clk at SS with placement parasitics
(``cts_analyze`` session on ``4_cts.odb``):

==============================  ========  ===========  ===========
Sinks                           count     range (ps)   mean (ps)
==============================  ========  ===========  ===========
registers behind a clock gate   25,637    433 to 527   495
registers without a gate        2,749     521 to 583   542
memories                        10        402 to 481   433
clock gate inputs               1,309     340 to 438
==============================  ========  ===========  ===========

=================================  ==================  ==================
Figure                             first run           this run
=================================  ==================  ==================
hold endpoints to repair           21,185 (10 ps)      3,080 (5 ps)
hold buffers                       6,071, stopped      7,144
setup WNS after repair, SS         not recorded        -21.0 ps
setup TNS after repair, SS                             -33.3 ps
=================================  ==================  ==================

Open
----

The registers without a gate arrive about 47 ps after the gated ones, which the level balancing
added. The 7,144 hold buffers add 1.4% of cell area. Setup misses by up to 21 ps after the tree, which is left to the
repair after global routing. The clock slew and the port-path registers' arrivals were not yet
judged by sign-off on this database.
