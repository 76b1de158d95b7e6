============================
Ossining-SPM release 1.0
============================

Release 1.1 replaces this release (its notes give the change: the bond
pads). Release 1.0 handed Ossining-SPM, the strip-pair matcher chip in IHP SG13G2,
to chip integration and production test. It was built from one commit of
this repository and consists of the views below, the integration notes and
the chip test document.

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
     - pads, bond-pad centres, signals and their use in each mode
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
release run leaves out the kit's extra DRC rules; ``make drc-extra`` runs
them on their own. ``make handoff`` writes the views from the final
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
     - 1de8f88 (``MANIFEST``: tree clean, database sha256 b2fa7eb7...,
       GDS sha256 c3e6f929...)
   * - ``make signoff``
     - record run with ``SIGNOFF_FLAGS=--record`` on a clean checkout of
       commit 528072e (the same flow files; the next commit adds the
       record's figures): every own check passes, sign-off SIGNOFF PASS
       with 29 checks passed
   * - sign-off verdict of the release run
     - SIGNOFF PASS: 30 checks passed (51 min)
   * - timing at the sign-off corners
     - setup +0.0064 ns at slow (lane 0's auction), hold 0.050 ns at fast,
       in every mode
   * - gate-level scan, reset and BIST simulations of the final netlist
     - pass: 8 chains shifted, 21 outputs known after reset, BIST status
       0x4000 after 25,666 core cycles; a planted SRAM read fault gives
       0x4004 and a broken chain fails the shift (``make signoff``)
   * - open item at release
     - the kit's extra DRC rules, which the release run leaves out at this
       size, run on nine clips of the GDS: only the recommended rules Pad.kR
       and Pad.d1R at the kit's bond pads (``signoff/pending``)

Every sign-off check of the release run passed: lock, design, bench,
coverage, mutants (27 of 30), gate simulation (24 of 24), size, equivalence,
RTL, structure, crossings, placement, macros, grid, routing, antenna, power
(105.5 mW at typical), IR, drc (main and density rules), lvs (27 of 27),
corners, parasitics, clocks, electrical, slack, sdc, constrained,
exceptions, goals and record (``runs/reports/signoff_release_run_1de8f88.txt``).
