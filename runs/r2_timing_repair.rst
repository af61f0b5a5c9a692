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

Global route and the feedthrough band
-------------------------------------

``make congestion`` then ran a global route of the R2 database
(``flow/congestion.tcl``). The router's own report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1196356        548940           45.88%             0 /  0 /  0
    M4             1226130        405107           33.04%             0 /  0 /  0
    M6             1010432        246718           24.42%             0 /  0 /  0
    M7             1021398          3428            0.34%             0 /  0 /  0
    Total          7382950       1746326           23.65%             0 /  0 /  0

There is no overflow on any layer. The script also writes the share of each
horizontal layer's tracks that the route guides take in tiles of 10 by 7 um
across the 28 um band (``congestion.rpt``). On M6, the band's layer, the
busiest tile row reads 47 to 71% and the others stay below 61%, so the band
holds the 265-bit bus, as review finding DR-11 asked. The M2 figures above
100% in a few tiles count pin-access guides and overstate the use.
``band_congestion.png`` is the congestion heat map of the band from an
earlier global route of the same RTL, in the tool's default colour scale.
