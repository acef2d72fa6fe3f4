Integration notes
=================

``ldpc_slice`` is delivered as a flat hard macro in ASAP7 with its own power
grid up to M9. A top level places it, feeds its supplies from bumps over its M9
straps, balances its two clocks against the latencies given here and times
its ports with the Liberty views. The views and every figure below come from
the final database of the change order ``base_eco`` of the clean rebuild,
which is routed and extracted but not signed off. Its open items (routing
markers, timing, port skew, slew and static drop) are listed in
``signoff/pending``. Which figures rest on the SRAMs' typical view and are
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
     - x 81.13 to 197.00
   * - North
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 81.13 to 197.00

The south and north pins lie in the centre channel between the two columns of
posterior banks. ``ahb_hrdata`` spreads over the whole channel width, and the
other AHB-Lite pins with the fabric clock and reset sit between x 81.2 and
89.9 um. The ports and their clocks are listed in :doc:`interface`.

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
their drops add. The sign-off run of ``base_eco`` (run record *Sign-off
verdict of the clean rebuild, register names and the tree over the
memories*) measured the block's own drop at the workload's power of
186.7 mW, from the bump feed points above:

======  ===============  =====================================================
Rail    Drop             Top level's share of the 2% limit
======  ===============  =====================================================
VDD     2.27% (15.9 mV)  none, the block alone exceeds the limit by 0.27%
VSS     2.14% (15.0 mV)  none, the block alone exceeds the limit by 0.14%
======  ===============  =====================================================

Both peaks sit at a stack of clock tree buffers beside ``u_post_ram_2``
(83.9, 73.7 um). The drop is an open item of the block. Until it is reduced,
the top level has no share of the limit left at these bump positions.

Clocks
------

``core_clk`` (950 ps) enters on the north edge and ``fabric_clk`` (2.5 ns) on
the south edge. They are asynchronous. Both trees are built inside the block,
so a top level balances its own registers that talk to the block against the
block's latency from the clock pin. Port budgets count from the mean arrival
at the block's registers (see `Port timing`_).

The table gives the clock arrival at the rising-edge registers, measured on
the final database of ``base_eco`` by ``make views-check``
(``flow/scripts/views_figures.tcl``, one corner per session, extracted
parasitics and no derate, as in the Liberty views). The mean is taken midway
between early and late arrival at each register, as the port budgets take it.

==========  ======  =========  ========  =====  ======  ======
Clock       Corner  Registers  Earliest  Mean   Latest  Spread
==========  ======  =========  ========  =====  ======  ======
core_clk    SS      28,435     285.1     426.6  642.0   357.0
core_clk    FF      28,435     185.1     283.0  468.9   283.8
fabric_clk  SS      148        56.6      63.4   69.7    13.1
fabric_clk  FF      148        35.2      40.8   45.9    10.7
==========  ======  =========  ========  =====  ======  ======

Times are in ps. The spread of ``core_clk`` includes the gated branches and
the detoured level-5 net of ``base_eco`` that stand open in
``signoff/pending``. The registers behind the ports see narrower ranges:

==========  ==========  ==============  ==============
Interface   Clock       SS (ps)         FF (ps)
==========  ==========  ==============  ==============
llr         core_clk    343.2 to 530.6  235.8 to 379.7
dout        core_clk    328.7 to 531.2  224.3 to 380.4
status      core_clk    436.7 to 468.0  292.3 to 320.7
scan        core_clk    423.0 to 440.0  279.6 to 295.7
ahb         fabric_clk  56.8 to 67.3    35.5 to 43.1
scan        fabric_clk  68.0            43.9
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
largest arc of each interface in the views of ``base_eco``, at the SDC's load
of 5 fF, with the block's earliest clock-to-output from its own timing (ps).

=========  ===============  ======  ======  =========================
Interface  Arc              SS      FF      Block's earliest, SS / FF
=========  ===============  ======  ======  =========================
llr        setup            38.0    -19.7
llr        hold             340.8   240.8
llr        clock-to-output  702.2   442.9   611.6 / 377.4
dout       setup            -2.8    2.8
dout       hold             277.7   182.7
dout       clock-to-output  856.5   578.4   692.0 / 430.6
status     clock-to-output  827.2   541.6   697.8 / 439.8
ahb        setup            283.5   152.4
ahb        hold             12.6    14.2
ahb        clock-to-output  208.4   113.6   165.7 / 92.7
=========  ===============  ======  ======  =========================

Two properties of the Liberty views matter for the top level:

- Each output has one ``rising_edge`` arc, the latest clock-to-output. The
  earliest change of an output comes up to 91 ps before its latest
  (``llr_ready`` at SS, 66 ps at FF), so a top level's hold check on the
  block's outputs must use the block's earliest figures in the last column,
  or time the block flat from its netlist and SPEF.
- ``write_timing_model`` lumps the wire from an output's last buffer to its
  pin into the pin's capacitance and leaves out that wire's resistance. A
  clock-to-output arc therefore reads up to 14.7 ps earlier than the block's
  own timing (``dout_last``, whose last buffer drives a 36 fF wire to the
  pin). For the same reason the view gives ``dout_last`` a slew of 44 ps at
  SS, where the block's own timing reads 230 ps at the pin (201 ps on
  ``scan_out[6]``, against 141 ps in the view).

The reset inputs carry a ``setup_rising`` arc only (-334.2 ps for
``core_rst_n`` and -19.6 ps for ``fabric_rst_n`` at SS). They are asynchronous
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
not rest on the typical view. The power of 186.7 mW and the static drop rest
on the SRAM power of the requirements and are estimates.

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
would get the slow clock-to-output (on ``base_eco`` a fast view written with
SS loaded as well read 855.6 ps on ``dout``, against 593.1 ps). The SDC of the
views is the functional SDC without its driving cell, which the model would
count into every arc (on ``base_eco`` at SS, 43 ps more clock-to-output on
``core_clk`` and 21 ps on ``fabric_clk``, and setup and hold arcs moved by up
to 38 ps), and with the port budgets counted from the clock alone, since the
model leaves port delays and derates out. The model's area is replaced by the
outline's.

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
may read up to 16 ps early for the lumped wire above. On ``base_eco`` the
largest differences were 0.5 ps on inputs and -14.7 ps on outputs.
``make views-check-test`` shows the check failing on a view written with the
driving cell, on a fast view written with the slow corner loaded as well, and
on a LEF with one pin moved.
