First global route
==================

Command
-------

A trial on a copy of the placement of ``02_first_placement.rst`` (variant ``explore``), with
the platform's stock clock tree step and its post-tree repair skipped::

   make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=explore SKIP_CTS_REPAIR_TIMING=1 do-4_1_cts do-4_cts do-5_1_grt

The project's own clock tree script (tree entry at the north edge, SRAM clock pins hung on the
register tree, the SDC sourced again after ``set ::clock_tree_built 1``) was not written yet, so
this run judges routability only.

Result
------

The tree builder took 10 minutes. Global routing needed 26 of its 30 extra iterations and then
closed with no overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 26/30
   [INFO GRT-0096] Final congestion report:
   Total          9547165       4257567           44.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2779944 um

==============================  ============================
Figure                          Value
==============================  ============================
Overflow after global route     0
Resource usage, M2 to M7        44.6%
Wire length                     2.78 m
Extra iterations needed         26 of 30
==============================  ============================

The placer's estimate of 8.27% overflowed tiles (``02_first_placement.rst``) therefore did not
carry over to the router, but the 26 iterations leave little margin: a denser placement or a
larger tree could overflow.

What failed or was not checked
------------------------------

Timing after the tree is not meaningful in this run. The port budgets count from the mean clock
arrival (``at_mean_arrival``) and are only right once the SDC is sourced again after the tree,
which the stock step does not do, so the report showed -838 ps on the status outputs. The run
was stopped in the timing repair after global routing, which was chasing those port paths. No
detailed routing was run.
