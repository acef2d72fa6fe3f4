Change order again, grid rails and register names
=================================================

Command
-------

::

   make eco-repair FLOW_VARIANT=fp4n FLOW_CORES=8      # fp4n_eco, with the flow's dont-use list
   make eco-fanout FLOW_VARIANT=fp4n FLOW_CORES=4      # scan enable trees by length
   make eco-route FLOW_VARIANT=fp4n FLOW_CORES=14
   make eco-finish FLOW_VARIANT=fp4n FLOW_CORES=8
   make final-timing FLOW_VARIANT=fp4n_eco
   signoff run signoff/ldpc_slice.toml --only ... -D variant=fp4n_eco --out <own folder> -j 8

   make rail-check FLOW_VARIANT=...                    # floorplan of fp4n, then a trial floorplan

The change order starts again from the detailed route of ``fp4n`` (runs/16), with the scripts of
runs/17 and two changes: ``eco.tcl`` sets the flow's dont-use list (1be1b16), and
``eco_fanout.tcl`` rebuilds the scan enable nets at the clock gates as buffer trees by length.

Repair
------

``make eco-repair`` with the margins of runs/17 (slew and capacitance 20%, setup 10 ps, hold 5 ps,
port skew 38 ps). The estimate is read over the extracted parasitics of the route; nets that the
repair changes have no estimate of their own (``EST-0027``, wire load models), so the figures after
each step are optimistic for the changed nets.

===================================  ==========  ==========  ==========  ===========================
Step                                 setup WNS   setup TNS   hold WNS    cells
===================================  ==========  ==========  ==========  ===========================
routed, extracted (fp4n)             -106.7 ps   -8,645.2    -21.1 ps    -
port registers moved (13)            -           -           -74.6 ps    -
slew and capacitance                 -69.5 ps    -5,104.2    -74.6 ps    510 buffers, 8 resized
setup                                +10.2 ps    0.0         -74.6 ps    241 resized (103 up,
                                                                         138 Vt), 50 pin swaps,
                                                                         3 buffers, 3 clones
hold                                 +10.2 ps    0.0         +5.0 ps     975 hold buffers
===================================  ==========  ==========  ==========  ===========================

No hold delay cell is used (runs/17 had 1,079). The repair took 14 minutes.

A second version that read placement estimates under the extracted parasitics
(``estimate_parasitics -placement`` before ``read_spef``), so that changed nets get a wire
estimate, stopped in ``repair_design`` with ``EST-0104`` (inconsistent parasitics state). It is
not in the flow.

Scan enable trees
-----------------

Extracted, the scan enable nets at the clock gates carry far more delay than the placement
estimate gives them. One net of ``fp4n`` with 54 loads, 82 um across and 249 um routed (M2 to M7),
reads 121 ps at its worst SE pin from placement and 416 ps extracted. The split by fanout of
runs/17 left nets with up to 53 loads (clock gate SE pins and the inputs of the scan enable
buffers) over 90 um, at up to 419 ps in sign-off's FF run.

``eco_fanout.tcl`` now takes every net whose loads are clock gate SE pins and buffer inputs only,
with more than eight loads or more than 40 um across, and halves it along its longer side until
each part has at most eight loads within 40 um. Each part gets a buffer at its centre
(``BUFx4f`` for a leaf, ``BUFx6f`` above), driven by its parent's net; the original driver drives
the two top parts. 133 nets, 1,496 buffers, legalized with every other cell locked (at most
19.2 um, 1,276 um in all). Scan enable is held by case analysis in both sign-off modes, so the
trees are judged for slew and capacitance only.

Grid rails above the memories
-----------------------------

Sign-off's drop analysis of ``fp4n`` (runs/16, ``ir/VDD.voltage.csv``) puts every cell over
10 mV on three rows: y = 89.91, 165.51 and 238.95 um, at x = 45 to 88 and 190 to 234 um, just
above the six 64x256 memories. Along the row at 165.51 the drop rises from 3.3 mV at x = 180 to
20.7 mV at x = 213 and falls again to 3.4 mV at x = 240. The rows are cut 2 um from each memory
(``MACRO_ROWS_HALO_Y``), and with the memory grid's halo of 2 um the core's M5 straps above a
memory began at y = 165.492 um, 18 nm under the centre of the first rail: too short to hold its
via, so that rail had no via to M5 for 43 um and was fed along M1 and M2 from both
ends. Without those rows, VDD drops 8.0 mV (1.1%) and VSS 8.3 mV (1.2%) in the same analysis.

Fix: the memory grid's halo is 1.8 um at top and bottom (2.0 um at the sides, where the pins
are), so the straps reach 0.2 um past the row cut.

``flow/scripts/rail_check.tcl`` (``make rail-check``, in CI) reads a floorplan and fails where a
row's rail has no M2 to M3 via over more than 6 um (strap pitch 5.4 um), leaving out rows under a
placement blockage:

=========================================  ===============================================
Floorplan                                  rail check
=========================================  ===============================================
``fp4n`` (halo 2.0 um)                     FAIL: 6 gaps, 44.8 to 88.0 and 190.6 to
                                           233.8 um on the rails at 89.91, 165.51, 238.95
trial with halo 1.8 um (``irfix``)          PASS: 2,156 rows
trial, vias of one rail taken off over     FAIL: 2 gaps (the rail is shared by two rows)
20 um (``make rail-check-test``)
=========================================  ===============================================

The trial floorplan was built with ``do-floorplan`` on the synthesis of ``fp4n``; its grid check
passes too. The change reaches sign-off only with the next full rebuild from the floorplan on.

Register names in synthesis
---------------------------

The synthesis change that runs/12 tried in a variant of its own (registers split into bits and
kept through synthesis, ``-nordff``) is now in ``flow/scripts/synth.tcl``. There it took
sign-off's rtl check from 1,638 unmatched registers to 6 on the floorplan netlist. Like the grid
change, it reaches sign-off only with the next full rebuild.

Detailed route
--------------

``make eco-route`` on fourteen threads, alone on the machine (peak 47.7 GB, up to 30 GB of it in
swap)::

   [INFO DRT-0199]   Number of violations = 55691.
   [INFO DRT-0199]   Number of violations = 8337.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    196      0    161      0     19      0      7      0
   EOL                  0    561      0    115      0    121      0      9      0      0      0      0
   Metal Spacing       14    136      0   1325      0    126      0      3      0      5      0      0
   Recheck             27    757      0    518      0     75      0      3      0      0      0      0
   Short                0    257      8    164      2    155      0      5      0      3      0      1
   eolKeepOut           0   2565      0    417      0    543      0     39      0      0      0      0
   [INFO DRT-0267] cpu time = 26:12:54, elapsed time = 02:19:48, memory = 40948.76 (MB), peak = 47732.60 (MB)

As in runs/16 and runs/17, two iterations leave about 8,000 markers (7,737, 8,213, 8,337).
``make eco-finish`` then ran the flow's fill, final report and GDS (25 minutes).

Results
-------

Standard cells in the final database: 158,966 against 155,979 in ``fp4n`` (975 hold buffers,
1,496 scan enable buffers, 510 slew buffers and 6 others more).

``make final-timing FLOW_VARIANT=fp4n_eco`` (``6_final.spef`` read for each corner):

============================  ==============  ==================  ==================
Figure                        fp4n (runs/16)  fp4n_eco (runs/17)  fp4n_eco (this run)
============================  ==============  ==================  ==================
setup WNS at SS               -106.7 ps       -313.2 ps           -155.0 ps
setup TNS                     -8,645.2 ps     -19,812.2 ps        -4,429.4 ps
setup endpoints under 0       314             291                 152
hold WNS at FF                -21.1 ps        -13.8 ps            -12.3 ps
hold endpoints under 0        134             44                  63
============================  ==============  ==================  ==================

::

   max: 152 endpoints under 0 ps
     65  D from u_proc_0/u_q_buffer/pointer[*]_reg/QN
     33  D from u_proc_1/u_q_buffer/pointer[*]_reg/QN
     15  ENA from u_proc_0/g_lane[*].u_lane/start_reg/QN
     15  ENA from u_proc_1/u_q_buffer/pointer[*]_reg/QN
   min: 63 endpoints under 0 ps
     40  D from u_packer/u_syndrome/syndrome_q[*]_reg/QN
     12  SI from u_scheduler/u_seed_reader/g_queue[*].entry[*][*]_reg/QN

TNS and the number of failing endpoints halved, but the worst path is worse than before the
change order. It ends in a buffer that ``repair_design`` put on a long wire::

   36.9 1308.3 ^ place18178/Y (BUFx24_ASAP7_75t_SL)
  114.8 1423.1 ^ wire39082/Y (BUFx2_ASAP7_75t_L)
   64.6 1487.7 ^ u_proc_1/g_lane[31].u_lane/new_sign_reg/D (SDFHx1_ASAP7_75t_L)

The repair judged the new buffer's output net by wire load models (``EST-0027``), so the wire
that the buffer drives did not count in its choice of size. The next change
order needs a wire estimate for new nets, or a second round of repair on the extracted result of
this one.

Sign-off of the change order, in part
-------------------------------------

``signoff run signoff/ldpc_slice.toml --only
parasitics,corners,slack,electrical,clocks,placement,power,drc,lvs,equiv,structure,macros -j 6
-D variant=fp4n_eco`` with its own ``--out``, beside a clean-checkout CI run for its first half
hour. It printed SIGNOFF PARTIAL (7 passed; drc, lvs, slack, clocks, electrical open). The
routing check (1 h 15 min in runs/17) and the rest were not run, so there is no full verdict, and
``runs/signoff.csv`` still records ``fp4n``.

==============  ======  =========  ===========================================================
Check           Result  Time (s)   Figure or first miss
==============  ======  =========  ===========================================================
structure       PASS    88
placement       PASS    150
equiv           PASS    408        compared with scan_en and test_mode at 0
drc             OPEN    3,297      11 of 14 rule items fail: M4 spacing (58, 72), M4 bends
                                   (58), V4 spacing (49) and fewer on M3, M5, M6, V3, V5
power           PASS    4,061      181.2 mW
electrical      OPEN    4,573      slew at 8 pins at FF, 3 at TT, none at SS; worst
                                   wire32603/A 0.334 ns; no capacitance miss
parasitics      PASS    4,578
slack           OPEN    4,585      SS setup -155.0 ps at 152 of 63,380 endpoints (4.429 ns in
                                   all); FF hold -14.4 ps at 64 endpoints
corners         PASS    4,585
clocks          OPEN    6,409      port skew passes; clock slew 245.4 ps against 60 ps at TT at
                                   13 of 28,627 clock pins, the moved port registers' CLK pins
macros          PASS    6,414
lvs             OPEN    6,632      294 shorts (fp4n: 275), among them VDD to VSS
==============  ======  =========  ===========================================================

Against the full sign-off of ``fp4n`` (runs/17): slew misses fell from 363 pins (worst 0.40 ns)
to 8 (0.334 ns), TNS and failing setup endpoints halved, hold improved from -22.1 to -14.4 ps.
The slew misses left are on scan enable nets that also drive an inverter (``net32591``: 51 loads
over 88 um, driven by ``wire32604``), which ``eco_fanout.tcl`` leaves alone because it takes only
nets whose loads are SE pins and buffers. The worst hold path runs from ``llr_start`` into
``u_ring_writer/port_index_q[6]_reg``, one of the port registers that the change order clocked
earlier; the repair timed it on the clock net's parasitics as extracted before the move, which
have no node for the new pin.

The move of the port registers brought the port skew under its bound, but it hung 13 clock pins
on the input net of their leaf buffers, which the router then wired as an ordinary net: those
pins slew at up to 245.4 ps against the clock limit of 60 ps. The next change order should give
them a clock buffer of their own on the branch above, placed among them.

Open after this run
-------------------

- New nets of the repair need a wire estimate, or a second round of repair on the extracted
  result; the worst setup path of this run is such a net.
- The moved port registers need a clock buffer of their own instead of the leaf buffer's input
  net.
- Scan enable trees should follow the fanout cone of ``scan_en`` through buffers and inverters,
  not the load types of each net.
- The router stops after two iterations; drc, lvs and routing stay open.
- The grid and synthesis changes above reach sign-off with the next full rebuild.
