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

Growth follows the frontier of the microarchitecture. The load puts every
defect into the ping list. Each check pass takes the list in order (or, after
an overflow, every marked vertex in index order), pops each entry, finds its
root and keeps it when the root is odd and has no boundary contact. It drops
an entry whose root has boundary contact. The grow pass pushes an entry that
was not kept (an even cluster without contact) again, and for a kept entry grows each
edge in neighbour order, pushes the far vertex of an edge that became full,
unites both ends, and pushes the entry again if it grew an edge from empty. A
push marks the vertex and appends it when the mark was clear. An append to a
full list (1,024 entries) is dropped, which counts as an overflow and makes
the next pair of passes sweep. The set of full edges after each round is the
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

``python3 model/gen_vectors.py`` writes twelve cases with fixed seeds. The
streams are short enough for the RTL simulation (870 rounds and 49 slides in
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
* In the directed cases (``flush_edge``, ``grow_sides``, ``carry``,
  ``boundary_rows`` and ``three_clusters``), the applied data errors and the
  corrections differ by a stabilizer. Their XOR must have no syndrome and an
  even number of flips on data row 0, which every north-south logical
  operator crosses an odd number of times.
* No load and no grow pass comes within 16 entries of the list size. Which
  end of an edge grown from both ends is pushed depends on the engine order,
  so the number of queued vertices varies by a few entries between orders.
  Away from the limit the overflow counts do not depend on the order.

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

With uncorrelated events, the frontier list overflows in about half of the
windows, mostly in the fifth growth round, when the clusters are largest.
Entries of clusters with boundary contact are dropped by the check pass,
since such a cluster never grows again. Before that rule, 47% of the entries
at a check pass belonged to such clusters, and the list overflowed in 990
windows of 1,000. No slide of either workload reached the growth limit or left a peel
error.

Phase estimate
--------------

``python3 model/phase_estimate.py`` decodes 1,000 slides of each workload
(seeds 11 and 12, about 30 seconds on two processes) and prices the
operation counts of each slide with these rates:

=================== ============================================================
item                rate
=================== ============================================================
find hop            5 cycles for every vertex or edge bank access
engine              8 accesses in flight
vertex bank         one READ a cycle, one writing operation every two cycles
edge bank           one EREAD a cycle, one GROW every two cycles
frontier            one entry handed out and one append taken a cycle
pass barrier        12 cycles
load                224 cycles of clear, one cycle a defect and 34 cycles
peel lane           one access issued a cycle, four lanes
=================== ============================================================

A pass takes the largest of its latency bound (all accesses times 5 cycles
over the contexts of the enabled engines, and at least its longest chain of
dependent hops), its busiest vertex bank, its edge banks, and its frontier
hand-outs and appends, plus the barrier. The growth phase is the sum of its
passes, the check pass that ends growth included. A peel lane takes each
cluster in two halves. The search costs one cycle an EREAD and a VISIT, and at
least 10 cycles a tree level. The reverse pass costs one cycle a READ and a
TOGGLE, and at least 10 cycles a level. The root's path to the boundary adds
5 cycles a step. The peel phase is the largest of the lane finish time, the
vertex and edge bank loads and the candidate count, plus a barrier for the
peel and one for the commit.

The figures are estimates, not measurements, and rest on these
simplifications:

* The finds, links and merges run in one sequential order, the list order, so
  no LINK fails and no find restarts. Path lengths come from that order.
* Each access holds one engine context for one 5-cycle hop. Crossbar
  arbitration costs nothing beyond the bank rates.
* The vertex bank load is counted for each bank (``v mod 8``), and the edge
  bank load is spread evenly over the four banks.
* A kept entry sends GROW to every existing edge, full or not.
* A sweep pass hands out all 4,896 vertices at the frontier's rate of one a
  cycle, with one more write for each vertex (POP and BMSET, or BMTAKE).
* Clusters go to the first free lane in candidate order, 15 cycles after the
  dispatcher reaches their candidate. A cluster of more than 2,048 vertices
  waits for all lanes.
* Clearing marks, the flip transfers and the carried events are inside the
  barriers.

Mean cycles a slide (p99 and maximum of the total over the 1,000 slides), with
entries of clusters that have boundary contact dropped in the check pass:

================ ======= ============== ================ =============== ====== ========= =========
workload         engines load and clear growth and union peel and commit total  total p99 total max
================ ======= ============== ================ =============== ====== ========= =========
uncorrelated     1       405            30,646           10,639          41,690 71,069    85,832
uncorrelated     2       405            19,678           10,639          30,722 57,158    70,026
uncorrelated     4       405            17,628           10,639          28,673 55,294    68,130
uncorrelated     8       405            17,628           10,639          28,673 55,294    68,130
phenomenological 1       405            3,632            1,654           5,690  19,802    24,478
phenomenological 2       405            2,639            1,654           4,698  16,086    19,732
phenomenological 4       405            2,620            1,654           4,679  15,900    19,641
phenomenological 8       405            2,620            1,654           4,679  15,900    19,641
================ ======= ============== ================ =============== ====== ========= =========

At ENGINES = 4 the uncorrelated workload misses the slide target of 15,300
cycles by about 13,400 cycles. Growth and union take 17,628 cycles. Without
the contact drop they took 44,928, because the entries of clusters that can
no longer grow kept the list over 1,024 entries in nearly every window. With
it, 473 windows in 1,000 still overflow a list at least once, mostly in growth
round 5, and each overflow costs two sweep passes of 4,896 vertices. Without
the sweeps the passes would take 13,633 cycles, bound by the frontier's one
entry a cycle and by the busiest vertex bank, the one that holds the root of a
large cluster (1.5 times the mean bank load). The peel and commit phase takes
10,639 cycles, set by the lane that peels the largest cluster (900 vertices on
average) at one access a cycle. Eight engines are no faster than four,
because at four engines no pass is bound by engine latency.

The phenomenological workload meets the target on average (4,679 cycles at
ENGINES = 4). One slide in a hundred needs 15,900 cycles or more. These are
windows with a cluster of about 500 vertices and 14 to 16 growth rounds.
