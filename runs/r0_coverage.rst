R0: line and branch coverage of the bench
=========================================

The coverage check was first run alone on commit 33f0804, with the twelve
bench runs as they stood (``signoff run signoff/rinca_ufd.toml --only
coverage``). It passed at once, above the bar of 90% for lines and for
branches::

    PASS  coverage     3 of 3 items passed, 40 s
    lines     99.403 % (at least 90), 1997 of 2009 covered
    branches  98.347 % (at least 90), 952 of 968 covered

Sixteen branch arms were never taken. Four of them are reachable by better
stimulus and now are, seven can be reached by no input and are excluded, and
five remain open.

Stimulus added
--------------

Each addition sits inside an existing run, and each of its checks was seen to
fail once on a copy of the RTL with the feature broken, built outside the
repository.

======================= ============================================================ ===============================
run                     added                                                        broken copy that fails it
======================= ============================================================ ===============================
``test=resets``         ``test_mode`` high, then ``rst_n`` low, after which          reset synchronizer without the
                        ``syn_ready`` must fall before the next ``clk`` edge         ``test_mode`` bypass
``test=engines``        a window with an all-zero engine mask, whose SLIDE_CYCLES    an all-zero mask mapped to
                        must equal engine 0 alone's (5,528 cycles)                   engines 0 and 1
``test=backpressure``   a round written to the ring in the cycle of a commit, while  the ring's carry update no
                        the carried events wait to be merged, and the next window's  longer waiting for the round's
                        mask against the model                                       write (mask of slide 1 differs)
``test=dense``          vectors ``deep_finds``, decoded by engine 0 alone, in which  none (see below)
                        two finds step past the four path registers of a context
======================= ============================================================ ===============================

The timed stimulus of ``test=backpressure`` and the ``deep_finds`` window run
with engine 0 alone after a core reset. With more engines the frontier's
hand-out order rotates every cycle, so the slide time and the shape of the
union-find forest follow the cycle count since reset. With one engine the
same window took the same number of cycles after delays of different length.

``deep_finds`` is a new case of the vector generator (20 rounds at a 20%
event rate, seed 18, one final slide). The arm it reaches only stops the
compression of a path that ran past the list, so the masks cannot show a fault
there. A copy with that flag held low still passed. The ring-port case is a
real gap that was closed: no run of the old bench ever wrote a round in the
commit cycle, so it could not have seen the hazard that the broken copy shows.

Excluded
--------

============================== ========================================================================
arm                            why no input reaches it
============================== ========================================================================
``ufd_sequencer``, phase       the phase register is reset to idle and every arm moves it to one of the
``default``                    six phase codes
``ufd_engine``, append held    at ENGINES = 4 the ingest appends only in the load phase, while the
while refused                  engines are idle, and a role change comes only once every engine is idle,
                               so the frontier never refuses an engine's append
``ufd_engine``, hop above 15   only requests granted in the cycle they were issued are sampled, and
                               those take a fixed five cycles (HOP reads 5)
``ufd_peel_dispatch``,         the start state follows a check with ``parent_taken`` low, and lanes
``same_cluster``               turn busy only through ``lane_start``, which only the start state raises
``ufd_vertex_bank``,           COMPRESS goes only to vertices that a find stepped through, and no
COMPRESS of a root             operation points a parent back at its own vertex within a slide
``ufd_regs``, growth limit     every check is at most eight edges from a north or south boundary edge,
(two arms)                     so an odd cluster touches the boundary within 16 growth rounds, far
                               below the limit of 64 (one defect on row 8 takes 16 in the model)
============================== ========================================================================

The full reasons stand with the exclusions in the sign-off configuration.

Result
------

============== ===================================== ==================== ====================
run            content                               lines                branches
============== ===================================== ==================== ====================
before         coverage alone, commit 33f0804        99.40% (1997/2009)   98.35% (952/968)
after          lock, design, bench, mutants and      99.80% (1994/1998)   99.48% (951/956)
               coverage, 33f0804 with this record's
               bench, vectors and exclusions
============== ===================================== ==================== ====================

The after run passed every check it ran, with 26 of 30 mutants caught over
all modules (one more proved equivalent) and 19 of 20 in control logic, 858 s
at four threads. The survivors are the five of R0.

The bench's own figure ``rtl_simulation_s`` read 29.5 s before (bench alone)
and 24.0 s after, both on a shared machine whose load changes these figures
by several seconds. The simulated time of the twelve runs grew from 792 us to
882 us, or 11%.

Open
----

These arms were not reached, and none was shown unreachable:

* ``ufd_regs``, the high half of an event counter steps. It takes 65,535
  events of one kind, millions of cycles.
* ``ufd_sequencer``, the slide-cycle counter saturates. It takes 65,535
  cycles with no slide start, 73 us of simulated time, which no run spends.
* ``ufd_sequencer``, SLIDE_CYCLES holds at 65,535. It takes a slide that
  long, and no slide of the bench is.
* ``ufd_peel_lane``, a search that ends with no record. The dispatcher reaches
  a root whose lane visited it and went idle during the walk, a race of
  timing.
* ``ufd_peel_lane``, the first read of a residue walk waits for the vertex
  port. A trial window at a 22% event rate reached it once, and was not
  added.

Gate-level simulation was not run, since it needs the netlists.
