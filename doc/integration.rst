RINCA-UFD integration
=====================

The slice ``rinca_ufd`` is a hard block of 351.54 x 177.12 um in ASAP7, with
its core of 347.22 x 172.80 um set 2.16 um inside the outline. Signals reach
it on M4 to M7 at its edges, and its supplies are its own M9 straps. It is
timed at the top by its Liberty model at SS and FF, and its interfaces are
closed against the port budgets below, which the block signs off on its
side. The figures in this document are those of run R5, the last full run
of the block, taken from its routed database, its sign-off report and the
views that ``make views`` wrote from that database. The pin spans are the
exception: they come from the committed abstract of run R12. The figures
will change with the closing run.

Outline and pins
----------------

Every signal pin lies on the outline, on the edge and layer that the
floorplan gives its interface (*RINCA-UFD slice specification*, section
Floorplan). Pins on M5 are 0.024 um wide and reach 0.084 um into the block,
pins on M7 are 0.032 um wide and reach 0.069 um, and the west and east pins
on M4 and M6 are 0.024 and 0.032 um wide and reach 0.084 um. Spans run from the south-west corner
of the outline, along x on the south and north edges and along y on the west
and east edges.

=================================== ====== ======= ====== =================
interface                           edge   layers  pins   span (um)
=================================== ====== ======= ====== =================
syndrome (``syn_*``)                south  M5, M7   154   23.952 to 50.604
correction (``cor_*``)              north  M5, M7   299   94.620 to 257.100
feedthrough in (``ft_in_*``)        west   M4, M6   265   57.168 to 82.512
feedthrough out (``ft_out_*``)      east   M4, M6   265   57.168 to 82.512
APB, ``pclk`` and ``presetn``       south  M5        84   266.124 to 274.092
clock, reset and test inputs        south  M5, M7    20   142.092 to 143.724
scan outputs                        south  M5        16   194.604 to 196.044
=================================== ====== ======= ====== =================

The correction pins reach 0.084 um into the block on both layers, at an even
step in bit order. Bit k of ``ft_out`` sits on the layer and at the height of
bit k of ``ft_in``. The spans are pin centres in the committed LEF abstract
(``views/``), which was written from run R12's final database.

The clock, reset and test inputs are ``clk``, ``rst_n``, ``scan_en``,
``test_mode`` and ``scan_in[15:0]``, all on M5 but ``rst_n`` and
``test_mode``, which are on M7. The pin list and positions come from the LEF abstract
(``scripts/check_lef.py --map`` prints them), which ``make lef-check`` holds
against the GDS pin by pin.

The abstract obstructs M1 to M9 over the whole outline, so the top routes no
wire across the block. The sequencer bus crosses it through the feedthrough.

Clocks and port budgets
-----------------------

``clk`` runs at 1.111 ns and ``pclk`` at 10 ns, asynchronous to each other.
Each port budget is the longest delay outside the block, from the launching
register to the input pin or from the output pin to the capturing register.
It counts from the mean arrival of the port's clock at the block's registers,
and the shortest outside delay is 0 ps. Every input is taken as driven by a
``BUFx4_ASAP7_75t_L`` and every output as loaded with 10 fF, and both clocks
carry 33 ps of setup and 8 ps of hold uncertainty.

========================================================= ===== ========= =========
ports                                                     clock input     output
                                                                budget    budget
========================================================= ===== ========= =========
``syn_valid``, ``syn_data``, ``syn_round``, ``syn_ready`` clk   500 ps    500 ps
``cor_ready``, ``cor_valid``, ``cor_flip``, ``cor_round`` clk   445 ps    445 ps
``ft_in_*``, ``ft_out_*``                                 clk   390 ps    390 ps
``apb_*``                                                 pclk  5 ns      5 ns
========================================================= ===== ========= =========

The mean arrival is the block's clock insertion delay, from the clock pin to
the registers. The top's interface registers must be clocked that much after
the edge reaches the slice's clock pin, which is what the budgets assume. The
Liberty model gives the shortest and the longest insertion as its minimum and
maximum clock tree path, without on-chip variation. Figures of R5:

========== ======================== ========================= =========================
clock      mean arrival, sign-off   Liberty tree path at SS,  Liberty tree path at FF,
                                    rising edge               rising edge
========== ======================== ========================= =========================
``clk``    322.0 ps SS, 243.7 TT,   244.1 to 419.2 ps         156.8 to 273.0 ps
           200.7 FF
``pclk``   55.7 ps SS, 41.4 TT,     42.4 to 49.2 ps           25.9 to 30.8 ps
           33.4 FF
========== ======================== ========================= =========================

With the outside registers at the mean arrival, the flat block keeps the
following worst slacks against the budgets (run R5, extracted parasitics, 5%
on-chip variation, ``scripts/top_timing.tcl`` on the flat block):

=============== ========= ========= ========= =========
interface       setup SS  hold SS   setup FF  hold FF
=============== ========= ========= ========= =========
syndrome in     71.5 ps   55.5 ps   223.3 ps  19.6 ps
``syn_ready``   245.7 ps  158.7 ps  397.1 ps  81.3 ps
``cor_ready``   437.2 ps  87.1 ps   520.0 ps  44.8 ps
correction out  232.8 ps  101.6 ps  428.6 ps  60.3 ps
feedthrough in  412.8 ps  55.7 ps   533.8 ps  18.5 ps
feedthrough out 446.6 ps  63.0 ps   565.9 ps  24.6 ps
APB in          4,602 ps  50.0 ps   4,777 ps  18.0 ps
APB out         4,797 ps  96.4 ps   4,880 ps  46.1 ps
=============== ========= ========= ========= =========

The outputs change within these times of the clock edge at the block's
clock pin, earliest to latest, in the same run:

=============== ==================== ====================
outputs         SS                   FF
=============== ==================== ====================
``syn_ready``   488.7 to 654.3 ps    290.0 to 381.6 ps
correction out  431.6 to 722.2 ps    269.0 to 405.1 ps
feedthrough out 393.0 to 563.4 ps    233.3 to 322.8 ps
APB out         160.1 to 226.0 ps    87.5 to 120.3 ps
=============== ==================== ====================

The scan ports are timed in the functional mode at half the ``clk`` period
and carry no function there.

The interfaces must be closed against these budgets, not against the
Liberty model alone. The model's setup and hold checks at the inputs carry
no on-chip variation, and each output has only its latest clock to output
time, so the model is optimistic at the inputs and for hold at the outputs.
In R5 it gave up to 39 ps more setup slack at an input and 79 ps more hold
slack at an output (``syn_ready``) than the flat block (record *Liberty
read-back on R5's views*).

Feedthrough between slices
--------------------------

The slices stand in a row, and the sequencer bus enters each slice at its
west edge and leaves at its east edge two ``clk`` cycles later, through one
register station against each edge. Since every ``ft_out`` pin faces the
``ft_in`` pin of the same bit on the same layer, two slices abut pin to pin
with no channel, and the top draws no wire of the bus between them.

Between two abutted slices whose clock pins see the same edge, the path runs
from the east station of one slice through its ``ft_out`` pin straight into
the ``ft_in`` pin and the west station of the next. The two 390 ps budgets
together cover 780 ps of the 1,078 ps left after the setup uncertainty, so
the path keeps the feedthrough out and in setup slacks less 298 ps, which is
561 ps at SS with R5's slacks (446.6 and 412.8 ps). Its hold check keeps both
hold slacks plus the 8 ps of hold uncertainty that the two checks count
twice, 51 ps at FF with R5's slacks (24.6 and 18.5 ps). R5's slacks were
timed with its own pin positions, which did not yet match across the edges.
A skew between the clock pins of the two slices comes off one of these
margins.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are 16 straps of
each on M9, 1.6 um wide at a pitch of 21.6 um, from y = 2.151 um to
174.969 um:

====== ===========================================================
net    M9 straps, x of the left edge
====== ===========================================================
VSS    6.76 um + 21.6 um x k, k = 0 to 15 (6.76 to 330.76 um)
VDD    8.76 um + 21.6 um x k, k = 0 to 15 (8.76 to 332.76 um)
====== ===========================================================

Inside, M8 straps of the same width and pitch run east to west below the M9
straps, and M7, M6 and M5 straps and the M1 and M2 rails carry the supply
down to the cells. The SRAMs have their own M5 straps on a grid of their own.

The top's M8 and M9 grid joins the block through these M9 pins only. Because
the abstract obstructs M8 and M9 over the whole outline, the top's M8 straps
stop at the block's edge. The top's M9 straps must run on the block's pins,
at their pitch and offset from the block's origin, continue past the north
and south edges, and be fed there from the top's M8 straps through V8. The
top's own M9 pitch must therefore be 21.6 um, or the straps over the block
must be drawn for it.

Power and IR drop
-----------------

The block draws 114.6 mW at TT on the testbench's workload (``test=workload``,
the functional mode at 1.111 ns), of which 80.1 mW is the SRAMs', 14.4 mW the
clock tree's, 13.3 mW the registers' and 6.8 mW the combinational logic's.
Leakage takes 2.7 mW of the total. The activity comes from a simulation without cell
delays, so glitch power is left out.

The SRAM views have no measured power. Each SRAM counts with the power that
its Liberty gives at this workload, about 2.55 mW, plus an estimate for its
size:

================== ============================== ===== ========== ==============
SRAM               use                            count estimate   total, R5
================== ============================== ===== ========== ==============
fakeram_256x64     vertex banks, frontier lists   10    1.5 mW     40.6 mW
fakeram7_128x64    edge banks                     4     1.0 mW     14.2 mW
fakeram_256x128    forest stores                  4     2.5 mW     20.2 mW
fakeram7_64x256    ring buffer                    1     2.5 mW     5.1 mW
================== ============================== ===== ========== ==============

At this power the static drop is 2.56% of 0.7 V (17.9 mV) on VDD and 2.04%
(14.3 mV) on VSS, against the block's limit of 3% a rail. The analysis holds
every M9 pin shape at the ideal supply, so the drop of the top's grid down to
the pins comes on top of these figures.

Hold margin
-----------

The block is planned to keep at least 5 ps of hold slack at FF on every path
inside it. Its hold repair aims at 10 ps over the 8 ps uncertainty, so that
the gap between the flow's parasitics and the extraction still leaves that.
In R5 the worst hold slack at FF was 6.5 ps between registers (the flow's
final timing) and 4.5 ps on the feedthrough's input, from ``ft_in_data[167]``
to its west station (sign-off), which falls short of the 5 ps. The input hold slacks count a
shortest outside delay of 0 ps from the mean arrival, so the top must keep
every outside path at least that long.

Test
----

Every register is a scan flop. There are 16 chains, from ``scan_in[n]`` to
``scan_out[n]``: chains 0 to 14 on ``clk`` with 1,015 or 1,016 flops each, and
chain 15 on ``pclk`` with 62 flops (R5). The chains are stitched by placement,
so their order is fixed only by the netlist.

In functional operation ``scan_en`` and ``test_mode`` must be held low. For
scan shift both are high and both clocks run at 10 ns. The tester's budgets
are then 2 ns in and out on every port, against the mean clock arrival, and
``rst_n`` and ``presetn`` must stay high while the chains shift. In
``test_mode`` the reset synchronizers are bypassed, so the reset ports act on
the registers directly. In R5 scan shift met setup with 546 ps and hold with
4.5 ps of slack.

Reset
-----

Both resets are active low and asynchronous, and each is synchronized inside
the block into its own clock domain, so both clocks must run during a reset.
A reset takes effect two edges of its clock after the port falls. The
shortest lengths are given in the *RINCA-UFD interface*, section Resets:

=========== =====================================================================
reset       low for at least
=========== =====================================================================
``rst_n``   30 ns and 27 ``clk`` cycles
``presetn`` three ``pclk`` periods (30 ns)
=========== =====================================================================

The feedthrough is outside both resets and passes the bus during a reset. An
APB transfer that starts five or more ``pclk`` cycles after ``rst_n`` rises
completes normally. The reset ports are timed only to their synchronizers,
within one ``clk`` period, and have no hold requirement.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/rinca_ufd/views/``, each Liberty corner in an OpenROAD session of its
own:

==================================== ==================================================
file                                 content
==================================== ==================================================
``rinca_ufd.gds``                    layout, with the SRAMs as empty cells
``rinca_ufd.lef``                    abstract: outline, pins, obstructions on M1 to M9
``rinca_ufd_ss.lib``                 timing model at SS (0.63 V, 100 C)
``rinca_ufd_ff.lib``                 timing model at FF
``rinca_ufd.v``                      netlist, without fill and tap cells
``rinca_ufd.spef``                   extracted parasitics
``rinca_ufd_func.sdc``               constraints of the functional mode
``rinca_ufd_shift.sdc``              constraints of scan shift
==================================== ==================================================

The Liberty models are written from the functional constraints with no
driving cell on any port. A driver on the clock port would add its delay to
every arc, and one on a data port would be counted again by the top's own
driver. The SDC files keep the drivers, and name as reference pin the
register nearest the mean clock arrival at every corner. ``make
views-commit`` copies the LEF, both Liberty files and both SDC files into
``views/``, where sign-off compares them with each new build. The netlist,
GDS and SPEF are not kept in the repository. They are build products, and
the release record gives their sizes and checksums.

Not modelled
------------

* The SRAMs have one typical timing view (218 ps clock to output), read at
  SS and at FF with a 10% derate, so neither the block's SS and FF timing nor
  its Liberty models give the SRAMs at their own corners.
* The SRAMs' power is their Liberty figure plus the estimate above, so the
  power and the IR drop are estimates.
* The Liberty models carry no on-chip variation in their checks, no earliest
  clock to output time, no power and no scan shift mode, and there is no model
  at TT. They list ``VDD`` and ``VSS`` as plain input pins without arcs.
* The IR drop is static, with ideal supplies at the M9 pins.
