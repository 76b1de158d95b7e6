===============================
Bond pads with exit metal
===============================

The kit's extra DRC rules on the GDS of the late ECO pass (record "Extra
DRC rules on the final GDS") marked two recommended rules, both at the
kit's bond pads, and nothing in our own layout:

* Pad.d1R, pad opening to Activ at least 11.2 um: the kit's
  ``bondpad_70x70`` abuts its I/O cell's pad pin, and the I/O cell's Activ
  lies 6.0 um inside the cell edge, so the opening (2.135 um inside the pad
  metal) was 8.14 um from it. 12 markers, one per placed variant.
* Pad.kR, no TopVia2 under the opening: the kit's pad carries a 12 x 12
  TopVia2 array under the whole opening. 1,680 markers.

Sign-off's own DRC also noted the main deck's recommended Pad.fR (7 um of
exit metal) at each kit pad, which it does not count for the kit's cells.

Cause and change
================

All three follow from the kit's pad cell as the pad ring places it: no metal
between the opening and the I/O cell, and vias under the opening. The
outline and the pad ring stay as frozen; only the bond pad cell changes.

``flow/bondpad.py`` draws ``bondpad_70x70_exit`` and its LEF abstract:

* a 70 x 77.5 um cell whose Metal2 to TopMetal2 plates run from the I/O
  cell's pad pin outward, with the same Via2 to TopVia1 arrays as the kit's
  pad under the whole cell;
* dfpad over the outer 70 x 70 um (the pad proper) and the passivation
  opening 2.135 um inside it, as in the kit's pad;
* 7.5 um of exit metal on every layer between the pad and the I/O cell
  (Pad.fR asks 7.0 um), which also holds the only TopVia2 of the cell: three
  rows of 32, 1.5 um clear of the pad (Pad.gR asks 1.4 um).

``flow/bondpads.tcl``, sourced by ``flow/finish.tcl`` on the routed
database, swaps each of the 76 bond pads to the new cell in its own
orientation, keeps its edge on the I/O cell's pad pin, grows it 7.5 um
toward the die edge, and moves the port pin on it (the 62 signal ports and
the 14 supply pad pins) to the new cell's box. It fails unless all 76 pads
and 76 pins move. No routed wire reaches the bond pad band, so nothing is
rerouted and timing is unchanged.

Geometry on the sealed GDS of the north pad at x = 917 um
(``runs/bondpad.png``, ``make runs/bondpad.png``; ``runs/bondpad_kit.png``
is the same window drawn by the same script from the release 1.0 GDS):

.. list-table::
   :header-rows: 1

   * - item
     - kit's pad
     - pad with exit metal
   * - pad cell, y (um)
     - 2,884.0 to 2,954.0
     - 2,884.0 to 2,961.5
   * - opening, y (um)
     - 2,886.135 to 2,951.865
     - 2,893.635 to 2,959.365
   * - opening to the I/O cell's Activ (top at 2,878.0)
     - 8.135 um
     - 15.635 um
   * - opening to the seal ring's Activ (from 2,987.6)
     - 35.7 um
     - 28.2 um (Pad.dR asks 25)
   * - TopVia2 under the opening, whole chip
     - 10,944
     - 0

Runs
====

On the GDS of this change (sha256 97baeca8..., the database of the late
ECO pass with the pads replaced):

* The whole kit deck, main and extra rules with the recommended ones, on
  two small clips around a north pad (830 to 1,100 um by 2,550 to 3,024 um)
  and a west pad (0 to 470 um by 1,550 to 1,900 um), 3 and 4.5 minutes: no
  Pad rule marked anywhere in either clip. More than 10 um inside the clip
  edges the only markers are the seal ring's Seal.n, which a clip cuts
  open, and in the west clip 20 offgrid markers on Metal1 pin shapes inside
  the kit's SRAM cell ``RM_IHPSG13_1P_COLCTRL2`` (sign-off takes the SRAMs
  as black boxes, and ``make drc-extra-clips`` leaves the offgrid table
  out). Nearer the edges the markers are of vias and cells that the clip
  cut.
* Sign-off's drc and lvs (``signoff run --only drc,lvs``,
  ``runs/reports/signoff_drc_lvs_bondpads.txt``): drc PASS, 3 of 3 items
  (34 min), with the new pad checked inside and no Pad.fR note left; lvs
  PASS, 27 of 27 items (48 min), the new pad a black box with no
  transistors drawn, its pins compared.

* ``make drc-extra-clips`` on that GDS, from 05:26 UTC beside the
  sign-off run, nine clips at a time (``runs/reports/drc_extra_clips.txt``):
  all nine finished, in 1,934 to 4,992 s, and no clip has a marker in its
  own tile, where the kit's pads had given 1,680 Pad.kR and 12 Pad.d1R
  markers. In the margins the only Pad markers are six of Pad.aR (30 um
  minimum width), each on a bond pad that the clip's window cuts at its
  edge, a sliver under 3 um wide; the neighbouring clip holds those pads
  whole and marks nothing.
* The whole ``make signoff`` with ``SIGNOFF_FLAGS=--record`` on a clean
  checkout of commit d80e66e (45 min 41 s, stages up to date by content):
  every own check passes, the signal layer check with 62 port shapes on the
  76 new pads, and sign-off ends SIGNOFF PASS, 29 checks passed
  (``runs/reports/signoff_record_run_d80e66e.txt``). Its figures equal
  those of the record run of 528072e, so ``runs/signoff.csv`` is unchanged.

* The release run (``signoff run --release``) on a clean checkout of
  commit 001a124, the same database with the pending list emptied: SIGNOFF
  PASS, 30 checks passed, the record check included (46 min 23 s,
  ``runs/reports/signoff_release_run_001a124.txt``), and ``make handoff``
  built the 17 views with it (release 1.1).

The make target itself stopped after the nine runs: its ``xargs`` step
returned 123, because the kit's runner exits 1 whenever a clip has a
marker, and every clip has markers in its margin where the cut leaves
pieces of shapes. The marker count above was then run by hand with the
target's own command. ``flow/drc_clip.sh`` now runs each clip and judges
it by what the runner leaves: a merged result database and a logged
verdict line, whatever its exit status; ``scripts/drc_markers.py`` gives
the verdict. It was seen to fail on a clip file that does not exist and on
a clip whose top cell has another name (``FAIL clip_pad: no merged result
database``), and on the north pad's small clip above, renamed, it reports
the run finished (``runner exit 1``, for the markers at the clip's cut
edges) and exits 0 (129 s).

Not checked
===========

The exit metal adds 7.5 um x 70 um of Metal2 to TopMetal2 per pad to the
port nets; its capacitance is not in the extracted parasitics, as the bond
pads' own metal was not before. The new cell has no Liberty view, since it
has no logic; timing and power do not read it.
