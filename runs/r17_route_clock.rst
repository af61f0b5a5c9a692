R16 to R17b: the clock tree balanced again on the global routes
================================================================

R16's database after the tree's repair (479f1d7, ``r15_flat_tree.rst``) was
taken into the global route stage three times on this machine at 8 threads:
R16's own stage, stopped after its first global route; R17 (a8ec0be), which
stopped with a tool error after its clock passes; and R17b (539329c). Each
began from R16's ``cts.odb``. R17 and R17b ran from clones whose build
folder held copies of R16's stages up to the tree's repair. The stages'
input sums for the clock tree and its repair were removed from those copies,
so these two stages were not run again; the clock tree stage's change in
a8ec0be only moves procedures (below). Figures are the flow's own, or a
scratch script's where named, at SS unless a corner is given.

R16 at global route
-------------------

R16's global route stage read, after its first global route and before any
repair: setup -377.0 ps, TNS -61.1 ns, hold -97.5 ps, against +12.4 ps,
0.0 ns and 5.4 ps after the tree's repair at the placement estimate. It was
stopped there. A scratch script routed R16's ``cts.odb`` afresh with the
same layer settings and read the flop clock pins of ``clk`` at SS, SRAMs
aside:

=========================== ==========
figure at SS                fresh route
=========================== ==========
flop clock pins             16,605
earliest                    360.3 ps
1st percentile              373.1 ps
median                      387.7 ps
99th percentile             485.0 ps
latest                      594.6 ps
spread                      234.3 ps
=========================== ==========

The latest flops were the output stage's accumulator and ``cor_flip``. A
second scratch script read, with placement estimates and then on a fresh
global route, the arrival at every clock cell's input and output and at
the loads of its net, and ranked the nets by the growth of their own delay.
Six nets gave almost all of it:

================================ ===== ======= ========= ============= =============
net                              loads hpwl    routed    net delay,    net delay,
                                       (um)    (um)      estimate (ps) routed (ps)
================================ ===== ======= ========= ============= =============
``clknet_4_4__leaf_clk``         9     174.1   418.9     29.5          201.8
``clknet_7_47__leaf_clk_regs``   4     56.8    238.8     5.7           73.0
``clknet_4_5__leaf_clk``         10    95.0    260.5     27.1          92.0
``clknet_7_37__leaf_clk_regs``   6     62.7    206.3     9.4           62.6
``clknet_7_46__leaf_clk_regs``   4     90.5    200.6     16.5          53.6
``clknet_7_44__leaf_clk_regs``   6     67.3    198.4     9.7           43.9
================================ ===== ======= ========= ============= =============

All six lie in x 40 to 105 um and y 20 to 175 um, round the west pair of
forest store SRAMs. The first is a net of the gate tree, whose slow edge
also took the gate tree's leaf buffers behind it from about 44 to about
92 ps each. ``clknet_7_47__leaf_clk_regs`` drives from (51, 164) to loads at
(95, 159) and (96, 162) across the top of the store pair; its guides run
south on M5 along x 42 um to y 100, east on M6 between y 97 and 116, and
north again on M5 along x 95 um. Over the SRAMs M4 is blocked, so M6 is the
only horizontal layer that a clock net may take there, and the first route
needed 13 extra iterations to remove overflow. The leaf groups' middles,
from the same script:

================== ========= ========= ========= ========= =========
groups' middles    earliest  median    p90       p98       latest
================== ========= ========= ========= ========= =========
placement estimate 355.8 ps  372.9 ps  380.6 ps  383.6 ps  393.1 ps
fresh global route 370.6 ps  387.6 ps  401.4 ps  469.2 ps  622.9 ps
================== ========= ========= ========= ========= =========

The clock balance on the global routes
--------------------------------------

a8ec0be moves the clock tree stage's procedures into
``flow/clock_balance.tcl``. The clock tree stage was run again with it on
R16's placement (scratch build, 8 threads): its log figures, skew report and
timing report were the same as R16's.

The global route stage now reads every clock cell's input arrival with
placement estimates, routes, and moves each buffer or gate that a detoured
net makes later than 25 ps on its own to the nearest-timed point of an
ungated net of its clock within 30 um. It then pads the leaf groups again
against the global routes, toward the 0.98 quantile, with an incremental
route after each pass (specification, "Clock tree").

R17 (a8ec0be) moved 43 of the 52 cells found (the other nine, all gate tree
leaf buffers behind ``clknet_4_4__leaf_clk`` and ``clknet_4_5__leaf_clk``,
had no point within 30 um). Its passes:

====== ========================= ================== =======
pass   groups changed            flops at SS        pads
====== ========================= ================== =======
before                           370.6 to 622.9 (1) 2,203
0      43 cells moved            350.1 to 426.1 (2) 2,203
1      1,769 (target 413.8 ps)   390.2 to 461.3     4,494
2      37                        399.3 to 426.9     4,517
3      3                         399.3 to 425.4     4,518
====== ========================= ================== =======

(1) Groups' middles on the scratch script's fresh route of the same
database. (2) Groups' middles.

After its passes R17 read setup -445.7 ps, TNS -50.7 ns and hold -17.0 ps,
before repair. Its first repair then stopped with ``EST-0104, inconsistent
parasitics state``. In OpenROAD's public estimator source, an estimate of
the parasitics makes the estimator mark every net that a later edit touches,
a repair command refuses to start while a net is marked, and only the end of
a repair clears the marks and stops the marking until the next estimate.
539329c runs ``repair_design`` inside each pass's incremental route before
the pass edits the tree.

R17b
----

R17b (539329c) ran the stage to its end. The repair in each pass inserted
680 buffers on 332 nets in pass 0 and 35 on 23 nets in pass 1, so its
routes, and its passes, differ from R17's:

====== ========================= ================== =======
pass   groups changed            flops at SS        pads
====== ========================= ================== =======
0      43 cells moved            330.7 to 461.6 (2) 2,203
1      1,447 (target 404.9 ps)   379.1 to 420.2     3,680
2      42                        390.1 to 415.8     3,718
3      1                         390.1 to 415.8     3,719
====== ========================= ================== =======

After the passes, before the stage's repair: setup -252.6 ps, TNS -21.2 ns,
hold -13.4 ps. The worst setup paths run from peel lane 0's ``lend_lane``
register to the engines' ``req_addr`` registers, with 1,271 ps of data path.
On that path the capture clock arrives 43.0 ps before the launch clock,
since the check times the launch branch late and the capture branch early
with the 5% derate; 14.5 ps of it comes back as reconvergence pessimism.

The stage's repair then ran as before (flow's own figures at SS for setup and
FF for hold, with the global routes' parasitics):

================================ ========== ========== ==========
figure                           R15 (1)    R17b       R17b step
                                                       ends at
================================ ========== ========== ==========
first global route               671 s      977 s      977 s
clock passes                     not run    4          2,481 s
electrical repair                651 s      503 s      2,984 s
setup repair                     1,163 s    771 s      3,755 s
hold repair                      2,706 s    1,496 s    5,251 s
whole stage                      5,326 s    5,353 s
setup WNS after the stage        -154.9 ps  -125.1 ps
setup TNS after the stage        -65.1 ns   -2.1 ns
hold WNS after the stage         -46.0 ps   -1.3 ps
overflow                         0          0
================================ ========== ========== ==========

(1) d46abf2 on another netlist (``r15_flat_tree.rst``), for scale only.

The setup repair's own table ended at a worst slack of -15.4 ps, against its
30 ps margin; it inserted
123 buffers and resized 1,671 cells (1,318 of them by threshold voltage).
The hold repair found 1,393 endpoints below its 10 ps margin (worst
-13.4 ps), inserted 4 buffers and ended at 3.1 ps, short of its margin. After
the last incremental route and legalization, setup read -125.1 ps: the
five worst paths run from one unnamed register (``_194629_``) into the
engines' ``req_addr`` and ``req_data`` registers. On the worst, a ``BUFx2`` that the
repair placed drives 40.0 fF (267.0 ps of slew), and one wire of 41.4 fF
takes 134.1 ps to the buffer at its end. Its capture register's leaf buffer
is one of those moved onto a leaf net of the gate tree
(``clknet_leaf_55_clk``); the gate tree and the register tree part at the
port, so the check gives back no reconvergence pessimism on that path.
The stage's peak memory was 4.8 GB.

Second setup repair
-------------------

A scratch script read R17b's ``route_global.odb`` with its stored guides,
which reproduced the stage's -125.1 ps, and repaired setup once more with
the nets routed incrementally: -68.0 ps. 197a906 makes that a flow stage of
its own (``flow/route_repair.tcl``), which ran on R17b's database from the
clone at 8 threads in 924 s (4.1 GB):

================================ =========== ===========
figure                           R17b global R17b second
                                 route stage setup repair
================================ =========== ===========
setup WNS at SS                  -125.1 ps   -68.0 ps
setup TNS at SS                  -2.1 ns     -0.4 ns
hold WNS at FF                   -1.3 ps     -1.3 ps
buffers inserted                             61
cells resized                                892 (778 by
                                             threshold
                                             voltage)
================================ =========== ===========

The repair's own table ended at -67.2 ps, so the last legalization and
incremental route moved this stage's result by under 1 ps. Every net kept
its guides. The worst paths now run from engine 0's ``req_addr[0]`` register
into the top ``req_addr`` registers and peel lane 1's counters, with about
1,020 ps of data path, of which the two buffer stages on its longest wires
take 63.9 and 97.3 ps. A scratch script read the places of the worst
path's cells: it starts at (27.5, 113.7) um, in the pocket between the west
core edge and the west forest store pair, runs east past the pair to
x 240 um, comes back west to (32.2, 143.9) um in the pocket, and ends at
(101.6, 138.8) um east of the pair, so it passes the pair four times. The
west pair stands at x 54.2 to 87.6 um and y 91.0 to 175.0 um; in
``route_repaired.odb`` the pocket west of it (x below 50 um, y above 85 um)
holds 14,189 core cells: 12,348 of them with names from the flattened top
level, 798 of the peeler, 761 of engine 0, 132 of the ingest and 124 of
the output stage. Every connection of that logic to the middle of the die
passes the pair, over which M6 is the only horizontal layer that M4's
blockage leaves.

Detailed routing of R17b
------------------------

R17b's ``route_repaired.odb`` went into ``make route`` (the flow of 236bfdd,
12 threads) in a later session, with nothing else running for most of it;
R18's placement ran beside it at 3 threads. Pin access took 5 min 23 s
(1 h 4 min of processor time). The router's log:

=========== ============== ========== ======== ==============
iteration   violations     elapsed    memory   R14's violations
=========== ============== ========== ======== ==============
0           69,482         64 min     45.0 GB  49,507
1           13,349         92 min     44.0 GB  7,554
2           10,356         63 min     42.1 GB  5,258
3, at 30%   8,247          12 min     45.5 GB  170 at its end
=========== ============== ========== ======== ==============

The route did not converge as R14's had, and it could not end within the
session, so it was stopped in its fourth iteration, after 14,752 s for the
stage with a peak of 49.0 GB by GNU time. Up to 15 GB went to swap while
R18's placement ran beside it. R17b has no routed database, and the
violations by layer after iteration 1 were mostly end-of-line keep-out,
spacing and shorts on M2 and M3. Why this database routes worse than R14's
(3,719 clock pads against R14's chained tree, and the repairs on the global
routes) was not read.

Where the router's memory goes
------------------------------

Two scratch runs of the same route, stopped early, tested whether the
memory is held by the allocator rather than by the router. With glibc's
arenas limited to two (``MALLOC_ARENA_MAX=2``), pin access alone used 2.5 h
of processor time against about one hour, with up to 221,000 context
switches a second, and the run was stopped before its first iteration. The
virtual machine's processors then lost about 60% of their time to the host
(steal time in ``vmstat``), so only its processor time is compared. With
jemalloc preloaded, pin access took 3 min 59 s and the first iteration grew
from 24.5 to 36.2 GB in four minutes, as R14's did with glibc (19.5 GB at
10% and 31.3 GB at 20%). The memory is therefore live data.

In OpenROAD's public router source (``FlexDR.cpp``), each iteration makes
all its work units up front and runs them in four checkerboard groups. A
group's units, up to 1,024 at once, all finish before any of them commits its
result and is freed. The die has 616 by 310 global routing cells of
0.57 um, so the 7-cell units number about 3,960 and a group about 990, which
all run as one batch. Each unit reads its box with a 2 um margin on each
side (the router's ``MTSAFEDIST``). In R14's log the memory rises to
39.2 GB at 30% of the first iteration and stays there, as a group of about a
quarter of the die held at once predicts. The thread count does not change it (R8: past 38 GB at
4 threads), and the tool gives no setting for the batch size. Larger global
routing cells would make fewer, larger units with less margin in all, but
they also change the global route; that was not tried. Larger units of the
same global routing cells were tried instead (next section).

Larger work units, first iteration only
---------------------------------------

The router's single-step mode (``detailed_route -single_step_dr``, then one
``drt::step_dr`` call an iteration with the unit size, offset and costs of
the router's first iteration) lets a Tcl script choose the unit size. Two
scratch runs on R17b's ``route_repaired.odb`` at 6 threads, beside R18's
clock tree and global route stages, ran the first iteration with larger and
smaller units than the default 7 global routing cells. A watchdog stopped a
run past 30 GB (38 GB for the second), so that R18's stages kept their
memory. Figures are the router's progress lines, and the peak is the
resident size that the watchdog read every 30 s.

====================== ============== ============== ==============
first iteration        5-cell units   10-cell units  R17b, 7 cells
====================== ============== ============== ==============
threads                6              6              12
units (about)          7,690          1,920          3,960
memory at 10%          24.1 GB        12.9 GB        19.5 GB
memory at 20%          not reached    20.7 GB        31.4 GB
memory at 30%          not reached    25.6 GB        39.1 GB
memory at 70%          not reached    28.3 GB        43.5 GB
violations at 30%      not reached    12,733         15,317
violations at 70%      not reached    24,680         31,088
elapsed at 70%         not reached    60 min         34 min
peak resident size     30.7 GB        29.5 GB        47.8 GB
how it ended           stopped past   stopped at     finished with
                       30 GB, ~12%    70%            69,482
====================== ============== ============== ==============

Each unit held about 25 MB with 5-cell units, 30 MB with 7 and 40 MB with
10, about 0.45 to 0.53 MB for each square micron of its box with the 2 um
margin (47, 64 and 94 um2). A group's units all stay in memory until the
group ends, so the margin makes small units dear: the 5-cell units held more
at 10% than the default ones, and the 10-cell units held about a third less
at the end of the first group (30%), with a sixth fewer violations there and a
fifth fewer at 70%. At 6 threads
against 12, the 10-cell units reached 70% in 60 min against 34 min, so they
were not slower for each thread.

The 10-cell run was stopped at 70% to free the memory for R18's detailed
route, so its violations after the first iteration, the later iterations and
whether such a route converges are not known. The flow's detailed routing
stage still runs the router's own iterations; a route in the single-step
mode would be a flow change and needs a full route to judge.

Not done
--------

* R17b's detailed route was stopped in its fourth iteration (above), so it
  has no routed, extracted or signed-off figure.
* The flops' spread at global route is the flow's own figure at the global
  routes' parasitics. Detailed routing and extraction may move it again; the
  sign-off clock checks were not run.
* The pads rose from 2,203 to 3,719, which adds about 25 ps of insertion
  delay to most groups. The SRAM chains were not aimed again after the
  passes.
* A cell may move onto a net of the other tree of ``clk``. The two trees
  part at the port, so such a move costs a path between them all its
  reconvergence pessimism.
* The setup repair's own figure and the global route stage's figure after
  its last incremental route differ by about 110 ps (R15: by 84 ps). The
  second repair takes back about half of it; which moves of the
  legalization and which reroutes cause the loss was not read.
* Setup is still 68.0 ps short of zero and 98.0 ps short of the 30 ps
  margin that detailed routing is meant to start with.
* The detours over the west store pair were not removed at their cause;
  the passes move the cells behind them.
