R4: frozen RTL, ECO in the chain, full sign-off from a clean checkout
=====================================================================

R4 is the first ``make signoff`` that ran in one invocation from a fresh
clone, from synthesis to the sign-off verdict and the project's own checks,
on the frozen RTL (commit 1b7f683). The clone was made at commit 871d579.
While the tree was being repaired, the clone was brought to commit 34758d1,
which changed only ``flow/eco.tcl``, the Makefile and the bus plan scripts.
The ECO stage, which had not started, then ran the new script. The inputs of
every stage therefore match commit 34758d1, and the running make kept the
Makefile of 871d579, so the bus plan was made after the run by its script
alone. The invocation took 5 h 4 min (8 threads, 12 for the first detailed
route) and ended with exit 2, because the sign-off verdict is FAIL.

Changes since R3
----------------

* RTL: each engine has a spare register behind its address register, so the
  crossbar's combinational grant steers those two registers and no longer
  reaches the contexts. The slide takes 23,718 cycles (23,813 in R3) and the
  hop stays at 5 cycles.
* Clock tree: each SRAM takes the register tree net whose estimated arrival
  lies 40 ps ahead of the earliest flop that launches its inputs.
* Floorplan: the upper pair of edge banks stands 4.32 um above the lower pair.
* ECO: extraction runs in a session of its own (``flow/extract.tcl``), and
  the ECO reads that SPEF, repairs slew, setup and hold, legalizes only the
  new and resized cells, and routes every net again on the updated guides.

ECO trial on R3's database
--------------------------

With extraction in the same session, R3's ECO route had reported 1.9 M
violations, because extraction drops the router's patches from the database
in memory. With the SPEF read instead, the incremental route of the 1,368
touched nets started clean, then passed 2,841 and 480 violations, and stopped
in its third pass::

    [ERROR DRT-1231] Pin u_peeler.g_lane\[0\].u_lane.staged_addr\[1\]\[12\]$_DFFE_PP_/SI does not have access point

That flop was untouched. Each pass took as long as a pass over the whole
block (25 minutes on 8 threads), so the ECO now destroys every signal wire
and routes the block again, which costs the same and converged in R4.

Flow figures
------------

======================================= ============ ============ ============
stage (SS setup, FF hold)               setup WNS    setup TNS    hold WNS
======================================= ============ ============ ============
placed, ideal clocks                    -19.1 ps     -0.11 ns     8.5 ps
tree built, before repair               -128.7 ps    -27.4 ns     -409.8 ps
after tree repair (7,746 hold buffers)  -69.0 ps     -2.4 ns      3.6 ps
global route, before repair             -292.7 ps    -47.8 ns     -36.3 ps
global route, after repair              -247.2 ps    -20.7 ns     -16.4 ps
routed, extracted (ECO input)           -286.2 ps    -25.3 ns     -26.7 ps
ECO repair, before its route            -190.7 ps    -5.1 ns      10.0 ps
sign-off on the final database          -207.9 ps    -9.1 ns      5.2 ps
======================================= ============ ============ ============

Synthesis gave 104,669 cells (13,159.2 um2 of standard cells by the
floorplan's reading). Global routing had no overflow (24.53% of the derated
resources). The first detailed route (12 threads, 55 minutes, 47.6 GB at its
peak) went from 42,728 violations to 0 in seven passes. The ECO resized 507
cells, added 12 slew buffers and 374 hold buffers, and its route (8 threads,
80 minutes, 47.8 GB) went from 42,499 violations to 0. Signal wire: 1,069,607
um, M2 267,069, M3 344,705, M4 249,391, M5 68,880, M6 135,575, M7 3,987, none
on M8 and M9.

Full sign-off
-------------

::

    SIGNOFF FAIL rinca_ufd (not signed off): 23 passed; failed: routing, slack, clocks;
    open: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing`` and part of ``slack`` failed only on pending rows under which
nothing fails any more: the M4 spacing markers (none after the floorplan
change) and hold at FF in both modes (5.2 ps of slack). Those rows are
removed.

=================== ======================================================================
check               result
=================== ======================================================================
lock, design, bench pass
coverage            pass, 99.80% of lines, 99.48% of branches
mutants             pass, 86.7% of 30, 85% of 20 in control logic
gatesim             pass, 24 of 24
size, structure     pass, 104,669 synthesized cells
equiv, rtl,         pass
crossings
placement, macros   pass, 122,364 placed cells, 53.6% utilization
grid, power, ir     pass, 114.6 mW, 2.57% drop (18.0 mV)
drc, lvs            pass, no router violations
slack               fail: setup -207.9 ps at SS in func, 230 endpoints, -9.1 ns; hold met
clocks              fail: port skew 63.0 ps (SS), 59.8 ps (TT), 57.4 ps (FF) against
                    55.6 ps; the TT and FF items were not on the pending list
electrical          open: 54 pins over the 320 ps slew limit at SS, worst 398 ps
goals               open: 23,718 cycles a slide against 15,300
=================== ======================================================================

Clock figures at SS: mean arrival 322 ps, skew 132.9 ps, clock slew 26.2 ps.

Own checks: ``scan-shift`` and ``four-state`` pass. ``targets`` misses only
the SRAM clock lead, -46.7 to 41.4 ps at SS and -52.6 to 23.0 ps at FF
(R3: -73.0 to 19.0 and -77.5 to 11.2). Every hop stage now meets 1.111 ns,
stage 4 to 5 with 2.9 ps, and the feedthrough stages keep 470 ps or more.

Cause of the setup miss
-----------------------

The worst paths now run inside peel lane 0, from ``graph_vertex`` through
the graph logic, the stage's step control and the load select back into
``graph_vertex`` and the staged request registers::

    u_peeler.g_lane[0].u_lane.graph_vertex[5]$_DFFE_PP_/QN
      -> u_peeler.g_lane[0].u_lane.graph_vertex[12]$_DFFE_PP_/D   -207.9 ps

At placement this loop missed by 19 ps. The lane's cells lie in two groups
about 50 um apart (x 31 to 48 um and 94 to 118 um, near y 124 to 132 um), and
the worst path crosses between them four times, which global routing turned
into 220 ps more. The tree costs it about 60 ps too: clock tree net
``clknet_3_2_0_clk_regs`` drives 27 clock gates, three SRAM clock pins and
four buffers (174 fF, 207 ps slew), so one of the two branches under it
arrives 100 ps late. The RTL change that this calls for is a register stage
after the graph logic in the peel lanes, as the engines have, and the tree
needs a buffer between each tap net and the gates and SRAMs hung on it.

Not done or not checked
-----------------------

* The slew misses sit on nets that the ECO's second route lengthened. The
  ECO repaired against the first route's parasitics only.
* The port skew rows covered only SS, so the TT and FF items fail the check.
  They are now under one row for every corner.
* Memory: both detailed routes peaked near 48 GB with the swap file on. A
  machine without swap may not finish them.
