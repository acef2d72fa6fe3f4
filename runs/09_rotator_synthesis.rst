Rotator lost in synthesis
=========================

Finding
-------

The sign-off gate-level simulation (``signoff run ... --only gatesim``, on ``1_2_yosys.v`` of
commit c526011 and on the netlist of its placement) failed every run of the testbench, the same
way from every random start and from all ones. In the workload run the first codeword, the
all-zero one, came out with 104 unsatisfied checks::

   BENCH FAIL t=3187.725 ns core cycle 3355: codeword 0 (seq 0) beat 0: dout_data 0000000000000000
   status_unsat 104, expected [R=5: dout_data 0000000000000000 status_unsat 0]

The same testbench passes on the RTL. ``signoff run ... --only rtl`` on the same netlist reported
2,576 of 28,392 registers whose next state differs from the RTL. Part of that count comes from
registers that synthesis merged, which have no partner by name, so the check alone did not locate
the fault.

Diagnosis
---------

Every named register was dumped at each core_clk falling edge in an RTL run and in a run of the
flattened netlist (``+test=workload``, both from zeros). They agree up to core cycle 1036. At
cycle 1037 the first difference is in ``difference[0]_reg`` of lanes 24 to 27 of both processors,
and it spreads from there to ``m``, the Q buffer, ``loop_state`` and the check stores.

The forward rotator of each processor has 196 output registers instead of 224. Lanes 24 to 27 of
``post`` have none, and their ``m`` cones read no ``post`` bit. A step-by-step trace of the coarse
synthesis of ``u_proc_0`` shows the cause in Yosys 0.69:

#. ``wreduce`` turns the unsigned lane source ``5'd24 + {3'b000, fine_shift}`` into a signed
   ``4'b1000 + {1'b0, fine_shift}`` of the same width, which is correct on its own.
#. ``peepopt`` then folds ``$shiftx(coarse, 7 * source)`` into a ``$bmux`` with the offset
   7 x (-8) instead of 7 x 24, whose data is all x. The x later becomes a constant.

Each pass alone keeps the design equivalent. Together they do not. A small module
reproduces it (``assign lane = data[7 * (5'd24 + {3'b000, fine}) +: 7]``), and a SAT miter against
the unoptimised module finds a counterexample at ``fine = 2``. Lane bases 24, 25 and 27 fail and
8, 12, 16, 20, 23, 28, 29 and 31 pass. The packer, the crossbar and the memory wrappers were
compared before and after ``peepopt`` and are unchanged. That comparison timed out inside the
processor after 40 minutes, so the scheduler, ring writer and register block were not compared.

Fix
---

The rotator now selects whole lane words from an array instead of a bit slice at
``7 * source``, which Yosys maps without the faulty fold:

==========================================  ========  ==========  ======  ==================
Netlist                                     cells     area (1)    flops   gate-level runs
==========================================  ========  ==========  ======  ==================
c526011, bit slice                          122,619   32,169.7    28,531  12 of 12 fail
rotator selecting lane words                124,274   32,338.6    28,601  12 of 12 pass
synthesis without ``peepopt`` (not used)    135,789   33,514.5    28,600  12 of 12 pass
==========================================  ========  ==========  ======  ==================

(1) Yosys's chip area in um2, the ten macros (14,955 um2) included.

The gate-level runs in this table are a Verilator simulation of the netlist with the kit's cell
models, outside sign-off, from seed 1 and from all ones (and seed 2 for the run without
``peepopt``). Both fixed netlists keep the interval of 1,862 cycles. Both rotator directions with
the new function were proved equal to the old RTL, and the RTL testbench passes all 12 runs.

Leaving ``peepopt`` out of the whole synthesis costs 4.2% of area, so the RTL change is taken.
Sign-off's own gate-level simulation is run again on the new synthesis.
