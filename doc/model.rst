Reference model
===============

The reference model computes the flip masks of the slice from a syndrome
stream, exactly as the *RINCA-UFD slice specification* defines them in its
sections Decoding graph and Decoding function. The testbench compares the
masks of the RTL with vectors that the model writes, bit for bit. The model
also follows the frontier lists, the union-find operations and the peel
accesses of the microarchitecture, counts them for every slide, and turns the
counts into an estimate of the cycles of each slide phase.

The model is written in Python 3 and uses the standard library only.

Commands
--------

All commands run from the root of the repository.

=============================================== ===================================================
command                                         result
=============================================== ===================================================
``python3 model/ufd_model.py decode CASE.syn``  the slides of the stream, in the ``.cor`` format
``python3 model/ufd_model.py stats CASE.syn``   the figures of every slide, one line a slide
``python3 model/gen_vectors.py``                writes every case into ``tests/cases``
``python3 model/gen_vectors.py NAME ...``       writes the named cases only
``python3 model/gen_vectors.py --check``        compares ``tests/cases`` with fresh vectors
``python3 model/gen_vectors.py --stats``        also prints the figures of every slide
``python3 model/phase_estimate.py``             the phase table and the workload figures
=============================================== ===================================================

``decode`` reproduces the expected masks of a bench run, so a mismatch can be
followed with ``stats``. A line of a ``.syn`` file that is neither a comment,
a round nor ``flush`` is an error, reported with its line number, and the
model then exits with status 1. ``--check`` writes nothing and exits with
status 1 when a vector file differs from what the generator makes now.

Decoding
--------

The model numbers the vertices of a window by age (``144 a + k`` for age
``a`` and check ``k``), because the flip mask does not depend on the round
slots. It takes the stream one item at a time:

* A round gives its detection events (the XOR with the previous measurement)
  and is checked against the previous round index.
* Once 34 rounds are held, the window is decoded and the 17 oldest rounds are
  committed. The carried events are added to the round that becomes age 0.
* A flush pads the held rounds with quiet rounds to 34 and commits all of
  them, then resets the previous measurement and the sequence check. A flush
  with no round held gives no slide.

Growth follows the frontier of the microarchitecture. The load queues every
defect in the ping bitmap. Each check pass takes the queued vertices in index
order, finds each one's root and keeps it when the root is odd and has no
boundary contact. It drops a vertex whose root has boundary contact. The grow
pass queues a vertex that was not kept (an even cluster without contact)
again, and for a kept vertex grows each edge in neighbour order, queues the
far vertex of an edge that became full, unites both ends, and queues the
vertex again if it grew an edge from empty. A vertex queued twice sets the
same bit, so the frontier cannot overflow. The set of full edges after each round is the
one of the decoding function, since every cluster vertex with an edge that is
not full is queued at each check pass. The lists and the union-find order
only change the operation counts.

Growth ends with the first check pass that keeps nothing, or after the 64th
grow pass, which sets the growth limit flag as the sequencer does.

The peel takes the defects in age and check order, searches each new cluster
breadth first in the neighbour order, peels the visited vertices in reverse,
and sends a residue at the root to the cluster's first full boundary edge
along the tree path. A residue with no boundary edge counts as a peel error.

Slide figures
~~~~~~~~~~~~~

``stats`` prints these figures for every slide, and the phase estimate
summarizes them over a workload:

==================== ==============================================================
figure               meaning
==================== ==============================================================
round                round tag of the slide (hexadecimal)
commit               rounds committed, 17 or 34
defects              detection events in the window, carried events included
growth               growth rounds (grow passes)
full_edges           edges that are full when growth ends, boundary edges included
unions               unions of two clusters, a single vertex counting as a cluster
vertices             vertices in clusters when growth ends
pushes               vertices that entered a cluster during growth
largest              vertices of the largest cluster
queued               most vertices queued for one check pass (listed or marked)
overflows            load or grow passes that dropped an append
limit                growth stopped at the 64-round limit
peel_errors          roots left with a defect and no boundary edge
==================== ==============================================================

Vector formats
--------------

Every vector file begins with a comment line that names its generator. Lines
that begin with ``#`` are comments in all three formats.

========== ===================================================================
file       content
========== ===================================================================
NAME.syn   one line a round, ``RR DDDD...``, two hexadecimal digits of
           ``syn_round``, a space and 36 hexadecimal digits of
           ``syn_data[143:0]``, most significant digit first. A line
           ``flush`` requests a flush after every round above it was accepted.
NAME.cor   one line a slide in output order, ``RR FFFF...``, two hexadecimal
           digits of ``cor_round``, a space and 73 hexadecimal digits of
           ``cor_flip[288:0]``, most significant first. The first digit holds
           bit 288 alone.
NAME.txt   figures of the whole case, one ``key=value`` a line (below)
========== ===================================================================

=================== ================================================================
key                 value
=================== ================================================================
rounds              rounds in the stream
flushes             flush requests, a flush with nothing held included
slides              masks the slice gives
seq_errors          rounds whose index is not one above the previous round's
overflow_slides     slides with at least one frontier overflow
overflows           load and grow passes with a frontier overflow
growth_limit_slides slides that stopped at the growth limit
peel_errors         peel errors over all slides
=================== ================================================================

Cases
-----

``python3 model/gen_vectors.py`` writes 22 cases with fixed seeds. The
streams are short enough for the RTL simulation (1,210 rounds and 69 slides in
all).

============== ================================================================== ====== ======
case           stream                                                             rounds slides
============== ================================================================== ====== ======
workload       uncorrelated detection events at 3% from round 0, then a flush     153    9
wrap           the same from round 230, so that windows span the index wrap       153    9
pheno          phenomenological noise at 3% event density, then a flush           153    9
dense          one window at 22.5% event density (1,089 events), then a flush     34     2
flush          100 rounds at 3% from round 0, then a flush                        100    5
flush_edge     a four-defect cluster in the last real round, at age 16 of the     34     2
               final window, then two flushes
grow_sides     seven data errors on a north-south line of checks                  34     2
carry          defects joined across the commit line by one time edge, and a      51     3
               time path that leaves a carried event
boundary_rows  defect pairs on rows 1 and 16, and one north boundary error        34     2
three_clusters three defects around one check, merging in one growth round        34     2
seqerr         two round index jumps, a flush, and a stream that restarts the     70     3
               sequence check
deep_finds     20 rounds at a 20% event rate, then a flush, whose finds step past 20     1
               the four path registers of an engine context
link_race      rows 5 and 6 fully set in rounds 10 to 13, so that two and four    34     2
               engines race their unions on one root
pair           one data error between checks 67 and 76 in round 33, then a flush  34     2
bank_pairs_N   two data errors in round 33, each between a check and its SW       34     2
               neighbour, whose four vertices lie in vertex bank N, then a flush
               (eight cases, N from 0 to 7)
============== ================================================================== ====== ======

The phenomenological noise flips each data qubit and corrupts each
measurement with probability 0.005328 a round, which gives detection events
at 3.00% of the vertices.

The boundary edges of the decoded graph lie on the north and south sides, so
the line of checks of ``grow_sides`` runs from north to south, one check in
each row, at columns 9 and 8 in turn. The data errors lie in column 8 on rows
0, 1 and 4 to 8, from the north boundary to the second check and from the
fourth check to the ninth. The defects at the second and fourth checks join
into an even cluster in the second growth round. The ninth check's odd cluster
reaches it in the eighth round, and the merged cluster must then grow on both
sides to reach the north boundary in the tenth round. A frontier that drops
the entries of an even cluster makes this case end in a logical error.

In ``carry``, a measurement error at check 65 in round 16 joins the defects at
ages 16 and 17 through one time edge, whose flip clears the event at age 17.
Wrong measurements at check 78 in rounds 14 to 19 leave a time path across the
commit line, whose flip sets a carried event that the second window pairs
with the event at its age 3.

Checks made by the generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator decodes every case and stops with status 1, writing nothing
more, when one of these fails:

* At each flush, the syndrome of the XOR of the masks since the previous
  flush equals the last measurement, so the committed flips explain every
  detection event.
* In the directed cases (``flush_edge``, ``grow_sides``, ``carry``, ``pair``,
  the ``bank_pairs`` cases, ``boundary_rows`` and ``three_clusters``), the
  applied data errors and the corrections differ by a stabilizer. Their XOR
  must have no syndrome and an even number of flips on data row 0, which
  every north-south logical operator crosses an odd number of times.
* Which end of an edge grown from both ends is queued depends on the engine
  order, which the bitmap frontier's index order makes irrelevant to the
  order of the next pass.

Workload figures
----------------

The two throughput workloads have detection events at 3% of the vertices.
Uncorrelated events are drawn for every vertex on its own. Phenomenological
noise gives pairs of events in time and in space. Over 1,000 steady-state
slides of each (the first slide of the stream is left out), the model gives:

====================================== ======================= =======================
figure (per slide)                     uncorrelated            phenomenological
                                       mean / p99 / max        mean / p99 / max
====================================== ======================= =======================
defects                                147 / 176 / 188         147 / 185 / 213
growth rounds                          7.9 / 12 / 12           5.2 / 14 / 16
full edges                             3,500 / 4,867 / 5,411   299 / 1,302 / 1,780
unions                                 1,992 / 2,535 / 2,750   198 / 612 / 788
cluster vertices                       2,028 / 2,559 / 2,772   265 / 681 / 838
frontier pushes                        1,881 / 2,423 / 2,639   119 / 528 / 708
largest cluster                        900 / 2,230 / 2,539     83 / 515 / 715
most vertices queued for a check pass  1,017 / 1,204 / 1,333   196 / 306 / 329
grow passes with an overflow           0.5 / 2 / 3             0 / 0 / 0
slides with an overflow                473 of 1,000            0 of 1,000
====================================== ======================= =======================

The two overflow rows were measured for the frontier lists of 1,024 entries
that the bitmaps have since replaced. With uncorrelated events such a list
overflowed in about half of the windows,
mostly in the fifth growth round, when the clusters are largest.
Entries of clusters with boundary contact are dropped by the check pass,
since such a cluster never grows again. Before that rule, 47% of the entries
at a check pass belonged to such clusters, and the list overflowed in 990
windows of 1,000. No slide of either workload reached the growth limit or left a peel
error.

Phase estimate
--------------

``python3 model/phase_estimate.py`` estimates the cycles of each slide phase
of the RTL. It replays the growth of every window request by request, in the
order in which an engine issues them, runs the requests of each pass through
a cycle model of the engines' request ports and the banks, and prices the
peel from the trees that the lanes search. The replay computes its own flip
mask and growth rounds and stops with an error when they differ from the
reference model's, so the counts always belong to the decoding function.

=================================== ==========================================================
command                             result
=================================== ==========================================================
``python3 model/phase_estimate.py`` 1,000 slides of each workload (seeds 11 and 12), the phase
                                    table, its bounds and the workload figures, in about two
                                    minutes on four processes
``... --case CASE.syn``             the steady slides of a case (all but the first and the
                                    last), one line a slide
``... --engines N``                 the same with N engines
``... --candidates``                prices the candidate changes and their sets, on the
                                    uncorrelated workload or on a case
=================================== ==========================================================

``--slides`` and ``--jobs`` set the slides of a workload and the processes.

Growth
~~~~~~

The replay follows the engine of the *RINCA-UFD slice specification*,
section Engines. A check pass entry costs a POP, a READ for each step of its
find and a COMPRESS for each of the first four path vertices that do not
point at the root. A grow pass entry that is kept costs a GROW for each
existing edge in neighbour order, and for each edge that becomes full a MARK
of the far vertex, the finds of both ends (the first from the root on which
the entry's last union ended, each stopping at the other's root), a LINK and
a MERGE unless the merge is left out. An entry that is not kept, or that grew
an edge from empty, costs a MARK. The entries are replayed in list order and
dealt to the engines in turn. An engine's root table takes a root three of
its entries after the find that reached it, since those entries are already in
flight when the response returns. With that delay the replay's check passes
read as often as the RTL's (18,477 against 18,441 READs over the seven slides
measured below).

Each pass is then run cycle by cycle with these rules:

================== ===================================================================
item               rule
================== ===================================================================
hand-out           up to four entries a cycle, each to an engine with a free context,
                   whose first request may issue 2 cycles later
context            8 an engine, each with one request at a time and the next 5 cycles
                   after the grant, except a COMPRESS that is not the last
GROW               2 cycles of graph lookup before it, 3 more for each direction
                   without an edge before the first
request port       one request a cycle into the address register or its spare, and
                   the held request is offered every cycle until granted
bank               one grant a cycle, round-robin over the requesters, and none in the
                   cycle in which a write granted two cycles earlier is written back
pass barrier       12 cycles
load               224 cycles of clear, 42 cycles and one cycle a defect
================== ===================================================================

Peel
~~~~

The peel replay searches each tree as a lane does and counts its scan steps
(6 for the root, 5 for every other record, since the scan passes over the
tree edge but not over a missing edge), its EREADs and VISITs, the records of
its reverse pass (from the last record whose vertex held a defect), its
TOGGLEs, the steps of the residue walk and its BFS levels. A tree costs:

================== ===================================================================
part               cycles
================== ===================================================================
search             the scan steps, and 16 a level while the scan waits for appends
reverse            0.86 a record, 1.63 a TOGGLE and 4.1 a level
residue            10.4 a step of the walk
dispatcher         7 for each candidate passed over, 6 a hop of each root find
================== ===================================================================

The trees go to the first free lane in candidate order, and a tree of more
than 2,048 records waits for every lane. The peel phase ends with the last
lane or the dispatcher, plus 6 cycles, and the commit takes one cycle. The
search, reverse and residue rates were fitted to the 322 trees of the
measured run below.

Model against the RTL
~~~~~~~~~~~~~~~~~~~~~

The RTL was measured at commit 3ca8e57 in the bench's workload run
(``test=workload``, seed 1, vectors ``workload``), with a monitor of the
sequencer phase, the engines' request ports, the banks, the frontier and the
peel lanes added to a copy of the bench that is not committed. The run printed
``FIGURE slide_cycles 23755``, as the committed bench does at that commit.
Means over the seven steady slides (slides 1 to 7), against
``python3 model/phase_estimate.py --case tests/cases/workload.syn``:

====================== ======== ====== =============
phase                  measured model  model/measured
====================== ======== ====== =============
load and clear         416      415    1.00
check passes           4,725    5,051  1.07
grow passes            11,154   10,666 0.96
peel and commit        7,445    7,415  1.00
slide                  23,740   23,547 0.99
====================== ======== ====== =============

The resources behind the phases, a slide on the same slides:

=============================================================== ======== ======
resource                                                        measured model
=============================================================== ======== ======
cycles in which the busiest engine port held a request           15,054   15,096
requests granted to the engines                                  36,454   35,610
request cycles refused                                           22,979   24,076
refusals at a bank that was writing back                         14,018   14,030
busiest vertex bank, port cycles summed over the passes          6,948    6,812
busiest edge bank, port cycles summed over the passes            5,144    5,129
frontier hand-outs                                               12,774   12,778
frontier appends                                                 9,296    9,300
sweep passes                                                     0.86     0.86
sweep pass cycles                                                2,203    2,158
records of the largest tree                                      956      956
cycles of the largest tree on its lane                           6,756    6,686
busy cycles of all four peel lanes                               16,551   16,594
=============================================================== ======== ======

A read costs a bank one port cycle and a writing operation two. The grow
passes of the RTL read 15% more than the replay (30,385 against 26,332 READs
over the seven slides), because finds that run side by side meet paths that
another engine has not compressed yet. The replay leaves out the append
register, the graph stage that the contexts of an engine share and failed
LINKs.

The bench's phenomenological run (``test=pheno``, seed 3), measured the same
way, gave 432, 872, 1,900 and 2,123 cycles for the four phases (5,327 a
slide), and the model gives 427, 965, 1,879 and 2,101 (5,373). For its second
slide at one, two and four engines the bench's engine run printed 10,078,
7,483 and 6,214 cycles (``signoff run signoff/rinca_ufd.toml --only bench``
at 3ca8e57), and ``--case tests/cases/pheno.syn --engines N`` gives 10,431,
7,558 and 6,346. Issuing an entry's GROWs back to back costs 2.1% more grow
cycles in the model, and R0 in the run records measured 2.2% more for that
trial at an earlier commit.

What binds
~~~~~~~~~~

Over 1,000 slides of each workload at ENGINES = 4:

================ ======== ====== ====== =============== ====== =========
workload         load     check  grow   peel and commit total  total p99
================ ======== ====== ====== =============== ====== =========
uncorrelated     413      4,942  10,616 7,409           23,380 38,576
phenomenological 413      859    1,781  1,998           5,050  13,048
================ ======== ====== ====== =============== ====== =========

Growth is bound by the engines' request ports. On the uncorrelated workload
the busiest port holds a request in 14,946 of the 15,558 growth cycles, and
23,521 request cycles a slide are refused against 35,621 grants. Of the
refusals, 13,753 meet a bank that is writing back and the rest lose the
round-robin to another engine. Granted without a refusal, the requests would
keep each port busy for 8,905 cycles, while the busiest bank of each pass
needs 6,854 port cycles summed over the passes (vertex banks) or 5,139 (edge
banks). The sweep passes after an overflow take 2,555 cycles a slide on
average.

The peel is bound by the lane of the largest cluster, 900 records on average,
which takes 6,346 of the 7,409 cycles. Its scan steps one direction a cycle,
about 5 cycles a record, and its reverse pass about 1.2 cycles a record.

Candidate changes
~~~~~~~~~~~~~~~~~

``--candidates`` prices each change alone on the RTL and then in sets. The
standard cells of a set must fit the frozen outline, which leaves about
600 um2 (from 48% to 49% of the core). The cell figures are estimates: the
engine was synthesized alone with 4, 5, 6 and 8 contexts (893, 1,019, 1,153
and 1,397 um2) and the crossbar with 14 and 18 requesters (1,164 and
1,472 um2), with the flow's libraries at 3ca8e57, and the other figures come
from flop counts and the logic around them.

======================== ===== ====== ====== ==================================================================
change                   cells stream case   mechanism
======================== ===== ====== ====== ==================================================================
RTL                      0     23,410 23,547
bitmap frontier          50    19,721 19,813 2-bit vertex bitmaps in the list SRAMs, handed out in index order,
                                             with no MARK, POP or sweep
spare bypass             80    21,929 22,069 the spare request goes first when the held one's bank is writing
                                             back
contact filter           40    21,812 22,162 no push into a cluster whose root answered with contact
paired GROW              200   21,958 22,072 one GROW for the NE and SW edges, and for the PAST and FUTURE
                                             edges, when they share a bank word
defects in the clear     80    23,233 23,368 the clear writes each record with its detection event
edge write skip          120   22,690 22,815 an edge bank writes back only a changed word
GROW burst               100   23,625 23,774 an entry's GROWs back to back
second request port      700   20,778 20,920 two address registers an engine
5 engines x 5 contexts   -400  23,179 23,316
5 engines x 6 contexts   275   22,413 22,579
6 engines                3,100 21,204 21,377
8 engines                6,200 20,143 20,301
two-lane peel            160   22,202 22,309 an idle lane scans the odd records of a large tree
recent-visit filter      120   23,410 23,547 no VISIT to a vertex in flight or just appended
paired EREAD             240   22,418 22,545 the lanes scan and read the same pairs in one step
level-synchronous peel   350   23,296 22,927 all lanes on each BFS level, which changes the decoding function
======================== ===== ====== ====== ==================================================================

The stream column is the mean over 400 uncorrelated slides
(``--candidates --slides 400``, seed 11) and the case column the mean over
the workload case's steady slides (``--case tests/cases/workload.syn
--candidates``). Changes that act on one phase only pay off once the other
phase has come down, so the sets matter more than the single figures:

========================= ===== ==== ===== ===== ===== ====== ====== =========
set                       cells load check grow  peel  stream case   p99
========================= ===== ==== ===== ===== ===== ====== ====== =========
growth changes            450   236  2,623 6,689 7,382 16,930 17,076 27,639
and two-lane peel         610   236  2,623 6,689 6,173 15,721 15,838 27,466
chosen                    570   236  2,855 6,651 5,392 15,134 15,243 25,458
chosen, edge write skip   690   236  2,855 6,425 5,392 14,908 15,017 25,165
smallest at 14,500        1,365 236  2,608 6,054 5,392 14,291 14,397 24,355
all, 8 engines            7,290 236  2,233 5,132 5,392 12,993 13,118 22,833
========================= ===== ==== ===== ===== ===== ====== ====== =========

The growth changes are the bitmap frontier, the spare bypass, the contact
filter, paired GROW and the defects in the clear. The chosen set adds the
two-lane peel, the recent-visit filter, paired EREAD and five engines of five
contexts, which pays for most of the rest. The phases and p99 are the
stream's.

No set within the outline reaches 14,500 cycles. The chosen set predicts
15,134 cycles a slide (15,243 on the case), within the 15,300 target by less
than the model's error. Its growth is still bound by the request ports,
whose busiest one holds a request in 80% of the growth cycles, and its peel
by the lane of the largest tree, whose VISITs leave one at a time in search
order and whose reverse pass runs alone. The smallest set that reaches
14,500 needs a sixth context in each engine and the edge write skip, about
1,365 um2 of cells, more than twice what the outline leaves.
