RINCA-UFD interface
===================

This document gives what is seen at the ports and registers of ``rinca_ufd``,
fully enough to verify the block from. The decoding function, which sets the
values of the flip masks, is given in the *RINCA-UFD slice specification*
(section Decoding function).

Clocks and resets
-----------------

========== ====== ============================================================
port       dir    description
========== ====== ============================================================
clk        in     core clock, 1.111 ns (900 MHz)
rst_n      in     core reset, active low, asynchronous to both clocks
pclk       in     APB clock, 10 ns, asynchronous to ``clk``
presetn    in     APB reset, active low, asynchronous
========== ====== ============================================================

Both resets are synchronized inside the block into a synchronous reset of
their own clock domain. A reset takes effect two edges of its clock after the
port falls, so the clock must run during a reset. ``test_mode`` bypasses both
synchronizers. ``pclk`` may stop while no APB transfer is in progress. The
decoder and the registers run on ``clk``, and ``apb_irq`` follows once
``pclk`` runs again.

Ports
-----

Syndrome input (south edge, ``clk``):

=============== ===== ==========================================================
port            dir   description
=============== ===== ==========================================================
syn_valid       in    a round is offered
syn_ready       out   the slice accepts a round at this edge
syn_data[143:0] in    check measurements, bit ``k`` for check ``k``
syn_round[7:0]  in    round index
=============== ===== ==========================================================

Correction output (north edge, ``clk``):

=============== ===== ==========================================================
port            dir   description
=============== ===== ==========================================================
cor_valid       out   a slide's flip mask is offered
cor_ready       in    the receiver takes it at this edge
cor_flip[288:0] out   data-qubit flips, bit ``q`` for data qubit ``q``
cor_round[7:0]  out   round index of the newest committed round
=============== ===== ==========================================================

Feedthrough (west in, east out, ``clk``):

==================== ===== =====================================================
port                 dir   description
==================== ===== =====================================================
ft_in_valid          in    instruction valid
ft_in_tag[7:0]       in    instruction tag
ft_in_data[255:0]    in    instruction data
ft_out_valid         out   ``ft_in_valid`` two cycles later
ft_out_tag[7:0]      out   ``ft_in_tag`` two cycles later, held while not valid
ft_out_data[255:0]   out   ``ft_in_data`` two cycles later, held while not valid
==================== ===== =====================================================

APB (south edge, ``pclk``): ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` and ``apb_irq`` out, as in the AMBA APB
protocol (version 2 signals with ``pready`` and ``pslverr``).

Test (south edge): ``scan_en``, ``test_mode`` and ``scan_in[15:0]`` in,
``scan_out[15:0]`` out. In functional operation ``scan_en`` and ``test_mode``
must be held low. ``scan_out`` is low in the RTL; the scan chains exist only
in the netlist.

Handshakes
----------

``syn`` and ``cor`` are valid/ready handshakes. A transfer happens at a rising
edge of ``clk`` with valid and ready both high. The slice never drops
``cor_valid`` or changes ``cor_flip`` or ``cor_round`` before the transfer.
``syn_ready`` does not depend combinationally on ``syn_valid``, nor
``cor_valid`` on ``cor_ready``.

``syn_ready`` is high when the core is out of reset, fewer than 64 rounds are
held, and no flush is pending. A round is held from its acceptance until the
slide that commits it ends. Slides run one at a time. A slide starts once 34
rounds are held (or a flush has padded the window) and the previous slide's
mask has been taken from the correction port, so a receiver that holds
``cor_ready`` low stops the decoding and, once the ring buffer is full, the
syndrome input. Masks come out in the order of their rounds.

The feedthrough has no handshake. Each ``ft_in`` beat appears at ``ft_out``
exactly once, two cycles later. The feedthrough is not reset by ``rst_n`` or
``presetn``, so a slice reset drops no instruction, and ``ft_out_valid`` is
known two cycles after ``clk`` starts.

Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read as zero
and ignore writes, and so do writes to read-only registers. An access to an
address that is not a multiple of four ends after one wait state with
``apb_pslverr``. An access to any other address not listed crosses to the
core as a register access does and ends with ``apb_pslverr``. Neither has an
effect. Registers not given a reset value below reset to zero. Every register
lives in the ``clk`` domain. An APB transfer that crosses to the core takes at
least six ``pclk`` cycles, because the request and the acknowledge each cross
between the clocks through a two-flop synchronizer, with the address,
direction and data held while they cross.

======= ============= ==== ===================================================
address name          type description
======= ============= ==== ===================================================
0x000   ID            RO   ``0x55464431``
0x004   CTRL          RW   control (below)
0x008   STATUS        RO   state (below)
0x00C   ERRORS        W1C  sticky error flags (below)
0x010   IRQ_ENABLE    RW   bits 2:0 enable the ERRORS flags onto ``apb_irq``
0x014   SLIDES        RO   slides committed since reset (wraps at 2^32)
0x018   SLIDE_CYCLES  RO   bits 15:0 ``clk`` cycles of the last slide, load to peel; bits 31:16 those of its peel
0x01C   GROW_ROUNDS   RO   bits 6:0 growth rounds of the last slide that started with an active cluster (grow passes), 64 at the limit
0x020   OVERFLOWS     RO   reads zero (below)
0x024   HOP           RO   bits 3:0 longest uncontended hop in cycles, bits 15:8 vertex banks reached, both since the core reset
0x028   SEQ_ERRORS    RO   round-sequence errors since reset
0x02C   ROUNDS        RO   rounds accepted since reset
======= ============= ==== ===================================================

CTRL:

====== ======== ======= =========================================================
bits   name     reset   description
====== ======== ======= =========================================================
0      enable   1       slides may start; clearing it lets the running slide end
1      flush    0       write 1 to request a flush; reads 1 while it is pending
15:8   engines  ones    engine-enable mask, one bit an engine; bits above ENGINES
                        read zero; an all-zero mask runs engine 0 alone
====== ======== ======= =========================================================

The engine mask is taken at the start of each slide, so a write takes effect at
the next slide. A CTRL write that meets a running slide or a pending flush has
the outcome given under Meetings.

STATUS:

====== =========== ==============================================================
bits   name        description
====== =========== ==============================================================
0      busy        a slide is running
3:1    phase       slide phase (0 idle, 1 load, 2 check, 3 grow, 4 peel, 5 commit)
4      flushing    a flush is pending
5      (none)      reads zero
14:8   held        rounds held (0 to 64)
====== =========== ==============================================================

ERRORS (write 1 to clear, with the outcome under Meetings when the slice sets a
flag in the cycle of the write):

====== =========== ==============================================================
bit    name        set when
====== =========== ==============================================================
0      sequence    a round's index is not one above the previous round's
1      growth      a slide stopped growing at the 64-round limit
2      peel        a cluster root kept a defect with no boundary edge to take it
====== =========== ==============================================================

``apb_irq`` is high while any ERRORS flag is set whose IRQ_ENABLE bit is set.
It follows the registers through a synchronizer, two to three ``pclk`` cycles
later.

OVERFLOWS keeps its address and reads zero, and so does STATUS bit 5,
because the frontier keeps its queued vertices as bitmaps, which cannot
overflow.

SLIDE_CYCLES counts from the first cycle of the load to the last cycle of the
peel. The commit cycle that follows is not counted. Its upper half counts the
cycles of the peel phase alone, from the first cycle after the last check
pass to the same last cycle, so that the peel's time can be read apart from
the growth. Both halves stop at 65,535.

HOP is measured by the engines: for every request granted in the cycle it was
issued, the number of cycles from the engine's address register to its result
register. Bits 15:8 have a bit set for each vertex bank that such a request
has reached.

Resets
------

================================== ========================================================
case                               outcome
================================== ========================================================
``rst_n`` alone                    the whole decoder and the register file return to their
                                   reset state: held rounds, windows and the mask in
                                   flight are dropped, ``syn_ready`` and ``cor_valid`` are
                                   low, the next round starts a new event stream and
                                   sequence; the feedthrough goes on
``presetn`` alone                  the APB slave returns to idle; a transfer in progress
                                   ends without ``apb_pready`` and is not repeated; the
                                   decoder goes on, and the register file keeps its values
both together                      both of the above
================================== ========================================================

Minimum lengths: ``rst_n`` low for at least 30 ns and 27 ``clk`` cycles, which
covers the core synchronizer and the synchronizer of the core's reset state
into ``pclk`` (three ``pclk`` periods). ``presetn`` low for at least three
``pclk`` periods (30 ns).

While the APB side sees the core in reset, every transfer ends with
``apb_pslverr`` high, ``apb_prdata`` zero and no effect, and a transfer that
is waiting for the core ends the same way and drops its request. The APB side
sees the core's reset from at most two ``pclk`` edges after ``rst_n`` falls
plus two ``clk`` edges, until two to four ``pclk`` edges after it rises.
Hence:

* a transfer that starts in the first ``pclk`` cycle after ``rst_n`` rises
  ends with ``apb_pslverr``;
* a transfer that starts five or more ``pclk`` cycles after ``rst_n`` rises
  completes normally;
* a transfer in progress when ``rst_n`` falls ends either normally, if the core
  acknowledged it before its reset reached the APB side, or with
  ``apb_pslverr``; either way the reset then sets the registers to their reset
  values, and the transfer never takes effect twice.

After its reset, the register file acts on a request only once it has seen the
request low, so a transfer that was crossing at a reset is never repeated.
After ``presetn`` rises, the APB slave waits for the acknowledge of an
aborted transfer to fall before it raises a new request, so a transfer in the
first cycle after ``presetn`` rises completes normally, with extra wait states.

While the core is in reset no port accepts a transfer: ``syn_ready`` and
``cor_valid`` are low and APB transfers end with an error. ``syn_ready`` is
low from the second ``clk`` edge after ``rst_n`` falls, and ``cor_valid`` from
the third, so a mask on offer can still be taken at the third edge. After
``rst_n`` rises, a round is accepted from the third ``clk`` edge.

Meetings
--------

Two requests can meet on one register, port or buffer in the same cycle, or
one can arrive while the other is under way. The outcome of each such meeting
is given below, with the bench run that tests it. Where the outcome depends on
timing that the ports do not show, the order is free and either outcome is
correct. A write reaches the core in the ``clk`` cycle in which the register
file acts on it.

Registers:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - meeting
     - outcome
     - bench run
   * - a write of one to an ERRORS flag in the cycle the slice sets it
     - The flag stays set. A flag set in the cycle before the write is
       cleared.
     - ``test=seqerr``, with the set moved from two cycles before the write
       to two cycles after
   * - a read of SLIDES, SEQ_ERRORS or ROUNDS as it counts
     - The read returns the count of one cycle, before or after the event.
       Both 16-bit halves of a counter change in the same cycle.
     - ``test=backpressure`` (ROUNDS), untested across the carry between the
       halves at 65,536 events
   * - a read of STATUS as the slide phase changes
     - Every field comes from the same cycle.
     - ``test=workload``
   * - reads of SLIDE_CYCLES and GROW_ROUNDS on either side of a commit
     - Each read returns the last slide committed before it, so two reads can
       return two slides. Both registers hold the slide of the mask on offer
       while ``cor_valid`` is high.
     - untested
   * - a CTRL write that clears enable or changes the engine mask, reaching
       the core in the cycle a slide starts
     - The slide starts with the old enable and mask. The write applies from
       the next slide.
     - untested
   * - enable cleared while a slide runs
     - The slide ends and no other starts.
     - ``test=apb``
   * - the engine mask written while a slide runs
     - The running slide keeps its mask.
     - untested
   * - flush requested with a round held while enable is clear, or by the
       write that clears it
     - The flush stays pending, with ``syn_ready`` low and no slide, until
       enable is set. A CTRL write with flush at 0 does not cancel it.
     - ``test=flush``
   * - flush requested while a flush is pending, up to the cycle it ends
     - The request has no effect.
     - ``test=flush`` (pending behind a stalled mask), untested in the cycle
       in which the flush ends
   * - flush requested with no round held
     - The flush ends at once with no slide, whether enable is set or clear.
       ``syn_ready`` is low for one cycle, the second after the write reaches
       the core.
     - ``test=apb``, ``test=seqerr``

Ports:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - meeting
     - outcome
     - bench run
   * - a round offered in the cycle after the flush write reaches the core
     - The round is accepted and committed by the flush. From the next cycle
       ``syn_ready`` is low until the flush ends, and a round offered then
       waits for the next stream.
     - ``test=flush``
   * - a round offered while the ring buffer is full, as a slide commits
     - ``syn_ready`` rises in the cycle in which ``cor_valid`` rises, and the
       round is accepted from then.
     - ``test=backpressure``, to within 64 cycles
   * - a round accepted in the commit cycle, while the carried events are
       merged into the ring buffer
     - Both are kept. The round is written first and the merge waits for it.
     - ``test=backpressure``
   * - ``cor_ready`` low when the next slide could finish
     - The next slide starts only once the mask is taken, so no slide ends
       while a mask waits. The ring buffer fills and ``syn_ready`` falls.
     - ``test=backpressure``
   * - two engines or peel lanes on one vertex
     - The order is free and the masks are the same, because each bank
       operation is atomic. A LINK that loses its root to another union
       fails, and its union starts again from the finds.
     - ``test=directed`` (``link_race`` vectors) and ``test=engines``, where
       the failed LINKs are not visible at the ports

Resets:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - meeting
     - outcome
     - bench run
   * - ``rst_n`` during an APB transfer
     - As given under Resets.
     - ``test=resets``, in every ``pclk`` cycle of a write
   * - ``presetn`` during an APB write
     - A transfer still in progress when the slave's reset acts ends without
       ``apb_pready`` and is not repeated. The write takes effect if its
       request reached the core before that, and has none if it started
       while the slave was in reset.
     - ``test=resets``, in every ``pclk`` cycle of a write and the three
       cycles before it
   * - ``rst_n`` while a flush is pending
     - The flush is dropped. CTRL reads its reset value and ``syn_ready``
       rises as after any core reset.
     - ``test=resets``
   * - ``rst_n`` while a mask waits on the correction port
     - The mask is dropped and ``cor_valid`` falls.
     - ``test=resets``
   * - a round offered during ``rst_n`` and in the first cycle after
     - The round is not accepted in reset and is accepted from the third
       ``clk`` edge after ``rst_n`` rises.
     - ``test=resets``
   * - feedthrough beats during ``rst_n`` or ``presetn``
     - Every beat comes out once, two cycles later.
     - ``test=feedthrough``
