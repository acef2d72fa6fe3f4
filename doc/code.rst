Code and schedule
=================

The slice decodes a tail-biting spatially coupled LDPC code of rate 4/5. The code has
L = 24 positions closed into a ring, each with ten variable-node (VN) circulants and two
check rows, lifted by Z = 32. That gives 240 VN circulants (7,680 coded bits) and 48 row
circulants (1,536 checks). VN 0 to 7 of each position carry data (6,144 bits), and VN 8
and 9 carry parity. The reference model in ``model/`` builds the code, checks it and its
schedule, and produces the test codewords and the table package
``rtl/ldpc_tables_pkg.sv``.

Base structure
--------------

Every VN circulant has three edges. An edge (d, r) joins VN (p, v) to check row r of check
position c = (p + d) mod 24.

=========== ========================
VN          Edges (d, r)
=========== ========================
0           (0,0) (1,0) (2,0)
1           (0,0) (2,0) (2,1)
2, 3        (0,0) (0,1) (1,1)
4           (0,0) (1,1) (2,1)
5, 6        (1,0) (2,0) (2,1)
7           (0,1) (1,1) (2,1)
8 (parity)  (0,0) (1,0) (1,1)
9 (parity)  (0,0) (1,1) (2,1)
=========== ========================

Both rows have weight 15.

Lifting
-------

An edge with shift s joins check lane z of row (c, r) to VN lane (z + s) mod 32 of VN
(p, v). The shift of an edge is an affine function of the position of its VN::

    shift(p, slot) = (A[slot] + B[slot] * p) mod 32

Here slot is the slot of the edge in the schedule below (one slot for each of the 30 edge
types) and p is the VN position 0 to 23, so the hardware computes a shift with a 5-bit
multiply and add. The 60 constants come from a min-conflicts search with seed 7680
(``model/search_shifts.py``). It first removes every 4-cycle and then lowers the number
of closed 6-cycles until a sweep gains nothing. The base graph has 1,560 4-cycles and
16,632 6-cycles. None of the 4-cycles closes and 439 of the 6-cycles do, which gives
14,048 6-cycles in the lifted graph and a girth of 6.

In the parity-check matrix H, check (c, r, z) is row 64c + 32r + z and codeword bit
(p, v, z) is column 320p + 32v + z. The parity part (the 1,536 columns of VN 8 and 9) is
invertible over GF(2). Over the ring GF(2)[x]/(x^32 + 1) a circulant matrix is invertible
exactly when its base matrix is, so this follows from the base structure alone and holds
for any shifts. The model encodes systematically, parity = Hp^-1 Hd d, and checks
H c = 0.

Schedule
--------

A processor handles two layers in each step of 30 slots. At step t it handles row 0 of
check position t in slots 0 to 14, and then row 1 of check position t - 1 in slots 15 to
29. One edge is processed per slot. The slot order is fixed by the table below. The offset
of a slot is o = d + r, and the VN read in that slot at step t is at position
(t - o) mod 24. Within a layer, column k is the slot number (minus 15 for row 1).

==== == == == == === ===
Slot v  d  r  o  A   B
==== == == == == === ===
0    0  0  0  0  11  29
1    1  0  0  0  1   17
2    2  0  0  0  21  13
3    3  0  0  0  9   26
4    4  0  0  0  26  12
5    8  0  0  0  14  21
6    9  0  0  0  15  5
7    0  1  0  1  0   13
8    5  1  0  1  6   3
9    6  1  0  1  3   30
10   8  1  0  1  5   0
11   0  2  0  2  23  0
12   1  2  0  2  18  20
13   5  2  0  2  1   31
14   6  2  0  2  20  14
15   4  1  1  2  27  26
16   8  1  1  2  19  19
17   1  2  1  3  25  3
18   4  2  1  3  15  14
19   9  1  1  2  11  3
20   5  2  1  3  11  12
21   6  2  1  3  16  4
22   7  2  1  3  17  4
23   7  1  1  2  28  0
24   7  0  1  1  24  4
25   9  2  1  3  10  7
26   2  0  1  1  8   0
27   2  1  1  2  30  20
28   3  1  1  2  3   8
29   3  0  1  1  6   25
==== == == == == === ===

With P = 2 processors, processor i stands at check position t + 12i during ring step t.
A rotation is 12 steps and a codeword of R rotations (3 to 6, default 5) takes 12R steps,
numbered g = 0 to 12R - 1. Processor i is at check position (g + 12i) mod 24, and the
next codeword starts again at g = 0. Each edge is processed once in every rotation.

The edge (d, r) of a VN at position p is processed at step p + d + r, in layer 2(d + r) + r
of that VN. The three edges of every VN lie at least two layers apart.

Pipeline timing
---------------

A slot issued in cycle c reads its posterior bank at the clock edge that ends cycle c + 1
and writes back at the edge that ends cycle c + 27 (D = 26). A circulant is read again only
after its write-back. Where a VN has edges in layers L and L + 2 (same row, consecutive
steps), the later slot is never earlier than the first slot minus one, so the re-read
distance is at least 29 cycles. The smallest distance over all VNs is 29 cycles (VN 3 from
slot 29 to slot 28, and VN 7 from slot 24 to slot 23 and from slot 23 to slot 22).

Because the two processors are 12 positions apart and every circulant is re-read only
after its write-back, the ring decodes exactly like a sequential layered decoder that
processes, for g = 0 to 12R - 1, the two layers of processor 0 and then the two layers of
processor 1.

Bank map
--------

Position p is held in posterior bank (p mod 3) + 3 floor(p / 12), word
10 floor((p mod 12) / 3) + v. Words 0 to 39 hold posteriors, and words 40 to 63 hold two
hard-decision areas. The two reads of a cycle use the same residue p mod 3 in opposite
halves, and so do the two write-backs. The slot order makes the read residue differ from
the write-back residue in every cycle at D = 26, so the four accesses reach four
different banks and the third residue is idle in both halves. This holds through a whole
codeword, across codeword boundaries for every R (a rotation count of 12R steps is a
multiple of 3) and across bubble steps, which issue no reads while the previous
write-backs drain.

The order is tied to D = 26. At every other D from 18 to 28 the same order breaks the
residue rule, so a change of pipeline depth needs a new slot order.

For P processors the map generalizes to B = 6/P banks for each of P ring sections of
S = 24/P positions, bank (p mod B) + B floor(p / S), with processor i at t + (24/P) i.
With the same slot order the model counts these conflicts per codeword at R = 5 (a
conflict is a second access to one single-port bank in one cycle).

=== ========= =============== ===== ============================ ==========================
P   Conflicts Conflict cycles Base  Interval, a cycle a conflict Interval, a cycle a stall
=== ========= =============== ===== ============================ ==========================
1   0         0               3,600 3,600                        3,600
2   0         0               1,800 1,800                        1,800
3   1,680     560             1,200 2,880                        1,760
=== ========= =============== ===== ============================ ==========================

At P = 3 every cycle in which the read parity equals the write-back parity conflicts in
all three sections at once, so one stall cycle clears three conflicts. The intervals
exclude the seeding freeze.

Decoder arithmetic
------------------

Channel LLRs are 5-bit two's complement, and -16 is clamped to -15 on input. Posteriors
are 7-bit and saturate to -63..63 (sat63). The first touch of a VN circulant in a codeword
(its earliest processed edge in rotation 1) takes the channel LLR, sign-extended, in place
of the posterior.

A layer has 15 edges in 32 lanes. For each edge, Q = sat63(P - R_old), where R_old is the
message of the same edge in the previous rotation (0 in rotation 1). Each lane keeps
min1, min2 (4 bits each, from m = min(abs(Q), 15)), the column idx of min1 and the 15
signs (1 when Q < 0). The minimum is updated with a strict less-than in column order, so
ties keep the lowest column. The new message of column k has magnitude
max((k = idx ? min2 : min1) - 1, 0) and sign (XOR of all 15 signs) XOR sign_k, and
P_new = sat63(Q + R_new). All Q of a layer use posteriors from before the layer, which
holds because no VN appears twice in one layer.

The hard decision of a bit is 1 when its final P_new is negative, final meaning the last
processed edge of its VN in the last rotation. Check (c, r, z) is the XOR over the 15 edges
of its row of hard[p][v][(z + shift) mod 32], and the unsatisfied count is the number of
checks equal to 1 (0 to 1,536), taken over all 240 circulants.

First and final touches
-----------------------

FIRST[s][slot] is 1 when the edge in that slot of local step s (0 to 11) of rotation 1 is
the first processed edge of its VN circulant. FINAL[s][slot] is 1 when it is the last
processed edge in the last rotation. Both tables are the same for the two processors,
because the ring is symmetric under p -> p + 12 with the processors swapped, and
FINAL is the same for every R. Bit n of each hexadecimal row below is slot n.

==== ========== ===== ========== =====
Step FIRST      Count FINAL      Count
==== ========== ===== ========== =====
0    3fffffff   30    00000000   0
1    0108937f   13    00000000   0
2    0100037f   10    18710800   7
3    0100037f   10    1a770800   10
4    0100037f   10    1a770800   10
5    0100037f   10    1a770800   10
6    0100037f   10    1a770800   10
7    0100037f   10    1a770800   10
8    0100037f   10    1a770800   10
9    0100032d   7     1a770800   10
10   00000000   0     1a770852   13
11   00000000   0     3fffffff   30
==== ========== ===== ========== =====

Hard-decision words
-------------------

In the last rotation, every write-back that is a final touch also passes its 32 hard bits
(in VN lane order) to a staging register of its processor. Every eight vectors form one
256-bit word, vector j in bits 32j + 31 to 32j. The word is written at the edge of the
write-back that completes it (the edge that ends cycle c + 27 for the slot issued in
cycle c) into bank (idle residue) + 3h. The idle residue is the residue used neither by
the write-backs at that edge nor by the reads of the slot issued in cycle c + 26. It
follows from the slot pattern alone, as if that slot were a real read even during a
bubble step, with the step pattern running on across codeword boundaries. The ring half
h = (i + R - 1) mod 2 is the half that processor i covers in the last rotation, so the
layout does not depend on R. The word address is 40 + 12 area + n, with area the
codeword number mod 2 and n the count of words already written to that bank in the
codeword.

A codeword gives 30 words, 15 from each half. The words per bank are 6, 7, 2, 6, 7 and 2
for banks 0 to 5, so n never exceeds 6 against the capacity of 12 words per area. The
table lists the words of half 0 (vectors as p.v). Half 1 is the same with 12 added to
every position (mod 24) and 3 to every bank.

==== ==== ==== == =======================================
Step Slot Bank n  Vectors 0 to 7
==== ==== ==== == =======================================
3    11   2    0  0.0 0.8 23.5 23.6 23.7 0.2 0.3 1.0
3    27   0    0  1.8 0.1 0.4 0.5 0.6 0.7 0.9 1.2
4    22   0    1  1.3 2.0 2.8 1.1 1.4 1.5 1.6 1.7
5    20   0    2  1.9 2.2 2.3 3.0 3.8 2.1 2.4 2.5
6    17   1    0  2.6 2.7 2.9 3.2 3.3 4.0 4.8 3.1
7    11   0    3  3.4 3.5 3.6 3.7 3.9 4.2 4.3 5.0
7    27   1    1  5.8 4.1 4.4 4.5 4.6 4.7 4.9 5.2
8    22   1    2  5.3 6.0 6.8 5.1 5.4 5.5 5.6 5.7
9    20   1    3  5.9 6.2 6.3 7.0 7.8 6.1 6.4 6.5
10   6    0    4  6.6 6.7 6.9 7.2 7.3 10.1 10.4 10.9
10   25   0    5  8.0 8.8 7.1 7.4 7.5 7.6 7.7 7.9
11   5    1    4  8.2 8.3 11.0 11.1 11.2 11.3 11.4 11.8
11   13   1    5  11.9 10.0 10.5 10.6 10.8 9.0 9.1 9.5
11   21   1    6  9.6 9.4 9.8 8.1 8.4 9.9 8.5 8.6
11   29   2    1  8.7 9.7 10.7 8.9 10.2 9.2 9.3 10.3
==== ==== ==== == =======================================

The package gives this layout as ``hd_map(p, v)``, returning {bank, n, lane}, and its
inverse ``hd_vec(bank, n, lane)``, returning {p, v} (0 for an unused entry), with the word
count per bank in ``HD_WORDS``.

LLR ring
--------

LLR ring memory 0 holds bits 0 to 127 and memory 1 bits 128 to 159 of circulant (p, v) at
address 10p + v. The 160 bits are 32 LLRs of 5 bits, lane z in bits 5z + 4 to 5z. Seeds
are read one circulant per cycle in need order: for g = 0 to 11, slot 0 to 29 and
processor 0 then 1, each first touch. Step 0 needs 60 seeds in 30 slots, step 1 needs 26,
steps 2 to 8 need 20 each and step 9 needs 14. At one circulant per cycle only step 0
must therefore freeze, for at least 30 cycles.

LAST_NEED[p] is the index (0 to 239) in need order of the last seed of position p. The
input ring writer may write position p of the next codeword once seeding of the current
codeword has read past LAST_NEED[p].

======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
p        0     1     2     3     4     5     6     7     8     9     10    11
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
LAST     84    104   124   144   164   184   204   224   238   232   57    83
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
p        12    13    14    15    16    17    18    19    20    21    22    23
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
LAST     85    105   125   145   165   185   205   225   239   233   56    82
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Input beats arrive in position order, so the writer waits at position 8 (LAST_NEED 238)
even though positions 10 and 11 are free much earlier.

Input and output order
----------------------

Input beat k (0 to 959) carries codeword bits 8k to 8k + 7, bit 8k + i in
llr_data[5i + 4:5i]. The codeword bit index is 320p + 32v + z. Output beat k (0 to 95)
carries data bits 64k to 64k + 63, bit 64k + i in dout_data[i]. The data bit index is
256p + 32v + z for v = 0 to 7.

Check results
-------------

``make model`` runs every check and fails when any fails. The figures are those printed
by ``model/check_model.py``.

====================================================== ============================== ============
Check                                                  Value                          Limit
====================================================== ============================== ============
Slot order covers the edge table                       30 of 30 edges                 30 of 30
Row weight, rows 0 and 1 (column weight)               15, 15 (3)                     15, 15 (3)
Closed 4-cycles of the lifting                         0                              0
Check rows of H share at most one bit                  1                              at most 1
Girth                                                  6                              at least 6
Rank of H over GF(2)                                   1,536                          1,536
Parity part (VN 8, 9) invertible                       rank 1,536 of 1,536            1,536
Shift search reproduces A and B                        equal (seed 7680)              equal
Shift constants fit 5 bits                             0 to 31                        0 to 31
Layer gap between edges of one VN                      2                              at least 2
Layers L, L + 2: later slot not before first slot - 1  0 violations                   0
Re-read distance, R = 3 to 6                           29 cycles                      at least 29
Posterior bank map                                     240 distinct words             240
Residue rule, D = 26, back-to-back codewords, R = 3..6 0 cycles, 0 conflicts          0
Residue rule, D = 26, with bubble steps                0 cycles, 0 conflicts          0
Bank conflicts per codeword, P = 1, R = 5              0                              0
Bank conflicts per codeword, P = 2, R = 5              0                              0
Bank conflicts per codeword, P = 3, R = 5              1,680 in 560 cycles            measured
First and final touch, both processors, R = 3 to 6     equal                          equal
First touches per step                                 30, 13, 10 (x7), 7, 0, 0       same
Final touches per step                                 0, 0, 7, 10 (x7), 13, 30       120 in all
Hard-decision layout                                   30 words, same for every R     30 words
Hard-decision area capacity                            n at most 6                    n at most 11
Seeding order                                          240 circulants once each       240
Layer kernel against a lane-by-lane loop               0 of 9,600 lanes differ        0
Encoder, H c = 0 on 8 random words                     0 unsatisfied                  0
Weak noiseless words decode in 3 rotations             0 bit errors                   0
Cycle model from the tables against sequential decoder 0 bits, 0 hazards, 0 conflicts 0
Package matches its generator                          equal                          equal
Package, Verilator lint and Yosys read_slang           exit 0, no messages            exit 0
Package values evaluated by Verilator                  0 of 1,956 differ              0
Test case outputs against the model                    0 differ                       0
Rotations needed per test case                         3 (x8), 5, 6, none, none       as listed
Test inputs at -16                                     12,538                         more than 0
====================================================== ============================== ============

The cycle model decodes four codewords (R = 5, 3, 6, 4) with bubble steps between them
and before a last rotation. It reads and writes single-port banks at the cycles above,
seeds from FIRST, and collects hard decisions through FINAL and ``hd_map`` into the
hard-decision areas. It starts from random bank contents, so a wrong first-touch entry
shows as a difference. A failing check can be shown with the perturbation options of
``model/check_model.py`` (see ``--help``).

Files
-----

============================ =================================================================
File                         Content
============================ =================================================================
model/ldpc_code.py           base structure, slot order, shift constants, H, cycle enumeration
model/search_shifts.py       search for the shift constants
model/schedule.py            schedule, touches, bank timeline, hard-decision layout, seeding
model/decoder.py             bit-exact decoder, syndrome and systematic encoder
model/pipeline.py            cycle model of the banks driven by the generated tables
model/check_model.py         every check and the printed summary (``make model``)
model/gen_cases.py           test codewords in tests/cases (``make cases``)
model/gen_tables.py          rtl/ldpc_tables_pkg.sv (``make cases``)
============================ =================================================================

The test codewords are described in ``tests/cases/cases.rst``.
