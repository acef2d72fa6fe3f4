Sign-off verdict of the clean rebuild, register names and the tree over the memories
====================================================================================

Command
-------

::

   make signoff-checks FLOW_VARIANT=base_eco              # build of runs/19 and runs/20, tree at 2b6a744
   make floorplan FLOW_VARIANT=rtlnm FLOW_CORES=2         # trial synthesis with the names fix, 39a783f
   signoff run <copy, [files] odb = rtlnm/2_floorplan.odb> --only rtl -D variant=rtlnm -j 2
   make eco-fanout eco-route eco-finish FLOW_VARIANT=basec FLOW_CORES=10   # clock split trial
   ORFS do-4_1_cts FLOW_VARIANT=basetm NUM_CORES=4   # tree stage trial on base/3_place.odb, 79913c3

``make signoff-checks`` ran in the build of the clean checkout of runs/19 and runs/20 after
``git pull`` to 2b6a744 (scripts of the checks only; the change order's steps do not run in
that target). It judged the final database, GDS and SPEF of ``base_eco`` that runs/20 made.
The trial route of ``basec_eco`` ran beside it on ten threads, so the sign-off times below are
those of a shared machine (up to 41 GB of swap in use).

Verdict
-------

``SIGNOFF OPEN ldpc_slice (not signed off): 19 passed; open: rtl, routing, ir, drc, lvs, slack,
clocks, electrical``. Every miss stands in ``signoff/pending``; ``runs/signoff.csv`` is this run's
record. The run took 14,313 s (3 h 59 min), most of it in the routing check.

===========  ======  =========  ================================================================
Check        Result  Time (s)   Figure or first miss
===========  ======  =========  ================================================================
design       PASS    96
size         PASS    97
bench        PASS    130        16 of 16
structure    PASS    168
coverage     PASS    212
crossings    PASS    1,080
grid         PASS    2,043
equiv        PASS    2,459      compared with scan_en and test_mode at 0
mutants      PASS    3,224
gatesim      PASS    3,235      24 of 24
placement    PASS    3,423
rtl          OPEN    4,078      7,133 of 28,476 registers' next states differ (below)
drc          OPEN    4,113      11 of 14 rule items in the 157 of 784 windows run: M4.S.2 88,
                                M4.S.1 72, M4.AUX.3 70, V4.S 32, M5.S.2 10, V6.S 7, V3.S.2 6,
                                M3.W.1 4, V3.W.1 3, V5.S 3, V3.S.1 2
lvs          OPEN    4,324      350 shorts, among them VSS and VDD to signal nets
electrical   OPEN    5,670      slew over 0.32 ns at 12 pins (SS), 11 (TT), 16 (FF); worst
                                ``clkbuf_leaf_124_core_clk_regs/A`` 0.520 ns and
                                ``clkbuf_leaf_126_core_clk_regs/A`` 0.502 ns
parasitics   PASS    5,679
corners      PASS    5,690
slack        OPEN    5,697      setup -230.7 ps at SS (229 of 63,465 endpoints, 10.9 ns in all),
                                -14.4 ps at TT (1); from ``u_proc_0/u_q_buffer/pointer[6]_reg``
                                to ``u_proc_0/g_lane[23].u_lane/new_sign_reg``; hold +3.5 ps
macros       PASS    6,924
exceptions   PASS    8,035
clocks       OPEN    8,036      port skew 88.6 ps (SS), 85.1 (TT), 85.6 (FF) against 47.5 ps at
                                22 of 259 port registers; worst ``u_packer/cw_count[2]_reg``
sdc          PASS    8,036
constrained  PASS    8,036
power        PASS    9,474      186.7 mW at the workload's activity
ir           OPEN    10,546     VDD 2.27% (15.9 mV at ``clkbuf_5_2_0_core_clk_regs``), VSS
                                2.14% (15 mV at ``clkbuf_5_3_0_core_clk_regs``), against 2%
routing      OPEN    14,313     no open net among 161,842; 663 shorts; 8,213 rule markers in 30
                                rule and layer groups, led by end-of-line keep-out on M2 (2,946)
                                and metal spacing on M3 (1,625)
goals        PASS    0
===========  ======  =========  ================================================================

Against ``fp4n`` (runs/17): the grid change of runs/18 took the static drop from VDD 2.99% to
2.27%, and hold from -22.1 ps to +3.5 ps; setup went from -106.7 ps to -230.7 ps, for the
detoured clock net of runs/20 and the cause below.

The project's own checks, run beside it, all passed:

=============================  ======  ==========================================================
Check                          Result  Figure
=============================  ======  ==========================================================
scan shift                     pass    8 of 8 chains shift on the final netlist
four-state reset run           pass    no control output unknown after reset
SLVT share                     pass    8.7% of 161,726 placed standard cells
two-minimum loops              pass    768 endpoints, worst setup slack +30.3 ps at SS
floorplan and scan target      pass    8 chains, 27 scan flops off the chains with SI on their
                                       D net
=============================  ======  ==========================================================

Register names and the rtl check
--------------------------------

Sign-off's ``points.txt`` lists the registers without a partner. Besides the enable register
copies, they are the bits of the unpacked arrays of the processors (``shift [1:5]``,
``fresh [1:4]``) and the registers whose next state reads them::

   only in the RTL: u_proc_0.shift[1][0]
   only in the final netlist: u_proc_0.shift[0][5]_reg

Yosys infers a memory from each unpacked array (``memory width 5 size 5 offset 1 \shift`` in
``1_1_yosys_canonicalize.rtlil``) and names its bits ``NAME[0][word * width + bit]`` when
it maps the memory to flip-flops. The index and seed queue arrays come out the same way, but the
check pairs them by function; the delay lines ``shift`` and ``fresh`` it does not.

=================================================  ========================================
Netlist                                            rtl check
=================================================  ========================================
``base_eco``, final database                       7,133 of 28,476 registers differ; 97 RTL
                                                   and 119 netlist registers without partner
copy of that database with the 56 array bits       6 of 28,534 differ; the enable copies are
renamed to ``NAME[word][bit]`` by a one-off        paired; 1 RTL register without partner,
script                                             ``pk_word[5]``
same, with ``pk_word[5]`` under ``[[retimed]]``    ERROR: nothing behind ``[[retimed]]``
                                                   changed in the random cycles
trial synthesis ``rtlnm`` (39a783f), floorplan     6 of 28,565 differ, all behind
                                                   ``pk_word[5]``
=================================================  ========================================

``flow/scripts/synth.tcl`` now reads each memory's width after the coarse step and renames the
bits of every inferred memory to ``NAME[word][bit]`` (``NAME[word]`` for one bit) after ABC, so
that ABC sees the same netlist as before: ``rtlnm`` has the same cell count and area as
``base`` (124,053 cells, 32,296.8 um2 in ``synth_stat.txt``). Placed before ABC, the renaming
gave 124,887 cells.

The remaining six registers are the bit 5 of ``u_xbar.post_ram_addr``'s six addresses. They
all read ``pk_word[5]``, which the RTL loads with ``40 + (area ? 12 : 0) + issue_n``; for the
table values of ``issue_n`` synthesis finds bit 5 always 1 and ties it to a ``TIEHIx1`` cell. The RTL register then has no partner. ``[[retimed]]`` does not serve, since
its random runs must move the register. Not done: keeping the register through synthesis (the
``keep`` attribute does not stop ``opt_dff`` from tying it) or an RTL change that writes the
constant.

Clock tree over the memories
----------------------------

The detoured clock nets of runs/20 have a common cause. A reading of the tree buffers of
``base_eco`` (location of each ``clkbuf_N_*_core_clk_regs`` and the span of its loads) against
the memory outlines shows the tree stage's buffers of the left half stacked on the right edge
of ``u_post_ram_2`` (x 47.8 to 81.0 um, y 41.0 to 87.8 um) and ``u_post_ram_1``, while their
loads lie left of that memory:

=================================  ===============  =====  ================================
Buffer                             location (um)    loads  loads' span (um)
=================================  ===============  =====  ================================
``clkbuf_5_1_0_core_clk_regs``     83.27, 73.71     21     x 23.3 to 45.9, y 10.3 to 36.5
``clkbuf_5_2_0_core_clk_regs``     83.27, 73.44     9      x 22.2 to 83.3, y 73.2 to 109.3
``clkbuf_5_3_0_core_clk_regs``     83.27, 73.98     9      x 23.5 to 39.6, y 65.9 to 84.8
``clkbuf_5_0_0_core_clk_regs``     83.27, 46.44     13     x 15.4 to 38.9, y 32.9 to 61.6
``clkbuf_2_0_1_core_clk_regs``     83.27, 65.61     4      x 81.1 to 83.8, y 27.5 to 92.3
``clkbuf_2_1_0_core_clk_regs``     83.27, 135.54    3      x 44.5 to 84.0, y 132.3 to 181.4
=================================  ===============  =====  ================================

The tree builder puts a buffer at the centre of its loads, which here is over the memory, and
legalization moves it to the nearest row outside, on the far side of the memory from its loads.
The same stack holds the worst static drop of both rails (VDD 15.9 mV at ``clkbuf_5_2_0``, VSS
15 mV at ``clkbuf_5_3_0``, both at 83.86, 73.7 um), and the worst port register
(``u_packer/cw_count[2]_reg``, 88.6 ps later than the mean) hangs on the change order's port
clock buffer at 42.1, 10.8 um, fed from ``clknet_5_1_0`` of that stack.

``flow/scripts/tree_macro_side.tcl``, first in the tree stage's hook (79913c3), takes each tree
buffer that stands within 4 um of a memory and moves it to the point of that memory's edge
nearest the centre of its loads, when that is at least 10 um nearer; leaves go first, then the
levels towards the root, and the hook's later legalization places them. Trial ``basetm``: the
ORFS tree step (``do-4_1_cts``, four threads, 53 min) with the scripts of 79913c3 on the clean
rebuild's placement (``base/3_place.odb``). It moved 28 buffers:

=================================  ===========  ============  ===================================
Tree net                           ``base``     ``basetm``    note
=================================  ===========  ============  ===================================
``clknet_5_1_0_core_clk_regs``     123.4 um     53.4 um       half perimeter of its pins
``clknet_5_0_0_core_clk_regs``     96.4 um      57.0 um
``clknet_5_3_0_core_clk_regs``     78.6 um      39.1 um
``clknet_5_7_0_core_clk_regs``     84.3 um      43.5 um
``clknet_2_0_1_core_clk_regs``     67.5 um      105.1 um      four loads; its level-4 loads moved
``clknet_2_0_0_core_clk_regs``     48.1 um      82.1 um       one load
all 236 tree nets                  10,328.0 um  10,411.3 um
=================================  ===========  ============  ===================================

=================================================  ==========  ==========
After the tree stage (placement parasitics)        ``base``    ``basetm``
=================================================  ==========  ==========
setup WNS (SS)                                     -84.6 ps    -87.0 ps
setup TNS                                          -1,040.7    -1,188.0
hold WNS                                           +4.6 ps     +3.8 ps
hold buffers added after the tree                  6,020       5,655
setup skew (``report_clock_skew``, first report)   231.75 ps   234.89 ps
=================================================  ==========  ==========

The many-pin level-5 nets get shorter and the few-pin upper nets longer; on placement
parasitics setup and skew are within a few ps of ``base``. The detour of
``clknet_5_27_0_core_clk_regs`` (runs/20) is not a memory edge case and is not touched. Not done:
global route and route of the trial, where the change is to be judged; it reaches sign-off with
the next rebuild.

Clock net split, detailed route
-------------------------------

The change order with the clock net split (``basec_eco``, both rounds as in runs/20) went on to
its test_mode trees (169 nets, 1,676 buffers) and detailed route, beside the sign-off run. The
route's guide check gave the two port clock nets of round 1 their guides (``eco route: 2 nets
without guides, 0 left``).

===================  =========================================  ================================
Step                 ``basec_eco`` (ten threads, shared)         ``base_eco`` (twelve, alone)
===================  =========================================  ================================
iteration 0          61,280 markers, 1 h 58 min, peak 39.7 GB   61,157 markers, 1 h 09 min
iteration 1          stopped at 70% of its work (32,207         9,486 markers, 1 h 46 min
                     markers) after 1 h 38 min
===================  =========================================  ================================

By then the machine was swapping about 100 MB/s each way with the processors 72 to 85% idle,
and sign-off's routing check had not finished, so the route was stopped (17:37) to leave the
memory to the check. The split is still judged before its detailed route only (runs/20).
