Clean rebuild through the change order to sign-off
==================================================

Command
-------

::

   make signoff FLOW_CORES=12    # clean checkout of 65d435e, build of its own (runs/19)
   make final-check-floorplan FLOW_VARIANT=base_eco
   make final-scan-sim FLOW_VARIANT=base_eco
   make final-timing FLOW_VARIANT=base_eco FLOW_CORES=2
   make layout-picture FLOW_VARIANT=base_eco

The run of runs/19 was resumed in the same build after ``git pull`` to 2d1122d: make found the
stages to the detailed route up to date and started at the change order. Its detailed route
stopped at once (below); the fix landed as 0170ca9, the clone was pulled to it and make resumed
at the change order's detailed route, the steps before it being unchanged in content.

Change order on the rebuild
---------------------------

Margins as in runs/18 and runs/19 (slew and capacitance 20%, setup 10 ps, hold 5 ps, port skew
38 ps). Figures from ``5_2_eco_repair.log`` and ``5_2_eco_second.log`` of ``base_eco``.

==============================================  =========  ==========  =========  ===========  ========================
Step                                            setup WNS  setup TNS   endpoints  hold WNS     cells
==============================================  =========  ==========  =========  ===========  ========================
routed, extracted (``base``)                    -220.0 ps  -38,203.0   923        -158.8 ps    -
                                                                                  (354)
round 1, after slew and capacitance repair      -220.0 ps  -33,394.4   705        -158.8 ps    654 buffers on 502 nets,
                                                                                               22 resized
round 1, after setup repair                     -138.6 ps  -3,510.7    -          -158.8 ps    1,864 resized
round 1, after hold repair                      -138.6 ps  -3,531.9    -          +5.0 ps      1,880 hold buffers
round 1, changed nets estimated (merged)        -188.7 ps  -8,299.4    205        -28.1 ps     -
                                                                                  (106)
round 2                                         -151.9 ps  -4,104.6    74         +5.0 ps      11 slew buffers,
                                                                                               270 hold buffers,
                                                                                               229 resized
test_mode trees                                 -          -           -          -            1,676 buffers on
                                                                                               170 nets
==============================================  =========  ==========  =========  ===========  ========================

Round 1 took 18 minutes with the extraction, round 2 11 and the trees 2. The two rounds added
2,583 and 288 cells (168,424 with the memories, taps and fixed cells, against 165,553). The 22 late port
registers (301 port registers, mean register clock 275.7 ps at FF) went to 8 clock buffers of
their own, each now about 20 ps ahead of the mean. The merge gave 154,943 nets their extracted
section and 4,790 their estimate (2,581 of them new). The ten worst endpoints after round 2 are
all ``new_sign_reg`` of lanes of ``u_proc_0`` (-151.9 ps at lane 6 to -109.5 ps at lane 2).

Router guides
-------------

The change order's detailed route stopped at once::

   Error: eco_route.tcl, 16 Global routing failed, run `make gui_grt` and load
   .../base_eco/congestion.rpt in DRC viewer to view congestion

The flow's detailed route script asks the global router whether it has routes, and the router
answers no when any net with pins has no guide. Two of the eight port clock nets made by round 1
(``eco_port_clk_clkbuf_leaf_231_core_clk_regs`` and ``..._236_...``, four and two registers a
few um from their buffer) had none: the incremental global route of the two rounds and of the
trees did not route them, and touching their pins inside an incremental session did not either.
The route of ``fp4t`` (runs/19) would have stopped the same way; it was never started. The
change order of runs/18, which made no new clock nets, was not affected.

``eco_route.tcl`` now gives each net with pins and no guide a guide on M1, M2 and M3 over the
gcells its pins span (3.42 x 2.28 um and 2.28 x 2.28 um here) and stops when any such net or
the router's answer remains; on the database above, before the fix, that check stopped with the
two nets named.

Why the rebuild's timing is worse
---------------------------------

The rebuild's tree stage matches ``fp4n`` (setup -84.6 ps against -93.0 ps, hold +4.6 ps
against +4.2 ps, on placement parasitics with the tree stage's clock wire RC); the loss comes
with the route. A reading of the routed databases (``5_2_route.odb`` of ``base`` and ``fp4n``)
compared each clock net's routed length with the half perimeter of its pins:

==================================  ====  ==========  ===========  ==========================
Clock net (``base``)                pins  half        routed       ``fp4n``, worst such net
                                          perimeter   length
==================================  ====  ==========  ===========  ==========================
``clknet_5_27_0_core_clk_regs``     5     129.0 um    327.6 um     ``clknet_5_0_0_core_clk_regs``:
                                                                   81.6 um routed 154.0 um
``clknet_5_30_0_core_clk_regs``     8     139.9 um    223.2 um
``clknet_5_29_0_core_clk_regs``     6     115.4 um    194.3 um
==================================  ====  ==========  ===========  ==========================

Over all clock nets the rebuild routes 172,470 um on 154,834 um of half perimeter (``fp4n``:
167,961 on 150,656). ``clknet_5_27_0_core_clk_regs`` is one level-5 net of the register tree,
driven by one ``BUFx16f`` over 198.5 um more than its span; extracted, its loads
``clkbuf_leaf_124_core_clk_regs/A`` and ``clkbuf_leaf_126_core_clk_regs/A`` see a slew of 522.2
and 504.5 ps against 320 ps, and the registers under those two leaves get their clock late:

- leaf 124 clocks ``u_scheduler/u_check_store_ctrl/next_layer[5]`` and ``[9]`` and
  ``u_proc_0/g_lane[0].u_lane/loop_state[4]``, which hold five of the six worst hold endpoints
  of the extracted rebuild (-158.8 to -114.4 ps);
- leaf 126 clocks four read pointers of ``u_proc_0/u_q_buffer`` (the sixth, -151.3 ps at
  ``pointer[7]``) and two copies of the scheduler's advance enable.

The Q buffer read pointers of ``u_proc_0``, launched late, start the misses at the lanes'
``new_sign_reg``, the worst setup endpoints after both rounds and on the routed change order
(below). The change order repairs data
paths only: it met hold with 1,880 and 270 hold buffers in its two rounds and left the clock net
as it was.

Not done here: the cause of the detour (congestion along the net, or the net's layers M4 to M7 over the
memories) was not read from the congestion map.

Detailed route and sign-off
---------------------------

The change order's detailed route (iterations 0 and 1 on twelve threads, every signal wire
taken off first) ran from 08:11 to 11:13:

================  ============  ==============================================================
Step              Time          Figures (``5_2_route.log`` of ``base_eco``)
================  ============  ==============================================================
iteration 0       1 h 09 min    61,157 markers (``base``: 56,492), 2,638,991 um
iteration 1       1 h 46 min    9,486 markers (``base``: 8,613; ``fp4n_eco``: 8,337),
                                2,634,254 um, 2,232,156 vias
memory            -             router peak 47.8 GB (``DRT-0267``); up to 31 GB of the swap
                                file in use
================  ============  ==============================================================

``make final-timing FLOW_VARIANT=base_eco`` on the final database with its extracted parasitics
for each corner reads setup -230.7 ps, TNS -10,888.6 ps at 227 endpoints, and hold +3.5 ps
with none failing. Of the failing endpoints, 149 are D pins reached from
``u_proc_0/u_q_buffer/pointer[*]_reg``, 22 clock gate enables from the lanes' ``start_reg``
of ``u_proc_0``, 21 from ``u_proc_0/copy_4_reg`` and 13 enables from
``u_scheduler/advance_reg``. The worst path::

   Startpoint: u_proc_0/u_q_buffer/pointer[6]_reg
   Endpoint: u_proc_0/g_lane[23].u_lane/new_sign_reg
    42.7  466.5 ^ clkbuf_5_27_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
   238.4  704.9 ^ clkbuf_leaf_126_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
     2.5  707.4 ^ u_proc_0/u_q_buffer/pointer[6]_reg/CLK (SDFHx1_ASAP7_75t_L)
   ...
         -230.7   slack (VIOLATED)

The leaf buffer on the detoured net takes 238.4 ps; the other tree stages of the path take
22.8 to 48.5 ps.

Sign-off checks
---------------

``make signoff-checks FLOW_VARIANT=base_eco`` started at 11:38 in the same make. The project's
own checks ran beside ``signoff run --record``; three of them stopped on the change order's
variant for reasons of their own, were fixed and ran again by hand (``make final-scan-sim`` and
``make final-check-floorplan`` with ``FLOW_VARIANT=base_eco``, after ``git pull``):

- The scan shift run and the floorplan check read the scan stitch log and the floorplan of the
  flow variant, which a change order variant does not have (``SCAN FAIL: missing
  .../base_eco/3_1_place_gp_skip_io.log``; ``FAIL: check_floorplan could not run``). They now
  read those of the variant it came from (c6b1227).
- The floorplan check then failed on ``FAIL: 1 scan flops are on no chain, such as
  u_scheduler/advance_reg_en7``: the slew repair had put a buffer between that enable copy's D
  net and its SI. The check now follows SI back through buffers (1022db0). With SI moved by
  hand to another net, the same flop still fails the check.
- The scan shift run stopped with ``FLW-0941 chain 1: net _018030_ after 2036 flops leads to 0
  SI pins or ports``: the hold repair had put 23 buffers in a row on the chain into
  ``u_proc_0/g_lane[0].u_lane/loop_state[4]_reg``, one of the late-clocked registers above, and
  the trace followed at most 16. It now follows 64 (63e143a).

=============================  ======  ==============================================================
Check                          Result  Figure
=============================  ======  ==============================================================
SLVT share                     pass    8.7% of 161,726 placed standard cells (14,127 SLVT)
four-state reset run           pass    core_clk: 31 output bits known in 201 of 201 cycles from edge
                                       3 of the reset; fabric_clk: 2 bits from edge 1
two-minimum loops              pass    768 endpoints, worst setup slack +30.3 ps at SS (``fp4n``:
                                       +164.0 ps)
floorplan and scan target      pass    8 chains; 27 scan flops off the chains with SI on their D
                                       net or a buffered copy (after the fix above)
scan shift                     pass    8 of 8 chains shift (4,056 to 4,057 flops on core_clk, 148 on
                                       fabric_clk), 1,114 s (after the fix above)
=============================  ======  ==============================================================

``signoff run --record`` had printed the lines below at 12:46, 68 minutes after it started,
and was stopped with the session at its end. The routing, slack, clocks, electrical, power, ir,
parasitics, corners, crossings and SDC checks had not finished, so there is no verdict and
``runs/signoff.csv`` still records ``fp4n``:

==========  ======  =========  ================================================================
Check       Result  Time (s)   Figure or first miss
==========  ======  =========  ================================================================
size        PASS    89
design      PASS    100
bench       PASS    128        16 of 16
structure   PASS    144
coverage    PASS    270
placement   PASS    541
equiv       PASS    1,771      compared with scan_en and test_mode at 0
gatesim     PASS    2,536      24 of 24
mutants     PASS    2,682
rtl         OPEN    3,393      7,133 of 28,476 registers' next states differ; 97 registers of the
                               RTL and 119 of the netlist (the tree stage's enable copies, such
                               as ``u_packer.tag_valid_q2_reg_en0``) have no partner, and every
                               difference comes through them (``fp4n``: 7,808)
drc         OPEN    3,694      11 of 14 rule items in 157 of 784 windows: M4 spacing (88, 72),
                               M4 bends (70), V4 spacing (32), fewer on M3, M5, V3, V5, V6
lvs         OPEN    3,860      350 shorts, VDD and VSS to signal nets among them (``fp4n_eco``:
                               294)
grid        PASS    4,055
lock        N/A     0          the clone has no locked limits beside it to compare
==========  ======  =========  ================================================================

The rtl check keeps failing after the synthesis that keeps register names: on the final netlist
the enable register copies of the tree stage and 97 RTL registers, among them
``u_proc_1.shift[*][*]``, have no partner. Listing the copies, or naming them so that the check
pairs them, is the next step for that item.

Clock net split, trial
----------------------

``eco.tcl`` now gives each tree net whose load sees more than ``ECO_CLOCK_SLEW`` (150 ps) at
the slow corner a ``BUFx16f`` amid those loads, which it then drives, before the repairs. Both
rounds ran with it on the rebuild's route in the flow variant ``basec_eco``
(``ECO_SOURCE=base``, as a one-off script under the flow's ``run`` target); the trees, the route
and sign-off did not run. It split four nets: ``clknet_5_1_0``, ``5_27_0``, ``5_30_0`` and
``5_31_0`` of the register tree, with 13, 2, 5 and 4 slow loads (worst 258.3, 522.2, 260.9 and
176.0 ps).

==============================================  ============================  ============================
Step                                            ``base_eco`` (no split)       ``basec_eco`` (split)
==============================================  ============================  ============================
round 1, after setup repair                     -138.6 ps, TNS -3,510.7       -18.2 ps, TNS -64.4 (6)
round 1, hold buffers                           1,880                         1,324
round 1, changed nets estimated (merged)        -188.7 ps, -8,299.4 (205);    -42.1 ps, -1,243.7 (75);
                                                hold -28.1 ps (106)           hold -35.6 ps (39)
round 2                                         -151.9 ps, -4,104.6 (74);     -18.2 ps, -79.4 (9);
                                                hold +5.0 ps, 270 hold        hold +5.0 ps, 128 hold
                                                buffers                       buffers
==============================================  ============================  ============================

With the split, the worst endpoints after round 2 are ``u_packer/fail_count[12]`` to ``[15]``
(-18.2 ps) and five clock gate enables of ``u_proc_1/u_q_buffer`` entry 10. Both variants keep
signal slew misses of up to 386 ps against 320 ps at the same pins (``_124057_/C`` and others)
after round 2. The split is in the flow (``ECO_CLOCK_SLEW=150`` in the change order's
settings), so ``make signoff`` runs the change order again; ``base_eco`` came from 0170ca9,
without it.

Open
----

- No verdict on ``base_eco``: its ``signoff run --record`` needs about 3 hours and was stopped
  with the session. ``make signoff-checks FLOW_VARIANT=base_eco`` in that build gives it; the
  change order steps of ``make signoff`` now run again, since ``eco.tcl`` changed.
- The clock net split is judged before its detailed route only.
- A clock net routed far beyond its span is caught only by the change order. The tree stage
  builds level-5 register tree nets of 115 to 140 um on one ``BUFx16f``; buffers at a set
  distance there would leave the router less to detour.
- The rtl check: the enable register copies and 97 RTL registers have no partner (above).
- Signal slew misses of up to 386 ps against 320 ps at ``_124057_/C`` and other pins survive
  both repair rounds in both variants; why the repair leaves them was not read.
