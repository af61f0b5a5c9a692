R0: slide cycles on the bench workload
======================================

The bench's workload run (``test=workload``, vectors ``workload``, saturated
input, uncorrelated detection events at 3% of the vertices) prints ``FIGURE
slide_cycles``, the mean interval between correction transfers over the
steady-state slides. Each figure below is from ``signoff run
signoff/rinca_ufd.toml --only bench`` at the commit named, with every bench
run passing and every mask equal to the model's.

========= =========================================================== ============ ===========
commit    change                                                      slide cycles pheno slide
========= =========================================================== ============ ===========
5231237   first integrated RTL                                        33,588       6,752
2c7105e   engine: no-op merges left out, finds resume at the last     30,578       6,499
          root, check-pass root table
673eb26   frontier: an entry register an engine, four hand-outs and   26,651       5,682
          four appends a cycle
bd1c369   peeler: an edge port and a vertex port a lane               23,813       5,317
========= =========================================================== ============ ===========

The target is 15,300 cycles. A scratch harness that counts cycles in each
sequencer phase gave, at 673eb26 and over eight workload slides, means of
415 (load), 5,092 (check passes), 11,589 (grow passes) and 10,818 (peel),
and 7,755 for the peel at bd1c369.

What binds now:

* Grow passes. Each engine has one request port, and GROWs are refused while
  a bank is busy with a write or serving another requester. Issuing an
  entry's GROWs back to back made this worse (134,074 against 131,159 grow
  cycles over eight slides) and was not kept. Eight or sixteen contexts gave
  the same figure.
* Sweeps after a frontier overflow. About half of the uncorrelated windows
  overflow a list of 1,024 entries once. Each sweep hands out all 4,896
  vertices (four a cycle now). Not pushing a vertex into a cluster that
  already has boundary contact removed most sweeps in a trial (27,943 against
  30,578 cycles), but it makes the list contents depend on engine timing, so
  the OVERFLOWS register no longer matches the model's count; it was not
  kept.
* The peel of the largest cluster (about 900 vertices on average) on one lane,
  at about 4.7 edge reads a vertex.

The reference model's phase estimate (model chapter, section Phase estimate)
predates the frontier and peeler changes and still charges one hand-out a
cycle.
