R18: the forest store pairs at the core edges
=============================================

R17b's worst setup paths after its second setup repair started in the pocket
between the west core edge and the west forest store pair, and crossed the
pair four times (``r17_route_clock.rst``). The north macro row was centred
in the core, which left about 50 um between each store pair and its edge.
The pocket held 14,189 core cells, and the logic there reached the middle of
the die only across the pair, over which M6 is the only horizontal layer.
The detoured clock nets of R16 lay round the same pair.

The floorplan now places each store pair one channel (19 um with halos) from
its core edge, and leaves the three middle pairs, the south row and the band
where they were. The channel between each store pair and the nearest vertex
bank pair widens from 19 to about 52 um, so the logic beside the stores
joins the middle of the die without crossing an SRAM.

Trial R18 ran the changed floorplan on R16's netlist from a clone at 3
threads, beside R17b's detailed route: floorplan, scan, power grid, global
placement, stitching and detailed placement. Synthesis ran again first,
because the thread count is part of its input sum, and wrote the same
netlist as R16 and the CI rehearsal of 539329c (md5 ``9732dddc…``). Figures
are the flow's own at SS with ideal clocks and placement estimates.

============================== ============== ==============
figure after detailed place    R16 (479f1d7)  R18
============================== ============== ==============
setup WNS                      -20.3 ps       +1.6 ps
setup TNS                      -85.8 ps       0.0 ps
hold WNS                       8.8 ps         8.4 ps
HPWL after legalization        1,133,419 um   1,104,617 um
placed cells without taps      112,215        112,133
design area                    31,355 um2     31,348 um2
============================== ============== ==============

R16's worst placed paths ran from the peel dispatcher's ``lend_lane``
register into the lanes' ``graph_place`` registers; in R18 no path fails.
The store pairs stand at x 21.2 to 54.6 um and 296.9 to 330.3 um (core
edges at 2.16 and 349.38 um). The floorplan check passed on R18's placed
database, and ``signoff run --early`` on it gave SIGNOFF PARTIAL with
placement, exceptions, constrained and sdc passing (lock not applicable).
The placed stage's layout picture, scaled to ``r18_placed.png``, shows cells
in the 19 um edge channels beside both pairs.

Clock tree and global route, at 8 threads
-----------------------------------------

The same floorplan then ran from the clone of a51ee1b (flow inputs equal to
those of c77605f) at the flow's 8 threads: stitching, detailed placement,
the clock tree, the tree's repair, global routing and the second setup
repair (``make route_repair``). Detailed placement at 8 threads gave the
3-thread figures again (setup +1.6 ps, hold 8.4 ps). Figures are the flow's
own at SS for setup and FF for hold, on the placement estimates up to the
tree's repair and on the global routes after it.

===================================== =============== ===============
figure                                R17b (539329c)  R18
===================================== =============== ===============
after the tree's repair: setup        not read        +0.9 ps
after the tree's repair: hold         not read        3.1 ps
global route: overflow at its end     0               0
global route: setup, before repair    -377.0 ps       -21.3 ps
global route: TNS, before repair      -61.1 ns        -0.33 ns
global route: hold, before repair     -97.5 ps        -7.4 ps
cells moved off detoured clock nets   not read        0
leaf pads after the clock passes      3,719           2,455
flops of clk after the passes         390.1-415.8 ps  376.5-414.3 ps
setup after the passes                -252.6 ps       -37.9 ps
nets buffered toward far loads        370             212
setup repair: start, own end          -549.7, -15.4   -37.8, +25.9 ps
end of the global route stage: setup  -125.1 ps       +9.8 ps
end of the global route stage: hold   -1.3 ps         -0.4 ps
second setup repair: setup            -68.0 ps        +28.7 ps
second setup repair: TNS              -0.4 ns         0.0 ns
second setup repair: hold             -1.3 ps         -0.4 ps
global route stage: time, peak        5,353 s, 4.8 GB 3,446 s, 5.0 GB
second setup repair: time, peak       924 s, 4.1 GB   300 s, 4.2 GB
cells without taps after the repair   not read        130,526
design area after the repair          not read        33,277 um2
===================================== =============== ===============

The global router needed six extra iterations to clear its first overflow
and ended with none; its first route took 281 s against R17b's 832 s. With no
clock net detoured late, the route stage's first pass moved no clock cell,
and the pads fell by a third. The flops of ``clk`` spread 37.8 ps on the
global routes against R17b's 25.7 ps, within the 80 ps of the register skew
target; the spread is the flow's own figure, not the project's target check.

R18's setup after the second repair is 1.3 ps short of the 30 ps with which
detailed routing is meant to start. Its detailed route started on that
database (``make route`` at the flow's 12 threads), since no path is below
zero and only one endpoint is below the margin. The hold repair of the
global route stage took 1,266 s for one buffer (R17b: 1,496 s for four).

Detailed route, stopped
-----------------------

``make route`` (the router's own iterations, 12 threads) started on R18's
repaired database at 01:33 UTC, with nothing else running. Pin access took
7 min 7 s. The session had to land with no run going, so the route was
stopped at 05:21 UTC, at 90% of iteration 2; it has no routed
database.
Figures are the router's own.

========================= ============== ============== ==============
iteration                 R18            R17b           R14
========================= ============== ============== ==============
0: violations             59,913         69,482         49,507
0: elapsed                69 min         64 min         48 min
1: violations             10,391         13,349         7,554
1: elapsed                78 min         92 min         62 min
2: violations             7,965 at 90%   10,356         5,258
2: elapsed                59 min to 90%  63 min         33 min
router's peak memory      47.8 GB        47.8 GB        47.8 GB
stage peak (GNU time)     49.0 GB        49.0 GB        48.9 GB
stage time                13,653 s,      14,752 s,      10,771 s,
                          stopped        stopped        finished
========================= ============== ============== ==============

R18's first two iterations left fewer violations than R17b's and more than
R14's, most of them on M2 and M3 (after iteration 1: 3,615
end-of-line keep-out and 844 spacing violations on M2, 1,602 spacing on M3).
The machine's swap held up to 10 GB while the router held 47 GB. At 90% of
iteration 2 R18 had 7,965 violations, against R17b's 10,356 and
R14's 5,258 after theirs; R14's fourth iteration then fell to 170.

Rebuilt on another machine (R18r)
---------------------------------

The build folder did not survive a change of machine, so ``make
route_repair`` ran again from commit 3b43cea's flow inputs (equal to R18's)
at the flow's 8 threads, from synthesis on, on a machine of the same kind
with 48 GB and no swap. Detailed placement and the tree's repair gave R18's
figures again, but the global route did not, and the stages after it
differ. The global route stage was then run a second time on this machine
from the same ``cts.odb``, in a scratch build folder, and wrote a
``route_global.odb`` equal byte for byte to the first (sha256 66bfdab3...),
with the same figures at every step, in 2,034 s against 2,411 s.

===================================== =============== ===============
figure                                R18             rebuilt
===================================== =============== ===============
detailed placement: setup, hold       +1.6, 8.4 ps    +1.6, 8.4 ps
after the tree's repair: setup, hold  +0.9, 3.1 ps    +0.9, 3.1 ps
global route: extra iterations        6               8
global route: overflow at its end     0               0
global route: setup, before repair    -21.3 ps        -16.7 ps
global route: hold, before repair     -7.4 ps         -5.1 ps
cells moved off detoured clock nets   0               0
leaf pads after the clock passes      2,455           2,485
flops of clk after the passes         376.5-414.3 ps  379.8-415.7 ps
setup after the passes                -37.9 ps        -36.7 ps
nets buffered toward far loads        212             208
setup repair: own end                 +25.9 ps        +26.6 ps
hold repair                           1 buffer,       1,529 buffers,
                                      1,266 s         967 s
end of the global route stage: setup  +9.8 ps         +25.4 ps
end of the global route stage: hold   -0.4 ps         6.5 ps
second setup repair: setup, TNS       +28.7 ps, 0     +24.2 ps, 0
second setup repair: hold             -0.4 ps         9.3 ps
global route stage: time              3,446 s         2,411 s
second setup repair: time             300 s           142 s
===================================== =============== ===============

The hold repair started at -9.2 ps on 1,541 endpoints, most of them scan
inputs (the first, ``g_engine[0].u_engine.g_context[4].u_context.path[4]``),
and ended at 10.0 ps with 1,529 buffers. After the second repair the worst
setup paths start at the ``syn_valid`` input and end in the ingest's
``held`` and ``previous`` registers and ``rounds_held`` (+24.2 to +28.8 ps),
with an engine's lookup at +30.1 ps. The rebuilt database is 5.8 ps short of
the 30 ps margin and meets hold, where R18 was 1.3 ps short and missed hold
by 0.4 ps. The global route repeats on one machine at a fixed thread count
but did not repeat across the two machines, so a run's figures stand for
the machine that made them. Its detailed route was not started, because it
needs about 49 GB (above) and this machine has 48 GB without swap.

Not done
--------

* R18 has no routed database, so no extracted, ECO or sign-off figure.
  Whether its route converges as R14's did is not known. The rebuilt
  database was not routed either.
* The cause of the global route's difference between the two machines was
  not found; the earlier machine's databases were lost with it.
* The store pairs' outer pin edges face 19 um channels at the core edges;
  the global route ended without overflow, but the channels' own congestion
  was not read from the congestion map.
* The worst paths after the second repair were not grouped by unit.
* The flops' spread is on the global routes; the project's skew target check
  and sign-off's clock checks were not run.
