Clock tree report of the clean rebuild and its change order
===========================================================

Command
-------

::

   make tree-report-WC STAGE=cts FLOW_VARIANT=base TREE_RESULTS=<base results> TREE_CORES=1      # and BC
   make tree-report-WC STAGE=grt FLOW_VARIANT=base TREE_RESULTS=<base results> TREE_CORES=1      # and BC
   make tree-report-WC STAGE=final FLOW_VARIANT=base_eco TREE_RESULTS=<base_eco results> TREE_CORES=1   # and BC, TC
   make tree-report-test TREE_RESULTS=<base results>

The report script of 4712605 read the databases of the clean rebuild (``base``, runs/19) and of
its change order (``base_eco``, runs/20) in the build of those runs, which it did not write to.
Two sessions ran side by side at the tree and global route stages, and three on the final
layout, each on one thread. The tree and global route stages were not reported at TT. The
databases and the tree of 79913c3 (trial ``basetm``, runs/21) were not reported.

Insertion delay
---------------

Arrivals are the midpoint of the early and late rising arrival at the register clock pin, in ps.
core_clk reaches 28,425 registers, 25,749 of them behind a clock gate, and fabric_clk 148, none
gated.

====================  ======  =====  =====  =====  ======  ======  =======  ===============  ==========
Database              Corner  Min    Mean   Max    Spread  Gated   Ungated  Region means     fabric_clk
                                                           mean    mean                      mean
====================  ======  =====  =====  =====  ======  ======  =======  ===============  ==========
base 4_cts            SS      471.3  512.6  661.5  190.2   510.2   536.0    497.4 to 546.7   86.9
base 4_cts            FF      319.7  353.3  508.0  188.3   350.4   381.2    338.3 to 391.4   52.0
base 5_1_grt          SS      434.3  470.4  643.3  209.0   468.7   486.8    467.5 to 484.2   90.1
base 5_1_grt          FF      272.3  297.2  450.4  178.1   295.4   314.5    293.1 to 313.7   52.7
base_eco 6_final      SS      438.2  470.5  674.7  236.5   469.1   484.1    465.7 to 482.1   83.3
base_eco 6_final      FF      275.9  299.0  476.9  201.0   297.6   312.7    294.8 to 314.2   49.7
base_eco 6_final      TT      333.4  359.4  546.8  213.5   358.0   372.6    355.0 to 373.1   61.4
====================  ======  =====  =====  =====  ======  ======  =======  ===============  ==========

The gated registers spread by 42.6 to 72.6 ps at every stage and corner. The latest registers
are all ungated, 149 to 204 ps after the mean.

Port registers
--------------

Spread is the latest less the earliest register of the interface. Offset is the largest
distance of a functional port register from the mean of all registers of its clock, the figure
that sign-off holds to 47.5 ps for core_clk and 125 ps for fabric_clk.

====================  ======  ======  ======  ======  ======  ==========  ==========
Database              Corner  llr     dout    ahb     scan    Offset      Offset
                              spread  spread  spread  spread  core_clk    fabric_clk
====================  ======  ======  ======  ======  ======  ==========  ==========
base 4_cts            SS      176.3   159.1   5.9     56.1    148.9 (1)   5.7
base 4_cts            FF      177.7   161.6   6.3     49.4    154.7 (1)   6.2
base 5_1_grt          SS      82.6    86.9    4.0     34.2    73.7 (2)    3.1
base 5_1_grt          FF      77.0    82.2    4.1     19.8    73.5 (2)    3.3
base_eco 6_final      SS      99.3    108.6   3.9     27.9    88.6 (2)    3.5
base_eco 6_final      FF      97.0    98.7    4.1     16.6    85.6 (2)    3.7
base_eco 6_final      TT      96.8    100.5   3.9     21.1    85.1 (2)    3.5
====================  ======  ======  ======  ======  ======  ==========  ==========

(1) ``u_ring_writer/frame_errors[11]_reg``. (2) ``u_packer/cw_count[2]_reg``.

The interfaces hold 95 (llr), 158 (dout and status), 25 (ahb, fabric_clk), 14 and 2 (scan) and
one reset synchronizer stage for each clock. The functional rows hold 259 core_clk and 26
fabric_clk registers. Sign-off's clocks check of runs/21 on the same final layout read
88.6 ps (SS), 85.1 (TT) and 85.6 (FF) at ``u_packer/cw_count[2]_reg``, of 259 and 26 port
registers, with core_clk means of 470.5, 359.4 and 299.0 ps. The report gives the same figures,
from the flow's SPEF where sign-off extracts its own.

Clock slew, hold buffers and structure
--------------------------------------

No clock pin of a register, clock gate or memory is over 60 ps at any stage or corner. The
slowest register pin on the final layout at TT is
``u_proc_0/g_lane[0].u_lane/loop_state[4]_reg/CLK`` at 36.4 ps behind
``clkbuf_leaf_124_core_clk_regs``, sign-off's figure of runs/21. The slowest pins at SS are
45.7 ps (final), 41.4 ps (global route) and 43.9 ps (tree, a clock gate).

====================  ===========  ============  ==========  =====
Database              Shift chain  Memory input  Functional  Total
====================  ===========  ============  ==========  =====
base 4_cts, 5_1_grt   5,227        23            770         6,020
base_eco 6_final      6,546        25            1,599       8,170
====================  ===========  ============  ==========  =====

The core_clk tree has 14,470 buffers (14,478 after the change order) and 4,287 clock gates over
16 levels, with 2,033 dummy loads. Registers sit 13 to 16 cells below the port. The fabric_clk
tree has 17 buffers over two levels and 15 dummy loads. The longest tree net is
``clknet_5_27_0_core_clk_regs``, 129.0 um of half perimeter, at 380.2 um in the global route and
328.2 um in the detailed route of the change order (runs/20). Four more level-5 nets run 1.1 to
1.9 times their half perimeter.

Run time and test
-----------------

Each run took 145 s at the tree and global route stages and 242 to 250 s on the final layout,
of which reading the SPEF took about 140 s. ``make tree-report-test`` passed in 12 s: the run
stopped with ``FLW-0973`` on the missing SPEF and with ``FLW-0975`` (no clock tree below
core_clk) on ``3_place.odb``.
