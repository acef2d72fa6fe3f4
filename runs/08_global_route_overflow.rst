Global route after the tree
===========================

Command
-------

::

   make grt

on the clock tree database of ``07_clock_tree.rst`` (141,213 cells with the hold buffers), with
``GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose`` and the
platform's layer adjustment of 0.25 on M2 to M7. Eight threads.

Result
------

Pin access took 18 minutes (``Took 1071 seconds: pin_access``). The router then ran its extra
iterations at about two minutes each, and the overflow hardly fell:

==========================  ================  ================
Congestion report           gcells over       total overflow
==========================  ================  ================
``congestion-5.rpt``        4,180             24,622
``congestion-10.rpt``       1,752             21,165
``congestion-15.rpt``       1,625             20,849
==========================  ================  ================

The run was stopped at iteration 15 of 50, since it would not reach zero. The trial of
``05_first_global_route.rst``, on a placement without the clock gate clones and the hold buffers,
had closed after 26 iterations.

Diagnosis
---------

Binned in 20 um squares, 70% of the overflow of ``congestion-15.rpt`` lies in one vertical band,
x from 160 to 180 um and y from 60 to 180 um:

==================  ==========  ===============
Bin (x, y) in um    direction   overflow
==================  ==========  ===============
160, 100            vertical    4,296
160, 80             vertical    4,115
160, 160            vertical    3,403
160, 140            vertical    2,702
220, 100            vertical    797
60, 100             horizontal  732
==================  ==========  ===============

The band is the strip of processor 1 logic in front of the pin face of the right bank column
(``u_post_ram_3`` to ``u_post_ram_5`` at x = 197 um, pins on their west edge). The nets in its
overflowed gcells are mostly repair buffer nets and processor logic, and about a fifth are clock
nets of the gate clones below the Q buffer gates, which the platform routes on M4 to M7 only.
The placement (``doc/images/placement.png``) packs processor 1 against that pin face at the
placement density of 0.62.

Fix
---

The placement density is lowered to 0.56 for the next full run, which also takes the rotator
change of ``09_rotator_synthesis.rst``. That run starts again from synthesis, so its global route
is the judge of this fix.

Not checked
-----------

No timing was read at global route, and no detailed routing was started.
