Metal fill runs
===============

The fill of ``flow/finish_fill.py`` was rerun on R6's streamed GDS
(``stream.gds``, R6's seal ring and layout unchanged) and judged with
``signoff run signoff/xcorr_chip.toml --only drc``, which runs the kit's main
and density decks with the extra rule sets off.

Cause
-----

R6's sign-off DRC failed on density alone::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1393.00, 1393.00) in xcorr_chip
    fail rule/M2Fil.h: 11 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in xcorr_chip, (800.00, 1600.00) in xcorr_chip, (1200.00, 2000.00) in xcorr_chip and 8 more
    fail rule/M3Fil.h: 11 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in xcorr_chip, (800.00, 1600.00) in xcorr_chip, (1200.00, 2000.00) in xcorr_chip and 8 more
    fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1600.00) in xcorr_chip

The metal fill was squares on a 3 um raster, each 0.67 um or more from drawn
metal, so a square needs a hole of about 3.8 um free of metal. The pad ring
band and the open core edges are filled well, but few such holes are left
between the routes of the core. In the window from (800, 1200) to
(1600, 2000) the SRAMs carry 37 to 47% of each metal inside their outlines,
while the standard-cell area around them had 15.3% of Metal2 and 17.5% of
Metal3, drawn and fill together.

Fix
---

After the squares, the core's remaining free area on Metal2 to Metal5 is
filled as well. It is cut into 5 um cells by 0.5 um lanes and opened by 1 um,
and every piece keeps 0.45 um from drawn metal and from the squares, so the
pieces are 1 to 4.5 um wide (M*Fil.a1 and M*Fil.a2). Macros keep Metal1 to
Metal4, pads keep every layer, and TRANS, NoMetFiller and the no-fill
datatypes are kept clear as before. The free areas are worked out in 400 um
tiles on four threads. Metal1, the front end and the top metals keep their
former fill, since they met their rules already.

Run F1 (commit ``def12db``) had no DRC marker, and the sign-off's verdict was
a fail only because the two density rows of ``signoff/pending`` no longer
matched a failure. A check of the extra rules' fill widths on F1, made with a
KLayout script that is not in the repository, found pieces narrower than
1 um where two parts of a piece meet at a corner after the opening (1,558 on
Metal2, 324 on Metal3, 262 on Metal4 and 44 on Metal5). F2 (commit
``31e7567``) drops such pieces and removes the density rows from
``signoff/pending``.

Results
-------

Global densities are those of the kit's density deck in the sign-off runs.
The lowest 800 um window is from the script named above, on the deck's window
grid (400 um step, with the last row and column at the die edge). It gave the
same global figures and the same failing window counts as the deck for R6.

==========  ===========  ===========  ============  ==========  ==========
layer       R6 global    F2 global    rule          R6 lowest   F2 lowest
                                                    window      window
==========  ===========  ===========  ============  ==========  ==========
Activ       38.49%       38.49%       35 to 55%     31.37%      31.37%
GatPoly     21.27%       21.27%       15% or more
Metal1      39.43%       39.43%       35 to 60%     29.27%      29.27%
Metal2      30.45%       38.53%       35 to 60%     20.29%      34.80%
Metal3      42.72%       49.10%       35 to 60%     22.67%      33.64%
Metal4      44.78%       52.00%       35 to 60%     24.89%      41.40%
Metal5      44.64%       56.51%       35 to 60%     25.41%      42.11%
TopMetal1   46.83%       46.83%       25 to 70%
TopMetal2   38.13%       38.13%       25 to 70%
==========  ===========  ===========  ============  ==========  ==========

The highest window of F2 is 63.51% (Metal5), against a ceiling of 75%.
F2's sign-off DRC::

    PASS  drc          3 of 3 items passed, 1331 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 591 KLayout rules, density; markers in /var/cache/bandaisan-xcorr/h-fill/so_drc/drc
            note: not counted: 774 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    figures: drc_violations=0

The 774 pad markers are the same in number and rule as in R6.
``scripts/tm2_spacing.py`` passes on F2's GDS (``TM2 SPACING PASS``, no
place closer than 5 um).

LVS, run on F2 alone (``--only lvs``), passed 27 of 27 items with no short
and no open, so no fill piece touches a net::

    PASS  lvs          27 of 27 items passed, 1961 s

The same script measured F2's metal fill against the extra rules, which the
sign-off does not run: no fill piece on Metal2 to Metal5 is narrower than
1 um, closer than 0.42 um to another fill piece, closer than 0.42 um to drawn
metal of its layer or wider than 5 um, none lies within 1 um of TRANS, and
none on Metal1 to Metal4 overlaps a pad or SRAM outline.

Run time
--------

Both versions ran one after the other on R6's ``stream.gds`` while other
runs kept the machine's load at about 14:

============================  ==========  ==========
fill script                   run time    memory
============================  ==========  ==========
before (commit ``16a759f``)   272 s       5.4 GB
F2                            130 s       1.7 GB
============================  ==========  ==========

F2 works out the free areas in 400 um tiles on four threads, where the
former script worked on the whole die, and the parts were not timed apart.
F2's GDS grows from 194 to 217 MB.
The sign-off's DRC took 1,331 s on F2 and its LVS 1,961 s, of which the
layout extraction took 24 minutes, as long as in R6.

Not checked
-----------

* The timing views and the sign-off's parasitics come from OpenRCX on
  ``final.odb``, which holds no fill. The gap fill stands 0.45 um from routes
  in the core, closer than the squares did, and its coupling capacitance is
  not in any timing figure.
* The sign-off checks other than DRC and LVS were not rerun on F2.
* Metal5 is 3.5 points under its 60% ceiling. A layout with more Metal5 in
  the core could pass it, and then the gap fill on Metal5 must be made
  sparser.
* The kit's extra rule sets were not run, as in every run.
