Rebuild to the final layout, the tree's double width markers and sign-off
==========================================================================

Command
-------

::

   make grt FLOW_CORES=12                   # clean clone of 4566e9e (same design inputs as 54160f0)
   make route FLOW_CORES=12                 # df975ea: the router stops after iteration 11
   make final FLOW_CORES=12                 # fill, final report, GDS
   make -o route route-fix FLOW_CORES=12    # base_fix at e35d787, 37fbd9c and 108b04a (below)
   make views -j 6
   make views-update
   make signoff-checks

All ran in one build on this machine (15 cores, 47 GB and a 64 GB swap file), one stage at a
time, with nothing else running beside the detailed route.

Stages
------

=====================  ===========  =======  =====================================================
Stage                  Wall time    Threads  Result
=====================  ===========  =======  =====================================================
synthesis              3 min 10 s   1        125,998 cells, 32,519.7 um2
floorplan              1 min 5 s    12
placement              14 min 10 s  12
tree stage             19 min 9 s   12       setup -34.5 ps, hold +4.8 ps
global route           31 min 25 s  12       0 overflow, 3,060,893 um; setup +0.8 ps, hold +5.0 ps
detailed route         1 h 58 min   12       156 markers after iteration 11, 2,691,570 um,
                                             2,075,538 vias; peak 49.0 GB
final                  10 min       12       fill, final report (9 min 10 s) and GDS
=====================  ===========  =======  =====================================================

Synthesis to global route repeated the figures of runs/26 exactly (same inputs, same thread
count). Setup is at SS and hold the worse of SS and FF, with global route parasitics.

Detailed route
--------------

==========  ==========================================  ============
Iterations  Markers                                     Wall time
==========  ==========================================  ============
0           60,560                                      28 min 30 s
1           9,603                                       44 min 15 s
2           6,824                                       24 min 17 s
3           470                                         10 min 7 s
4 to 11     252, 221, 196, 189, 182, 170, 164, 156      about 1 min
                                                        each
==========  ==========================================  ============

The counts equal those of runs/26 iteration by iteration; the wall times are shorter, since
nothing ran beside the router this time. The router wrote its markers after iterations 5, 10
and 11 (``5_route_drc.rpt``). After iteration 11 all 156 were of one type, Rect Only, 81 on M4
and 75 on M5, and every one was on a net of the register tree above the branches: 27 on
``clknet_tap_3_0``, 15 each on ``clknet_tap_3_2``, ``clknet_tap_1_0`` and ``clknet_tap_0_3``,
and fewer on the other taps, the quadrants, ``clknet_trunk`` and ``clknet_root``. These 23 nets
carry the tree's double width and spacing rule ``clock_double`` (48 nm on M4 to M7). M4 and M5
are rectangle-only layers whose width table allows 24, 120, 216 nm and wider, so a 48 nm wire
that meets a via or turns leaves shapes that are not rectangles, and no number of router
iterations removes them. After iteration 5 there were 213 Rect Only markers and no other kind
but 7 of metal spacing; after 10, 162 and 2.

Route fix trial
---------------

``make route-fix`` (``flow/scripts/route_fix.tcl``) works on ``base/5_2_route.odb`` in a variant
of its own, ``base_fix``. In the runs below it gave the 23 nets a rule ``clock_upper`` with
double spacing on M4 to M7 and double width on M6 and M7 only, took their wires off and ran the flow's detailed
route step, which routes them among the wires of every other net, to be followed by the flow's
fill, final report and GDS. It did not reach a routed database:

=====  =============================================================================================
Run    Result
=====  =============================================================================================
1      stopped 4 min into iteration 0 with DRT-1231: ``u_xbar/post_ram_wd[863]_reg/SE`` had no
       access point among the wires that the other nets kept
2      the script looked that pin's instance up by its plain name, while the database keeps
       ``u_xbar\/post_ram_wd\[863\]_reg``, and stopped
3      that pin's net (``net30405``, a branch of the scan enable tree) freed from the start;
       iteration 0 ran to its end in 28 min, then stopped with DRT-1231 on
       ``u_proc_1/u_q_buffer/g_entry[14].value[5]_reg/SE``; the script freed ``net30874`` and
       started again, and that try was stopped by hand at 80% of iteration 0, 30 min in, with the
       router's count at 648 and rising, to leave the session's time to sign-off
=====  =============================================================================================

The router's first iteration on the routed database visits the whole die, about 30 minutes
here, and every further pin without access costs another. Both pins are now in
``ROUTE_FIX_PINS`` and freed from the start. The fix is not part of ``make signoff``; the layout
signed off below is ``base`` with the 156 Rect Only markers. Sign-off's deck then found widths that are even multiples of
the minimum on M6 and M7 as well (M6.W.3, M7.W.3, below), so the script now gives the nets
single width on every layer with the double spacing kept; it has not run in that form.
Building such a rule into the tree stage (``flow/scripts/tree_plan.tcl``) would avoid the
markers at their source, at the cost of a rebuild from the tree stage; that was not run.

Sign-off of the rebuild
-----------------------

``make signoff-checks`` ran on ``base`` (commit 0af43ea, with the views of e185c7a in
``views/``) from 02:40, with ``signoff run --record -j 8`` beside the project's own checks and
nothing else but a CI run of 0af43ea at low priority (14 of 14 steps passed) and the layout
picture. It read ``SIGNOFF FAIL ldpc_slice (not signed off):
20 passed; failed: rtl, ir, lvs, slack, clocks; open: routing, drc, electrical`` after 5,506 s
(1 h 32 min). ``runs/signoff.csv`` is this run's record.

===========  ======  =========  ================================================================
Check        Result  Time (s)   Figure or first miss
===========  ======  =========  ================================================================
rebuilt      PASS    0          4 of 4 views equal the built ones
size         PASS    47
structure    PASS    82
bench        PASS    87         16 of 16
design       PASS    88
coverage     PASS    140
equiv        PASS    328        compared with scan_en and test_mode at 0
placement    PASS    985
crossings    PASS    1,378
electrical   OPEN    1,794      slew over 0.32 ns at 542 pins (SS), 152 (TT), 235 (FF) in both
                                modes; worst ``u_proc_0/u_reverse/coarse[17]_reg/SI`` 0.417 ns
                                (SS), ``_179140__clone1093/SE`` 0.409 ns (FF)
parasitics   PASS    1,800
slack        FAIL    1,809      setup -91.9 ps at SS (196 of 63,996 endpoints, 4.32 ns in all);
                                output setup -21.9 ps at SS (3 of 124); hold -14.8 ps at FF (175
                                of 63,994 in func, 177 of 68,624 in shift) and -5.0 ps at TT (5);
                                the row for setup at TT had nothing under it
corners      PASS    1,809
lvs          FAIL    1,880      every item passed; the lvs row had nothing under it
grid         PASS    2,078
gatesim      PASS    2,106      24 of 24
rtl          FAIL    2,438      every item passed; the rtl row had nothing under it
mutants      PASS    2,556
drc          OPEN    2,600      6 of 9 rule items fail in the 157 windows run: M4.W.3 49,
                                M4.AUX.3 18, M5.AUX.3 18, M5.W.3 12, M6.W.3 12, M7.W.3 4
exceptions   PASS    2,641
constrained  PASS    2,642
sdc          PASS    2,642
clocks       FAIL    2,642      every item passed; the port skew row had nothing under it
macros       PASS    2,714
power        PASS    2,802
ir           FAIL    3,414      every item passed; the ir row had nothing under it; the drop runs
                                read VDD 0.92% (6.4 mV at ``u_check_ram_1/u_macro``) and VSS 0.89%
                                (6.2 mV at ``clkbuf_sram_u_post_ram_5_u_macro``)
routing      OPEN    5,506      no open net; Rect Only 81 on M4 and 75 on M5, on the tree's
                                double width nets
goals        PASS    0
===========  ======  =========  ================================================================

Timing at the final layout against the global route: setup at SS went from +0.8 to -91.9 ps
(196 endpoints), hold at FF from +5.0 to -14.8 ps (175 endpoints in func, 177 in shift). Of the
175 func hold misses at FF, 125 are scan chain hops into SI, 47 are D pins (among them
``llr_data[23]`` into ``u_ring_writer/in_data_q[23]_reg``, -12.5 ps) and 3 are SRAM inputs. The
worst, from ``u_scheduler/n_first_rotation_reg`` to the SI of
``u_scheduler/u_seed_reader/g_queue[1].entry[3][73]_reg``, launches from an ungated register
under tap 0_0 and captures at a gated register under tap 0_1 whose clock arrives 77.5 ps later
at FF. The slew misses are on SI nets and on ``test_mode`` at the SE pins of the copied clock
gates (0.409 ns at FF on ``_179140__clone1093/SE``), which ``base_eco``'s change order had
rebuilt as buffer trees.

The project's own checks on the final layout:

========================  ======  =============================================================
Check                     Result  Figure
========================  ======  =============================================================
scan shift                pass    8 of 8 chains shift on the final netlist
four-state reset run      pass    no control output unknown after reset
SLVT share                pass    13.0% (18,006 of 138,581 placed cells)
two-minimum loop report   pass    +184.2 ps at SS at 768 endpoints, no exception covers one
floorplan and scan check  pass    on ``6_final.odb``
views check               pass    LEF, and Liberty at SS, TT and FF against the block's timing
tree report               pass    port register furthest from the clock mean 44.0 ps at SS
                                  (``u_packer/status_seq[15]_reg``), 37.4 ps at FF; clock slew
                                  worst 72.4 ps at SS (424 pins over 60 ps), 47.6 ps at FF
========================  ======  =============================================================

Pending rows
------------

The rows were checked against this run's item names. Rows under which nothing failed
(``ldpc_slice:lvs``, ``ldpc_slice:slack:setup/func/TT``) are removed. Items that failed and had
no row (``output_setup/func/SS``, ``hold/func/TT``, ``hold/func/FF``, ``hold/shift/TT``,
``hold/shift/FF``) now stand in ``signoff/pending`` as ``slack:output_setup/func/SS``,
``slack:hold/*/TT`` and ``slack:hold/*/FF`` with their figures. This run's verdict was
therefore SIGNOFF FAIL. With the new rows every item that failed in it stands under a row; no
second run was made to confirm that. The rtl, ir and port skew rows had nothing under them either and
are removed; the routing, drc, electrical and setup/func/SS rows carry this run's figures.

Not run
-------

The change order (``make eco``) did not run on this layout, and the route fix did not finish
(above). No repair of the extracted route was made.
