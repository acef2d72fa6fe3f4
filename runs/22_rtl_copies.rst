Enable and pointer copies in the RTL
====================================

Command
-------

::

   make synth FLOW_VARIANT=base0 FLOW_CORES=4      # RTL of 1ba960c, for the loads before
   make synth FLOW_VARIANT=rtl FLOW_CORES=4        # RTL of 4b9319f
   make floorplan FLOW_VARIANT=rtl FLOW_CORES=4
   signoff run signoff/ldpc_slice.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run <copy, [files] odb = rtl/2_floorplan.odb> --only rtl -D variant=rtl -j 2
   signoff run <same copy> --only gatesim -D variant=rtl -j 2
   signoff run <same copy> --only size,structure -D variant=rtl -j 4
   make xcheck FLOW_VARIANT=rtl

The copy of ``signoff/ldpc_slice.toml`` differs only in the variant and in ``[files] odb``,
which names the floorplan, so the rtl and gatesim checks read the scan-replaced netlist of the
floorplan as the final one.

Cause
-----

On the routed change order of the clean rebuild (runs/20) 149 of the 227 failing setup
endpoints start at ``u_proc_0/u_q_buffer/pointer[*]_reg``, 22 are clock gate enables reached
from the lanes' ``start_reg`` (``start_6`` of the RTL), 21 from ``copy_4_reg`` and 13 from
``u_scheduler/advance_reg``. Each of these registers drives selects or clock gate enables across
a whole processor or the whole slice. The tree stage copies enable registers in the netlist
(``enable_clone.tcl``), and those copies have no RTL register, which the rtl check counted among
its misses (runs/20, runs/21). The last six misses of the rtl check come from ``pk_word[5]``,
which synthesis ties to 1 (runs/21).

Change
------

- Q buffer: one pointer copy for each lane group of eight lanes (``pointer[g]``, 16 bits each),
  with one clock gate for each entry and group. The slot's shift and index (9 bits of each
  entry) are stored once under the gate of group 0 and read by each group with its own copy.
- Scheduler: ``advance`` stays in the scheduler, and ``xbar_advance``,
  ``processor_advance[i]`` and ``lane_advance[i][g]`` carry its value to the crossbar, the
  processors' common logic and each lane group.
- Processor: ``copy_4`` and ``start_6`` have one bit for each lane group; the layer state
  loads and captures each group's 216 bits under that group's enables.
- Packer: ``pk_word[5]`` is the constant 1, since the word addresses run from 40 to 58.

The synthesis script already sets ``keep`` on every register bit before ``opt_merge`` runs.
A two-register module with equal next states synthesized with the same passes keeps both
registers with ``keep`` and merges them without it, so the copies depend on that step.

Loads of the copied registers in the synthesized netlists, counted as the pins reached through
buffers and inverters, and the clock gate enables in each register's fanout cone up to the
next register:

=============================================  =====================  ============================
Register (``u_proc_0`` for processor ones)     ``base0``              ``rtl``, each copy
=============================================  =====================  ============================
``u_scheduler/advance``                        932 loads, 174 gates   123 loads, 2 gates
``xbar_advance``                               -                      242 loads, 24 gates
``processor_advance[i]``                       -                      126 loads, 9 gates
``lane_advance[i][g]`` (8 copies)              -                      73 to 75 loads, 42 gates
``start_6``                                    1,996 loads, 33 gates  500 to 509 loads, 9 gates
``copy_4``                                     878 loads, 1 gate      210 to 370 loads, 1 gate
``u_q_buffer/pointer`` (each bit)              235 loads, 1 gate      62 to 68 loads, 1 gate
=============================================  =====================  ============================

Each lane group copy of ``advance`` reaches 16 Q buffer entry gates, 15 sign gates and 8
two-minimum gates of its lanes and three more. The netlist names each ``start_6`` copy after the
``start`` port of one of its group's lanes (``g_lane[0]``, ``[10]``, ``[16]``, ``[24]``), as the
single register was named before; the rtl check pairs them. The loads of ``copy_4`` follow
ABC's mapping of the message select, which it merges with the offset decrement in different
ways for the four groups.

Results
-------

===========================================  ==================  ==================
Figure                                       ``base0``           ``rtl``
===========================================  ==================  ==================
synthesized cells (``synth_stat.txt``)       124,053             125,640
synthesized area, macros included            32,296.8 um2        32,490.8 um2
flip-flops in ``1_2_yosys.v``                28,604              28,723
clock gates                                  207                 413
scan flip-flops at floorplan                 28,546 (runs/12)    28,665
===========================================  ==================  ==================

The 119 new flip-flops are 96 pointer bits, 12 copies of ``copy_4`` and ``start_6`` and 11
copies of ``advance``; every copy is in ``1_2_yosys.v`` (``u_scheduler``: 1 ``advance``, 1
``xbar_advance``, 2 ``processor_advance``, 8 ``lane_advance``; each processor: 4 ``copy_4``, 4
``start``, 64 ``pointer``), and ``u_packer/pk_word`` has bits 0 to 4. The clock gates double,
mostly because the sign registers of the lanes, gated by column across 32 lanes before, are now
gated by column within each lane group (60 gates of 8 registers in each processor, 15 of 32
before), and the Q buffer has 64 entry gates in each processor instead of 16. The area grows by
194.0 um2 (0.6%).

=======================  ======  ===================================================================
Check                    Result  Figure
=======================  ======  ===================================================================
lock, design, bench      pass    bench 16 of 16
coverage                 pass    lines 98.9% (1,067 of 1,079), branches 98.4% (503 of 511)
mutants                  pass    28 of 30 over all modules, 17 of 20 in control logic, as on
                                 3e4cd53
rtl                      pass    28,680 of 28,684 registers' next states proved, 4
                                 (``u_packer.ones_q[1]`` to ``[4]``) on 64 random runs of 20,000
                                 cycles with no difference; 129 of 129 outputs; no register without
                                 a partner (``rtlnm``: 6 of 28,565 differ, runs/21)
gatesim                  pass    24 of 24, synthesized and floorplan netlists, from three random
                                 starts and from all ones
size                     pass    116,577 logic cells (at most 150,000), 125,630 in all, 28,723
                                 registers
structure                fail    latch, loop, drivers and listed pass; scan ports and all 28,665
                                 SI pins fail, since the chains are stitched at global placement
four-state reset run     pass    31 core and 2 fabric output bits known in 201 of 201 cycles
                                 (``make xcheck``, synthesized netlist)
=======================  ======  ===================================================================

The rtl check's only failing item is the pending row ``ldpc_slice:rtl``, under which nothing
fails now; the row is removed.

Not run
-------

Placement, the tree stage, the route and sign-off timing were not run, so the effect on the
failing endpoints of runs/20 is not measured. The equivalence check of the floorplan netlist
against the synthesized one was not run. The tree stage still copies enable registers in the
netlist on this RTL.
