Run records
===========

Every run below was made on this machine from the commit named. Figures at
placement are at the slow corner (SS, 0.63 V, 100 C) with 5% derate on cells
and nets, 10% on the SRAMs and 33 ps of setup uncertainty, with ideal clocks
and parasitics estimated from placement.

=== ========= ============================ ======== ======== ======== ======== ======== ======= ==========
run commit    stage reached                WNS (ps) TNS (ns) hold WNS overflow DRC      cells   area (um2)
=== ========= ============================ ======== ======== ======== ======== ======== ======= ==========
R1  bd1c369   detailed placement, stitched -343.9   -456.7   7.7      not run  not run  107,709 30,360
=== ========= ============================ ======== ======== ======== ======== ======== ======= ==========

Cells are the placed standard cells without taps. Area is the placed design
area (standard cells, taps and macros). Global routing, and so the overflow
figure, was not run on R1.

Records:

* ``r1_first_placement.rst``: the first placement of the full slice, the
  engine count and the timing diagnosis.
* ``r0_bench_throughput.rst``: the slide-cycle iterations measured by the
  bench before placement.
* ``r0_mutants_yosys_read.rst``: the mutant check that could not start, and
  why.
