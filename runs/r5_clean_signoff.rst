R5: R4's commit again, one make signoff with no change during the run
=====================================================================

R5 ran ``make signoff`` once in a fresh clone of commit 569196f, the frozen
RTL of 1b7f683 with the flow of R4, with an empty HOME, 8 threads and 12 for
the first detailed route. Nothing in the clone changed while it ran. It
started at 15:08 and ended at 20:29, 5 h 20 min in all, with exit 2. Trials, mutant checks and a CI rehearsal shared the machine at
times, which changed the stage times but not the thread counts.

Flow
----

Synthesis, placement, the tree and global routing gave exactly R4's figures
(placed -19.1 ps, after the tree's repair -69.0 ps, at global route -292.7 ps
before repair and -247.2 ps after, hold -16.4 ps, no overflow at 24.53%). The
detailed routes did not repeat: R5's first route started from 42,803
violations where R4's started from 42,728 on the same global route, and
reached 0 in eight passes (65 minutes, 47.2 GB at its peak). The ECO then
resized 446 cells and added 12 slew buffers and 375 hold buffers, reached
-181.3 ps before its route (R4: -190.7 ps), and its route reached 0
violations in 84 minutes (46.0 GB). Signal wire: 1,069,567 um, none on M8
and M9.

Full sign-off
-------------

::

    SIGNOFF FAIL rinca_ufd (not signed off): 24 passed; failed: record;
    open: slack, clocks, electrical, goals; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every check that failed is on the pending list except ``record``, whose
setup figure lies outside the 2% band around R4's recorded value. A row for
it is added now. ``runs/signoff.csv`` keeps R4's figures.

=================== ======================================================================
check               result
=================== ======================================================================
lock, design, bench pass
coverage            pass, 99.80% of lines, 99.48% of branches
mutants             pass, 26 of 30, 17 of 20 in control logic
gatesim             pass, 24 of 24
size, structure     pass, 104,669 synthesized cells
equiv, rtl,         pass
crossings
placement, macros   pass, 122,365 placed cells, 53.6% utilization
grid, power, ir     pass, 114.6 mW, 2.56% drop (17.9 mV)
routing, drc, lvs   pass, no router violations
slack               open: setup -245.5 ps at SS in func, 256 endpoints, -11.95 ns; hold 4.5 ps
                    at FF
clocks              open: port skew 64.7 ps (SS), 61.3 ps (TT), 58.9 ps (FF) against 55.6 ps
electrical          open: 57 pins over the 320 ps slew limit at SS, worst 406 ps
goals               open: 23,718 cycles a slide against 15,300
record              fail: setup slack -0.2455 ns, recorded as -0.2079 ns by R4
=================== ======================================================================

Clock figures at SS: mean arrival 322 ps, skew 130.5 ps, clock slew 26.3 ps.
The worst setup path is again inside peel lane 0, from ``graph_vertex[12]``
back into itself, the miss that commit c99debf addresses (see R6).

Own checks: ``scan-shift`` passes (15 chains of 1,015 or 1,016 flops and one
of 62), ``four-state`` passes. ``targets`` misses the SRAM clock lead
(-47.1 to 41.7 ps at SS, -53.2 to 23.1 ps at FF; R4 -46.7 to 41.4 and -52.6 to
23.0) and hop stage 4 to 5, a response station into a context address
register, by 4.5 ps at SS (R4 met it by 2.9 ps). The other hop stages keep 13
to 367 ps and the feedthrough stages 470 ps or more. Clock insertion at SS
runs from 312.3 to 457.1 ps over 15,231 flops. The make printed ``own check
targets: miss, not listed`` for the hop stage, since the pending list of
569196f had no row for it; the row is added now, and ``listed_misses.py``
passes on R5's report with the new list.

Not done or not checked
-----------------------

* The detailed router gave a different result from the same database at the
  same thread count, so a full run does not repeat R4 to the picosecond. The
  record row in ``signoff/pending`` carries the difference.
* R5 did not run the RTL and flow changes made after its commit; R6 took
  some of them to global route.
