R1: first placement of the full slice
=====================================

The RTL at commit bd1c369 (ENGINES = 4) was synthesized by ``flow/synth.tcl``
and taken through floorplan, scan swap, power grid, global placement, scan
stitching and detailed placement (``make place``).

Size
----

=================================== =============
figure                              value
=================================== =============
synthesized cells                   104,115
synthesized area                    28,281 um2 (13,004 standard cells, 15,641 macros)
flops                               15,089 (all SDFHx1 after the swap)
clock gates                         104
placed standard cells, taps aside   107,709
taps                                7,153
SLVT cells                          0
core                                345.33 x 172.80 um at 48.00% (floorplan log)
die                                 349.65 x 177.12 um
=================================== =============

The plan expected about 52,000 cells. The slice comes out at twice that with
four engines, the smallest count the plan accepts, so ENGINES stays at 4.
Larger counts were not placed: each engine adds about 8,000 cells in a
generic synthesis, which only moves the count further from the plan. The
largest contributors are the engines (about 9,000 cells each with their
graph arithmetic), the peeler (about 20,000 in a generic synthesis) and the
crossbar with its stations (about 6,000 mapped).

Timing
------

The flow's own report after detailed placement::

    setup worst slack -343.9 ps, total negative slack -456737.2 ps
    hold worst slack 7.7 ps, total negative slack 0.0 ps

The worst paths run from one engine's request register through the crossbar
arbiter of a bank and back, as a grant, into another engine's context
registers::

    g_engine[3].u_engine.req_valid  ->  ... OR5 / AND4 / OA21 chain (arbiter) ...
      -> NOR2 (fanout to all contexts) -> g_engine[1].u_engine.g_context[4].u_context.request_op[0]
    data arrival 1392.5 ps, required 1048.6 ps, slack -343.9 ps

The grant is combinational from every requester's request to every
requester's context state, and the context chooses its next request in the
same cycle. The next RTL change registers the grant decision at the engine
(the context updates from a registered grant one cycle later), and takes the
neighbour arithmetic (``ufd_graph``, 985 ps on its own in a unit timing run)
out of single cycles in the engine and the peel lanes. The placed WNS of
-343.9 ps misses the 5% target (-56 ps) of this stage.

Not run
-------

Global routing and its congestion map of the feedthrough band were not run
on this database, so no overflow figure exists yet. No clock tree, routing,
extraction or sign-off was run.
