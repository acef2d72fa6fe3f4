Planned register clock tree
===========================

Cause
-----

The tree builder's register tree of the clean rebuild (``base``, runs/19 and runs/23) has 16
levels and 14,470 buffers for 28,425 registers. The clock gate clones (4,287, at most 24
registers each) were put on a macro tree of their own, each gated net got a ``BUFx16f`` of its
own, and 1,146 delay buffers at the root balanced the two trees. Buffers that fell on a memory
were legalized onto its far edge. At the tree stage the register arrivals spread over 190.2 ps
at SS, the port registers sat up to 148.9 ps from the clock mean, and the tree stage added 6,020
hold buffers, 5,227 of them on the scan chains.

Tree
----

``flow/scripts/tree_plan.tcl`` builds the register tree of core_clk before the tree builder
runs, which then builds fabric_clk alone (``-clk_nets fabric_clk``). Every register sees the
same stages:

=========  =====================  ====================================================  =======
Stage      Cell                   Placement                                             Count
=========  =====================  ====================================================  =======
root       BUFx24                 10 um below the core_clk pin                          1
trunk      BUFx24                 centre channel, halfway down                          1
centre     BUFx24                 die centre                                            1
quadrant   BUFx24                 88 um from the west or east edge, at a quarter        4
                                  height, beside the bank columns
tap        BUFx24                 4 x 4 grid at 69.5 um pitch; every point lies in a    16
                                  channel
branch     BUFx16f                centre of at most 8 sub-taps within 50 um             about 130
sub-tap    BUFx12f                centre of at most 16 loads within 50 um               about 540
gate or    ICGx5 or BUFx8         centre of at most 24 registers within 40 um           4,296 and
leaf                                                                                    215
=========  =====================  ====================================================  =======

No cluster overlaps a memory, so the buffers below the taps stand beside their loads. The nets
above the branches (23) run on one rule of double width and spacing on M4 to M7. Each memory
has a ``BUFx12f`` at its clock pin, fed from the tap whose grid point is nearest. Every clock
gate becomes an ``ICGx5`` before it is cloned, since ``ICGx1`` and ``ICGx2`` share one output
stage that reached 179.7 ps of slew at SS over 5 to 8 registers.

Trials
------

The tree stage ran on the placement of ``base`` (old RTL, without the RTL's enable copies) in
trial variants ``treeA`` to ``treeH`` on four threads, the last with the scripts of 8b828da and
without timing repair. ``make tree-report STAGE=cts`` read ``treeH`` (SS and FF, placement
parasitics):

======================  =================  =================  =================  ================
Figure                  Builder (``base``  Builder            Planned            Planned
                        4_cts), SS         (``base``), FF     (``treeH``), SS    (``treeH``), FF
======================  =================  =================  =================  ================
core_clk levels         16                 16                 8                  8
core_clk buffers        14,470             14,470             920                920
arrival min to max      471.3 to 661.5     319.7 to 508.0     500.3 to 588.5     368.2 to 439.5
arrival spread          190.2              188.3              88.2               71.2
gated / ungated mean    510.2 / 536.0      350.4 / 381.2      544.4 / 557.6      402.6 / 416.9
region means            497.4 to 546.7     338.3 to 391.4     528.1 to 569.5     387.2 to 427.3
llr / dout spread       176.3 / 159.1      177.7 / 161.6      18.2 / 30.5        14.0 / 26.9
port offset core_clk    148.9              154.7              32.8               27.1
clock slew over 60 ps   0                  0                  125 (worst 66.0)   0 (worst 40.1)
======================  =================  =================  =================  ================

Times in ps. The port offset is the figure that sign-off holds to 47.5 ps, and the clock slew
bar of 60 ps is sign-off's at TT; the SS figures are given for reference.

Trials ``treeA`` to ``treeE`` stopped in the design repair after the tree with ORD-2018 (a pin
that is no ITerm or BTerm). The clock gate clones' own design repair had filled the resizer's
cache before the scan reorder removed 185 dangling buffers through the database. With that
repair left to the one after the tree (``treeF``), the stage ran through. ``treeA`` had fed the
memories from the trunk and centre nets, which took 100 ps on the trunk; the memories now hang
on the taps.

Not measured
------------

- Hold repair and setup on the trial: the old netlist lacks the RTL's enable copies, and without
  the tree stage's enable register copies its setup read -462.3 ps before repair, so the setup
  and hold of the planned tree are judged on the rebuild.
- The tree at global route and on a routed layout, and at TT.
