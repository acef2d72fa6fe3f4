Frozen RTL through the clock tree
=================================

Command
-------

::

   make cts

from synthesis, on commit 3e4cd53 (the frozen RTL of ``10_rtl_freeze.rst``), with the placement
density lowered from 0.62 to 0.56 after ``08_global_route_overflow.rst`` and the tree stage of
``07_clock_tree.rst``. Eight threads.

Result
------

======================================  ==================  ==================
Figure                                  c526011 (runs/06)   3e4cd53
======================================  ==================  ==================
synthesized cells                       122,619             124,274
synthesized area, macros included       32,169.7 um2        32,338.6 um2
utilization at floorplan                46%                 46%
placed cells (taps left out)            126,353             126,033
utilization after placement             -                   46.4%
SLVT share after placement              9.6%                10.3%
placed WNS, SS, ideal clocks            -0.8 ps             -54.3 ps
placed TNS, SS, ideal clocks            -0.8 ps             -432.3 ps
placed worst hold, ideal clocks         -14.0 ps            -14.4 ps
======================================  ==================  ==================

The worst placed path ends at ``u_proc_1/g_lane[31].u_lane/new_magnitude[1]_reg/D``. The
placement (``doc/images/placement.png``) has moved: both processors now lie against the right
bank column, processor 0 around its south end, and the crossbar, scheduler, packer and ring writer
fill the west half. Two changes came together in this run (the rotator and the density), so the
loss of 54 ps cannot be given to either one from this run alone.

``make ci-early`` passed every item it judges on the global placement (placement, exceptions,
constrained, sdc), and ``check_floorplan.py`` passed on ``3_place.odb``. The gate-level check of
``10_rtl_freeze.rst`` ran on this synthesis.

Static IR on this placement (``static_ir.tcl``, vectorless, the plan's bump model) now meets the
limit on both rails, where the placement of c526011 peaked at one XOR cluster::

   VDD: 25 bumps, worst drop 7.06 mV, 1.01% of 0.70 V, limit 2.0%: pass
   VSS: 36 bumps, worst drop 9.40 mV, 1.34% of 0.70 V, limit 2.0%: pass

The tree stage took 51.5 minutes. It found 885 setup endpoints after the tree (worst -301.9 ps
before repair, hold worst -148.7 ps), and repair reported::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4315 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14199 hold buffers.
   worst slack max -110.3
   worst slack min 4.8
   tns max -5415.7

==================================  ==================  ==================
After the tree, SS                  c526011 (runs/07)   3e4cd53
==================================  ==================  ==================
setup WNS                           -21.0 ps            -110.3 ps
setup TNS                           -33.3 ps            -5,415.7 ps
hold endpoints to repair            3,080               4,315
hold buffers                        7,144               14,199
==================================  ==================  ==================

Of the 171 failing setup endpoints, 119 are ``new_sign`` and ``new_magnitude`` of the lanes of
``u_proc_1``. The worst path (``cts_paths`` session, placement parasitics) starts at a Q buffer
read pointer without a clock gate and ends at a lane register behind a gate clone::

   631.4 ^ u_proc_1/u_q_buffer/pointer[12]_reg/CLK (SDFHx1_ASAP7_75t_L)
  1299.8 ^ place15237/Y (BUFx10_ASAP7_75t_SL)          39.6 fF
  1411.0 ^ u_proc_1/g_lane[5].u_lane/new_sign_reg/D     slew 336.8 ps, wire 111.2 ps
  1373.9 ^ u_proc_1/g_lane[5].u_lane/new_sign_reg/CLK   (capture, 423.9 ps after the edge)
  -110.3   slack (VIOLATED)

Two causes add up. The launch register's clock arrives 207 ps after the capture register's: the
ungated registers hang on the register tree, which the tree builder delayed by seven delay
buffers in series at its root (``delaybuf_213`` to ``delaybuf_219``, about 21 ps each) to meet
the gate tree, and its upper levels carry 54 to 68 fF. And the last net of the path runs 111 ps
of wire to the lane register, with 337 ps of slew and 58 ps of setup time. Timing is not near
enough to start detailed routing.

A trial session on ``4_cts.odb`` removed the seven delay buffers (``remove_buffers``) and read the
slack again with placement parasitics:

==========================  ===================  ===================
SS and FF                   as built             delay chain removed
==========================  ===================  ===================
setup WNS                   -110.3 ps            -100.3 ps
setup TNS                   -5,415.7 ps          -2,313.0 ps
setup violators             159 (repair)         108
worst hold                  +4.8 ps              -100.8 ps
hold violators              0                    1,252
==========================  ===================  ===================

The register tree is then early against the gated registers that it feeds, so the chain moves
the skew from setup to hold rather than removing it. Balancing the two trees needs the gated
and ungated registers' arrivals measured at both corners and the delay set from them, which is
the next change to the tree stage.

``signoff run --only structure,crossings,equiv``, with ``4_cts.odb`` in place of the final
database, passed all three: equiv proves the netlist after the tree (gate clones, reordered chains,
memory clock buffers and hold buffers) equal to the synthesized one with scan held off, and
structure and crossings pass with the entries of ``signoff/ldpc_slice.toml``.

Global route check
------------------

To judge the density change for routability alone, a copy of ``4_cts.odb`` was globally routed
in a scratch variant with ``SKIP_INCREMENTAL_REPAIR = 1`` (eight threads). Pin access took about
20 minutes, and the first congestion report was worse than that of ``08_global_route_overflow``:

==============================  ================  ================
``congestion-5.rpt``            gcells over       total overflow
==============================  ================  ================
c526011, density 0.62 (08)      4,180             24,622
3e4cd53, density 0.56           1,475             40,468
==============================  ================  ================

The run was stopped at iteration 5. The overflow now gathers over and beside the right bank
column: 11,086 in the 20 um bin at (220, 40) and 8,075 at (220, 60), both vertical, across the
east end of ``u_post_ram_5`` (x 197 to 230 um) and the channel from it to the check stores, and
7,102 at (180, 200). In those two bins the overflowed gcells carry mostly clock nets (789 of
1,061 net entries), most of them below the clock gates and their clones, which the platform routes
on M4 to M7 only. Processor 0 now lies on both sides of the south end of that column
(``doc/images/placement.png``). The clone groups are cut by sink location with no bound on their
extent, so a group can take registers from both sides of a macro; how many do was not measured.

The lower density therefore did not cure the overflow. The next run needs the clone groups kept
to one side of a macro (a bound on each group's extent), and the processors kept off the bank
columns.

Not checked
-----------

No global route with repair and no detailed route were run for the frozen RTL.
``signoff run --only rtl`` on its floorplan netlist still fails (1,638 of 28,462 registers with a next state that differs,
four ``ahb_hrdata`` outputs, ten inputs of ``u_check_ram_1``). In the netlist of c526011, read
for the same failure, those ``ahb_hrdata`` bits are buffered copies of bit 18 and the check store
inputs are the nets of store 0, which synthesis merged as equal. 141
registers of the netlist have no name from the RTL, and their fanout is not matched. Whether any
of the remaining differences is real has not been settled, while the gate-level runs pass.
