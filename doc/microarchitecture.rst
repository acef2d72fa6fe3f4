Microarchitecture
=================

This chapter gives the unit boundaries of ``ldpc_slice`` and the cycle on
which each signal is valid. All units except the register block run on
``core_clk`` and take the synchronized core reset ``rst_n`` (active low,
synchronous). Buses of per-processor signals are indexed by processor i = 0,
1 and packed as ``[1:0][W-1:0]``.

Global enable
-------------

The scheduler drives two registered enables. ``advance`` is high in every
cycle in which the decoding pipeline moves. ``advance_ahead`` carries the
value that ``advance`` will have in the next cycle. Every register of the
processors, of the crossbar's decoder path and of the check store timetable is
enabled by ``advance``, and every decoder access of a posterior bank or check
store has its chip enable ANDed with ``advance`` at the pins. SRAM read data
holds while the chip enable is low, so a frozen SRAM behaves as a register
with an enable. The seed reader, the ring writer, the packer and the register
block do not stop.

Cycle c below is the cycle in which the scheduler's registered slot outputs
are valid, and cycle c + n is the n-th following cycle with ``advance`` high.

Register copies
---------------

A few control registers drive clock gate enables or read selects across a
whole processor or the whole slice. Each of them is built as a set of equal
registers, one for each unit or lane group that it serves, so that the
fanout of every copy stays within that unit or group. Lane group g of a
processor holds lanes 8g to 8g + 7 (g = 0 to 3). The copies of one register
have the reset and next state that the single register had, and must hold
the same value in every cycle. Synthesis keeps every register bit, so equal
copies are not merged.

==================================  ======  ===================================================
Register                            Bits    Serves
==================================  ======  ===================================================
``u_scheduler.advance``             1       the scheduler, its seed reader and check store
                                            timetable
``u_scheduler.xbar_advance``        1       the crossbar (``advance`` of ``ldpc_bank_xbar``)
``u_scheduler.processor_advance``   2       bit i: slot control, shifters, next-state buffer,
                                            write-back register and closed layer strobe of
                                            processor i
``u_scheduler.lane_advance``        2 x 4   bit [i][g]: the lanes of group g of processor i,
                                            their Q buffer entries, pointer copy and Q read
                                            register, and their part of the current state and
                                            closed layer
``u_proc_i.copy_4``                 4       bit g: current state load of lane group g
``u_proc_i.start_6``                4       bit g: start of the two-minimum loop in the lanes
                                            of group g and closed layer capture of that group;
                                            bit 0 also drives the closed layer strobe
``u_proc_i.u_q_buffer.pointer``     4 x 16  word g: read selects and entry clock gates of lane
                                            group g
==================================  ======  ===================================================

``advance`` and its copies reset to 1 and load ``advance_ahead``. The Q
buffer keeps the slot's shift and index (9 bits of each entry) once, under
the clock gate of group 0, and each group reads the index with its own
pointer copy.

Slot descriptor (scheduler to processors and crossbar, cycle c)
---------------------------------------------------------------

=====================  =====  ==================================================
Signal                 Width  Meaning
=====================  =====  ==================================================
slot_valid[i]          1      the slot holds an edge (0 in bubble steps)
slot_shift[i]          5      circulant shift of the edge
slot_index[i]          4      column of the edge in its layer, 0 to 14
slot_fresh[i]          1      the layer belongs to rotation 1 (R_old = 0)
acc_seed[i]            1      first touch: the seed replaces the bank read
acc_bank[i]            3      posterior bank of the circulant
acc_word[i]            6      word of the circulant
acc_final[i]           1      final update of the circulant in the last rotation
acc_hd_bank[i]         3      bank that a hard-decision word completed by this
                              slot's write-back goes to
acc_area               1      hard-decision area of the codeword
acc_last               1      last slot of a codeword (slot 29 of its last step)
=====================  =====  ==================================================

A valid slot without ``acc_seed`` reads its bank. Every valid slot writes back
to the same bank and word at c + 27.

Seed queue (scheduler to crossbar)
----------------------------------

``seed_data[i]`` (160 bits, lane z in bits 5z + 4 to 5z) is the head of
processor i's seed queue. The crossbar pulses ``seed_pop[i]`` in the cycle in
which its R register takes the head, which is cycle c + 2 of a slot with
``acc_seed``. The scheduler freezes the pipeline so that the head is valid
whenever such a slot reaches the R stage.

Processor (``ldpc_processor``)
------------------------------

=====================  =====  ====  ==============================================
Signal                 Width  Dir   Timing and meaning
=====================  =====  ====  ==============================================
advance                1      in    ``processor_advance[i]``
lane_advance           4      in    ``lane_advance[i]``, bit g for lane group g
slot_*                        in    cycle c, as above
post_in                224    in    cycle c + 3, posterior in VN lane order, lane z
                                    in bits 7z + 6 to 7z
state_load             1      in    loads word ``state_word`` of the next layer
                                    state with ``state_data``
state_word             3      in    0 to 6
state_data             128    in
closed_state           864    out   state of the last closed layer
closed_strobe          1      out   high in the first cycle that
                                    ``closed_state`` holds a new layer
wb_valid               1      out   cycle c + 26, write-back of the slot
wb_post                224    out   cycle c + 26, new posterior in VN lane order
=====================  =====  ====  ==============================================

The forward shifter gives check lane z the VN lane (z + shift) mod 32, and the
reverse shifter returns it. The layer state of check lane z lies in bits
27z + 26 to 27z of the 864-bit vector: min1 in bits 3 to 0, min2 in 7 to 4,
index in 11 to 8 and the sign of column k in bit 12 + k. Word w of a state is
bits 128w + 127 to 128w, zero-extended.

For the layer issued in cycles c0 to c0 + 14:

- the words of the layer's old state may be loaded into the next-state
  buffer after the end of cycle c0 - 11 and must all be loaded by the end of
  cycle c0 + 3, because the buffer is copied into the current state at the
  end of cycle c0 + 4 for the Q stage in cycles c0 + 5 to c0 + 19 (a fresh
  layer needs no load);
- the M registers hold the closed layer at the end of cycle c0 + 21, and
  ``closed_state`` holds it in cycles c0 + 22 to c0 + 36, with
  ``closed_strobe`` in cycle c0 + 22 when the layer was valid (the strobe is
  a register enabled by ``advance``, so its user qualifies it with
  ``advance``);
- W1 of column k runs in cycle c0 + 22 + k with the Q that the Q stage
  computed in cycle c0 + 5 + k. The Q buffer is a circular buffer of 16
  entries of 233 bits with one clock gate per entry and lane group,
  followed by a read register.

Layer boundaries come from ``slot_index`` alone, so the scheduler counts it
0 to 14 in bubble steps too. The old and new messages are rebuilt one cycle
ahead of the Q and W1 stages from the value the state register will hold, and
registered, to keep each stage to one add and saturate. A ``state_load`` in a
frozen cycle is ignored.

Crossbar and arbiter (``ldpc_bank_xbar``)
-----------------------------------------

The crossbar drives the six posterior banks from one pin register each
(``ram_ce``, ``ram_we``, ``ram_addr``, ``ram_wd``). It loads the read of a slot
at the end of cycle c and the write-back at the end of cycle c + 26, from a
delay line of the slot's access fields that also serves as the list of
pending write-backs. Posterior words carry the 224 bits in bits 223 to 0 and
zero above. The R register of processor i takes bank data or the sign-extended
seed at the end of cycle c + 2 and drives ``post_in``.

Hard decisions are staged here. The 32 sign bits of ``wb_post`` (bit 7z + 6 of
lane z) of a slot with ``acc_final`` are appended to processor i's staging
register (vector j in bits 32j + 31 to 32j). When the eighth vector arrives,
the word is written with that slot's write-back into bank ``acc_hd_bank`` at
word 40 + 12 ``acc_area`` + n, where n counts the words written to that bank
since the codeword's first hard-decision word. ``cw_done`` pulses with
``cw_done_area`` one cycle after the write-back of the slot with ``acc_last``.

Every read is compared with the pending write-backs of both processors. A
match increments ``hazard_count`` (16 bits, saturating). The schedule makes a
match impossible, so the compare does not stall the pipeline. A freeze cannot
resolve a hazard, because it stops the write-back too.

Packer port: the packer presents ``pk_req``, ``pk_bank`` and ``pk_word`` from
registers. ``pk_gnt`` is high in the same cycle when the bank has no decoder
access at the pins in the next cycle and both ``advance`` and
``advance_ahead`` are high. The bank then reads in the next cycle and
``pk_data`` (256 bits) is valid with ``pk_data_valid`` two cycles after the
grant. The packer never gets a bank while the pipeline is frozen, because a
frozen bank still holds decoder read data waiting to be captured.

Scheduler (``ldpc_scheduler``)
------------------------------

The scheduler keeps the step number g, the slot number, the codeword's
rotation count R and area, and issues the descriptors above. Per slot and
processor it computes the position (check position minus the slot's offset),
bank, word, shift, first touch (rotation 1) and final touch (last rotation)
from ``ldpc_tables_pkg``. ``acc_hd_bank`` is bank (idle residue) + 3h, where
the idle residue is the residue used by neither this slot's write-back nor the
read of the slot issued 26 slots later (computed from the slot pattern even
when that slot is a bubble), and h = (i + R - 1) mod 2.

Codeword sequencing: at each step boundary the next step is issued when it is
a step of the current codeword other than the first of the last rotation; the
first step of the last rotation when ``area_busy`` of the codeword's area is
low; step 0 of a new codeword when ``cw_ready`` is high (the scheduler then
pulses ``cw_take``, samples ``cfg_rotations`` and toggles the area). Otherwise
it issues a bubble step.

Seed reader: it walks the seeds of the codeword in need order (step 0 to 11,
slot 0 to 29, processor 0 then 1, first touches only), at most one ring read
per cycle (``ring_rd_en``, ``ring_rd_addr`` = 10p + v, registered), at most six
slots ahead of the issue point and into queues of eight entries. Ring data
(``ring_rd_data``, 160 bits) is valid two cycles after the request.
``seed_active`` is high from ``cw_take`` until the 240th seed read has been
requested and ``seed_count`` counts the requests (0 to 240). ``advance`` is
lowered while the slot about to be issued needs a seed that has not been
requested in time to reach the queue head by its R stage.

Check store timetable: every layer uses the store of its check position's
half. For the layer issued in cycles c0 to c0 + 14, word j (0 to 6) is read at
the pins in cycle c0 - 11 + 2j and loaded into the processor with
``state_load`` in the next cycle, and the closed word j is written at the pins
in cycle c0 + 24, 26, 28, 30, 32, 33 or 35 (j = 0 to 6). The read cycles fall
on phases 4, 6, 8, 10, 12, 14 and 1 of the 15-cycle layer window and the
writes on phases 9, 11, 13, 0, 2, 3 and 5, and in each window the two
processors use different stores, so no store sees two accesses in one cycle,
also in the steps that cross a half boundary. Fresh layers are not read and
last-rotation layers are not written. Because the first reads of a step's row
0 layer fall in slot 19 of the step before, the kind of the next step (real,
bubble, first of a codeword) is decided at slot 18.

Counters to the register block: ``freeze_count`` (cycles with ``advance``
low) and ``bubble_count`` (bubble steps), 16 bits, saturating.

LLR ring and writer (``ldpc_ring_writer``)
------------------------------------------

The writer takes LLR beats (see :doc:`interface` for framing), clamps -16 to
-15, collects four beats into a 160-bit circulant and writes it to both ring
memories at address 10p + v. It owns the pin registers of both ring memories
and gives the seed reader priority. It may write position p of the codeword
being loaded only when ``seed_active`` is low or ``seed_count`` is greater
than ``LAST_NEED[p]`` of the codeword being seeded. When all 240 circulants
are written it raises ``cw_ready``, and it accepts no beat of the following
codeword until ``cw_take``. It counts framing errors in ``frame_errors``
(16 bits, saturating).

Output packer (``ldpc_packer``)
-------------------------------

On ``cw_done`` the packer marks the area busy (``area_busy[a]``) and queues
it. For each queued area in order it reads the area's words (bank b, n = 0 to
``HD_WORDS[b]`` - 1), rotates each vector by the shifts of its three edges and
XORs it into the 48 row syndromes, then counts the unsatisfied checks. It then
sets the status outputs and sends 96 beats in natural order, looking up each
vector with ``hd_map``. ``area_busy[a]`` falls after the last beat has been
accepted.

Register block (``ldpc_reg_block``)
-----------------------------------

The AHB-Lite slave and the registers run on ``fabric_clk``. ``cfg_rotations``
reaches the core through a level handshake. The status counters of the core
(codewords, failures, last unsatisfied count, freeze cycles, bubble steps,
hazards, framing errors) return in one snapshot through a second handshake.
