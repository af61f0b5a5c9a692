R0: the mutant check and the RTL as Yosys reads it
==================================================

The first ``signoff run signoff/rinca_ufd.toml --only mutants`` (commit
5231237 plus the control units) stopped before drawing a mutant::

    error run: with no mutant on, run test=workload,seed=1 of rinca_ufd_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL, after: FAIL  mask of slide 0 (workload slide 0):
    round 10 mask 0000...0000, model round 10 mask 0828...4004

Every mask of every run was zero. Building the bench with one unit at a time
taken from Yosys (``read_slang``, ``proc``, ``write_verilog``) and the rest as
RTL passed for the graph, output, peeler, ingest, engine, sequencer, APB and
crossbar, and failed for the frontier. Its own unit bench, run on the Yosys
copy, showed the list SRAM returning only the low 14 bits of each word.

The cause is the write ``pack_next[ENTRY_BITS*append_count[1:0] +: ENTRY_BITS]
= append_entry``. Yosys writes it back as a part-select at a negative offset,
``_623_[$signed(_125_) +: 56]``, which Verilator and Icarus both read as zero
when part of it lies below bit 0. The same form stood in the edge-bank and
vertex-bank write-back (``word_next[2*read_lane +: 2]``).

All three writes now select the lane with an equality compare in a loop
(commit 417c807). The unmutated RTL then passed as Yosys reads it, and the
check passed: 26 of 30 mutants caught over all modules, and the control draw met its bar of 14 of 20.

Survivors
---------

A later draw (commit bd1c369) caught 25 of 30. Mutant 25 masked engine 2's
request for entries, which only slowed the slide while other engines ran. The
engines run now also decodes a window with each engine alone (commit 644d8cd),
and the check then passed with 26 of 30. Five survivors stood. The run record on the
survivors of the mutant check studies them with two more from a later draw.
Two are now caught and three change no output:

============================================ =================================================
mutant                                       outcome
============================================ =================================================
engine context: ``regrow`` set in place of   now caught, because each engine alone must
cleared                                      decode a window in exactly engine 0's time
vertex bank 6: a divide-by-three input bit   equivalent, since the step it feeds is selected
inverted                                     only for vertices of 6,144 and above
peeler: order of lent stores                 equivalent, since the range check it breaks fails
                                             only for an index that lane 1's turn never has
frontier: hand-out rank comparison stuck     equivalent, since it compares engine 0 with
                                             itself, which is false either way
peel lane: direct record path disabled       now caught by a bound on the cycles of the
                                             second carry slide with engine 0 alone
============================================ =================================================
