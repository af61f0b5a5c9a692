Clock tap trials on the placement of a0a6287
============================================

Three changes to the clock tree script were tried on one placed database of
commit a0a6287 (RTL and flow as at 59c5c53), each from the same
``placed.odb`` at 4 threads, and compared with the committed script on that
database. None was kept. Arrivals are read at the tree's own estimate (M5
wire for the clock, SS, propagated clocks) by a scratch script over every
``clk`` register pin. A gate's error is the mean arrival of its flops less the
mean of the free flops, those behind no gate.

Cause under study
-----------------

Trial R7b ended at -79.6 ps after repair at global route with the clock as
the cause: clock gates hung on upper-level tree nets far from their flops.
On this placement the committed script leaves 32 tree nets carrying gates or
SRAMs beside tree buffers, with a hung load up to 129 um from the net's
driver (``clknet_3_3_0_clk_regs``). A gate's own subtree takes 125 to 200 ps
from its clock pin to its flops (the engines' context gates with 374 to 560
flops each), so each gate needs a tap 125 to 200 ps ahead of the free flops,
and such taps are few and far apart.

Variants
--------

* Tap buffers: every gate and SRAM clock pin behind a ``BUFx4`` of its own,
  placed at the driver of its tap, so that no stub wire loads a tree net. The
  buffer's delay was fitted to the first pass at 33.3 ps plus 0.398 ps/um of
  distance to the load, and the tap choice counted it.
* Tap buffers, second form: as above, with twelve taps a net, 0.1 ps/um of
  distance charge, each gate's own measured buffer delay in place of the fit,
  and a third pass (fit 30.5 ps plus 0.477 ps/um).
* Gate clones every 40 um of a gate's flops in place of 80 um, without tap
  buffers (15 clones, 119 gates).

Results
-------

Free flops, arrival in ps:

======================== ======= ======= ======= =======
variant                  1st %   median  99th %  max
======================== ======= ======= ======= =======
committed script         351.5   378.0   422.3   429.5
tap buffers              339.1   355.3   390.5   401.7
tap buffers, second form 359.8   374.7   413.2   420.3
clones every 40 um       345.3   379.6   430.2   437.5
======================== ======= ======= ======= =======

Gate errors in ps, over the gates, and setup in ps before repair at the tree:

======================== ======= ======= ======= ======= ======= ========
variant                  min     10th %  median  90th %  max     setup
======================== ======= ======= ======= ======= ======= ========
committed script         -26.1   +3.9    +22.3   +51.4   +80.2   -169.3
tap buffers              -53.0   -4.6    +34.4   +58.0   +90.0   -156.8
tap buffers, second form -136.2  -69.9   -18.5   0.0     +7.8    not read
clones every 40 um       -44.6   -7.3    +23.1   +61.6   +82.5   not read
======================== ======= ======= ======= ======= ======= ========

Setup at the tree is the flow's figure before repair, with propagated clocks
and the port budgets not yet read again.

The tap buffers narrow the free flops from 71 to 51 ps between the first and
99th percentile, which confirms that hung loads slow the tree below them. But
each buffer costs a gate about 30 ps, so the gates need taps a level higher,
which are further away, and the passes then mispredict a gate's arrival by up
to 90 ps either way as the taps' loads move between passes. Smaller clones do
not shorten a gate's own subtree much (125 to 165 ps for 187 flops against 140
to 200 ps for 560), so the errors stay as they were.

With the committed script, the first tap buffer form and the 40 um clones,
some peel lane slot gates land 80 ps late on leaf nets, because the earlier
nets within reach already carry their limit of six gates.

Next
----

The gate's own subtree is what needs the early taps. The committed script
stays as it was. What remains open is a tree that gives each gate its tap by
construction (a branch of the register tree built to the gate's arrival),
rather than hanging gates on a tree balanced without them.

The register tree before and after the hung loads (R10)
-------------------------------------------------------

To see how much of the spread the tree builder leaves and how much the
hanging adds, the tree stage was run on R10's placed database (commit
3bd3425, 4 threads) up to ``clock_tree_synthesis`` and stopped there, and
the arrival at the input of each of the 1,168 leaf buffers of the register
tree was read with placement parasitics at SS. The same figure was read on
R10's tree database (after the script's delay-chain removal and the hung
gates and SRAMs) and on its routed database with extracted parasitics:

================================== ======= ======= ======= ======= =======
leaf buffer input (ps, SS)         min     5th %   median  95th %  max
================================== ======= ======= ======= ======= =======
after the tree builder alone       427.0   434.1   441.5   448.4   451.0
tree database, hung loads          306.0   313.4   337.1   375.7   396.0
routed and extracted               278.9   289.4   313.9   337.8   352.0
================================== ======= ======= ======= ======= =======

The tree builder balances the register tree's leaves within 24 ps (the
delay chain that it put ahead of the tree accounts for the later times);
the spread grows to 90 ps once the gates and SRAMs hang on its nets, and
73 ps remain after routing. On R10's routed database the free flops span
308.5 to 398.5 ps, so the register skew of 117.0 ps at SS is set first by the
loads that the hanging puts on the tree's inner nets, and then by gates on
leaf-level taps (up to 74 ps after the free flops' mean). A tree that keeps
the builder's balance needs the gates off the inner nets, or the builder to
see them as loads before it balances.

Gates on chains of their own (trial on R10's placement)
--------------------------------------------------------

A trial of the tree stage on R10's placed database (4 threads, not
committed) kept the tree builder's register tree as built and gave every
clock gate and SRAM a chain of BUFx4 clock buffers whose first buffer sits
at the driver of the latest register tree net that reaches it in time, so
that each chain loads the register tree with one buffer input. The engines'
context gates, whose own subtrees take 160 to 167 ps, start at the clock
port, and the register tree then sits behind three BUFx12f. Chain lengths
were set in passes from the measured arrivals until each gate's flops' mean
lay within half a buffer delay of the free flops' mean. Figures at the tree,
SS, placement parasitics, from the trial's own measuring script:

======================================= ================ ==============
figure                                  committed script chains
======================================= ================ ==============
free flops, min to max (ps)             336.5 to 441.8   439.1 to 476.7
gate error, min / median / max (ps)     -17.9/+16.9/+79.8 -15.2/-2.9/+14.5
register skew, all clk flops (ps)       117.2            65.5
SRAM clock pins against the mean (ps)   -16.8 to +47.5   -37.3 to -1.4
clock buffers added                     none             586 + 3
======================================= ================ ==============

The project's target check, given a SPEF written from the placement
estimates, read the same 117.2 and 65.5 ps at SS, and 77.8 against 85.6 ps
at FF. The port registers' worst offset from the mean fell from +46.1 to
+29.0 ps. 63 of the 117 gate chains start at the clock port (the engines'
context gates and 57 peeler gates whose nearer taps were full), so those
gates share no clock path with the register tree and their paths to free
flops get no reconvergence credit. The register skew is set by the spread
inside the largest gates' own subtrees (engine 2's clone alone spans 466 to 503 ps), which balancing on a
gate's mean cannot remove. Insertion grew by 89 ps. The tree's repair,
routing and extraction were not run on it, so its hold buffers, setup and
routed skew are not known, and clock pin slew was not checked.
