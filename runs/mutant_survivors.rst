The survivors of the mutant check
=================================

The mutant check of commit b1cd528, with the peel count of SLIDE_CYCLES
(bits 31:16) in the working tree, passed with five survivors: 26 of 30
mutants caught in the full draw and 19 of 20 in the control draw. Each
survivor was studied on a copy of the RTL with that one change, built outside
the repository with the bench's Verilator options, or on the sign-off's own
mutated netlist with ``+signoff_mutant=N``. Two change the decoder's timing
and are now caught. Three change no output.

Survivors
---------

========= ========================================== ========================================= ====================
mutant    change                                     effect                                    verdict
========= ========================================== ========================================= ====================
5 (all)   frontier: ``first >= start`` stuck at 0    none (below)                              equivalent
          in ``engine_rank``
9 (all)   vertex bank 6: ``station_addr[12]``        none (below)                              equivalent
          inverted in a step of the division by
          three
10 (all)  peeler: bit 0 of the constant in the       none (below)                              equivalent
          ``next_store`` write for lane 1
29 (all)  engine 0, context 6: ``regrow`` set on     every grow entry of that context that     caught by
          load in place of cleared                   ends without boundary contact pushes its  ``test=engines``
                                                     vertex again, so the passes take longer
107       peel lane 0: no direct record path         a record appended while the scan waits    caught by
(control)                                            for it goes through the forest store, so  ``test=directed``
                                                     the search takes longer
========= ========================================== ========================================= ====================

The three equivalent mutants, and why no input can show them:

* Mutant 5 is the compare in the first key of ``ahead(0, 0)``, engine 0
  against itself (the mutated netlist feeds it into
  ``engine_want[0] && ahead(...)`` with both keys built from ``0 >= start``).
  When ``engine_start`` is 0 the mutant moves the first key from 0 to 4, and
  ``4 < 0`` is false as ``0 < 0`` is. For any other ``engine_start`` the
  compare is already 0. No engine rank changes, so every engine receives the
  same entries as without the mutant. On the mutated netlist of an earlier
  draw of the same design (before the peel count was added), where this
  mutant had the same number, ``test=engines`` gave the same four figures to
  the cycle with ``+signoff_mutant=5`` as without it.
* Mutant 9 feeds the step of the division that handles bank index bits 9:8.
  Its subtraction is selected only when ``station_addr[12:11]`` is 11, a
  vertex of 6,144 or above, and vertices end at 4,895.
* Mutant 10 is the range check of the write at lane 1's turn of the loop, and
  it fails only for index 3. At that turn the index is 1 or 2, since only lane
  0 has been counted.

New checks
----------

Each check is in an existing run. Each failed on the mutated copy of the RTL
and passed on the unmutated design.

===================== ======================================================== ============= =============
run                   check                                                    unmutated     mutant
===================== ======================================================== ============= =============
``test=directed``     the peel of the first ``pair`` slide, engine 0 alone     114           119 (107)
                      after a core reset, is ``W + 8H + 40`` = 114 cycles,
                      1% above allowed (*RINCA-UFD slice specification*,
                      section Peeler)
``test=directed``     the peel of the ``carry`` flush slide is ``W + 5`` = 39  39            39
                      cycles (section Flush)
``test=engines``      each engine alone decodes the first ``workload`` window  44,074 each   44,666 for
                      in exactly engine 0's SLIDE_CYCLES, both halves                        engine 0 (29)
===================== ======================================================== ============= =============

The engines are copies of one module, and an engine alone meets no other
requester at the banks or at the frontier, so their equal times follow from
the design. The ``pheno`` window, which the same loop already played, did not
show mutant 29 (5,378 cycles for every engine with and without it).

Mutant 107 also lengthens the peel of the second ``carry`` slide from 196 to
215 cycles, which the bench prints (``carry_peel_cycles``) but does not bound,
since that count has no derivation.

Mutant 29 changes one context of one engine. On the copy of the RTL with
that context alone changed, ``test=workload`` printed ``slide_cycles`` 20,836
against 20,796, 0.2% slower. The phase estimate (``python3
model/phase_estimate.py --case tests/cases/workload.syn``, about 2 s) predicts
23,547 cycles for the same slides, 13% above the unmutated RTL, so a bound of
its prediction plus its stated error cannot catch a slowdown of less than 13%.
The estimate was fitted to the RTL of commit 3ca8e57 (23,755 cycles), and the
RTL is now faster than that. The lone-engine check was chosen instead. It does
not see the same change made in every context, since the engines then stay
equal.

Results
-------

The mutant check, ``signoff run signoff/rinca_ufd.toml --only mutants -j 4``,
before and after the new checks, on the same draw:

============================== ================ ================ =================
bench                          all              control          survivors
============================== ================ ================ =================
before the new checks          26 of 30, 86.7%  19 of 20, 95.0%  5, 9, 10, 29, 107
with the new checks            27 of 30, 90.0%  20 of 20, 100%   5, 9, 10
============================== ================ ================ =================

In the second run the mutated netlist again feeds mutant 5's compare into the
first key of ``ahead(0, 0)``, so the argument above holds for it.

``signoff run signoff/rinca_ufd.toml --only bench -j 4`` passed with 16 of 16
items, the runs taking 67 s in all, with these figures:

=================================== ========
figure                              cycles
=================================== ========
``slide_cycles``                    20,796
``peel_cycles`` (counted)           7,443
``pheno_slide_cycles``              5,485
``slide_cycles_engines1``           9,069
``slide_cycles_engines2``           6,987
``slide_cycles_engines4``           6,400
``alone_slide_cycles``              5,378
``alone_workload_slide_cycles``     44,074
``carry_slide_cycles``              986
``carry_peel_cycles``               196
``quiet_slide_cycles``              308
``pair_peel_cycles``                114
=================================== ========

``peel_cycles`` is now the mean of the counted peels of the steady workload
slides plus the commit cycle, and the load, check and grow figures share the
rest of the busy time by the STATUS samples as before. Each new check also
failed on a copy of the RTL whose SLIDE_CYCLES upper half reads zero.

``signoff run signoff/rinca_ufd.toml --only coverage -j 4`` passed on the same
sources with 99.815% of lines (2,157 of 2,161) and 99.37% of branches (946 of
952).

Not done or not checked
-----------------------

* Gate-level simulation was not run with the new checks.
* The bench keeps its twelve runs. The ``pair`` case was added to
  ``test=directed`` and the ``workload`` window to the lone-engine loop of
  ``test=engines``.

Vertex bank 6 not ready after a READ
------------------------------------

The mutant check of commit bd32920, after the crossbar, engine, ingest and
graph changes of d94f44c to e220fe3, caught 27 of 30 mutants in the full draw
and 19 of 20 in the control draw. The survivors of the full draw are the three
changes shown equivalent above, numbered 4, 9 and 10 in this draw. They were
not studied again. The control survivor is new:

========= ========================================== ========================================= ====================
mutant    change                                     effect                                    verdict
========= ========================================== ========================================= ====================
93        vertex bank 6: ``op != OP_READ`` stuck at  the bank is not ready in a cycle in which caught by
(control) 1 in ``op_writes``, in the logic of the    its read stage holds a READ, as after a   ``test=directed``
          bank's ``ready``                           writing operation, so READs that follow
                                                     each other closely at that bank wait
========= ========================================== ========================================= ====================

Every mask stays the same, and the mutant only makes bank 6 slower. It is not
equivalent in the specification's terms. The *RINCA-UFD slice specification*
(section Crossbar and find hop) makes a bank not ready only while its read
stage holds a writing operation, so that a bank serves a read every cycle,
and the extra cycles reach ``SLIDE_CYCLES``. No existing check fixed a count
that runs through close READs at one bank. The ``pair`` peel uses banks 3 and
4 one hop at a time, and the engine checks compare engines that share the
same banks.

The new check rests on the same section. The crossbar takes a vertex's bank
from ``v mod 8`` and every bank behaves alike, so a window whose vertices all
have bit 2 of their index set decodes in exactly the cycles of the window with
that bit cleared. That copy lies four checks (eight columns) west in the same
rows, in the bank four below, with the same bank index, frontier word,
quarter and vertex order. Each ``bank_pairs_N`` case holds two data errors in
round 33, each between a check of an even row and its SW neighbour eight
checks on, so that its four vertices lie in bank N and in one quarter of one
ping word. Engine 0 alone READs them in consecutive cycles in the first check
pass.

A window with one such pair did not show the mutant (516 cycles with and
without it, on a copy of the RTL with the change built outside the repository
with the bench's Verilator options). Its two READs are granted in consecutive
cycles, and the second is granted before the first reaches the read stage.
With two pairs the third READ waits.

===================== ======================================================== ============= =============
run                   check                                                    unmutated     mutant
===================== ======================================================== ============= =============
``test=directed``     ``bank_pairs_N`` and ``bank_pairs_(N-4)`` give equal     550 for N = 4 554 against
                      ``SLIDE_CYCLES``, both halves, for N from 4 to 7,        and 5, 551    551 for N = 6
                      engine 0 alone after a core reset                        for 6 and 7,  (93)
                                                                               peel 135
===================== ======================================================== ============= =============

Results at commit ff6a6f6
~~~~~~~~~~~~~~~~~~~~~~~~~

============================== ================ ================ =================
bench                          all              control          survivors
============================== ================ ================ =================
bd32920, before the new check  27 of 30, 90.0%  19 of 20, 95.0%  4, 9, 10, 93
ff6a6f6, with the new check    27 of 30, 90.0%  20 of 20, 100%   4, 9, 10
============================== ================ ================ =================

``signoff run signoff/rinca_ufd.toml --only mutants -j 3`` took 889 s. It
judged mutant 93 caught by ``test=directed``, whose log holds these lines::

    FAIL  bank_pairs_6 slides in 554 cycles with a 135-cycle peel, bank_pairs_2 in 551 and 135 (cycle 25943)
    BENCH FAIL

``signoff run signoff/rinca_ufd.toml --only lock,design,bench -j 3`` passed
with 16 of 16 bench items, the runs taking 66 s in all (``test=directed``
2.6 s). Its figures include ``slide_cycles`` 20,809, ``pair_peel_cycles``
114 and ``quiet_slide_cycles`` 308, the values given in the README for the RTL
of e220fe3.

``signoff run signoff/rinca_ufd.toml --only coverage -j 3`` passed on the
same sources with 99.816% of lines (2,168 of 2,172) and 99.393% of branches
(982 of 988).

Not checked
~~~~~~~~~~~

* Gate-level simulation was not run with the new check.
* A change that slows banks N and N - 4 alike is not seen by the comparison.
* The bench's runs still take 66 s, over the 40 s that the sign-off notes.

Visit queue credits of the peel lanes
-------------------------------------

A one-line change in ``ufd_peel_lane`` passed every run of the bench at
commit a126ffd. It relabels the item ``3'b011`` of the credit count's case
statement, an EREAD that retires without a VISIT in the cycle in which a
queued VISIT issues, as ``3'b010``, which the item before it already takes.
The count then stays unchanged in such a cycle where it should fall by two.
The two credits stay taken until the lane's next start, so each such cycle
leaves the lane two fewer EREADs and queued VISITs in flight.

Every mask stays the same, and only the peel becomes slower. By the count's
logic a lane would stop for good after four such cycles in one cluster, but with six credits taken it
keeps at most two accesses in flight, and no cluster of the bench reached a
fourth. A monitor added to a copy of the lane (not committed) counted up to
31 such cycles in one cluster of the unmutated ``workload`` run and at most
three in any cluster of any run with the change. No check of the bench bound
the peel of a stream with many clusters. The ``pair`` peel has one access in
flight at a time, so its queue never holds a VISIT, and the engine checks
compare engines that share the same lanes.

The figures that the change moved, from every run of the bench on copies of
the RTL with and without it, built outside the repository with the bench's
Verilator options (no other figure moved):

==================================== ========== ==========
figure                               unmutated  mutant
==================================== ========== ==========
``slide_cycles``                     20,809     26,401
``peel_cycles``                      7,447      13,053
``half_engine_slide_cycles``         26,438     31,481
``pheno_slide_cycles``               5,479      5,596
``slide_cycles_engines1``            9,069      9,244
``slide_cycles_engines2``            6,987      7,142
``slide_cycles_engines4``            6,400      6,572
``alone_slide_cycles``               5,378      5,377
``alone_workload_slide_cycles``      44,074     60,523
==================================== ========== ==========

The new check rests on the model's phase estimate, whose lane rates were
fitted to the RTL. ``python3 model/phase_estimate.py --case
tests/cases/workload.syn`` gives 7,415 cycles for the peel and commit of the
seven steady slides of the ``workload`` vectors, and the RTL measures 7,447.
The *RINCA-UFD slice specification* (section Slide time) now holds that mean
to at most 2% above the estimate, 7,563 cycles, and ``test=workload`` checks
it. On the copy with the change the run ends with these lines::

    FAIL  peel and commit in 13053 cycles a slide, more than 7563 (cycle 234495)
    47 items checked, 1 failed
    BENCH FAIL

Results with the new check
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sources of commit 823c5a0, which adds the check,
``signoff run signoff/rinca_ufd.toml --only lock,design,bench -j 4`` passed
with 16 of 16 bench items, the runs taking 129 s in all, and
``test=workload`` printed ``ok    peel and commit in 7447 cycles a slide, at
most 7563``. ``signoff run signoff/rinca_ufd.toml --only coverage -j 4``
passed 9 of 9 items. ``signoff run signoff/rinca_ufd.toml --only mutants
-j 8`` passed in 616 s with 27 of 30 in the full draw and 20 of 20 in the
control draw. Its survivors, 4, 9 and 10, are the three changes shown
equivalent above.

``make synth`` wrote R16's netlist again (md5 9732dddc), and ``signoff run
signoff/rinca_ufd.toml --only gatesim -j 4`` passed all twelve runs on it
from the three random starts and from all ones, each ``test=workload`` run
at 7,447 cycles of peel and commit. The check's item for the final netlist
failed with ``there is no file build/rinca_ufd/final.odb``, because no routed
database exists, so the check as a whole failed and the bound is not yet
checked on a final netlist.

Not checked
~~~~~~~~~~~

* The sign-off's mutant check draws its own mutants, and this change is not
  among them. It was shown only on the copy of the RTL.
* A slower peel by less than 2% of the workload's peel is not seen, and
  neither is a change that slows only a peel that the ``workload`` vectors
  do not exercise.
