R14: the chained clock tree through detailed routing
====================================================

R14 is the flow of commit d9e7f8a on the corrected RTL (the engine context's
13-bit address register), built at 8 threads up to global routing
(``r13_clock_chains.rst``). This record covers its detailed route, its
extraction, the ECO that routes only the nets it touched (a1f93e6, first
run), and ``make signoff`` with ``--record``. The later stages ran from a
clone of 78b41f8, whose flow files up to the ECO equal those of d9e7f8a, on
the same build, so every stage input of the global route was unchanged.

Detailed route
--------------

The detailed route took 10,771 s with a peak of 48.9 GB at 12 threads. Its
passes went from 49,507 violations to 7,554, 5,258, 170, 2, 1, 1 and 0. The
first pass alone took 48 minutes and the second 62. R12's route of the
same size took 5,170 s. Tree trials at 3 and 4 threads ran beside it
(below), so the machine was oversubscribed and up to 16 GB went to swap.
Its time is not a figure of the route alone.

Routed timing
-------------

Extracted (238 s) and timed with the flow's constraints, setup at SS and hold
at FF:

=============================== ========= =========
figure                          R12       R14
=============================== ========= =========
setup worst slack (ps)          -19.3     -14.7
setup TNS (ns)                  -0.10     -0.18
hold worst slack (ps)           -1.0      -26.2
pins over 320 ps slew           33        159
worst slew (ps)                 359       732
register skew at SS (ps)        100.5     186.9
=============================== ========= =========

The worst setup paths end in engine 1's ``lookup_vertex`` from its
``context_state`` and in peel lane 3's ``graph_place`` from the peeler's
``lend_lane``. The worst hold paths end in forest store 0's write buffer,
from peel lane 0's ``decode_place``.

Clock arrivals after routing
----------------------------

A scratch script over every ``clk`` register clock pin, with the extracted
parasitics at SS, reads:

=================================== ============ ==============
figure at SS                        tree (R14)   routed (R14)
=================================== ============ ==============
clk flops, first to last (ps)       445.8-558.4  425.1-612.0
register skew (ps)                  112.5        186.9
1st to 99th percentile (ps)         460.7-527.0  437.7-542.2
free flops (ps)                     456.8-508.1  436.5-595.7
flop clock pins over 60 ps          0            3 (118.1 ps)
port registers about their mean     -25.8/+29.7  -48.7/+55.2
=================================== ============ ==============

The spread comes from a few clock nets whose routes run two to four times
their bounding box. Of 2,064 leaf nets, 98.9% of the wire is on M2 to M4
and only 5 are routed longer than twice their half-perimeter. Of the 1,125
nets without register sinks, 10.8% of the wire is on M2 to M4 and 24 are
over twice. The longest are chain nets of forest store 0's slot gates and
peel lane 1's slot gates, and the register tree's ``clknet_7_45``:

==================================================== ========= =========
net                                                  half-     routed
                                                     perimeter (um)
                                                     (um)
==================================================== ========= =========
forest store 0, slot 2 gate, chain net 4             50.5      200.0
forest store 0, slot 4 gate, chain net 6             57.0      195.5
``clknet_7_45__leaf_clk_regs``                       61.9      199.8
peel lane 1, slot 5 gate, chain net 3                47.9      185.6
forest store 0, slot 0 gate, chain net 3             51.3      183.8
==================================================== ========= =========

The slot gates of forest store 0 lie at x = 49 um, west of the two forest
store SRAMs (x = 54 to 88 um, y = 91 to 175 um). Their chains start at the
clock port and run north-west in a straight line, so the last chain buffer
falls on the SRAMs and is legalized to their west edge, 38 um from the one
before it. That wire takes 93 ps at SS (chain net 6 of slot 4), and the
store's write buffer flops arrive at 612 ps, the latest in the block. Peel
lane 0's ``line_payload`` flops, among the latest free flops at 595.7 ps,
hang below ``clknet_7_45``, whose wire takes 73 ps from its driver to their
leaf buffer. The tree stage places chain
buffers on a straight line and estimates every clock wire as straight M5,
so it sees neither detour.

Tree trials beside the route
----------------------------

Four trials of the tree stage ran on R14's placement at 3 threads, read at
the tree's estimate before repair. None was kept.

===== ============================================ ======== ============ ========== ============
trial change                                       clones   chains,      free flops register
                                                            buffers      (ps)       skew (ps)
===== ============================================ ======== ============ ========== ============
R14   committed tree                               62       185, 585     51.4       112.5
6     clones of at most 48 flops                   174      not read     44.9       not read
7     clones of at most 32 flops, each gate        329      452, 2,214   48.2       100.2
      drives one ``BUFx12f`` beside its flops
8     as 7, and a gate within 20 um of a tree      329      452, 1,293   71.1       89.8
      net's buffers hangs on the net itself
      (at most four on a net)
===== ============================================ ======== ============ ========== ============

The tree builder puts a root buffer and leaf buffers behind every gate, so a
gate of 13 flops took 46 ps from its output to its flops (trial 6). One
buffer per gate (trial 7) cut that to about 30 ps, but the gate, its buffer
and one chain buffer still take about 105 ps, so a gate needs a source net
three levels above the leaves, and the slot gates at the die's corners
found none within reach. Trial 8's direct taps loaded the tree's nets and
widened the free flops from 48 to 71 ps. Trial 8 was taken through the
tree's repair at 4 threads: setup -26.7 ps (R14: -10.7 ps), with the clone
enables of engine 2's context gate at -223 ps before repair, and 12,002
hold buffers (R14: 11,840). It was stopped before global routing.

Trial 9 kept R14's tree and placed each chain's buffers along a shortest
path round the SRAMs and their halos, on a 5 um grid, measuring the chain by
that path. Between consecutive chain buffers (and the gate or SRAM at the
end), the steps longer than 60 um fell from 18 to 9 of about 570, and the
steps whose path with the horizontal leg first crosses an SRAM from 133 to
68. The gate errors stayed at -25.7 to +78.6 ps, since the tree's estimate
counts every chain as straight M5 wire either way. A global route of its
tree, without repair, was started to compare the routed lengths of the clock
nets with R14's. It was stopped unfinished, because it starved the ECO's
route of memory, so this trial was not judged at global routing.

ECO
---

The ECO read the routed database with its extracted parasitics at SS and FF.
Setup repair to its 15 ps margin ended at +9.6 ps with three endpoints
below the margin (RSZ-0062), and hold repair added 4,032 buffers to its
16 ps margin. It changed 4,179 cells and 8,307 nets. Commit a1f93e6 then
took the wires off those nets only and routed them. The router's first pass
still covered the whole die. It took about 70 minutes at 8 threads, with a
trial at 3 threads beside it for most of that time, held up to 47 GB, and
ended with 15,950 violations, against the full route's 49,507. R12's ECO,
which routed every wire again, took 6,279 s for the whole stage. So far,
routing only the changed nets has saved neither memory nor time on this
block.

When the session had to end, the second pass had run 28 minutes and stood
at 50% with 12,836 violations, so the ECO was stopped unfinished.

Not run
-------

R14's ECO did not finish, so its final stage, GDS, views, the project's own
checks and the sign-off run (with ``--record``) were not reached, and there
is no sign-off verdict, no figure after the ECO and no new
``runs/signoff.csv``. Clock-pin slew and port skew at TT and FF were not
read. Trial 9 was not taken to global routing. The figures above are the
flow's own and scratch scripts', not sign-off's.

Next
----

Clock routes must stay near their length before the block is routed again.
Chains must be placed round the SRAMs, and gates west of the forest stores
need sources on their own side. Every clock net's global route should be
measured against its half-perimeter before detailed routing, and the spread
judged with the global routes' parasitics rather than the tree's M5
estimate.
