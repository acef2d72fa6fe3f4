RTL check and register names
============================

Command
-------

::

   signoff run <copy of signoff/ldpc_slice.toml> --only rtl

on the floorplan netlist of the frozen RTL (3e4cd53), then on a trial synthesis in a separate
flow variant with the script change below, placed through the floorplan only
(``make -f flow/flow.mk floorplan FLOW_VARIANT=rtlnames``). The copy of the configuration points
``[files]`` at that variant's ``1_2_yosys.v`` and ``2_floorplan.odb``. Four threads.

Cause
-----

The 106 unnamed flip-flops (``_189491_`` to ``_189596_``) all lie in ``u_scheduler``. The
constant tables of the scheduler and its seed reader (``SHIFT_OF``, ``WORD_BASE``, the idle
residue table and the queue entries) become ROMs in ``memory_bmux2rom``. ``memory_dff`` then
pulls the address registers into the ROM read ports, and ``memory_map`` puts a data register
behind each ROM. That register holds a function that the RTL has no register for, and its output
wire is private, so ``rename -wire`` finds no name for it::

   Checking read port address `$auto$memory_bmux2rom.cc:63:execute$33923'[0] in module
     `\ldpc_scheduler$ldpc_slice.u_scheduler': merged address FF to cell.
   Extracted data FF from read port 0 of ldpc_scheduler$ldpc_slice.u_scheduler.
     $auto$memory_bmux2rom.cc:63:execute$33923: $$auto$memory_bmux2rom.cc:63:execute$33923$rdreg[0]

Their outputs are ``$215y`` and ``$227y`` (47 bits each, the ``slot_shift`` tables), six seed
reader queue read registers and six adder inputs (``acc_word`` and ``g1_idle_residue``). The RTL
address registers that moved (``g1_read_position[6:5]``, ``g1_idle_residue``) are the ones
reported without a partner.

The other RTL registers without a partner were folded into an equal register. ``opt_merge``
merged 206 flip-flops after they were split into bits, and ``wreduce`` dropped eight replicated
top bits in the scheduler::

   Removed top 1 bits (of 2) from FF cell ldpc_scheduler$ldpc_slice.u_scheduler.$auto$ff.cc:337:slice$22756 ($sdffe).
   Cell `$auto$ff.cc:337:slice$252856' is identical to cell `$auto$ff.cc:337:slice$254108'.

In the base netlist ``slot_valid[1:0]`` are buffers of ``u_scheduler/i_valid``, the second check
store's address and enables are buffers of the first store's (``check_ram_addr[15:8]``,
``check_ram_we[1]``), and ``ahb_hrdata[22,26,27,30]`` are copies of bit 18. The check does not
pair these. Every register whose next state reads one of them is then unmatched, which gives the
1,634 unmatched registers, the ten inputs of ``u_check_ram_1`` and the four ``ahb_hrdata``
outputs. No merge crosses a unit boundary, because every unit keeps its hierarchy. Processor 1
is affected only through its inputs (``slot_index[7:4]``, ``slot_fresh[1]``).

Trial fix
---------

The first ``synth`` call stops at ``coarse``. The script then runs ``proc``, splits the
registers into bit cells with ``simplemap``, sets ``keep`` on them and continues with
``-nordff``. ``keep`` is removed before the netlist is written::

   --- a/flow/scripts/synth.tcl
   +++ b/flow/scripts/synth.tcl
   @@ -15,7 +15,16 @@
    # generic synthesis
    scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
    set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
   -synth -flatten -top $top -run :fine {*}$synth_args
   +synth -flatten -top $top -run :coarse {*}$synth_args
   +
   +# one flip-flop for every register bit of the RTL
   +# Registers are split into bits before wreduce and kept to the end of synthesis, so that
   +# neither wreduce nor opt_merge folds equal registers together. -nordff keeps memory_dff
   +# from pulling registers into the table ROMs, where memory_map rebuilds them without a name.
   +yosys proc
   +simplemap t:\$dff t:\$adff t:\$dffsr t:\$aldff
   +setattr -set keep 1 t:\$_*DFF*
   +synth -flatten -top $top -run coarse:fine -nordff {*}$synth_args
    synth -top $top -run fine: {*}$synth_args
    chformal -remove
    delete t:\$print
   @@ -59,6 +68,7 @@
    }
    yosys cd
    setattr -unset ldpc_rtl_gate
   +setattr -unset keep
    
    tee -o $::env(REPORTS_DIR)/synth_check.txt check
    tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args

Result
------

===========================================  ==================  ==================
Figure                                       base                rtlnames
===========================================  ==================  ==================
synthesized cells                            124,274             124,053
synthesized area, macros included            32,338.6 um2        32,296.8 um2
flip-flops in ``1_2_yosys.v``                28,601              28,604
flip-flops without an RTL name               106                 0
unused cells removed at floorplan            0                   205
scan flip-flops at floorplan                 28,601              28,546
utilization at floorplan                     42.9%               42.8%
rtl: registers that differ or are unmatched  1,638 of 28,462     6 of 28,537
rtl: outputs, macro inputs                   4 and 10 fail       all proved
rtl: RTL registers without a partner         109                 1 (``pk_word[5]``)
rtl: netlist registers without a partner     141                 0
===========================================  ==================  ==================

The 205 cells removed at the floorplan, 58 of them flip-flops, are dead logic that ``keep``
held through synthesis. Moving ``setattr -unset keep`` ahead of the final ``opt_clean`` would
remove them in Yosys, but that order has not been run.

The one remaining point is ``pk_word[5]``. ``HD_BASE`` is 40 and the added offset stays below
24, so the bit is 1 after every load. The register has no reset, and ``opt_dff`` replaces it
with a tie cell even though it carries ``keep``. The six failing registers are bit 5 of
``u_xbar.post_ram_addr`` for each bank, which take ``pk_word`` only under ``pk_gnt``. Because
``pk_req`` is set in the same cycle that ``pk_word`` loads, no bank sees the value from before
the first load.

Lockstep simulation
-------------------

A lockstep harness runs the testbench on the RTL with the base netlist driven from the
same inputs (Verilator, cells from the Liberty functions, testbench SRAM and clock gate models).
The four registers that the base check reported as different were compared at every core clock
edge from 64 cycles after reset.

=============================  ======  ==============  ====================  ========
Test                           Cycles  pk_select_q1    read_seed             select_4
=============================  ======  ==============  ====================  ========
workload                       24,633  0 (2,664 set)   0 (2,184 set)         0
backpressure, seed 5           33,054  0 (2,664 set)   0 (2,184 set)         0
random, seed 10                30,470  0 (3,108 set)   0 (2,548 set)         0
=============================  ======  ==============  ====================  ========

The figures are cycles with a difference, and cycles with a nonzero RTL value in parentheses.
``hit_q`` never differed, but it stayed 0 in all three runs, so the bench does not exercise it.
The outputs differed only in ``dout_data`` while ``dout_valid`` was low (3,252 cycles of the
workload run, none while it was high).

Status
------

The script change is not in ``flow/scripts/synth.tcl``. The routed pass of ``13_routed_pass.rst``
comes from the synthesis of ``11_frozen_rtl_flow.rst``, and a new synthesis would start every
stage again. It goes in with the next full rebuild. ``signoff --only rtl`` on the final netlist
therefore still fails for the merged registers, and the lockstep runs above are the evidence
that these are not functional differences.

Not checked
-----------

The trial netlist has not been placed or timed, and the gate-level runs were not repeated on it.
``pk_word[5]`` still fails the check with the trial script. The lockstep bench is a scratch
harness and is not committed. ``hit_q`` is not exercised by the three runs.
