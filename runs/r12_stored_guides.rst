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

Not run
-------

The final stage, GDS, views, bus plan, ``signoff run`` and the project's own
checks of R12 had not finished when this record was written, so there is no
sign-off verdict, port skew, IR drop, DRC or LVS figure for R12. The figures
above are the flow's own static timing and the target check, not sign-off's.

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
