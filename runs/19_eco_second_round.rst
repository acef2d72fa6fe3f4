Change order in two rounds, and the clean rebuild
=================================================

Command
-------

::

   make eco-repair FLOW_VARIANT=fp4t FLOW_CORES=6   # fp4t: the route of fp4n, linked
   make eco-fanout FLOW_VARIANT=fp4t FLOW_CORES=4
   make signoff FLOW_CORES=12                       # clean checkout of 65d435e, build of its own

``fp4t`` is a results folder whose route, constraints and netlist are links to those of ``fp4n``
(runs/16), so that the change order of this run writes ``fp4t_eco`` and leaves ``fp4n_eco``
(runs/18) as it was. The comparison of parasitics below ran as one-off OpenROAD scripts under
the flow's ``run`` target on ``fp4n_eco``; they are not in the repository. The change order here is judged before its detailed route only:
the route, fill and extraction of ``fp4t_eco`` have not run.

Why the first round missed
--------------------------

The change order of runs/18 read +10.2 ps of setup slack at the end of its repair and -155.0 ps
once routed and extracted. Its database before the detailed route (``5_2_eco_fanout.odb`` of
``fp4n_eco``) was timed again three ways:

=============================================  =========  ==========  =========  ==========
Parasitics                                     setup WNS  setup TNS   endpoints  hold
=============================================  =========  ==========  =========  ==========
the repair's own view (extracted, new nets     +10.2 ps   0.0         0          +5.0 ps
without wire, ``EST-0027``)
global route estimate for every net            -85.7 ps   -281.3      15         16 endpoints
extracted, with the changed nets' global       -112.8 ps  -1,549.1    76         -8.7 ps, 5
route estimate (merged)
routed again and extracted (runs/18)           -155.0 ps  -4,429.4    152        -12.3 ps, 63
=============================================  =========  ==========  =========  ==========

The merged view finds the worst path of the routed result (``u_proc_1/g_lane[31].u_lane/
new_sign_reg/D``) and the worst slew pin (``wire32603/A``, 330 ps merged, 334 ps in sign-off).
The global route estimate for every net reads far less than extraction: on ``fp4n`` it read
-48.6 ps and -810.7 ps at the global route, against -106.7 ps and -8,645.2 ps extracted. What
remains between the merged view and the routed result is the new detailed route of every net.

Changes
-------

- ``eco.tcl`` is now the first round. It ends with the global route brought up to date and
  ``estimate_parasitics -global_routing -spef_file``, which, over parasitics read from a SPEF,
  writes only the nets whose parasitics the round invalidated (2,698 nets of about 157,400).
- ``eco_second.tcl`` is the second round, in a session of its own. ``spef_merge.py`` gives each of
  those nets its estimated section, in the extracted file's units, and every other net its
  extracted section, with coupling to a changed net grounded. The round repairs slew, setup and
  hold again on that view. In the first session, a second repair after the estimate stopped
  with ``RSZ-0074`` (no tree from the global route for a net of three pins).
- Late port registers get a clock buffer of their own (``BUFx4f``, placed beside their leaf
  buffer and legalized, on the leaf's input net) instead of hanging on that net, where they saw
  a clock slew of 245 ps against 60 ps (runs/18).
- ``eco_fanout.tcl`` takes every net that ``test_mode`` reaches through buffers and inverters, with
  all of its loads. The clock gates' SE pins are in that cone, not in the cone of ``scan_en``,
  which reaches only the scan flops' SE pins (28,627) through 903 nets with no miss. The nets
  that also drove an inverter or an AND2, left out before, now get trees too.
- ``source_times.py`` runs before the flow's make and gives each committed file the time at which
  the build first saw its content, so that a fresh checkout does not rebuild every stage.

Results on fp4t
---------------

Round 1 gives the figures of runs/18 (same margins: slew and capacitance 20%, setup 10 ps, hold
5 ps, port skew 38 ps). The 13 late port registers go to 4 new clock buffers and read -22.9 to
-23.7 ps from the mean register clock at FF (without their new wire), against -32.9 ps when
they hung on the leaf input nets.

==============================================  =========  ==========  =========  =========  =====================
Step                                            setup WNS  setup TNS   endpoints  hold WNS   cells
==============================================  =========  ==========  =========  =========  =====================
routed, extracted (fp4n)                        -106.7 ps  -8,645.2    314        -21.1 ps   -
round 1, its own view                           +10.2 ps   0.0         0          +5.0 ps    1,481 new
round 1, changed nets estimated (merged)        -113.0 ps  -1,455.3    71         -21.8 ps   -
                                                                                  (16)
round 2                                         -11.9 ps   -26.4       3          +5.0 ps    87 new (21 slew
                                                                                             buffers, 63 hold
                                                                                             buffers, 3 clones),
                                                                                             106 resized
test_mode trees                                 -          -           -          -          1,542 buffers on
                                                                                             150 nets
==============================================  =========  ==========  =========  =========  =====================

The three endpoints left by round 2 are ``new_sign_reg`` of lanes 30 and 31 of ``u_proc_1``
(``RSZ-0062``, the repair's rebuffering failed on them with ``RSZ-0075``). Both rounds took
about 35 minutes, the trees about 4 (largest move 19.2 um). A trial with a setup margin of 30 ps
(``fp4u``) stopped short of its margin in round 1 (``RSZ-0062`` at +9.6 ps), resized 485 cells
against 249, and read -113.2 ps merged: it was not kept.

Reading the merged files, OpenSTA warns (``STA-1651``) that 97 pins are no longer on 115 nets
that kept their extracted section: the repair moved those pins without marking the nets'
parasitics as changed, so those nets still carry the wire to the pins that left. Their load is
overstated, not understated.

Clean rebuild
-------------

``make signoff FLOW_CORES=12`` started at 00:31 in a clean clone of 65d435e with its own build
folder; the grid change and the register-name synthesis of runs/18 are in it. The clone was
brought to 1dada21, which holds the changes above, before the flow reached the change order; no
file that the flow reads before the change order differs between the two.

==================  ============  ===============================================================
Stage               Time          Figures (flow's own log)
==================  ============  ===============================================================
synthesis           6 min         124,274 cells (fp4n: 124,053)
floorplan           2 min         -
placement           30 min        global placement 21 min
clock tree          52 min        6,020 hold buffers (fp4n: 5,928); setup -84.6 ps, TNS
                                  -1,040.7 ps, hold +4.6 ps (fp4n: -93.0, -1,619.5, +4.2)
global route        68 min        0 overflow after 21 extra iterations (fp4n: 11), 3,009,129 um
                                  (fp4n: 2,880,245); 303 slew buffers; global route estimate
                                  setup -182.1 ps, TNS -13,936.3 ps, hold -134.4 ps (fp4n:
                                  -48.6, -810.7, -12.1)
detailed route      3 h 03 min    iterations 0 and 1 on twelve threads, peak 48.9 GB: 56,492
                                  markers after iteration 0, 8,613 after iteration 1 (fp4n:
                                  7,737), 2,612,678 um
==================  ============  ===============================================================

The change order's first round read the routed, extracted database before the session ended
and was stopped there: setup -220.0 ps, TNS -38,203.0 ps at 923 endpoints, led by
``new_sign_reg`` and ``new_magnitude`` of the lanes of ``u_proc_0``; hold -158.8 ps at 354
endpoints, led by ``u_scheduler/u_check_store_ctrl/next_layer[9]_reg`` and
``u_proc_0/g_lane[0].u_lane/loop_state[4]_reg`` (``fp4n``: -106.7 ps, -8,645.2 ps, 314; hold
-21.1 ps, 134).

The global route came out far worse than that of ``fp4n`` in timing, with more congestion, on a
netlist that differs only in kept register names. Its paths have not been read: the flow's log
gives only the worst figures, and a report needs the global route in memory again (about an
hour). A first reading with placement estimates was void, since it left out the clock wire
RC that the tree stage sets (``set_wire_rc -clock -layer M5``).

Open
----

- The change order's second round is judged before its detailed route only. The rebuild's
  change order, its detailed route and its sign-off remain; make resumes at the change order.
- The rebuild's route is much worse in timing than that of ``fp4n`` (above), on a netlist that
  differs only in kept register names; its cause is not read yet.
- The worst endpoints of round 2 and the new detailed route of every net (about 40 ps of worst
  slack and the bulk of TNS in runs/18) are not modelled; the setup margin stays 10 ps.
