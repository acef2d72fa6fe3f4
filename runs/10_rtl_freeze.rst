RTL freeze
==========

The RTL is frozen at commit 3e4cd53, the rotator change of ``09_rotator_synthesis.rst``. Later
RTL changes need a reason from a report, a review or a failing test.

Outline
-------

====================================  ==========================================
Item                                  Value
====================================  ==========================================
die                                   278.10 x 278.10 um (aspect 1.0)
core                                  275.94 x 275.94 um, 1.08 um margin
utilization at floorplan              46% (``Design area 35018 um^2 46% utilization``)
macros                                ten, placed by ``flow/scripts/floorplan.tcl``
====================================  ==========================================

The outline was set from the first synthesis at the 46% starting utilization
(``01_first_synthesis.rst``) and is unchanged. The frozen RTL synthesizes to 124,274 cells and
32,338.6 um2 with the macros, 0.5% more area than before the rotator change, and the floorplan of
the rebuild again reads 46%.

Checks at the freeze
--------------------

==================================================  ===========================================
Check                                               Result
==================================================  ===========================================
``signoff run --only lock,design,bench,coverage,``  pass, mutants 28 of 30 and 17 of 20
``mutants``
``signoff run --only gatesim`` on ``1_2_yosys.v``   24 of 24 items pass (634 s)
and on the floorplan netlist
``make test``                                       12 of 12 runs pass
==================================================  ===========================================

The gate-level check ran on the netlist of ``2_floorplan.odb`` in place of a final netlist, since
the flow of this commit had not reached routing. It has the scan flops but not yet the chains.
