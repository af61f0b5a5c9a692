Liberty read-back on R5's views
===============================

``make liberty-check`` was tried on the views that ``make views`` wrote from
run R5's final database, in a build folder that holds a copy of R5's build.
At each corner, ``scripts/top_timing.tcl`` first timed the flat block with its
SPEF, then the Liberty model of that corner inside a generated one-instance
top that reads the LEF abstract, and compared the two. The four OpenROAD
sessions ran one after another at 4 threads and took about 10 minutes in all.
Both sides had the same constraints: the budgets of the statement of work
(500 ps on the syndrome ports, 445 ps on the correction ports, 390 ps on the
feedthrough, 5 ns on APB, 0 ps shortest), a ``BUFx4_ASAP7_75t_L`` on every
input, 10 fF on every output, 33 ps and 8 ps of uncertainty and 5% derates.
The outside registers are clocked at the block's mean register arrival, which
the flat session measured as 322.0 ps at SS and 200.7 ps at FF on ``clk``
(55.7 ps and 33.4 ps on ``pclk``), the figures of R5's sign-off.

Results
-------

Worst slacks against the budgets, in ps, with the model's figure less the
block's as the difference:

================ ======== ======== ====== ======== ======== ======
interface        setup                    hold
---------------- ------------------------ ------------------------
SS               block    model    diff   block    model    diff
================ ======== ======== ====== ======== ======== ======
syndrome in      71.5     110.5    39.0   55.5     76.1     20.6
``syn_ready``    245.7    249.7    4.0    158.7    238.0    79.3
``cor_ready``    437.2    459.3    22.1   87.1     107.2    20.1
correction out   232.8    237.1    4.3    101.6    120.9    19.3
feedthrough in   412.8    428.0    15.2   55.7     72.8     17.1
feedthrough out  446.6    454.0    7.4    63.0     78.3     15.3
APB in           4602.6   4620.6   18.0   50.0     57.0     7.0
APB out          4796.7   4802.4   5.7    96.4     100.6    4.2
================ ======== ======== ====== ======== ======== ======

================ ======== ======== ====== ======== ======== ======
interface        setup                    hold
---------------- ------------------------ ------------------------
FF               block    model    diff   block    model    diff
================ ======== ======== ====== ======== ======== ======
syndrome in      223.3    250.6    27.3   19.6     31.4     11.8
``syn_ready``    397.1    397.5    0.4    81.3     134.3    53.0
``cor_ready``    520.0    535.3    15.3   44.8     55.5     10.7
correction out   428.6    429.3    0.7    60.3     72.5     12.2
feedthrough in   533.8    544.4    10.6   18.5     27.2     8.7
feedthrough out  565.9    570.9    5.0    24.6     33.2     8.6
APB in           4776.7   4786.4   9.7    18.0     21.4     3.4
APB out          4880.1   4882.7   2.6    46.1     47.8     1.7
================ ======== ======== ====== ======== ======== ======

The clock to output times move with the output slacks: the model's latest
output is 0.4 to 7.4 ps early, and its earliest output is as late as the hold
differences say. The check fails at both corners, because a model slack above
the block's by more than 10 ps counts as a miss::

    liberty-check ss: FAIL, 10 slacks of the model exceed the slice's by more than 10.0 ps
    liberty-check ff: FAIL, 7 slacks of the model exceed the slice's by more than 10.0 ps

Cause
-----

``write_timing_model`` sets the derates aside while it measures the block,
so the model's setup and hold checks at the inputs carry no on-chip
variation, and the top's derates reach only the model's delay arcs. The
inputs lose the 5% of their internal path and of the clock insertion, up to
39 ps at SS. The outputs keep their setup figure, because the clock to
output arc is a delay and is derated at the top.

The model also has one clock to output time for each output and edge, the
latest. The earliest output change, which sets the hold check, is not in it,
so an output whose paths differ in length is optimistic for hold by the
difference. ``syn_ready``, whose earliest and latest change lie 166 ps apart
at SS, shows it most.

To separate the two, the check was run a second time on a copy of the script
without the derate commands, on both sides. The inputs then agree within
3 ps and only the output hold stays apart:

============================== ============= ============= ============= =============
largest difference, ps         SS, derates   SS, none      FF, derates   FF, none
============================== ============= ============= ============= =============
input setup                    39.0          2.2           27.3          2.7
input hold                     20.6          0.8           11.8          0.0
output setup                   7.4           7.0           5.0           4.7
output hold                    79.3          83.5          53.0          55.7
============================== ============= ============= ============= =============

Nothing was changed to close the gap. The Liberty stays as OpenROAD writes
it, and the integration notes tell the top to close its interfaces against
the port budgets, which the flat block signs off with its derates, and to
treat the model's input figures and output hold as optimistic by the amounts
above. The check keeps failing until the model carries both, and stays in as
a miss.

Not checked
-----------

* The figures come from R5's database, not from the closing run.
* There is no Liberty model at TT or in scan shift, so neither was read back.
* A model written with the clock port's driver, the fault that the views rule
  guards against, was not planted. The check would not tell it from the misses
  above, which are larger.
