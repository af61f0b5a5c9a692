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
miss stands in `signoff/pending` with its figure. The table below gives R5's
figures; the work since R5 (RTL changes after the freeze, below, and the flow
changes tried in R7 to R12, `runs/`) has been through one sign-off run, R12,
which was not clean (below). Run R12, a `make signoff` of commit 7c2c82b, routes on the guides that
the global route stage repaired against: extracted after detailed routing it
reads setup -19.3 ps (TNS -0.10 ns) and hold -1.0 ps, with 33 pins over the
slew limit and register skew of 100.5 ps at SS, against -92.7 ps, 221 pins and
117.0 ps for R10, whose detailed route ran on a second global route. After
R12's ECO the flow's own timing reads setup -7.8 ps (9 endpoints), hold
11.7 ps, one pin at 338 ps of slew, register skew 99.8 ps at SS and hop
stage 4 to 5 at -0.3 ps. R12's sign-off ended in SIGNOFF FAIL: the listed
setup, slew and slide-time misses stood, and four checks failed. Clock-pin
slew at TT reached 275.9 ps against 60 ps at the correction registers, whose
output clock gate still had one clone across the die's height. The `rtl`
check found the final netlist unmatched to the RTL, where R5's passed, which
points at the RTL commits after the freeze. The fault entries ran before
their inputs were built (fixed by the order in `make signoff`), and the run
record was not written again (`runs/r12_stored_guides.rst`, "Sign-off").

Since R12 the tree stage hangs every clock gate and SRAM on a buffer chain
of its own and splits each gate's flops into parts of at most 50 um, and the
engine context's address register is one bit narrower, which makes the `rtl`
check pass again (32ffba5). Trial R13 (761e2d3, R12's RTL) reached global
routing with setup +0.6 ps and hold 7.2 ps and no overflow, and was not
routed further (`runs/r13_clock_chains.rst`). Trial R14 (d9e7f8a, the
corrected RTL) read setup -23.2 ps and hold -4.7 ps at global routing and
was routed. Extracted before its ECO, it reads setup -14.7 ps at SS, hold
-26.2 ps at FF, 159 pins over the slew limit, and a register skew of
186.9 ps at SS against 112.5 ps at the tree's estimate. A few clock nets
were routed two to four times their length, among them gate chains whose
last buffer the placer moved off the forest store SRAMs
(`runs/r14_routed.rst`). R14's ECO, which routes only the nets that it
changed, did not finish within the session, so R14 has no sign-off verdict.

Since R14 the builder builds every clock tree, and the tree stage then
flattens the gates: each gate clone (at most 16 flops in 25 um) drives its
flops itself, and every leaf group, a gate or a leaf buffer with its flops,
is padded to one target arrival; clock nets may take M4 to M7 (d46abf2,
specification, "Clock tree"). Trial R15 (d46abf2) read a register skew of
42.2 ps at SS after the tree's repair, at the tree's estimate, against
112.5 ps for R14's chained tree. Its placement missed setup by 196.3 ps with
ideal clocks, where R14's met it with 0.2 ps to spare, because synthesis does
not repeat: four runs on the same inputs wrote four netlists, and global
placement diverged from its first iteration. R15 reached
global routing with no overflow, setup -154.9 ps and hold -46.0 ps after
repair, and its tree read 153.2 ps of register skew on fresh global routes,
so the balance made at the placement estimate does not hold there yet.
Synthesis now sorts the design before its pass buffers and repeats (479f1d7);
trial R16 of that commit placed at setup -20.3 ps with ideal clocks and
read +12.4 ps of setup, 5.4 ps of hold and 44.3 ps of register skew after
the tree's repair, not yet globally routed (`runs/r15_flat_tree.rst`).
On global routes R16's tree spread 234.3 ps (scratch run), because the global
router sends a few inner clock nets round the congested M6 over the west
forest store SRAMs. The global route stage now moves the clock cells that
such nets make late and pads the leaf groups again on the global routes
(a8ec0be, 539329c); in trial R17b the flops then spread 25.7 ps at SS on the
global routes, and the stage ended at setup -125.1 ps, TNS -2.1 ns and hold
-1.3 ps with no overflow. A second setup repair on the stored global routes,
now a stage of its own (197a906), took it to -68.0 ps, -0.4 ns and -1.3 ps
(`runs/r17_route_clock.rst`).
R17b's detailed route did not converge as R14's had (10,356 violations
after three iterations, against 5,258) and was stopped in its fourth, so
R17b has no routed figure. The router holds about a quarter of the
die's work units at once, whatever the thread count, which is what brings
its peak near the machine's 48 GB (`runs/r17_route_clock.rst`, "Where the
router's memory goes"). The worst paths of R17b started in the 50 um pocket
between the west core edge and the west forest store pair, and the floorplan
now places both store pairs one channel from their core edges (885db94).
Trial R18 placed R16's netlist that way at setup +1.6 ps with ideal clocks,
against R16's -20.3 ps. At the flow's 8 threads its global route read
-21.3 ps before repair (R17b: -377.0 ps), no clock cell had to move off a
detoured clock net, the flops of `clk` spread 37.8 ps, and after the second
setup repair it read setup +28.7 ps, TNS 0 and hold -0.4 ps with no
overflow, 1.3 ps short of the 30 ps margin (`runs/r18_store_edges.rst`).
The global route stage took 3,446 s against R17b's 5,353 s. R18's detailed
route left 59,913, then 10,391 violations after its first two iterations
(R17b 69,482 and 13,349, R14 49,507 and 7,554) and was stopped at 90% of its
third with 7,965, so that the session could land with no run going; R18 has
no routed figure.
Rebuilt from the same inputs on another machine (R18r), R18 placed and
repaired its tree to the same figures, but its global route differed (eight
extra overflow iterations against six), and after the second setup repair it
read +24.2 ps, TNS 0 and hold 9.3 ps; the global route stage repeated byte
for byte on that machine. R18r was not routed, because the machine had no
swap.
In two scratch first iterations on R17b's database, work units of 10 global
routing cells held about a third less memory than the router's default 7 at
the end of the first checkerboard group, with a sixth fewer violations;
units of 5 held more, since each unit reads a 2 um margin round its box
(`runs/r17_route_clock.rst`, "Larger work units, first iteration only").
The flow still routes with the router's own iterations.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.111 ns | setup WNS -245.5 ps, TNS -12.0 ns (open; R4 -207.9 ps) | sign-off, run R5 |
| hold at FF | no miss | 4.5 ps of slack | sign-off, run R5 |
| scan shift at 100 MHz | no miss | setup 546 ps and hold 4.5 ps of slack | sign-off, run R5 |
| slide cycles, uncorrelated events at 3% | at most 15,300 | 23,718 (open); 20,796 at commit b1cd528 (bitmap frontier) | bench `test=workload`, run R5; sign-off bench at b1cd528 |
| slide time against the engine count, the same stream | about inversely: at least 1.8 times as long on half the engines | 1.271 (open): 26,438 cycles on two engines, 20,809 on four; 1.091 at ENGINES = 8 (20,812 on four, 19,081 on eight) | sign-off bench `test=workload` at commit a3c9e5b; scratch build of the same bench at ENGINES = 8 |
| peel and commit of the workload's steady slides, four engines | at most 7,563 cycles, 2% above the model's phase estimate | 7,447 | sign-off bench `test=workload` at commit 823c5a0 |
| find hop, uncontended, every vertex bank | at most 5 cycles | 5 in the bench; stage 4 to 5 misses 1.111 ns by 4.5 ps in routed timing (open; met by 2.9 ps in R4), the others keep 13 ps or more | bench, and target check on run R5 |
| feedthrough, west port to east port | at most 3 cycles | 2 in the bench; both stations and the wire between them meet 1.111 ns (477, 578 and 470 ps of slack) | bench, and target check on run R5 |
| flip masks against the reference model | equal | equal on all 12 bench runs, on the RTL and on both netlists | sign-off bench and gatesim, run R5 |
| coverage | 90% of lines and branches | 99.80% and 99.48% (99.815% and 99.37% at a0a6287) | sign-off, run R5 |
| mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 (27 of 30 and 20 of 20 at commits ff6a6f6 and 823c5a0, the three survivors those shown equivalent at a0a6287) | sign-off, run R5; sign-off mutants at ff6a6f6 and 823c5a0 |
| equivalence, crossings, structure | pass | pass | sign-off, run R5 |
| planned size | about 52,000 cells in the statement of work; about 105,000 in the plan, corrected after trial synthesis (below) | 104,669 synthesized cells, 122,365 placed (taps, fill aside) | sign-off, run R5 |
| utilization at the floorplan | 48% | 48.01%, core 347.22 x 172.80 um, die 351.54 x 177.12 um | target check, run R5 |
| SLVT share | at most 32% of cells | 3.5% | target check, run R5 |
| signal layers | M2 to M7 | M2 to M7, none on M8 and M9 | sign-off routing, run R5 |
| routing, DRC, LVS | clean | no router markers; DRC and LVS pass | sign-off, run R5 |
| slew | 320 ps | 57 pins over at SS, worst 406 ps (open) | sign-off, run R5 |
| static IR drop | 3% a rail | 2.56% (17.9 mV) at 114.6 mW, SRAM power from the estimates | sign-off, run R5 |
| clock | port registers within 55.6 ps of the mean | 64.7 ps at SS (open); mean arrival 322 ps, skew 131 ps at SS | sign-off, run R5 |
| SRAM clock lead | withdrawn from the plan; setup and hold at every SRAM pin bind | -47.1 to 41.7 ps at SS, as a figure | target check, run R5 |
| register skew at SS, SRAMs aside | at most 80 ps (closure target) | 144.8 ps (open) | target check on run R5's final database |

The slide time does not scale with the engine count. In the bench's
workload run the peel takes 7,447 of the 20,809 cycles of a slide on four
engines and 7,452 cycles on eight (scratch build), because the four peel
lanes, one for each forest store, work whatever the engine count. Growth
takes 9,561 and 7,833 cycles, because it is bound by the engines' request
ports and the banks' write-back cycles rather than by the number of engines
(model chapter, section What binds). A peel that scales with the engines
changes the architecture, and the miss stands in `signoff/pending`.

The statement of work estimated about 52,000 cells. The full slice at
ENGINES = 4, the smallest count it accepts, synthesizes to about twice that
with every unit at its stated size, so the plan's size was corrected to about
105,000 cells. The design is neither padded nor cut to meet either figure.
The cells of each unit come from a synthesis that keeps the hierarchy
(`make unit-cells`, commit 04f2131), which counts 117,728 cells against 105,825
for the flat synthesis of the flow, because no logic is shared or removed
across unit boundaries:

| unit | instances | cells | area (um2, macros included) |
|---|---|---|---|
| `ufd_engine` | 4 | 50,172 | 6,085.0 |
| `ufd_peeler` (four lanes, dispatch, forest stores) | 1 | 25,521 | 8,777.3 |
| `ufd_vertex_bank` | 8 | 12,785 | 6,998.4 |
| `ufd_xbar` | 1 | 10,624 | 1,290.0 |
| `ufd_ingest` (ring buffer) | 1 | 5,413 | 2,250.3 |
| `ufd_output` | 1 | 4,022 | 554.5 |
| `ufd_edge_bank` | 4 | 3,644 | 1,794.0 |
| `ufd_frontier` (two lists) | 1 | 2,672 | 1,701.3 |
| `ufd_regs` | 1 | 1,082 | 149.0 |
| `ufd_feedthrough` | 1 | 1,062 | 178.3 |
| `ufd_apb` | 1 | 412 | 53.5 |
| `ufd_sequencer` | 1 | 280 | 36.9 |
| `ufd_reset_sync` and top-level logic | 3 | 39 | 3.9 |

The four engines hold 43% of the cells, and the peeler 22%.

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
| 4778861 | engine contexts register their requests, the graph decode reads one-hot tables, `spare_stamp` removed | trial R6: context `path_count` to `req_addr` -68.5 ps, lane decode -51.0 ps before repair; mutant study: `spare_stamp` is never read |
| b1cd528 | the frontier holds bitmaps instead of lists and cannot overflow; no push into a cluster with boundary contact | pending slide-time row: 23,755 cycles against 15,300 |
| a0a6287 | SLIDE_CYCLES gives the peel phase's own cycles in bits 31:16 | a surviving mutant that only lengthens the peel, which no port showed apart from growth |
| d94f44c | each bank's round-robin grant from a two-step OR prefix, the first step kept, with bank_ready applied after the arbiter | placement of a0a6287 (ideal clocks, SS): setup WNS -54.1 ps, TNS -3,369 ps, the worst paths through the crossbar grant, the engine graph lookup and the result stage |
| b8db2b8 | the engine's outstanding slots, head copy and address register no longer wait on the grant, which moves the count and the enables only | as above |
| 98c0b1c | a skid register behind the ingest's address register, so the vertex queue pops on registered state | as above |
| 229a09d | the engine's found register takes the neighbour and the edge index in two parts and adds them behind it | as above |
| e220fe3 | the context's late address source selects last among early values | as above |
| 32ffba5 | the context's address register holds the 13-bit vertex only and is widened at the request port | run R12's sign-off `rtl` check: from e220fe3 synthesis kept bit 13 of every context address, which is never set, as 32 live flops, and the check failed on it |

Placed with ideal clocks at SS, commit e220fe3 has a setup WNS of -4.6 ps and a
TNS of -12.5 ps against -54.1 ps and -3,369.3 ps at a0a6287 (CI rehearsal of
85da57a at 8 threads: -7.7 ps and -15.4 ps), and 13,748.2 um2 of standard
cells at the floorplan, 48.98% of the frozen core, so the outline has no room
left below the 49% at which the floorplan stops. Its bench slide takes 20,809
cycles against 20,796 at a0a6287: 12 of the 13 cycles are in the load phase
(431 against 419), where the ingest's skid register was expected to change
nothing, and the cause has not been traced. The quiet flush slide stays at
308.

Each keeps every flip mask. The bench's slide takes 20,796 cycles at b1cd528
(23,718 at the freeze). The standard cells take 13,620 um2 at b1cd528 (13,159
at the freeze), 48.8% of the frozen core with the macros, inside the 49% that
the floorplan allows. Trial R7 took the RTL of 04f2131 (c99debf and bc1fa21)
to global route; the later commits have not been placed yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file (`rinca_ufd` is the top) |
| `tb/` | the top-level testbench and the project's own SRAM macro models |
| `model/` | the reference model, the vector generator, the phase estimate and the Murphi models of the bank protocol |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/faults/` | scripts that damage a copy of a built file or of the pending list for the sign-off configuration's `[[fault]]` entries |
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
OpenROAD-flow-scripts ASAP7 platform in `$FLOW_HOME`, Python 3, GNU time
(`/usr/bin/time`, for each stage's time and memory) and the machine's
`signoff` command. `signoff` is the project's sign-off: it checks
the bench, coverage and mutants, the netlists, the constraints, the timing of
both modes at both corners, the layout, power and IR drop, DRC and LVS. Only
its SIGNOFF PASS signs the slice off. `make model` needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of CI: vector check, `signoff run --only lock,design,bench,mutants,coverage`, the flow to the placed database, `signoff run --early` on it and the floorplan check |
| `make place` | synthesis to detailed placement in `build/rinca_ufd/` |
| `make final` | on to the clock tree, repair, global routing, a second setup repair on the global routes (`route_repaired.odb`), detailed routing, fill, the ECO and extraction (`final.odb`, `final.def`, `final.v`, `final.spef`) |
| `make eco` | extraction of the routed database in a session of its own (`routed.spef`), then repair of slew, setup and hold against those parasitics, legalization of the new and resized cells, and, where the repair changed anything, a detailed route of the nets that it touched on their updated guides, or of every net where that route fails or leaves markers (`eco.odb`), from which `final.odb` is written |
| `make bus-plan RUN_NAME=...` | the bus plan of the feedthrough, the syndrome and correction buses and the crossbar to each bank, with the stage tables of the hop and the feedthrough, from the final database and its SPEF, written to `doc/bus_plan.rst` with the run named at its head (`make signoff` writes the same plan into the build) |
| `make gds views` | the GDS, and the hand-off views in `build/rinca_ufd/views/`: GDS, LEF abstract, Liberty at SS and at FF (each written in a session of its own, from constraints without port drivers), netlist, SPEF and the SDC of both modes |
| `make views-commit` | copies the text views (LEF, both Liberty files, both SDC files) into `views/` as built; the netlist, GDS and SPEF stay build products |
| `make lef-check` | holds the LEF abstract against the GDS: outline, every pin's layer and shape, supply pins on M9, obstructions |
| `make liberty-check` | reads each Liberty view back into a one-instance top at the port budgets and compares its port figures with the block's own timing at that corner |
| `make unit-cells` | a synthesis that keeps the hierarchy, and the cells and area of each unit (`build/rinca_ufd/unit_cells.txt`) |
| `make signoff` | everything above from the committed files (the bus plan too), then `signoff run signoff/rinca_ufd.toml` in full and the project's own checks: `scan-shift` (every chain of the final netlist shifted in Icarus), `four-state` (no control output unknown after reset, Icarus) and `targets` (utilization, outline, SLVT share, clock latency, SRAM clock lead, pin sides, hop and feedthrough stages in routed timing); it passes when every miss is listed in `signoff/pending` |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make vectors` | writes `tests/cases` again from the model |

`build/` may be a link to a folder outside the checkout. Every stage saves a
database there. A stage runs again when the content of its inputs (scripts,
settings, constraints, RTL and the make variables) changes: each stage keeps
checksums of its inputs in `build/rinca_ufd/inputs/`, and the database of the
stage before it counts by date. Detailed routing and the ECO, whose route may
take every wire again, run with `ROUTE_THREADS` (12), the other stages with
`THREADS` (8). Every stage up to global routing
repeats exactly at a fixed count on one machine; detailed routing did not
(runs R4 and R5), and R18's global route did not repeat on another machine
(R18r).
Each detailed route takes up to 48 GB, so a 48 GB machine needs swap, and
no two detailed routes may run at once. Every stage appends its elapsed time
and peak memory to `build/rinca_ufd/stage_resources.txt`, and the detailed
route writes the checksums of its database and guides to `route_inputs.sha`,
so that two routes can be shown to start from the same inputs (`write_db`
repeats byte for byte).

Each own check is seen to fail by sign-off's faults check. A `[[fault]]`
entry of the sign-off configuration damages one built file in a copy of the
project (the placed or final database, the final netlist or the LEF
abstract) or takes a row out of the pending list there, and then runs the
check's make target with `-o` on that file, so that the copy rebuilds
nothing. The liberty check has no entry, because it fails on the clean views.
The entries have been tried on copies of run R5's products (run record "Own
checks on bad inputs"), except `targets_report_cut`, which cuts the target
report after a listed row and has been tried only by hand (same record,
section Cut report).
