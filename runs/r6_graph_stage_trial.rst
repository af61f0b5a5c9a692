R6: graph stage registers and tap limit, trial to global route
===============================================================

R6 is a trial of the fixes for run R4's setup miss, taken from synthesis to
global route and timing repair in ``build/trial_probe`` at 6 threads, beside
run R5 on the same machine. It ran the RTL of commit c99debf and the flow of
commit 3f931f4. It is not a full run: no detailed route, extraction or
sign-off was run on it, and its figures at 6 threads are not those that the
flow gives at its pinned 8 threads.

Causes in R4
------------

173 of R4's 230 failing endpoints started at a peel lane's ``graph_vertex``.
In one cycle the path went through the graph arithmetic (the slot and check
tables, the adders of the neighbour and the edge address) and then through
the stage's step control into the lane's registers::

  449.3  449.3   clock network delay (propagated)
   69.8  519.1 ^ u_peeler.g_lane[0].u_lane.graph_vertex[5]$_DFFE_PP_/QN
  ...
   14.8 1648.5 v _183124_/AOI21x1 -> graph_vertex[12]$_DFFE_PP_/D
  343.0 1454.0   clock network delay (propagated)
        -207.9   slack (VIOLATED)

Its launch clock came 106 ps after its capture clock. The net
``clknet_3_2_0_clk_regs``, one of the eight level-3 nets of the register tree,
carried 27 clock gates and three SRAMs that had chosen it as their tap,
174 fF in all with a 207 ps slew, and the flops below it came late.

Fixes
-----

* RTL (c99debf): ``ufd_graph`` is split into a decode part (the vertex's place
  by table) and a select part (the edge in one direction). Each peel lane
  registers the decoded place and then the edge's results, and takes every
  control decision from the second register. The bench's slide takes 23,755
  cycles (23,718 before).
* Clock tree (3f931f4): a register tree net takes at most six gates and
  SRAMs, and the gates with most flops choose first.
* Not in this trial: the visit queue gates' enable no longer waits on the
  crossbar's grant (bc1fa21, from this trial's worst endpoint), and the ECO
  buffers the far loads of long wires (e6d0068).

Results
-------

=========================================== ============= =============
stage (SS setup)                            R4            R6
=========================================== ============= =============
placed, ideal clocks                        -19.1 ps      -14.1 ps
tree built, before repair                   -128.7 ps     -179.9 ps
after tree repair                           -69.0 ps      -0.1 ps
global route, before repair                 -292.7 ps     -68.5 ps
global route, after repair                  -247.2 ps     -18.6 ps
TNS after global route repair               -20.7 ns      -0.1 ns
hold after global route repair (FF)         -16.4 ps      -3.7 ps
global route overflow                       0             0
=========================================== ============= =============

After repair at global route nine endpoints miss, all at the clock gate
enables of the peel lanes' visit queues (the worst
``u_peeler.g_lane[1].u_lane.g_visit[6].u_gate.u_icg/ENA``), on a path from an
engine's request address through a bank arbiter and the lane's vertex grant.
With the tree built and before its repair, the worst path ran from engine
1's ``req_addr`` into such an enable too. Before repair at global route it ran
from an engine
context's ``path_count`` into its engine's ``req_addr`` (-68.5 ps) and from
lane 0's ``graph_vertex`` through the decode table into ``decode_place``
(-51.0 ps).

The tree's tap error at its own estimate grew from about +-17 ps to -25 to
+28 ps, and the peel stores' SRAMs now take taps up to 92 um away (30 to
64 um in R4). Placement has 15,821 flops (528 more than R4) and 30,502 um2 of
design area at 50% utilization. After repair at global route the detailed
placer counts 124,923 standard cells without taps.

Not done
--------

* Detailed route, extraction, the ECO and the sign-off were not run. R4 lost
  a further 39 ps from global route to extraction.
* The make of the global route stage exited with 143 (terminated) while the
  session was repairing hold, at the time R5's detailed route reached 42 GB.
  The OpenROAD session went on and wrote ``route_global.odb``; the figures
  above are from its log. The trial's processes had an OOM score of 1000, so
  that pressure on memory would stop them before R5.
