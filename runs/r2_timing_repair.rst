R2: timing repair at placement
==============================

R1 ran only ``repair_design`` after global placement and missed the stage's
target (WNS no worse than -56 ps) by 288 ps. R2 adds ``repair_timing -setup``
with the moves unbuffer, sizeup, swap, buffer and vt_swap after it, in
``flow/place_detail.tcl`` (commit 72213e3), on the same RTL and floorplan.
The stage now also counts the threshold flavours and stops if SLVT cells pass
32% of the cells.

The flow's report after detailed placement::

    setup worst slack -17.5 ps, total negative slack -1857.9 ps
    hold worst slack 7.7 ps, total negative slack 0.0 ps
    L 112293 cells, 97.3%
    R 120 cells, 0.1%
    SL 2972 cells, 2.6%
    Design area 30458 um^2 51% utilization.

========================= ============= =============
figure                    R1            R2
========================= ============= =============
setup WNS at SS (ps)      -343.9        -17.5
setup TNS at SS (ns)      -456.7        -1.9
hold WNS (ps)             7.7           7.7
placed cells, taps aside  107,709       108,232
SLVT share                0%            2.6%
design area (um2)         30,360        30,458
========================= ============= =============

The worst R1 paths, from an engine's request register through a bank's
arbiter into another engine's context registers, were mended by repair_timing
(sizing, buffering, and 2,972 cells moved to SLVT). The structure of that path is unchanged,
so it remains the first candidate for an RTL change when the clock tree adds
skew and routing adds wire.

Feedthrough band
----------------

A global route of an earlier placed database of the same RTL (``flow/
congestion.tcl``, 20:41) counted the nets that cross cut lines every 20 um
in the 28 um band, against the band's tracks on each horizontal layer::

    feedthrough band from 55.96 to 83.96 um: nets crossing each cut line, by layer
          x_um        M2        M4        M6
        tracks       777       583       437
          10.0       437       210        61
         110.0       586       395       225
         170.0       639       384       232
         330.0       409       144       151

M6 carries at most 232 nets across any cut line against 437 tracks (53%),
so the band holds the 265-bit bus with room, as review finding DR-11 asked.
``band_congestion.png`` is that route's congestion heat map of the band, in
the tool's default colour scale. The router's overflow count of that run was
not kept, so no overflow figure is given for it.
