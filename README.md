# RINCA-UFD

RINCA-UFD is one slice of a sliding-window union-find decoder for a distance-17
rotated surface code. It takes 144 check bits a round, keeps a window of 34
rounds, grows clusters around the detection events with four growth engines
and an eight-bank union-find store, peels each cluster's spanning forest in four
lanes, and commits the oldest 17 rounds of the window as a 289-bit flip mask per
slide. It also carries the control plane's 265-bit sequencer bus from its west
edge to its east edge. The block is written in SystemVerilog and implemented in
ASAP7 at 900 MHz with the project's own Yosys and OpenROAD flow.

![placed slice, run R1](runs/placed.png)

The slice is **not signed off**. The RTL decodes bit for bit like the reference
model on every bench case, but the slide time misses its target and the design
has been taken only through detailed placement (WNS -17.5 ps with ideal
clocks); clock tree, routing and sign-off are still to come.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns | placed WNS -17.5 ps, TNS -1.9 ns, ideal clocks (no tree or routing yet) | run R2, commit 72213e3 |
| slide cycles, uncorrelated events at 3% | at most 15,300 | 23,813 (open) | bench `test=workload`, commit bd1c369 |
| find hop, uncontended, every vertex bank | at most 5 cycles | 5 | bench `test=workload`, commit bd1c369 |
| feedthrough, west port to east port | at most 3 cycles | 2 | bench `test=workload`, commit bd1c369 |
| flip masks against the reference model | equal | equal on all 12 bench runs | signoff bench, commit 644d8cd |
| mutants caught | 26 of 30, 14 of 20 control | passed (26 of 30), 5 survivors listed | signoff mutants, commit 644d8cd |
| planned size | about 52,000 cells | 108,232 placed cells, taps aside | run R2 |
| utilization at the floorplan | 48% | 48.00%, core 345.33 x 172.80 um | run R1 |
| SLVT share | at most 32% of cells | 2.6% | run R2 |
| global route overflow at placement | none | 0 on every layer; M6 in the feedthrough band at most 71% of tracks a tile | run R2 |
| static IR drop | 3% a rail | not run | |
| hold at FF, routed timing, DRC, LVS, power | sign-off | not run | |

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
| `flow/` | synthesis, floorplan, scan swap, power grid, placement and scan stitch scripts |
| `scripts/` | the floorplan and scan check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, model and protocol check |
| `runs/` | run table, run records and the layout picture |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator 5, the
OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME`, Python 3 and the
machine's `signoff` command, which is the project's sign-off and checks the
bench, the mutants, the constraints and, later, the layout. `make model` needs
Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: vector check, `signoff run --only lock,design,bench,mutants`, the flow to the placed database, `signoff run --early` on it and the floorplan check |
| `make place` | synthesis to detailed placement in `build/rinca_ufd/` |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make vectors` | writes `tests/cases` again from the model |
| `make signoff` | the full sign-off run; it fails until the routed database and GDS exist |

`build/` may be a link to a folder outside the checkout. Every stage saves a
database there, and `make` restarts from the first stage whose inputs are
newer than its database (file dates, not contents, for now).
