R12: detailed routing on the repaired guides
============================================

R12 ran ``make signoff`` in a fresh clone of commit 7c2c82b with an empty
HOME, 8 threads and 12 for the first detailed route. The commit differs from
R10's content only in ``flow/route_detail.tcl``, which now routes on the
guides that the global route stage repaired against instead of running
``global_route`` again (``r8_global_route_overflow.rst``). A first attempt on
commit 0047644 (R11) was stopped in placement when that cause was found.

The first detailed route of R12 was stopped after 20 minutes of its first
pass by a mistaken reading of a log that had not been flushed. ``make
signoff`` was then started again in the same clone with no file changed, and
reused every stage up to the global route. Stage times below are those of
the run that finished each stage.

Flow
----

Placement and the tree gave exactly R10's figures at 4 threads (placed
-14.4 ps with hold 11.7 ps, after the tree's repair +5.0 ps and hold -4.6 ps
with 9,878 hold buffers). Global routing took 10 overflow iterations (R10: 7)
and read -179.3 ps and hold -56.6 ps before repair, and 0.0 ps and hold
9.4 ps after it, with 390 more hold buffers and no overflow (31.9% of the
tracks in all, M2 54.4%).

The detailed route went from 48,503 violations through 7,729, 5,305, 357,
95, 8, 2 and 2 to 0 in nine passes, in 78 minutes of routing with a peak of
47.8 GB at 12 threads (5,170 s for the stage). Extracted and timed with the
flow's constraints:

============================== ========== ==========
figure at SS (hold at FF)      R10        R12
============================== ========== ==========
guides of the detailed route   new route  repaired
setup worst slack (ps)         -92.7      -19.3
setup TNS (ns)                 -1.44      -0.10
failing endpoints (of 100)     86         17
hold worst slack (ps)          -6.7       -1.0
pins over 320 ps slew          221        33
worst slew (ps)                490        359
register skew (ps)             117.0      100.5
hop stage 4 to 5 slack (ps)    -11.9      -1.9
============================== ========== ==========

The worst paths are again the peel lanes' ``graph_place`` and ``graph_dir``
from the peeler's ``lend_lane`` (-19.3 ps), then the frontier's carry and
buffer words and engine 1's lookup (-6 ps or less). Register skew is the
project's target check on the routed database with its parasitics (flops from
310.3 to 410.9 ps at SS, 87.0 ps at FF).

ECO
---

The ECO read R12's routed database with its extracted parasitics at SS and
FF, buffered 9 nets for slew, resized 15 cells (3 of them to another
threshold voltage) and added 3,826 hold buffers against its 16 ps margin,
then routed every wire again: 49,316, 7,814, 5,385 and then 194, 86 and 0
violations, 6,279 s for the stage with a peak of 49.0 GB by GNU time (8
threads). Its database was extracted and timed with the flow's
constraints and the project's target check outside the run, while the run
went on to the final stage:

============================== ========== ==========
figure at SS (hold at FF)      routed     after ECO
============================== ========== ==========
setup worst slack (ps)         -19.3      -7.8
setup TNS (ns)                 -0.10      -0.03
failing endpoints              17         9
hold worst slack (ps)          -1.0       +11.7
pins over 320 ps slew          33         1 (338 ps)
register skew at SS (ps)       100.5      99.8
register skew at FF (ps)       87.0       87.6
hop stage 4 to 5 slack (ps)    -1.9       -0.3
============================== ========== ==========

The nine failing endpoints are in peel lane 2's visit queue (``visit_read``,
-7.8 ps), the crossbar's ``req_addr[92]`` (-6.3 ps), lane 1's edge and count
registers, and three engine registers (-2.7 ps or less).

Sign-off
--------

The final stage, the GDS, the views and the bus plan of R12 finished, and
``signoff run`` read the final database (signoff 1.6d). Its verdict was
SIGNOFF FAIL:

=================== ======================================================
result              checks
=================== ======================================================
pass                lock, size, placement, structure, grid, design, bench,
                    equiv, crossings, coverage, lvs, parasitics, corners,
                    macros, gatesim, power, constrained, exceptions, sdc,
                    ir, routing, drc, mutants
open (listed)       slack, electrical, goals
fail                rtl, clocks, faults, record
=================== ======================================================

The open items are those of the flow's own figures above: setup -7.8 ps at
SS over 9 endpoints (TNS -0.031 ns, worst from the crossbar's
``req_addr[112]`` into lane 2's ``visit_read[2]``), one pin at 337.9 ps of
slew, and the bench slide of 20,809 cycles.

``clocks`` failed on clock-pin slew at TT: 84 of 16,699 register clock pins
were over the kit's 60 ps, the worst 275.9 ps at ``cor_flip[3]``. The tree
builder's leaf buffer ``clkbuf_3_7_0_u_output.output_clock`` at (108, 140) um
drove correction flops at x 36 to 50 um and y 160 to 175 um, a wire of
92.8 ps. The script cloned the output clock gate along the longer side of
its flops only, so one part still spanned the die's height. Port skew was
57.9 ps at TT and 63.6 ps at FF against 55.6 ps, again at ``cor_flip``, which
the pending row lists.

``faults`` failed because each of the four ``[[fault]]`` entries ran its own
check with ``-o`` before ``make signoff`` had built the final netlist
simulation and the target report, so every command failed without its fault
too. Commit 64a67fc runs the own checks ahead of ``signoff run``. That order
has not yet been seen through a complete sign-off run.

``record`` failed because ``runs/signoff.csv`` still holds run R4's figures,
eleven of the figures that sign-off now records are missing from it, and the
rest moved by more than 2%. The file is to be written from the run that is
signed off.

``rtl`` failed: 7,694 of 16,764 registers differ, 6,185 RTL registers are
unmatched, and 157 RTL and 81 netlist registers have no partner (among them
``u_peeler.u_dispatch.state``, the lanes' ``staged_count`` and
``vertex_pending``, ``u_ingest.group_current`` and ``load_state``, and the
frontier's ``slot_valid``). The SRAM input ``u_ingest.u_ring.u_macro/ce_in``
differs too. The same check passes on R5's final database (commit 569196f)
under the same signoff version. With R12's clock gate clones merged back into
their gates the failure was the same, so the layout is not its cause, and
neither the state encoding nor the synthesis script changed between the two
commits. The cause therefore lies in the RTL commits after the freeze.

The check was run again on the floorplan database of each commit (synthesis
and floorplan at 2 threads, ``--only rtl``), which gave the same pass at
569196f and the same failure at 7c2c82b. It passes at b1cd528, 98c0b1c and
229a09d, with every register proved, and fails first at e220fe3, whose
change to the engine context's address selection is proved equal to its
parent by a Yosys equivalence run of the module (all 280 register bits). The
context's address register is 14 bits wide, but every value written into it
is a 13-bit vertex, so bit 13 never leaves 0 once written. Up to 229a09d
synthesis folded that bit to a constant; from e220fe3 on it keeps it as a
flop that clears itself, 32 flops in all (16,699 flops against 16,667). The
check then pairs the RTL's bit 13 with a live flop, cannot close its proof,
and leaves the state machines and counters that it reaches without partners.
How the check goes from that one free bit to thousands of unmatched
registers was not traced. Commit 32ffba5 declares the register 13 bits wide
and widens it only at the request port; on a scratch clone of 7c2c82b with
that change the check passes with all 16,828 registers proved, and so does a
one-line variant that clears bit 13 on hold. The gate-level simulation check
on 7c2c82b's own netlist (synthesized at 2 threads) passed 24 of 24 runs.

A second ``make signoff`` in the same clone, with the own checks first,
passed scan-shift (16 chains, fifteen of 1,109 or 1,110 flops and one of 62)
and four-state, and the target check failed only on its two listed rows
(register skew 99.8 ps at SS, hop stage 4 to 5 at -0.3 ps). Of sign-off's
checks, lock, size, placement, structure, grid, bench, design, equiv,
crossings, coverage, lvs, parasitics, corners and power had passed, and slack
and electrical were open as before, when the machine was replaced and the
run and its build were lost. That run has no verdict.

Interference during the first run
---------------------------------

While the first sign-off run was going, ``make liberty-check THREADS=4`` was
started in R12's clone. Since the thread count is part of every stage's
input checksum, it rebuilt synthesis through ``cts.odb`` at 4 threads and
replaced ``synth.v`` with a different file. Sign-off's equivalence check had
already read the original netlist, but its gate-level simulation ran on the
4-thread netlist. The final database, GDS and SPEF were not touched. The
original files of synthesis through placement were restored from a copy
with the same checksums, but R12's own ``clock_tree.odb`` and ``cts.odb`` were
lost. The first run is therefore not a clean run, and its gatesim pass is not
a pass of R12's netlist. A flow target must never run at another thread
count in a run's folder while that run goes on.

Not run
-------

The Liberty read-back (``make liberty-check``) of R12's views was stopped and
has no result. The LEF comparison of R12's views passed. R12's bus plan was
built but is not committed, since the run was not signed off and its build
is lost. ``runs/signoff.csv`` was not written from R12.

Stage times
-----------

=============== ========= =========
stage           time (s)  peak (GB)
=============== ========= =========
synthesis       178       0.9
floorplan       71        1.1
scan            14        0.9
power grid      13        0.9
global place    355       2.0
stitch          22        0.9
detailed place  230       3.1
clock tree      379       4.2
tree repair     3,181     4.5
global route    1,387     4.3
detailed route  5,170     48.9
extraction      141       2.4
ECO             6,279     49.0
=============== ========= =========

Both routes ran beside a clock tree trial at 4 threads and swapped near their
peaks. The first detailed route's stopped attempt (20 minutes) is not in the
table.
