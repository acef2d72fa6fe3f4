First placement of the full RTL
===============================

Command
-------

::

   make place FLOW_VARIANT=rtl FLOW_VERILOG="rtl/ldpc_tables_pkg.sv rtl/*.sv"

The netlist is the one of ``01_first_synthesis.rst``. Placement ran timing and routability
driven at both corners (WC and BC) on 8 cores, and took 49 minutes from synthesis, 38 of them in
placement (global placement 22, repair 6, detailed placement 8).

Scan
----

All 28,531 flops took their scan twin, and the stitcher built the chains after global placement
without the pins::

   [INFO FLW-0923] chain 0 on core_clk: 4055 flops, from scan_in[0] to scan_out[0]
   ...
   [INFO FLW-0923] chain 6 on core_clk: 4056 flops, from scan_in[6] to scan_out[6]
   [INFO FLW-0923] chain 7 on fabric_clk: 144 flops, from scan_in[7] to scan_out[7]

Results
-------

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Placed cells               127,221 (taps left out)
Cell area                  20,210 um2
Utilization after place    46.5% (45.8% at the floorplan)
SLVT share                 9.5%
Setup WNS, TNS at SS       -11.8 ps, -28.8 ps
Worst hold                 -14.6 ps at FF, an SRAM wd_in pin (hold 50 ps)
Placement overflow         8.27% of the tiles, weighted congestion 1.21
Static IR at TT            VDD 2.45%, VSS 3.06% (estimate, see below)
=========================  ==============================================

The slow corner misses by 11.8 ps on one packer path::

   u_packer/vector_index_q[7]_reg/D (SDFHx1_ASAP7_75t_L)  893.4  905.2  -11.8 (VIOLATED)

The hold misses are at the SRAM write data pins, which the clock tree stage repairs with
HOLD_SLACK_MARGIN. Routability mode ended on its last snapshot::

   [INFO GPL-0041] Total routing overflow: 1262.2436
   [INFO GPL-0042] Number of overflowed tiles: 19609 (8.27%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2124

The static IR figure rests on a vectorless power estimate (124 mW, 34 mW of it the SRAMs at full
activity) and on the typical-only SRAM model, so it is an estimate. The drop stays under 1.4% on
both rails except for one cluster of 23 cell pins at (36, 21.6) um in the south-west corner,
where both rails peak. It has to be checked again with the activity of the workload run.

What failed
-----------

check_floorplan.py failed the placed database once::

   FAIL: chain 7 ends on the synchronizer stage u_reg_block/status_fabric\[78\]_reg

The stitcher had traced D pins through buffers only, and the status word that the fabric side
takes under a handshake passes an AND gate first. The stitcher and the check now trace four
levels of logic, and count held data under a handshake as a first stage too, so that a chain
never ends on either.

The first run of the CI checks on the global placement also failed on three points of the flow
and not of the design:

- ``core_rst_n`` and ``fabric_rst_n`` had no input delay, so check_setup listed both reset
  synchronizer D pins as unconstrained. They now take a zero delay, and the bound is the
  set_max_delay of 950 ps.
- Cells that placement adds had no supply nets until the final report. The flow now runs
  global_connect after global and detailed placement.
- Tie cells of the floorplan step stand where their SRAM loads were before the macros moved, so
  check_power_grid on the floorplan failed on them. The grid check now judges the fixed cells on
  the floorplan, and the placed cells reach the rails by abutment.

Not checked
-----------

Routing congestion was estimated by the placer only. No global route was run.

Two-minimum loop
----------------

``make two-min-report`` times the D pins of the 768 loop registers (min1, min2 and the index of
min1 in each of 64 lanes) on this placement at SS, with estimated wires and ideal clocks. Every
endpoint has a path and positive slack, and no exception of the SDC reaches them::

   two-minimum loop: 768 endpoints, worst setup slack 96.7 ps at SS
   PASS: every two-minimum loop endpoint has positive setup slack

The worst endpoints are bits of min2, whose path starts at the layer-start broadcast of each
processor. A first run of the script, with a pattern that did not allow for the escaped
hierarchy separator, found no register and failed as it should.
