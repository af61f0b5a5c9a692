R8 to R10: the bitmap frontier's RTL at global route
====================================================

Run R8 was a ``make signoff`` of commit 59c5c53 (RTL of a0a6287) in a fresh
clone with an empty HOME at 8 threads. Trial R9 took commit bd32920 (the grant
path commits d94f44c to e220fe3) to global route in a clone at 4 threads, and
trial R10 the same commit with the correction pins spread along the top edge.

R8
--

Placement read setup -54.1 ps (TNS -3.4 ns) and hold 8.1 ps with ideal clocks,
as in the CI rehearsal of a0a6287. The tree cloned six gates, and repair after
it left setup at +1.7 ps and hold at +0.5 ps with 10,797 hold buffers (design
area 32,787 um2, 55% of the core with the macros).

Global routing then needed extra iterations to remove overflow, as R7b had
(ten, in 5 minutes). R8 was still at the twentieth of 50 after 64 minutes in
the router, with no new line in its log for 40 minutes, and the run was
stopped there, 2 hours 28 minutes after it started. It could not have
finished within the working day, and the RTL under it had been replaced by
then.

Where the overflow is
---------------------

A global route of R9's tree database with five overflow iterations only
(``-allow_congestion``) left 405 horizontal congestion markers, each one
track over in a gcell of 0.57 um. They lie in two places: 302 at x = 40 to
100 um, y = 80 to 173 um, west of and under the store pair at the top left,
and 103 at x = 260 to 300 um, y = 140 to 173 um. The named nets among them are
``u_output.flipped`` (169) and ``cor_flip`` (49), with a few clock nets of the
output gate. The 299 correction pins follow the cells and are packed into
about 19 um of the top edge beside store 1 (89.6 to 108.5 um in R5, as the
integration notes give), so the output registers and the accumulator that
feeds them crowd into the corner between the store pair, the left edge and
those pins, and their wires turn along the few horizontal tracks there. R5
and R7b had the same packed pins and needed 12 and 10 overflow iterations.
The bitmap frontier has since added cells.

Lowering the global routing adjustment of every signal layer from 0.25 to 0.20
left 304 markers. 0.15 on the horizontal layers alone left 649. Neither was
taken up: the adjustment is shared by the placer and the detailed router's
guides, and it does not address the crowding.

R9
--

Commit bd32920 placed at setup -3.1 ps (TNS -12.0 ps) and hold 8.3 ps at 4
threads. The tree cloned nine gates, and repair left setup at +2.8 ps and hold
at +4.7 ps with 10,818 hold buffers. Global routing took 19 overflow
iterations and 28 minutes to reach no overflow (M2 55.6%, M3 48.1%, M5
21.9%), and then read setup -459.1 ps (TNS -211.4 ns) and hold -131.8 ps
before repair, against -170.3 ps in R7b. The worst path, from one of engine 1's
contexts to another, shows the cost of the detours: wires of 120 to 170 ps
behind single buffers, and 151 ps on one level-7 clock buffer's input wire.
Far-load buffering took 512 nets, and setup repair was still on its 1,581
failing endpoints after 40 minutes when the trial was stopped, once R10 had
shown the cause.

R10
---

The same commit with the correction pins spread in bit order along the top
edge between the store pairs (94.6 to 257.1 um, commit 3bd3425). The
floorplan check passed. Placement read setup -14.4 ps (TNS -78.3 ps) and hold
11.7 ps at 4 threads, the worst paths from an engine's request through the
crossbar grant into another engine, as in R9. The same five-iteration global
route of the placed database that left 680 markers on R9's placement needed
no overflow iteration at all. After the tree and its repair (setup +5.0 ps,
hold -4.6 ps, 9,878 hold buffers), the flow's global route took 7 overflow
iterations and 3 minutes 15 seconds to reach no overflow (M2 54.2%, M3 44.7%,
M5 14.0%, 31.7% in all), and read
setup -94.5 ps (TNS -6.3 ns) and hold -41.4 ps before repair. Far-load
buffering took 325 nets, after which 29 endpoints failed setup, and repair
left setup at +0.1 ps (TNS 0) and hold at +9.0 ps with 820 more hold
buffers, still with no overflow. The stage took 1,287 s, against 3,125 to
3,818 s in R7 and R7b, most of which went to hold repair there. The worst path
runs from engine 0's ``context_state`` into the frontier's ``rest`` word
(about 1,010 ps of data, launched at 381 ps and captured at 430 ps).

This meets timing at global route, but with no margin for the detailed
route. A detailed route of R10 was then run at 12 threads to measure its
violations, time and memory. The router's violations went 46,865, 7,455,
4,673, 153, 4, 1, 1 and 0 over its iterations, in 55 minutes 40 seconds of
routing and 3,889 s for the stage, with a peak of 47.8 GB in the router
(48.9 GB for the stage by GNU time), so about 11 GB went to swap on this
48 GB machine. Extraction, the ECO and sign-off timing of the routed database
were not run, so its routed slack is not known.

================================ ========= ========= =========
figure                           R7b       R9        R10
================================ ========= ========= =========
commit (RTL)                     04f2131   bd32920   bd32920
correction pins                  packed    packed    spread
placed setup (ps)                -5.6      -3.1      -14.4
setup after tree repair (ps)     -2.2      +2.8      +5.0
overflow iterations, first route 10        19        7
global route time (min)          5.0       28        3.3
global route usage, all layers   31.6%     35.2%     31.7%
setup before route repair (ps)   -170.3    -459.1    -94.5
hold before route repair (ps)    -58.3     -131.8    -41.4
setup after route repair (ps)    -79.6     not run   +0.1
hold after route repair (ps)     -10.2     not run   +9.0
global route stage time (s)      3,125     stopped   1,287
================================ ========= ========= =========

R10 extracted, and the guides of the detailed route
---------------------------------------------------

R10's routed database was then extracted (``flow/extract.tcl``, 140 s,
2.4 GB) and timed at SS and FF with the flow's constraints. Setup read
-92.7 ps (TNS -1.44 ns, 86 of the 100 worst endpoints failing) and hold
-6.7 ps; 221 pins broke the 320 ps slew limit, worst 490 ps. The worst paths
run from engine 0's ``req_op`` into the crossbar's ``req_addr`` and from the
peeler's ``lend_lane`` into the lanes' ``graph_place``; on both, a small cell
drives a long wire (an AO221x2 with 230 ps and an AND3x1 with 149 ps and a
336 ps slew). The project's target check on the routed database and its
parasitics read register skew 117.0 ps at SS (flops from 308.5 to 425.5 ps;
75.9 ps at FF) and hop stage 4 to 5 at -11.9 ps.

The cause of the 93 ps between global route and the routed database was
found in ``flow/route_detail.tcl``: it ran ``global_route`` again on the
saved database before detailed routing, which replaced every net's stored
guides, the ones that the global route stage had repaired against, with a
new route. Timed on R10's database with parasitics from each set of guides:

======================================== ============ ============ ==========
figure (SS, ps)                          stored       new global   routed and
                                         guides       route        extracted
======================================== ============ ============ ==========
worst setup slack                        +0.1         -83.2        -92.7
``req_addr[92]`` (the routed worst path) +30.3        -83.2        -92.7
``graph_place[78]`` of lane 0            +84.4        -78.1        -88.6
======================================== ============ ============ ==========

Over the 86 failing endpoints of the routed database, the new global route's
estimate and the routed slack differed by 1.0 ps on average, though single
endpoints read up to 36 ps worse once routed; the estimate from global
routes follows extraction when its routes are the ones that are built. Commit 7c2c82b routes on the stored guides and stops if a net
has none; that guard failed as it should on a copy of R10's database with the
guides of one net (``_001000_``) removed (``1 nets have no global route
guides``, exit 1).

A trial ECO on R10's routed database, with only the 8,426 nets of the 12,632
changed cells and nets routed again in place of every wire, reached the
router's first iteration after 20 minutes and grew past 38 GB at 4 threads;
a memory guard stopped it there, before run R12's detailed route. The ECO
keeps its full route.
