Track-aligned memories, tree, global route and the detailed route's memory
==========================================================================

Command
-------

::

   make cts grt route final

on the floorplan of commit 642cd64 (memories moved by whole rows until their M4 pins are centred
on the M4 tracks) and its placement of the frozen RTL. The flow variants are ``fp2`` (tree, and a
global route with the hold pass of 84b62c6), ``fp2n`` (the same tree, global route with the hook
of ee3ce48, and the stopped detailed routes) and ``fp2e`` (tree with the enable copies below, and
global route). Eight threads for the trees and the global routes of ``fp2`` and ``fp2e``, seven
for that of ``fp2n``, twelve and then four for the detailed route. No stage reached the final
database or a GDS.

Tree
----

The tree stage of the new floorplan, with the balance step counting the core clock registers
only::

   clock gates: 207, clones added: 3351, at most 24 registers and 40 um each
   register clock arrival: 2750 ungated, mean 600.9 ps; 25707 gated, mean 550.0 ps
   register clock arrival: 2750 ungated, mean 542.4 ps; 25707 gated, mean 550.7 ps
   root chain: 3 delay buffers removed, 6 left
   [INFO RSZ-0032] Inserted 8702 hold buffers.
   worst slack max -15.7
   worst slack min 3.9
   tns max -39.4

==========================  ==================  ==================
Tree stage, SS and FF       runs/13             this run
==========================  ==================  ==================
setup WNS                   -71.6 ps            -15.7 ps
setup TNS                   -808.8 ps           -39.4 ps
hold WNS                    +4.4 ps             +3.9 ps
hold buffers                9,066               8,702
gate clones                 3,455               3,351
run time                    -                   36 minutes
==========================  ==================  ==================

Both use placement parasitics with the clock wires at the M5 resistance.

Global route
------------

Pin access took 15 minutes and the global route 15 (``fp2``, eight threads), with 10 extra
iterations against 20 in runs/13::

   [INFO GRT-0018] Total wirelength: 2535242 um
   [INFO GRT-0014] Routed nets: 153287

After the design rule repair of the hook (42 slew violations, 72 buffers)::

   worst slack max -179.2
   worst slack min -43.9
   tns max -15503.9

As in runs/13, setup and hold lose most of their margin between the tree's placement estimates
and the global route's parasitics. Read on the saved ``fp2n/5_1_grt.odb`` in one session
(``register clock arrival`` is the tree stage's own measure):

==================================  ==========================  ==========================
``fp2n/5_1_grt.odb``                placement parasitics,       global route parasitics
                                    clock wires at M5
==================================  ==========================  ==========================
ungated core registers, mean        542.4 ps                    560.8 ps
gated core registers, mean          550.7 ps                    567.2 ps
setup WNS (SS)                      -16.8 ps                    -179.2 ps
hold WNS                            -29.8 ps                    -43.9 ps
==================================  ==========================  ==========================

The tree stays balanced on average. The worst setup path at global route is the enable of a clock
gate clone, from ``u_scheduler/advance_reg`` through seven placement and repair buffers, two
of them ``BUFx24`` at 150 ps each for their wires::

   557.5 ^ u_scheduler/advance_reg/CLK (SDFHx1_ASAP7_75t_L)
   ...
   150.3  1139.6 v load_slew26443/Y (BUFx24_ASAP7_75t_L)
   ...
   151.2  1350.6 v load_slew26438/Y (BUFx24_ASAP7_75t_SL)
    70.4  1420.9 v _149804__clone699/ENA (ICGx1_ASAP7_75t_L)   slew 216.4 ps
   1326.1 ^ _149804__clone699/CLK (ICGx1_ASAP7_75t_L)
   -69.7   library setup time
   -179.2  slack (VIOLATED)

The gate is clocked 181 ps before its source register (376.1 against 557.5 ps), and its enable,
one net of the scheduler that reaches clones over the whole die, takes 863 ps. Clones placed by
their registers (runs/13) put the enable's loads everywhere; the enable needs its own copies of
``advance_reg`` near the clone groups, or the gates lower in the tree.

Hold repair at global route (taken out)
---------------------------------------

Commit 84b62c6 added a hold pass to the hook: a chain of ``BUFx2_ASAP7_75t_L`` in front of each
endpoint under +10 ps, one buffer for each 12 ps missing, if its setup slack covered the delay
and 30 ps more. Each pass ran inside ``global_route -start_incremental`` and
``-end_incremental`` with ``detailed_placement`` between::

   hold fix pass 1: 5251 endpoints under 10 ps, 5250 repaired with 6071 buffers, 1 left for want of setup slack
   worst slack max -420.0
   worst slack min -8.1
   tns max -29850.5
   hold fix pass 2: 378 endpoints under 10 ps, 375 repaired with 397 buffers, 3 left for want of setup slack
   hold fix pass 3: 32 endpoints under 10 ps, 29 repaired with 29 buffers, 3 left for want of setup slack
   worst slack max -420.0
   worst slack min -8.1
   tns max -29829.0
   Took 3112 seconds: source /work/main/flow/scripts/grt_post.tcl

The first incremental route ran single-threaded in FastRoute's maze stage for 48 minutes (sampled
with ``perf``: ``mazeRouteMSMD`` and the 2D usage lookups). The legaliser had moved cells by 9,380
um in total to make room for the 6,071 new buffers, and the incremental step routes the nets of
every moved cell again. Setup fell by 240 ps. The worst path of the saved ``fp2/5_1_grt.odb``,
read afterwards with the database's own global routes, runs from
``u_proc_1/u_q_buffer/pointer[14]_reg`` to
``u_proc_1/g_lane[11].u_lane/new_magnitude[2]_reg``::

   616.4 ^ u_proc_1/u_q_buffer/pointer[14]_reg/CLK (SDFHx1_ASAP7_75t_L)
   ...
   185.4   905.0 v place23959/Y (BUFx6f_ASAP7_75t_SL)         13 loads, 22.3 fF
   ...
   293.4  1625.6 v _156613_/Y (OA211x2_ASAP7_75t_L)          input wire from place16689
   ...
   106.4  1782.4 ^ u_proc_1/g_lane[11].u_lane/new_magnitude[2]_reg/D   slew 319.9 ps
   1434.2 ^ u_proc_1/g_lane[11].u_lane/new_magnitude[2]_reg/CLK
   -420.0   slack (VIOLATED)

The three stages behind placement buffers take 585 ps, mostly in their wires (the last is wire
alone), and the launch register on the ungated register tree is clocked 132 ps after the gated
capture register (616.4 ps against 484.2 ps). In the tree stage the same tree was balanced with
the clock wires at M5's resistance; with the global routes its upper nets are slower
(``clkbuf_1_1_0_core_clk_regs`` drives 87.4 fF, and the next two stages take 70.5 and 68.5 ps).
The pass was taken out again (6f3ffd9). The detailed route starts from the global route of
``fp2n``, whose hook repairs design rules only.

Detailed route (stopped)
------------------------

The detailed route of ``fp2n`` ran with twelve threads. Pin access took 15 minutes, with no
failure at the memory pins this time (no DRT-0255 in the log), which the track alignment of the
floorplan was meant to give. Iteration 0 then grew as in runs/13::

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:06:21, memory = 18265.16 (MB).
   Command terminated by signal 15
   Elapsed time: 34:04.99[h:]min:sec. CPU time: user 22456.50 sys 222.14 (1108%). Peak memory: 39664344KB.

==============================  ==================
Iteration 0, twelve threads     memory in use
==============================  ==================
start of routing                6.4 GB
10%, after 6 minutes            18.3 GB
15 minutes                      34.0 GB
18 minutes                      39.3 GB
==============================  ==================

The machine has 47 GB and no swap, so the run was stopped before it was killed. The same
detailed route was then run with four threads, to see whether the memory is held per thread::

       Completing 10% with 0 violations.
       elapsed time = 00:15:35, memory = 16746.01 (MB).
   Elapsed time: 1:31:07[h:]min:sec. CPU time: user 20913.65 sys 198.18 (386%). Peak memory: 34265476KB.

It reached 10% at 16.7 GB, against 18.3 GB with twelve threads, and 34.3 GB about 50 minutes into
iteration 0, still short of 20%, when it was stopped to leave memory for the run below. The memory
follows the routed share, not the thread count. With the memory pins on the tracks and no maze
failure, the growth does not come from the left bank column's pins, as runs/13 supposed. The
sign-off tool's closing notes (``signoff help closing``, section "asap7, at 20,000 cells and
more") give 19 GB for a flat block of 59,000 cells; this one has 153,287 routed nets. On this
machine the detailed route of the present netlist does not fit at twelve or at four threads; the
cell count (2.5 times the plan) or a router setting that bounds iteration 0 has to change first.

Enable copies
-------------

``flow/scripts/enable_clone.tcl``, called in the tree stage after the balance step, traces each
clock gate's enable back through buffers and inverters to a register. A register that reaches
at least 24 enables that way and sits on an ungated leaf of ``core_clk`` is copied once for each
60 um bin of its enables. A copy takes the original's D, SI and SE nets and the nearest ungated
leaf of the register tree, and drives its bin through an inverter where the old path inverted.
The old buffers that then drive nothing are removed, and design rules are repaired before the
tree stage's timing repair. Flow variant ``fp2e``, from the placement of ``fp2``::

   enable copies: 15 of 1 registers, 13 buffers removed
   [INFO RSZ-0032] Inserted 8709 hold buffers.
   worst slack max -22.7
   worst slack min 3.9
   tns max -85.6
   [INFO GRT-0018] Total wirelength: 2543310 um
   worst slack max -73.7
   worst slack min -91.2
   tns max -3988.5

Only ``u_scheduler/advance_reg`` qualifies. equiv, structure and crossings pass on the tree
netlist with the copies (``signoff run --only equiv,structure,crossings`` on ``fp2e/4_cts.odb``,
four threads, 190 s).

==========================  ==================  ==================
Global route, SS            fp2n                fp2e (copies)
==========================  ==================  ==================
setup WNS                   -179.2 ps           -73.7 ps
setup TNS                   -15,503.9 ps        -3,988.5 ps
hold WNS                    -43.9 ps            -91.2 ps
overflow                    0 (10 iterations)   0 (10 iterations)
wire length                 2,535,242 um        2,543,310 um
tree stage setup WNS        -15.7 ps            -22.7 ps
==========================  ==================  ==================

At global route 161 endpoints fail setup. The largest groups start at ``u_xbar/back_bank[*]_reg``
(50 lane registers), ``u_proc_1/copy_4_reg`` (29) and the Q buffer pointers; 51 are still clock
gate enables, 14 of them from the copies of ``advance_reg``. Hold fails at 902 endpoints, most of
them scan inputs and lane registers of the processors. The worst is a write data input of
``u_post_ram_3`` at BC::

    50.8  262.9 ^ clkbuf_2_3_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
  147.8  410.7 ^ clkbuf_sram_u_post_ram_3_u_macro/Y (BUFx12f_ASAP7_75t_L)
    4.1  414.8 ^ u_post_ram_3/u_macro/clk (fakeram7_64x256)
   50.0  464.5   library hold time
  -91.2  slack (VIOLATED)

The memory's own clock buffer stands by the macro and is fed from an upper net of the register
tree, chosen in the tree stage for a 150 ps lead. With the global route that feed takes 148 ps at
BC, so the memory is clocked late and its 50 ps input hold fails. The feeds, read from
``fp2e/5_1_grt.odb`` (net name, loads, bounding box of its pins):

=========================================  ==============================  =====  ================
Memory clock buffer                        feed net                        loads  pins span
=========================================  ==============================  =====  ================
``u_check_ram_0``, ``u_check_ram_1``       ``clknet_1_1_0_core_clk_regs``  7      173.2 x 145.0 um
``u_post_ram_2``, ``_4``, ``_5``           ``clknet_1_1_0_core_clk_regs``  7      173.2 x 145.0 um
``u_post_ram_0``, ``_1``, ``u_llr_ram_1``  ``clknet_1_0_0_core_clk_regs``  5      72.8 x 111.0 um
``u_llr_ram_0``                            ``clknet_2_1_0_core_clk_regs``  2      63.2 x 90.2 um
``u_post_ram_3``                           ``clknet_2_3_0_core_clk_regs``  2      19.8 x 141.8 um
=========================================  ==============================  =====  ================

Each feed is an unbuffered branch of an upper net of the register tree, whose pins span up to
173 by 145 um, to the buffer beside its memory, and five of them load one net, ``clknet_1_1_0_core_clk_regs``,
whose driver takes 42 ps and its next stages about 70 ps each at global route (the path read on
``fp2``). The tree stage judged these wires with placement estimates at M5's resistance. The
feeds need buffers along their length, or a tap lower in the tree with a shorter lead.

The enable copies are kept in the flow: they take setup TNS at global route to a quarter.

Scan shift with the copies
--------------------------

``make scan-sim`` on ``fp2e/4_cts.odb`` stopped in its chain trace, since the copies took the
original's SI net and so forked chain 2::

   [ERROR FLW-0941] chain 2: net _096400_ after 2125 flops leads to 16 SI pins or ports

A copy's SI now takes its own D net, so that it stays off the chains and captures its D in
shift too; the enables do not matter in shift, where the clock gates are held open by their test
enable. The tree database of ``fp2e`` was patched the same way (15 SI pins, a session of its own)
and then passed::

   SCAN PASS: 8 of 8 chains shift
   build 869 s, run 0 s

and ``signoff run --only equiv,structure,crossings`` passed on it again (eight threads). The
global route figures above come from the copies as first written (3221cc1); the change of the
15 SI pins has not been taken through the tree and global route stages again.
