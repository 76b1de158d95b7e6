============================
Ossining-SPM release 1.1
============================

Release 1.1 hands Ossining-SPM, the strip-pair matcher chip in IHP SG13G2,
to chip integration and production test. It is built from one commit of
this repository and consists of the views below, the integration notes and
the chip test document.

Changes from release 1.0
========================

The bond pads. Release 1.0 used the kit's ``bondpad_70x70``, whose opening
lies 8.14 um from the I/O cell's Activ (the kit's recommended Pad.d1R asks
11.2 um) and which has TopVia2 under its opening (recommended Pad.kR).
Release 1.1 uses ``bondpad_70x70_exit`` of our own (``flow/bondpad.py``):
the same 70 x 70 um pad and metal stack beyond 7.5 um of exit metal, which
holds the only TopVia2. Each pad keeps its edge on its I/O cell and grows
7.5 um toward the die edge, so the opening centres move 7.5 um outward, to
97.5 um from the die edge (``pinout.csv``), 15.6 um from the Activ and 28.2
um from the seal ring. The LEF abstract's pins cover the new cells. Logic,
netlist, routing, timing and the Liberty models are unchanged. The kit's
extra DRC rules now mark nothing (run record "Bond pads with exit
metal").

Contents
========

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff``
     - view
   * - ``ossining_chip.gds``
     - layout with pad ring, seal ring and metal fill, as sign-off judged it
   * - ``ossining_chip.v``
     - netlist of the routed chip, without fill cells or assign statements
   * - ``ossining_chip.lef``
     - abstract: die outline, bond pads as pins, obstructions
   * - ``ossining_chip_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing model of the ports at each corner, functional mode
   * - ``ossining_chip_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - parasitics of the routed chip at each corner
   * - ``ossining_chip_func.sdc``, ``_shift.sdc``, ``_capture.sdc``,
       ``_bist.sdc``
     - constraints of each mode as sign-off read them
   * - ``pinout.csv``, ``pinout.rst``
     - pads, centres of the bond-pad openings, signals and their use in each mode
   * - ``scan_chains.txt``, ``scan_chains.csv``
     - chain order and the scan pads of each chain
   * - ``MANIFEST``
     - sha256 of every view, the commit, and the sign-off verdict

Building the release
====================

The release is built from a clean checkout in three steps::

   make signoff
   signoff run signoff/ossining_chip.toml --release
   make handoff

``make signoff`` builds the chip from RTL to GDS and runs the project's own
checks of the routed chip with the whole sign-off. The release run then
applies the release bars, under which an open item fails, and its verdict
and every item it leaves open are recorded below. At this chip's size the
release run leaves out the kit's extra DRC rules; ``make drc-extra-clips``
runs them on nine overlapping clips of the GDS, since on the whole chip
they do not finish. ``make handoff`` writes the views from the final
database and fails if that database or its GDS is not the one the sign-off
report judged, if the pinout differs from the floorplan's pad lists, or if a
Liberty model does not read back. ``sha256sum -c MANIFEST`` in
``build/handoff`` checks a delivered copy.

Release run
===========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 001a124 (``MANIFEST``: tree clean, database sha256 a5f3f01f...,
       GDS sha256 97baeca8...)
   * - ``make signoff``
     - record run with ``SIGNOFF_FLAGS=--record`` on a clean checkout of
       commit d80e66e (the same flow files; the next commit empties the
       pending list and adds the extra-rule result): every own check
       passes, sign-off SIGNOFF PASS with 29 checks passed (45 min 41 s)
   * - sign-off verdict of the release run
     - SIGNOFF PASS: 30 checks passed, the record check included (46 min 23 s)
   * - timing at the sign-off corners
     - setup +0.0064 ns at slow (lane 0's auction), hold 0.050 ns at fast,
       in every mode
   * - gate-level scan, reset and BIST simulations of the final netlist
     - pass: 8 chains shifted, 21 outputs known after reset, BIST status
       0x4000 after 25,666 core cycles; a planted SRAM read fault gives
       0x4004 and a broken chain fails the shift (``make signoff``)
   * - the kit's extra DRC rules, which the release run leaves out at this
       size
     - no marker in any of nine overlapping clips of the GDS (``make
       drc-extra-clips`` on the GDS of d80e66e, the same file)
   * - open items at release
     - none (``signoff/pending`` is empty)

Every sign-off check of the release run passed: lock, design, bench,
coverage, mutants (27 of 30), gate simulation (24 of 24), size, equivalence,
RTL, structure, crossings, placement, macros, grid, routing, antenna, power
(105.5 mW at typical), IR, drc (main and density rules, the bond pads
checked inside), lvs (27 of 27), corners, parasitics, clocks, electrical,
slack, sdc, constrained, exceptions, goals and record
(``runs/reports/signoff_release_run_001a124.txt``). ``make handoff`` on the
same checkout built the 17 views and read each Liberty model back; their
manifest is ``runs/reports/handoff_manifest_release.txt``.

Known weaknesses
================

* Mutants 14, 24 and 26 survive the top-level testbench (27 of 30 caught,
  the bar is 26): lane 1's front time register without its reset (written
  before it is read), the I/O-side clock mux input inverted, and the lane
  clock gate enable stuck at 1.
  The ports and lane clock unit testbenches catch the last two.
* The kit's extra DRC rules are judged on clips; a rule that measures a
  polygon larger than a clip sees only its clipped part.
* The whole flow from an empty ``build/`` has not been timed in one run.
