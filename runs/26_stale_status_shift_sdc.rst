Stale status, shift-mode timing, the scan check and a rebuild
=============================================================

Causes and fixes
----------------

After ``fabric_rst_n`` alone the status registers showed the snapshot taken before the reset.
The status sender on ``core_clk`` is not reset by the fabric reset, so its request stayed high
with the old holding register, and ``ldpc_handshake_rx`` captured it on ``req_synced & ~ack``
as soon as its own reset ended. The receiver now acknowledges without capture a request that is
already up when it leaves reset, and arms capture once its synchronizer holds real samples and
shows the request low (5012ae8). The same receiver on the core side no longer takes a
configuration hold that was loaded before a core reset, which costs one round trip after
``core_rst_n``.

The shift SDC held ``test_mode`` at 1 by case analysis. OpenSTA passes no clock edge through an
ICG whose SE is held, so in shift mode only the 2,768 ungated ``core_clk`` registers and the
fabric registers were timed. The shift SDC now leaves ``test_mode`` free, as the flow SDC does
(aab61e4).

The floorplan and scan check passed a scan flop on no chain when its SI shared its D net. The
flops that needed it are RTL registers now, so the exemption is gone and every scan flop off
the chains fails (6be7815).

The pending rows for slack, clocks and electrical covered whole checks. They now name the items
that failed on ``base_eco`` (runs/21): ``setup/func/SS``, ``setup/func/TT``,
``port_skew/func/*`` and ``slew/*``.

Tests
-----

====================================  ===================================  ====================================
Test                                  Before the fix                       After
====================================  ===================================  ====================================
``stale_status`` (``make test``)      CW_COUNT from fabric edge 4:         ``0 0 0 0 0 0 0 0 0 2``, pass
                                      ``0 0 1 1 1 1 1 1 1 2``, BENCH FAIL
                                      (``make stale-status-test``)
``make shift-sdc-check``              26,433 of 28,671 scan flops with     0 of 28,671
                                      an untimed input; ``check_setup``
                                      45,198 unconstrained endpoints
``make ci-check-floorplan``           a flop taken off chain 0 with SI on  ``FAIL: 1 scan flops are on no
                                      its D net passed                     chain``
====================================  ===================================  ====================================

The shift SDC figures were read on the placement of the rebuild of the previous session (same
RTL and flow inputs as the rebuild below, which repeated its stage figures exactly). ``signoff
run --early`` on that placement with the new shift SDC passed placement, exceptions, sdc and
constrained (19 of 19 items, 0 unconstrained endpoints in shift).

``make reset-timing`` (seed 12) measured the reset and crossing times that the interface states;
doc/verification.rst (Reset and crossing times) has the table. The largest were 13.05 fabric
cycles for the defaults to reach the core after ``fabric_rst_n`` rises (bound 14), 9.49 fabric
cycles for the register contents after ``core_rst_n`` (bound 11), 27.55 core cycles for an old
count after ``core_rst_n`` (bound 36), 12.76 fabric cycles for the first fresh count after
``fabric_rst_n`` and 23.86 core cycles for the age of a status read (bound 24). The documents
gave 9 fabric cycles for the first two, which the receiver change and the configuration
sender's settle time had left wrong. ``make reset-timing-test`` with a settle time of 12 fabric
cycles failed at 39.97 ns against the 35 ns bound.

Rebuild
-------

A clean clone of 54160f0 in a build of its own ran ``make route FLOW_CORES=12``.

=====================  ===========  =======  =====================================================
Stage                  Wall time    Threads  Result
=====================  ===========  =======  =====================================================
synthesis              3 min 54 s   1        125,998 cells, 32,519.7 um2
floorplan              56 s         12
placement              13 min 50 s  12
tree stage             21 min 10 s  12       1,423 hold buffers; setup -34.5 ps, hold +4.8 ps
global route           40 min 47 s  12       0 overflow after 17 extra iterations, 3,060,893 um;
                                             setup +0.8 ps, hold +5.0 ps
detailed route         not ended    12       87 markers after iteration 38, 3 h 57 min in;
                                             peak 47.8 GB
=====================  ===========  =======  =====================================================

Setup is at SS and hold the worse of SS and FF. The global route took 27 min 18 s of the stage.
Design repair then put 317 buffers on 166 nets with slew misses, timing repair found 34 setup
endpoints and inserted 41 buffers, and hold repair added 159 buffers for 158 endpoints. The
tree stage and global route gave the same figures as an earlier rebuild of the same inputs at
the same thread count, whose build was lost with its machine before its detailed route ended.

The tree report at the global route (``make grt``, and ``make tree-report-TC STAGE=grt`` for
TT):

================  ===========  ======  ===========  ===========  ==========  ===========
Corner            Arrival      Spread  Gated /      Port offset  llr / dout  Clock slew
                  min to max           ungated      core_clk     spread      worst (over
                                       mean                                  60 ps)
================  ===========  ======  ===========  ===========  ==========  ===========
SS                342.0-422.5  80.5    387.5/392.5  27.5         37.9/54.8   75.1 (411)
TT                266.8-329.5  62.6    300.9/306.6  23.5         29.0/41.2   56.6 (0)
FF                223.6-276.6  53.0    251.4/257.3  21.6         24.5/34.2   48.5 (0)
================  ===========  ======  ===========  ===========  ==========  ===========

Times in ps, for the 28,520 ``core_clk`` registers; sign-off's bars are 47.5 ps for the port
offset and 60 ps of clock slew at TT. The port register furthest from the clock mean is
``u_packer/status_seq[15]_reg`` at every corner, and the worst clock slew is at
``u_xbar/u_pending/line_area[1]_reg/CLK``. The tree has 8 levels, 929 buffers and 4,622 clock
gates. Of the 1,582 hold buffers, 1,377 lie on the scan chains and 201 on functional paths.

Shift-mode timing at the global route
-------------------------------------

``make shift-timing`` (``flow/scripts/shift_timing.tcl``) read this build's ``5_1_grt.odb`` with
global route parasitics, both corners loaded, and the shift SDC with the port budgets referred
to the propagated tree. ``check_setup -verbose -unconstrained_endpoints`` printed nothing.

=============================  ===========  ===========  =============================================
Group                          SS           FF           Worst endpoint
=============================  ===========  ===========  =============================================
setup, core_clk                +5,891.3 ps  +6,176.5 ps  SE of the Q buffer gates of ``u_proc_1``, from
                                                         ``test_mode``
setup, fabric_clk              +6,737.3 ps  +6,935.0 ps  ``u_reg_block/ahb_hrdata[1]_reg/D``
setup, crossing bound 950 ps   +680.8 ps    +811.0 ps    ``u_reg_block/status_fabric[16]_reg/D``
hold, core_clk                 +20.1 ps     +5.0 ps      SI of chain flops
hold, fabric_clk               +37.4 ps     +12.7 ps     ``u_reg_block/status_fabric[88]_reg/SI``
=============================  ===========  ===========  =============================================

With the old SDC the gated flops, 25,749 of the 28,520 ``core_clk`` registers, had no hold
check in shift. A first try of the script that propagated the clocks only after reading the SDC
left the port budgets without their reference pins and read -337.7 ps of hold from
``scan_in[2]``; that was the script's fault, not the design's.

Detailed route
--------------

The router's marker count after each iteration, from its log:

==========  ======================================================================  =========
Iterations  Markers                                                                 Wall time
==========  ======================================================================  =========
0 to 3      60,560, 9,603, 6,824, 470                                               2 h 41 min
4 to 16     252, 221, 196, 189, 182, 170, 164, 156, 150, 144, 141, 138, 135         about 2 min each
17 to 38    271, 200, 168, 147, 132, 123, 110, 90, 162, 126, 108, 105, 105, 96,      about 2 min each
            96, 72, 128, 99, 94, 87, 87, 87
==========  ======================================================================  =========

Iterations 0 and 1 took 43 and 62 minutes. ``base_eco``, routed before the flow ran the router
to its last iteration, stopped after iteration 1 with 9,486 markers (runs/20). Here iteration 3
took the count below 500, and from iteration 4 on each iteration took about two minutes. The
count rose again at iterations 17, 25 and 33, and stood at 87 for the last three iterations
when this record was written.

Not run
-------

The detailed route had not ended when this record was written, so the change order, the final
layout, the views and sign-off of this build did not run. The narrowed pending rows, the new
shift SDC and the receiver change have therefore not been judged by a sign-off run on a routed
layout. Shift-mode setup and hold were measured at the global route only, not on extracted
parasitics.
