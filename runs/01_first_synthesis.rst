First synthesis of the full RTL
===============================

Command
-------

::

   make synth FLOW_VARIANT=rtl FLOW_VERILOG="rtl/ldpc_tables_pkg.sv rtl/*.sv"

The RTL was taken from the working tree before design.json listed it, with the package first. The
file set is the one that design.json now names.

Result
------

Yosys mapped the design on the slow corner libraries, LVT first and SLVT allowed, with an empty
adder map and ``-noabc`` in the generic pass. The hierarchical stat before flattening gives the
counts by unit (``reports/asap7/ldpc_slice/rtl/synth_units.rst``). The area of the SRAM wrappers
includes the macro.

======================  =========  =======  ==========
Unit                    Instances  Cells    Area (um2)
======================  =========  =======  ==========
ldpc_processor          2          70,159   10,575
ldpc_bank_xbar          1          20,781   2,605
ldpc_scheduler          1          14,990   2,058
ldpc_packer             1          14,218   1,970
ldpc_ring_writer        1          1,625    239
ldpc_reg_block          1          1,006    142
ldpc_post_ram           6          18       9,105
ldpc_store_ram          4          12       5,504
ldpc_reset_sync         2          8        1
top level glue          1          11       1
Total                              122,828  32,200
======================  =========  =======  ==========

The flat netlist after the last clean-up holds 122,619 cells::

      28531  8319.64   DFFHQNx1_ASAP7_75t_L
        207   54.325   ICGx1_ASAP7_75t_L
     122619 3.22E+04 cells

SLVT cells are 17,728 of 122,609 standard cells (14.5%), against a limit of 35%. Yosys inserted
the 207 clock gates on enables of eight registers or more, each with SE on test_mode.

Outline
-------

The planned 50,000 cells are exceeded 2.5 times. Every unit is over its estimate, the scheduler
by five times and the packer by six. The outline follows from this synthesis, not from the plan:

=========================================  ==========
Item                                       Area (um2)
=========================================  ==========
Macros (6 x 1,556 + 4 x 1,404)             14,955
Standard cells after synthesis             17,250
Scan flops over plain flops (28,531)       2,080
Taps and endcaps (6,084)                   177
Ties and sizing of the floorplan step      387
Total at floorplan                         34,844
Core at 46%                                75,750
=========================================  ==========

The core was set to 275.94 um on a side (5,110 sites by 1,022 rows) inside a die of 278.10 um.
The floorplan then reported::

   [INFO IFP-0102] Core area:                        76142.884 um^2
   [INFO FLW-0913] 28531 flops replaced by scan flops, 0 left

and check_floorplan.py read 45.8% utilization at the floorplan, inside 46% +-2.

Open
----

The cell count is a matter for the RTL. At this size the flow to global placement takes about
35 minutes on 8 cores, above the 20 minutes that CI aims at.
