Interface
=========

The slice has a streaming LLR input and a streaming data output on
``core_clk``, an AHB-Lite register port on ``fabric_clk``, and scan ports.
Every output is driven from a register, and every input is registered before
it is used, except the resets and clocks.

Ports
-----

================  ====  =====  ==========  ===================================================
Port              Dir   Width  Clock       Description
================  ====  =====  ==========  ===================================================
core_clk          in    1                  decoder clock, 950 ps
core_rst_n        in    1                  core reset, asynchronous assertion, active low
fabric_clk        in    1                  register clock, 2.5 ns
fabric_rst_n      in    1                  register reset, asynchronous assertion, active low
llr_valid         in    1      core_clk    beat valid
llr_start         in    1      core_clk    first beat of a codeword
llr_data          in    40     core_clk    eight 5-bit two's complement LLRs
llr_ready         out   1      core_clk    beat accepted when valid and ready are high
dout_valid        out   1      core_clk    data beat valid
dout_last         out   1      core_clk    last beat (beat 95) of a codeword
dout_data         out   64     core_clk    64 data bits
dout_ready        in    1      core_clk    beat taken when valid and ready are high
status_unsat      out   11     core_clk    unsatisfied checks of the codeword being sent
status_seq        out   16     core_clk    sequence number of the codeword being sent
status_pass       out   1      core_clk    1 when status_unsat is 0
ahb_hsel          in    1      fabric_clk  AHB-Lite slave select
ahb_haddr         in    12     fabric_clk  byte address
ahb_htrans        in    2      fabric_clk  transfer type
ahb_hwrite        in    1      fabric_clk  write
ahb_hsize         in    3      fabric_clk  transfer size
ahb_hburst        in    3      fabric_clk  burst type (not used)
ahb_hprot         in    4      fabric_clk  protection (not used)
ahb_hwdata        in    32     fabric_clk  write data
ahb_hready        in    1      fabric_clk  previous transfer complete
ahb_hreadyout     out   1      fabric_clk  always 1 (no wait states)
ahb_hrdata        out   32     fabric_clk  read data
ahb_hresp         out   1      fabric_clk  always 0 (OKAY)
scan_en           in    1                  scan shift enable
test_mode         in    1                  test mode: clock gates open, SRAMs disabled
scan_in           in    8                  scan chain inputs, chains 0 to 6 on core_clk,
                                           chain 7 on fabric_clk
scan_out          out   8                  scan chain outputs
================  ====  =====  ==========  ===================================================

LLR input
---------

A codeword is 960 beats. Beat k carries codeword bits 8k to 8k + 7, bit 8k + i
in ``llr_data[5i+4:5i]``. Codeword bit 320p + 32v + z is lane z of VN v at ring
position p. The value -16 is taken as -15. Positive LLRs favour bit 0.
``llr_valid`` may fall before its beat is taken. Only a beat with ``llr_valid``
and ``llr_ready`` high at a ``core_clk`` edge is taken.

The beat with ``llr_start`` high is beat 0 of a codeword. Framing:

================================================  ==========================================
Case                                              Outcome
================================================  ==========================================
llr_start on beat 0 after a complete codeword     normal start
beat without llr_start where beat 0 is expected   beat dropped, framing error counted
llr_start before beat 960 of the current          the partial codeword is dropped, the beat
codeword (early or repeated start)                starts a new codeword, framing error counted
================================================  ==========================================

A dropped beat is still accepted (``llr_ready`` high), so the source never
stalls on a framing error. ``llr_ready`` is low while the LLR ring has no room,
that is, while a complete codeword waits that the decoder has not yet taken,
or while the position being written has not yet been released by the seeding
of the codeword before it. The throughput is one codeword per 1,900 cycles or
less at five rotations with the source always valid.

Data output
-----------

A codeword leaves as 96 beats. Beat k carries data bits 64k to 64k + 63, bit
64k + i in ``dout_data[i]``. Data bit 256p + 32v + z is the hard decision of
lane z of VN v (0 to 7) at position p. ``dout_last`` is high on beat 95.
Codewords leave in the order they arrived. ``dout_valid`` stays high until the
beat is taken, and the beat does not change while it waits.

``status_unsat``, ``status_seq`` and ``status_pass`` are set before the first
beat of a codeword and stay stable through its last beat. ``status_seq``
counts the codewords sent since the core reset, from 0. The unsatisfied count
covers all 1,536 checks of the hard decisions of data and parity.

Registers
---------

Only 32-bit accesses (``ahb_hsize`` = 2) write a register. Writes of other
sizes and to read-only or unmapped addresses are ignored. Reads of unmapped
addresses return 0. Every transfer completes with no wait state and an OKAY
response.

=======  ==============  ====  ==========  =====================================================
Offset   Name            Type  Reset       Description
=======  ==============  ====  ==========  =====================================================
0x000    ID              RO    0x4C445043  identification
0x004    CTRL            RW    0x00000005  bits 2 to 0: rotations per codeword, 3 to 6; bits 31
                                           to 3 are ignored on write and read as 0; a write whose
                                           bits 2 to 0 are not 3 to 6 leaves the field unchanged
0x008    CW_COUNT        RO    0           codewords sent (bits 15 to 0)
0x00C    FAIL_COUNT      RO    0           codewords sent with a nonzero unsatisfied count
0x010    LAST_UNSAT      RO    0           unsatisfied count of the last codeword sent
0x014    FREEZE_CYCLES   RO    0           cycles with the pipeline frozen
0x018    BUBBLE_STEPS    RO    0           bubble steps issued
0x01C    HAZARDS         RO    0           reads that matched a pending write-back
0x020    FRAME_ERRORS    RO    0           llr_start framing errors
=======  ==============  ====  ==========  =====================================================

The counters are 16 bits and saturate. The core reset clears them in the core.
The registers hold copies taken through the status handshake, which trail the
core by at most 24 core cycles. While core_rst_n is held, and for up to 36
core cycles after it rises, the counters read their values from before the
reset. The bits above each counter read as 0. The block decodes address bits 11 to 2, so a read at a
non-aligned address returns the word that contains it.

Ordering of colliding requests
------------------------------

=============================================  ==============================================
Requests that meet                             Outcome
=============================================  ==============================================
CTRL write and step 0 of a codeword            order free: the codeword takes the old or the
                                               new value, whichever has crossed when the
                                               scheduler decides its step 0, 12 cycles before
                                               it issues it; every later codeword takes the
                                               new value
two CTRL writes in a row                       the last write wins; an intermediate value may
                                               or may not be used by a codeword
CTRL read after a write                        returns the written value on the next transfer
status register read and a codeword's end      order free: the read returns the value before
                                               or after the update
dout_ready low for any time                    decoding continues into the other
                                               hard-decision area, then waits with bubble
                                               steps; no data is lost
seed read and ring write in one cycle          the seed read wins, the write waits
packer read and decoder access to one bank     the decoder wins, the packer waits
=============================================  ==============================================

Resets
------

=============================  ===============================================================
Event                          Outcome
=============================  ===============================================================
core_rst_n alone, mid-traffic  codewords being loaded, decoded or sent are dropped;
                               llr_ready and dout_valid are low from the second core_clk
                               edge after assertion until the second edge after release;
                               the register contents are kept, and the core takes them
                               again within 11 fabric cycles after core_rst_n rises;
                               status_seq restarts at 0
fabric_rst_n alone             registers return to their defaults; the counters read 0
                               until the first status snapshot, which arrives 11 to 13
                               fabric cycles after fabric_rst_n rises; an AHB transfer in
                               progress is dropped; the codeword being decoded keeps its
                               snapshot; while fabric_rst_n is held low the core keeps the
                               last rotation count it received, and the defaults reach the
                               core within 14 fabric cycles after fabric_rst_n rises, so a
                               codeword whose last beat is taken later takes 5 rotations
both resets                    as each alone
first access after a reset     an llr beat, a dout handshake or an AHB transfer in the first
                               cycle after the synchronized reset ends is taken normally
=============================  ===============================================================

Each reset must be held low for at least 8 cycles of its own clock.
