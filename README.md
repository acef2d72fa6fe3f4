# ldpc_slice

`ldpc_slice` is one slice of a tail-biting, spatially coupled LDPC decoder,
built as a flat hard macro in ASAP7 at 950 ps (1,052.6 MHz). It decodes
codewords of a rate-4/5 protograph code (24 ring positions, lifting 32, 7,680
coded bits, 6,144 data bits) by layered offset min-sum, with two processors of
32 lanes that travel the ring for 3 to 6 rotations, and ten SRAM macros. LLRs
enter at eight per beat, data leaves at 64 bits per beat, and an AHB-Lite port
on an asynchronous fabric clock holds the configuration and status. The block
is 278.1 x 278.1 um and synthesizes to about 125,000 cells.

<img src="doc/images/layout.png" width="400" alt="routed layout of the rebuild base">

The block is **not signed off**. The picture shows the final layout of a
clean rebuild of commit 54160f0's design inputs (`base`, runs/27): cell
density, memories with their pin faces, keep-out and clock tree (`make
layout-picture`). Its detailed route stops after the router's iteration 11
with 156 markers, all of the Rect Only rule on M4 and M5 and all on the 23
upper nets of the register tree, whose double width rule (48 nm) the two
rectangle-only layers do not allow. Its sign-off run reads SIGNOFF FAIL: 20
checks pass; LVS, RTL against netlist, static drop and port skew meet
every item and failed only on pending rows that had nothing left under
them (now removed); slack fails on hold and output setup misses that had no
pending row (now listed); routing, DRC and slew are open (runs/27).

The latest full sign-off run before it, on the change order `base_eco` of a
clean rebuild of commit 65d435e with the checks of 2b6a744, read SIGNOFF
OPEN: 19 checks passed and eight were open (runs/21). Since that run the
RTL makes the enable and Q buffer pointer copies itself and writes
`pk_word[5]` as a constant (runs/22), the tree stage builds a planned
register tree of 8 levels and 929 buffers in place of the tree builder's 16
levels and 14,470 buffers (runs/24), and the handshake receivers no longer
capture a request that was raised before their own reset (runs/26).

## Targets and results

Results are those of the sign-off run of the rebuild `base` (runs/27,
`make signoff-checks` on commit 0af43ea with the views of e185c7a) unless
the source names another run.

| Item | Target | Result | Source |
|---|---|---|---|
| Codeword interval at R = 5 | at most 3,800 / P = 1,900 cycles | 1,862 cycles, P = 2 | `+test=workload` |
| Testbench runs | all pass | 16 of 16 items pass, bit-exact against the model | sign-off bench |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass | sign-off coverage, mutants |
| Gate-level runs | all pass | 24 of 24 | sign-off gatesim |
| Netlist against synthesis, structure, crossings | pass | pass | sign-off equiv, structure, crossings |
| RTL against netlist | every register paired | pass | sign-off rtl |
| Setup at SS, TT, FF | 950 ps | SS -91.9 ps at 196 of 63,996 endpoints; output setup -21.9 ps at 3 status outputs; TT and FF met | sign-off slack |
| Hold | met at every corner | FF -14.8 ps at 175 endpoints (func) and 177 (shift), TT -5.0 ps at 5, SS met | sign-off slack |
| Port skew | within 47.5 ps of the clock mean | pass; the tree report's furthest port register is 44.0 ps from the mean at SS | sign-off clocks, `make final-tree-report` |
| Slew and capacitance | within the Liberty limits | slew over 0.32 ns at 542 pins (SS), 152 (TT), 235 (FF); no capacitance miss | sign-off electrical |
| Static IR per rail | 2% | pass; VDD 0.92% (6.4 mV), VSS 0.89% (6.2 mV) in the check's drop runs | sign-off ir |
| Routing | clean | no open net; 156 Rect Only markers (81 on M4, 75 on M5), all on the tree's 23 double width nets | sign-off routing |
| DRC | clean | 6 of 9 rule items fail in the 157 windows run (M4.W.3 49, M4.AUX.3 18, M5.AUX.3 18, M5.W.3 12, M6.W.3 12, M7.W.3 4) | sign-off drc |
| LVS | pins and ports on their nets | pass | sign-off lvs |
| Power | reported | 147.8 mW at the workload's activity | sign-off power |
| Outline | at most 77,340 um2 | 77,339.6 um2 (278.1 x 278.1 um) | flow/config.mk |
| SLVT share | at most 35% | 13.0% | `make slvt-share` |
| Two-minimum loop endpoints | positive setup slack at SS | +184.2 ps at 768 endpoints | `make final-two-min` |
| Scan chains | every chain shifts | 8 of 8 | `make final-scan-sim` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (20 passed; failed: rtl, ir, lvs, clocks on rows with nothing under them, slack on unlisted misses; open: routing, drc, electrical) | `make signoff-checks` (runs/27) |

The SRAM views are typical only, so every timing and IR figure is an
estimate. The history of the flow variants and their figures is in `runs/`,
with `runs/table.rst` as the index.

## Open items

Every open check is listed with its figure and cause in `signoff/pending`.

- Routing and DRC: the detailed route stops after the router's iteration
  11 with 156 Rect Only markers on the tree's 23 double width nets (runs/27).
  Sign-off's deck finds the same rule at fault: 6 of its 9 items fail, on
  widths that are even multiples of the minimum on M4 to M7 and on bends
  on M4 and M5. `make route-fix` gives those nets single width and routes
  them again on the routed database; on the rebuild its runs stopped on
  scan enable pins left without access and did not finish. A tree rule of
  single width with double spacing, set in the tree stage, would avoid the
  markers at their source, at the cost of a rebuild from the tree stage.
- Timing and slew: the flow's last timing and design repair is at the
  global route (setup +0.8 ps, hold +5.0 ps there). On the extracted route
  setup misses by 91.9 ps at SS, hold by 14.8 ps at FF, mostly on scan chain
  hops into SI, and slew by up to 0.1 ns at 542 pins at SS, among them the
  SE pins of the copied clock gates on `test_mode`. The change order of
  `base_eco` (`make eco`) repaired these on its layout and is not part of
  the flow now; a repair on the routed database costs at least one more
  router pass over the die (about 30 minutes here).
- Each pending row names the item that fails, as sign-off reports it; the
  routing rows write the space of the router's rule name `Rect Only` as
  `*`. No sign-off run has been made with this list: runs/27 ran before
  the rows were narrowed, and the rebuild of runs/28 stopped in the
  detailed route (this machine runs the flow at about half the speed of
  runs/27's).
- The Liberty views in `views/` are those of `base`. They carry the late
  clock-to-output only (doc/integration.rst).
- No release has been made.

## Rebuild

`make signoff` builds the block from a clean checkout: synthesis,
floorplan, placement, the planned clock tree, global route with timing
repair at both corners, detailed route to the router's iteration 11, fill,
final report and GDS, the hand-off views, then `make signoff-checks`. On
this machine (15 cores, twelve threads for the flow) synthesis to global
route took 1 h 12 min, the detailed route 1 h 58 min, the final stage 10
min, the views 3 min and sign-off 1 h 32 min (runs/27). make resumes at
the last stage written, and a stage runs again only when the content of
its inputs changes. The detailed router keeps each batch of workers until
the batch ends, up to 49 GB at this size, so on the 47 GB machine it needs
a swap file, set up as root with `fallocate -l 64G /var/cache/swapfile`,
`chmod 600`, `mkswap` and `swapon` on it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ldpc_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `tb/` | self-checking testbench and the SRAM and clock gate models |
| `model/` | bit-exact reference model, code construction and its checks, case and table generators |
| `tests/cases/` | test codewords written by `model/gen_cases.py` |
| `flow/` | constraints by mode, ORFS configuration and the project's synthesis, scan, floorplan, grid and check scripts |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `views/` | LEF and Liberty views of the hard macro, generated by `make views` |
| `doc/` | specification, microarchitecture, interface, code, verification, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Use

| Command | What it does |
|---|---|
| `make model` | code and schedule checks of the reference model |
| `make test` | builds the testbench with Verilator and runs its thirteen runs: the twelve of sign-off's bench check and `stale_status` |
| `make reset-timing` | the reset and crossing times of doc/verification.rst, with the core copies brought out by `tb/ldpc_crossing_probe.sv`; `make reset-timing-test` shows it failing on a longer configuration settle time, `make stale-status-test` shows `stale_status` failing on a receiver that captures a request already up at its reset, and `make hd-count-reset-test` shows `core_reset` failing on a hard-decision stage whose word count has no reset |
| `make ci-flow` | synthesis, floorplan and global placement, with the flow's constraint, macro and supply checks |
| `make ci` | the continuous-integration run: `make model`, `make test`, `make reset-timing` with its test, `make stale-status-test`, `make hd-count-reset-test`, `make ci-flow`, the tests of the change order's SPEF merge and of the source times (`make flow-tools-test`), the rail check and its test, `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, the floorplan and scan check and its test, and the shift-mode SDC check and its test |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow through detailed placement, the project's clock tree stage, global route, detailed route and the final database and GDS; `make route` stops unless memory and swap together reach 56 GB |
| `make eco` | change order on the detailed route, in the flow variant `FLOW_VARIANT_eco`: repair on the extracted route with a clock buffer of their own for port registers clocked late, then a second round with the changed nets' global route estimates merged into the extracted parasitics (`eco-repair`), the nets of the test_mode fanout cone rebuilt as buffer trees by length (`eco-fanout`), detailed route of the nets that it touched (`eco-route`), fill, final report and GDS (`eco-finish`); each step runs again only when the content of its inputs or its command changes. It made `base_eco` from the clean rebuild of 65d435e (runs/17 to runs/21) and is not part of `make signoff` |
| `make route-fix` | the register tree's upper nets of the detailed route, in the flow variant `FLOW_VARIANT_fix`: single width with double spacing in place of the double width rule, their wires taken off and routed again among the others, then fill, final report and GDS; a net whose pin is left without access (DRT-1231) is freed too and the route starts again. On the rebuild it did not reach a routed database (runs/27), and it is not part of `make signoff` |
| `make final-timing` | setup and hold of the final database with its extracted parasitics read for each corner, grouped by endpoint pin and start |
| `make tree-report STAGE=cts` | the register clock tree of the tree stage (`grt`: global route, `final`: final layout with its SPEF) at each corner, one OpenROAD session per corner, in `tree/` among the variant's reports: insertion delay by region and gating, port register spread, clock slew, hold buffers by what they feed and the tree's depth table (doc/verification.rst, runs/23); `make tree-report-test` shows it stopping on a missing SPEF and on a placed database |
| `make tile-density` | cell area and pins in tiles of 10 um on the tree database |
| `make layout-picture` | draws `doc/images/layout.png` from `LAYOUT_ODB` (by default the variant's `6_final.odb`): cell density, macros, keep-out and clock tree; `make layout-picture-test` shows it failing on a missing database |
| `make congestion-map` | draws `doc/images/congestion.png` from the variant's detailed route markers and the global route congestion reports of the variant it was routed from, and prints the markers by region, type and layer; `make congestion-map-test` shows it failing on an unreadable report line and a missing report |
| `make rail-check` | fails where a row's supply rail has no via to the straps over more than 6 um, on the floorplan; `make rail-check-test` shows it failing on a rail whose vias were taken off |
| `make shift-sdc-check` | fails where a scan flop has an untimed input in the shift mode, on the placement; `make shift-sdc-check-test` shows it failing on the shift SDC with `test_mode` held at 1 |
| `make shift-timing` | setup and hold of the shift mode at SS and FF on the global route database (`SHIFT_TIMING_ODB`), with `check_setup` |
| `make power-sources` | writes `signoff/ldpc_slice.power.toml`, the bump feed points for sign-off's drop analysis, from the floorplan |
| `make scan-sim`, `make xcheck` | scan shift of the placed netlist in Verilator and the four-state reset run of the synthesized netlist in Icarus (see doc/verification.rst) |
| `make signoff` | rebuilds the flow to the final layout (`make final`), then runs `make views` and `make signoff-checks` on it |
| `make signoff-checks` | `signoff run --record` (with `-D variant=` the flow variant) and the project's own checks on the final layout: scan shift, four-state reset, SLVT share, two-minimum loop report, floorplan check, views check and the tree report (see doc/verification.rst) |
| `make views` | hand-off views of the final database in `build/views/VARIANT/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode (see doc/integration.rst); `VIEWS_RESULTS` names another results folder |
| `make views-check`, `make views-check-test` | the LEF against the final database and each Liberty view against the block's own timing at its corner; the test shows the check failing on a view written with the driving cell or with two corners loaded, and on a moved pin |
| `make views-update` | copies the built LEF and Liberty to `views/`, which sign-off's rebuilt check compares with the built ones |

The test command is `make ci` (`.ci/run` calls it step by step). It needs the
machine's `signoff` command, which is the project's sign-off tool, together
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, OpenROAD and
Python 3 with NumPy. `build/` is a link to a folder under `/var/cache`.
The two pictures are drawn in OpenROAD's Python, which must import NumPy
and KLayout's `klayout.db` and `klayout.lay` modules (the latter for the
text).
