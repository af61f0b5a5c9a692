# RINCA-UFD

RINCA-UFD is one slice of a sliding-window union-find decoder for a distance-17
rotated surface code. It takes 144 check bits a round, keeps a window of 34
rounds, grows clusters around the detection events with four growth engines
and an eight-bank union-find store, peels each cluster's spanning forest in four
lanes, and commits the oldest 17 rounds of the window as a 289-bit flip mask per
slide. It also carries the control plane's 265-bit sequencer bus from its west
edge to its east edge. The block is written in SystemVerilog and implemented in
ASAP7 at 900 MHz with the project's own Yosys and OpenROAD flow.

![routed slice, run R3](runs/final.png)

The slice is **not signed off**. It has been taken to a routed database and a
GDS, and the full sign-off run on it (run R3) ends in SIGNOFF FAIL: setup
misses by 63 ps at SS on the engines' request and grant paths, one routed net
breaks the slew limit, the correction registers sit 6 ps outside the port
skew window, two M4 spacing markers remain beside the edge banks, and the
slide time misses its target. Every miss stands in `signoff/pending` with its
figure. The RTL is not frozen yet: the setup miss calls for an RTL change in
the crossbar grant path first.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup WNS -63.1 ps, TNS -10.9 ns (open) | sign-off, run R3 |
| hold at FF | no miss | -2.0 ps at 3 endpoints (open) | sign-off, run R3 |
| scan shift at 100 MHz | no miss | setup met; hold -2.0 ps at 3 endpoints (open) | sign-off timing, run R3, with the shift constraints holding both resets released |
| slide cycles, uncorrelated events at 3% | at most 15,300 | 23,813 (open) | bench `test=workload`, commit bd1c369 |
| find hop, uncontended, every vertex bank | at most 5 cycles | 5 in the bench; stage 4 to 5 misses by 20.2 ps in routed timing | bench, and target check on run R3 |
| feedthrough, west port to east port | at most 3 cycles | 2 in the bench; both stations and the wire between them meet 1.111 ns (391, 589 and 500 ps of slack) | bench, and target check on run R3 |
| flip masks against the reference model | equal | equal on all 12 bench runs, on the RTL and on both netlists | sign-off bench and gatesim, run R3 |
| coverage | 90% of lines and branches | 99.80% and 99.48% | sign-off, run R3 |
| mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | sign-off, run R3 |
| equivalence, crossings, structure | pass | pass | sign-off, run R3 |
| planned size | about 52,000 cells | 104,096 synthesized cells, 124,296 placed (taps, fill aside) | sign-off, run R3 |
| utilization at the floorplan | 48% | 48.01%, core 345.33 x 172.80 um, die 349.65 x 177.12 um | target check, run R3 |
| SLVT share | at most 32% of cells | 5.1% | target check, run R3 |
| signal layers | M2 to M7 | M2 to M7, none on M8 and M9 | sign-off routing, run R3 |
| routing, DRC, LVS | clean | 2 router markers (M4 spacing); DRC and LVS pass | sign-off, run R3 |
| static IR drop | 3% a rail | 1.93% (13.5 mV) at 114.0 mW, SRAM power from the estimates | sign-off, run R3 |
| clock | port registers within 55.6 ps of the mean | 61.5 ps (open); mean arrival 321 ps, skew 111 ps at SS | sign-off, run R3 |
| SRAM clock lead | about 40 ps ahead | -73.0 to 19.0 ps at SS (open) | target check, run R3 |

Run records and their diagnosis are in `runs/`. The open items are listed in
`signoff/pending`.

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
| `make eco` | extraction of the routed database in a session of its own (`routed.spef`), then repair of slew, setup and hold against those parasitics and a route of the nets that the repair touched (`eco.odb`), from which `final.odb` is written |
| `make gds views` | the GDS, and the hand-off views in `build/rinca_ufd/views/`: GDS, LEF abstract, Liberty at SS and at FF (each written in a session of its own), netlist, SPEF and the SDC of both modes |
| `make signoff` | everything above from the committed files, then `signoff run signoff/rinca_ufd.toml` in full and the project's own checks: `scan-shift` (every chain of the final netlist shifted in Icarus), `four-state` (no control output unknown after reset, Icarus) and `targets` (utilization, outline, SLVT share, clock latency, SRAM clock lead, pin sides, hop and feedthrough stages in routed timing); it passes when every miss is listed in `signoff/pending` |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make vectors` | writes `tests/cases` again from the model |

`build/` may be a link to a folder outside the checkout. Every stage saves a
database there. A stage runs again when the content of its inputs (scripts,
settings, constraints, RTL and the make variables) changes: each stage keeps
checksums of its inputs in `build/rinca_ufd/inputs/`, and the database of the
stage before it counts by date. Detailed routing runs with `ROUTE_THREADS`
(12), the other stages with `THREADS` (8); results repeat at a fixed count.
