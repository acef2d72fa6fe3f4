Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below was worked as a concrete case. The table gives the fix and the
test or run that covers it. Findings 9 to 11 come from a second reading of the
plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Seeding on demand: a first touch read from the LLR ring costs a cycle,
       120 per processor and codeword, so P = 2, R = 5 takes 1,920 cycles
       against 1,900.
     - serious
     - Seed reader running up to six slots ahead into a queue of eight
       circulants per processor. The LLR ring stores each circulant at one
       address across both memories, so a seed is one read. Only step 0
       must freeze (60 reads in 30 slots).
     - workload run: ``FIGURE interval_cycles`` and ``FREEZE_CYCLES``
   * - 2
     - No drain: one codeword followed by nothing leaves its last
       write-backs and hard-decision words behind a stall, and no data
       leaves.
     - serious
     - Valid bit per slot and whole bubble steps, in which no read is
       issued and later stages run on. A freeze is used only for seed
       data that is already in the ring.
     - sparse input run: one codeword then idle, gaps, line rate
   * - 3
     - Packer starved under backpressure: with dout_ready low for 4,000
       cycles the packer and the decoder wait on each other.
     - serious
     - The packer may read any bank without a decoder access at its pins
       in that cycle, so every bank becomes free during bubble steps and
       idle time.
     - backpressure run with three long dout_ready low intervals
   * - 4
     - Toggle handshakes lose step when one side alone is reset, and the
       core then keeps a stale rotation count.
     - serious
     - Four-phase level handshakes repeated continuously; the core takes a
       snapshot at step 0 of each codeword.
     - core and fabric reset runs after an odd and an even number of CTRL
       writes
   * - 5
     - IR drop with one source point per bump at a 50 um pitch is estimated
       at 2.2 to 2.4% against 2%.
     - serious
     - Bumps modelled as pad footprints with points along the M9 straps,
       M8 and M9 straps over the check store and LLR ring columns, IR
       analysed from the first placement.
     - IR analysis at placement and the sign-off ir check
   * - 6
     - Bank map at P = 3: every read shares a residue with a write, about
       128 of 240 slots stall.
     - serious at P = 3
     - Bank map derived from P; the model counts the conflicts of the slot
       order for P = 1, 2 and 3. P = 2 is built.
     - ``make model`` schedule checks
   * - 7
     - Cell and area estimate low: the crossbar and synchronous resets on
       datapath registers add about 13,000 cells.
     - minor
     - Reset on control state only; the outline is set from the first
       synthesis.
     - first synthesis cell count, outline at RTL freeze
   * - 8
     - Shift paths untimed in the flow, because OpenSTA passes no clock
       through an ASAP7 clock gate whose enable is held at 1.
     - minor
     - The flow's SDC leaves scan_en and test_mode free. The sign-off shift
       mode holds scan_en at 1 and leaves test_mode free as well.
     - early and full sign-off in the shift mode
   * - 9
     - Packer granted a bank in a bubble step while a write-back to that
       bank drains: the single-port bank serves only one, and a lost
       write-back leaves a stale posterior for the last rotation.
     - serious
     - The grant goes only to banks with no decoder access at the pins in
       the next cycle, and never while the pipeline is frozen, because a
       frozen bank still holds read data to be captured.
     - backpressure run (bubble steps before a last rotation with the
       packer reading); crossbar assertion on every grant
   * - 10
     - A fabric reset drops the request level while the core captures the
       configuration, so the core may see a mix of old and default bits.
     - serious
     - Crossing data comes from holding registers without reset that load
       only while both handshake levels are low; defaults travel by a new
       handshake after the reset.
     - fabric reset and both-reset runs at random points of a handshake
   * - 11
     - The configuration snapshot at "codeword start" could mean the
       llr_start beat or step 0 of decoding, and the two give different
       outputs when CTRL changes while a codeword waits in the ring.
     - moderate
     - The snapshot is taken when step 0 is issued; a codeword still
       loading or waiting counts as the next codeword.
     - rotations run with a CTRL write while a codeword waits in the ring
