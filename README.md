# ldpc_slice

`ldpc_slice` is one slice of a tail-biting, spatially coupled LDPC decoder,
built as a flat hard macro in ASAP7 at 950 ps (1,052.6 MHz). It decodes
codewords of a rate-4/5 protograph code (24 ring positions, lifting 32, 7,680
coded bits, 6,144 data bits) by layered offset min-sum, with two processors of
32 lanes that travel the ring for 3 to 6 rotations, and ten SRAM macros. LLRs
enter at eight per beat, data leaves at 64 bits per beat, and an AHB-Lite port
on an asynchronous fabric clock holds the configuration and status.

![routed layout](doc/images/layout.png)

The design is **not signed off**. The RTL is frozen at commit 3e4cd53 on a
278.1 x 278.1 um outline (46% utilization at the floorplan), after the
sign-off gate-level runs showed that Yosys had dropped four rotator lanes of
the earlier netlist (runs/09_rotator_synthesis.rst). The frozen RTL passes the
gate-level runs.

`make signoff` builds the block from a clean checkout: synthesis, floorplan,
placement, the project's clock tree stage, global route, detailed route
(iterations 0 and 1), a change order on the extracted route in two repair
rounds with a detailed route of its own, fill and GDS, then
`make signoff-checks`. Its latest run started from a clean checkout of
65d435e in a build of its own (runs/19, runs/20). The stages to the detailed
route take about 5 hours here, the change order and its route about 3.5 and
the sign-off checks about 3, so the run spans sessions; make resumes at the
last stage written, and a stage runs again only when the content of its
inputs changes. That run's change order variant `base_eco` (scripts of
0170ca9) routed with 9,486 markers after two iterations; its sign-off,
resumed in the same build with the checks of 2b6a744, reads SIGNOFF OPEN
with 19 checks passing and every miss listed in `signoff/pending`, and the
project's own checks pass on it (runs/21).

The rebuild's timing is worse than that of the earlier layout `fp4n`
(runs/16 to runs/18): the router took one level-5 net of the register clock
tree 327.6 um over a span of 129 um, two leaf buffers on it see a clock slew
of 522 ps, and their registers hold the worst hold endpoints. Its change
order read -151.9 ps at 74 endpoints after its second round. The change
order now gives such clock nets a buffer amid their slow loads before it
repairs; on the same route, before a detailed route, its second round reads
-18.2 ps at 9 endpoints (runs/20). The cause lies in the tree stage: tree
buffers that the builder set over a memory were legalized onto the memory's
far edge from their loads, six of them stacked at one point beside
`u_post_ram_2`, which also holds the worst static drop and feeds the worst
port register. The tree stage now moves such buffers to the memory edge
nearest their loads; in a trial of the tree stage that shortens the stacked
nets by half at about the same timing, and it waits for the next rebuild
(runs/21).

The latest sign-off verdict is that of `base_eco` (runs/21, recorded in
`runs/signoff.csv`): 19 checks pass, among them equivalence, gate-level runs,
crossings, coverage, mutants, grid, power and the SDC checks; rtl, routing,
ir, drc, lvs, slack, clocks and electrical are open with their figures in
`signoff/pending`. The memory grid's halo took the static drop from 2.99%
(`fp4n`) to 2.27%. The rtl check fails on 7,133 registers through the bits
of two unpacked arrays, which synthesis named by flat index; synthesis now
gives them the RTL's names, which leaves 6 registers behind one bit that
synthesis ties to 1 (trial, runs/21).

The detailed router keeps each batch of workers until the batch ends, about
45 GB at this size, so it needs a swap file on the 47 GB machine (runs/15).

The picture is drawn from the final database of the change order
`base_eco` (`make layout-picture`). It shows the logic cell area per 5 um
tile, the ten SRAMs with their pin faces, the keep-out and the routed clock
tree from `core_clk` and `fabric_clk`, with the 32 nets that carry 512 or
more sinks drawn as the trunk.
`doc/images/congestion.png` (`make congestion-map`) maps the 9,486 markers
of the detailed route of `base_eco` in 4 um tiles, by type, over the gcells
that the global route of `base` left over capacity.
`doc/images/placement.png` shows the placed registers of the frozen RTL
(runs/11) coloured by unit and the ten SRAMs in grey.

## Targets and results

| Item | Target | Result | Source |
|---|---|---|---|
| Codeword interval at R = 5 | at most 3,800 / P = 1,900 cycles | 1,862 cycles, P = 2 | `+test=workload` |
| Freeze cycles per codeword | plan about 36 | 62 | `+test=workload` |
| Testbench runs | all pass | 12 of 12, bit-exact against the model | `signoff run --only lock,design,bench` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 28 of 30 and 17 of 20 | `signoff run --only coverage,mutants` on 3e4cd53 |
| Gate-level runs | all pass | 24 of 24 on the final netlist of `base_eco` (`fp4n`: 24 of 24) | `make signoff-checks`, runs/17, runs/21 |
| Final netlist | equal to synthesis, clean structure and crossings | equiv, structure and crossings pass on the final database of `base_eco` (and of `fp4n`) | `make signoff-checks`, runs/17, runs/21 |
| RTL against netlist | proved or simulated equal | fails on `base_eco`: 7,133 of 28,476 registers, through the bits of the processors' unpacked arrays, which synthesis named by flat index; with the synthesis of 39a783f, which gives them the RTL's names, 6 of 28,565 on the floorplan of a trial, behind `pk_word[5]`, which synthesis ties to 1; with that bit a constant in the RTL and the enable copies in the RTL, passes on the floorplan of trial `rtl` (28,680 of 28,684 registers proved, 4 on random runs) | `make signoff-checks`, runs/21; trials `rtlnm`, runs/21, and `rtl`, runs/22 |
| Core clock | 950 ps at SS | clean rebuild, change order `base_eco`, routed and extracted: setup WNS -230.7 ps, TNS -10,888.6 ps (227 endpoints, 149 of them from the late-clocked Q buffer read pointers of `u_proc_0`), hold +3.5 ps; sign-off on it: SS -230.7 ps (229 endpoints), TT -14.4 ps (1), hold +3.5 ps; with the clock net split, before a route (`basec_eco`): -18.2 ps (9 endpoints), hold +5.0 ps. Change order `fp4n_eco`, routed and extracted: setup WNS -155.0 ps, TNS -4,429.4 ps (152 endpoints), hold -12.3 ps (63 endpoints); before it (`fp4n`): -106.7 ps, -8,645.2 ps (314), hold -21.1 ps (134) | `make final-timing`, runs/16, runs/18, runs/20; `make signoff-checks`, runs/21 |
| Placed cells | about 50,000 | 126,033 placed (runs/11); the tree stage of runs/16 adds 3,887 gate clones, 26 enable register copies, 25 memory feed repeaters and 5,928 hold buffers; the change order of runs/18 adds 2,987 (158,966 standard cells); clean rebuild `base_eco`: 161,726 placed standard cells | runs/11, runs/16, runs/18, runs/20 |
| Utilization at floorplan | 46% | 46% | runs/10_rtl_freeze.rst |
| Outline | aspect at most 1.25 | 278.1 x 278.1 um | flow/config.mk |
| SLVT share | at most 35% | 8.7% of 161,726 placed standard cells, final database of `base_eco` (`fp4n`: 9.0%) | `make slvt-share`, runs/16, runs/20 |
| Static IR per rail | 2% | VDD 2.27% (15.9 mV), VSS 2.14% (15 mV) on the final layout of `base_eco` at the workload's power (186.7 mW) with the plan's bump sources, both at a stack of clock tree buffers beside `u_post_ram_2`; `fp4n`: VDD 2.99%, from rails without vias to M5 | `make signoff-checks`, runs/16, runs/21 |
| Two-minimum loop endpoints | positive setup slack at SS, no exceptions | 768 endpoints, worst +30.3 ps on the routed, extracted layout of `base_eco` (`fp4n`: +164.0 ps) | `make final-two-min`, runs/16, runs/20 |
| Routing | no overflow, clean detailed route | global route: 0 overflow after 11 extra iterations, 2,880,245 um; detailed route: 7,737 markers after iterations 0 and 1 (2 h 12 min, fourteen threads); change order: 8,337 (2 h 20 min); clean rebuild: 0 overflow after 21 extra iterations, 3,009,129 um; 8,613 markers after iterations 0 and 1 (3 h 03 min, twelve threads); its change order `base_eco`: 9,486 (2 h 55 min); sign-off's check of `base_eco`: no open net, 663 shorts, 8,213 rule markers in 30 rule and layer groups | runs/16, runs/18, runs/19, runs/20, runs/21 |
| Early sign-off | PARTIAL with every judged item passing | placement, constrained, exceptions, sdc pass on 3e4cd53 | `make ci-early` |
| Scan chains | every chain shifts | 8 of 8 chains shift on the final netlist of `base_eco` (runs/20) and of runs/16 | `make final-scan-sim` |
| Sign-off | SIGNOFF PASS | not signed off. `base_eco` (runs/21): SIGNOFF OPEN, 19 checks pass; rtl (7,133 registers), routing (663 shorts, 8,213 rule markers, no open), ir (VDD 2.27%, VSS 2.14%), drc (11 of 14 rule items), lvs (350 shorts), slack (SS -230.7 ps, TT -14.4 ps; hold +3.5 ps), clocks (port skew 88.6 ps at SS) and electrical (slew at 12 to 16 pins, worst 0.520 ns) open. `fp4n` (runs/17): 20 checks pass, the same eight open | `make signoff-checks`, runs/17, runs/21 |

Figures come from the runs named. Those of runs/21 come from `make signoff-checks` with the
scripts of 2b6a744 on the final layout of `base_eco` (runs/20), from the synthesis of 39a783f
in the trial `rtlnm`, and from the tree stage of 79913c3 in the trial `basetm`. Those of runs/20 come from the clean
rebuild of 65d435e with the change order scripts of 0170ca9 (`base_eco`),
the project's checks on it with the fixes of c6b1227, 1022db0 and 63e143a,
and the clock net split of 35a395c as a trial (`basec_eco`). Those of runs/19 come from the change
order scripts of 1dada21 on the detailed route of `fp4n` (flow variant
`fp4t`) and from the clean rebuild of 65d435e. Those of runs/18 come from the change order scripts of b108362 on the detailed route of `fp4n` (flow variant `fp4n_eco`), and its partial sign-off ran on the tree of e4786bb; the trial floorplan of the grid fix used the flow of 8f828a1. The sign-off figures of runs/17 come from the
layout of runs/16 judged at commit cc00880 (recorded in 7b87245), and those of the change order
from the scripts of 7b87245, before the dont-use fix of 1be1b16. Those of runs/16 come from the flow of
commit a560a91 with the route settings of 5abfae2 on the synthesis,
floorplan and first placement of runs/15 (flow variants `fp4`, `fp4g` and
`fp4n`). Those of runs/14 come from the floorplan
of commit 642cd64, the tree stage with enable copies of 3221cc1 and the
global route hook of ee3ce48 as restored in 6f3ffd9, on the synthesis of
runs/11. Those of runs/15 come from the tree stage of 83bf3e1 on the same
placement (flow variant `fp3b`), and its detailed route from the global route
of runs/14 with the scan inputs of ca4bf8a (`fp2s`); those of runs/13 from 72e0613 and
ee3ce48 on the earlier floorplan. The earlier netlist is that of commit
c526011, whose RTL differs from the frozen RTL only in the rotator. The SRAM
views are typical only, so every timing and IR figure is an estimate.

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
| `make test` | builds the testbench with Verilator and runs its twelve runs |
| `make ci-flow` | synthesis, floorplan and global placement, with the flow's constraint, macro and supply checks |
| `make ci` | the continuous-integration run: the three above, the tests of the change order's SPEF merge and of the source times (`make flow-tools-test`), the rail check and its test, `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow through detailed placement, the project's clock tree stage, global route, detailed route and the final database and GDS; `make route` stops unless memory and swap together reach 56 GB |
| `make eco` | change order on the detailed route, in the flow variant `FLOW_VARIANT_eco`: repair on the extracted route with a clock buffer of their own for port registers clocked late, then a second round with the changed nets' global route estimates merged into the extracted parasitics (`eco-repair`), the nets of the test_mode fanout cone rebuilt as buffer trees by length (`eco-fanout`), detailed route again (`eco-route`), fill, final report and GDS (`eco-finish`); each step runs again only when the content of its inputs or its command changes (runs/17 to runs/19) |
| `make final-timing` | setup and hold of the final database with its extracted parasitics read for each corner, grouped by endpoint pin and start |
| `make tree-report STAGE=cts` | the register clock tree of the tree stage (`grt`: global route, `final`: final layout with its SPEF) at each corner, one OpenROAD session per corner, in `tree/` among the variant's reports: insertion delay by region and gating, port register spread, clock slew, hold buffers by what they feed and the tree's depth table (doc/verification.rst, runs/23); `make tree-report-test` shows it stopping on a missing SPEF and on a placed database |
| `make tile-density` | cell area and pins in tiles of 10 um on the tree database |
| `make layout-picture` | draws `doc/images/layout.png` from `LAYOUT_ODB` (by default the variant's `6_final.odb`): cell density, macros, keep-out and clock tree; `make layout-picture-test` shows it failing on a missing database |
| `make congestion-map` | draws `doc/images/congestion.png` from the variant's detailed route markers and the global route congestion reports of the variant it was routed from, and prints the markers by region, type and layer; `make congestion-map-test` shows it failing on an unreadable report line and a missing report |
| `make rail-check` | fails where a row's supply rail has no via to the straps over more than 6 um, on the floorplan; `make rail-check-test` shows it failing on a rail whose vias were taken off |
| `make power-sources` | writes `signoff/ldpc_slice.power.toml`, the bump feed points for sign-off's drop analysis, from the floorplan |
| `make scan-sim`, `make xcheck` | scan shift of the placed netlist in Verilator and the four-state reset run of the synthesized netlist in Icarus (see doc/verification.rst) |
| `make signoff` | rebuilds the flow to the detailed route, runs `make eco`, then `make views` and `make signoff-checks` on the change order's variant |
| `make signoff-checks` | `signoff run --record` (with `-D variant=` the flow variant) and the project's own checks on the final layout: scan shift, four-state reset, SLVT share, two-minimum loop report, floorplan check and views check (see doc/verification.rst) |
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
On a machine of 47 GB, the detailed route needs a swap file, set up as root
with `fallocate -l 64G /var/cache/swapfile`, `chmod 600`, `mkswap` and
`swapon` on it.

## Open items

Open items with their figures are listed in `signoff/pending`. The main ones:

- Sign-off of the clean rebuild's change order `base_eco` (runs/21):
  SIGNOFF OPEN with rtl, routing, ir, drc, lvs, slack, clocks and
  electrical open; `runs/signoff.csv` records that run.
- Timing of `base_eco`: setup -230.7 ps at SS and -14.4 ps at TT, hold
  +3.5 ps. The cause is the register clock tree: tree buffers legalized on
  the far side of a memory from their loads and one net that the router
  took 327.6 um over a 129 um span (runs/20, runs/21). The same buffers
  hold the worst static drop (VDD 2.27%) and feed the worst port register
  (88.6 ps of port skew). The change order's clock net split (-18.2 ps at
  9 endpoints before its route) and the tree stage's buffer move (runs/21)
  are not yet routed or signed off; the clock split's route was stopped
  in iteration 1 to leave memory to a sign-off run.
- The rtl check: the synthesis of 39a783f names the array bits as the RTL
  does, and the RTL now writes `pk_word[5]` as a constant and makes the
  enable copies itself (runs/22); on a trial floorplan the check passes,
  and the rebuilt layout is still to be judged.
- Detailed routing is not clean. The flow and the change order stop the
  router after iterations 0 and 1 (about 3 hours on twelve threads), which
  leave 8,000 to 9,500 markers (9,486 in `base_eco`), led by end-of-line
  keep-out on M2 and metal spacing on M3. They are spread over the
  standard-cell area at 320 to 365 per 1,000 um2 of cell area in each
  channel, and only 142 lie within 5 um of a memory pin face. Of the
  spacing markers 71% and of the shorts 53% lie within 0.1 um of an M5
  supply strap, whose columns cover 12% of the width, so these two types
  follow the supply grid (`make congestion-map`). More iterations need a
  session of their own.
- `make signoff` from a clean checkout takes about 11.5 hours here (flow
  about 5, change order and its route about 3.5, sign-off 3 to 4), more
  than one session; make resumes at the last stage written.
- The Liberty views carry the late clock-to-output only, up to 91 ps
  after the earliest, and read outputs up to 14.7 ps early, because
  `write_timing_model` lumps the wire behind an output's last buffer into
  the pin (`base_eco`, doc/integration.rst); a top level's hold check on
  the block's outputs needs the earliest figures given there.
- The cell count is about three times the planned 50,000 (161,726 placed
  standard cells in `base_eco`).
