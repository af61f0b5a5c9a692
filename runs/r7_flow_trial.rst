R7: the closure flow changes tried on the RTL of 04f2131
========================================================

Run R7 took the RTL of commit 04f2131 (c99debf and bc1fa21 after the
freeze) through the flow with the changes made for closure, in a clone at 8
threads: the frozen outline as fixed figures, the feedthrough stations in
fences at their ports with ft pins bit for bit, gate clones for wide gated
branches, SRAM clock taps chosen from the slack at their pins, far-load
buffering at global routing, and a hold margin of 16 ps in the ECO. It is a
trial, not a sign-off run: files of the clone were updated between stages as
the diagnosis below went on, and it is recorded for its figures up to the
stage named in the run table.

Placement
---------

The floorplan read 13,371.4 um2 of standard cells and 15,641.0 um2 of macros
in the frozen core of 347.22 x 172.80 um, 48.35%. The stations' fences took
8.30 x 28.00 um (west, 531 cells) and 9.13 x 28.00 um (east, 796 cells,
since each flop drives its port buffer through the inverter that its QN
needs). After repair at placement: setup -5.6 ps, hold 8.4 ps (ideal clocks;
R6 -14.1 ps, R5 -19.1 ps). ``signoff run --early`` and the floorplan check
passed on the placed database.

Clock tree
----------

Four gates were cloned, a clone for each 80 um of their flops' span::

    g_engine[0].u_engine.u_context_gate.u_icg: 1136 flops over 214.9 x 150.1 um in 3 parts
    g_engine[1].u_engine.u_context_gate.u_icg: 1136 flops over 132.3 x 79.1 um in 2 parts
    g_engine[3].u_engine.u_context_gate.u_icg: 1136 flops over 65.0 x 105.3 um in 2 parts
    u_output.u_output_gate.u_icg: 297 flops over 78.2 x 143.4 um in 2 parts

The first try of the SRAM taps had the balance of input and read slack the
wrong way round and hung vertex bank 0 on the tree's root, 275 ps ahead of
its launching flops. It was stopped at the tree and the rule changed to the
one in the specification (clock tree): each SRAM clocks with the earliest
flop that launches its inputs unless its read paths then keep less than
60 ps. Every SRAM then landed within 6 ps of its earliest launching flop at
the tree's estimate, except vertex bank 2, whose read paths took it 17.5 ps
ahead.

After repair at the tree: setup -2.1 ps, hold 2.2 ps, with 10,147 hold
buffers (R6: -0.1 ps).

Flop arrivals at the tree's estimate (M5 wire for the clock, SS), by the
project's own reading of every ``clk`` register pin:

===================================== ======= ======= ======= ======= =======
tree                                  min     1st %   median  99th %  max
===================================== ======= ======= ======= ======= =======
R7, gates hung on six loads a net     320.4   354.1   385.6   430.1   459.2
gates and SRAMs on two loads a net    320.4   347.1   390.8   450.2   501.6
tap wire counted, four passes         330.6   350.8   393.9   443.3   478.9
stock builder, gates in its own tree  366.0   387.1   462.8   499.2   509.5
===================================== ======= ======= ======= ======= =======

The three variants were run on R7's placed database alone and were not
kept. The free register tree already spreads 90 ps (350.4 to 439.6 ps):
each tap that carries a gate or an SRAM slows every flop below it, and the
tree builder balanced the tree before those loads were hung. In R7 the
level-3 net ``clkbuf_3_5_0_clk_regs`` drives four tree buffers and six hung
loads (fanout 10), and the flops of its leaf 640 arrive at 432.0 ps, 78 ps
after those of leaf 172 under ``clkbuf_3_2_0_clk_regs`` (fanout 5, 353.5 ps).

Global route
------------

No layer overflowed (M2 52.7%, M3 43.5%, M4 35.2%, M5 14.9%, M6 35.8%, M7
0.9%). Before repair setup read -176.4 ps (TNS -43.4 ns) and hold -90.7 ps.
The far-load step buffered 222 nets whose loads read over 240 ps (75% of the
limit), and repair left setup at -134.8 ps (TNS -1.3 ns) and hold at
-22.7 ps, after 64 minutes in the stage, most of them in hold repair.

The worst paths start at engine 2's ``lookup_vertex`` and end at its
``found_neighbour`` and ``found_edge``, in the same engine, and the clock
makes the miss: the launching flop's clock arrives at 525.8 ps and the
capturing flop's at 341.3 ps. On the launch side the level-5 tree net
``clknet_5_9_0_clk_regs`` is driven from (89.7, 125.6) um and carries four
level-7 buffers at x = 30 to 44 um and six clock gates of forest store 0's
slots at x = 49 um that were hung on it after the tree was built. The global
route took it through M4 and M5, and the buffer behind it shows 179 ps from
its driver's output to its own. The tree was built and the gates were placed
against an estimate of M5 wire (19 ohm/um), while the clock nets were allowed
onto M4.

R7 stopped at global route: detailed routing starts only with timing nearly
met. Trial R7b restarted at the tree with the clock nets on M5 to M7 and the
distance cost of a tap doubled (0.6 ps/um).

Trial R7b
---------

With the clock nets on M5 to M7 and 0.6 ps/um on a tap's distance, the tree
repaired to -2.2 ps setup and 2.8 ps hold with 9,257 hold buffers (R7:
10,147). At global route setup read -170.3 ps before repair, now led by the
peeler's store lending paths (``lend_lane`` and ``fetch_index`` into the
lanes' ``graph_place``) and the ``syn_valid`` input into the ingest, and hold
-58.3 ps. The far-load step buffered 242 nets. After repair setup read
-79.6 ps (TNS -1.76 ns) and hold -10.2 ps, with no overflow.

The worst paths are still engine 2's ``lookup_vertex`` into
``found_neighbour``, launched at 456.7 ps and captured at 342.7 ps. On the
launch side the level-3 net drives ten loads (60.7 fF) and the level-5 net
``clknet_5_9_0_clk_regs`` ten (55.2 fF), six of them forest store 0's slot
gates, and the wire from that net's driver at x = 89.7 um to the level-7
buffer at x = 35 um still costs 101.5 ps to that buffer's output. The tree
builder places a level's buffer at the branch point of its H, not among its
loads, so a hung gate far from the tap adds both its pin and a long wire to
every flop below. The next step is to keep gates and SRAMs off the nets that
drive tree buffers, each behind a buffer of its own placed at the tap, and to
retime the engine's lookup, which is still about 980 ps of logic at
synthesis on later RTL (commit 4778861).

Stage times (elapsed, peak memory) from ``stage_resources.txt``: synthesis
235 s (0.8 GB), placement stages 9 min in all (3.1 GB at most), the tree
331 to 347 s (4.1 GB), its repair 688 to 746 s (4.5 GB), global route 3,125
to 3,818 s (4.3 GB), mostly in hold repair. Detailed routing, extraction,
the ECO and sign-off were not run.
