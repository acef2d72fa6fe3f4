Verification
============

The top-level testbench ``tb/ldpc_slice_tb.sv`` drives ``ldpc_slice`` only
through its ports and checks every output bit against the reference model's
test codewords in ``tests/cases/``. It is written from :doc:`interface` and
:doc:`specification`. The design is instantiated once as ``dut`` with its
default parameters, and the bench reads no internal signal. The one
exception is the ``reset_timing`` run of ``make reset-timing`` (Reset and
crossing times below), which is not one of the sign-off runs.

Testbench
---------

The LLR source sends codewords from ``llr.hex`` as 960 beats each. It can
keep ``llr_valid`` high, insert random gaps, or pace the beats at line rate
(one beat every 2.05 cycles on average, 1,968 cycles per codeword). Once
``llr_valid`` is high, it stays high with the same beat until the beat is
taken. A framing model follows the ``llr_start`` rules of :doc:`interface`
on the accepted beats, counts the framing errors that the design must
report, and appends every complete codeword to the scoreboard.

The scoreboard holds the expected codewords in arrival order. Each entry
carries the rotation counts that the codeword may have been decoded with.
Most runs give exactly one. Where a run leaves it open, the set is derived
from the ``CTRL`` writes: the value in the core 250 cycles before the
codeword's last input beat, and every value written from then until its
first output beat. Every output beat is compared with ``out_r<R>.hex`` and
``status_unsat`` with ``unsat_r<R>.hex`` for each allowed R, and the
codeword fails when no R matches. ``dout_last`` must be high on beat 95
only, and ``status_seq`` must count the codewords sent since the core reset.

Inputs driven by the run tasks change 0.1 ns after the clock edge. Verilator
lets a process that resumes on an edge update its nonblocking targets before
the design samples them, so a drive exactly at the edge would be taken one
cycle early. The LLR source and ``dout_ready`` are driven from clocked
processes and are not affected.

The checks below act in every run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Rule
   * - A dout beat arrives with an empty scoreboard
     - Codewords leave in arrival order, and none is invented
   * - ``dout_data`` and ``dout_last`` hold while ``dout_valid`` is high and
       ``dout_ready`` low
     - The beat does not change while it waits
   * - ``status_*`` stays constant from the first to the last beat of a
       codeword, in every cycle
     - Status is stable through a codeword
   * - ``status_pass`` equals (``status_unsat`` = 0)
     - Pass flag
   * - ``llr_ready`` and ``dout_valid`` are low from the second ``core_clk``
       edge after ``core_rst_n`` falls through the second edge after it rises
     - Ports accept nothing while the core is in reset
   * - The first LLR beat after a core reset is taken by the fourth edge
       after release
     - An LLR beat in the first cycle after reset is taken normally
   * - ``ahb_hreadyout`` is high and ``ahb_hresp`` low at every
       ``fabric_clk`` edge
     - No wait states, OKAY response
   * - No control output is unknown after reset
     - Four-state view of the outputs
   * - A watchdog on simulated time
     - Every run ends

The fourth-edge bound allows one cycle for ``llr_ready`` to leave its
register after the synchronized reset ends. An AHB transfer has no such
handshake, so the transfer whose address phase is sampled at the third
``fabric_clk`` edge after release must take effect.

Counters are read back at quiet points, 120 fabric cycles after the last
output, so that the status copies have caught up. ``CW_COUNT``,
``FAIL_COUNT``, ``LAST_UNSAT`` and ``FRAME_ERRORS`` must equal the bench's
own counts since the last core reset, and ``HAZARDS`` must be 0.

Runs
----

Each run is one entry of plusargs. ``+test=NAME`` selects the run and
``+seed=N`` seeds ``$urandom``. The sign-off command appends
``+period_ns=0.95``, which sets the ``core_clk`` period. ``fabric_clk``
runs at 2.5 ns with a phase drawn from the seed, and both resets are active
low. ``+cases=DIR`` replaces ``tests/cases``. A missing or short data file
fails the run.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Run
     - Checks
     - Covers
   * - ``test=workload``
     - Codewords 0 to 11 back to back at the default five rotations,
       with the source always valid and ``dout_ready`` high. Prints
       ``FIGURE interval_cycles`` (the mean spacing of the ``dout_last``
       handshakes from the fifth codeword to the eleventh),
       ``FIGURE processors 2`` and the ``FREEZE_CYCLES``, ``BUBBLE_STEPS``
       and ``HAZARDS`` readings. Fails above 1,900 cycles, on a hazard, on
       fewer than 30 freeze cycles per codeword, or when the cycles since
       reset differ from the freeze cycles plus 30 per real or bubble step
       by more than a few steps.
     - Throughput rule, review 1, counters
   * - ``test=rotations``
     - 3, 4 and 6 rotations written over AHB with idle gaps, three codewords
       each. Two writes in a row. A write while the next codeword waits in
       the ring behind a six-rotation codeword, which must take the new
       value at its step 0. A write of 3 while codeword 8 is stopped before
       its last rotation and codeword 9 waits complete in the ring. Codeword
       8 must keep 5 and codeword 9 must take 3.
     - ``CTRL``, snapshot rule, two writes in a row, review 11
   * - ``test=sparse,seed=3``
     - One codeword then idle, which must come out on its own. Gaps between
       and within codewords with random ``dout_ready``. Five codewords at
       line rate with a backlog below one codeword.
     - Review 2, line rate
   * - ``test=backpressure,seed=5``
     - ``dout_ready`` low for 3,000 cycles before the first beat, for 5,000
       in mid-codeword and for 4,000 on a last beat, random otherwise.
       ``llr_ready`` must fall while the output waits. Then one ready cycle
       in eight across the point where a codeword stops before its last
       rotation, which must fall inside the paced interval.
     - Hold rule, ordering table, reviews 3 and 9
   * - ``test=framing,seed=2``
     - A beat without start, an early start after 500 beats, three beats
       without start, a repeated start and a start on beat 959. Seven
       framing errors, and every good codeword exact.
     - Framing table
   * - ``test=core_reset,seed=4``
     - A core reset of 8 cycles while a codeword is sent, after one and
       after two ``CTRL`` writes. The first beat and a ``CTRL`` read in the
       first cycle after. Later codewords at the written rotation count,
       ``status_seq`` from 0. Then, at three rotations, twelve core resets
       in the last rotation of a codeword decoded alone, where the
       hard-decision words are part written: one at a random cycle of each
       30-cycle step of the 360 cycles that end 360 cycles before its first
       output beat, timed from a codeword decoded without a reset. The
       codeword sent after each reset must come out exact.
     - Core reset row, review 4, hard-decision staging
   * - ``test=fabric_reset,seed=6``
     - A fabric reset of 8 cycles while a three-rotation codeword decodes.
       That codeword keeps 3 and the next takes 5. A ``CTRL`` write inside
       the reset is ignored. A read, and then a write, in the first cycle
       after. The same reset while codeword 9 at three rotations is stopped
       before its last rotation and codeword 8 waits complete, after which 9
       keeps 3 and 8 takes 5. A core reset while ``fabric_rst_n`` is held
       after a write of 3, after which codeword 9 must take 5.
     - Fabric reset row, review 10
   * - ``test=both_resets,seed=7``
     - Five rounds of random traffic and AHB accesses. Both resets are
       asserted together at an instant off both clock edges (at random, in
       an AHB transfer, with a beat waiting on ``dout_ready`` or on
       ``llr_ready``, after a ``CTRL`` write, or on a dout handshake) and
       released at their minimum lengths. Then normal traffic at five
       rotations.
     - Both resets row, random start state
   * - ``test=undecodable``
     - Codewords 10, 11 and 12 with ``status_pass`` low. ``FAIL_COUNT`` and
       ``LAST_UNSAT`` after each codeword, at 5 and at 3 rotations. The noise
       codeword 12 leaves 726 checks unsatisfied, which sets bit 9 of the
       count.
     - Status and failure counters
   * - ``test=registers,seed=8``
     - ID and reset values, ``CTRL`` readback on the next transfer, ignored
       values 0, 1, 2 and 7, byte and halfword writes of valid values, idle
       and unselected transfers, a write held by another slave's wait state,
       a two-beat burst read, read-only and unmapped addresses, one bubble
       step per 30 idle cycles, and a codeword at the written value.
     - Register table
   * - ``test=reset_sweep,seed=9``
     - A ``CTRL`` write followed by a fabric reset 0 to 11 fabric cycles
       later, or by a core reset 0 to 35 core cycles later. Each is followed
       by codeword 9, which differs at every rotation count, at the default
       or the written value.
     - Crossing resets at every cycle of a transfer, reviews 4 and 10
   * - ``test=random,seed=10``
     - Fourteen random codewords with early starts, beats without start,
       idle gaps, random and long ``dout_ready`` lows, and ``CTRL`` writes
       of valid, ignored and non-word values at random times. Rotation
       counts are taken from the write history.
     - Snapshot and two-write rules under load, framing, counters
   * - ``test=stale_status,seed=11``
     - One codeword, then four fabric resets of 1,150 to 1,450 fabric
       cycles, each with a codeword that completes under it. From the
       fourth fabric edge after each release, ``CW_COUNT`` is read in
       single transfers on 48 fabric edges in a row. Any value other than
       0 or the current count, a 0 after the current count, or no read of
       the current count fails the run.
     - Fabric reset row, status copies after the reset

The interval leaves out the last codeword of the workload. That codeword is
sent while the decoder idles and the packer has every bank, so it arrives
sooner than in steady state.

``make test`` builds the bench with Verilator (``--binary --timing``) and
runs every entry from the project root with ``+period_ns=0.95``. Sign-off's
bench check runs the twelve entries that ``design.json`` lists, its limit;
``stale_status`` runs in ``make test`` only. A run
passes when its last line is ``BENCH PASS`` and no line says ``BENCH FAIL``.
Logs are written to ``build/tb/logs/``.

Stopped codewords
-----------------

Three runs stop a codeword before its last rotation on purpose. With
``dout_ready`` low the output holds the hard-decision area of codeword n,
and codeword n + 1 completes into the other area. Codeword n + 2 then issues
bubble steps before its last rotation until the last beat of n is taken.
Bubble steps for a missing codeword are issued only between codewords, so
every bubble step from the start of n + 2 to its end is a wait for the area.

In ``rotations`` and ``fabric_reset`` the change of ``CTRL`` (a write of 3, or
a fabric reset back to 5) comes 200 cycles after the last beat of n + 3 is
taken, so n + 3 waits complete in the ring. The output is then held for
another 120 fabric and 900 core cycles, and ``BUBBLE_STEPS`` must rise by at
least 26 over the 900 cycles to show that n + 2 is still waiting. At the
change n + 2 therefore has more than 1,500 cycles to go (the hold, the 96
beats of n and its own last rotation of 360 cycles), and n + 3 has not
begun. The change must reach n + 3 and not n + 2.

In ``backpressure`` the held codeword n is released with one ready cycle in
eight, from 1,100 cycles after the first beat of n + 3 is taken. That beat is
taken a fixed time after n + 2 starts, and n + 2 reaches its last rotation
about 1,500 cycles after it, so the pacing starts about 400 cycles early and
lasts at least 768 cycles. The packer fetches a beat as soon as the one
before it is taken, so it asks for a bank at least every 24 cycles through
the first bubble step, in which the write-backs of the last real step land
(D = 26). The bubble steps end with the last beat of n, so the count N read
60 cycles after that beat places the first bubble step no earlier than 30 N
cycles before it. The run fails unless this point lies at least two steps
after the pacing starts. A write-back lost to a packer read would leave a
stale posterior for the last rotation of n + 2, whose output is checked as
usual.

Results
-------

The table gives the runs on the current RTL with the SRAM and clock gate
models of ``tb/models``, built by Verilator 5.046 and run at
``+period_ns=0.95``. Times are wall-clock seconds on one thread, and vary
with the load on the machine; the column gives the first of three runs of
``make test``. The twelve runs took between 11.4 and 11.6 s together in
those three runs, against a limit of 40 s.

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 48

   * - Run
     - Result
     - Time (s)
     - Figures
   * - ``test=workload``
     - pass
     - 0.98
     - Interval 1,862 cycles, FREEZE_CYCLES 744 (62 per codeword),
       BUBBLE_STEPS 66, HAZARDS 0
   * - ``test=rotations``
     - pass
     - 1.00
     - BUBBLE_STEPS rose by 30 over the 900-cycle hold
   * - ``test=sparse,seed=3``
     - pass
     - 0.71
     -
   * - ``test=backpressure,seed=5``
     - pass
     - 0.81
     - 14 bubble steps before a last rotation, the first at cycle 29,462 or
       later, beats paced from cycle 29,081 to 29,882, longest gap 16 cycles
   * - ``test=framing,seed=2``
     - pass
     - 0.42
     - FRAME_ERRORS 7
   * - ``test=core_reset,seed=4``
     - pass
     - 2.19
     - First output beat 1,520 cycles after the last LLR beat of the
       codeword decoded without a reset
   * - ``test=fabric_reset,seed=6``
     - pass
     - 0.63
     - BUBBLE_STEPS rose by 30 over the 900-cycle hold
   * - ``test=both_resets,seed=7``
     - pass
     - 1.09
     -
   * - ``test=undecodable``
     - pass
     - 0.63
     - LAST_UNSAT 726 after codeword 12
   * - ``test=registers,seed=8``
     - pass
     - 0.22
     -
   * - ``test=reset_sweep,seed=9``
     - pass
     - 2.12
     -
   * - ``test=random,seed=10``
     - pass
     - 0.72
     -
   * - ``test=stale_status,seed=11``
     - pass
     - 0.44
     - CW_COUNT read 0 on fabric edges 4 to 12 after the first release, then 2

Each steady-state codeword takes 60 steps of 30 cycles and 62 freeze
cycles. The last spacing in the workload is 1,393 cycles, for the reason
given above. The randomized runs also pass with seeds 11 to 16, 21 to 25 and
31 to 38.

An earlier version of the RTL failed ``core_reset``, ``both_resets`` and
``reset_sweep``. In it, ``llr_ready`` and ``dout_valid`` were still high at
the third ``core_clk`` edge after ``core_rst_n`` fell. That is one edge later
than the reset table of :doc:`interface` allows. It is what a plain two-flop
synchronizer driving synchronous resets gives. The current RTL meets the
table, and no other check failed on the earlier version.

This testbench does not check the following:

- Unknown values. Verilator simulates two states, so the unknown-value check
  acts only in four-state simulation. The four-state reset run of the
  netlist simulations below covers the outputs after reset.
- Scan shift and the shift mode, which the netlist simulations below cover.
- Saturation of the 16-bit counters. The runs are too short to reach it.
- ``CTRL`` bits 31 to 3 and the bits above each counter.
- The rule that every codeword after one that took a new ``CTRL`` value also
  takes it. Where the rotation count is left open, each codeword is checked
  against its own set of allowed values.
- Processor counts other than the default of 2.
- The rotation count of a codeword whose last beat is taken while
  ``fabric_rst_n`` alone is held or less than 14 fabric cycles after it
  rises. ``reset_timing`` records it but does not check it.

Reset and crossing times
------------------------

The reset table of :doc:`interface` and the crossing paragraph of
:doc:`specification` give times that no output port shows. ``make
reset-timing`` builds the bench with ``tb/ldpc_crossing_probe.sv``, which is
bound into ``ldpc_slice`` and passes each change of the core copy of
``CTRL`` and of the core framing error count to the bench, and runs
``+test=reset_timing +seed=12``. The run sweeps reset lengths and the phase
of each edge against both clocks, fails where a bound below is exceeded,
and prints the range of each time as ``FIGURE`` lines. Built without the
probe, the run measures nothing and fails.

.. list-table::
   :header-rows: 1
   :widths: 44 12 16 28

   * - Time
     - Cases
     - Bound
     - Measured
   * - Core copy of ``CTRL`` at the default after ``fabric_rst_n`` alone
       rises (``CTRL`` = 3, reset of 8 to 28 fabric cycles)
     - 48
     - 14 fabric cycles
     - 11.84 to 13.05 fabric cycles
   * - Last beat of a codeword that took 3 rotations, after ``fabric_rst_n``
       rises; a last beat at 14 fabric cycles or later must give 5
     - 48
     - 14 fabric cycles
     - up to 5.92 fabric cycles
   * - Core copy of ``CTRL`` at the written value after ``core_rst_n`` alone
       rises (write before or during a reset of 8 to 220 core cycles)
     - 40
     - 11 fabric cycles
     - 7.73 to 9.49 fabric cycles
   * - Last read of a count from before ``core_rst_n``, after it rises
     - 32
     - 36 core cycles
     - 24.83 to 27.55 core cycles
   * - First read of the current count after ``fabric_rst_n`` alone rises
       (every earlier read returns 0)
     - 40
     - none
     - 11.25 to 12.76 fabric cycles
   * - ``CTRL`` write, from its data phase to the core copy
     - 400
     - 8 fabric cycles
     - 1.81 to 7.81 fabric cycles
   * - Age of the count that a read returns: time since the core passed it
     - 300 changes
     - 24 core cycles
     - up to 23.86 core cycles

The age of a status read is measured on ``FRAME_ERRORS``, which stray beats
step at random core cycles. From a change in the core to the first read
that shows it took up to 26.49 core cycles, one read cycle more, because a
read on the fabric edge that updates the copy still returns the old value.
The clocks keep their nominal periods, whose ratio is 50 to 19, so each
figure is the largest of the phases that the run drew, not a proven bound.

``make reset-timing-test`` builds the same bench with a configuration
sender that settles for 12 fabric cycles in place of 8 and expects the run
to fail at the 14-cycle bound. ``make stale-status-test`` builds the bench
with a status receiver that captures a request already up when it leaves
reset (``capture = req_synced & ~ack``) and expects ``stale_status`` to
fail. It read ``0 0 1 1 1 1 1 1 1 2`` from the fourth edge after the first
release, where the RTL reads nine 0s and then 2.

``make hd-count-reset-test`` builds the bench with a hard-decision stage
whose word count has no reset (``count_q <= '0`` taken out of
``ldpc_xbar_hd_stage``) and expects ``core_reset`` to fail on an output
beat. The count is back at 0 at the end of every codeword, so in the
bench, whose registers start at 0, the stage differs only after a core
reset in a last rotation, and every run of ``make test`` passed on it
before those resets were added to ``core_reset``. With seed 4 the
codewords after resets 3 to 11 of the twelve fail, from their first beat.
A probe bound into the stage for one run, which is not part of the
repository, found the count away from 0 at the assertion of 8 of the 12
resets.

Register copies
---------------

The RTL holds copies of ``advance``, ``copy_4``, ``start_6`` and the Q buffer read pointer
(see the microarchitecture's register copies). Assertions in the scheduler, the processor and
the Q buffer check in every cycle out of reset that each copy equals its original, so every
bench run also checks the copies. ``make copies-assert-test`` builds the bench with one lane
group's copy of ``advance`` held at 1 and expects the workload run to stop at the scheduler's
assertion.

Mutants
-------

``signoff run signoff/ldpc_slice.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic. Seven of them survived the bench
before the noise codeword, the stopped codewords and the core reset under a
held fabric reset were added. Two are caught now, which gives 28 of 30 and
17 of 20. The other five change no output in any state that the ports can
reach, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Result
   * - 3
     - ``u_packer.unsat_q[9]`` stuck at 0
     - Caught by ``undecodable``, in which codeword 12 leaves 726 checks
       unsatisfied.
   * - 91
     - ``capture`` of ``u_reg_block.u_config_rx`` stuck at 1, so the core
       copy follows the holding register in every cycle
     - Caught by ``fabric_reset``. After a core reset under a held fabric
       reset the core copy is the stale 3 instead of the default 5.
   * - 96
     - ``~ack`` inverted in ``capture`` of ``u_reg_block.u_config_rx``
     - Not observable. The holding register is stable while the request is
       high, so the capture moves from the first to the second cycle of the
       synchronized request and a new value reaches the core one core cycle
       later. Only a step 0 issued in that cycle sees a difference, and the
       interface leaves the order of a ``CTRL`` write and a step 0 free.
   * - 103
     - ``queue_count_q == 2'd1`` stuck at 1 in the area queue of
       ``u_packer``
     - Not observable. The two branches differ only when a codeword
       completes in the cycle that the last beat of another is taken, with
       two areas queued. Codeword n + 2 writes the area of n, and its last
       rotation does not start until n has left the queue, so at most one
       area is queued when it completes.
   * - 14
     - Write enable of check store 0 stuck at 1
     - Not observable. Every read then also writes the stale contents of the
       write data register into the word that it reads. The macro reads
       before it writes, and every word is written by its own layer update
       before it is read again (after a last rotation, in rotation 1 of the
       next codeword), so the stale data is never read.
   * - 29
     - ``old_magnitude`` in lane 20 of ``u_proc_1`` loads while the pipeline
       is frozen
     - Not observable. Freezes occur only in steps 0 to 8 of rotation 1,
       where every slot is fresh and its old magnitude is 0. The seed reader
       starts 12 slots before step 0 and keeps six slots of seeds, so the
       first freeze comes after slot 6 of step 0 is issued and never meets a
       slot of the codeword before.
   * - 95
     - ``state_word`` in ``u_check_store_ctrl`` loads while the pipeline is
       frozen
     - Not observable. The first layer state of a codeword is read in step
       11, for rotation 2, and freezes end by step 8, so ``state_load`` is
       low in every frozen cycle and the early value is never used.

Netlist simulations
-------------------

Two simulations run on netlists of the flow instead of the RTL, with the
platform's ASAP7 cell models and the SRAM and clock gate models of
``tb/models``. The platform ships models for RVT cells only, so
``tests/cell_models.py`` writes the LVT (``_L``) and SLVT (``_SL``) cells at
run time, renamed from the RVT ones, into ``build/``. Both commands take the
flow variant of the database, as in ``make scan-sim FLOW_VARIANT=rtl``. A
missing database, netlist, model or log line fails the run. ``make signoff``
runs both on the final layout (see Sign-off below).

The functional testbench itself runs on the netlists in sign-off's gatesim
check, on the synthesized and the final netlist. On the netlist of commit
c526011 every run failed, because Yosys had dropped lanes 24 to 27 of the
forward rotator (``runs/09_rotator_synthesis.rst``). The rotator now selects
lane words, and all 24 items of the check pass on the synthesized and the
floorplan netlists of the frozen RTL.

Scan shift
^^^^^^^^^^

``make scan-sim`` writes the netlist of ``3_place.odb`` (or of the database
named by ``SCAN_ODB``) with OpenROAD, without taps, fill and decaps, and
follows each chain from ``scan_in`` to ``scan_out`` through the SI pins and
through the buffers and inverters that repair placed on the chain nets. The
traced lengths must equal the ``FLW-0923`` lines of the stitching log. The
testbench ``tests/scan/scan_shift_tb.sv`` is built by Verilator with random
initial values (``--x-initial unique``, ``+verilator+rand+reset+2``) and
holds the shift mode: ``scan_en`` and ``test_mode`` at 1, both resets high,
and both clocks at 10 ns, ``fabric_clk`` 2.5 ns behind ``core_clk``.

Verilator evaluates the flop UDP of the cell models as logic, so that a chain
of them shifts through every stage on one edge. The copy for Verilator
replaces that UDP by an edge-triggered process with a nonblocking assignment.
The generated C++ is compiled at -O0, because at the default -Os it takes
far longer to compile than the shift takes to run.

Every chain shifts a pseudo-random sequence of its length plus 64 bits,
driven and sampled on the falling edge of its clock. The first 64 bits must
appear at ``scan_out`` exactly one chain length later. Each stage goes from QN
to SI and inverts, so the expected bits are inverted when the path has an odd
number of flops and inverters. A chain that fails is searched for the shift
at which the sequence did come out, which the failure message gives.

=====  ==========  =====  ========  ======
Chain  Clock       Flops  Inverted  Result
=====  ==========  =====  ========  ======
0      core_clk    4,055  yes       pass
1      core_clk    4,055  yes       pass
2      core_clk    4,055  yes       pass
3      core_clk    4,056  no        pass
4      core_clk    4,055  yes       pass
5      core_clk    4,055  yes       pass
6      core_clk    4,056  no        pass
7      fabric_clk  144    no        pass
=====  ==========  =====  ========  ======

``make scan-sim-broken`` ties the SI of the middle flop of chain 3 to 0 in a
copy of the netlist. It passes only when chain 3 fails and the other seven
pass. The flop is ``u_ring_writer/asm_q[15]_reg``, flop 2,029 of 4,056.

Four-state reset
^^^^^^^^^^^^^^^^

``make xcheck`` runs ``tests/xcheck/xcheck_tb.sv`` in Icarus Verilog 13 on
``1_2_yosys.v``, the synthesized netlist before scan replacement. Icarus
cannot read the array parameters of ``ldpc_tables_pkg``, so the RTL is not
used. Icarus skips the ``ifnone`` edge paths of the asynchronous set and
reset flops with a warning, and the run-time copy of the models leaves them
out. Those cells are not in the netlist. A warning from Icarus fails the run.
``XCHECK_NETLIST`` names another netlist. The final netlist ``6_final.v``
also contains scan flops (``SDFH``, with ``scan_en`` low), the clock tree and
hold buffers, and no physical-only cells, and the same models and testbench
serve it.

Every flop, latch and SRAM word starts unknown. Both resets are low from time
zero, and each is released on a falling edge after 8 rising edges of its own
clock (0.95 ns and 2.5 ns). The inputs are idle: no LLR beat, ``dout_ready``
high, no AHB transfer, and ``scan_en`` and ``test_mode`` low. At every
falling edge from the eighth edge of reset to 200 cycles after release, the
outputs below must be 0 or 1.

============  ==================================================  =====
Clock         Outputs                                             Bits
============  ==================================================  =====
core_clk      llr_ready, dout_valid, dout_last, status_pass,      31
              status_unsat, status_seq
fabric_clk    ahb_hreadyout, ahb_hresp                            2
============  ==================================================  =====

``make xcheck-broken`` gives ``u_packer/dout_valid_reg`` its own QN as D in
a copy of the netlist, so that the flop never sees the reset. It passes only
when the run fails with ``dout_valid`` unknown.

Results
^^^^^^^

Times are wall-clock seconds on a machine shared with flow runs. Builds use
at most four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - Command
     - Result
     - Build (s)
     - Run (s)
     - Figures
   * - ``scan-sim``
     - pass
     - 1,023
     - 1
     - 8 of 8 chains, 64 of 64 bits at ``scan_out`` after exactly the
       traced length
   * - ``scan-sim-broken``
     - fails as expected
     - 1,012
     - 1
     - Chain 3 has 39 of 64 bits wrong and the sequence does not appear
       at any shift, the other seven pass
   * - ``xcheck``
     - pass
     - 22
     - 55
     - Core outputs known from the third edge of reset, fabric outputs
       from the first, in 201 of 201 cycles
   * - ``xcheck-broken``
     - fails as expected
     - 23
     - 56
     - ``dout_valid`` unknown from core edge 10 (the second edge after
       release), 199 of 201 cycles

The scan build includes writing the netlist (about 10 s) and about a minute
of C++ compile. The rest is Verilator itself on the flat netlist, which puts
each scan target at about 17 minutes. The xcheck targets take under
1.5 minutes each.

``ahb_hreadyout`` and ``ahb_hresp`` are driven by tie cells in the
netlist, so their check cannot fail. ``dout_data`` stays unknown in all 64
bits, because the packer's data register is not reset and is not loaded
without a codeword, which the specification allows.

The netlist simulations do not check the following:

- Timing. The cell models have zero delay and no SDF is annotated.
- Capture, the switch of ``scan_en`` and the shift of the functional
  values, and whether the SRAM enables stay off in shift mode.
- Unknown values after a codeword has passed.

Sign-off
--------

``make signoff`` rebuilds the flow to the final layout (``make final``),
writes the hand-off views (``make views``) and then runs
``make signoff-checks`` on that flow variant, whose steps are listed below. Every step runs even
when an earlier one failed, and the target fails at the end when any step
failed. A failed rebuild stops the target before the steps, because they would
judge an older layout. ``make signoff-checks`` alone runs the steps on the
files of a finished flow.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Step
     - Command
     - Passes when
   * - ``signoff-run``
     - ``signoff run signoff/ldpc_slice.toml --record -j 8``, which also
       writes ``runs/signoff.csv``
     - the verdict is SIGNOFF PASS or SIGNOFF OPEN
   * - ``final-scan-sim``
     - ``make scan-sim`` on ``6_final.odb``
     - every chain shifts
   * - ``final-xcheck``
     - ``make xcheck`` on ``6_final.v``
     - no control output is unknown after reset
   * - ``slvt-share``
     - ``flow/scripts/slvt_share.tcl`` on ``6_final.odb``
     - SLVT cells are at most 35% of the placed standard cells
   * - ``final-two-min``
     - ``flow/scripts/two_min_report.tcl`` on ``6_final.odb`` with
       ``6_final.spef``
     - every two-minimum loop endpoint has positive setup slack at SS, and
       no path exception covers one
   * - ``final-check-floorplan``
     - ``flow/scripts/check_floorplan.py`` on ``6_final.odb``
     - the floorplan and scan targets hold
   * - ``views-check``
     - ``flow/scripts/views_lef_check.py`` and ``views_lib_check.py`` on the
       views that ``make views`` wrote, against ``6_final.odb`` and the
       block's own timing at SS, TT and FF
     - the LEF matches the database and every port arc of each Liberty view
       lies within its bound (see :doc:`integration`, Views)

``FINAL_ODB``, ``FINAL_NETLIST`` and ``FINAL_SPEF`` name the database, the
netlist and the SPEF, and default to the ``6_final`` files of the flow
variant. The SPEF is the one that OpenRCX writes in the flow's final report.
The outputs go to ``build/final_checks/`` (``FINAL_WORK``). ``SIGNOFF_STEPS``
narrows the list, as in ``make signoff-checks SIGNOFF_STEPS=slvt-share``. The
scan step takes about 17 minutes, most of it in Verilator.
``make final-xcheck-broken`` runs ``xcheck-broken`` on the final netlist.

Hand-off views
^^^^^^^^^^^^^^

``flow/scripts/views_figures.tcl`` reads the final database, the SPEF and
the SDC of the views at one corner, with derates taken out as
``write_timing_model`` takes them out. It writes OpenSTA's JSON report of
the worst path from each input to each of its endpoints and of the worst path
to each output, with the clock arrival at every register. ``views_lib_check.py`` forms each arc as the
model forms it (data delay less the capture clock's latency plus the
register's setup or hold time, and the output's arrival from the clock edge)
and compares it with the view at the SDC's load plus the pin's own
capacitance, which a timer adds to the arc's load. A port with an arc on one
side only, a falling-edge path, an unread Liberty line or a missing clock path
fails the check. ``views_lef_check.py`` parses the LEF and fails on any
statement that it does not read.

``make views-check-test`` writes a slow view from the SDC with the func
SDC's driving cell added and a fast view with the slow corner loaded as well,
and moves ``llr_valid`` by 1 um in a copy of the LEF. It passes only when the
check rejects all three with the expected message.

Rail check
^^^^^^^^^^

``make rail-check`` reads the floorplan database and fails where a row's
supply rail has no M2 to M3 via over more than 6 um (``RAIL_MAX_GAP``; the M5
strap pitch is 5.4 um), from a row end or between vias. Parts of rows under a
hard placement blockage are left out. It runs in CI after the flow step.
``make rail-check-test`` takes the vias of one rail off over 20 um in a copy
of the floorplan and passes only when the check then fails on that rail.

Shift-mode SDC check
^^^^^^^^^^^^^^^^^^^^

``make shift-sdc-check`` reads the placed database (``SHIFT_ODB``) with the
shift SDC and placement parasitics and fails where an input of a scan flop is
an unconstrained endpoint in OpenSTA's ``check_setup``. A held test enable on
an ICG stops the clock edge there, so this is where registers behind a clock
gate would drop out of shift timing. ``make shift-sdc-check-test`` adds
``set_case_analysis 1`` on ``test_mode`` to a copy of the SDC and passes only
when the check then fails. Both run in CI on the global placement.
``make shift-timing`` reports shift-mode setup and hold at SS and FF on the
global route database. It judges nothing, and sign-off's slack check times
the shift mode on the final layout.

Flow tools
^^^^^^^^^^

``make flow-tools-test`` (in CI) runs ``tests/flow_tools_test.py`` on two
small SPEF files in ``tests/cases/spef``. ``spef_merge.py`` must keep the
extracted section of the unchanged net, ground its coupling to the changed
net, take the changed and the new net from the estimate in the extracted
file's units (femtofarads and kilohms to picofarads and ohms), and reject an
extracted file cut off inside a net. ``source_times.py`` must give a file of
unchanged content its recorded time back and leave a file of new content at
its own time. Taking out the unit scaling or the restored time makes the
test fail (run once by hand).

SLVT share
^^^^^^^^^^

``slvt_share.tcl`` counts the placed standard cells by the suffix of their
master (``_L``, ``_SL`` or ``_R``). Cells of LEF class CORE SPACER, CORE
WELLTAP, antenna or endcap and cells without a signal pin (taps, fill and
decaps) are left out, and so are the macros. A master of no known threshold
and a standard cell that is not placed fail the check.

``make slvt-share-test`` swaps every other LVT cell of the database to its
SLVT master in a copy and passes only when the check then fails with
``FAIL: SLVT share ... exceeds 35%``.

Two-minimum loop report
^^^^^^^^^^^^^^^^^^^^^^^

The report covers the D pins of ``loop_state[7:0]`` and ``index[3:0]`` in
every lane of both processors, 768 endpoints. On the final layout it reads
the extracted SPEF before the SDC, with propagated clocks, so that the port
budgets follow the built tree. A missing SPEF fails the run, and so does a
SPEF that leaves more than 5% of the nets' drivers without parasitics, as one
of another database would. About 1% are unloaded nets (dummy clock loads,
unused SRAM pins), which never carry parasitics. Placement estimates are used
only by ``make two-min-report`` on ``3_place.odb``.

OpenSTA gives a path end no property that names the exceptions on its path,
so the script finds them from the paths. The four exception commands
(``set_false_path``, ``set_multicycle_path``, ``set_max_delay``,
``set_min_delay``) are recorded while the SDC is read and are not applied at
first. For each exception, ``find_timing_paths -unconstrained`` with the
exception's own ``-from``, ``-through`` and ``-to`` lists gives the endpoints
that it would cover, and a loop endpoint among them fails. Rise and fall
qualifiers are ignored, which can only widen the search. The endpoints are
then timed at SS without the exceptions, the exceptions are applied, and the
endpoints are timed again. Each slack must be the same within 0.01 ps, and no
endpoint may be timed by a path delay. The slacks go to
``two_min_slack.txt``.

``make two-min-exception-test`` reads ``tests/cases/two_min_exceptions.sdc``,
which adds a multicycle path onto ``index[2]`` of lane 7 of processor 1 and
a false path from ``m[2]_reg`` of lane 3 of processor 0, a source of that
lane's loop. It passes only when both exceptions are reported and the slack
of the first endpoint is reported as changed. Two more runs must fail, one
with a missing SPEF and one with a copy of the SPEF cut off after its first
net.

Clock tree report
^^^^^^^^^^^^^^^^^

``make tree-report STAGE=cts`` reports the register clock tree of
``4_cts.odb`` with placement parasitics. ``STAGE=grt`` reads ``5_1_grt.odb``
with global route parasitics, and ``STAGE=final`` reads ``6_final.odb`` with
its ``6_final.spef``. Each corner runs in an OpenROAD session of its own,
because the latencies of several loaded corners mix. The corners are WC (SS)
and BC (FF), and TC (TT) as well on the final layout (``TREE_CORNERS``). The
session sources ``flow/ldpc_slice.sdc`` with ``::clock_tree_built`` set, so
that clocks are propagated and the port budgets follow the tree. Each run
writes ``tree/STAGE_CORNER.txt`` among the flow variant's reports and prints
one line for each part of it, with its wall time. ``TREE_RESULTS`` may name
the results folder of another build, which is only read. The report judges
nothing.

An arrival is the midpoint of the early and late arrival of the rising edge
at a clock pin, the latency that sign-off averages. The report contains:

* Insertion delay at the register clock pins of each clock, over the die, in
  4 x 4 regions (``TREE_GRID``), and for registers behind a clock gate and
  the rest.
* The port registers, which are reached from a port through combinational
  cells, by interface (llr, dout with status, ahb, scan_in with scan_out, and
  the resets) and clock, with their spread and the largest distance of one of
  them from the mean arrival of every register of its clock.
* Clock slew at the clock pins of registers, clock gates and memories, the
  count over 60 ps (``TREE_SLEW_BAR``) and the ten slowest pins with the
  tree cell that drives them.
* Hold buffers, the cells named ``hold*`` that the flow and the change order
  insert, by what they feed through further buffers. A buffer serves the
  shift chain when it reaches an SI pin or a scan_out port or comes from
  scan_in, a memory input when it reaches a macro pin, and other logic
  otherwise.
* The buffers, clock gates, dummy loads, registers and memories at each depth
  of the tree, and the five longest tree nets against their half perimeter.
  Their length is that of the global or detailed route, and the half
  perimeter on the tree database, which has no route.

The functional rows of the port registers join every port but scan_in and the
resets, the ports that the functional mode times. scan_en and test_mode reach
every scan flop and clock gate and are left out. On ``base_eco`` these rows
hold the same 259 core_clk and 26 fabric_clk registers as sign-off's port
skew item, and the largest distance is sign-off's figure to 0.1 ps. Sign-off
holds it to 5% of the period (47.5 ps for core_clk, 125 ps for fabric_clk)
at every corner, and the register clock pin slew to 60 ps at TT.

A run stops without a report when an input is missing, when a clock port has
no tree buffer below it, when a tree net has a load that is neither a tree
cell nor a clock pin, when a tree net has no parasitics in the SPEF, when the
global route database holds no route, when a clock pin has no arrival, when a
port belongs to no interface or an interface has no register, or when a line
of the wire length report can't be read. ``make tree-report-test`` passes
only when the run stops on a final stage whose SPEF is missing and on a
placed database (``TREE_TEST_ODB``, by default ``3_place.odb``). A run takes
about 2.5 minutes at the tree and global route stages and 4 minutes on the
final layout (runs/23).
