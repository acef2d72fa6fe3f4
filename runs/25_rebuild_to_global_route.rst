Rebuild to global route with the RTL copies and the planned tree
================================================================

Run
---

A clean clone of 2878936 in a build of its own ran ``make place FLOW_CORES=8`` (synthesis,
floorplan, placement). The clone was then brought to 8b828da, which makes every clock gate an
``ICGx5`` before the tree stage, and ran ``make grt FLOW_CORES=8`` (tree stage, global route
with design and timing repair at both corners, and the tree report at the tree stage and the
global route). The RTL is that of runs/22 with the copies' assertions.

=====================  ===========  =======  =====================================================
Stage                  Wall time    Threads  Result
=====================  ===========  =======  =====================================================
synthesis              5 min 16 s   1        126,066 cells, 32,527 um2, 28,723 flip-flops
floorplan              1 min 54 s   8        46% utilization
placement              23 min 10 s  8        130,088 placed cells; setup -44.0 ps (ideal clocks),
                                             TNS -788.7 ps
tree stage             16 min 56 s  8        1,690 hold buffers; setup -0.8 ps, TNS -1.2 ps,
                                             hold +4.8 ps
global route           1 h 07 min   8        0 overflow after 21 extra iterations, 3,023,869 um;
                                             setup +2.1 ps, hold +5.0 ps
=====================  ===========  =======  =====================================================

Times are the stage logs' own, and make's ``real`` time of ``make place`` was 31 min 47 s.
Setup is at SS, hold the worse of SS and FF, with placement parasitics after the tree and global
route parasitics at the global route. The builder's tree of the clean rebuild ``base`` took
52 min for the tree stage and added 6,020 hold buffers, and left -84.6 ps of setup (runs/21).

Tree stage
----------

After the tree and before repair, setup read -98.5 ps and hold -53.3 ps. Repair fixed 99
setup endpoints to -0.8 ps and 1,277 hold endpoints with 1,690 hold buffers (437 s). The mean
clock arrival of the 25,749 gated and 2,768 ungated core_clk registers was 457.1 and 459.0 ps.

Global route
------------

The global route needed 21 extra iterations (172 congested gcells in the report after 5, 3
after 20, 0 at the end), 46 min 38 s of the stage. Design repair then put 579 buffers on 292
nets with slew misses against the global route parasitics. Timing repair found 84 setup
endpoints at -127.4 ps, all of them write data registers of the banks (``u_xbar/post_ram_wd``),
and left +2.1 ps; hold repair added 99 buffers for 166 endpoints and left +5.0 ps.

Tree report
-----------

``make grt`` ran ``make tree-report`` at the tree stage and the global route at SS and FF, and
``make tree-report-TC`` added TT at both:

================  ===========  ======  ===========  ===========  ==========  ===========
Stage, corner     Arrival      Spread  Gated /      Port offset  llr / dout  Clock slew
                  min to max           ungated      core_clk     spread      worst (over
                                       mean                                  60 ps)
================  ===========  ======  ===========  ===========  ==========  ===========
tree stage, SS    500.6-586.8  86.2    544.9/556.8  29.7         43.3/47.6   69.6 (396)
tree stage, TT    416.9-497.2  80.3    455.3/467.5  27.4         41.3/42.5   59.2 (0)
tree stage, FF    368.1-445.6  77.6    403.2/415.5  26.5         39.6/39.2   55.7 (0)
global route, SS  358.5-413.8  55.3    389.4/388.7  26.7         31.4/25.5   72.2 (668)
global route, TT  279.4-320.8  41.4    302.7/303.7  16.3         23.5/19.7   53.2 (0)
global route, FF  233.2-268.3  35.1    253.0/254.7  10.9         19.1/16.4   44.2 (0)
================  ===========  ======  ===========  ===========  ==========  ===========

Times in ps; sign-off's bars are 47.5 ps for the port offset and 60 ps of clock slew at TT. At
the tree stage the report reads clock nets with the platform's clock wire estimate, and at the
global route with their global routes, which the double width rule and the upper layers make
faster. The worst clock slew at the tree stage, 59.2 ps at TT, is that of one clock gate
(``_192660_``) over the eight registers of ``u_scheduler/ring_rd_addr``. Of the 1,857 hold
buffers at the global route, 1,504 lie on the scan chains and 353 on functional paths
(builder's tree: 6,020, 5,227 on the chains).

Power and static drop at the global route
-----------------------------------------

``flow/scripts/static_ir.tcl`` (vectorless power at the SDC's periods, TT, SRAMs at full power,
the plan's bumps) read the global route databases of this build and of ``base``. It is not
sign-off's analysis, which takes the workload's activity on the final layout.

================  ==============  ============  ==========  ==========
Database          Total power     Clock power   VDD drop    VSS drop
================  ==============  ============  ==========  ==========
``base``          343 mW          88.1 mW       3.56%       3.08%
this build        266 mW          23.6 mW       3.73%       2.23%
================  ==============  ============  ==========  ==========

The worst VDD drop of both lies at x 20 um beside the pin face of ``u_llr_ram_1``, not at the
tree, so the planned tree takes three quarters of the clock power off but leaves that spot as
it was.

Sign-off checks on the global route
-----------------------------------

``signoff run`` with a copy of ``signoff/ldpc_slice.toml`` (outside the repository) whose
database is this build's ``5_1_grt.odb``, ``--only rtl,gatesim,size``:

=========  ==================  ===============================================================
Check      Result              Note
=========  ==================  ===============================================================
size       2 of 2 items pass   126,050 synthesized cells
rtl        7 of 7 items pass   5 of 88,297 compare points rest on 20,000 random cycles
                               (``u_packer.ones_q[0]`` to ``[4]``); 1659 s
gatesim    24 of 24 pass       synthesized netlist and the netlist of the global route; 1935 s
=========  ==================  ===============================================================

The clean rebuild's ``base_eco`` failed rtl at 7,133 registers (runs/21); with the synthesis
names, the RTL copies and ``pk_word[5]`` as a constant, no register is left without a partner.
``signoff run --early`` on the placed database passed placement, constrained, exceptions and
sdc.

Not run
-------

The detailed route, the change order, the final layout and the rest of sign-off of this build.
