Own checks on bad inputs
========================

Each check that the project writes was run once on an input with a planted
fault and failed. None of them is a ``[[fault]]`` entry in the sign-off
configuration yet, so the failing input and its output are kept here.

================= ============================================================== ===============================
check             bad input                                                      where the failure is kept
================= ============================================================== ===============================
floorplan check   the bc1fa21 netlist placed in the old outline computed from    below
                  its area (349.758 um wide), and earlier the ring buffer
                  turned to R180
target check      run R5's final database and parasitics, whose register         below
                  tree spreads over the 80 ps target
listed misses     the target report of R5 with the hop 4-5 row taken out of a    below
                  copy of the pending list
scan shift        run R5's final netlist with one scan input tied to 0           below
four-state        run R5's final netlist with the core reset synchronizer's      below
                  output stage fed an unknown
LEF check         a LEF with ``cor_flip[0]`` moved 1.2 um east                   ``lef_check_fault.rst``
================= ============================================================== ===============================

Floorplan check, on the floorplan and placed databases of the bc1fa21
rehearsal (commit ea93361's script)::

    core outline 349.758 x 172.800 um
    FAIL core outline 349.758 x 172.800 um is not the frozen 347.220 x 172.800 um
    floorplan check: 1 failures

The R180 ring buffer case is in the run table's notes (``index.rst``).

Target check, on run R5's final database (commit 04f2131's script)::

    clk skew at ss, srams aside                  144.8 ps          at most 80 ps        FAIL
    hop 4-5 response station to result           -4.5 ps slack     >= 0 ps at ss        FAIL
    target check: 2 failures

Listed misses, on that report, with the full pending list and then with the
hop 4-5 row taken out of a copy of it::

    target_clk_skew_at_ss_srams_aside: listed
    target_hop_4_5_response_station_to_result: listed
    exit 0
    target_clk_skew_at_ss_srams_aside: listed
    target_hop_4_5_response_station_to_result: NOT LISTED
    exit 1

Scan shift, with ``.SI(_006553_)`` of
``g_engine[2].u_engine.g_context[1].u_context.address[5]`` changed to
``.SI(1'b0)`` in a copy of R5's final netlist, exit 1::

    FAIL chain 14 ends at \g_engine[2].u_engine.g_context[0].u_context.neighbour[11]$_DFFE_PP_ after 791 flops, reaching no port
    FAIL 225 flops are on no chain, \entry_vertex[36]$_DFFE_PP_, ... among them
    scan-shift FAIL: 2 problems in the chains

Four-state, with the ``D`` of ``u_core_reset.rst_n_sync`` changed to
``1'bx`` in a copy of the same netlist, exit 1::

    FAIL apb_irq is x at pclk cycle 2 after reset (58.300 ns)
    FAIL the read of ID did not end within 64 pclk cycles
    four-state FAIL: syn_ready is x at clk cycle 0 after reset (30.441 ns); unknown samples by output:
    syn_ready 600, cor_valid 600, apb_pready 58, apb_pslverr 58, apb_irq 64

Not done: the liberty check fails on the clean views (its record is
``liberty_readback.rst``), so it has no bad-input case of its own, and none of
these is yet planted by sign-off.
