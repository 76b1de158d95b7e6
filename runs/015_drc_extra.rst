=================================
Extra DRC rules on the final GDS
=================================

Sign-off leaves the kit's extra DRC rules (the ``sg13g2_maximal`` deck)
out of a design of over 10,000 cells, so they run on their own. The kit's
runner (``run_drc.py``) adds them to every run without
``--disable_extra_rules``; ``make drc-extra`` keeps only its short
forbidden and pin tables beside them. This record follows the runs on the
final GDS of the late ECO pass (sha256 c3e6f929..., commit 528072e).

Whole chip
==========

* Deep mode, one thread (earlier GDS files, previous sessions): the
  forbidden and pin tables finished clean in about 6 minutes, and the extra
  rules had no result after 107 minutes and after two hours, when the runs
  stopped with their sessions.
* Deep mode, eight threads (``make drc-extra``, which now passes
  ``--density_thr``, the deck's thread count). The forbidden and pin tables
  finished clean in 371 s. The extra rules used one core throughout. A Ruby
  backtrace taken from the running KLayout after 2 h 10 min showed line 1993
  of the 3,071-line deck, ``NAct.ext_interacting(Abut_PWell_Tie)``, a layer
  derivation before the first rule, and it was still there 12 minutes later.
  The stack sat in KLayout's hierarchical local processor
  (``DeepRegion::cop_to_region``). A second run on the GDS before the late
  pass reached the same line at the same time and was stopped.
* Flat mode (``--run_mode=flat``): the forbidden and pin tables alone took
  over 11 minutes, twice the deep run, and the run was stopped.
* Tiled flat mode, ten threads: the deck ran unchanged inside a small
  KLayout script that set 500 um tiles with 80 um borders and made the
  deck's own mode switch a no-op. It reached line 1657 in 15 minutes on up
  to eight cores, but every derived layer is held flat, and its resident
  size grew to 29 GB of the machine's 47 GB with 400 derivation lines still
  to go. It was stopped to keep the deep run alive.

Clips
=====

``make drc-extra-clips`` cuts the final GDS into a 3 by 3 grid of tiles
(1,008 um square), each written with 100 um of the neighbouring layout
around it (``flow/drc_clips.py``, KLayout's hierarchical clip), and runs the
kit's runner with the ``make drc-extra`` flags on each clip, nine at a time.
The margin is twice the deck's largest rule distance (50 um), so every
shape that a rule sees near a tile is in that tile's clip. A marker counts
in the clip whose tile holds its centre. Markers of a clip's top cell that
fall in the margin are left to the neighbouring clip, where the layout
around them is whole (``scripts/drc_markers.py --clips``). Cut shapes at
the clip edge can give markers only there.

The clips ran from 02:59 UTC with the commands of the make target, started
by hand from a shell (run folders named ``run_clip_*``), before the target
was committed. All nine finished, in 34 to 95 minutes each (2,045 to
5,688 s, the centre clip last). The only markers within their tiles are of
two recommended rules, both at the kit's bond pads
(``scripts/drc_markers.py --clips``, copied to
``runs/reports/drc_extra_clips.txt``):

.. list-table::
   :header-rows: 1

   * - rule
     - what it asks
     - where
     - markers
   * - Pad.kR
     - no TopVia2 under a pad (recommended)
     - inside the kit's ``bondpad_70x70`` cell, in its own via array
     - 1,680 in all, 120 to 288 per edge clip (one per via of each placed
       variant)
   * - Pad.d1R
     - pad to Activ at least 11.2 um (recommended)
     - the Activ of the kit's I/O cell (``sg13g2_IOPadIn`` and its
       ``sg13g2_DCNDiode``, top edge at y = 2,878 um for the pad at x = 917
       um on the north edge) 8.14 um from the bond pad's inner edge
     - 12 in all, one per placed variant

The centre clip has no marker. No rule of the main set and no other extra
rule has a marker in our own routing, fill or standard-cell placement. Both
markers come from the kit's bond pad over the kit's I/O cell as the pad
ring places them. Pad.d1R could be met only by moving every bond pad 3.1 um
outward from its I/O cell, which changes the floorplan and was not done;
Pad.kR is inside the kit's cell. Both were then met by a bond pad cell of
our own with exit metal, whose clips have no marker (record "Bond pads with
exit metal").
Sign-off itself treats the pad cells as black boxes and notes Pad.fR there.
In every clip the latch-up rules (LU.a and LU.d1) took longest.

``scripts/drc_markers.py`` was seen to fail on bad inputs: on the result
database of sign-off's own DRC run with the 894 Pad.fR markers at the
kit's bond pads it prints the rules and ``FAIL 894 markers`` and exits 1,
and on a missing file and on an XML file that is not a result database it
exits 2. A marker cell that the database does not place, or a cell
reference it cannot parse, is an error as well.

Not checked
===========

A rule that measures a whole polygon larger than a clip sees only its
clipped part. Slivers cut at a clip's edge lie in its margin, where their
markers are left to the neighbouring clip, and the deck's maximum-area rules
apply to layers that this design does not draw (MIM, LBE). A marker inside
a cell that the clip cut (a cell variant, not the clip's top cell) would
count wherever it lies. The whole-chip deep run was left running and had
no result when this record was written.
