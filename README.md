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

A change order on that route (`make eco`, runs/17) repaired slew, setup,
hold and the port registers' clocks against the extracted parasitics and
routed the block again (8,213 markers after two iterations). Extracted, its
hold misses fell from 134 to 44 endpoints (-13.8 ps), but setup fell to
-313.2 ps: the script did not set the flow's dont-use list, and the repair
buffered long wires with hold delay cells. The script now sets it; the
change order has not been run again, and it is not part of `make signoff`.

The picture shows the routed layout of runs/16 (flow variant `fp4n`,
`make layout-picture`), M2 to M7 only, since the cell layers and the M8 and
M9 supply straps cover the whole block. `doc/images/placement.png` shows the
placed registers of the frozen RTL (runs/11) coloured by unit and the ten
SRAMs in grey.

## Targets and results

| Item | Target | Result | Source |
|---|---|---|---|
| Codeword interval at R = 5 | at most 3,800 / P = 1,900 cycles | 1,862 cycles, P = 2 | `+test=workload` |
| Freeze cycles per codeword | plan about 36 | 62 | `+test=workload` |
| Testbench runs | all pass | 12 of 12, bit-exact against the model | `signoff run --only lock,design,bench` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 28 of 30 and 17 of 20 | `signoff run --only coverage,mutants` on 3e4cd53 |
| Gate-level runs | all pass | 24 of 24 on the final netlist of `fp4n` | `make signoff-checks`, runs/17 |
| Final netlist | equal to synthesis, clean structure and crossings | equiv, structure and crossings pass on the final database of `fp4n` | `make signoff-checks`, runs/17 |
| RTL against netlist | proved or simulated equal | fails: 1,638 registers unmatched after register merges in synthesis; no difference in a lockstep run of three tests; a trial synthesis that keeps every register leaves 6 | runs/12_rtl_check.rst |
| Core clock | 950 ps at SS | routed and extracted: setup WNS -106.7 ps, TNS -8,645.2 ps (314 endpoints), hold -21.1 ps (134 endpoints); at global route WNS -48.6 ps, TNS -810.7 ps | `make final-timing`, runs/16_route_rules.rst |
| Placed cells | about 50,000 | 126,033 placed (runs/11); the tree stage of runs/16 adds 3,887 gate clones, 26 enable register copies, 25 memory feed repeaters and 5,928 hold buffers | runs/11, runs/16 |
| Utilization at floorplan | 46% | 46% | runs/10_rtl_freeze.rst |
| Outline | aspect at most 1.25 | 278.1 x 278.1 um | flow/config.mk |
| SLVT share | at most 35% | 9.0% of 155,979 placed standard cells, final database | `make slvt-share`, runs/16 |
| Static IR per rail | 2% | VDD 2.99% on the final layout at the workload's power with the plan's bump sources; VSS within | `make signoff-checks`, runs/16 |
| Two-minimum loop endpoints | positive setup slack at SS, no exceptions | 768 endpoints, worst +164.0 ps on the routed, extracted layout | `make final-two-min`, runs/16 |
| Routing | no overflow, clean detailed route | global route: 0 overflow after 11 extra iterations, 2,880,245 um; detailed route: 7,737 markers after iterations 0 and 1 (2 h 12 min, fourteen threads) | runs/16_route_rules.rst |
| Early sign-off | PARTIAL with every judged item passing | placement, constrained, exceptions, sdc pass on 3e4cd53 | `make ci-early` |
| Scan chains | every chain shifts | 8 of 8 chains shift on the final netlist of runs/16 | `make final-scan-sim` |
| Sign-off | SIGNOFF PASS | not signed off: on the final database and GDS of `fp4n`, 20 checks pass; lvs (275 shorts), drc (12 of 15 rule groups), routing (6,450 rule markers, 500 shorts, no open), slack, electrical (slew at 363 pins), clocks (port skew 53.2 ps at FF), ir and rtl are open; the verdict was FAIL on the record item alone, whose pending row had become stale | `make signoff-checks`, runs/17 |

Figures come from the runs named. The sign-off figures of runs/17 come from the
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
| `make ci` | the continuous-integration run: the three above, `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database and the floorplan and scan check |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow through detailed placement, the project's clock tree stage, global route, detailed route and the final database and GDS; `make route` stops unless memory and swap together reach 56 GB |
| `make eco` | change order on the detailed route, in the flow variant `FLOW_VARIANT_eco`: repair on the extracted route with port registers moved up their clock branch (`eco-repair`), scan enable nets at clock gates split (`eco-fanout`), detailed route again (`eco-route`), fill, final report and GDS (`eco-finish`); not yet part of `make signoff` (runs/17) |
| `make final-timing` | setup and hold of the final database with its extracted parasitics read for each corner, grouped by endpoint pin and start |
| `make tile-density` | cell area and pins in tiles of 10 um on the tree database |
| `make layout-picture` | renders the final GDS in the platform's layer colours to `doc/images/layout.png` |
| `make power-sources` | writes `signoff/ldpc_slice.power.toml`, the bump feed points for sign-off's drop analysis, from the floorplan |
| `make scan-sim`, `make xcheck` | scan shift of the placed netlist in Verilator and the four-state reset run of the synthesized netlist in Icarus (see doc/verification.rst) |
| `make signoff` | rebuilds the flow to GDS, then runs `make signoff-checks` |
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

- Sign-off: on the final database and GDS of `fp4n` (runs/17), lvs finds
  275 shorts, drc fails 12 of 15 rule groups and sign-off's routing check
  finds 6,450 rule markers and 500 shorts where the route stopped; slack,
  electrical (slew at the clock gates' SE pins), clocks (port skew 53.2 ps
  at FF), IR (VDD 2.99%) and rtl are open. `runs/signoff.csv` records that
  run.
- Detailed routing is not clean. The flow stops the router after iterations
  0 and 1, each about an hour at this size, and leaves 7,737 markers in the
  layout, led by end-of-line keep-out on M2 (2,445) and metal spacing on M3
  (1,265). More iterations, or a repair pass on the routed database, need a
  session of their own (runs/16).
- Timing: on the routed, extracted layout setup misses by 106.7 ps (TNS
  -8,645.2 ps, 314 endpoints) and hold by 21.1 ps (134 endpoints). Timing
  repair at global route is skipped because it took over an hour (runs/13).
  Two thirds of the setup misses start at the read pointers of the Q
  buffers (runs/16). A hold pass at global route took 48 minutes of
  incremental routing and cost 240 ps of setup, and was taken out (runs/14).
- `signoff run --only rtl` fails on registers that Yosys merged; the
  synthesis change that fixes most of it waits for the next full rebuild
  (runs/12).
- The cell count is about 2.5 times the planned 50,000. Static IR meets 2%
  at placement only as a vectorless estimate.
