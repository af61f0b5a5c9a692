Run records
===========

Every run below was made on a machine of this kind (15 cores, 48 GB) from
the commit named. R18r is R18's flow rebuilt on another such machine. Figures at
placement are at the slow corner (SS, 0.63 V, 100 C) with 5% derate on cells
and nets, 10% on the SRAMs and 33 ps of setup uncertainty, with ideal clocks
and parasitics estimated from placement.

==== ========= ============================ ======== ======== ======== ======== ======== ======== ==========
run  commit    stage reached                WNS (ps) TNS (ns) hold WNS overflow DRC      cells    area (um2)
==== ========= ============================ ======== ======== ======== ======== ======== ======== ==========
R1   bd1c369   detailed placement, stitched -343.9   -456.7   7.7      not run  not run  107,709  30,360
R2   72213e3   global route after placement -17.5    -1.9     7.7      0        not run  108,232  30,458
R3   8984260   routed, full sign-off        -63.1    -10.9    -2.0     0        2 router 124,296  32,176
R4   34758d1   ECO, full sign-off, one make -207.9   -9.1     5.2      0        0        122,364  32,143
R5   569196f   ECO, full sign-off, one make -245.5   -12.0    4.5      0        0        122,365  32,142
R6   3f931f4   global route, 6 threads      -18.6    -0.1     -3.7     0        not run  124,923  30,502
R7   04f2131   global route, trial          -134.8   -1.3     -22.7    0        not run  not run  not run
R7b  04f2131   global route, trial          -79.6    -1.8     -10.2    0        not run  not run  not run
R8   59c5c53   global route, stopped        +1.7     0.0      0.5      not read not run  not run  32,787
R9   bd32920   global route, trial, stopped -459.1   -211.4   -131.8   0        not run  not run  32,806
R10  3bd3425   detailed route, trial        +0.1     0.0      9.0      0        0 router not run  not read
R11  0047644   placement, stopped           not read not read not read not run  not run  not run  not run
R12  7c2c82b   ECO, sign-off FAIL           -7.8     -0.0     11.7     0        0 router not read not read
R13  761e2d3   global route, trial          +0.6     0.0      7.2      0        not run  not read 33,068
R14  d9e7f8a   routed, ECO not finished     -14.7    -0.2     -26.2    0        0 router not read 33,031
R15  d46abf2   global route, trial          -154.9   -65.1    -46.0    0        not run  not read 33,241
R16  479f1d7   clock tree repair, trial     +12.4    0.0      5.4      not run  not run  not read 32,961
R17  a8ec0be   global route, stopped        -445.7   -50.7    -17.0    0        not run  not read not read
R17b 539329c   detailed route, stopped      -68.0    -0.4     -1.3     0        not run  not read not read
R18  885db94   detailed route, stopped      +28.7    0.0      -0.4     0        not run  130,526  33,277
R18r 885db94   second setup repair, rebuilt +24.2    0.0      9.3      0        not run  130,691  33,290
==== ========= ============================ ======== ======== ======== ======== ======== ======== ==========

Cells are the placed standard cells without taps. Area is the placed design
area (standard cells, taps and macros). Global routing, and so the overflow
figure, was not run on R1. WNS, TNS and hold are the figures after detailed
placement for R1 and R2. For R3, R4 and R5 they are sign-off's, in the func
mode with extracted parasitics and propagated clocks (setup at SS, hold at
FF), and the DRC column gives the router's markers (R4 and R5: after the
ECO's route); the KLayout deck found none beyond the rules that stock blocks
break. R6 is a trial at 6 threads: its figures are the flow's own after repair
at global route, its cells the detailed placer's count there, and its area
the design area at placement. R7 and R7b are trials of the closure flow
changes on the RTL of 04f2131, with files of its clone changed between stages; its
figures are the flow's own after repair at global route, and its cell count
and area were not taken (``r7_flow_trial.rst``).
R8 was a ``make signoff`` stopped in global routing's overflow iterations: its
figures are the flow's after repair at the clock tree, and its area the
design area there. R9 and R10 are trials at 4 threads: R9's figures are
global route's before repair, where it was stopped, and its area the design
area after the tree's repair; R10's are the flow's own after repair at global
route, and its DRC figure the detailed router's markers; R10 was not
extracted (``r8_global_route_overflow.rst``). R11 was a ``make signoff`` of
0047644 stopped in placement once the cause of R10's routed miss was found.
R12's figures are the flow's own after the ECO, extracted, with the flow's
constraints (TNS -0.03 ns); its sign-off ended in SIGNOFF FAIL
(``r12_stored_guides.rst``). R13 took the chained clock tree of 761e2d3 to
global route on the RTL of R12 at 8 threads, and R14 the same tree to global
route on the corrected RTL of d9e7f8a; their figures are the flow's own
after repair, and their area the design area after the tree's repair
(``r13_clock_chains.rst``). R14 was then routed: its figures are now the
flow's own on the routed database with extracted parasitics, before the ECO,
which did not finish within the session, and its DRC figure is the detailed
router's markers (``r14_routed.rst``). R15 took the flat-gate tree of
d46abf2 to global route on a placement from a synthesis that did not repeat
R14's; its figures are the flow's own after repair, and its area the design
area after the tree's repair. R16 is the flow of 479f1d7, whose synthesis
repeats, through the tree's repair; its figures are the flow's own there
(placement: -20.3 ps with ideal clocks), and its area the design area after
the tree's repair (``r15_flat_tree.rst``). R17 and R17b took R16's
database after the tree's repair into the global route stage of a8ec0be and
539329c, which balance the clock tree again on the global routes. R17
stopped with a tool error at its first repair after the clock passes; its
figures are the flow's own after the passes, before repair. R17b's are the
flow's own after the second setup repair of 197a906, run on its global
route stage's database; after the global route stage alone they were
-125.1 ps, -2.1 ns and -1.3 ps. Its detailed route was stopped in its
fourth iteration with 8,247 violations, so it has no routed figure
(``r17_route_clock.rst``).
R18 placed R16's netlist on the floorplan of 885db94, which moves the
forest store pairs to the core edges, at 3 threads (setup +1.6 ps, TNS 0 and
hold 8.4 ps with ideal clocks, 112,133 cells, 31,348 um2), and again at
8 threads with the same figures, from which it went on through the clock
tree and global routing; its figures are the flow's own after the second
setup repair on the global routes, and its cells and area those of that
database. Its detailed route was stopped at 90% of its third iteration with
7,965 violations, so it has no routed figure (``r18_store_edges.rst``).

Records:

* ``own_check_faults.rst``: the sign-off configuration's fault entries, each
  of which plants a bad input for one of the project's own checks, and their
  run on R5's products.
* ``r7_flow_trial.rst``: the closure flow changes to global route, the
  clock tree's spread and the clock nets on M4.
* ``r8_clock_tap_trials.rst``: tap buffers and smaller gate clones in the
  clock tree, none kept.
* ``r8_global_route_overflow.rst``: the overflow at global route under the
  packed correction pins, and the spread pins.
* ``r12_stored_guides.rst``: detailed routing on the guides that global
  routing repaired against.
* ``r13_clock_chains.rst``: clock gates and SRAMs on buffer chains of their
  own, five tree trials, and the tree on the corrected RTL.
* ``r14_routed.rst``: the chained tree through detailed routing, the clock
  nets that the router ran long, and three more tree trials.
* ``r15_flat_tree.rst``: flat clock gates and leaf groups padded to one
  arrival, clock nets on M4 to M7, and the synthesis that did not repeat.
* ``r17_route_clock.rst``: the clock nets that the global router detours
  over the west forest store SRAMs, and the clock tree balanced again on the
  global routes.
* ``r18_store_edges.rst``: the forest store pairs moved from the middle of
  the north row to the core edges, judged at placement.

* ``r1_first_placement.rst``: the first placement of the full slice, the
  engine count and the timing diagnosis.
* ``r2_timing_repair.rst``: timing repair at placement, and the feedthrough
  band after a global route.
* ``r0_bench_throughput.rst``: the slide-cycle iterations measured by the
  bench before placement.
* ``r0_mutants_yosys_read.rst``: the mutant check that could not start, and
  why.
* ``r0_coverage.rst``: line and branch coverage of the bench runs, the arms
  excluded and those still open.
* ``r3_clock_tree_route.rst``: the clock tree, routing and the first full
  sign-off run, with its failures.
* ``r4_frozen_rtl.rst``: the frozen RTL through the whole flow with the ECO,
  in one ``make signoff`` from a clean clone, and the cause of its setup miss.
* ``r5_clean_signoff.rst``: R4's commit again, in one ``make signoff`` from a
  clean clone with no change during the run.
* ``r6_graph_stage_trial.rst``: the peel lanes' decode and probe registers and
  the tap limit of the clock tree, tried to global route.
* ``mutant_survivors.rst``: what each surviving mutant does, and the bench
  checks that now catch those that change the decoder's timing, the peel
  lanes' credit count among them.
* ``bench_engine_scaling.rst``: the workload stream on all engines and on
  half of them, at ENGINES = 4 and in a scratch build at ENGINES = 8.

CI rehearsal
------------

``.ci/run`` ran in a fresh clone of commit bc1fa21 with an empty HOME and
finished with exit 0 in 30 minutes 45 seconds (8 threads), beside run R5's
ECO: design, bench, coverage and mutants passed (mutants 554 s, 28 of 30 and
19 of 20), the lock was not compared because that clone had no locked limits
beside it, placement reached setup -2.6 ps and hold 8.3 ps with ideal clocks,
``signoff run --early`` passed, and the floorplan check printed ``floorplan
check: clean`` (15 chains of 1,050 or 1,051 flops on ``clk``, one of 62 on
``pclk``).

An earlier rehearsal:

``.ci/run`` ran in a fresh clone of commit 8a025f0 with an empty HOME and
finished with exit 0 in 31 minutes 39 seconds (8 threads): lock, design,
bench and mutants passed (mutants 595 s), the flow reached the placed
database with the same figures as R1 (setup worst slack -343.9 ps, hold
7.7 ps), ``signoff run --early`` passed lock, placement taps, exceptions,
constrained and sdc, and the floorplan check printed ``floorplan check:
clean``, with 15 chains of 1,001 or 1,002 flops on ``clk`` and one of 62 on
``pclk``.

The floorplan check was also run on a copy of the placed database with the
ring buffer turned to R180. It exited 1 with::

    FAIL u_ingest.u_ring.u_macro has no keep-out: row ROW_1_1 reaches into its halo
    FAIL u_ingest.u_ring.u_macro is placed R180

A second rehearsal, in a fresh clone of commit 72213e3 (timing repair at
placement), finished with exit 0 in 39 minutes 20 seconds and reproduced R2
exactly (setup worst slack -17.5 ps, TNS -1857.9 ps, hold 7.7 ps, 2,972 SLVT
cells), with lock, design, bench, mutants (584 s), the early run and the
floorplan check all passing.

A third rehearsal, in a fresh clone of commit 6941525 (coverage in the
function checks, the flow's stages by content), finished with exit 0 in 33
minutes 48 seconds and reproduced R2's placement exactly (setup worst slack
-17.5 ps, hold 7.7 ps, 2,972 SLVT cells), with lock, design, bench, coverage,
mutants (542 s), the early run and the floorplan check all passing.
A fourth, of commit 2c1d762 (the shift constraints holding both resets
released), finished with exit 0 in 38 minutes 33 seconds with the same
figures and every step passing.

A rehearsal of commit 93cf639 (the bitmap frontier, the engine timing change
and the closure flow changes), in a fresh clone with an empty HOME, finished
with exit 0 in 39 minutes 22 seconds: lock, design, bench (16 of 16),
coverage and mutants (551 s) passed, the floorplan check read the frozen
outline at 48.77% and printed ``floorplan check: clean``, and the early run
passed. Its placement read setup -95.1 ps (TNS -8.7 ns) and hold 8.2 ps with
ideal clocks, against -5.6 ps for the RTL of 04f2131 in R7: the worst paths
run from an engine's ``req_op`` through the crossbar's grant and the new
frontier's append handshake into ``app_vertex``.
A rehearsal of commit a0a6287 (the peel count in SLIDE_CYCLES and the
bench's new checks) finished with exit 0 in 35 minutes 47 seconds, with every
step passing: mutants 90% and 100% of the control set, the floorplan check
clean at 48.84%, and placement at setup -54.1 ps (TNS -3.4 ns) and hold
8.1 ps with ideal clocks.
A rehearsal of commit 85da57a (the grant path commits d94f44c to e220fe3,
the own checks' fault entries and the bank pair check) finished with exit 0
in 26 minutes 13 seconds, without the locked limits beside the clone, so the
lock was not compared: design, bench (16 of 16, 62 s), coverage and mutants
(460 s) passed, the early run and the floorplan check passed, and placement
read setup -7.7 ps (TNS -15.4 ps) and hold 8.3 ps with ideal clocks. The
floorplan read 48.99% against the 49% at which it stops, so the frozen
outline has no room left for more logic.
A rehearsal of commit 3bd3425 (the correction pins spread along the top
edge), with the locked limits beside the clone, finished with exit 0 in 23
minutes 59 seconds: lock, design, bench, coverage and mutants passed, the
early run and the floorplan check passed at 48.99%, and placement read setup
+0.7 ps and hold 8.5 ps with ideal clocks at 8 threads.
A rehearsal of commit d38feeb (the half-engine workload run, the
listed-misses guard and the document corrections), on a newly set-up machine
without the locked limits beside the clone, finished with exit 0 in 24
minutes 13 seconds: design, bench (16 of 16, 56 s), coverage and mutants
(438 s, the three known survivors) passed, the early run and the floorplan
check passed, and placement read setup +1.6 ps and hold 8.4 ps with ideal
clocks at 8 threads, R18's figures.
A rehearsal of commit 11fc018 (the workload peel bound), on a machine without
the locked limits beside the clone, finished with exit 0 in 2,352 s: design,
bench (16 of 16, 100 s), coverage and mutants (658 s, the three known
survivors) passed, the early run and the floorplan check passed, and
placement read setup +1.6 ps and hold 8.4 ps with ideal clocks at 8 threads.
