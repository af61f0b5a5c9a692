Slide time against the engine count
===================================

The slide time must scale about inversely with the engine count
(specification, section Slide time). Before commit a3c9e5b the bench measured
that only on the phenomenological window (``test=engines``, two slides at
one, two and four engines), and no goal held it. The workload run now plays
the uncorrelated 3% stream on all engines and then, after a core reset, on
the lower half (CTRL.engines 0x03), with every mask compared with the
model's. Both slide times are the mean spacing of ``cor_valid`` over the
stream's six steady slide intervals, and the goal holds their ratio to at
least 1.8.

Runs
----

``signoff run signoff/rinca_ufd.toml --only lock,design,bench,goals -j 4``
on commit a3c9e5b (scratch output folder)::

    PASS  bench        16 of 16 items passed, 52 s
    fail bench_half_engine_slide_ratio: 1.271 (at least 1.8) [open: ...]

The CI rehearsal of commit d38feeb gave the same figures. ENGINES = 8 is not
a configuration that the bench can build, since the bench sets no
parameter, so a scratch copy of the bench with ``ENGINES = 8`` in the bench
and on ``dut`` was built with the same Verilator command as sign-off's and
run as ``+test=workload +seed=1``. It ended in ``BENCH PASS``.

=================================== ============ ============
figure (cycles)                     ENGINES = 4  ENGINES = 8
=================================== ============ ============
slide on all engines                20,809       19,081
slide on the lower half             26,438       20,812
ratio                               1.271        1.091
load                                431          432
check                               3,355        3,349
grow                                9,561        7,833
peel                                7,447        7,452
=================================== ============ ============

The phases are those of the run on all engines.

Diagnosis
---------

The peel takes the same 7,450 cycles at both engine counts, because the four
peel lanes, one for each forest store, work whatever the engine count. Twice
the engines shorten growth by a factor of 1.22 only, because growth is bound
by the engines' request ports and the banks' write-back cycles (model
chapter, section What binds). The model's candidate table gives the same
picture, 20,143 cycles at eight engines against 23,410 at four.

No fix was made. A peel whose time falls with the engine count changes the
architecture, which needs its own design review. The miss is listed in the
pending list with these figures.

Not measured
------------

Only one stream (the committed workload vectors, seed 12) was measured, and
the phases on half the engines were not sampled. The ENGINES = 8 figures come
from the scratch build, which sign-off has not run.
