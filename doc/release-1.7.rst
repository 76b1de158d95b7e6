============================
Ossining-SPM release 1.7
============================

Release 1.7 hands revision 6 of Ossining-SPM, the strip-pair matcher chip in
IHP SG13G2, to chip integration and production test. Revision 6 is a new
set of masks on every layer. Its function mends two defects of revision 5
(design review, Defects of release 1.6): frames of a numbering that the
other side has left are freed at their markers after one side's numbering
goes back twice, and behind a writer that reaches them late, instead of
stalling a writer and meeting frames of another event. The version register
0x1F reads 0x0006 and the IDCODE ``0x605B0001``. Pins, pinout, pad ring, pad
cells, outline, clocks, modes, test access, port budgets and the locked
limits are revision 5's; the scan chains keep their count, balance and
lockup latches in the order of revision 6's placement. The release consists
of the same views as release 1.6, the integration notes and the chip test
document.

Changes from release 1.6
========================

.. list-table::
   :header-rows: 1

   * - change
     - reason and effect
     - where
   * - Each side counts the restarts of the other side that it has still to
       make, up to seven, and frees every frame that it accepts while it
       owes one; the stale mark and its bound are withdrawn
     - after front restarts at 60 and 20, back frames 60 and 61 of the
       middle numbering were held and stalled the back writer (R1.6-1); a
       bound reached while the front writer was still in a long frame let
       front frames 102 and 103 of the old numbering meet back frames of
       the new one (R1.6-2)
     - specification, Pairing frames
   * - A restart at a side's second accepted marker after reset sets no
       count
     - a corrected first marker (131 in place of 30, then 31 and 32) would
       otherwise leave the other side owing a restart that it never makes
     - specification, Pairing frames
   * - Version 6
     - register 0x1F reads 0x0006 and IDCODE ``0x605B0001``, from two
       tie-high and two tie-low version cells
     - specification, Revision 6
   * - Top-level tests of both defects in ``test=markers``, each failing on
       revision 5's RTL, and of a corrected first marker with the other side
       ahead; the reference model and the ``frame_control`` unit testbench
       follow the owed counts, and the unit testbench's random streams send
       two restarts of each side a round again
     - the tests that release 1.6 lacked
     - chip test document, Revision 6

Figures
=======

Revision 6's figures come from its record run (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 27c0a41), revision
5's from release 1.6's record run (commit 4324aed), unless the row names
another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (revision 5)
     - release 1.7 (revision 6)
   * - setup slack at slow, every mode
     - +0.1744 ns (inside lane 2, ``front_occupied`` into the auction's
       pair registers)
     - +0.2056 ns (inside lane 1, ``fill_remaining`` into the staged
       costs), in func and capture
   * - hold slack, every mode and corner
     - 0.0527 ns (shift and capture at fast, the point FIFO's write data
       into its SRAM)
     - 0.0571 ns (func and shift at fast, lane 2's point builder into a
       scan data pin)
   * - power, workload at typical
     - 64.21 mW (36.04 internal, 28.15 switching, 0.02 leakage; clock
       network 15.66 mW)
     - 63.95 mW (35.76 internal, 28.17 switching, 0.02 leakage; clock
       network 15.54 mW)
   * - cell area (sign-off); synthesized cells
     - 1.5097e+06 um2; 88,949
     - 1.5074e+06 um2; 88,613
   * - signal wire length
     - 6.8780e+06 um
     - 6.9450e+06 um
   * - timed / excepted endpoints
     - 134,139 / 22,770
     - 133,824 / 22,712
   * - register and SRAM clock pins over 150 ps at slow, routed
     - none of 10,804, worst 105 ps
     - none of 10,778, worst 112 ps
   * - loads of the ``clk_core`` pad net; ``buf_1`` on clock nets
     - the root buffer alone; none
     - the root buffer alone; none
   * - SRAM clock pins ahead of the register median, slow / fast
     - 0.654 to 0.734 ns / 0.285 to 0.341 ns
     - 0.639 to 0.851 ns / 0.290 to 0.373 ns
   * - ``clk_io`` insertion
     - 3.017 ns
     - 3.282 ns
   * - hold buffers
     - 0.64% (588 cells)
     - 0.55% (511 cells)
   * - scan chains, flops per chain; scan wire
     - 1,321 to 1,322; 3.16%
     - 1,318 to 1,319; 3.11%
   * - static IR drop in scan shift, VSS / VDD
     - 0.64% / 0.64%
     - 0.64% / 0.67%
   * - static IR drop on the workload, VDD / VSS
     - 0.38% / 0.32%
     - 0.38% / 0.30%
   * - throughput, slower port, all three runs
     - 20.04 input words/us
     - 20.04 input words/us
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - line and branch coverage
     - 98.6% / 95.9%
     - 98.7% / 95.8%
   * - LVS, DRC; the kit's extra rules on nine clips
     - 27 of 27, 3 of 3; no marker (run after the release run)
     - 27 of 27, 3 of 3; not run
   * - IDCODE, register 0x1F
     - ``0x505B0001``, 0x0005
     - ``0x605B0001``, 0x0006

Revision 6 has 336 fewer synthesized cells and 26 fewer flops than revision
5, since two 3-bit counts and two flags take the place of two 16-bit bounds,
and the workload's power fell by 0.26 mW. The ``clk_io`` insertion rose by
0.27 ns, within its 3.5 ns limit.

Building the release
====================

From a clean checkout of 4ce40e3, with ``build`` linked to an empty
folder::

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/ossining_chip.toml --release
   make handoff

``make signoff`` builds revision 6 from RTL to GDS and runs the project's
own checks of the routed chip and the whole sign-off. The release run
applies the release bars. ``make handoff`` writes the views from the final
database and fails if that database or its GDS is not the one the sign-off
report judged. ``sha256sum -c MANIFEST`` in ``build/handoff`` checks a
delivered copy. The GDS carries no time stamps, but no second build of
revision 6 has been compared with the first. Revision 5 stays buildable
from commit 39edd61 in the same way (release notes 1.6). No ECO script or
metal patch of revision 5 lies outside the flow, so none is carried over.

Record run
==========

The flow built revision 6 stage by stage in one build folder, from
synthesis at 03:49 UTC to the GDS at 06:31 UTC (run record "First build of
revision 6"). ``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean
checkout of commit 27c0a41, with ``build`` linked to that folder, from
06:31:37 UTC. It took every stage from the folder by content hash, ran the
own checks beside the sign-off run and ended with exit 0 after 48 min 50 s.
Every own check passed (clocks, routed scan wiring, signal layers, shift IR
drop, and the scan, reset, BIST, BIST fault and broken chain simulations of
the final netlist), and sign-off gave SIGNOFF PASS with 29 checks and wrote
``runs/signoff.csv`` (``runs/reports/signoff_record_run_27c0a41.txt``). No
run from an empty build folder has been made of revision 6. The GDS's
sha256 is
``21672a11407622cb1406fbae9094ba2c605a1042ca9b1f7babef9f698b4183d0``.

Release run
===========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commits
     - record run: clean checkout of 27c0a41; release run and hand-off
       views: clean checkout of 4ce40e3, which adds the record figures.
       The two commits have the same RTL, flow and constraints.
   * - ``make signoff`` (record run)
     - every own check passes; SIGNOFF PASS with 29 checks, record written
   * - release run
     - SIGNOFF PASS: 30 checks passed, lock and record included (42 min
       32 s, 07:32:45 to 08:15:17 UTC, with ``--out
       build/signoff/release``); mutants 29 of 30 and 19 of 20 (survivors
       25, the back FIFO's clock mux input, and control 107, lane 2's
       ``front_write[0]`` held at 1); coverage 98.7% of lines and 95.8% of
       branches (``runs/reports/signoff_release_run_4ce40e3.txt``)
   * - ``make handoff``
     - 17 views in 3 min 29 s: ``make handoff
       SIGNOFF_REPORT=build/signoff/release/report.json``, which wrote the
       ``MANIFEST`` on the release run's report (tree clean, sign-off PASS,
       release run; ``runs/reports/handoff_manifest_rev6.txt``)
   * - the kit's extra DRC rules, which the release run leaves out at this
       size
     - not run on revision 6 (``tb/pending``, ``drc_extra_clips_rev6``)
   * - CI test command
     - on a clean clone of 27c0a41 with an empty home folder, 13 of 13
       steps passed in 56 min, beside the record run; later commits change
       documents, reports and one testbench comment only, and were not run
       through CI in this release
   * - open items at release
     - ``tb/pending``: ``mutants_top_level``, ``restart_not_counted`` and
       ``hidden_restart`` (found by the unit testbench's random streams),
       ``restart_at_second_marker`` (found by reasoning), and the checks not
       run, ``timed_run_rev6`` and ``drc_extra_clips_rev6``

Known weaknesses
================

* A restart to a number that the other side has not passed sets no count,
  since the other side may already be in the new numbering. When it is
  not, its frame of that number can meet a frame of the new numbering, and
  a second restart of the restarted side before the other side's first
  leaves the count one short, so a writer stalls behind frames of the
  middle numbering (``tb/pending``, ``restart_not_counted``). Two restarts
  of one side whose markers between them are lost on the link count as
  one, with the same effect (``hidden_restart``). Both were found by the
  ``frame_control`` unit testbench's random streams, which now keep clear
  of them.
* When both front-ends restart to the same numbers one after the other,
  the later side's restart can find the other side's ``passed`` after its
  marker and set a count on a side that has already restarted, so that
  side frees every later frame until ``rst_n`` (design review, R1.6-3 and
  R1.6-4, where the cases stand; revision 7's RTL changes the rule but is
  not released).
* A true restart at a side's second accepted marker after reset is taken
  for the correction of a corrupted first marker and sets no count
  (``restart_at_second_marker``, found by reasoning).
* A side that owes a restart frees every frame until it restarts, so a
  front-end that never restarts after the other side's restart loses all
  its later frames (integration notes, Revisions).
* A held front frame with seven discarded or freed front frames behind it
  and a free front slot is freed unmatched even if its back frame would
  still arrive (design specification, Pairing frames).
* Two control mutants survive the top-level testbench or are called
  equivalent in it, and no legal input reaches either (``tb/pending``,
  ``mutants_top_level``).
* The kit's extra DRC rules have not been run on revision 6's GDS
  (``drc_extra_clips_rev6``); on revision 5's, with the same floorplan and
  pad ring, they marked nothing in nine clips.
