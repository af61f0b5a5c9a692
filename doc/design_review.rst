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
     - Bench ``test=engines`` (slide cycles at 1, 2 and 4 engines).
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
