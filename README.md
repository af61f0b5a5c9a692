# RINCA-UFD

RINCA-UFD is one slice of a sliding-window union-find decoder for a distance-17
rotated surface code. It takes 144 check bits a round, keeps a window of 34
rounds, grows clusters around the detection events with four growth engines
and an eight-bank union-find store, peels each cluster's spanning forest in four
lanes, and commits the oldest 17 rounds of the window as a 289-bit flip mask per
slide. It also carries the control plane's 265-bit sequencer bus from its west
edge to its east edge. The block is written in SystemVerilog and implemented in
ASAP7 at 900 MHz with the project's own Yosys and OpenROAD flow.

![routed slice, run R5](runs/final.png)

The slice is **not signed off**. Run R5 took the frozen RTL (commit 569196f)
from synthesis through the ECO to the GDS and the full sign-off in one
`make signoff` from a clean clone, with nothing changed during the run, and
ended in SIGNOFF FAIL: setup misses by 246 ps at SS inside the peel lanes'
graph stage, 57 pins break the slew limit, the correction registers sit up to
9 ps outside the port skew window, the slide time misses its target, and the
setup figure moved by more than 2% from R4's record because the detailed
router did not repeat itself. Hold, DRC, LVS, routing and IR drop pass. Every
miss stands in `signoff/pending` with its figure. The RTL and flow changes
made since (see the RTL freeze below) took the trial R6 to -18.6 ps at global
route, and have not yet been through detailed routing.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup WNS -245.5 ps, TNS -12.0 ns (open; R4 -207.9 ps) | sign-off, run R5 |
| hold at FF | no miss | 4.5 ps of slack | sign-off, run R5 |
| scan shift at 100 MHz | no miss | setup 546 ps and hold 4.5 ps of slack | sign-off, run R5 |
| slide cycles, uncorrelated events at 3% | at most 15,300 | 23,718 (open); 23,755 at commit c99debf | bench `test=workload`, run R5 |
| find hop, uncontended, every vertex bank | at most 5 cycles | 5 in the bench; stage 4 to 5 misses 1.111 ns by 4.5 ps in routed timing (open; met by 2.9 ps in R4), the others keep 13 ps or more | bench, and target check on run R5 |
| feedthrough, west port to east port | at most 3 cycles | 2 in the bench; both stations and the wire between them meet 1.111 ns (477, 578 and 470 ps of slack) | bench, and target check on run R5 |
| flip masks against the reference model | equal | equal on all 12 bench runs, on the RTL and on both netlists | sign-off bench and gatesim, run R5 |
| coverage | 90% of lines and branches | 99.80% and 99.48% | sign-off, run R5 |
| mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 (28 of 30 and 19 of 20 with the bench of e2332de, on c99debf) | sign-off, run R5 |
| equivalence, crossings, structure | pass | pass | sign-off, run R5 |
| planned size | about 52,000 cells | 104,669 synthesized cells, 122,365 placed (taps, fill aside) | sign-off, run R5 |
| utilization at the floorplan | 48% | 48.01%, core 347.22 x 172.80 um, die 351.54 x 177.12 um | target check, run R5 |
| SLVT share | at most 32% of cells | 3.5% | target check, run R5 |
| signal layers | M2 to M7 | M2 to M7, none on M8 and M9 | sign-off routing, run R5 |
| routing, DRC, LVS | clean | no router markers; DRC and LVS pass | sign-off, run R5 |
| slew | 320 ps | 57 pins over at SS, worst 406 ps (open) | sign-off, run R5 |
| static IR drop | 3% a rail | 2.56% (17.9 mV) at 114.6 mW, SRAM power from the estimates | sign-off, run R5 |
| clock | port registers within 55.6 ps of the mean | 64.7 ps at SS (open); mean arrival 322 ps, skew 131 ps at SS | sign-off, run R5 |
| SRAM clock lead | about 40 ps ahead | -47.1 to 41.7 ps at SS (open) | target check, run R5 |

Run records and their diagnosis are in `runs/`. The open items are listed in
`signoff/pending`. The bus plan (`doc/bus_plan.rst`, written by
`scripts/bus_plan.tcl` from run R4's extracted database) gives the stations,
layers, repeaters, routed length and worst slack of each segment of the
feedthrough, the syndrome and correction buses and the crossbar to each bank.

## RTL freeze

The RTL is frozen at commit 1b7f683, which put a spare register behind each
engine's address register so that the crossbar's grant no longer reaches the
engine contexts in the same cycle. At that commit the synthesized netlist has
13,159.2 um2 of standard cells and 15,641.0 um2 of SRAM macros (the
floorplan's reading in run R4). At 48% utilization as a 2:1 rectangle this
gives a core of 347.22 x 172.80 um and a die of 351.54 x 177.12 um. Any later
RTL change needs a reason from a report, a review or a failing test, named in
its commit message.

Changes since the freeze:

| commit | change | reason |
|---|---|---|
| c99debf | each peel lane registers the graph decode and the edge results (decode and probe registers) | run R4's sign-off: 173 of the 230 failing setup endpoints start at a lane's `graph_vertex` |
| bc1fa21 | the visit queue's clock gates load on every full edge result, so their enable no longer waits on the crossbar grant | trial R6 at global route: its nine failing endpoints are those enables |

Both keep every flip mask, and the bench's slide takes 23,755 cycles (23,718
at the freeze). Neither has been through the full flow yet: R6 took the first
to global route only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file (`rinca_ufd` is the top) |
| `tb/` | the top-level testbench and the project's own SRAM macro models |
| `model/` | the reference model, the vector generator, the phase estimate and the Murphi models of the bank protocol |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `constraints/` | SDC for the `func` and `shift` modes and the clock crossings |
| `flow/` | one script a stage: synthesis, floorplan, scan swap, power grid, placement, scan stitch, clock tree, repair, global and detailed routing, finish, GDS and hand-off views |
| `scripts/` | the project's own checks: floorplan and scan (CI), scan shift, four-state simulation and targets (sign-off) |
| `tb/gates/` | the testbenches of the scan shift and four-state simulations of the netlist |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, model and protocol check |
| `runs/` | run table, run records and the layout picture |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout's Python module (in `$PYTHON_EXE`), the
OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME`, Python 3 and the
machine's `signoff` command. `signoff` is the project's sign-off: it checks
the bench, coverage and mutants, the netlists, the constraints, the timing of
both modes at both corners, the layout, power and IR drop, DRC and LVS. Only
its SIGNOFF PASS signs the slice off. `make model` needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: vector check, `signoff run --only lock,design,bench,mutants,coverage`, the flow to the placed database, `signoff run --early` on it and the floorplan check |
| `make place` | synthesis to detailed placement in `build/rinca_ufd/` |
| `make final` | on to the clock tree, repair, global and detailed routing, fill, the ECO and extraction (`final.odb`, `final.def`, `final.v`, `final.spef`) |
| `make eco` | extraction of the routed database in a session of its own (`routed.spef`), then repair of slew, setup and hold against those parasitics, legalization of the new and resized cells, and a second detailed route of every net on the updated guides (`eco.odb`), from which `final.odb` is written |
| `make bus-plan` | the bus plan of the feedthrough, the syndrome and correction buses and the crossbar to each bank, from the final database and its SPEF (`bus_plan.rst`) |
| `make gds views` | the GDS, and the hand-off views in `build/rinca_ufd/views/`: GDS, LEF abstract, Liberty at SS and at FF (each written in a session of its own), netlist, SPEF and the SDC of both modes |
| `make signoff` | everything above from the committed files (the bus plan too), then `signoff run signoff/rinca_ufd.toml` in full and the project's own checks: `scan-shift` (every chain of the final netlist shifted in Icarus), `four-state` (no control output unknown after reset, Icarus) and `targets` (utilization, outline, SLVT share, clock latency, SRAM clock lead, pin sides, hop and feedthrough stages in routed timing); it passes when every miss is listed in `signoff/pending` |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make vectors` | writes `tests/cases` again from the model |

`build/` may be a link to a folder outside the checkout. Every stage saves a
database there. A stage runs again when the content of its inputs (scripts,
settings, constraints, RTL and the make variables) changes: each stage keeps
checksums of its inputs in `build/rinca_ufd/inputs/`, and the database of the
stage before it counts by date. Detailed routing runs with `ROUTE_THREADS`
(12), the other stages with `THREADS` (8). Every stage up to global routing
repeats exactly at a fixed count; detailed routing did not (runs R4 and R5).
Each detailed route takes up to 48 GB, so a 48 GB machine needs swap.
