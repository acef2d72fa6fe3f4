Routing rows of the pending list, and sign-off of a rebuild of base
===================================================================

Change
------

The routing check names the item of a router marker ``rules/RULE/LAYER``, with RULE taken from
the router report's ``violation type:`` line. The router spells the rule of the 156 markers of
``base`` ``Rect Only``, with a space, so their items are ``rules/Rect Only/M4`` and
``rules/Rect Only/M5``. The pending rows were keyed ``rules/Rect_Only/M4`` and
``rules/Rect_Only/M5``, which match neither, since sign-off matches a row's item with only ``*``
special. A key ends at whitespace, so the rows are now keyed ``rules/Rect*Only/M4`` and
``rules/Rect*Only/M5`` (b195ce4), with their figures unchanged. No other row changed.

Command
-------

::

   make grt FLOW_CORES=12                   # clean build of b195ce4 (same design inputs as runs/27)
   make route FLOW_CORES=12                 # stopped by hand in iteration 2

One build on this machine (15 cores, 47 GB and a 64 GB swap file), one stage at a time. The
final stage, the views and ``make signoff-checks`` were to follow and did not run. A CI
run of b195ce4 (``.ci/run`` on a clean clone with an empty HOME, 15 of 15 steps passed) ran
beside synthesis, placement and the tree stage at the lowest priority.

Stages
------

=====================  ===========  =======  =====================================================
Stage                  Wall time    Threads  Result
=====================  ===========  =======  =====================================================
synthesis              7 min 36 s   1        125,998 cells, 32,519.7 um2
floorplan              2 min 25 s   12
placement              26 min 37 s  12
tree stage             38 min 29 s  12       setup -34.5 ps, hold +4.8 ps
global route           1 h 1 min    12       0 overflow, 3,060,893 um; setup +0.8 ps, hold +5.0 ps
=====================  ===========  =======  =====================================================

Synthesis to global route repeated the figures of runs/27 exactly. Each stage took about twice
its time in runs/27 (3 min 10 s, 1 min 5 s, 14 min 10 s, 19 min 9 s and 31 min 25 s there). The
CI run beside it may account for part of that up to the tree stage, but the global route ran
alone and took 1.9 times as long, and so did the first iteration of the detailed route.

Detailed route
--------------

==========  =======  =============  ============================
Iteration   Markers  Wall time      runs/27
==========  =======  =============  ============================
0           60,560   54 min 54 s    60,560 in 28 min 30 s
1           9,603    1 h 20 min     9,603 in 44 min 15 s
==========  =======  =============  ============================

The marker counts equal those of runs/27. Memory reached 47.8 GB with up to 29 GB of the swap
file in use. At this pace the route to iteration 11 would take about 3 h 40 min, and with the
final stage, the views and sign-off (1 h 32 min in runs/27) the run would not end within the
time that was left, so the route was stopped by hand 3 min into iteration 2. No ``5_2_route.odb``
was written.

Not run
-------

The final stage, the views and the sign-off run. No sign-off run has been made with the
narrowed pending list, so it is not known from a run whether every row now has an item under
it and every failing item a row. The layout these rows describe is still ``base`` of runs/27,
whose stages up to the detailed route's iteration 1 this rebuild repeated figure for figure.
