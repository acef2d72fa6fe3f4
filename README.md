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
gate-level runs. Its flow routes globally with no overflow after the
project's clock tree stage (runs/14 to runs/16), and the detailed route
became feasible once the clock nets were routed without the tree builder's
non-default rules (runs/16_route_rules.rst). The router keeps each batch of
workers until the batch ends, about 45 GB at this size, so it needs a swap
file on the 47 GB machine (runs/15). The flow stops the detailed route after
two iterations (2 h 12 min), which leave 7,737 markers, and goes on to the
final database and GDS.

`make signoff-checks` on that layout (flow variant `fp4n`) reached a verdict
with every check run and recorded `runs/signoff.csv` (runs/17_eco.rst): 20
checks pass, among them equivalence, gate-level runs, crossings, coverage,
mutants, grid, power and the SDC checks; lvs, drc, routing, slack,
electrical, clocks, ir and rtl are open with their figures in
`signoff/pending`. The project's own checks pass.

A change order on that route (`make eco`) repairs slew, setup, hold and the
port registers' clocks against the extracted parasitics, rebuilds the scan
enable nets at the clock gates as buffer trees by length, and routes the
block again; `make signoff` now signs off its flow variant. Its second run
(`fp4n_eco`, runs/18_eco_rerun.rst) routed with 8,337 markers after two
iterations. Extracted, setup TNS fell from -8,645.2 to -4,429.4 ps and the
failing endpoints from 314 to 152, but the worst setup path is -155.0 ps
(-106.7 before), through a small buffer that the repair put on a long wire
while it judged new nets without wire; hold is -12.3 ps at 63 endpoints
(sign-off: -14.4 ps at 64).
A partial sign-off run on it (runs/18) passes structure, placement,
equivalence, power, parasitics, corners and macros; slack, electrical (8
pins over the slew limit, from 363), drc and clocks are open. Port skew now
passes, but the 13 port registers that the change order moved onto their
leaf buffers' input nets see a clock slew of 245 ps against 60 ps. lvs
finds 294 shorts (275 in `fp4n`); routing and the rest were not run.

The change order now repairs in two rounds (runs/19_eco_second_round.rst):
the second round reads the global route estimate of the nets that the first
changed, merged into the extracted parasitics, which foresaw the worst path
and the worst slew pin of runs/18. On the route of `fp4n` (flow variant
`fp4t`, not routed again) it reads -11.9 ps at 3 endpoints and hold +5.0 ps,
where the first round alone read +10.2 ps and its merged view -113.0 ps at
71. Late port registers get a clock buffer of their own, and the scan
enable trees now cover every net of the test_mode fanout cone.

Two changes wait for the next full rebuild (runs/18): the memory grid's
halo, which gives the rails just above the six 64x256 memories the vias to
M5 that they lacked (the whole IR miss sits on those rails; elsewhere VDD
drops 1.1%), and the register-name synthesis change of runs/12, which took
the rtl check from 1,638 unmatched registers to 6.

The picture shows the routed layout of the change order (flow variant
`fp4n_eco`, runs/18, `make layout-picture`), M2 to M7 only, since the cell
layers and the M8 and M9 supply straps cover the whole block.
`doc/images/placement.png` shows the placed registers of the frozen RTL
(runs/11) coloured by unit and the ten SRAMs in grey.

## Targets and results

| Item | Target | Result | Source |
|---|---|---|---|
| Codeword interval at R = 5 | at most 3,800 / P = 1,900 cycles | 1,862 cycles, P = 2 | `+test=workload` |
| Freeze cycles per codeword | plan about 36 | 62 | `+test=workload` |
| Testbench runs | all pass | 12 of 12, bit-exact against the model | `signoff run --only lock,design,bench` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 28 of 30 and 17 of 20 | `signoff run --only coverage,mutants` on 3e4cd53 |
| Gate-level runs | all pass | 24 of 24 on the final netlist of `fp4n` | `make signoff-checks`, runs/17 |
| Final netlist | equal to synthesis, clean structure and crossings | equiv, structure and crossings pass on the final database of `fp4n` | `make signoff-checks`, runs/17 |
| RTL against netlist | proved or simulated equal | fails: 1,638 registers unmatched after register merges in synthesis; no difference in a lockstep run of three tests; a trial synthesis that keeps every register leaves 6; that change is in the flow and waits for the next rebuild | runs/12, runs/18 |
| Core clock | 950 ps at SS | change order `fp4n_eco`, routed and extracted: setup WNS -155.0 ps, TNS -4,429.4 ps (152 endpoints), hold -12.3 ps (63 endpoints); before it (`fp4n`): -106.7 ps, -8,645.2 ps (314), hold -21.1 ps (134) | `make final-timing`, runs/16, runs/18 |
| Placed cells | about 50,000 | 126,033 placed (runs/11); the tree stage of runs/16 adds 3,887 gate clones, 26 enable register copies, 25 memory feed repeaters and 5,928 hold buffers; the change order of runs/18 adds 2,987 (158,966 standard cells) | runs/11, runs/16, runs/18 |
| Utilization at floorplan | 46% | 46% | runs/10_rtl_freeze.rst |
| Outline | aspect at most 1.25 | 278.1 x 278.1 um | flow/config.mk |
| SLVT share | at most 35% | 9.0% of 155,979 placed standard cells, final database | `make slvt-share`, runs/16 |
| Static IR per rail | 2% | VDD 2.99% on the final layout of `fp4n` at the workload's power with the plan's bump sources, all of it on six rails above the memories that had no via to M5 (1.1% elsewhere); VSS within; the grid fix waits for the next rebuild | `make signoff-checks`, runs/16, runs/18 |
| Two-minimum loop endpoints | positive setup slack at SS, no exceptions | 768 endpoints, worst +164.0 ps on the routed, extracted layout | `make final-two-min`, runs/16 |
| Routing | no overflow, clean detailed route | global route: 0 overflow after 11 extra iterations, 2,880,245 um; detailed route: 7,737 markers after iterations 0 and 1 (2 h 12 min, fourteen threads); change order: 8,337 (2 h 20 min); clean rebuild: 0 overflow after 21 extra iterations, 3,009,129 um; 8,613 markers after iterations 0 and 1 (3 h 03 min, twelve threads) | runs/16, runs/18, runs/19 |
| Early sign-off | PARTIAL with every judged item passing | placement, constrained, exceptions, sdc pass on 3e4cd53 | `make ci-early` |
| Scan chains | every chain shifts | 8 of 8 chains shift on the final netlist of runs/16 | `make final-scan-sim` |
| Sign-off | SIGNOFF PASS | not signed off. Full run on `fp4n` (runs/17): 20 checks pass; lvs (275 shorts), drc (12 of 15 rule groups), routing (6,450 rule markers, 500 shorts, no open), slack, electrical (363 pins), clocks (port skew 53.2 ps at FF), ir and rtl open. Partial run on the change order `fp4n_eco` (runs/18): SIGNOFF PARTIAL: structure, placement, equiv, power, parasitics, corners and macros pass; slack (-155.0 ps, hold -14.4 ps), electrical (8 pins, worst 0.334 ns), drc (11 of 14 rule items), clocks (port skew passes, clock slew 245 ps at 13 moved port registers) and lvs (294 shorts) open; routing and the rest not run | `make signoff-checks`, runs/17; `signoff run --only`, runs/18 |

Figures come from the runs named. Those of runs/19 come from the change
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
| `doc/` | specification, microarchitecture, interface, code, verification and design review |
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
| `make tile-density` | cell area and pins in tiles of 10 um on the tree database |
| `make layout-picture` | renders the final GDS in the platform's layer colours to `doc/images/layout.png` |
| `make rail-check` | fails where a row's supply rail has no via to the straps over more than 6 um, on the floorplan; `make rail-check-test` shows it failing on a rail whose vias were taken off |
| `make power-sources` | writes `signoff/ldpc_slice.power.toml`, the bump feed points for sign-off's drop analysis, from the floorplan |
| `make scan-sim`, `make xcheck` | scan shift of the placed netlist in Verilator and the four-state reset run of the synthesized netlist in Icarus (see doc/verification.rst) |
| `make signoff` | rebuilds the flow to the detailed route, runs `make eco`, then `make signoff-checks` on the change order's variant |
| `make signoff-checks` | `signoff run --record` (with `-D variant=` the flow variant) and the project's own checks on the final layout: scan shift, four-state reset, SLVT share, two-minimum loop report and floorplan check (see doc/verification.rst) |

The test command is `make ci` (`.ci/run` calls it step by step). It needs the
machine's `signoff` command, which is the project's sign-off tool, together
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, OpenROAD and
Python 3 with NumPy. `build/` is a link to a folder under `/var/cache`.
On a machine of 47 GB, the detailed route needs a swap file, set up as root
with `fallocate -l 64G /var/cache/swapfile`, `chmod 600`, `mkswap` and
`swapon` on it.

## Open items

Open items with their figures are listed in `signoff/pending`. The main ones:

- Sign-off: the full run on `fp4n` (runs/17) found lvs (275 shorts), drc,
  routing (6,450 rule markers, 500 shorts), slack, electrical, clocks, IR
  and rtl open; `runs/signoff.csv` records that run. On the change order
  `fp4n_eco` only part of sign-off has run (runs/18): slack, electrical,
  drc, lvs (294 shorts) and clocks (clock slew at the 13 moved port
  registers) are open there, and routing and the rest were not run.
- Timing on `fp4n_eco`, routed and extracted: setup -155.0 ps (TNS
  -4,429.4 ps, 152 endpoints, three quarters from the Q buffer read
  pointers), hold -14.4 ps at FF (64 endpoints). The worst setup path runs
  through a buffer that the change order's repair sized without its wire;
  new nets of the repair need a wire estimate, or a second round of repair
  on the extracted result.
- Detailed routing is not clean. The flow and the change order stop the
  router after iterations 0 and 1 (about 2 h 20 min on fourteen threads),
  which leave about 8,000 markers (8,337 in `fp4n_eco`), led by end-of-line
  keep-out on M2 and metal spacing on M3. More iterations need a session of
  their own.
- The grid fix for IR and the register-name synthesis change for rtl are in
  the flow, and reach sign-off only with the full rebuild. `make signoff`
  from a clean checkout of 65d435e runs in a build of its own (runs/19): it
  has passed synthesis, placement, the clock tree, the global route (0
  overflow, but setup -182.1 ps and hold -134.4 ps at the global route,
  against -48.6 and -12.1 for `fp4n`, cause not yet read) and the detailed
  route (8,613 markers after iterations 0 and 1, 3 h 03 min on twelve
  threads). Extracted, it reads setup -220.0 ps (TNS -38,203.0 ps, 923
  endpoints) and hold -158.8 ps (354), far worse than `fp4n`; the change
  order and sign-off remain. The flow to the
  detailed route takes about 5 hours here, the change order about 3 and
  sign-off nearly 3, so the run spans sessions; make picks up at the last
  stage written, and a fresh checkout keeps the build's stages as long as
  the content of their inputs is unchanged.
- The cell count is about three times the planned 50,000 (158,966 standard
  cells in `fp4n_eco`).
