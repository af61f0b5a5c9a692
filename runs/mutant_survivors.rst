The survivors of the mutant check
=================================

The mutant check passed with seven survivors in the draw made on commit
569196f with the first version of the peel lane's probe register in the
working tree. Each survivor was studied on a copy of the RTL with that one
change, built outside the repository with the bench's Verilator options, and
again on the sign-off's own mutated netlist with ``+signoff_mutant=N``. Three
change the decoder's timing and are now caught. Four change no output.

Survivors
---------

========= ========================================= ========================================== ===================
mutant    change                                    effect                                     verdict
========= ========================================= ========================================== ===================
2 (all)   engine 0, context 6: ``regrow`` set on    every grow entry of that context pushes    caught by
          load in place of cleared                  its vertex again, so the lists hold more   ``test=engines``
                                                    entries and the passes take longer
8 (all)   vertex bank 6: ``station_addr[12]``       none (below)                               equivalent
          inverted in a step of the division by
          three
9 (all)   peeler: range check of the                none (below)                               equivalent
          ``next_store`` write for lane 1
30 (all)  frontier: ``first >= start`` stuck at 0   none (below)                               equivalent
          in engine 0's rank against itself
95        engine 3: ``req_stamp`` loads on the      a request issued straight into the         caught by
(control) inverted condition                        address register keeps an older stamp, so  ``test=engines`` and
                                                    HOP reads 15                               ``test=workload``
104       engine 2: ``spare_stamp`` never loads     none (below)                               equivalent
(control)
106       peel lane 0: no direct record path        a record appended while the scan waits     caught by
(control)                                           for it goes through the forest store,      ``test=directed``
                                                    about three cycles later
========= ========================================= ========================================== ===================

The four equivalent mutants, and why no input can show them:

* Mutant 8 feeds the step of the division that handles bank index bits 9:8.
  Its subtraction is selected only when ``station_addr[12:11]`` is 11, a
  vertex of 6,144 or above, and vertices end at 4,895.
* Mutant 9 is the range check of the write at lane 1's turn of the loop, and
  it fails only for index 3. At that turn the index is 1 or 2, since only lane
  0 has been counted.
* Mutant 30 sits in ``ahead(0, 0)``, engine 0 against itself. Both keys are
  the same expression of ``start``, so the compare is false with or without
  the mutant.
* Mutant 104 changes the stamp of requests that move from the spare register
  to the address register. Such a request never has ``req_fresh`` set, so the
  hop monitor never samples its stamp, and ``spare_stamp`` reaches no output.

Every run of the bench passed on the copies with mutants 8, 9, 30 and 104,
with every checked item and every figure equal to the unmutated copy's. The
sign-off's proofs of these four ran out of their 20 s of CPU time, so the
check counts them as survivors.

New checks
----------

Each check is in an existing run. Each failed on the mutated copy and on the
mutated netlist, and passed on the unmutated design.

===================== ======================================================== ============= =============
run                   check                                                    unmutated     mutant
===================== ======================================================== ============= =============
``test=workload``     HOP reads a 5-cycle hop, the fixed latency of an         5             15 (95)
                      uncontended hop, where it accepted any nonzero value
``test=engines``      each engine alone decodes the first pheno window in      5,560 each    5,564 for
                      exactly engine 0's SLIDE_CYCLES                                        engine 0 (2)
``test=engines``      HOP reads 5 after each engine alone                      5             15 for
                                                                                             engine 3 (95)
``test=directed``     the second slide of the carry vectors, engine 0 alone    1,003         1,022 (106)
                      after a core reset, within 1,019 cycles
===================== ======================================================== ============= =============

The figures in this table are from the draw's working tree. The engines are
copies of one module, and an engine alone meets no other requester at the
banks or at the frontier, so their equal times follow from the design. With
one engine the slide time does not depend on the cycle count since reset.
The carry figure was the same for bench seeds 1, 2, 3, 7 and 13.

Mutant 106 only slows the peel, by 19 cycles in that slide, which was the
largest relative change (1.9%) in the slides measured with engine 0 alone,
which covered every vector set except ``flush_edge``. The bound is the figure of commit c99debf (the peel lane's decode and
probe registers), 1,009 cycles, plus 1%. Mutant 106 on that commit takes
1,028 cycles. Committed RTL that slows this slide by more than ten cycles
fails the bound, which must then be set again from a new run.

Results
-------

The mutant check, before and after:

====================================== ================= ================ ================
run                                    RTL               all              control
====================================== ================= ================ ================
draw with seven survivors, in          569196f and the   26 of 30, 86.7%  17 of 20, 85.0%
``build/signoff/mut_trial``            first probe
                                       register
``--only mutants``, in                 c99debf           28 of 30, 93.3%  19 of 20, 95.0%
``build/signoff/helper_mutants_run``
====================================== ================= ================ ================

Commit c99debf moved the draw. Mutants 8 and 9 came back as 7 and 8, the
frontier mutant was not drawn, and one mutant in each draw was proved
equivalent (``ufd_frontier`` ``write_word[0]``). The survivors of the second
run are mutants 7, 8 and 104, all three equivalent as above.

``signoff run ... --only lock,design,bench`` (in
``build/signoff/helper_bench``) passed on the RTL of c99debf with the new
bench in 49 s, with these figures:

=========================== ========
figure                      cycles
=========================== ========
``slide_cycles``            23,755
``pheno_slide_cycles``      5,342
``slide_cycles_engines1``   10,078
``slide_cycles_engines2``   7,483
``slide_cycles_engines4``   6,214
``alone_slide_cycles``      5,583
``carry_slide_cycles``      1,009
``hop_cycles``              5
=========================== ========

``signoff run ... --only coverage`` (in ``build/signoff/helper_coverage``)
passed on the same sources with 99.805% of lines (2,044 of 2,048) and 99.484%
of branches (964 of 969).

Not done or not checked
-----------------------

* Gate-level simulation was not run with the new checks.
* The bench has its twelve runs, so no run or plusarg was added.
* ``spare_stamp`` is dead logic in every engine. It was left in the RTL.
