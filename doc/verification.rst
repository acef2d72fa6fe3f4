Verification
============

The top-level testbench ``tb/ldpc_slice_tb.sv`` drives ``ldpc_slice`` only
through its ports and checks every output bit against the reference model's
test codewords in ``tests/cases/``. It is written from :doc:`interface` and
:doc:`specification`. The design is instantiated once as ``dut`` with its
default parameters, and the bench reads no internal signal.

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
only and ``status_seq`` must count the codewords sent since the core reset.

The following checks run in every run:

============================================  ====================================================
Check                                         Rule
============================================  ====================================================
dout beat with an empty scoreboard            codewords leave in arrival order, none invented
``dout_data`` and ``dout_last`` held while    the beat does not change while it waits
``dout_valid`` is high and ``dout_ready`` low
``status_*`` constant from the first to the   status is stable through a codeword
last beat of a codeword, checked every cycle
``status_pass`` equal to (``status_unsat`` =   pass flag
0)
``llr_ready`` and ``dout_valid`` low from     ports accept nothing while the core is in reset
the second ``core_clk`` edge after
``core_rst_n`` falls through the second edge
after it rises
first LLR beat after a core reset taken by    an llr beat in the first cycle after reset is taken
the fourth edge after release                 normally
``ahb_hreadyout`` high and ``ahb_hresp``      no wait states, OKAY response
low on every ``fabric_clk`` edge
no unknown value on a control output after    four-state view of the outputs
reset
watchdog on simulated time                    every run ends
============================================  ====================================================

The fourth-edge bound allows one cycle for ``llr_ready`` to leave its
register after the synchronized reset ends. An AHB transfer has no such
handshake, so the transfer whose address phase is sampled by the third
``fabric_clk`` edge after release must take effect.

Counters are read back at quiet points, 120 fabric cycles after the last
output, so that the status copies have caught up. ``CW_COUNT``,
``FAIL_COUNT``, ``LAST_UNSAT`` and ``FRAME_ERRORS`` must equal the bench's
own counts since the last core reset, and ``HAZARDS`` must be 0.

Runs
----

Each run is one entry of plusargs. ``+test=NAME`` selects the run and
``+seed=N`` seeds ``$urandom``. The sign-off command appends
``+period_ns=0.95``, which sets the ``core_clk`` period; ``fabric_clk``
runs at 2.5 ns with a phase drawn from the seed. ``+cases=DIR`` replaces
``tests/cases``. A missing or short data file fails the run.

=========================  ===============================================================  ==============================================
Run                        Checks                                                           Covers
=========================  ===============================================================  ==============================================
``test=workload``          all twelve codewords back to back at the default five            throughput rule, review 1; counters
                           rotations, source always valid and ``dout_ready`` high; prints
                           ``FIGURE interval_cycles`` (mean spacing of the ``dout_last``
                           handshakes from the fifth codeword on), ``FIGURE processors
                           2`` and the ``FREEZE_CYCLES``, ``BUBBLE_STEPS`` and
                           ``HAZARDS`` readings; fails above 1,900 cycles, on a hazard,
                           on fewer than 30 freeze cycles per codeword, or when the
                           cycles since reset differ from the freeze cycles plus 30
                           per real or bubble step by more than a few steps
``test=rotations``         3, 4 and 6 rotations written over AHB with idle gaps, three      ``CTRL``, snapshot rule, two writes in a row,
                           codewords each; two writes in a row; a write while the next      review 11
                           codeword waits in the ring behind a six-rotation codeword,
                           which must take the new value at its step 0
``test=sparse,seed=3``     one codeword then idle, which must come out alone; gaps          review 2, line rate
                           between and within codewords with random ``dout_ready``;
                           five codewords at line rate with a backlog below one codeword
``test=backpressure,       ``dout_ready`` low for 3,000 cycles before the first beat,       dout hold rule, ordering table, review 3 and 9
seed=5``                   5,000 in mid-codeword and 4,000 on a last beat, random
                           otherwise; ``llr_ready`` must fall while the output waits
``test=framing,seed=2``    a beat without start, an early start after 500 beats, three      framing table
                           beats without start, a repeated start and a start on beat
                           959; seven framing errors and every good codeword exact
``test=core_reset,         core reset of 8 cycles while a codeword is sent, after one       core reset row, review 4
seed=4``                   and after two ``CTRL`` writes; first beat and a ``CTRL``
                           read in the first cycle after; later codewords at the
                           written rotation count, ``status_seq`` from 0
``test=fabric_reset,       fabric reset of 8 cycles while a three-rotation codeword         fabric reset row, review 10
seed=6``                   decodes; that codeword keeps 3, the next takes 5; a ``CTRL``
                           write inside the reset is ignored; a read and then a write
                           in the first cycle after
``test=both_resets,        five rounds of random traffic and AHB accesses, both resets      both resets row, random start state
seed=7``                   asserted together at an instant off both clock edges (at
                           random, in an AHB transfer, with a beat waiting on
                           ``dout_ready`` or on ``llr_ready``, after a ``CTRL`` write, or
                           on a dout handshake) and released at their minimum lengths;
                           then normal traffic at five rotations
``test=undecodable``       codewords 10 and 11 with ``status_pass`` low, ``FAIL_COUNT``     status and failure counters
                           and ``LAST_UNSAT`` after each codeword, at 5 and 3 rotations
``test=registers,seed=8``  ID and reset values, ``CTRL`` readback on the next transfer,     register table
                           ignored values 0, 1, 2 and 7, byte and halfword writes, idle
                           and unselected transfers, a write held by another slave's
                           wait state, a two-beat burst read, read-only and unmapped
                           addresses, one bubble step per 30 idle cycles, and a codeword
                           at the written value
``test=reset_sweep,        a ``CTRL`` write followed by a fabric reset 0 to 11 fabric       crossing resets at every cycle of a transfer,
seed=9``                   cycles later, or a core reset 0 to 35 core cycles later;        review 4 and 10
                           each followed by codeword 9, which differs at every rotation
                           count, at the default or the written value
=========================  ===============================================================  ==============================================

``make test`` builds the bench with Verilator (``--binary --timing``) and
runs every entry from the project root with ``+period_ns=0.95``. A run
passes when its last line is ``BENCH PASS`` and no line says ``BENCH FAIL``.
Logs are written to ``build/tb/logs/``.

Results
-------
