Change order on the detailed route
==================================

Command
-------

::

   make signoff-checks FLOW_VARIANT=fp4n     # sign-off of the routed fp4n of runs/16
   make eco-repair FLOW_VARIANT=fp4n         # fp4n_eco: repair on the extracted route
   make eco-fanout FLOW_VARIANT=fp4n         # split of the scan enable nets at clock gates
   make eco-route FLOW_VARIANT=fp4n FLOW_CORES=12
   make eco-finish FLOW_VARIANT=fp4n

``make eco`` runs the four ECO steps in turn. They write the variant ``fp4n_eco`` next to
``fp4n``, whose detailed route (``5_2_route.odb``) they start from; the flow's own fill, final
report and GDS steps then run there.

Sign-off of fp4n
----------------

``make signoff-checks FLOW_VARIANT=fp4n`` on the final database and GDS of runs/16 ran
``signoff run --record -j 8`` and the project's own checks side by side; the sign-off run took
2 h 53 min, most of it in the routing check, which checks the final route in strips at three
tile sizes one after another. ``runs/signoff.csv`` is this run's record.

==============  ======  =========  ===============================================================
Check           Result  Time (s)   Figure or first miss
==============  ======  =========  ===============================================================
lock            PASS    0
size            PASS    89
design          PASS    111
bench           PASS    137        16 of 16
structure       PASS    139
coverage        PASS    155
crossings       PASS    443
grid            PASS    1,409
equiv           PASS    2,111
gatesim         PASS    2,855      24 of 24
macros          PASS    2,862
lvs             OPEN    3,329      275 shorts, VDD and VSS to signal nets among them
mutants         PASS    3,411
electrical      OPEN    3,690      slew at 363 pins at SS, worst 0.40 ns at clock gate SE pins;
                                   one pin 0.6 fF over its capacitance limit at FF
parasitics      PASS    3,709
slack           OPEN    3,729      SS setup -106.7 ps (313 endpoints); FF hold -22.1 ps (136)
corners         PASS    3,730
placement       PASS    3,737
power           PASS    4,022      181.0 mW
drc             OPEN    4,315      12 of 15 rule groups: M4 spacing (56, 60), M4 bends (38) and fewer
rtl             OPEN    5,045      7,808 of 28,412 registers' next states unmatched (runs/12)
exceptions      PASS    5,088
constrained     PASS    5,090
clocks          OPEN    5,090      port skew 53.2 ps at FF, 48.8 ps at TT, against 47.5 ps
sdc             PASS    5,091
ir              OPEN    5,638      VDD 2.99% (21 mV at delaybuf_195_core_clk) against 2%
routing         OPEN    10,273     no open net; 6,450 rule markers in 27 rule and layer groups,
                                   500 shorts
goals           PASS    0
record          FAIL    0          16 figures written; the pending row for the record was stale
levels, faults  N/A                no hardened block; no fault listed
==============  ======  =========  ===============================================================

The verdict was SIGNOFF FAIL on the record item alone: with ``--record`` the check writes the
figures and compares nothing, so the pending row that said the csv was missing had nothing left
to cover. The row is removed; every other miss stands in ``signoff/pending`` (SIGNOFF OPEN). The
project's own checks all passed: scan shift 8 of 8 chains (1,020 s), four-state reset run, SLVT
9.0% of 155,979 cells, two-minimum loops 768 endpoints at +164.0 ps, floorplan and scan target
check with the 26 enable copies counted.

Repair on the extracted route
-----------------------------

``flow/scripts/eco.tcl`` extracts the routed database (``extract_parasitics`` with the platform's
rules, read for each corner), so the repair starts from the figures that sign-off found. Nets
that the repair changes are estimated from placement, the rest keep their extracted values.

Port registers. Sign-off holds registers on port paths within 47.5 ps (5% of the period) of the
mean clock arrival of all ``core_clk`` registers; at FF, 13 of 257 were over, worst
``u_ring_writer/llr_ready_reg`` at 53.2 ps, all in the ring writer at the end of one long
branch. The script finds the registers that capture from an input or launch to an output
(``find_timing_paths``, clock, scan and test ports left out), takes the early arrival at their
clock pins, which is the fast corner's, and moves each one more than 38 ps after the mean from its
leaf buffer's output to its input::

   port register u_ring_writer/llr_ready_reg: clock 46.8 ps after the mean, moved above clkbuf_leaf_2_core_clk_regs, now -32.9 ps
   port register u_ring_writer/port_index_q[6]_reg: clock 45.3 ps after the mean, moved above clkbuf_leaf_1_core_clk_regs, now -32.9 ps
   ...
   312 port registers, mean register clock 285.1 ps at the fast corner, 13 moved

The figure after the move has no wire on the new pin; the extracted figure is in the results
below.

Repair, in order (``repair_design`` with 20% slew and capacitance margins, ``repair_timing
-setup`` with 10 ps, ``repair_timing -hold`` with 5 ps):

===================================  ==========  ==========  ==========  ==========
Step                                 setup WNS   setup TNS   hold WNS    cells
===================================  ==========  ==========  ==========  ==========
routed, extracted (fp4n)             -106.7 ps   -8,645.2    -21.1 ps    -
port registers moved                 -           -           -74.6 ps    -
slew and capacitance                 -69.5 ps    -5,400.9    -74.6 ps    337 buffers, 107 resized
setup                                +10.1 ps    0.0         -74.6 ps    183 resized, 18 pin swaps
hold                                 +10.1 ps    0.0         +5.0 ps     852 hold buffers
===================================  ==========  ==========  ==========  ==========

In this estimate the read pointer paths of the Q buffers went from -106.7 ps to positive slack
by resizing alone (64 cells up, 119 to a faster threshold voltage); the extracted figures of the
routed result are under Results. New and resized cells are legalized with every
other cell locked (1,423 cells, at most 18.7 um), and the global route is brought up to date
(``global_route -start_incremental`` and ``-end_incremental``).

The slew repair left 90 clock gate SE pins over 320 ps (up to 416.6 ps) with the extracted
parasitics: the scan enable nets there fan out to up to 58 gates of a memory bank, and
``repair_design`` judges them with its own placement estimate. ``flow/scripts/eco_fanout.tcl``
splits every net that drives 16 or more clock gate SE pins and nothing else into groups of eight
along x, each behind a ``BUFx4f`` at the group's centre: 49 nets, 243 buffers, at most 10.7 um of
legalization. Scan enable is held by case analysis in both sign-off modes, so the split touches
no timed path.

A first trial kept the routed wires of every unchanged net (no port register moves, setup margin
5 ps, hold margin 8 ps: 2,344 hold buffers, wires of 3,281 nets taken off). Over those wires the
router held 76 GB at 20% of iteration 0 on six threads (30 GB resident, 46 GB in swap), against
31 GB for the fresh route of runs/16 at that point, and was stopped before swap ran out. ``flow/scripts/eco_route.tcl`` therefore takes
the wires of every signal net off (154,069 nets) and routes again on the global route's guides.

Detailed route
--------------

``make eco-route`` on twelve threads, with the sign-off run of ``fp4n`` still in its routing
check for the first hour (up to 39 GB in swap)::

   eco route: wires of 154069 nets taken off
       Completing 100% with 38190 violations.
       elapsed time = 01:26:20, memory = 40419.56 (MB).
   [INFO DRT-0199]   Number of violations = 53792.
       Completing 100% with 6738 violations.
       elapsed time = 01:29:07, memory = 41469.49 (MB).
   [INFO DRT-0199]   Number of violations = 8213.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    224      0    141      0     23      0      8      0
   EOL                  0    537      0    125      0    111      0      8      0      2      0      0
   Metal Spacing       19    127      0   1231      0    101      0      7      0      3      0      0
   Recheck             21    827      0    560      0     70      0      3      0      0      0      0
   Short                0    283      4    159      3    155      0      2      0      3      0      1
   eolKeepOut           0   2478      0    459      0    475      0     33      0      9      0      0
   [INFO DRT-0267] cpu time = 26:45:22, elapsed time = 02:56:04, memory = 40332.44 (MB), peak = 46269.29 (MB)
   Design area 42146 um^2 55% utilization.

The route of the change order ends where that of ``fp4n`` did (52,787 and 7,737 markers after
iterations 0 and 1 there, 53,792 and 8,213 here), in 2 h 56 min against 2 h 12 min on fourteen
threads without a second job. The change order does not make the route cleaner; it moves timing,
slew and port skew.

Results
-------

``make final-timing FLOW_VARIANT=fp4n_eco`` on ``6_final.odb`` with ``6_final.spef`` read for
each corner::

   worst slack max -313.2
   worst slack min -13.8
   tns max -19812.2
   max: 291 endpoints under 0 ps
     143  D from u_proc_0/u_q_buffer/pointer[*]_reg/QN
     45  D from u_packer/s2_shift_q[*]_reg/QN
     36  D from u_proc_1/g_lane[*].u_lane/old_magnitude[*]_reg/QN
   min: 44 endpoints under 0 ps
     18  D from u_packer/u_syndrome/syndrome_q[*]_reg/QN
     11  SI from u_scheduler/u_seed_reader/g_queue[*].entry[*][*]_reg/QN

Hold improved (-21.1 to -13.8 ps, 134 to 44 endpoints), setup did not (-106.7 to -313.2 ps).
The worst path ends in one stage of 282.2 ps::

   37.5 1238.8 ^ place18178/Y (BUFx24_ASAP7_75t_SL)
  282.2 1521.0 ^ wire39082/Y (HB1xp67_ASAP7_75t_L)
   83.9 1604.8 ^ u_proc_1/g_lane[31].u_lane/new_sign_reg/D (SDFHx1_ASAP7_75t_L)

``HB1xp67`` is a hold delay cell, which the flow's dont-use list bars (``*xp*_ASAP7*``). Each
stage script of the flow sets that list itself (``set_dont_use $::env(DONT_USE_CELLS)``), and
``eco.tcl`` did not, so ``repair_design`` took delay cells to buffer long wires and the hold
repair took ``HB4xp67``: the final netlist has 852 ``HB4xp67``, 134 ``HB1xp67_ASAP7_75t_L`` and
93 ``HB1xp67_ASAP7_75t_SL``, against none in ``fp4n``. The estimate after repair (+10.1 ps) did
not show it because the nets that repair changed were estimated from placement.

Fix: ``eco.tcl`` now sets the dont-use list after loading the design. The change order has not
been run again with it: the repair and the route take about 3 h 20 min together on this machine.
The results above are those of the script before the fix, and ``make eco`` stays out of
``make signoff``.

``signoff run --only slack,electrical,clocks -D variant=fp4n_eco`` (own ``--out``) was started on
the final database and stopped at the close of the session, after its FF and TT timing runs of
the functional mode and before the others, so it gave no verdict. Read from its FF reports and
timing table, against the full run of ``fp4n``:

==================================  ================  ================
FF, functional mode                 fp4n              fp4n_eco
==================================  ================  ================
hold WNS                            -22.1 ps          -15.7 ps
worst hold path                     llr_start to      llr_start to
                                    port_sub_q[0]     port_index_q[6]
pins over the 0.32 ns slew limit    276               220
worst slew                          0.417 ns          0.419 ns
pins over their capacitance limit   1 (0.6 fF)        1 (15.0 fF, a
                                                      delay cell)
llr_ready_reg clock after the mean  53.2 ps           39.2 ps
==================================  ================  ================

The move of the ring writer's registers brought ``llr_ready_reg`` under the 47.5 ps bound at FF,
and the hold misses into them from ``llr_start`` remain. The split of the scan enable nets did not
clear the slew misses: the worst are now SE pins of clock gates on nets with fewer than 16 gates
(``_149802__clone609``) and the inputs of the repeaters ahead of them (``wire32729/A``), so the
length of the scan enable nets, not their fanout, sets the slew; the next change order should
buffer them by length.
