R13: clock gates and SRAMs on chains of their own
=================================================

Run R12's sign-off failed clock-pin slew at TT, 275.9 ps at the correction
registers, where the output clock gate had one clone whose flops spanned the
die's height, and read port skew of 57.9 ps at TT and 63.6 ps at FF against
55.6 ps. R13 takes the tree stage of commit 761e2d3 through the flow on the
placement of commit 21c6fb2 (the RTL of R12), built again on this machine at
8 threads after the machine was replaced: placement read setup -13.2 ps and
hold 8.0 ps with ideal clocks.

The tree stage now splits the flops of each clock gate in halves across the
wider side until every part spans at most 50 um, gives each part a clone of
the gate, and hangs every gate and SRAM on a chain of clock buffers of its
own that starts beside a register tree net's driver or one of its tree
buffers. The specification's clock tree section gives the rules.

Tree trials
-----------

Five trials of the tree stage ran on the same placed database at 8 threads.
Arrivals are the tree's own estimate (M5 wire for the clock, SS, propagated
clocks), read by a scratch script over every ``clk`` register clock pin. A
gate's error is the middle of its flops' arrivals less the mean of the free
flops, as the stage itself prints it after its last pass.

===== ============================================ =========== ============= ============== =========
trial change                                       gate error  free flops    CLK pins over  chains
                                                   (ps)        (ps)          60 ps at SS    from port
===== ============================================ =========== ============= ============== =========
1     chains, 18 ps a buffer assumed               -4 to +179  388 to 467    16 (72.5 ps)   not read
2     26 ps a buffer and 0.6 ps/um, measured on 1  -29 to +181 385 to 466    18 (72.5 ps)   89 of 178
3     port as one more source, 16 chains a net     -32 to +91  444 to 525    15 (63.3 ps)   30 of 178
      (6 before), root buffers
4     chains may start beside a net's tree buffers -32 to +68  452 to 532    8 (60.7 ps)    13 of 178
5     as 4, 24 a net, tree wires buffered at 50 um -45 to +81  span 74 ps    not read       not read
===== ============================================ =========== ============= ============== =========

Trial 1 counted 18 ps for a chain buffer. Its chains of one to four
``BUFx4`` over 41 to 164 um took 52 to 197 ps, about 26 ps a buffer and
0.6 ps a micron, so gates whose chains came from far nets arrived up to
180 ps late. Its balance passes also counted the chain heads' inputs as free
flops (a spread of 338 ps), which was fixed before trial 2. In trial 2 the
lane and store slot gates of peel lane 2 and the far engine 3 context clones
had no register tree net early enough within reach and started at the port,
330 um away, with eight buffers. Trial 3 makes the port one source among the
nets, lets a net take 16 chains in place of 6, and puts up to four ``BUFx12f`` ahead of the register tree when
gates stay late (three were put in, and insertion rose by about 50 ps). Trial 4
lets a chain start beside any tree buffer that a net drives. Trial 5 was
stopped in its balance passes, since its errors were no better.

The gates that remain late in trial 4 are engine 3's context clones with 141
flops (+68 ps) and peel lane 2's slot gates (+32 ps): their subtrees take
about 75 to 115 ps, and the nearest net early enough is further away than
the chain can make up. The free flops alone spread 80 ps at the tree's
estimate, the register tree as the builder leaves it. One level-7 net runs
108 um from its driver at (89.7, 34.0) um to the leaf buffer in the die's
south-west corner, whose flops (``u_ingest.events``, ``queue_vertex``) are
the latest free flops. Buffering tree wires over 50 um (trial 5) took the
spread only from 77 to 74 ps. The register skew target of 80 ps at SS is
therefore not met at the tree, whatever the gates do.

Trial 4 is the committed tree stage (761e2d3) and the one that R13 takes on.

Tree repair
-----------

The tree's repair (1,623 s, 4.7 GB) read setup -204.2 ps and hold -90.2 ps
before repair, with the port budgets taken from the built tree. The worst
setup path ran from the core reset's synchronizer through an ``OR3x1`` with
71 fF of load into engine 3's context gate enable. Setup repair to the new
30 ps margin ended at +25.0 ps (one endpoint under the margin), and hold
repair then added 12,802 hold buffers (R12: 9,878) and left setup at
-9.8 ps (TNS -0.02 ns) with hold at 6.1 ps.

At the tree's estimate after repair, the ``clk`` flops arrive from 438.5 to
546.6 ps at SS, a register skew of 108.1 ps, and no flop clock pin is over
60 ps of slew at SS (worst 45.9 ps). The 973 ``clk`` registers that a
scratch script finds behind the ports (through buffers and logic, ``apb``
aside) arrive from 457.4 ps (``cor_valid``, -31.8 ps) to 508.7 ps (the east
feedthrough station's ``ft_out_data``, +19.5 ps) about a mean of 489.2 ps.
Sign-off's port skew bound is 55.6 ps either way; this is the tree's
estimate, not sign-off's figure.

The same tree on the corrected RTL
----------------------------------

Commit d9e7f8a carries the engine context's narrower address register
(32ffba5). Its placement, made by a CI rehearsal of that commit in a fresh
clone at 8 threads, read setup +0.2 ps and hold 7.8 ps with ideal clocks,
against -13.2 ps for the RTL of R12. The committed tree stage on it (914 s)
made 62 gate clones and 185 chains of 585 buffers, put four loads behind
the port's buffers and three root buffers ahead of the register tree, and
left gate errors from -25.8 to +79.9 ps about a free-flop mean of 478.2 ps. After the
tree's repair (1,409 s, 11,840 hold buffers) the flow read setup -10.7 ps
(TNS -0.09 ns) and hold 4.1 ps. At the tree's estimate the ``clk`` flops
arrive from 445.8 to 558.4 ps at SS (112.5 ps), the free flops alone from
456.8 to 508.1 ps (51.4 ps), no flop clock pin is over 36.5 ps of slew at
SS, and the port registers lie from -25.8 ps (``cor_flip``) to +29.7 ps
(``ft_out_data``) about their mean of 488.5 ps. The extremes of the
register skew are gated engine flops: engine 0's context 5 at +80 ps and
engine 2's ``context_other`` at -32 ps from that mean.

Global route
------------

R13's global route (5,173 s, 4.7 GB) logged 13 overflow iterations in all and ended
with no overflow (34.1% of the tracks). It read setup -338.5 ps and hold
-84.7 ps before repair, and after repair setup +0.6 ps (TNS 0) and hold
7.2 ps, with two more hold buffers, where R12 read 0.0 ps and 9.4 ps. The
worst paths are engine 1's ``req_addr`` into engine 3's ``req_op`` (+0.6 ps)
and engine 1's context result data into its address register (+3.1 ps).
The stage took 86 minutes against R12's 23: setup repair against the 30 ps
margin worked on 1,139 endpoints, and hold repair then ran about 30 minutes
for two buffers (RSZ-0062 and RSZ-0064: not every setup and hold endpoint
met its margin). R13 reached global routing with no setup to spare, so it
was not taken through detailed routing, the ECO or sign-off.

With the global routes' parasitics the ``clk`` flops arrive from 438.6 to
569.1 ps at SS (130.6 ps), the port registers from -43.7 to +29.4 ps about
their mean of 494.1 ps, and 21 flop clock pins are over 60 ps of slew at SS,
the worst 248.6 ps at peel lane 1's visit entry ``entry_vertex[8]``. That
leaf net's driver at (90, 127) um reaches a flop at (47, 127) um, and its
global route runs on M2 and M3 down to y = 66 um and back, 31 fF of wire.
Counting guide segments of 2 um and more, 1,537 of the 2,119 leaf nets of
the tree and 120 of its 338 inner nets run mostly on M2 to M4, although the
flow gives clock nets M5 to M7 (``set_routing_layers -clock``), and the
global router reports 3,144 clock nets. The likely reason is that OpenROAD's
global router gives the clock layer range only to clock nets that reach no
register, and routes a net with register sinks in the signal range (the
change titled "grt: layer restrictions" in OpenROAD's repository). That
accounts for the leaf nets but not for every inner net, and it was not
tested here. Until the leaf nets are kept on the upper layers or kept
short, the clock-pin slew that sign-off reads after routing is not settled
by the tree stage alone, and a leaf part of 50 um can still carry a long
detour.

R14's global route (5,078 s, 4.4 GB) ended with no overflow (33.8% of the
tracks). After repair it read setup -23.2 ps (TNS -0.24 ns) and hold -4.7 ps
(TNS -7.5 ps), with 932 hold buffers, so it was not routed further either.
Its worst setup paths run from the ``syn_valid`` input, on its port budget,
into the ingest's ``hold_word`` registers (-23.2 ps and less).

Not run
-------

Neither R13 nor R14 had a detailed route, ECO, extraction or sign-off run, so there is no
routed clock slew, port skew or register skew at TT or FF, and the faults
and record checks of the new ``make signoff`` order were not seen. The
route of the ECO's touched nets (a1f93e6) has not run. The figures above
are the flow's own and scratch scripts', not sign-off's.
