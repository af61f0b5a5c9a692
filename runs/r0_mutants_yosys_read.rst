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
and the check then passed with 26 of 30. These survivors stand, each a
weakness of the bench:

============================================ =================================================
mutant                                       why the bench does not see it
============================================ =================================================
engine context: ``regrow`` set in place of   extra re-pushes change only the list contents,
cleared                                      not the full edges or the masks
vertex bank 6: a divide-by-three input bit   not analysed yet
inverted
peeler: order of lent stores                 a different order of the lent stores still gives
                                             a consistent record space
frontier: hand-out rank comparison stuck     changes which engine takes which entry, which the
                                             decoding does not depend on
peel lane: direct record path disabled       a shortcut for speed only
============================================ =================================================
