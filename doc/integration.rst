Integration notes
=================

``ldpc_slice`` is delivered as a flat hard macro in ASAP7 with its own power
grid up to M9. A top level places it, feeds its supplies from bumps over its M9
straps, balances its two clocks against the latencies given here and times
its ports with the Liberty views. The views and the figures below come from
the final database of the rebuild ``base`` (runs/27), which is routed and
extracted but not signed off; its open items are in ``signoff/pending``.
Figures that were measured on the earlier change order ``base_eco`` say so
where they stand. Which figures rest on the SRAMs' typical view and are
estimates is given under `Estimates`_.

Outline and orientation
-----------------------

The outline is 278.1 x 278.1 um with its origin at the lower left corner. The
LEF macro is of class BLOCK, has no site and no symmetry statement, and must
be placed in orientation N (R0). A flipped or rotated block would move the
keep-out out of the south-east corner and turn the pin edges away from their
neighbours, and the bump positions that the IR analysis assumed (see
`Supplies`_) hold only for orientation N.

Signals use M1 to M7. M8 carries the block's horizontal supply straps and M9
its vertical ones. The LEF obstructs M1 to M8 over the whole outline except
the keep-out, and gives the supply pins as the M9 straps.

Pins
----

Every signal pin is a 0.024 x 0.084 um rectangle on the die edge, on M4 on
the west and east edges and on M5 on the south and north edges. Positions
below are the pin centres along the edge, measured from the origin. The exact
rectangle of each pin is in ``views/ldpc_slice.lef``.

.. list-table::
   :header-rows: 1
   :widths: 8 8 60 24

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - West
     - M4
     - ``llr_valid``, ``llr_start``, ``llr_data[39:0]``, ``llr_ready``
     - y 144.97 to 149.00
   * - East
     - M4
     - ``dout_data[63:0]``
     - y 129.42 to 135.47
   * - East
     - M4
     - ``dout_valid``, ``dout_last``, ``dout_ready``, ``status_unsat[10:0]``,
       ``status_seq[15:0]``, ``status_pass``
     - y 146.12 to 149.00
   * - South
     - M5
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - x 81.13 to 90.16
   * - North
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 81.13 to 197.00

The south and north pins lie in the centre channel between the two columns of
posterior banks. The south pins, ``ahb_hrdata`` included, sit between x 81.1
and 90.2 um. The ports and their clocks are listed in :doc:`interface`.

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at SS,
0.77 V at FF). Each has 51 straps on M9, 2.0 um wide at a pitch of 5.4 um,
from y 1.071 to 277.029 um. The VSS straps start at x 2.08 um and the VDD
straps at x 4.78 um. The four straps of each net east of x 255 um start at
y 21.0 um, above the keep-out. Below them, M8 straps of the same width and
pitch run east to west, and M7 to M1 carry the rest of the grid.

The top level connects its bumps straight onto the M9 straps. The block's IR
analysis (``flow/scripts/bumps.tcl``, feed points in
``signoff/ldpc_slice.power.toml``) modelled each bump as a square pad of 16 um
and fed every M9 strap under a pad at zero drop:

=================  ==========================================================
Item               Value
=================  ==========================================================
Bump pitch         50 um in x and y for each rail
Pad size           16 um
VDD bump centres   x and y at 39.05 + 50 k um (k = 0 to 4), 25 bumps, 80 feed
                   points
VSS bump centres   x and y at 14.05 + 50 k um (k = 0 to 5), 36 bumps, 114
                   feed points
SRAM power         3 mW per 64x256, 4 mW per 256x128 at full activity
=================  ==========================================================

The static drop limit is 2% per rail for the two levels together, because
their drops add. The sign-off run of the rebuild ``base`` (run record
*Rebuild to the final layout, the tree's double width markers and
sign-off*) measured the block's own drop at the workload's power of
147.8 mW, from the bump feed points above:

======  ==============  =====================================================
Rail    Drop            Top level's share of the 2% limit
======  ==============  =====================================================
VDD     0.92% (6.4 mV)  1.08%
VSS     0.89% (6.2 mV)  1.11%
======  ==============  =====================================================

The VDD peak is at ``u_check_ram_1`` (268.7, 87.3 um) and the VSS peak at
the clock buffer of ``u_post_ram_5`` (194.3, 88.6 um).

Clocks
------

``core_clk`` (950 ps) enters on the north edge and ``fabric_clk`` (2.5 ns) on
the south edge. They are asynchronous. Both trees are built inside the block,
so a top level balances its own registers that talk to the block against the
block's latency from the clock pin. Port budgets count from the mean arrival
at the block's registers (see `Port timing`_).

The table gives the clock arrival at the rising-edge registers, measured on
the final database of ``base`` (runs/27) by ``make views-check``
(``flow/scripts/views_figures.tcl``, one corner per session, extracted
parasitics and no derate, as in the Liberty views). The mean is taken midway
between early and late arrival at each register, as the port budgets take it.

==========  ======  =========  ========  =====  ======  ======
Clock       Corner  Registers  Earliest  Mean   Latest  Spread
==========  ======  =========  ========  =====  ======  ======
core_clk    SS      28,530     306.8     394.0  455.6   148.8
core_clk    FF      28,530     218.7     275.3  321.4   102.8
fabric_clk  SS      151        64.8      72.6   80.5    15.7
fabric_clk  FF      151        42.9      49.5   56.0    13.1
==========  ======  =========  ========  =====  ======  ======

Times are in ps. The spread of ``core_clk`` counts every register, those
behind the clock gates included. The registers behind the ports see narrower
ranges:

==========  ==========  ==============  ==============
Interface   Clock       SS (ps)         FF (ps)
==========  ==========  ==============  ==============
llr         core_clk    356.0 to 442.8  259.2 to 315.4
dout        core_clk    347.8 to 442.5  249.7 to 315.9
status      core_clk    377.1 to 450.0  270.2 to 320.4
scan        core_clk    393.9 to 428.5  272.9 to 305.4
ahb         fabric_clk  65.0 to 80.0    43.0 to 55.4
scan        fabric_clk  76.7            52.2
==========  ==========  ==============  ==============

These are the capture registers of the worst setup and hold path of each
input and the launch register of the worst path of each output. The Liberty
views carry the earliest and latest register arrival as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin.

Port timing
-----------

The budgets of ``flow/ldpc_slice.func.sdc`` come from the requirements. They
count from the mean clock arrival at the block's registers, so a top level
whose interface registers are clocked at that mean sees the budget as
written. Every budget has a minimum of 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Ports
     - Budget
     - Liberty arcs that carry it
   * - ``llr_valid``, ``llr_start``, ``llr_data``
     - in 350 ps
     - ``setup_rising``, ``hold_rising`` to ``core_clk``
   * - ``llr_ready``
     - out 350 ps
     - ``rising_edge`` from ``core_clk``
   * - ``dout_ready``
     - in 380 ps
     - ``setup_rising``, ``hold_rising`` to ``core_clk``
   * - ``dout_valid``, ``dout_last``, ``dout_data``
     - out 380 ps
     - ``rising_edge`` from ``core_clk``
   * - ``status_*``, ``scan_out[6:0]``
     - out 475 ps
     - ``rising_edge`` from ``core_clk``
   * - ``ahb_*`` inputs
     - in 1.25 ns
     - ``setup_rising``, ``hold_rising`` to ``fabric_clk``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out 1.25 ns
     - ``rising_edge`` from ``fabric_clk``
   * - ``scan_out[7]``
     - out 475 ps
     - ``rising_edge`` from ``fabric_clk``

An input meets its budget at setup when the mean latency plus the budget plus
the setup arc fits in the period less the setup uncertainty. At hold, the
hold arc plus the hold uncertainty (8 ps) must not exceed the mean latency.
An output meets its budget when its clock-to-output fits in the mean latency
plus the period, less the budget and the uncertainty. The table gives the
largest arc of each interface in the views of ``base``, at the SDC's load
of 5 fF, with the block's earliest clock-to-output from its own timing (ps).

=========  ===============  ======  ======  =========================
Interface  Arc              SS      FF      Block's earliest, SS / FF
=========  ===============  ======  ======  =========================
llr        setup            -25.1   -57.7
llr        hold             333.3   249.6
llr        clock-to-output  830.7   562.3   574.1 / 381.8
dout       setup            17.0    1.7
dout       hold             217.1   170.6
dout       clock-to-output  850.9   563.3   622.4 / 409.8
status     clock-to-output  849.5   578.6   681.5 / 447.7
ahb        setup            309.6   165.2
ahb        hold             17.4    16.7
ahb        clock-to-output  260.8   143.8   188.7 / 112.0
=========  ===============  ======  ======  =========================

Two properties of the Liberty views matter for the top level:

- Each output has one ``rising_edge`` arc, the latest clock-to-output. The
  earliest change of an output comes up to 257 ps before its latest
  (``llr_ready`` at SS, whose latest path starts at the core reset
  synchronizer; 181 ps at FF), so a top level's hold check on the
  block's outputs must use the block's earliest figures in the last column,
  or time the block flat from its netlist and SPEF.
- ``write_timing_model`` lumps the wire from an output's last buffer to its
  pin into the pin's capacitance and leaves out that wire's resistance. A
  clock-to-output arc therefore reads up to 9.0 ps earlier than the block's
  own timing (``dout_data[2]`` at FF, whose output buffer sits 103 um from
  the pin; 8.1 ps on ``dout_last``, whose last buffer drives a 21.5 fF wire
  to the pin). For the same reason the view gives ``dout_last`` a slew of
  32 ps at SS, where the block's own timing reads 93 ps at the pin (224 ps on
  ``dout_data[25]``, against 175 ps in the view).

The reset inputs carry a ``setup_rising`` arc only (-330.0 ps for
``core_rst_n`` and -19.2 ps for ``fabric_rst_n`` at SS). They are asynchronous
and need no timing at the top beyond the 950 ps bound to their synchronizer
that the block's SDC sets. The arcs leave out the OCV derate of 5% and the
10% derate of the SRAMs, and a top level applies its own derates to them.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each
passes a two-flop synchronizer in its own clock domain, and every flip-flop is
reset synchronously from the synchronizer's output. Each clock must therefore
run while its reset is held.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Codewords in flight, the LLR ring and the status counters are
       dropped. The register block keeps its contents, and the core takes
       them again within 11 fabric cycles after ``core_rst_n`` rises.
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles
     - The registers return to their defaults. The codeword in flight keeps
       its snapshot. The defaults reach the core within 14 fabric cycles
       after ``fabric_rst_n`` rises, so a codeword whose last beat is taken
       later takes 5 rotations.

The minimum covers the synchronizer (two cycles), the synchronous reset of
every flip-flop at the following edge (one cycle) and a margin. The resets may be asserted alone or together, in any order.
While a domain is in reset its ports take nothing: ``llr_ready`` and
``dout_valid`` are low, and ``ahb_hreadyout`` is high with no transfer taken.
A transfer in the first cycle after the synchronized reset ends is taken
normally. :doc:`specification` (Clocks, resets and modes) and
:doc:`interface` (Resets) give the full rules.

Scan and test mode
------------------

In the functional mode ``scan_en`` and ``test_mode`` must be held at 0 and
``scan_in[7:0]`` at a constant. The last flop of each chain also serves the
function, so ``scan_out`` toggles in this mode and takes the status budget of
475 ps.

In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns,
every clock gate passes the clock and the SRAM enables are held off. There are
eight chains, ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on
``core_clk`` and chain 7 on ``fabric_clk``. Each stage goes from QN to SI and
inverts. The chain lengths and which chains invert are given in
:doc:`verification` (Scan shift). Every port has a budget of 2.5 ns in and
out against its clock in this mode (``flow/ldpc_slice.shift.sdc``). That SDC
holds ``scan_en`` at 1 and leaves ``test_mode`` free, because OpenSTA passes
no clock edge through an ICG whose test enable is held, so every register
behind a clock gate is timed in shift.

Keep-out
--------

The 20 x 20 um south-east corner, from x 258.1 to 278.1 um and y 0 to 20 um,
holds no cell, pin or strap of the block, and routing obstructions on M1 to
M7 keep the block's wires out of it. The floorplan check of the final
database verifies the cells, pins, straps and obstructions. The LEF has no
obstruction there, so the top level can place its process and thermal monitor
in the corner and route to it from the south or east.

Estimates
---------

The SRAM macros have a typical view only (0.7 V, 25 C). The block's own
sign-off times them at every corner with that view and a derate of 10% either
way, and its internal setup and hold slack are estimates for that reason. No
port path crosses an SRAM on its data or clock side (checked on every path
that the views check reads), so the port arcs and clock latencies above do
not rest on the typical view. The power and the static drop given under
`Supplies`_ rest on the SRAM power of the requirements and are estimates.

Views
-----

``make views`` writes the views of the final database of ``FLOW_VARIANT`` to
``build/views/VARIANT/`` (``VIEWS_RESULTS`` names another results folder).
The LEF and the three Liberty files are also committed under ``views/``, and
sign-off's ``rebuilt`` check compares them with the ones just built.
``make views-update`` copies a new set there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``views/ldpc_slice.lef``
     - abstract from ``write_abstract_lef``, with the supply pins written from
       the M9 straps and the obstructions on M1 to M8 cut back from the
       keep-out (``flow/scripts/views_lef.tcl``)
   * - ``views/ldpc_slice_SS.lib``
     - timing model at SS (0.63 V, 100 C), functional mode
   * - ``views/ldpc_slice_TT.lib``
     - timing model at TT (0.7 V, 25 C), functional mode
   * - ``views/ldpc_slice_FF.lib``
     - timing model at FF (0.77 V, 0 C), functional mode
   * - ``ldpc_slice.gds``
     - layout merged with the SRAMs' layout, as the flow wrote it
   * - ``ldpc_slice.v``
     - final netlist
   * - ``ldpc_slice.spef``
     - extracted parasitics, which serve every corner, because ASAP7 has one
       set of extraction rules
   * - ``ldpc_slice.func.sdc``
     - functional mode, as OpenSTA wrote it from ``flow/ldpc_slice.func.sdc``
       on the final database
   * - ``ldpc_slice.shift.sdc``
     - shift mode, likewise from ``flow/ldpc_slice.shift.sdc``
   * - ``ldpc_slice.views.sdc``
     - the functional SDC that the Liberty views were written from

The files without a folder are in ``build/views/VARIANT/`` and are never
committed. A top level's sign-off configuration names the LEF, the GDS and the
three Liberty files (by corner) in its ``[[macro]]`` entry for ``ldpc_slice``.
Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
of its own, with only that corner's cell libraries and the SRAMs' typical view
loaded, the extracted SPEF read and clocks propagated
(``flow/scripts/views_liberty.tcl``). With several corners loaded, every view
would get the slow clock-to-output. The SDC of the views is the functional SDC
without its driving cell, which the model would count into every arc, and
with the port budgets counted from the clock alone, since the model leaves
port delays and derates out. Both effects were measured once by
``make views-check-test`` on ``base_eco`` (runs/21), not on ``base``: a fast
view written with SS loaded as well read 855.6 ps on ``dout``, against
593.1 ps, and the driving cell added 43 ps of clock-to-output on ``core_clk``
and 21 ps on ``fabric_clk`` at SS and moved setup and hold arcs by up to
38 ps. The model's area is replaced by the outline's.

The mode SDCs name the register clock pin that each budget counts from
(``-reference_pin``), which the mean arrival helper of the source SDCs chose
with SS and FF loaded. They serve a run of the block's own netlist and SPEF.
The source files keep the reason of every exception.

``make views-check`` holds the views to the final database. The LEF must have
the die's size, every signal pin with the database's layer and rectangle,
the M9 straps of VDD and VSS as supply pins, obstructions on M1 to M7 that
cover the outline outside the keep-out, and nothing in the keep-out. Each
Liberty view is compared with the block's own timing at its corner, read by
OpenSTA on the final database in a session of its own, port by port: setup
and hold at the inputs, clock-to-output at the outputs and the clock tree
paths. Every arc must agree within 1 ps, except that a clock-to-output arc
may read up to 16 ps early for the lumped wire above. On ``base`` (runs/27)
the largest differences over the three corners were 0.5 ps on inputs and
-9.0 ps on outputs.
``make views-check-test`` shows the check failing on a view written with the
driving cell, on a fast view written with the slow corner loaded as well, and
on a LEF with one pin moved.
