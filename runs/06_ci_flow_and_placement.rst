CI flow and placement with the corrected scripts
================================================

Commands
--------

::

   make flow-clean
   make ci-flow
   make place
   make check-floorplan
   make check-floorplan-test
   make ir
   signoff run <trial configuration> --early build/flow/results/asap7/ldpc_slice/base/3_place.odb

The sources are those of design.json, and the netlist is the same as in ``01_first_synthesis.rst``
(122,619 cells). The scripts carry the fixes of ``02_first_placement.rst``. The sign-off
configuration of the block did not exist yet, so the early run used a trial configuration outside
the repository with the locked limits, the func and shift SDC files and both SRAMs as macros.

CI flow
-------

``make ci-flow`` passed in 43.8 minutes, synthesis included::

   CI FLOW CHECKS PASSED
   GRID CHECK PASSED
   check_floorplan: passed on .../base/3_3_place_gp.odb

=======================================  ========
Step                                     Minutes
=======================================  ========
Synthesis                                7.1
Floorplan, macros, taps and grid         5.0
Placement without pins, stitch, pins     4.0
Global placement                         20.8
CI checks (SDC, grid, floorplan)         6.8
=======================================  ========

Placement
---------

=========================  ==================================================
Figure                     Value
=========================  ==================================================
Placed cells               126,353 (taps left out)
Cell area                  20,125 um2
Utilization after place    46.4% (45.8% at the floorplan)
SLVT share                 9.6%
Setup WNS, TNS at SS       -0.8 ps, -0.8 ps
Worst hold                 -14.0 ps at FF, SRAM wd_in (hold 50 ps)
Placement overflow         8.05% of the tiles, weighted congestion 1.21
Slew                       4 SE pins of the scan_en tree, at most 0.7 ps over
Static IR at TT            VDD 2.62%, VSS 2.38% (estimate)
=========================  ==================================================

The setup miss is a single packer path::

   u_packer/fail_count[13]_reg/D (SDFHx1_ASAP7_75t_L)  893.1  893.8   -0.8 (VIOLATED)

check_floorplan.py passed the placed database, with 46% utilization at the floorplan, the
keep-out empty, every pin on its edge, every macro facing its stated side, M2 to M7 for signals
and eight chains each in one clock domain. ``make check-floorplan-test`` moved llr_valid to the
north edge, and the check rejected it::

   FAIL: pin llr_valid is on the north edge, not the west edge

The IR peak moved with the placement to the hazard compare of the crossbar (u_xbar/u_pending) at
(52.6, 26.2) um, again an XOR tree under vectorless activity. 77 VDD pins are above 1.4%.

Early sign-off
--------------

::

   PASS  placement    2 of 2 items passed, 30 s
   PASS  exceptions   3 of 3 items passed, 237 s
   PASS  constrained  19 of 19 items passed, 238 s
   FAIL  sdc          20 of 23 items passed, 238 s
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns
           fail driver/func: core_clk, core_rst_n, fabric_clk and 1 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
           fail load/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives load_ff

The locked limits give the functional mode entries for the llr, dout, status and ahb ports only.
The project's configuration (signoff/ldpc_slice.toml) now adds functional entries for scan_out
(the status budget, 475 ps, because the last flop of each chain also serves the function) and a
driver for the clocks and resets. The locked entries are unchanged. With these, the early run on
the global placement of a clean checkout passes every item it judges::

   PASS  placement    2 of 2 items passed, 29 s
   PASS  constrained  19 of 19 items passed, 257 s
   PASS  exceptions   3 of 3 items passed, 258 s
   PASS  sdc          23 of 23 items passed, 258 s

Rebuild
-------

Synthesis then set the hierarchy separator before the first flatten as well, so that registers
inside a unit are named with ``/`` throughout (``u_xbar/u_pending/line_hd_bank[9]_reg``, where
``u_xbar/u_pending.line_hd_bank[9]_reg`` stood before). The flow was rebuilt from a clean
``build/flow`` with ``make place``, ``check-floorplan``, ``check-floorplan-test`` and ``ir``.
Cell count, timing, overflow and the check results came out the same as above.

Not checked
-----------

No global route was run on this placement, so congestion is the placer's estimate. The hold
misses at the SRAM inputs wait for the clock tree step.
