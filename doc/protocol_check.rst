Vertex-bank protocol check
==========================

Two Murphi models check the protocol that the union-find engines use on the
vertex banks. The message model explores every interleaving of the atomic bank
operations of several engines. The pipeline model follows one bank's
read-modify-write pipeline cycle by cycle. Both are checked with Rumur. The
protocol itself is described in *RINCA-UFD slice architecture*, sections
Decode flow and Find hop pipeline, and the merge rule comes from *Design
review of the slice plan*, DR-3.

Running the checks
------------------

``make model`` runs ``make murphi``, which translates each model with Rumur,
compiles the verifier with ``cc -O2 -mcx16`` and runs it with a limit of five
minutes. The target fails when a property fails, when a cover is never
reached, when the verifier crashes or runs out of time, or when its output is
not a complete run with a summary. A missing ``rumur`` also fails it. Rumur
comes from the Debian package ``rumur``.

``make murphi-faults`` builds four faulty variants of the models and succeeds
only if each of them fails, and fails on the property expected for its fault.
The variant is chosen by the constant ``FAULT`` near the top of each model,
which the make fragment sets in a copy of the model. ``FAULT`` is 0 for the
design.

================== ============ ============================================
variable           default      meaning
================== ============ ============================================
``MURPHI_THREADS`` 2            verifier threads for the design runs
``MURPHI_TIMEOUT`` 300          time limit of one verifier run, in seconds
``MURPHI_BUILD``   build/murphi folder for all generated files
``RUMUR``          rumur        model checker
``MURPHI_CC``      cc           C compiler for the verifiers
================== ============ ============================================

The fault variants run on one thread, so that the first counterexample found
is a shortest one. For each variant the build folder holds the model copy, its
C source, the verifier, the verifier's XML output and, when a property fails,
the counterexample as readable text in a ``.trace`` file.

Message model
-------------

Contents
~~~~~~~~

The model has four vertices and three engines. Each vertex record holds a
parent, a rank, a parity bit and a contact bit. An engine reaches a record
only by a request to its bank, and the bank answers with a response. Both are
explicit state, one request slot and one response slot for each engine, so the
banks may serve the engines' requests in any order. A bank executes one
request as one atomic step and returns the record as it was before.

Each engine runs a list of at most two jobs. A union job runs the two finds,
links the lower (rank, index) root under the other with a compare and swap on
the child's rank, and merges the parity and contact returned by that swap into
the parent. A failed link restarts the union from the finds. A failed merge
follows the returned parent to the current root and merges there with no rank
increment. A boundary job is a merge of contact 1 into the root of its vertex
with the same retry. After each find the engine may compress any of the
vertices it passed on the way to the root.

The four start states below are explored in one run. Scenario 1 is the start
of the DR-3 interleaving, with vertex 1 as its r1, vertex 2 as r2 and vertex 0
as r3. Scenario 3 starts from a built tree so that finds pass two parents.

======== ================================ ===================================
scenario start                            jobs
======== ================================ ===================================
0        all roots of rank 0, defects at  engine 0 unites 1 and 2 and then
         vertices 0 and 2                 touches the boundary at 0, engine 1
                                          unites 0 and 1 and then 2 and 1
1        ranks 0, 1, 2, 0, defects at     engine 0 unites 1 and 2, engine 1
         vertices 0, 1 and 3              unites 0 and 1 and then 3 and 0
2        all roots of rank 0, defects at  engine 0 unites 0 and 1, engine 1
         vertices 1 and 3, contact at 3   unites 2 and 0, engine 2 touches
                                          the boundary at 1 and then unites 3
                                          and 2
3        0 under 1 under 2 with ranks 0,  engine 0 unites 0 and 3, engine 1
         1, 2, vertex 3 a root of rank 2, unites 3 and 1 and then 0 and 2,
         defects at vertices 0 and 3      engine 2 touches the boundary at 0
                                          and then unites 1 and 3
======== ================================ ===================================

Properties
~~~~~~~~~~

Parity and contact that a link took from its child root are counted as carried
by the engine from the swap until its merge lands. A boundary contact counts
for its vertex from the moment its merge lands.

=========================== ========= =========================================
property                    kind      statement
=========================== ========= =========================================
parent graph acyclic        invariant Following parents from any vertex reaches a root.
rank order                  invariant Every vertex that is not a root has a lower (rank, index) pair than its parent.
parity conserved            invariant The parities of all roots and all carried parities add up to the sum of the defects.
contact conserved           invariant Some root or carried value holds contact exactly when some contact has landed or was there at the start.
cluster parity              invariant For each root, its parity and the parities carried into its tree add up to the defects of its tree.
cluster contact             invariant For each root, its contact or a contact carried into its tree is set exactly when its tree holds a contact.
finished unions hold        invariant The two vertices of every finished union have one root.
quiescent state complete    invariant When every engine is done, each boundary vertex's root holds contact and each root's parity is the sum of its tree's defects.
engines can finish          liveness  From every state a state in which all engines are done can be reached.
one request per engine      assertion An engine sends no request while it has one outstanding.
unexpected response         error     A response whose operation is not the one the engine waits for stops the run.
deadlock                    Rumur     Every state except the final one, where all engines are done, has a rule that can fire.
=========================== ========= =========================================

Sums of parity are taken modulo 2. The deadlock check is Rumur's ``stuck``
detection, and the final state has a rule that leaves it unchanged so that it
is allowed.

=============================== ===============================================
cover                           reached when
=============================== ===============================================
DR-3 interleaving               In scenario 1, engine 0's link of vertex 1 under vertex 2 succeeds and returns parity 0 while its find read parity 1.
link swap sees a later merge    A successful link returns a parity or contact other than the one its find read.
link fails                      A link response reports failure.
merge retries                   A merge response reports that its target is no longer a root.
compression                     A compress request is in flight.
=============================== ===============================================

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has four vertices, three engines, at most two jobs for each engine
and only the four scenarios above. Ranks are bounded at 4, and a run that went
past the bound would stop with a range error. An engine keeps one request in
flight. An engine that keeps several finds in flight acts on the banks as
several engines, which the three engines stand for at this size. The visited
vertices of a find are compressed or skipped one at a time in index order, not
in every order. The bank pipeline, the crossbar and the bank assignment are
not modelled, since each request is one atomic step here. Requests and
responses are never lost or duplicated. The growth passes, the frontier lists,
the peel marks, bank clearing and the bank's other operations are not
modelled.

Pipeline model
--------------

Contents
~~~~~~~~

The model has one vertex bank with two SRAM words of two lanes each. Vertices
0 and 1 are the lanes of word 0 and vertex 2 is lane 0 of word 1. Lane 1 of
word 1 is never addressed and must keep its value, so that a write of the
wrong lane or the wrong word shows. At the start every vertex is a root of
rank 0, vertex 1 has parity 1 and the unaddressed lane has contact 1.

Three requesters raise at most four requests in one run, at any cycles. Each
requester holds one request until it is granted and may raise the next one in
the cycle of the grant. The crossbar grants at most one request a cycle, round
robin. The operation of a request is drawn when it is granted, from the six
below, on any of the three vertices, where ``next`` is the next vertex modulo
3. The rank field is one bit wide in this model and wraps.

=========== ====================================================
operation   arguments
=========== ====================================================
READ        none
COMPRESS    parent ``next``
LINK        expected rank 0, parent ``next``
LINK        expected rank 1, parent ``next``
MERGE       parity 1, contact 0, no increment
MERGE       parity 0, contact 1, increment
=========== ====================================================

One rule of the model is one clock cycle. The edges follow the hop table of
the architecture.

==== ================================ ============================================================
edge register                         what happens in the cycle before the edge
==== ================================ ============================================================
0    requester's address register     The requester raises a request.
1    request station                  The crossbar grants a request unless the operation in the read stage writes.
2    SRAM address latch               The port takes the station's read or the write buffer's write.
3    bank read register, write buffer The SRAM word is read out, forwarded from the write buffer if it holds the same word, the lane is selected and modified, and the response is captured.
4    response station, SRAM           The write buffer's word is written.
5    requester's parent register      The response arrives and its order is checked.
==== ================================ ============================================================

A reference copy of the records is updated at each grant, with the operation
applied atomically, and the grant also records the response that the operation
must give.

Properties
~~~~~~~~~~

================================== ========= =====================================================================
property                           kind      statement
================================== ========= =====================================================================
result equals the atomic reference assertion At edge 3 the record read and the success flag equal those recorded at the grant.
no write lost                      invariant The SRAM, overlaid by the write buffer and then by the operations in the station and the read stage, equals the reference for every vertex, the unaddressed lane included.
responses in issue order           assertion Each response reaching a requester is its oldest outstanding one.
sram read and write at one edge    error     The port never takes a read and a write at the same edge.
requests are granted               liveness  From every state a state with no waiting request can be reached.
================================== ========= =====================================================================

========================================== ==========================================================
cover                                      reached when
========================================== ==========================================================
forwarding replaces the lane               The write buffer's word changes the lane that the operation reads.
forwarding replaces the other lane         The write buffer's word changes the other lane of the word.
grant held for a pending write             A request waits because the operation in the read stage writes.
three responses in flight to one requester One requester has three or more operations outstanding.
========================================== ==========================================================

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has one bank, two words, three addressed lanes, three requesters and
four requests in a run, with the six operation forms above. Other banks add
nothing here, since every bank has the same fixed latency and a requester
holds its request until the grant. The bank's other writing operations (peel
mark, defect, toggle, visit and bitmap operations) pass the same
read-modify-write path as COMPRESS, so their timing is covered but not their
function. A bank word holds three records, and the model's words hold two,
which is enough to show a write of the wrong lane. The bank saturates a rank
at 15, where the model's one-bit rank wraps, and the data path is the same
either way. Bank clearing, reset and the edge banks are not modelled.

Results
-------

The runs used Rumur 2025.02.02 and GCC 12.4 on a 15-core machine that was also
running other jobs, with a load average of about 4. Run times change with the
load, while state counts do not. Both design runs hold every property and
reach every cover.

============== ========= =========== ======== ===============
model          states    rules fired time (s) result
============== ========= =========== ======== ===============
bank_messages  1,801,904 6,091,339   104.1    passed
bank_pipeline  1,046,270 4,668,725   100.6    passed
============== ========= =========== ======== ===============

========================================== =========
cover                                      count
========================================== =========
DR-3 interleaving                          44
link swap sees a later merge               9,220
link fails                                 73,880
merge retries                              11,090
compression                                769,140
forwarding replaces the lane               153,090
forwarding replaces the other lane         102,060
grant held for a pending write             243,315
three responses in flight to one requester 96,912
========================================== =========

Each fault variant fails on its expected property.

===================== ===== ============================================= ================================== ======= ====== ========
variant               FAULT change                                        failing property                   states  trace  time (s)
===================== ===== ============================================= ================================== ======= ====== ========
bank_messages_rank    1     LINK skips the rank check                     parent graph acyclic               5,389   19     0.4
bank_messages_stale   2     the merge carries the values read by the find parity conserved                   1,597   14     0.1
bank_pipeline_forward 1     no forwarding from the write buffer           result equals the atomic reference 93,016  6      3.8
bank_pipeline_stall   2     no grant stall for a writing operation        sram read and write at one edge    481,120 6      12.4
===================== ===== ============================================= ================================== ======= ====== ========

The trace column gives the number of states in the counterexample, the start
state included.

Counterexamples
---------------

No counterexample was found against the design. The four fault runs give the
following traces.

Link without the rank check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In scenario 0, engine 0 reads vertices 1 and 2 at rank 0 and sends a link of 1
under 2. Engine 1 then links 0 under 1, and its merge raises vertex 1 to rank
1. Engine 1 starts its second union, reads vertex 2 at rank 0 and vertex 1 at
rank 1, and sends a link of 2 under 1. Engine 0's link now lands and, with no
rank check, puts vertex 1 under vertex 2. Engine 1's link still finds vertex 2
a root of rank 0 and puts it under vertex 1, so vertices 1 and 2 are each
other's parent. With the rank check engine 0's link fails, because vertex 1 no
longer has rank 0, and engine 0 starts its union again.

Merge of the values read by the find
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the DR-3 interleaving. In scenario 1, engine 0 reads vertex 1 (rank 1,
parity 1) and vertex 2 (rank 2) and sends a link of 1 under 2. Engine 1 links
vertex 0 (parity 1) under vertex 1 and merges, so vertex 1 holds parity 0 at
rank 1. Engine 0's link passes its rank check and returns parity 0, but the
faulty engine carries the parity 1 that its find read. The roots and the
carried parity then add up to 0, while the defects add up to 1. The design
carries the 0 returned by the swap, and its run reaches this interleaving 44
times with every property holding.

No forwarding
~~~~~~~~~~~~~

Requester 0 is granted a LINK of vertex 0 under vertex 1 and, in the next
cycle, a READ of vertex 0. The READ takes its address at edge 3 of the LINK,
one edge before the LINK's write lands. Without forwarding it returns parent
0, where the reference gives parent 1.

No write stall
~~~~~~~~~~~~~~

Requester 0 is granted a COMPRESS of vertex 0 and then a READ of vertex 0 in
the cycle in which the COMPRESS is in the read stage. The READ's address and
the COMPRESS's write then meet at the same edge of the single SRAM port.

Decisions
---------

The architecture's hop table places the request station at edge 1, the SRAM
address latch at edge 2 and the bank read register at edge 3, and the write
buffer writes its word at the following edge. The model therefore takes the
grant in the cycle before edge 1, the read at edge 2, the write buffer load at
edge 3 and the write at edge 4. With this timing the stall in the cycle in
which a writing operation is in the read stage removes exactly the grant whose
read would meet that write at edge 4. An operation granted in the cycle after
a writing operation reads at edge 3, before the write lands, and takes the
write buffer's word. The pipeline run shows that this stall and this
forwarding are enough at the size of the model. The bank RTL,
``ufd_vertex_bank``, has the same timing. It loads its write buffer with the
bank read register and writes it in the next cycle, and it drops its ready to
the crossbar in the cycle in which a writing operation is in the read stage.
If the grant or the write moves by a cycle, the stall must move with it, and
the stall fault shows what happens otherwise.

The fault runs show that the rank check of LINK, the values returned by the
swap, the forwarding path and the write stall are each needed, so none of them
can be left out of the RTL. The trace of the stale merge is the interleaving
for the directed bench case that *Design review of the slice plan*, DR-3,
calls for.

The reference copy of the pipeline model is updated at the grant, so an
operation's arguments are drawn at the grant too. The message model keeps the
defects and the landed boundary contacts as ghost state, which follows from
the engines' progress and so adds no states. The pipeline model numbers each
requester's outstanding responses from the next one due, so that the numbering
adds no states either.
