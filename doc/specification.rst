LDPC slice specification
========================

The slice is one flat hard macro, ``ldpc_slice``, in ASAP7. It decodes whole
codewords of a tail-biting, spatially coupled LDPC code by layered offset
min-sum on ``core_clk`` at 950 ps (1,052.6 MHz). A codeword enters as 960 beats
of eight channel LLRs, is decoded for a programmable number of rotations (3 to
6, default 5) by two processors that travel the ring, and leaves as 96 beats of
64 data bits with a status word. The register block is an AHB-Lite slave on
``fabric_clk`` (2.5 ns), asynchronous to the core.

The code, its shifts, the slot order and the tables derived from them are in
:doc:`code`. Ports, registers and the outcome of colliding requests are in
:doc:`interface`. The unit boundaries and their cycle timing are in
:doc:`microarchitecture`.

Code
----

The ring has L = 24 positions. Each position holds ten variable-node (VN)
circulants of Z = 32 bits, so a codeword has 240 circulants and 7,680 coded
bits. VN 0 to 7 carry data (6,144 bits) and VN 8 and 9 carry parity. Each
position has two check rows of 32 checks (48 row circulants, 1,536 checks,
rate 4/5).

Each VN circulant has three edges. An edge (d, r) joins VN (p, v) to row r of
check position (p + d) mod 24, so check positions 0 and 1 reach VN positions 22
and 23. An edge with shift s joins check lane z to VN lane (z + s) mod 32.

=====  =====================
VN     Edges (d, r)
=====  =====================
0      (0,0) (1,0) (2,0)
1      (0,0) (2,0) (2,1)
2, 3   (0,0) (0,1) (1,1)
4      (0,0) (1,1) (2,1)
5, 6   (1,0) (2,0) (2,1)
7      (0,1) (1,1) (2,1)
8      (0,0) (1,0) (1,1)
9      (0,0) (1,1) (2,1)
=====  =====================

Both rows have weight 15. A spreading with one edge at each offset is not
used, because 3 divides 24 and the rows would then be dependent. The model
checks rank 1,536, an invertible parity part on VN 8 and 9, girth of at least
6 and a systematic encoder (see :doc:`code` for the figures).

Number formats
--------------

============================  ==================================================
Quantity                      Format
============================  ==================================================
Channel LLR                   5-bit two's complement, -16 taken as -15 on input
Posterior P                   7-bit two's complement, saturated to [-63, 63]
Check message R               sign and 4-bit magnitude, magnitude 0 to 14
Compressed layer state        per check: min1, min2, index (4 bits each), 15 signs
============================  ==================================================

For each edge of a layer, Q = sat(P - R_old) and m = min(abs(Q), 15). The layer
keeps the two smallest m (min1, min2), the column index of min1 and the sign of
every Q (1 when Q is negative). The update starts from min1 = min2 = 15 and
index 0 and uses strict comparisons in column order, so a tie keeps the lowest
column. The new message of column k has magnitude max(min - 1, 0), where min is
min2 for the index column and min1 otherwise, and its sign is the parity of all
15 signs XOR the sign of column k. The posterior becomes P = sat(Q + R_new).
R_old is the message that the same edge produced in the previous rotation, and
zero in the first rotation. The first touch of a VN circulant in a codeword
takes the channel LLR as P. The hard decision of a bit is 1 when its final
posterior is negative. The output is bit-exact with the reference model.

Schedule
--------

Step t of a processor holds two layers of 15 slots: row 0 of check position t
in slots 0 to 14, then row 1 of check position t - 1 in slots 15 to 29. One
edge is processed per slot and processor. Edge (d, r) of a VN at position p is
therefore processed in step p + d + r, in layer 2(d + r) + r counted from the
VN's position, and the three edges of every VN lie at least two layers apart.

Processor i stands at check position t + 12i. A rotation is 12 steps and a
codeword of R rotations takes 12R steps, numbered g = 0 to 12R - 1 with
processor i at check position (g + 12i) mod 24. The next codeword starts again
at g = 0 in the step that follows, without draining the pipeline.

The slot order is the same in every step (see :doc:`code`). A circulant is read
again no sooner than two layers later, and the order places its later slot no
earlier than its first slot minus one, so the distance is at least 29 cycles
against a read-to-write-back distance of D = 26. No read waits for a write.

Waiting
^^^^^^^

Every slot carries a valid bit, and there are two ways to wait.

A freeze stops the slot counter and every processor pipeline together for a
cycle, through the global enable ``advance``. It is used only while the LLR
ring reader has not yet fetched the seed of a slot about to be issued. The
seed data is already in the ring, so a freeze always ends. Step 0 of every
codeword has 60 first touches in 30 slots and freezes for at least 30 cycles.

A bubble step is a whole step of 30 slots with no valid slot. No reads are
issued, while every stage after the read runs on, so the write-backs and
hard-decision words of the previous step complete. A bubble step is issued
when the next codeword is not yet complete in the LLR ring, and before the
first step of a last rotation while the output packer still holds the
hard-decision area that the rotation would write. With D = 26, one bubble
step drains the pipeline, and because bubbles come in whole steps the bank
residue rule holds across any number of them.

Configuration snapshot
^^^^^^^^^^^^^^^^^^^^^^

The rotation count is sampled from the core copy of the ``CTRL`` register when
the scheduler decides step 0 of a codeword, 12 cycles before it issues it. A
codeword still loading or waiting in the LLR ring at that moment counts as a
later codeword and takes the value present when its own step 0 is decided.

Memories
--------

=================  ================  =====  ====================================================
Memory             Macro             Count  Use
=================  ================  =====  ====================================================
Posterior bank     fakeram7_64x256   6      words 0 to 39: one circulant each (7 x 32 bits in
                                            bits 223 to 0); words 40 to 63: two hard-decision
                                            areas of 12 words
Check store        fakeram_256x128   2      compressed states of the 24 layers of one ring half,
                                            7 words a layer, 168 words
LLR ring           fakeram_256x128   2      memory 0 holds bits 127 to 0 and memory 1 bits 159
                                            to 128 of circulant (p, v) at address 10p + v
=================  ================  =====  ====================================================

Posterior banks
^^^^^^^^^^^^^^^

Position p lives in bank (p mod 3) + 3 floor(p / 12) at word
10 floor((p mod 12) / 3) + v. Banks 0 to 2 hold ring half 0 and banks 3 to 5
ring half 1. In every cycle each processor reads at most one circulant and
writes back one. The slot order gives the read and the write-back of a cycle
different residues mod 3, and positions p and p + 12 always fall in different
halves, so the four accesses of a cycle go to four different banks and both
banks of the third residue are idle. The output packer and the hard-decision
writes use the idle banks.

The bank map for P processors is (p mod B) + B floor(p / S) with B = 6/P and
S = 24/P. The model counts the conflicts of the slot order for P = 1, 2 and 3
(see :doc:`code`).

Check stores
^^^^^^^^^^^^

Check store h holds the layers of check positions 12h to 12h + 11. Layer
(c, r) lies at words 7(2 (c mod 12) + r) to 7(2 (c mod 12) + r) + 6. The 864
bits of a layer state (27 bits for each of 32 checks) fill 7 words of 128 bits
with the last 32 bits zero. Rotation 1 writes states without reading them and
the last rotation reads without writing. In every 15-cycle layer window each
store sees at most 7 reads and 7 writes, also in the step that crosses a half
boundary, where the two processors exchange stores (see
:doc:`microarchitecture` for the timetable).

LLR ring
^^^^^^^^

The ring holds one codeword being seeded and the next one being written. A
circulant of 160 bits is read in one cycle from both memories at one address,
so no funnel shifter is needed. The seed reader runs up to six slots ahead of
the issue point through the first rotation and keeps the seeds in a queue of
eight circulants for each processor. The input ring writer writes position p
of the next codeword only after the seed reader has read every seed of p in
the current codeword (the table ``LAST_NEED`` in :doc:`code`). Seed reads take
priority over writes.

Hard decisions
^^^^^^^^^^^^^^

In the last rotation every write-back that is the final update of a circulant
also passes its 32 sign bits to a staging register of its processor. Every
eight vectors form one 256-bit word, written in the cycle of the write-back
that completes it into the idle bank of that cycle in ring half
(i + R - 1) mod 2. Word addresses are 40 + 12a + n, where a is the area
(codeword number mod 2) and n counts the words already written to that bank in
the codeword. The layout is the same for every R, at most seven words a bank
(see :doc:`code`). The packer reads an area during the next codeword. Its first
pass computes the 1,536 parity checks and the unsatisfied-check count, and its
second pass sends the data bits in natural order.

Memories, the Q buffer and datapath registers are not reset. No word or
datapath register is read in a codeword before it is written. Reset applies
to control state only: valid bits, counters, pointers, state machines and
handshake flip-flops.

Units
-----

==========================  =====================================================================
Unit                        Function
==========================  =====================================================================
Input ring writer           LLR handshake, clamp, framing, packs beats into ring words
Processor (x 2)             32 lanes with the two-minimum loop, forward and reverse 224-bit
                            circulant shifters, Q buffer with a clock gate per entry and lane
                            group, layer state
Bank crossbar and arbiter   reads, write-backs, hard-decision staging and writes, packer grants,
                            seed insertion, hazard compare, write registers of the six banks
Ring scheduler              step, slot and codeword sequencing, freeze and bubbles, edge tables,
                            seed reader, check store timetable
Output packer               syndrome and unsatisfied-check count, data beats, status
Register block              AHB-Lite slave, configuration and status, crossings to core_clk
==========================  =====================================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``ldpc_post_ram``,
``ldpc_store_ram``, ``ldpc_clock_gate``, ``ldpc_sync``, ``ldpc_reset_sync``).

Planned size
------------

The planned size is about 125,000 synthesized cells at P = 2, with the ten SRAMs. The estimate
of 50,000 placed cells came before the RTL, and every unit came out above it. The frozen RTL
synthesized to 124,053 cells (32,296.8 um2), and the register copies of the enables and the Q
buffer pointer bring it to 125,643 (runs/22). Placement, the clock tree and hold repair add to
that count. The units of the synthesis with the copies:

======================  =========  =======  ==========
Unit                    Instances  Cells    Area (um2)
======================  =========  =======  ==========
ldpc_processor          2          72,828   10,866
ldpc_bank_xbar          1          20,803   2,610
ldpc_scheduler          1          14,784   2,026
ldpc_packer             1          14,515   1,992
ldpc_ring_writer        1          1,620    240
ldpc_reg_block          1          1,044    145
ldpc_post_ram           6          18       9,105
ldpc_store_ram          4          12       5,504
ldpc_reset_sync         2          8        1
ldpc_slice (top level)  1          11       1
Total                              125,643  32,491
======================  =========  =======  ==========

The area of the two wrappers is that of their SRAMs.

Pipeline
--------

A slot issued by the scheduler in cycle c moves through the stages below, one
edge per cycle and processor. Cycles count only cycles in which ``advance`` is
high.

=====  =========  ==============================================================
Cycle  Stage      Work
=====  =========  ==============================================================
c      I          slot descriptor registered in the scheduler
c+1    A          bank address and enable at the SRAM pins, read at the edge
c+2    R          SRAM data (or the seed) through the crossbar, registered
c+3    F1         forward shift, first half
c+4    F2         forward shift, second half
c+5    Q          old message rebuilt from the layer state, Q = sat(P - R_old)
c+6    M          two-minimum update, a one-cycle loop per lane
c+22   W1         new message from the closed layer, P = sat(Q + R_new)
c+23   W2         reverse shift, first half
c+24   W3         reverse shift, second half
c+25   W4         output register of the processor
c+26   B          crossbar, bank write register
c+27   (write)    write at the edge ending the cycle
=====  =========  ==============================================================

The layer of slot k (k = 0 to 14) issued in cycles c0 to c0 + 14 closes after
the M stage of its last slot, so every slot waits for W1 until c0 + 22 + k.
The read-to-write-back distance is D = 26 for every slot.

Clocks, resets and modes
------------------------

============  ================  =================  ===============================
Clock         Period (func)     Period (shift)     Domain
============  ================  =================  ===============================
core_clk      0.95 ns           10 ns              datapath, memories, LLR and data
                                                   ports
fabric_clk    2.5 ns            10 ns              register block and the fabric
                                                   side of the crossings
============  ================  =================  ===============================

The clocks are asynchronous. Configuration crosses to the core and status
crosses to the fabric by four-phase level handshakes with two-flop
synchronizers. The data of each crossing comes from a holding register that
has no reset and loads only while both handshake levels are low and the
sender's synchronized acknowledge has stayed low for a settle time (16 core
cycles for status, 8 fabric cycles for configuration). The settle time covers
a far side that is still finishing the previous transfer when the near side
comes out of reset, so a reset of any length on either side never lets the
receiver capture changing bits. Each side repeats its transfer continuously.
A round trip takes at most 9 fabric cycles, so a CTRL write reaches the core
within 8 fabric cycles and a status snapshot is at most 24 core cycles old.

``core_rst_n`` and ``fabric_rst_n`` are asynchronous inputs. Each passes a
two-flop synchronizer in its own domain, and every flip-flop is reset
synchronously from that output.

=============  =======================  ====================================================
Reset          Minimum length           Effect of this reset alone
=============  =======================  ====================================================
core_rst_n     8 core_clk cycles        codewords in flight, the LLR ring contents, the
                                        output and the status counters are dropped; the
                                        register block keeps its contents and the core
                                        takes them again within 11 fabric cycles after
                                        core_rst_n rises
fabric_rst_n   8 fabric_clk cycles      registers return to their defaults; the codeword in
                                        flight finishes with its snapshot; the defaults
                                        reach the core within 14 fabric cycles after
                                        fabric_rst_n rises, so a codeword whose last beat
                                        is taken later takes 5 rotations
=============  =======================  ====================================================

The minimum length covers the synchronizer (two cycles), the synchronous
reset of every flip-flop at the following edge (one cycle) and a margin. While a domain is in reset its
ports accept nothing: ``llr_ready`` and ``dout_valid`` are low, and
``ahb_hreadyout`` is high with no transfer taken.

Modes are func and shift. In shift both clocks run at 10 ns, ``scan_en`` and
``test_mode`` are 1, SRAM enables are held off and every clock gate passes the
clock. There are eight scan chains: chains 0 to 6 on ``core_clk`` and chain 7
on ``fabric_clk``. A chain never ends on a synchronizer's first stage.

Floorplan and clocking
----------------------

The outline is near square, set from the first synthesis at 46% starting
utilization (see :doc:`floorplan` for the derivation and the placement of the
macros). The LLR ring memories sit on the west edge, posterior banks 0 to 2 in
a left column and 3 to 5 in a right column, the check stores on the east edge
above a 20 x 20 um keep-out in the south-east corner, and the processors,
scheduler and crossbar in the centre channel. LLR pins are on the west edge,
data and status on the east, AHB-Lite and the fabric clock and reset on the
south, and core clock, core reset, scan and test mode on the north.

The core_clk tree enters at the north edge and runs down the centre channel.
Each SRAM input needs 50 ps of hold at every corner, so the macro clock pins
are planned to arrive before the registers that launch into them.
