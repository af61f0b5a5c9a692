LEF check on an abstract with one pin moved
===========================================

The LEF check (``make lef-check``, ``scripts/check_lef.py``) was run once on
a copy of the abstract in which one pin had been moved, to see it fail. The
abstract and the GDS were written by ``make views`` from run R5's final
database, in a build folder that holds a copy of R5's build.
The same move is now planted by sign-off's faults check, as the entry
``lef_pin_moved`` (run record "Own checks on bad inputs").

The copy differs from the abstract in one line. The M5 shape of
``cor_flip[0]`` on the north edge was moved 1.2 um east, onto a track that no
other pin uses::

    682c682
    <         RECT  103.104 177.036 103.128 177.12 ;
    ---
    >         RECT  104.304 177.036 104.328 177.12 ;

The check, run in the build folder, names the pin on both sides and exits
with 1::

    $ $PYTHON_EXE scripts/check_lef.py moved_pin/rinca_ufd.lef views/rinca_ufd.gds
    lef-check: moved_pin/rinca_ufd.lef against views/rinca_ufd.gds
    lef-check: outline 351.54 x 177.12 um, 1103 signal pins, 2 supply pins with 32 shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    lef-check: mismatch: cor_flip[0]: LEF M5 104.304 177.036 104.328 177.12 has no equal in the GDS
    lef-check: mismatch: cor_flip[0]: GDS M5 103.104 177.036 103.128 177.12 has no equal in the LEF
    lef-check: FAIL, 2 mismatches

The unchanged abstract passes against the same GDS (``make lef-check`` on the
same build)::

    lef-check: outline 351.54 x 177.12 um, 1103 signal pins, 2 supply pins with 32 shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    lef-check: PASS

Each run took about 80 s, most of it in the comparison of the obstructions
with the drawn metal.

A second copy, with the M8 entry of the obstructions left out, fails as
well::

    $ $PYTHON_EXE scripts/check_lef.py no_obs/rinca_ufd.lef views/rinca_ufd.gds
    lef-check: no_obs/rinca_ufd.lef against views/rinca_ufd.gds
    lef-check: outline 351.54 x 177.12 um, 1103 signal pins, 2 supply pins with 32 shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M9 RVTN RVTP SLVTN SLVTP
    lef-check: mismatch: obstructions: M8 of the GDS reaches 4.588 6.76 340.572 161.56 outside the LEF's obstructions and pins
    lef-check: FAIL, 1 mismatch

Leaving out the M9 entry instead is no mismatch, and the check passes on
that copy: every M9 shape of the GDS is one of the 32 supply pin shapes, which
the abstract gives as pins.

Not tried
---------

A wrong outline, a pin on the wrong layer, a supply pin off M9 and a pin
that stops short of the outline each have a test of their own in the script,
and none of them was planted.

While the check was written, its first run on the unchanged abstract failed
on the 16 ``scan_out`` pins. The GDS's pin shapes carry the name of their net
(``scan_out_0_port``), not the pin's, so the script now names each pin shape
by the label inside it, and takes a shape without a label (the supply straps
but one) by the net of a labelled shape.
