RINCA-UFD slice specification
=============================

RINCA-UFD is one slice of a sliding-window union-find decoder for a distance-17
rotated surface code. The slice decodes the syndromes of one stabilizer type of
one logical qubit. Every round brings 144 check bits. The slice keeps a window
of 34 rounds, grows clusters around the detection events in the window, peels
the spanning forest of each cluster into data-qubit flips, and commits the
oldest 17 rounds of the window as one 289-bit flip mask per slide. The
controller of the quantum computer places 32 slices, one for each stabilizer
type of 16 logical qubits.

The slice is one flat block, ``rinca_ufd``, built in ASAP7 for a 900 MHz core
clock. It also carries the control plane's 265-bit sequencer instruction bus
from its west edge to its east edge without using it.

The ports, registers and handshakes are given in the interface description
(*RINCA-UFD interface*). This document gives the decoding function, the
microarchitecture that implements it, the floorplan and clocking, and the
budgets.

Decoding graph
--------------

Code layout
~~~~~~~~~~~

The 289 data qubits sit on a 17 x 17 grid. Data qubit ``(r, c)``, with row
``r`` and column ``c`` from 0 to 16, has index ``q = 17 r + c``. Stabilizers
sit on the plaquette corners ``(i, j)`` with ``i`` and ``j`` from 0 to 17. A
plaquette ``(i, j)`` touches the data qubits ``(i-1, j-1)``, ``(i-1, j)``,
``(i, j-1)`` and ``(i, j)`` that lie on the grid.

The decoded stabilizer type is the set of plaquettes with ``1 <= i <= 16`` and
``i + j`` even. These are 128 weight-4 checks in the bulk, and 16 weight-2 checks
on the west (``j = 0``) and east (``j = 17``) edges. Check ``k``, from 0 to 143,
lies at

* row ``i = k div 9 + 1``,
* column ``j = 2 (k mod 9) + (i mod 2)``,

so that every row holds nine checks, ordered west to east. Bit ``k`` of
``syn_data`` is the measurement of check ``k``.

Edges and neighbours
~~~~~~~~~~~~~~~~~~~~

Each data qubit is one space edge in every round. Its edge joins the two checks
of the decoded type that touch it, or one check and the boundary. Data qubits
in rows 0 and 16 touch one check only, so every round has 255 edges between two
checks and 34 boundary edges (17 on the north side, 17 on the south side).

A check has up to four space neighbours, named by the data qubit that lies
between them:

========= ============== ========================== ============================
direction data qubit      neighbour check            boundary edge when
========= ============== ========================== ============================
NW (0)    ``(i-1, j-1)``  ``(i-1, j-1)``             ``i = 1``
NE (1)    ``(i-1, j)``    ``(i-1, j+1)``             ``i = 1``
SW (2)    ``(i, j-1)``    ``(i+1, j-1)``             ``i = 16``
SE (3)    ``(i, j)``      ``(i+1, j+1)``             ``i = 16``
========= ============== ========================== ============================

A direction whose data qubit is off the grid does not exist. Checks with
``j = 0`` have no NW and SW edge, and checks with ``j = 17`` have no NE and SE
edge. The neighbour's index is ``9 (i' - 1) + (j' - (i' mod 2)) / 2``.

In time, a vertex has a PAST (4) and a FUTURE (5) edge to the same check in the
previous and the next round of the window. The oldest round of the window has
no PAST edge and the newest has no FUTURE edge. Boundary edges lead to the
boundary, which is not a vertex. Direction code 6 names a boundary edge in the
forest store, and 7 marks a tree root.

Every search of neighbours in the slice takes the directions in the order NW,
NE, SW, SE, PAST, FUTURE.

Window, slots and indices
~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds 34 rounds. Age 0 is the oldest uncommitted round, age 33 the
newest. Each accepted round is given the next round slot of a modulo-34
counter, so that a slide moves no data. The round slot never comes from
``syn_round``, because 256 is not a multiple of 34.

========================= ==================================================
item                      index
========================= ==================================================
vertex                    ``v = 144 s + k`` for slot ``s`` and check ``k`` (0 to 4,895)
space edge                ``289 s + q`` (0 to 9,825)
time edge                 ``9,826 + 144 s + k``, between slot ``s`` and slot ``(s + 1) mod 34``
age of slot ``s``         ``(s - base) mod 34``, where ``base`` is the slot of age 0
========================= ==================================================

The time edge of slot ``s`` exists only while ``s`` is not the newest slot.

Detection events
~~~~~~~~~~~~~~~~

The detection event of check ``k`` in round ``t`` is the XOR of its measurement
in round ``t`` and in round ``t - 1``. The round before the first round after a
reset or a flush counts as all zeros. The ring buffer stores detection events,
not raw measurements, so that the peeler can flip a carried event in place.
A vertex whose detection event is set is a defect.

Decoding function
-----------------

This section defines the flip mask as a function of the syndrome stream. The
reference model computes exactly this function, and the RTL gives the same
mask bit for bit, whatever the engine count, the enabled engines, the
arbitration or the memory timing.

Growth
~~~~~~

Every edge has a growth state of 0 (empty), 1 (half grown) or 2 (full). A
cluster is a connected set of vertices joined by full edges. Its parity is the
XOR of its defects, and it has boundary contact when one of its vertices has a
full boundary edge. A cluster is active when its parity is odd and it has no
boundary contact.

All edges start empty. A growth round takes the active clusters as they stand
at the start of the round, and adds to every edge that is not full one half for
each of its end vertices that lies in an active cluster, up to full. An edge
between two active clusters, or with both ends in one, therefore becomes full
in one round from empty. Growth stops after the first round that starts with no
active cluster. It also stops after 64 growth rounds, which sets the growth
limit error. Every cluster reaches a boundary edge long before that.

Peeling
~~~~~~~

The peel candidates are the defects in the order of age, then check index. A
candidate that an earlier tree has reached is passed over. Any other candidate
becomes the root of a tree that spans its cluster:

1. The root is visited first. A breadth-first search then takes the visited
   vertices in visit order and, for each, its directions in the neighbour
   order. A full edge to an unvisited vertex visits that vertex, with this edge
   as its tree edge to its parent.
2. The first full boundary edge met in the same order (search order of the
   vertices, then neighbour order) is the cluster's boundary edge, and its
   vertex the cluster's boundary vertex.
3. The visited vertices are then taken in reverse visit order, the root
   excluded. A vertex that holds a defect flips its tree edge and toggles its
   parent's defect.
4. If the root still holds a defect, the cluster's boundary edge is flipped,
   and so is every tree edge on the path from the boundary vertex up to the
   root. A cluster with no boundary edge cannot be left with a defect at its
   root unless growth stopped at the limit; the slice then flips nothing more
   and counts a peel error.

The result depends only on the set of full edges and the defects, because the
roots, the search order and the neighbour order are fixed.

Commit
~~~~~~

A slide commits the ``C`` oldest rounds of the window, where ``C`` is 17 for a
normal slide and 34 for the last slide of a flush. A flipped edge acts as
follows:

================================================ =======================================
flipped edge                                     effect
================================================ =======================================
space edge of data qubit ``q`` at age below C    bit ``q`` of the flip mask toggles
time edge between age 16 and age 17 (C = 17)     detection event of its check at age 17 toggles
any other edge                                   none
================================================ =======================================

The carried events are written into the ring buffer, so that the round at age
17, which is age 0 of the next window, is decoded with them. The flip mask is
the XOR over all committed rounds. The slide's round tag is the ``syn_round``
of its newest committed round that came from the port.

Flush
~~~~~

A flush, requested over APB once the syndrome source has stopped, commits every
held round. While a flush is pending the slice accepts no round. Normal slides
go on while 34 or more rounds are held. When fewer remain, the slice pads the
window with quiet rounds (no detection events) up to 34 rounds and runs one
last slide that commits the whole window (C = 34), with the space edges of the
padded rounds also in the mask, so that nothing is carried. Its round tag is
the last real round's. A flush ends in the commit cycle of its last slide, as
``cor_valid`` rises. A flush with no round held ends at once, with no slide.
After a flush the detection events start again from an all-zero previous round,
and the round-sequence check restarts.

When the rounds that the last slide commits hold no detection event, as after
a carried event has been decoded and the stream has gone quiet, the slide
takes a fixed time. With ``B`` = 224 words cleared in each vertex bank (the
unused words 204 to 223 included), ``W`` = 34 window rounds and a growth
barrier that settles for ``S`` = 3 cycles, its phases take:

======= ==================================================================== ===========
phase   cycles                                                               count
======= ==================================================================== ===========
load    two to start the clear, one a bank word, one for the ingest to see   B + W + 6
        the clear end, one of ring read latency, one a round, two to end
check   the pass start, the settling and the pass end, on an empty bitmap    S + 2
peel    the peel start, one of read latency, one a round, three to end       W + 5
commit  one, after the peel                                                  1
======= ==================================================================== ===========

The check pass keeps to ``S + 2`` because every occupancy flag of the empty
ping bitmap is clear, so the frontier is drained from the pass start.
``SLIDE_CYCLES`` counts the load, the check pass and the peel, so it reads
``B + 2W + S + 13`` = 308 for such a slide. The testbench checks the flush
slide of the ``carry`` vectors against this count, with a margin of 1% above
it (311 cycles) and none below.

Round sequence
~~~~~~~~~~~~~~

Each accepted round after the first (after a reset or a flush) must carry a
``syn_round`` one above the previous one, modulo 256. A round that does not
sets the sequence error and is still decoded as it came.

Microarchitecture
-----------------

Units
~~~~~

=================== ============================================================ ======================================
unit                function                                                      memories
=================== ============================================================ ======================================
``ufd_ingest``      syndrome handshake, sequence check, detection events, ring     ring buffer, 1 x ``fakeram7_64x256``
                    buffer, window load, peel candidates, carried events, flush
``ufd_engine``      check and grow passes, finds, unions (ENGINES copies)         none
``ufd_frontier``    ping and pong frontier bitmaps, index-order hand-out           2 x ``fakeram_256x64``
``ufd_edge_bank``   growth state of every edge, 32 edges a word (4 copies)         4 x ``fakeram7_128x64``
``ufd_vertex_bank`` vertex records, three a word (8 copies)                        8 x ``fakeram_256x64``
``ufd_xbar``        requesters to banks, round-robin at each bank, fixed latency   none
``ufd_peeler``      peel dispatcher and four lanes, forest stores                  4 x ``fakeram_256x128``
``ufd_output``      flip accumulator, output register and handshake                none
``ufd_sequencer``   slide phases and growth barrier                                none
``ufd_apb``         APB slave in the ``pclk`` domain                               none
``ufd_regs``        register file in the ``clk`` domain                            none
``ufd_feedthrough`` sequencer instruction bus, two register stations               none
``ufd_graph``       neighbour, edge and age arithmetic (combinational)            none
=================== ============================================================ ======================================

``ufd_graph`` is made of ``ufd_graph_decode``, which finds a vertex's place in
the graph by table, and ``ufd_graph_select``, which picks the edge in one
direction. The engines use ``ufd_graph`` whole, and the peel lanes put a
register between its two parts. The select also gives the neighbour and the
edge index as a base and an offset each. The engines register these parts and
add them behind the register, so that the late north qubit and row parity of
the table feed no carry chain in the lookup stage.

The wrappers ``ufd_sram_64x256``, ``ufd_sram_256x64``, ``ufd_sram_128x64`` and
``ufd_sram_256x128`` hold the kit macros (instance ``u_macro``).
``ufd_clock_gate`` holds ``ICGx1_ASAP7_75t_L`` with its test enable on
``scan_en``. ``ufd_sync`` is a two-flop synchronizer and ``ufd_reset_sync``
makes a unit's synchronous reset from an asynchronous reset port.

Slide sequence
~~~~~~~~~~~~~~

The sequencer runs one slide at a time through these phases:

===== ========= =================================================================
code  phase     action
===== ========= =================================================================
0     idle      waits for 34 held rounds (or a padded flush window), a free
                output register and the enable bit
1     load      banks cleared, window loaded, defects set in the ping bitmap
2     check     check pass of a growth round
3     grow      grow pass of a growth round
4     peel      peel dispatcher and lanes
5     commit    flip mask to the output register, carried events to the ring buffer
===== ========= =================================================================

The engine-enable mask is taken from the register file when a slide starts
and held for the slide. The first check pass starts once the load is done and
the frontier has written the last defect to the ping bitmap. The sequencer then
alternates check and grow passes. A pass ends when the frontier has handed out
its last entry, has written its last append, and every enabled engine is idle,
which is the growth barrier. A check pass that keeps no entry leads to the
peel, and so does the check pass after the 64th grow pass, whatever it keeps.
Growth never sets the mark bit, so every mark is clear for the peel from the
load's clear on.

Vertex banks
~~~~~~~~~~~~

Vertex ``v`` lives in bank ``v mod 8`` at bank index ``x = v div 8`` (0 to
611), in word ``x div 3``, lane ``x mod 3``. A 64-bit word holds three 21-bit
records at bits ``[21 l +: 21]`` for lane ``l``:

====== ============= =====================================================
bits   field         use
====== ============= =====================================================
12:0   parent        parent pointer, equal to ``v`` at a root
16:13  rank          union rank at a root, saturating at 15; tree direction
                     of a visited vertex during the peel
17     parity        cluster parity at a root
18     contact       boundary contact at a root
19     defect        detection event, consumed by the peel
20     mark          visited flag during the peel
====== ============= =====================================================

Words 0 to 203 hold records, and words 204 to 223 are not used. A clear
writes every word in 224 cycles, all banks at once, with each record a root of
rank 0 (``parent = v``) and every other field zero. It still runs over the
unused words, so that the load takes the time given under Flush.

Each operation acts atomically on one record and returns the record as it was
before, with a flag in response bit 21:

========== ==== ============================================================== =========
operation  code change                                                          flag
========== ==== ============================================================== =========
READ       0    none                                                            0
COMPRESS   2    parent set to data[12:0], only if the vertex is not a root      0
LINK       3    parent set to data[12:0], only if the vertex is a root of rank  1 if set
                data[16:13]
MERGE      4    at a root, parity ^= data[0], contact \|= data[1], rank +=      1 if root
                data[2]
SETDEF     6    defect and parity set                                           0
TOGGLE     7    defect toggled                                                  0
VISIT      8    if the mark is clear, mark set and rank set to data[2:0]        1 if set
========== ==== ============================================================== =========

A LINK carries the parity and contact that its own swap returns to the new
root, through a MERGE. It never carries values read earlier, because another
engine's merge can land on the child root between the read and the swap. A
MERGE that finds no root returns the parent, and the engine follows it to the
current root and merges there.

Edge banks
~~~~~~~~~~

Edge ``e`` lives in edge bank ``e mod 4`` at bank index ``y = e div 4``, in
word ``y div 32``, 2-bit lane ``y mod 32``. GROW (code 12) adds one half to an
edge that is not full and returns the old state in response bits 1:0. EREAD
(code 13) returns the state. A clear writes all 128 words to zero.

Crossbar and find hop
~~~~~~~~~~~~~~~~~~~~~

The requesters are the ENGINES engines (0 to ENGINES-1), the ingest, the peel
dispatcher and two ports for each of the four peel lanes, the lane's vertex
port followed by its edge port, ENGINES + 10 requesters in all. The targets are the eight vertex banks
(0 to 7) and the four edge banks (8 to 11). A request names an operation, an
address (vertex or edge index) and 18 data bits. The crossbar takes the
target from the operation and the address (``v mod 8`` or ``8 + e mod 4``).

A requester holds its request in its address register until the crossbar
grants it. Each bank grants at most one request a cycle, round-robin over the
requesters, and only while it is ready. A hop runs through six registers,
equalized so that every bank answers at the same latency and each requester
receives its responses in the order of its requests:

==== ================================== ===================================================
edge register                           before it
==== ================================== ===================================================
0    requester address register         request issued
1    request station at the bank        wire from the requester, round-robin grant
2    SRAM address latch                 read address or pending write select
3    bank read register                 SRAM clock-to-output, lane select, forwarding, modify
4    response station at the requester  wire back, return select by requester
5    requester result register          root compare, path-compression decision
==== ================================== ===================================================

An uncontended hop is therefore 5 cycles. Every operation except READ and
EREAD writes its word back one cycle after the read register, from a
one-entry write buffer. Because the SRAM has one port, a bank is not ready in
a cycle in which its read stage holds a writing operation, so that the write
never meets a read. An operation that read the SRAM before a write to the
same word landed takes the write buffer's word (forwarding). A bank thus
serves a read every cycle and a writing operation every second cycle.

Nothing else in a slide's timing depends on the bank that holds a vertex. When
every vertex that a slide reaches has bit 2 of its index set, moving each
defect four checks west in its row clears that bit. Where each check keeps its
four space edges, every vertex then moves from bank ``b`` to bank ``b - 4``
with the same bank index, frontier word and quarter and the same place in the
index order, and every edge stays in its edge bank, so the slide takes the
same number of cycles. The testbench checks this with the
``bank_pairs`` vectors, two pairs of neighbouring defects in round 33 whose
four vertices lie in one bank and one quarter, so that engine 0 alone READs
them in consecutive cycles in the first check pass. Each of banks 4 to 7 is
compared with the bank four below, both halves of ``SLIDE_CYCLES`` exactly,
engine 0 alone after a core reset.

Engines
~~~~~~~

Each engine holds eight contexts, each working on one frontier entry, so that
up to eight independent finds are in flight. The engine issues at most one
request a cycle, picking ready contexts round-robin, and keeps the order of
its outstanding requests to match responses to contexts. Behind its address
register the engine has a one-entry spare register, which takes a new request
while the address register waits for its grant. A context issues only while
the spare register is empty, so the crossbar's grant steers the two registers
and never reaches the contexts in the same cycle. A request that moves from
the spare register to the address register is issued in order, with no gap in
the stream, and is not counted as an uncontended hop. A find follows
parents by READ until a root, and then compresses the first four vertices of
its path that do not point at the root yet.
In a grow pass, a find of the entry's own vertex starts at the root on which
the entry's last union or merge ended, and a find that meets the root found
for the other end stops there, because both ends are then in one cluster.
Such a find leaves its path uncompressed.

In a check pass, an entry (vertex ``v``) finds its root, starting with a READ
of ``v``. The entry is dropped when the root has boundary contact, since that
cluster never grows again. Otherwise ``v`` is appended to the pong bitmap,
kept when the root has odd parity.

Each engine keeps the last eight roots that its finds reached in the current
check pass, with their parity and contact. A find whose READ returns one of
them as parent takes the decision from this table without reading the root,
and still compresses its path. No union runs in a check pass, so the
table holds for the pass. It is emptied whenever the engine is not busy, which
it is at every pass barrier.

In a grow pass the frontier hands out the kept entries only, and queues the
others (even clusters without contact) again itself, because a later union can
make their clusters odd. An entry (vertex ``v``) GROWs each existing edge of
``v`` in neighbour order. Where the old state was 1, the edge is now full. For
a full boundary edge, the entry MERGEs contact into the root of ``v``. For a
full edge to ``w``, it unites ``v`` and ``w`` and then pushes ``w``. It pushes
``v`` again if one of its edges was grown from 0. A push is an append to the
ping bitmap, with no bank access.

A push is left out when the entry's cluster has boundary contact, because the
next check pass would drop it. The context takes the contact from every vertex
record that the entry reads in the pass and from every MERGE of contact that
it makes. A contact bit set in any record means that the cluster has contact,
or will have once the merges of the pass land, because contact is only ever
added at a root and every union carries it to the new root. A push made while
another engine merges contact into the same cluster still happens and is
dropped by the next check pass, so the filter changes the work and never the
full edges.

A union finds both roots, links the root with the lower (rank, index) pair under the other
(LINK), restarts from the finds when the LINK fails, and otherwise merges the
returned parity and contact into the new root with a rank increment when the
ranks were equal. When the returned parity is even, without contact, and the ranks
differed, the merge would change nothing and is left out. Keep decisions are all made in the check pass, before any
union of the round, so that the full edges after each round do not depend on
the engine interleaving or on ENGINES.

Every vertex of a cluster without boundary contact that still has an edge
that is not full is queued at the start of every check pass, so the active
clusters are exactly those of the decoding function.

Frontier
~~~~~~~~

The frontier keeps the queued vertices as two bitmaps, one in each list SRAM.
The load and the grow passes write the ping bitmap, the check pass reads the
ping bitmap and writes the pong bitmap, and the grow pass reads the pong
bitmap. A vertex queued twice sets the same bit, so a bitmap cannot overflow
and no vertex is handed out twice in a pass.

=============== ======== ============================================================
bitmap          words    word ``w``
=============== ======== ============================================================
ping (list 0)   0 to 76  queued bit of vertex ``64 w + i`` at bit ``i``
pong (list 1)   0 to 152 queued bit of vertex ``32 w + i`` at bit ``i``, its keep bit
                         at bit ``32 + i``
=============== ======== ============================================================

Each word has an occupancy flag, set when the word is written and cleared when
it is taken for reading. A word whose flag is clear counts as empty, whatever
the SRAM holds, so the load clears the flags and not the SRAMs, and a pass over
an empty bitmap ends as soon as the barrier settles. A flag for each group of
eight words lets the next word be found by two short searches.

A pass reads the occupied words of its bitmap in index order, one word ahead in
the SRAM output. A word is split into four quarters, quarter ``q`` holding the
vertices equal to ``q`` modulo 4, and each quarter offers its lowest vertex.
The frontier holds one entry register for each engine. An engine with a free
context takes the entry in its register, and in the same cycle the frontier
refills the registers of up to four such engines, with a priority that rotates
every cycle. The offers are taken in turn over the quarters, starting after the
last quarter served, so the order of the entries depends on the bitmap alone.
A full word goes out in index order, four entries a cycle in four banks.

The grow pass offers only the kept vertices. The queued vertices that are not
kept are ORed into the ping bitmap by the frontier, as one append for each
word. Up to two such carry-overs wait, and the frontier takes no new word
while two wait.

Each append port (the engines and the ingest) has a hold register, and is
ready while its hold is empty or is taken in the cycle. The appends then meet
a combining buffer of eight entries, each a word index and 64 bits. An append
ORs into the entry that holds its word, or takes the next free entry, one a
cycle, with the lowest port first and the carry-over last. An entry is written
back when the buffer is full, the oldest first, and every entry is written back
once the pass has handed out its last entry and no append comes. A write-back
to an occupied word reads it and writes it back with the entry ORed in, in two
cycles, and a write-back to an empty word is a single write. The next
write-back can start in the cycle of a write. An entry being written takes no
more bits, and an append to its word waits a cycle, so that a word is never in
two entries.

``drained`` means that every occupied word has been taken and handed out, the
entry registers are empty and no carry-over waits. ``idle`` means that the
holds and the buffer are empty and no port presents an append. The roles of
the bitmaps change only at a barrier or after the load, with the buffer empty.

Peeler
~~~~~~

The dispatcher takes the candidates from the ingest in order. It READs a
candidate and passes it over if its mark is set. Otherwise it finds the
candidate's root, and passes it over if a busy lane is working on the cluster
of that root. The find stops early at an ancestor that is the root of a busy
lane's cluster. Otherwise it waits for a free lane and starts it on the
candidate. A lane first VISITs its root; if that fails, another lane has
finished the cluster since the dispatcher's READ, and the lane stops.

A lane searches its cluster breadth first, with an EREAD of each existing edge
and a VISIT of the far vertex of each full edge, and records each visited
vertex with the direction of its tree edge (from the vertex to its parent) in
its forest store, eight 16-bit records (``{direction, vertex}``) to a
128-bit word, 2,048 a lane. VISIT also writes the direction into the record's
rank field for the path walk of step 4. A lane has two crossbar ports. Its
edge port carries the EREADs and its vertex port the VISITs, READs and
TOGGLEs, so that it can issue one of each in a cycle. Each port receives its
responses in order, and the lane issues its VISITs in the order of the EREAD
responses, so its records come out in the order of the search. The scan passes
over the tree edge of each vertex.

A lane's graph stage is a pipeline of three registers that advance together.
The scan register holds the vertex and the direction whose edge is examined,
and steps one direction a cycle. The decode register holds the vertex's place
in the graph (its check, row and edge flags, slot base, age and neighbours in
time), found by table from the vertex index. The probe register holds the
edge's results: whether the edge exists, whether it is a boundary edge, the far
vertex, the edge address, the reverse direction and the flip decision. The
lane decides from the probe register whether an edge is read, so none of its
control waits on the graph logic. A record's first edge reaches the staging
queue two cycles after the record, and the scan still moves one direction a
cycle.

It then reads the records back in reverse, starting at the last record whose
vertex held a defect when it was visited, since no later record has a defect
below it, and READs each vertex. A vertex with
its defect set flips its tree edge and TOGGLEs its parent. A lane issues no
READ of a vertex while a TOGGLE to it may still be decided by an access in
flight (hazard check). The root's residue goes to the boundary along the path
from the boundary vertex, which the lane walks by READs of the tree
directions. Each step of that walk waits two cycles after the READ returns
the direction, while the decode and probe registers load. The root keeps a defect exactly when the cluster holds an odd
number of defects, which the lane counts from its VISIT responses, so it does
not read the root. A lane whose root keeps a defect with no boundary edge
raises a peel error instead, and the peeler passes each lane's error on as one
pulse to the register file.

A cluster larger than 2,048 vertices is peeled alone: the lane that fills its
store waits until the other lanes are idle and the dispatcher has stopped, and
then extends its records into the stores of the idle lanes.

Flips of space edges at an age below C go to the flip accumulator, and flips of
time edges across the commit line go to the ingest's carry register, each over
one port a lane.

The peel of a slide whose only defects are one pair of neighbours in the newest
round of the window takes a fixed time. In the ``pair`` vectors the two
defects are checks 67 and 76 in round 33, away from the boundary, so that
growth leaves a two-vertex cluster joined by the SE edge of check 67. Check 67
is the first candidate and the lane's root, and its parent in the vertex
records is check 76, so the dispatcher's find takes one hop. With ``W`` = 34
window rounds and ``H`` = 5 cycles for an uncontended vertex or edge hop, the
peel phase takes:

================ =============================================================== ==========
step             cycles                                                          count
================ =============================================================== ==========
candidates       the peel start, one of read latency, one a round, three through W + 5
                 the event register and the vertex queue to the pair's first
                 candidate
find             the take, a READ of the candidate and one of its parent, each a 2H + 4
                 hop and a check, and the start state
root VISIT       the start pulse and the VISIT's hop                             H + 1
root scan        the response, four directions to SE, decode, probe, staging,    H + 9
                 the EREAD hop and its response
second VISIT     the VISIT's hop                                                 H
second scan      the response, four directions to PAST (the tree edge passed     H + 10
                 over), decode, probe, staging, the EREAD hop, its response and
                 the search end
reverse          the store read, the cached word, scan, decode, probe and        H + 9
                 staging of the second record, its READ hop and response, the
                 TOGGLE of the root and the phase end
TOGGLE           the TOGGLE's hop, after which the lane is idle                  H
end              the dispatcher sees the lanes idle and raises ``peel_done``     2
================ =============================================================== ==========

The upper half of ``SLIDE_CYCLES`` therefore reads ``W + 8H + 40`` = 114 for
the first slide of such a window. The testbench checks the first slide of the
``pair`` vectors, engine 0 alone after a core reset, against this count with a
margin of 1% above it (115 cycles) and none below. It also checks that the peel
of the ``carry`` flush slide reads the ``W + 5`` cycles of the Flush section.

Ingest
~~~~~~

The ingest accepts a round when fewer than 64 rounds are held and no flush is
pending, computes its detection events, checks its round index and writes
``{pad, syn_round, events}`` (bit 152, bits 151:144, bits 143:0) into the next
word of the ring buffer (a modulo-64 pointer) with the next round slot.

For a load it clears the banks, then reads the 34 window rounds and, for each
detection event, sends SETDEF to the vertex and appends it to the ping list.
Both leave from one address register, which takes the next vertex of a
four-entry vertex queue once the SETDEF has been granted and the append taken.
A skid register behind it takes a vertex from the queue while the address
register waits, so the queue moves on registered state alone and the grant and
the ready only steer the two registers. The order of the vertices is kept.
For the peel it reads the window again and streams the defects as candidates
in age and check order. At the commit it writes the carried events into the
round at age 17, and releases the committed rounds.

Output
~~~~~~

The flip accumulator is cleared when a slide starts and takes up to four flips
a cycle, one from each peel lane. At the commit it is copied into the output
register with the slide's round tag, and ``cor_valid`` rises. The next slide
starts only after the receiver has taken the mask.

Feedthrough
~~~~~~~~~~~

The sequencer instruction bus passes through two register stations, one
against the west edge and one against the east edge, on the free-running
``clk``, so it takes two cycles against a bound of three. The tag and data
flops of each station are clock-gated by the valid bit that enters the
station. The two valid flops are not gated, because a gated valid flop would
hold its value and repeat an instruction. The stations are outside the
decoder's reset.

Clocks, resets and modes
------------------------

======== ======== ============================================================
clock    period   domain
======== ======== ============================================================
clk      1.111 ns decoder, feedthrough and register file
pclk     10 ns    APB slave
======== ======== ============================================================

The two clocks are asynchronous. They meet in three places, each through
``ufd_sync``:

* the register access, a level request from ``ufd_apb`` and a level
  acknowledge back from ``ufd_regs``, with address, direction, write data,
  read data and error held stable while the level crosses (a qualified
  crossing);
* the core's reset state, synchronized into ``pclk`` so that the APB side can
  end accesses with an error while the core is in reset;
* the interrupt level, synchronized into ``pclk``.

Every control flop (valid flags, states, counters, pointers) has a synchronous
reset from ``ufd_reset_sync`` of its own domain, because the ASAP7 scan flops
have no asynchronous reset. Data registers whose contents a valid flag
qualifies have no reset and are unknown until first written: the output
register (``cor_flip``, ``cor_round``, behind ``cor_valid``), the feedthrough's
tag and data, and the request, context and station payloads. In
``test_mode`` the synchronizers are bypassed, so the reset ports act directly.

=========== ============================================================
mode        setting
=========== ============================================================
func        ``scan_en`` and ``test_mode`` low, clocks at their periods
shift       ``scan_en`` and ``test_mode`` high, ``clk`` and ``pclk`` at 10 ns
=========== ============================================================

Every flop is a scan flop. The netlist has 15 chains in the ``clk`` domain and
one in the ``pclk`` domain, stitched by placement, from ``scan_in[n]`` to
``scan_out[n]``. The clock gates sit on each engine, the feedthrough tag and
data, the peeler and the flip accumulator, with their test enable on
``scan_en``, so that every flop shifts.

Budgets
-------

Find hop
~~~~~~~~

Each stage of the hop has one ``clk`` period at the slow corner, less the
setup uncertainty, the on-chip variation and the register overhead:

========================================= ========
item                                      ps
========================================= ========
period                                    1,111
setup uncertainty                         -33
on-chip variation, 5% of a path           -55
register clock-to-output and setup        -60
left for logic and wire                   963
========================================= ========

The SRAM stage starts with the macro's clock-to-output (218 ps typical, with
10% derate on a typical-only view) and has the lane select, the forwarding mux
and the modify logic behind it. A 100 um wire on M5 to M7 with repeaters costs
50 to 80 ps at the slow corner, so the wire to the farthest bank fits in the
request and response stages. The arbiter and the return select set those
stages, not the distance.

The feedthrough's two stations are the only registers of the bus. The wire
between them crosses the die's full width, about 310 um, which with repeaters
takes about 250 ps at the slow corner, well inside one period.

Slide time
~~~~~~~~~~

With uncorrelated detection events at 3% of the window's vertices, a slide
must take at most 15,300 cycles on average (17 us at one round a
microsecond), and the slide time must scale about inversely with the engine
count. The scaling is held to a ratio of at least 1.8 between the slide time
on the lower half of the engines and on all of them, for the same stream from
a core reset, which allows 10% below inverse scaling. The model chapter
(section What binds) gives the phases that set both figures.

The peel is held on its own as well. Over the seven steady slides of the
``workload`` vectors at four engines, the peel and its commit cycle must take
at most 7,563 cycles a slide on average. That is 2% above the 7,415 cycles of
the model's phase estimate for the same slides, whose lane rates were fitted
to the RTL and agree with its measured peel to within 1% (model chapter,
section Model against the RTL). The testbench's workload run checks this mean
from the upper half of ``SLIDE_CYCLES``.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, at 48% utilization,
counted as standard-cell area plus macro area over core area at the
floorplan. It was set at RTL freeze from the frozen netlist (13,159 um2 of
standard cells and 15,641 um2 of macros at ENGINES = 4, run R4) and is fixed
from then on: a core of 347.22 x 172.80 um inside a die of 351.54 x 177.12 um
(62,265 um2). The floorplan script takes these figures as they stand and
stops if a later netlist fills more than 49% of the core.

The macros stand in a north row and a south row, with a band between them
for the feedthrough (28 um of M6: 265 wires at 0.064 um pitch, with the
router at 75% capacity there and the M6 straps taking one track in seven):

================================ ============================================================
macros                           place
================================ ============================================================
forest stores (4)                north row, a pair at the west and at the east core edge
vertex banks (8)                 north and south rows, four west and four east of the centre
edge banks (4)                   north row, centre
frontier lists (2)               south row, centre, under the edge banks
ring buffer                      south row, west, beside the syndrome pins
================================ ============================================================

Macros stand back to back in pairs, orientation R0 and MY, so that each pin
edge faces a standard-cell channel of at least 15 um (20 um at the ring
buffer). The script places them by query of master and unit name, at
positions computed from the core and the band. The store pairs stand one
channel from the west and east core edges. Centred with the other pairs,
they left a 50 um pocket at each edge, and the logic placed there could
reach the middle of the die only across the pair, over which M6 is the
only horizontal layer (run R17b). Feedthrough pins sit at the
band's height on the west and east edges, the correction pins on the north
edge, and the syndrome, APB, clock, reset and test pins on the south edge.
The correction pins are spread evenly in bit order (``cor_valid``,
``cor_ready``, ``cor_round``, then ``cor_flip[0]`` to ``cor_flip[288]``)
between the two store pairs, 5 um clear of their halos, alternating M5 and M7.
Left to follow the cells, they packed into 19 um beside store 1, and the
output registers under them overflowed the horizontal tracks at global route
(runs R8 and R9). The other pins follow a first placement of the cells.

Signals route on M2 to M7. M8 and M9 carry power only, and the block's supply
pins are its M9 straps.

Clock tree
----------

The tree builder builds every ``clk`` tree: the register tree, an H-tree of
``BUFx12f`` buffers with ``BUFx8`` at about 1,180 leaf buffers over the 9,571
flops that no clock gate drives, and the tree over the clock gates. Its wires
are estimated on M5 (19 ohm/um). The flow gives clock nets M4 to M7: on M5 to
M7 a clock net had M6 as its only horizontal layer, which the SRAMs' crossings
and the feedthrough band fill, and in run R14 the global router sent 22 inner
clock nets round them at over twice their half-perimeter. The global router
keeps only the inner nets on those layers; leaf nets, which drive registers,
route as signals, mostly on M2 to M4.

Before the tree is built, the flops of each clock gate are split in halves
across the wider side until every part spans at most 25 um both ways and
holds at most 16 flops, about what the builder gives a leaf buffer, and each
part gets a clone of the gate in its middle. After the tree is built, the
buffers that the builder put under each gate and its delay buffers are taken
out: every gate drives its flops itself, as an ``ICGx2`` (up to 6 flops),
``ICGx3`` (up to 12) or ``ICGx4``, so that a gate and its flops take about
what a leaf buffer and its flops take. The builder's subtrees under the gates
had taken 45 to 56 ps from gate to flops against about 33 ps under a leaf
buffer, and left gates up to 80 ps late (run R14).

Every gate and every leaf buffer is then one leaf group, whose arrival is the
middle of its flops' arrivals. The target is the 0.98 quantile of the groups'
arrivals, so that the few latest groups do not set every other group's
insertion. A group earlier than the target gets ``BUFx2`` pad buffers in
series ahead of its input, placed beside it, one for every 20 ps that it is
early, so that no wire grows. A group later than the target, with no pads,
moves its input to the register tree net within 30 um of it whose loads see
the clock early enough, the latest such net, with at most two groups moved
onto one net. The passes repeat on the measured arrivals until no group is
off by more than 12 ps. If the gates' median is later than the register
tree's, the register tree starts behind up to eight ``BUFx12f`` in series.
In run R15, at the tree's estimate after legalization, the flops spread
36.7 ps at SS (373.5 to 410.1 ps) with 3,721 pads, where the gate chains of
R14 spread 112.5 ps; 138 flop clock pins read over 60 ps of slew at SS, the
worst 68.3 ps, behind gates that drive 16 flops. The balance is computed
from placement estimates: on fresh global routes of R15's repaired database
the same flops spread 153.2 ps, the gated engine context flops latest, behind
the long leaf nets of the gate tree.

The global route stage therefore balances the tree again on its own routes.
The global router sends a few inner clock nets round congestion, mostly over
the west forest store SRAMs, where M6 is the only horizontal clock layer: in
R16 a gate tree net with a 174 um half-perimeter got 419 um and 202 ps where
the estimate read 30 ps, and on a fresh global route of R16's repaired
database, read by a scratch script, the flops spread 234.3 ps at SS. The
stage first records every clock cell's input arrival with placement
estimates, routes, and counts each cell's lateness as its arrival's shift less
the median shift of all clock cells. A buffer or gate whose own lateness (its
lateness less its driver's) exceeds 25 ps moves its input to the point of an
ungated net of the same clock within 30 um, the driver's output or a buffer's
input, whose arrival comes nearest to the cell's planned arrival and not later
than it by more than half a pad; at most two cells move onto one net. SRAM
chain buffers and cells behind a pad stay. The pads of the leaf groups are
then set again against the global routes, toward the 0.98 quantile of the
groups' arrivals, and every pass routes the nets that it changed before the
next reads them. Each pass starts with the electrical repair, since the
resizer refuses to run after plain edits that follow an estimate of the
parasitics. In run R17b, 43 cells moved, and after four passes the flops of
``clk``, SRAMs aside, spread 25.7 ps at SS on the global routes (390.1 to
415.8 ps), with 3,719 pads against the tree stage's 2,203.

Each SRAM clock pin is first clocked at the earliest flop launching one of its
inputs. The SRAM stays that late, so that the 50 ps of hold that its inputs
need is not made worse by the tree, unless its read paths then keep less than
60 ps of setup slack. It is then clocked earlier by what they lack, as far as
its input paths keep the same 60 ps, since an earlier clock gives the read
paths what it takes from the inputs. Each SRAM hangs on a chain of ``BUFx4``
clock buffers of its own, whose first buffer sits beside the driver of a
register tree net and which keeps a buffer every 45 um, laid on a path round
the SRAMs and their halos. The SRAM's chain ends in a ``BUFx12f``,
because its clock pin takes 25 fF. Hold repair at the fast corner adds the
rest. The first plan fixed a lead of about 40 ps ahead of the launching
flops. That lead was only a means, and it was withdrawn: what binds is setup
and hold at every SRAM pin at both corners, and the run records give each
SRAM's lead and the hold buffers on its inputs as figures.

``pclk`` drives 62 flops through its own small tree. Port budgets count from
the mean arrival of each clock at its registers, so the constraints are read
again once the tree is built.

Verification
------------

The reference model (model chapter) computes the decoding function and writes
the vectors in ``tests/cases``. The top-level testbench, written from this
document and the interface description, compares every flip mask and round
tag with the model's and checks the registers, handshakes, resets and the
feedthrough at the ports. Its runs:

===================== ================================================================
run                   content
===================== ================================================================
``test=workload``     saturated uncorrelated 3% stream, masks, ``FIGURE slide_cycles``,
                      the phase figures with the peel bound of section Slide time,
                      ``hop_cycles`` and ``ft_cycles``, then the same stream on the
                      lower half of the engines, ``FIGURE half_engine_slide_cycles``
                      and ``half_engine_slide_ratio``
``test=wrap``         windows across round index 255 to 0
``test=pheno``        phenomenological noise at 3% density
``test=engines``      one, two and all engines, and each engine alone
``test=dense``        a dense window, with more vertices queued than a list held
``test=flush``        finite streams and the last flush slide
``test=directed``     directed windows: growth from both sides of an even cluster,
                      carried events, boundary rows, three clusters in one round,
                      the peel of one pair, one window in two vertex banks
``test=backpressure`` correction stalls and syndrome gaps
``test=seqerr``       round-index jumps, error flags and interrupt
``test=apb``          every register, unmapped and unaligned addresses
``test=resets``       each reset alone and both, at their minimum lengths, in every
                      cycle of an APB transfer, from a random start
``test=feedthrough``  single-beat pulses and traffic across core resets
===================== ================================================================

The Murphi models (protocol check chapter) check the bank protocol and the
bank pipeline. Line and branch coverage is collected over all the runs together
and must reach 90% of the RTL's lines and of its branches, where code that no
input can reach is excluded by name and with its reason in the sign-off
configuration. CI runs this check at every landing, with the bench and the
mutants.
