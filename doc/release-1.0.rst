============================
Ossining-SPM release 1.0
============================

Release 1.0 hands Ossining-SPM, the strip-pair matcher chip in IHP SG13G2,
to chip integration and production test. It is built from one commit of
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
applies the release bars, the kit's extra DRC rules among them, and its
verdict and every item it leaves open are recorded below. ``make handoff`` writes the views from the final
database and fails if that database or its GDS is not the one the sign-off
report judged, if the pinout differs from the floorplan's pad lists, or if a
Liberty model does not read back. ``sha256sum -c MANIFEST`` in
``build/handoff`` checks a delivered copy.

Release run
===========

.. note::

   The release run has not been made. This section is filled from it, and
   until then the release does not exist.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - to be filled from ``MANIFEST``
   * - sign-off verdict of the release run
     - to be filled from the sign-off report
   * - gate-level scan, reset and BIST simulations of the final netlist
     - to be filled from the own checks of ``make signoff``
   * - open items at release
     - to be filled from ``signoff/pending`` at the release commit
