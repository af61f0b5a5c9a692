R15 and R16: flat clock gates, and a synthesis that repeats
===========================================================

R15 is the flow of commit d46abf2 on the RTL of R14, built at 8 threads up to
global routing from a clone of that commit. Its synthesis, floorplan and
placement were made by a clone of 5ac5d70, whose files for those stages equal
d46abf2's, and the stages from the clock tree on by the clone of d46abf2.
Tree trials on R14's placement ran beside it at 4 threads, so its stage
times up to the tree's repair are not figures of the flow alone.

Why the tree changed
--------------------

R14's routed register skew was 186.9 ps at SS against 112.5 ps at the tree's
estimate (``r14_routed.rst``). Splitting each routed flop arrival into the
arrival at its leaf driver's input and the leaf stage behind it showed where
the spread sits. The leaf stage spreads little (standard deviation 5.0 ps),
while the leaf drivers' inputs spread from 404.5 to 592.6 ps. The late end
is the gate chains of forest store 0 and peel lane 1 (their flops 60 to
137 ps later than at the tree) and a few register tree nets.

R14's stored guides hold 22 inner clock nets longer than twice their
half-perimeter. The worst are gate chain steps of about 50 um given 200 um
of guide (``u_peeler.g_store[0].g_slot[2]`` chain step 4, 208.6 um for
50.5 um), taken round the forest store SRAMs. On M5 to M7 a clock net has
M6 as its only horizontal layer, and M6 carries the SRAMs' crossings and the
feedthrough band. R14's repaired database was globally routed again in
scratch runs, with the same layer settings otherwise:

================================ ======== ======== ========
clock layers                     M5-M7    M4-M7    M2-M7
================================ ======== ======== ========
register skew at SS (ps)         135.1    122.0    225.2
p1 to p99 of flop arrivals (ps)  93.5     77.5     130.5
setup worst slack (ps)           -182.8   -131.6   -156.5
inner nets over twice hpwl       24       20       not read
================================ ======== ======== ========

These are fresh global routes without the flow's repair, so their setup
figures differ from R14's own. M4 to M7 was taken (5ac5d70), and gate chains
were laid on paths round the SRAMs (trial 9 of R14). On M2 to M7 the clock
took the resistive lower layers and spread further.

The chains themselves set the tree's lateness. A gate and the subtree that
the builder hung under it took 45 to 56 ps from gate to flops, against
about 33 ps under a leaf buffer, so a gate needed a chain from a net two or
three levels above the leaves, and such nets were far away. Commit d46abf2
builds every tree with the builder, takes out the buffers that it put under
the gates and its delay buffers, lets each gate (at most 16 flops in 25 um)
drive its flops itself, and pads every leaf group up to the 0.98 quantile of
the groups' arrivals (specification, "Clock tree"). Trials on R14's
placement, read at the tree's estimate by the project's measuring script:

=================================================== ============= ==========
tree on R14's placement                             skew at SS    pads
=================================================== ============= ==========
gate chains (R14, after the tree's repair)          112.5 ps      none
flat gates, pads without hysteresis                 47.8 ps       3,662
flat gates, builder's delay buffers out, hysteresis 64.9 ps       2,048
as above, late groups moved to earlier nets         25.8 ps (1)   2,064
=================================================== ============= ==========

(1) Group arrivals before legalization, from the tree stage's log; the trial
was not measured further. The 64.9 ps trial was set by engine 2's context
gate clones at up to 427.8 ps; its tree repair read setup +4.4 ps, hold
-54.8 ps before hold repair, 10,556 hold buffers, and a register skew of
65.7 ps after repair.

The tree
--------

The tree stage (1,072 s, 4.1 GB) made 651 gate clones, took out 2,774
buffers of the gates' subtrees and 128 delay buffers of the builder, and
placed 3,722 ``BUFx2`` pads in five passes; no register tree root buffers
were needed (the gates' median was 4.0 ps ahead of the register tree's).
At the tree's estimate, before and after the tree's repair:

=================================== ============ ============ ============
figure at SS                        R14 repaired R15 tree     R15 repaired
=================================== ============ ============ ============
flop clock arrivals (ps)            445.8-558.4  373.5-410.1  372.2-414.4
register skew, SRAMs aside (ps)     112.5        36.7         42.2
p1 to p99 (ps)                      not read     23.5         24.7
SRAM clock pins (ps)                not read     259.1-400.8  258.3-400.3
flop clock pins over 60 ps slew     0            138          128
worst flop clock pin slew (ps)      36.5         68.3         66.9
=================================== ============ ============ ============

The pins over 60 ps are behind gates that drive 16 flops. The limit of
60 ps applies at TT in sign-off, which was not run.

Placement
---------

R15's placement is not R14's, although no input of those stages changed but
the clock layer setting and the step times. Synthesis does not repeat: four
runs of the same synthesis script on the same inputs wrote four different
netlists, whose cell counts are equal and whose differences are the nets
that about 18 pass buffers of the crossbar drive. Global placement diverged
from its first iteration (half-perimeter 9,602,689,933 against
9,603,924,601 dbu) and ended far worse:

================================ ======== ========
figure at SS, ideal clocks       R14      R15
================================ ======== ========
setup after global placement     -198.9   -501.5
setup before placement repair    -214.6   -457.4
setup after placement repair     +0.2     -196.3
================================ ======== ========

R15's worst paths run from engine contexts into ``known_root`` and into the
frontier's ``rest`` words, through weak cells at high slew. Engine 0's
104 ``known_root`` flops lie along the south edge from x = 3 to 280 um,
where R14 kept them within x = 342 to 348 um, and engine 3's context
registers span x = 45 to 217 um (R14: 229 to 321 um). Its setup figures
below are therefore set by this placement, not by the tree.

Tree repair
-----------

The tree's repair (3,281 s, 4.5 GB, beside the trials) read setup
-1,033.5 ps before repair, on the enable of engine 2's context gate clones,
which one ``OR3x1`` drove at 141 loads, and ended at -106.3 ps (TNS
-32.3 ns) with hold 4.7 ps after 12,749 hold buffers. The worst path runs
from engine 0's context 0 ``resp_data`` to its ``known_root``, with
1,128 ps of data path between flops 51.6 ps apart in the tree (R14's tree
repair: -10.7 ps, 11,840 hold buffers).

Global route
------------

The first global route (671 s into the stage) ended with no overflow
(33.9% of the tracks, 10 extra iterations) and read setup -207.6 ps and hold
-74.9 ps before repair.

Repair against the global routes took the stage to 5,326 s (4.5 GB). Setup
repair ended at -70.5 ps with 1,602 endpoints under the 30 ps margin, hold
repair added 16 buffers, and after the last incremental route the flow read:

=============================== ========= =========
figure at SS (hold at FF)       R14       R15
=============================== ========= =========
setup worst slack (ps)          -23.2     -154.9
setup TNS (ns)                  not read  -65.09
hold worst slack (ps)           -4.7      -46.0
overflow                        0         0
=============================== ========= =========

The worst paths end in engine 0's ``known_root`` again, the register that
the placement spread along the south edge.

R15's repaired database was then globally routed again in a scratch run, as
R14's was above, to read the tree with global-route parasitics:

=================================== ========= ========= =========
figure at SS                        R14 M5-M7 R14 M4-M7 R15 M4-M7
=================================== ========= ========= =========
register skew, SRAMs aside (ps)     135.1     122.0     153.2
p1 to p99 of flop arrivals (ps)     93.5      77.5      136.8
median arrival (ps)                 475.3     486.8     404.1
=================================== ========= ========= =========

The flat tree does not hold its balance on the global routes: the latest
flops are gated engine context flops (engine 1's context 4 at 528.7 ps,
against a median of 404.1 ps). The gate tree's leaf nets, each driving gates
over up to 126 um, are the longest clock nets (``clknet_4_5__leaf_clk``,
299.2 um of route for a 125.9 um half-perimeter), and the placement
estimate that the pads were computed from reads them short. A second fresh
global route, with each flop's arrival split at its leaf driver, read the
flops from 380.2 to 547.9 ps. Its latest groups are free flops behind leaf
buffers 196 to 205 of the register tree, whose inputs arrive at 466 ps and
whose leaf stage takes about 80 ps against a median of 31 ps, fed by
level-7 nets given two to three times their half-perimeter
(``clknet_7_34__leaf_clk_regs``, 225.2 um for 81.4 um). The clock nets that
the global router sends round congestion, which R14's routed skew came
from, are therefore still there on M4 to M7, and the flat gates add the
gate tree's long leaf nets.

Synthesis that repeats
----------------------

The synthesis script's first ``splitnets`` creates its wires in memory
address order, so the design's top-level connections, and with them the net
that each of the 45 pass buffers and ties lands on, changed between runs.
The unchanged script wrote 5 different netlists in 6 runs on the same
inputs, side by side and alone, with equal cell statistics. Commit 479f1d7
sorts the design after the second ``splitnets``, before the pass buffers
are inserted: 6 runs then wrote the same netlist (md5 9732dddc...), with the
cell statistics of the unchanged script. No equivalence check was run on it
outside sign-off; the sets of cells, wires and connections were compared
before the pass buffers.

R16 is the flow of 479f1d7 from synthesis, in a fresh build at 8 threads.
Its synthesis wrote that netlist again, and its placement read:

================================ ======== ======== ========
figure at SS, ideal clocks       R14      R15      R16
================================ ======== ======== ========
setup after global placement     -198.9   -501.5   -229.2
setup before placement repair    -214.6   -457.4   -241.1
setup after placement repair     +0.2     -196.3   -20.3
================================ ======== ======== ========

R16's tree stage (1,248 s) made 708 gate clones, took out 2,890 buffers of
the gates' subtrees and placed 2,203 pads; the tree's repair (1,635 s,
4.4 GB) read setup -159.5 ps after its electrical repair and ended at
+12.4 ps with hold 5.4 ps after 10,682 hold buffers (R14: -10.7 ps and
4.1 ps). At the tree's estimate after repair the flops arrive from 349.1 to
393.4 ps at SS, a register skew of 44.3 ps (p1 to p99 23.7 ps), with no
flop clock pin over 60 ps of slew (worst 59.9 ps). Before legalization the
groups' flops spanned 364.4 to 390.8 ps. R16 stops at the tree's repair;
its global route, which the 153.2 ps of R15 above says to judge first, was
not run.

Not run
-------

Detailed routing, extraction, the ECO and sign-off were not run on R15: its
placement missed setup by 196.3 ps with ideal clocks and its tree spread
153.2 ps on the global routes. R16 was not globally routed within the
session. A first-iteration detailed route of R14's global
route at 8 threads, started to read the router's memory at fewer threads,
held 37.8 GB while it post-processed the guides, before its first iteration,
and was stopped after 30 minutes; that is no figure of the route.
