Frozen RTL through the clock tree
=================================

Command
-------

::

   make cts

from synthesis, on commit 3e4cd53 (the frozen RTL of ``10_rtl_freeze.rst``), with the placement
density lowered from 0.62 to 0.56 after ``08_global_route_overflow.rst`` and the tree stage of
``07_clock_tree.rst``. Eight threads.

Result
------

======================================  ==================  ==================
Figure                                  c526011 (runs/06)   3e4cd53
======================================  ==================  ==================
synthesized cells                       122,619             124,274
synthesized area, macros included     32,169.7 um2        32,338.6 um2
utilization at floorplan                46%                 46%
placed cells (taps left out)            126,353             126,033
utilization after placement             -                   46.4%
SLVT share after placement              9.6%                10.3%
placed WNS, SS, ideal clocks            -0.8 ps             -54.3 ps
placed TNS, SS, ideal clocks            -0.8 ps             -432.3 ps
placed worst hold, ideal clocks         -14.0 ps            -14.4 ps
======================================  ==================  ==================

The worst placed path ends at ``u_proc_1/g_lane[31].u_lane/new_magnitude[1]_reg/D``. The
placement (``doc/images/placement.png``) has moved: both processors now lie against the right
bank column, processor 0 around its south end, and the crossbar, scheduler, packer and ring writer
fill the west half. Two changes came together in this run (the rotator and the density), so the
loss of 54 ps cannot be given to either one from this run alone.

``make ci-early`` passed every item it judges on the global placement (placement, exceptions,
constrained, sdc), and ``check_floorplan.py`` passed on ``3_place.odb``. The gate-level check of
``10_rtl_freeze.rst`` ran on this synthesis.

The tree stage found 885 setup endpoints after the tree (worst -301.9 ps before repair, hold worst
-148.7 ps). Setup repair was still at -115.4 ps after 2,736 iterations when this record was
written, against -21.0 ps for the placement of c526011 in ``07_clock_tree.rst``, with the same
lane paths (``new_magnitude`` and ``new_sign`` of ``u_proc_1``) at the top.

Not checked
-----------

The tree database of this run was not finished when the session ended, so there is no hold
buffer count, no global route and no detailed route for the frozen RTL. ``signoff run --only rtl``
on its floorplan netlist still fails (1,638 of 28,462 registers with a next state that differs,
four ``ahb_hrdata`` outputs, ten inputs of ``u_check_ram_1``). In the netlist of c526011, read
for the same failure, those ``ahb_hrdata`` bits are buffered copies of bit 18 and the check store
inputs are the nets of store 0, which synthesis merged as equal. 141
registers of the netlist have no name from the RTL, and their fanout is not matched. Whether any
of the remaining differences is real has not been settled, while the gate-level runs pass.
