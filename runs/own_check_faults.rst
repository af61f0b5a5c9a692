Own checks on bad inputs
========================

Each of the project's own checks but the liberty check has a ``[[fault]]``
entry in the sign-off configuration, and sign-off's faults check plants it.
For each entry sign-off copies the project with its build into a folder of
its own, runs the entry's build there, which damages one built file or the
pending list, and then runs the check in the copy, through its make target
where it has one. The entry is caught when that command exits with an error
and prints the entry's words. The same command must pass, without those
words, on a clean copy of the same build.

Each make target is called with ``-o`` on the built file that it depends on,
so that make takes the damaged file as it is and starts no flow stage in the
copy. The damaging scripts are in ``tests/faults/``. The netlist plants are
those that the scan-shift and four-state scripts already carry for their own
bad-input runs.

================= =========================== ============================================= ============================================
check             entry                       damage                                        words of the catch
================= =========================== ============================================= ============================================
floorplan check   ``floorplan_ring_turned``   ring buffer SRAM turned to R180 in the        ``u_ingest.u_ring.u_macro is placed R180``
                                              placed database
target check      ``targets_port_moved``      ``cor_flip[0]`` moved to the south edge of    ``target_ports_cor: NOT LISTED``
                                              the final database
listed misses     ``pending_hop_row_dropped`` the hop 4-5 row taken out of the pending      ``target_hop_4_5_response_station_to_result:
                                              list                                          NOT LISTED``
listed misses     ``targets_report_cut``      the target report cut after its listed row    ``ends before the target check's closing
                                              ``clk skew at ss, srams aside``, as a crash   line``
                                              or a kill leaves it
scan shift        ``scan_input_moved``        scan input of the middle flop of the longest  ``problems in the chains``
                                              chain moved back one place, so that the flop
                                              before it drops out
scan shift        ``scan_enable_tied``        scan enable of that flop tied low, which the  ``chains disagree with the trace``
                                              trace does not see and the shift does
four-state        ``core_reset_tied``         first stage of the core reset synchronizer    ``unknown samples by output``
                                              tied high, so the core never sees its reset
LEF check         ``lef_pin_moved``           first shape of ``cor_flip[0]`` moved 1.2 um   ``mismatch: cor_flip[0]``
                                              east in the abstract
================= =========================== ============================================= ============================================

The target check fails on the clean build as well, on the misses that the
pending list holds, so its entry ends in the listed-misses check, as
``make signoff`` does. The listed-misses check itself fails on a report
whose last line is not the target check's closing line, or whose count of
failures differs from its FAIL lines, so that a target check that stops
early is neither taken for a catch nor passed as a listed miss.

Words were chosen that a crash of the check cannot print. A scan-shift or
four-state run that breaks off also prints its label and ``FAIL``, so those
entries look for a phrase of the finding itself.

Run
---

The faults were tried with the configuration of commit 50ed7ef, on a build
folder that holds copies of run R5's products (commit 569196f): the
floorplan, placed and final databases, the final SPEF, the final netlist as
``build/netsim/final.v``, and the LEF abstract and GDS of its views. R5's own
target report was written by an older target check that still judged the
SRAM clock lead, so the report in that folder was written again by the
current target check on R5's final database and SPEF (two failures, both on
the pending list). The run and its result line::

    signoff run signoff/rinca_ufd.toml --only faults -j 2 --out build/signoff/faults2
    PASS  faults       7 of 7 items passed, 806 s

=========================== ========================================================== ========
entry                       clean copy, then planted copy                              time (s)
=========================== ========================================================== ========
``floorplan_ring_turned``   ``floorplan check: clean``, then 2 failures                28
``targets_port_moved``      2 failures, both listed, then ``ports cor_*`` unlisted     520
``pending_hop_row_dropped`` both rows listed, then hop 4-5 unlisted                    2
``scan_input_moved``        ``scan-shift PASS``, then 2 problems in the chains         402
``scan_enable_tied``        clean run shared, then chain 2 fits no latency             374
``core_reset_tied``         ``four-state PASS``, then 1,264 unknown samples            142
``lef_pin_moved``           ``lef-check: PASS``, then 2 mismatches                     128
=========================== ========================================================== ========

Each time runs from the start of the entry's clean command to the end of its
planted command, copies of the 950 MB build included, and was read from the
dates of the logs. The two scan-shift entries share one clean run, which is
counted in the first. The target entry runs the target check twice at one
thread (about 4 min 24 s clean and 4 min 12 s planted), and is the longest.

Lines from the planted copies::

    FAIL u_ingest.u_ring.u_macro has no keep-out: row ROW_1_1 reaches into its halo
    FAIL u_ingest.u_ring.u_macro is placed R180
    floorplan check: 2 failures

    ports cor_*                                  299 ports, 1 off the edge                    north edge                                 FAIL
      cor_flip[0] is on the south edge
    target check: 3 failures
    target_ports_cor: NOT LISTED

    target_clk_skew_at_ss_srams_aside: listed
    target_hop_4_5_response_station_to_result: NOT LISTED

    planted: SI of \cor_flip[150]$_DFF_P_ (chain 2, place 508) moved to the QN of place 506
    FAIL chain 2 forks after 507 flops into \cor_flip[150]$_DFF_P_, \cor_flip[187]$_DFF_P_
    FAIL 509 flops are on no chain, \app_vertex[40]$_DFFE_PP_, \app_vertex[42]$_DFFE_PP_, \app_vertex[43]$_DFFE_PP_ among them

    FAIL chain 2: no latency fits scan_out (43 unknown samples after cycle 1016)
    scan-shift FAIL: 1 chains disagree with the trace; ...

    planted: D of \u_core_reset.u_sync.stage1$_DFF_P_ tied high
    four-state FAIL: syn_ready is x at clk cycle 0 after reset (30.441 ns); unknown samples by output: syn_ready 600, cor_valid 600, apb_irq 64; ...

    lef-check: mismatch: cor_flip[0]: LEF M5 104.304 177.036 104.328 177.12 has no equal in the GDS
    lef-check: mismatch: cor_flip[0]: GDS M5 103.104 177.036 103.128 177.12 has no equal in the LEF
    lef-check: FAIL, 2 mismatches

Cut report
----------

Up to commit 3b43cea, the listed-misses check read
only the FAIL lines of the report. A report that ended at a listed FAIL row,
as a target check that crashes or is killed after that row leaves it, then
passed as every miss listed, and ``make signoff`` kept its status at 0,
although the pin sides, the hop stages and the feedthrough stages had not
been measured. The guard against this stood only in the command of the
``targets_port_moved`` entry, which grepped for the closing line, and not in
the path of ``make signoff``. The check now requires the closing line, and
the ``targets_report_cut`` entry plants the cut.

The entry has not been run by sign-off's faults check, because the machine
of this change held no final database (its build folder was lost with the
machine). Its build line and its command were run by hand on a hand-written
report in the target check's format, three rows ending at a listed
``clk skew at ss, srams aside`` FAIL row, with the check before and after the
change::

    == cut, before
    target_clk_skew_at_ss_srams_aside: listed
    exit 0
    == cut, after
    cut.rpt: ends before the target check's closing line, after: clk skew at ss, srams aside
    exit 1

The same report with a hop row and ``target check: 2 failures`` after the
skew row passed before and after (both rows listed), and with
``target check: 3 failures`` it passed before and failed after
(``2 FAIL lines against the closing line's 3 failures``). An empty report
fails after the change as well. The entry needs a FAIL on the skew row: when
that miss is closed, its build line stops with an error, which sign-off
reports as an entry that can't run, and the entry must move to another
listed row.

Limits
------

R5's products predate the RTL changes since the freeze and the flow changes
of trial R7, and the entries have not been run on a newer build. They name
the ring buffer's instance, the port ``cor_flip[0]`` and the hop 4-5 row of
the pending list. Where a name is gone, the damaging script or the build
line stops with an error, which sign-off reports as an entry that can't run.
When the hop 4-5 miss is closed and its row leaves the pending list, the
listed-misses entry must move to another row.

A pending row keyed by a whole own check (``scan_shift`` or ``four_state``)
would let ``make signoff`` pass any failure of that check, a crash included,
since the loop then only looks for the row. The pending list holds no such
row.

The planted port exercises only the port rows of the target check, not its
timing rows. The liberty check has no entry, because it fails on the clean
views (run record "Liberty read-back on R5's views"). The LEF check's other
tests (outline, pin layer, supply pins off M9) are not planted, and the
missing M8 obstruction stays a case run by hand (run record "LEF check on an
abstract with one pin moved").

Earlier cases by hand
---------------------

Before the entries, each check was run once by hand on a bad input. The
floorplan check failed on the bc1fa21 netlist placed in the old outline
computed from its area::

    FAIL core outline 349.758 x 172.800 um is not the frozen 347.220 x 172.800 um

The scan shift failed on R5's final netlist with ``.SI(_006553_)`` of
``g_engine[2].u_engine.g_context[1].u_context.address[5]`` tied to
``1'b0``, and the four-state run on the same netlist with the ``D`` of
``u_core_reset.rst_n_sync`` set to ``1'bx``::

    FAIL chain 14 ends at \g_engine[2].u_engine.g_context[0].u_context.neighbour[11]$_DFFE_PP_ after 791 flops, reaching no port
    four-state FAIL: syn_ready is x at clk cycle 0 after reset (30.441 ns); unknown samples by output:
    syn_ready 600, cor_valid 600, apb_pready 58, apb_pslverr 58, apb_irq 64
