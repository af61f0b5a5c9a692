R3: clock tree, routing and the first full sign-off
===================================================

R3 takes the R2 placement (same RTL, same scripts up to detailed placement,
same figures) through the clock tree, timing repair at SS and FF together,
global and detailed routing, fill, extraction and the GDS, and then runs the
full sign-off on it. The flow scripts are those of commit 7218e1f and the
fixes named below.

Clock tree
----------

The first tree came straight from ``clock_tree_synthesis`` with the SRAM
clock pins taken off the net while it was built. The tree builder put the 104
clock gates on a tree of their own, balanced it against the register tree by
its own estimates, and added seven delay buffers ahead of the register tree.
Timed with propagated clocks at SS (placement parasitics)::

    204.23         network latency g_engine[2].u_engine.g_context[2].u_context.cached$_SDFFE_PP0P_/CLK
            552.24 network latency carry_check[3]$_DFFE_PP_/CLK
    ---------------
    204.23  552.24 latency
            348.01 skew

The gated flops sat up to 350 ps ahead of the free ones, which put 136 ps of
hold misses at FF on the forest stores and 148 ps of setup misses on the
engines' request paths. ``flow/cts.tcl`` now removes the delay chain, moves
every gate to the register tree net whose measured arrival puts the gate's
flops at the register mean (two passes, the second after the first pass's
loads are counted), deletes the orphaned gate tree (71 buffers), and then
takes each SRAM clock from the input of its nearest leaf buffer. The flops of
``clk`` then arrive between 331 and 441 ps (1st to 99th percentile, 448 ps at
most) at SS with placement parasitics.

================================ ============== ==============
``clk`` flops at SS (ps)         tree builder   gates placed
================================ ============== ==============
earliest                         204            323 (1st percentile 331)
latest                           552            448
================================ ============== ==============

Repair after the tree
---------------------

``flow/cts_repair.tcl`` reads the constraints again with the tree built, so
that the port budgets count from the mean arrival, and repairs setup at SS and
hold at FF in one session, with a hold margin of 10 ps over the SDC's 8 ps::

    setup worst slack -96.3 ps, total negative slack -38678.7 ps   (before)
    setup worst slack -67.3 ps, total negative slack -19844.9 ps   (after)
    hold worst slack 7.8 ps, total negative slack 0.0 ps
    [INFO RSZ-0032] Inserted 10012 hold buffers.

The worst setup paths still run from one engine's ``req_valid`` through a
bank's arbiter and the combinational grant into another engine's context
registers, as in R1 and R2, and from the peel lanes into the gate enables of
their visit entries, which now have one period less the gate's lead.

Scan enable
-----------

Global routing of the first attempt reported ``Net scan_en has a large
fanout of 15194 terminals``. The functional constraints hold ``scan_en`` at 0
by case analysis, and ``repair_design`` passes over constant nets, so the port
buffer drove every scan flop and clock gate. ``flow/route.tcl`` now lifts the
case analysis for one ``repair_design`` before global routing, which inserted
607 buffers on that net, and restores it.

Routing
-------

Global routing after the repairs has no overflow on any layer (24.89% of the
derated resources in use). Repair against the global routes took setup from
-91.2 to -64.9 ps and hold from -22.9 to +9.9 ps (1,195 more hold buffers).
The first detailed route stopped at filler placement (``DPL-0050: No fillers
found for RVTN``), because the fill list held only the LVT cells; it now holds
every flavour's decap and filler cells, and detailed routing restarts from the
saved global-route database. The router, on 12 threads, took 61 minutes and
47.7 GB at its peak::

    Number of violations = 44597   (iteration 0)
    Number of violations = 7084    (1)
    Number of violations = 4987    (2)
    Number of violations = 123     (3)
    Number of violations = 4       (4)
    Number of violations = 2       (5 to 64)

The two that remain are M4 spacing markers where the ``sram_rdata[0]`` wire
of edge banks 2 and 3 passes the lower edge of banks 0 and 1, which stand
below them in the north row. No further iteration moved them, so the stacked
edge banks need more room between them (floorplan).

Signal wire by layer (um): M2 272,122, M3 296,902, M4 291,236, M5 60,251, M6
153,218, M7 1,583, none on M8 and M9, with 1,460,216 vias.

Full sign-off
-------------

``signoff run signoff/rinca_ufd.toml --record`` ran on the routed database
(flow commit 8984260 and the working scripts of this record), with the GDS
streamed by ``flow/gds.py``. It took 34 minutes on 12 cores and ended::

    SIGNOFF FAIL rinca_ufd (not signed off): 23 passed; failed: routing, clocks, electrical;
    open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================== ======================================================================
check               result
=================== ======================================================================
lock, design, bench pass
coverage            pass, 99.80% of lines, 99.48% of branches
mutants             pass, 86.7% of 30, 95% of 20 in control logic
gatesim             pass, 24 of 24 on the synthesized and the final netlist
size, structure     pass (104,096 synthesized cells; 25 unread write-data bits listed)
equiv, rtl          pass
crossings           pass, 545 crossings
placement, macros   pass, 124,296 placed cells, 53.9% utilization
grid, power, ir     pass, 114.0 mW (80.1 mW of it the SRAM estimates), 1.93% drop (13.5 mV)
drc, lvs            pass; drc on 126 of 630 windows, 68,197 markers in rules that stock
                    blocks break too
corners, parasitics pass
sdc, constrained,   pass, 14 exceptions
exceptions
slack               open: setup -63.1 ps at SS in func (746 endpoints, -10.9 ns); hold
                    -2.0 ps at FF in func (3 endpoints); shift mode -1,830 ps setup and
                    -32.9 ps hold, both from ``rst_n``
clocks              fail: port skew 61.5 ps against 55.6 ps (the correction registers)
electrical          fail: 62 pins over the 320 ps slew limit, one net of 61 loads
routing             fail: 2 M4 spacing markers
goals               open: 23,813 cycles a slide against 15,300
=================== ======================================================================

Clock figures at SS: mean arrival 321 ps at the ``clk`` registers, 111 ps of
skew, 27.4 ps of slew at the clock pins (typical corner).

The shift-mode misses come from one path: with ``test_mode`` high the reset
synchronizers are bypassed, so ``rst_n`` reaches every flop's reset and, through
it, the ``pclk`` copy of the core reset state, against the 1,111 ps bound that
the crossing constraints give ``rst_n``. The tester holds both resets released
while the chains shift, so the shift constraints now say so by case analysis.
A timing-only sign-off run on the same database with that change
(``--only timing``) meets setup in the shift mode; its hold misses by the same
-2.0 ps at the same three SRAM data pins as the func mode, which the ``rst_n``
path had hidden.

The project's own checks on the same database: ``scan-shift`` passes (16
chains of 1,001 or 1,002 flops and one of 62, 1,258 shift cycles),
``four-state`` passes (no unknown on the six control outputs over 600 ``clk``
cycles after reset), and ``targets`` misses three items: the SRAM clock lead
(-73.0 to 19.0 ps at SS, -77.5 to 11.2 ps at FF, against about 40 ps ahead)
and hop stage 4 to 5 (-20.2 ps, part of the setup miss above). Utilization at
the floorplan (48.01%), the outline (345.33 x 172.80 um), the SLVT share
(5.1%), pin sides, the other hop stages and the three feedthrough stages
pass. The target check's ``listed_misses.py`` was seen to fail (exit 1) with
one of the three rows taken out of ``signoff/pending``.

ECO on the routed database
--------------------------

``flow/eco.tcl`` reads the routed database, extracts its parasitics, and
repairs slew, setup and hold against them, then routes the touched nets again.
Its first run was stopped by the kernel's out-of-memory killer (29.5 GB) while
the sign-off run shared the machine. The second ran alone until detailed
routing. Against the extracted parasitics the repairs did far more than the
same commands had done against estimates::

    [INFO RSZ-0038] Inserted 11 buffers in 8 nets.                (slew)
    setup WNS -63.1 ps, TNS -9,995.5 ps, 713 endpoints            (before)
    final | 0 | 105 | 0 | 0 | 131 | +0.0% | -18.105 | ... | -151.3 | 25   (after)
    [INFO RSZ-0032] Inserted 463 hold buffers.

It then took the wires off the 1,730 nets whose pins had changed or moved,
placed the fill again and started the detailed router, which reported
1,940,889 violations at 30% of its first pass, with 46 GB resident and 12 GB
swapped. The run was stopped there. A third run placed the fill after the
route instead and reached the same count (1,940,896 at 30%, unchanged at
50%), so the fill is not the cause; the violations all appear within one
tenth of the router's work, which points at one region or at guides that the
incremental global route did not restore. That run was stopped too. The
routed database of R3 stays the final one, ``flow/eco.tcl`` stays out of the
chain to ``final.odb``, and the repair figures above are not sign-off's.

Not run
-------

``make signoff`` has not yet run in one piece from a clean checkout. R3's
stages ran one at a time on this machine, restarted where a stage failed
(``DPL-0050``, ``DRT-0509``), and the GDS, views and the project's own checks
were run by their commands while the sign-off run went on. The bus plan is not
written yet.

Weaknesses seen
---------------

* The specification gives no bound on clock skew or insertion delay beyond
  sign-off's port window, and no tolerance on the SRAM clock lead (about 40
  ps) or on the 2:1 outline, so the target check reports skew and latency
  without a limit, fails the lead only where it is not ahead, and allows the
  outline 4.37 um (the floorplan's grid snapping).
* The scan shift and four-state simulations run with zero-delay cell models.
  After the clock tree, data raced the clock edge through the tree's buffers
  in such a run, so the scripts give flops and SRAMs 10 ps of output delay in
  their copy of the netlist; the connections are unchanged.
* The flow's own timing after routing (-63.1 ps, the platform's extraction
  rules) matched sign-off's setup figure, but its repairs before routing ran
  against estimates that overstated the miss: the same repair commands on the
  extracted parasitics reached -18.1 ps.
* Hold repair added 10,012 buffers after the tree and 1,195 after global
  routing, most of them on SRAM inputs and short paths across the spread of
  the tree (111 ps of skew at SS).
