Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, and a second time later from the same documents. Each finding
below came with a failing case. The plan was fixed before the RTL was written,
and each finding is covered by the bench run, model or flow run named in the
last column. Bench runs are named by their plusargs (``test=NAME``), and their
vectors lie in ``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - critical
     - Taking the round slot as the round index modulo 34 puts rounds 238 and 0 in one slot when a window spans the index wrap.
     - A modulo-34 slot counter steps on each accepted round. ``syn_round`` serves only the sequence check and the round tag.
     - Bench ``test=wrap`` on the ``wrap`` vectors, which start at round 230.
   * - DR-2
     - critical
     - Growth depended on which engine reached a frontier entry first, so the full edges and the mask depended on arbitration.
     - Each growth round is a check pass that fixes every keep bit from the round-start roots, then a grow pass, with a barrier between them.
     - Bench ``test=engines``: the masks with 1, 2 and 4 engines equal the model's.
   * - DR-3
     - critical
     - A link carried a parity read before another engine merged into the child root, which left a cluster marked even with a lone defect.
     - LINK returns the parity and contact held at the swap, and the merge carries those.
     - Murphi message model, which reaches the interleaving. Bench ``test=directed``.
   * - DR-4
     - critical
     - The throughput budget rested on the easier noise. Uncorrelated events at 3% need about 43,500 cycles a slide with one access in flight.
     - The target binds on uncorrelated events at 3%. Engines keep eight finds in flight, the peeler has four lanes, and the phase budgets come from the reference model.
     - Bench ``test=workload`` (``FIGURE slide_cycles``) and the phase table of the reference model.
   * - DR-5
     - major
     - A frontier list of 1,024 entries overflows in about one window in 500, and duplicate entries made it worse.
     - The mark doubles as a queued flag. An overflow makes the next check pass sweep the banks, with keep bits in bank bitmaps.
     - Bench ``test=dense``, with the OVERFLOWS register read back.
   * - DR-6
     - major
     - A core reset during an APB access hung the bus, and a short reset pulse made the core repeat an access.
     - The core's reset state is synchronized into ``pclk`` and ends accesses with an error. The register file arms only after it has seen the request low. Both resets have a minimum length.
     - Bench ``test=resets``.
   * - DR-7
     - major
     - A slice reset dropped feedthrough beats for every slice to the east.
     - The feedthrough is outside the decoder's reset.
     - Bench ``test=feedthrough``.
   * - DR-8
     - major
     - A valid flop behind a valid-enabled clock gate repeated an instruction every cycle.
     - Both valid flops stay on the free-running clock. Only tag and data are gated.
     - Bench ``test=feedthrough`` (single-beat pulses).
   * - DR-9
     - major
     - The last rounds of a finite stream were never committed.
     - A flush pads the window with quiet rounds and commits every held round.
     - Bench ``test=flush``.
   * - DR-10
     - major
     - A single sequential peeler kept the slide time from scaling with the engine count.
     - Four peel lanes, one for each forest store, take separate clusters.
     - Bench ``test=engines`` (slide cycles at 1, 2 and 4 engines) and
       ``test=workload`` (the 3% stream on half the engines). The second misses:
       two engines take 1.271 times as long as four, against at least 1.8,
       because the four lanes peel at the same speed whatever the engine
       count. The miss is listed in the pending list.
   * - DR-11
     - minor
     - The feedthrough band was planned at every M6 track, without the router's capacity reduction and the straps.
     - The band is planned at 28 um, with the straps counted.
     - Congestion map of the band at the first placed run.
   * - DR-12
     - minor
     - The estimate for phenomenological noise was low (about 5 growth rounds and 264 cluster vertices, not 2 and 200).
     - Every phase budget comes from the reference model.
     - Phase table of the reference model for both workloads. Bench ``test=pheno``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - critical
     - Frontier entries of an even cluster were dropped, so a cluster that later turned odd grew from one side only. Seven data errors on a line of checks between the two boundaries then gave a logical error.
     - An entry that is not kept is pushed again, and a kept entry is pushed again while it has an edge that is not full.
     - Vectors ``grow_sides`` in bench ``test=directed``. The model confirms that the correction has no logical error.
   * - SR-2
     - major
     - With four finds in flight an engine, the growth phase takes about 13,200 cycles against its 9,000-cycle budget.
     - Eight finds in flight an engine. The throughput is measured, and the engine count is set within 4 to 8 if needed.
     - Bench ``test=workload`` and the phase table.
   * - SR-3
     - major
     - A tree rooted in a padded round carried events into a round that is never decoded.
     - The last slide of a flush commits the whole window, with nothing carried.
     - Vectors ``flush_edge`` in bench ``test=flush``.
   * - SR-4
     - major
     - After an overflow, keep bits had no store, and one mark served two rounds, so the result depended on engine timing.
     - The sweep keeps queued and keep bits in two-bit bitmaps in 20 spare words of each vertex bank. Marks are cleared in the check pass.
     - Bench ``test=dense``.

Slide-time review
-----------------

The changes proposed to bring the slide to its budget (model chapter, section
Phase estimate) were reviewed once before any RTL, by reading them against
the specification, the interface description and the RTL, for failures at
limits, errors and mode changes. The review stopped at the fifth serious
fault. None of the reviewed changes is in the RTL yet, so the last column
names the test that each change must bring with it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - item
     - severity
     - failing case
     - fix
     - test that must cover it
   * - CR-1
     - critical
     - The recent-visit filter compares a VISIT with all eight ``buffer`` records of the store word being assembled. These registers have no reset and are written only by appends, so at the start of a lane's first tree in a slide, the slots at and above ``tail[2:0]`` still hold records from the previous slide. A cluster that spans the commit line is peeled again in the next slide with the same vertex indices. Its VISIT to such a vertex matches a stale slot and is dropped, so the vertex and its subtree are never recorded and the flips below it are lost. After a core reset the same slots hold unknown values.
     - Compare only the slots below ``tail[2:0]`` of the current word, or clear per-slot valid bits at each lane start and at reset. Qualify the address register, delay line and result register compares by their valid bits and by kind VISIT.
     - Bench ``test=workload`` and ``test=pheno`` masks over consecutive slides, and directed vectors whose tree in slide n+1 revisits a vertex held in the lane's last store word of slide n.
   * - CR-2
     - critical
     - A tree larger than 2,048 vertices (p99 of the uncorrelated workload is 2,230) raises ``help`` at 64 unscanned records, so a second lane is helping when the owner's store fills. ``lend_grant`` needs every lane idle or waiting, and the helper is neither, so no store is lent. The helper cannot finish because its end needs the owner's queue drained, and the owner cannot issue VISITs. The peel hangs and no mask is produced. ``waiting`` also reads only the owner's own visit queue, so it stays low when the pending entries are in the helper's queue.
     - A helper whose owner waits for stores must count as idle for ``lend_grant``, and its own store is lent with the others. The helper's fetches follow the owner's segment map, and ``waiting`` covers both queues. Otherwise a tree that takes help must not grow past one store.
     - Directed vectors with one cluster of about 2,500 vertices, and a bench check that every slide of ``test=workload`` commits.
   * - CR-3
     - critical
     - With defects in the clear, the ingest must read the ring word of slot ``w div 6`` before the lockstep clear reaches word ``w``. The round write from the holding register has priority on the single ring port, and ``syn_ready`` stays high during the load while fewer than 64 rounds are held. In the first slide of the saturated workload stream, rounds 34 to 63 are accepted back to back from the cycle the load starts, so the ring port writes for 30 cycles while the banks clear words 0 to about 30. Slots 0 to 4 are then cleared with stale or missing events, and their defects are lost.
     - Hold ``syn_ready`` low from ``load_start`` until the last slot's ring word has been read, or add a clear hold from the ingest to the vertex banks and to the frontier's assembly register. The merge of carried events already finishes before the load, so it needs no change.
     - Bench ``test=workload`` and ``test=wrap`` (first slide of a saturated stream), and ``test=backpressure`` with a burst of rounds placed at the load start. An ingest assertion that each slot's word is read before the clear reaches it.
   * - CR-4
     - critical
     - The dispatcher passes a candidate over when its find meets ``lane_root`` of a lane that is not idle. A helper lane is not idle, but its ``lane_root`` still holds the root of its last tree, which can be from the previous slide. Lane 1 peels a cluster rooted at vertex R in slide n. In slide n+1 lane 0 takes help from lane 1, and a cluster whose union-find root is again R is dispatched meanwhile. ``parent_taken`` or ``same_cluster`` fires on R, every candidate of that cluster is passed over, and the cluster is never peeled.
     - Load the owner's root into the helper's ``lane_root`` at the join, or leave helpers out of the two compares.
     - Directed vectors in which a root of slide n recurs as a root in slide n+1 while a large tree takes help, and a dispatcher assertion that every candidate passed over is marked by the end of the peel.
   * - CR-5
     - major
     - The flush slide of the ``carry`` vectors must take 308 cycles (``B + 2W + S + 13``), and the bench allows at most 311. With the bitmap frontier, a check pass reads all 77 ping words even when the list is empty, and the new load still clears 224 words. The quiet flush slide then takes at least 224 + 77 + 39 = 340 cycles, so ``test=flush`` fails. Neither the spec's section Flush nor the bench figure is in the proposal's list of changes.
     - Keep an occupancy flag for each bitmap word, set when the word is written and cleared when it is read, so that the reader skips empty words and an empty pass stays at ``S + 2``. Derive the new fixed slide time in section Flush and update the bench's count and margin.
     - Bench ``test=flush`` on the ``carry`` vectors against the new count.

Minor findings of the same review: the OVERFLOWS register and the STATUS
sweep bit need a stated meaning once the frontier cannot overflow (reading
zero, or an error response that ``test=apb`` must expect); a paired edge read
can put two entries into a visit queue that counts one credit for it; a VISIT
dropped by a filter must still return its entry and credit; the spare bypass
returns responses in grant order, which both protocol models must then allow;
the new time-edge layout is seen by the peel lanes as well; and the model's
figures leave out the floor of one cycle a bitmap word.

Findings at closure
-------------------

These were found in the RTL and the layout after the freeze, by the mutant
study, the bench's coverage and the bus plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - CL-1
     - minor
     - ``spare_stamp`` in every engine is written and never read, so its
       flops and logic serve no function (a mutant of it survives with no
       test able to kill it).
     - Removed, and ``req_stamp`` loads only when a request enters from
       issue.
     - The bench and mutant runs of commit 4778861, which removed it; no
       mutant can land on it any more.
   * - CL-2
     - major
     - The engine's guard for a LINK whose root changed between the read and
       the swap was provoked by no bench case, so a fault in it could pass.
     - Vectors ``link_race`` race two and four engines on one root from a
       core reset.
     - Bench ``test=directed``. A probe counted 14 and 26 failed LINKs there,
       and the four-engine pass hangs with the rank check removed. The bench
       cannot count the guard's firings at the ports.
   * - CL-3
     - minor
     - The carry-slide bound of 1,019 cycles was 10 above one measurement and
       moved with every change that slowed that slide.
     - The flush slide with no event takes ``B + 2W + S + 13`` = 308 cycles
       (specification, section Flush), and the bench holds it to 1% above.
     - Bench ``test=flush`` and the ``carry`` vectors; a lowered bound fails.
   * - CL-4
     - major
     - The east feedthrough station sat 66 um in from the east edge with a
       61 um spread (bus plan, run R4), so what the east neighbour sees
       depended on the placer.
     - Both stations are placed in fences at their ports, found by query
       from the ports and the station clock gates, and each ``ft_in`` bit
       stands at the height and layer of its ``ft_out`` bit.
     - Placement of run R7 (fences of 8.30 and 9.13 um at the edges); the bus
       plan of a routed run with the fences has not been made yet.
