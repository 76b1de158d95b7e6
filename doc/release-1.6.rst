============================
Ossining-SPM release 1.6
============================

Release 1.6 hands revision 5 of Ossining-SPM, the strip-pair matcher chip in
IHP SG13G2, to chip integration and production test. Revision 5 is a new
set of masks on every layer. Its function mends two defects of revision 4
(design review, Defects of release 1.5): a held front frame behind a run of
discarded front frames no longer stops the front writer, and frames of the
old numbering that reach a stalled writer after the other side's restart
are freed instead of held and later matched with frames of the new
numbering. The release of a held frame by an unexpected front marker, which
revision 4 added, is withdrawn. The version register 0x1F reads 0x0005 and
the IDCODE ``0x505B0001``. Pins, pinout, pad ring, pad cells, outline,
clocks, modes, test access, port budgets and the locked limits are revision
4's; the scan chains keep their count, balance and lockup latches in the
order of revision 5's placement. The release consists of the same views as
release 1.5, the integration notes and the chip test document.

Changes from release 1.5
========================

.. list-table::
   :header-rows: 1

   * - change
     - reason and effect
     - where
   * - The front queue has eight places, and a held oldest front frame with
       seven released frames behind it and a free front slot is freed
     - frame 1001 held and three discarded frames behind it filled the
       four places, so the front writer never reached marker 41, which
       frees it (R1.5-1)
     - specification, Frames on each side and Pairing frames
   * - An unexpected front marker frees no held frame (revision 4's rule
       withdrawn)
     - a single corrupted marker cost the held frame ahead of it as well,
       and a corrupted first marker was freed one marker early (R1.5-1)
     - specification, Pairing frames
   * - A side left in its old numbering by the other side's restart frees
       each frame that it accepts at its marker, until its own numbering
       goes back or the restarted side reaches its old ``passed``
     - frames 102 and 103 that reached the stalled writer after the
       restart were held again, stalled that port and were later matched
       with frames of the new numbering (R1.5-2)
     - specification, Pairing frames
   * - Version 5
     - register 0x1F reads 0x0005 and IDCODE ``0x505B0001``, from two
       tie-high and two tie-low version cells
     - specification, Revision 5
   * - Top-level tests of both defects in ``test=markers``, each failing on
       revision 4's RTL, and a part that frees a held frame at every place
       of the front queue; the reference model and the ``frame_control``
       unit testbench follow the new rules
     - the tests that release 1.5 lacked, and a surviving mutant of the
       queue's place count
     - chip test document, Revision 5
   * - Flow: the test nets' stage upsizes every driver still over its
       capacitance limit after ``repair_design``
     - the first record run failed sign-off's electrical check on a
       scan-enable ``buf_1`` at 306 fF in shift (run record "First build
       of revision 5")
     - ``flow/eco_test.tcl``

Figures
=======

Revision 5's figures come from its record run (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 4324aed), revision
4's from release 1.5's record run (commit cf22f6b), unless the row names
another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (revision 4)
     - release 1.6 (revision 5)
   * - setup slack at slow, every mode
     - +0.0113 ns (recovery of ``rst_n`` into a back port register in
       capture); +0.1275 ns on register paths
     - +0.1744 ns (inside lane 2, ``front_occupied`` into the auction's
       pair registers)
   * - hold slack, every mode and corner
     - 0.0089 ns (shift at fast, ``sp_throttle`` to an ``SCE`` pin)
     - 0.0527 ns (shift and capture at fast, the point FIFO's write data
       into its SRAM)
   * - power, workload at typical
     - 62.90 mW (34.99 internal, 27.89 switching, 0.02 leakage; clock
       network 15.16 mW)
     - 64.21 mW (36.04 internal, 28.15 switching, 0.02 leakage; clock
       network 15.66 mW)
   * - cell area (sign-off); synthesized cells
     - 1.4975e+06 um2; 88,079
     - 1.5097e+06 um2; 88,949
   * - signal wire length
     - 6.7963e+06 um
     - 6.8780e+06 um
   * - timed / excepted endpoints
     - 132,368 / 22,484
     - 134,139 / 22,770
   * - register and SRAM clock pins over 150 ps at slow, routed
     - none of 10,656, worst 105 ps
     - none of 10,804, worst 105 ps
   * - loads of the ``clk_core`` pad net; ``buf_1`` on clock nets
     - the root buffer alone; none
     - the root buffer alone; none
   * - SRAM clock pins ahead of the register median, slow / fast
     - 0.577 to 0.779 ns / 0.263 to 0.345 ns
     - 0.654 to 0.734 ns / 0.285 to 0.341 ns
   * - ``clk_io`` insertion
     - 3.270 ns
     - 3.017 ns
   * - hold buffers
     - 0.68% (624 cells)
     - 0.64% (588 cells)
   * - scan chains, flops per chain; scan wire
     - 1,303 to 1,304; 3.17%
     - 1,321 to 1,322; 3.16%
   * - static IR drop in scan shift, VSS / VDD
     - 0.63% / 0.62%
     - 0.64% / 0.64%
   * - static IR drop on the workload, VDD / VSS
     - 0.38% / 0.29%
     - 0.38% / 0.32%
   * - cycles a group, full / one cluster (lane testbench)
     - 73 / 10
     - 73 / 10
   * - throughput, slower port, all three runs
     - 20.04 input words/us
     - 20.04 input words/us
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - line and branch coverage
     - 98.5% / 95.6%
     - 98.6% / 95.9%
   * - LVS, DRC; the kit's extra rules on nine clips
     - 27 of 27, 3 of 3; not run
     - 27 of 27, 3 of 3; no marker (run after the release run)
   * - IDCODE, register 0x1F
     - ``0x405B0001``, 0x0004
     - ``0x505B0001``, 0x0005

The workload's power rose by 1.31 mW, 2.1%, of which 0.50 mW is the clock
network. Revision 5 has 870 more synthesized cells and 148 more flops, most
of them in the front queue's four more places and the stale marks, and the
power stays 0.79 mW under the 65 mW target.

Building the release
====================

From a clean checkout of 39edd61, with ``build`` linked to an empty
folder::

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/ossining_chip.toml --release
   make handoff

``make signoff`` builds revision 5 from RTL to GDS and runs the project's
own checks of the routed chip and the whole sign-off. The release run
applies the release bars. ``make handoff`` writes the views from the final
database and fails if that database or its GDS is not the one the sign-off
report judged. ``sha256sum -c MANIFEST`` in ``build/handoff`` checks a
delivered copy. The GDS carries no time stamps, but no second build of
revision 5 has been compared with the first. Revision 4 stays buildable
from commit f540bac in the same way (release notes 1.5). No ECO script or
metal patch of revision 4 lies outside the flow, so none is carried over.

Record run
==========

The flow built revision 5 stage by stage in one build folder, from
synthesis at 20:01 UTC to the GDS at 22:38 UTC (run record "First build of
revision 5"). A first ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit c7c676c failed one item of sign-off's electrical check,
a scan-enable ``buf_1`` at 306 fF in shift, and commit 4324aed mends the
test nets' stage, which was built again with the GDS by 23:44 UTC. ``make
signoff SIGNOFF_FLAGS=--record`` then ran on a clean checkout of commit
4324aed, with ``build`` linked to that folder, from 23:44:26 UTC. It took
every stage from the folder by content hash, ran the own checks beside the
sign-off run and ended with exit 0 after 38 min 6 s. Every own check passed
(clocks, routed scan wiring, signal layers, shift IR drop, and the scan,
reset, BIST, BIST fault and broken chain simulations of the final netlist),
and sign-off gave SIGNOFF PASS with 29 checks and wrote
``runs/signoff.csv`` (``runs/reports/signoff_record_run_4324aed.txt``). No
run from an empty build folder has been made of revision 5. The GDS's
sha256 is
``a047d2dfecce947b02770a998dc03305b94a6626d29bc6439c40d1ed97c8b008``.

Release run
===========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commits
     - record run: clean checkout of 4324aed; release run and hand-off
       views: clean checkout of 39edd61, which adds the record figures.
       The two commits have the same RTL, flow and constraints.
   * - ``make signoff`` (record run)
     - every own check passes; SIGNOFF PASS with 29 checks, record written
   * - release run
     - SIGNOFF PASS: 30 checks passed, lock and record included (42 min
       57 s, 00:27:53 to 01:10:50 UTC, with ``--out
       build/signoff/release``); mutants 29 of 30 and 19 of 20 (survivors
       25, the back FIFO's clock mux input, and control 107, lane 2's
       ``front_write[0]`` held at 1; bar 14); coverage 98.6% of lines and
       95.9% of branches (``runs/reports/signoff_release_run_39edd61.txt``)
   * - ``make handoff``
     - 17 views in 4 min: ``make handoff
       SIGNOFF_REPORT=build/signoff/release/report.json``, which wrote the
       ``MANIFEST`` on the release run's report (tree clean, sign-off PASS,
       release run; ``runs/reports/handoff_manifest_rev5.txt``)
   * - the kit's extra DRC rules, which the release run leaves out at this
       size
     - ``make drc-extra-clips`` on revision 5's GDS, run after the release
       run beside the CI run: no marker in any of the nine clips (1 h 11 min
       44 s, ``runs/reports/drc_extra_clips_rev5.txt``)
   * - CI test command
     - on a clean clone of 39edd61, 12 of 13 steps passed; the status
       counter step failed on the case ``clearstall``, which no longer
       stalled the front writer ahead of its clears of 0x16, and commit
       3b19f11 changes that case (chip test document, Revision 5); on
       3b19f11 all 13 steps passed in 36 min
   * - open items at release
     - ``tb/pending``: ``mutants_top_level``, ``double_restart`` (found by
       the unit testbench's random streams), and the checks not run,
       ``timed_run_rev5``

Known weaknesses
================

* When one side's numbering goes back twice before the other side's first
  restart, the other side's frames of the middle numbering wait until the
  twice-restarted side counts back up to them, and that side's writer
  stalls meanwhile (``tb/pending``, ``double_restart``). The pairing rules
  give this, and the reference model and the RTL agree on it.
* A held front frame with seven discarded or freed front frames behind it
  and a free front slot is freed unmatched even if its back frame would
  still arrive (design specification, Pairing frames). A single corrupted
  or lost marker gives two discarded frames.
* Two control mutants survive the top-level testbench or are called
  equivalent in it, and no legal input reaches either (``tb/pending``,
  ``mutants_top_level``).
* The kit's extra DRC rules ran on nine overlapping clips of revision 5's
  GDS, not on the whole chip, so a rule that measures a polygon larger
  than a clip sees only its clipped part.
