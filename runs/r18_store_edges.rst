R18: the forest store pairs at the core edges
=============================================

R17b's worst setup paths after its second setup repair started in the pocket
between the west core edge and the west forest store pair, and crossed the
pair four times (``r17_route_clock.rst``). The north macro row was centred
in the core, which left about 50 um between each store pair and its edge.
The pocket held 14,189 core cells, and the logic there reached the middle of
the die only across the pair, over which M6 is the only horizontal layer.
The detoured clock nets of R16 lay round the same pair.

The floorplan now places each store pair one channel (19 um with halos) from
its core edge, and leaves the three middle pairs, the south row and the band
where they were. The channel between each store pair and the nearest vertex
bank pair widens from 19 to about 52 um, so the logic beside the stores
joins the middle of the die without crossing an SRAM.

Trial R18 ran the changed floorplan on R16's netlist from a clone at 3
threads, beside R17b's detailed route: floorplan, scan, power grid, global
placement, stitching and detailed placement. Synthesis ran again first,
because the thread count is part of its input sum, and wrote the same
netlist as R16 and the CI rehearsal of 539329c (md5 ``9732dddc…``). Figures
are the flow's own at SS with ideal clocks and placement estimates.

============================== ============== ==============
figure after detailed place    R16 (479f1d7)  R18
============================== ============== ==============
setup WNS                      -20.3 ps       +1.6 ps
setup TNS                      -85.8 ps       0.0 ps
hold WNS                       8.8 ps         8.4 ps
HPWL after legalization        1,133,419 um   1,104,617 um
placed cells without taps      112,215        112,133
design area                    31,355 um2     31,348 um2
============================== ============== ==============

R16's worst placed paths ran from the peel dispatcher's ``lend_lane``
register into the lanes' ``graph_place`` registers; in R18 no path fails.
The store pairs stand at x 21.2 to 54.6 um and 296.9 to 330.3 um (core
edges at 2.16 and 349.38 um). The floorplan check passed on R18's placed
database, and ``signoff run --early`` on it gave SIGNOFF PARTIAL with
placement, exceptions, constrained and sdc passing (lock not applicable).
The placed stage's layout picture, scaled to ``r18_placed.png``, shows cells
in the 19 um edge channels beside both pairs.

Not done
--------

* R18 was judged at placement only. Its clock tree, global route and the
  clock nets round the store pairs were not run, so whether the detours of
  R16 go away is not known.
* R18 ran at 3 threads and the flow's default is 8. A fresh clone of
  a51ee1b ran the stages through global placement at 8 threads, and its
  global placement timing report equalled R18's byte for byte; detailed
  placement at 8 threads was not run.
* The outer pin edge of each store pair now faces a 19 um channel at the
  core edge. Whether that channel routes without overflow was not read.
