Processor count
===============

The size parameter P (processors on the ring) was set from the first synthesis of the full RTL
(``01_first_synthesis.rst``). The RTL implements P = 2: the scheduler, the bank map and the
check store timetable are written for two processors. The counts for P = 1 and P = 3 were
therefore not synthesized. They are derived from the unit counts of the P = 2 synthesis by
removing or adding one processor (35,080 cells each) and leaving the other units unchanged, so
they understate P = 3, which also needs an eleventh SRAM and a wider crossbar. The placed count
scales by the measured ratio of 127,221 placed to 122,828 synthesized cells (1.036).

===  ===================  ==============  =======================  ===========================
P    Synthesized cells    Placed (est.)   Interval at R = 5        Bank conflicts per codeword
===  ===================  ==============  =======================  ===========================
1    87,748 (derived)     90,900          3,600 plus freezes       0
2    122,828 (measured)   127,221         1,862 cycles (measured)  0
3    157,908 (derived)    163,600         1,760 to 2,880           1,680 in 560 cycles
===  ===================  ==============  =======================  ===========================

The intervals for P = 1 and P = 3 and the conflict counts come from ``make model``. P = 1 lies
nearest to 50,000 placed cells, but it misses the throughput of one codeword per 1,900 cycles
that the slice must sustain, so P = 2 is kept. The cell count of P = 2 is 2.5 times the planned
50,000 and stands as an open item (``signoff/pending``, key ``placed_cells``). The largest
contributors are the Q buffers and the four layer state registers of each processor (7,200 flops
per processor), the seed queues and check store write registers of the scheduler, and the
48-row syndrome of the packer.
