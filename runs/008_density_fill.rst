==================================
Density fill in the GDS stage
==================================

Until this run the GDS stage ran the kit's ``filler.py`` with ``-rd
no_activ``, and the record run's drc check (the third whole sign-off, see
"Routing, GDS and the first sign-off") failed the kit's density rules on
the routed chip::

   Activ      Density % = 30.16%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 10.07%  [Min = 15.00%]
   5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00
   window_bbox_um    : (1200.000,800.000) - (2000.000,1600.000)
   ratio_percent     : 14.052

It reported AFil.g, GFil.g, AFil.g2 in one window, M1Fil.h in one window,
and MnFil.h in 12, 11, 9 and 10 of the 800 um windows on Metal2 to Metal5.
The GDS stage now fills Activ, GatPoly and Metal1 to Metal5 with a script
of our own (``flow/fill.py``) and keeps the kit's fill for TopMetal1 and
TopMetal2 only.

Cause
=====

We measured every layer in every 800 um window of the deck (step 400 um,
plus the windows along the top and right edges) on ``final.gds``, and the
figures agreed with the deck's report to 0.01%. Every failing window lies
in the core between the bank columns, over the logic. In the worst one,
(1200,800) to (2000,1600), the routed wires cover 13.0% of Metal2, 16.5% of
Metal3, 15.3% of Metal4 and 8.5% of Metal5. The kit's filler added only
1.1, 0.5, 1.0 and 6.6 points there, because its 1 um squares sit on a
fixed 2.5 um (Metal1, Metal2) or 3 um grid and seldom line up with a gap
between wires. Yet 32% of that window on Metal2, 29% on Metal3, 33% on
Metal4 and 64% on Metal5 is free metal at least 1 um wide and 0.42 um from
any wire. The windows over the pad ring and the banks passed.

The Activ shortfall is a matter of room. The cells alone give 30%, and
Activ fill may not cover a cell, so it can go only where no cell outline
is: the channels around the SRAMs and the band between the core and the
pad ring, 1.12 mm2 inside the pad ring. The kit's Activ step instead fills
the whole seal ring area and did not finish on this die.

Fix
===

``flow/fill.py`` reads the sealed GDS after the kit's TopMetal fill and
works in tiles of 199.5 um on forked workers (``--jobs``, the flow's
``NUM_CORES``). Sizes and spacings are those of the kit's decks.

* Metal1 to Metal5: the free area is what lies 0.42 um (MnFil.c) from
  drawn metal and pins, and, on Metal1 to Metal4, from the SRAM outlines.
  Open ground, where a 5 um square fits, is cut into 3.1 um squares at a
  4.4 um pitch (about 50%). The gaps between wires are cut only across the
  routing direction, every 4.4 um by 0.6 um lanes, so a gap of 1 um or more
  keeps its full width. Pieces under 1 um (MnFil.a1) are dropped, and so is
  any piece that fails a width, spacing, grid or separation check in the
  script itself. Metal fill covers the pad cells too, as the kit's does,
  but not the bond pad band.
* The main deck takes MnFil.a2 (5 um) on a piece's bounding box, not on
  its width. The first full version left 8,566 such markers (4,806 of
  them on Metal2), mostly gaps joined into combs, and strips in the pad
  cells that run across a layer's routing direction, such as this
  1.3 by 19.3 um piece::

     5.18. M1Fil.a2 : Max. Metal1:filler width is 5.0 um
     polygon: (1657.195,2856.14;1657.195,2875.44;1658.5,2875.44;1658.5,2856.14)

  A piece that still spans more than 5 um is now cut along the routing
  direction as well.
* Activ and GatPoly: 4.4 um Activ squares under 4.8 um GatPoly squares
  (0.2 um beyond, GFil.j asks 0.18) at a 5.7 um pitch, inside the pad
  ring, 0.5 um from every cell outline and clear of drawn Activ, GatPoly,
  Cont, pSD, the wells and the blocking layers by the AFil and GFil
  spacings.

The Makefile's ``final.gds`` rule runs the kit's ``filler.py`` with
``-rd no_activ -rd no_metal`` and then ``flow/fill.py``. The placed stage
has no filled GDS rule, so it is unchanged.

Results
=======

The script was run on a copy of the current ``final_sealed.gds``. Coverage
in the windows that failed in the record run, before (record run) and
after (the same windows measured on the filled copy, lower left corner in
um):

.. list-table::
   :header-rows: 1

   * - window
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Activ
   * - (400, 400)
     - 24.9 / 54.5
     - 23.9 / 40.5
     - 23.2 / 42.7
     - 21.5 / 46.7
     - 24.5 / 49.0
     - 30.5 / 31.3
   * - (800, 400)
     - 33.0 / 46.3
     - 17.7 / 37.0
     - 20.6 / 40.4
     - 18.6 / 44.6
     - 19.3 / 49.5
     - 35.3 / 37.3
   * - (1200, 400)
     - 34.3 / 44.7
     - 18.6 / 36.9
     - 22.1 / 40.2
     - 21.3 / 42.9
     - 19.6 / 49.6
     - 35.8 / 38.6
   * - (1600, 400)
     - 29.4 / 49.3
     - 20.2 / 38.4
     - 21.4 / 41.0
     - 20.2 / 44.4
     - 21.4 / 49.0
     - 33.4 / 34.9
   * - (800, 800)
     - 32.8 / 46.9
     - 17.5 / 37.6
     - 19.4 / 40.7
     - 19.1 / 43.0
     - 19.1 / 49.5
     - 33.6 / 37.4
   * - (1200, 800)
     - 33.0 / 46.3
     - 14.1 / 35.8
     - 17.0 / 38.8
     - 16.2 / 38.8
     - 15.0 / 49.3
     - 35.8 / 37.5
   * - (1600, 800)
     - 34.3 / 45.9
     - 18.5 / 37.5
     - 20.9 / 40.1
     - 20.9 / 41.7
     - 19.5 / 49.1
     - 33.3 / 38.8
   * - (800, 1200)
     - 35.3 / 44.9
     - 20.8 / 38.4
     - 22.5 / 42.2
     - 25.5 / 41.8
     - 23.5 / 50.1
     - 31.2 / 38.3
   * - (1200, 1200)
     - 33.7 / 46.0
     - 15.7 / 36.6
     - 17.9 / 40.3
     - 20.2 / 37.3
     - 18.8 / 49.4
     - 34.1 / 37.7
   * - (1600, 1200)
     - 37.3 / 43.7
     - 24.5 / 39.0
     - 26.1 / 41.8
     - 30.4 / 41.9
     - 26.7 / 50.8
     - 29.8 / 39.8
   * - (400, 1600)
     - 38.6 / 42.7
     - 32.1 / 41.3
     - 32.1 / 43.7
     - 38.8 / 47.1
     - 33.0 / 52.9
     - 24.2 / 38.5
   * - (800, 1600)
     - 34.8 / 45.4
     - 22.9 / 38.9
     - 23.9 / 42.6
     - 26.7 / 43.1
     - 26.4 / 50.1
     - 29.3 / 37.1
   * - (1200, 1600)
     - 30.7 / 49.3
     - 20.7 / 38.9
     - 21.2 / 42.1
     - 22.0 / 40.7
     - 24.6 / 48.7
     - 30.9 / 35.1

Over all windows of the chip, the lowest coverage is now 42.2% on Metal1,
35.8% on Metal2, 38.8% on Metal3, 37.3% on Metal4, 48.7% on Metal5 and
30.0% on Activ, and the highest is 60.7% (Metal5), against the 75% limit
of MnFil.k.

The kit's density deck (``run_drc.py --density_only``) passes on the
filled copy::

   Activ      Density % = 36.28%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.36%  [Min = 15.00%]
   Metal1     Density % = 46.10%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.47%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 53.84%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

The kit's main rules were run on the filled copy for every table that
reads a fill layer (``run_drc.py --disable_extra_rules --table=...``):
``metalnfiller``, ``offgrid``, ``angle`` and ``sealring`` on the final
version, and ``activfiller``, ``gatpolyfiller``, ``topmetal1filler`` and
``topmetal2filler`` on the version before, whose Activ, GatPoly and TopMetal
fill is the same. The other tables read no fill layer. Every table is clean
except ``offgrid``, with 8,204 markers of one kind::

   metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)
   edge-pair: (2591.889,2502.54;2591.889,2502.54)/(2591.889,2502.54;2591.889,2502.54)

These are the Metal1 pin boxes of the bit line driver inside the kit's
512x64 SRAM (``RM_IHPSG13_1P_BLDRV``), which lie on a 1 nm grid. They are in
the unfilled GDS too, and sign-off takes the kit's macros as black boxes.

The kit's extra rules were started in the background with the flags of
``make drc-extra``, on the version before the MnFil.a2 correction, with one
thread for ``sg13g2_maximal.drc``. The ``forbidden`` and ``pin`` tables of
that run are clean, and the extra rules had not finished after 107 minutes
(7.1 GB).

Run times
=========

.. list-table::
   :header-rows: 1

   * - step
     - time
     - memory
   * - kit ``filler.py``, TopMetal only
     - 14 s
     - under 1 GB
   * - ``flow/fill.py``, 3 workers
     - 7.2 min
     - 1.1 GB for the parent, about 0.7 GB for each worker
   * - kit density deck, 3 threads
     - 14.5 min
     - 2.5 GB
   * - kit main tables ``metalnfiller``, ``offgrid``, ``angle``, ``sealring``, 3 processes
     - 38 min, nearly all of it in ``angle``
     - 9.1 GB for ``angle``

The GDS grows from 202 MB to 283 MB with 1.2 million fill polygons.

Not checked
===========

Sign-off judges ``build/chip/final.gds``, which has not been rebuilt with
the new rule, so its drc check still reports the old density items. The
full main deck was not run on the filled copy in one piece, LVS was not run
on it, and the extra rules have not finished. The fill is floating and
0.42 um from signal wires, but it is not in the extracted parasitics, so
the timing figures do not include its coupling.
