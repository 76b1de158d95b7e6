============================
Ossining-SPM release 1.5
============================

Release 1.5 hands revision 4 of Ossining-SPM, the strip-pair matcher chip in
IHP SG13G2, to chip integration and production test. Revision 4 is a new
set of masks on every layer. Its function mends five defects of revision 3
(design review, Defects of release 1.4): frame pairing no longer stops on
legal marker sequences, ``window_overflow`` counts every left-out cluster
by the next read two frames on, and the scan enable is timed in shift. The
version register 0x1F reads 0x0004 and the IDCODE ``0x405B0001``. Pins,
pinout, pad ring, pad cells, outline, clocks, modes, test access, port
budgets and the locked limits are revision 3's; the scan chains keep their
count, balance and lockup latches in the order of revision 4's placement.
The release consists of the same views as release 1.4, the integration
notes and the chip test document.

Changes from release 1.4
========================

.. list-table::
   :header-rows: 1

   * - change
     - reason and effect
     - where
   * - An unexpected front marker before a held front frame's number frees
       the held frame
     - a held frame followed by three discarded frames filled the front
       queue ahead of the accepted marker that frees it, and the front
       writer stopped until ``rst_n`` (R1.4-1)
     - specification, Pairing frames
   * - An accepted marker not after its own side's ``passed`` frees the
       other side's held frames beyond it
     - a restart of one side's numbering below the other side's held
       frames stalled that writer and later matched frames of different
       events (R1.4-2)
     - specification, Pairing frames
   * - Between the sides a difference of exactly 32768 makes the back
       number the later one
     - both writers deadlocked at that offset (R1.4-3)
     - specification, Pairing frames
   * - ``window_overflow`` counted as the window is scanned, up to two a
       cycle; ``back_frames_unmatched`` up to two a cycle
     - the 10-bit backlog wrapped above 1023 and trailed its frame, so a
       read in frame k + 2 missed counts (R1.4-4)
     - interface, Registers
   * - Shift leaves ``sp_throttle`` free with the 16 ns window of the other
       shift pins; the chip test document gives the 24 ns settle time
     - the scan-enable tree was constant in every mode and untimed (R1.4-5)
     - timing constraints, Port budgets; chip test document, Scan
   * - Version 4
     - register 0x1F reads 0x0004 and IDCODE ``0x405B0001``, from one
       tie-high and three tie-low version cells
     - specification, Revision 4
   * - Top-level tests of each defect, in ``test=markers`` and
       ``test=config``, each failing on revision 3's RTL
     - the tests that release 1.4 lacked
     - chip test document, Revision 4
   * - Flow: the global-route gate at -0.2 ns, judged from a hash of its
       own; a stage after the ECO passes (``eco_test``) that repairs slew
       and capacitance with the shift constraints; a crossing entry for
       shift alone
     - the first build's last global route read -0.182 ns on a 10 pF
       south output that the ECO passes close; with the scan enable free,
       sign-off judged its tree's loads and the scan paths between the two
       clocks in shift (run record "First build of revision 4")
     - timing constraints, Constraints in the flow
   * - Documents: gaps of the specifications closed (serial order, the back
       rule, waiting configuration words, edge regions, the pins' view of a
       BIST run, throttle levels, space-point word start, markers in one
       cycle, counter timing, passed before the first marker, exact
       front-side reads); the chains of the final database in the chip
       test document
     - a reader no longer has to guess at the chip's behaviour
     - specification, interface, chip test document

Figures
=======

Revision 4's figures come from its record run (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit cf22f6b), revision
3's from release 1.4's record run (commit a835abd), unless the row names
another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (revision 3)
     - release 1.5 (revision 4)
   * - setup slack at slow, every mode
     - +0.1583 ns
     - +0.0113 ns (recovery of ``rst_n`` into a back port register in
       capture, where the pad reset drives the reset tree directly);
       +0.1275 ns on register paths
   * - hold slack, every mode and corner
     - 0.0512 ns
     - 0.0089 ns (shift at fast, ``sp_throttle`` to an ``SCE`` pin, which
       revision 3 left untimed)
   * - power, workload at typical
     - 62.99 mW
     - 62.90 mW (34.99 internal, 27.89 switching, 0.02 leakage; clock
       network 15.16 mW)
   * - cell area (sign-off); synthesized cells
     - 1.4981e+06 um2; 87,757
     - 1.4975e+06 um2; 88,079
   * - signal wire length
     - 6.7590e+06 um
     - 6.7963e+06 um
   * - timed / excepted endpoints
     - 122,030 / 22,496
     - 132,368 / 22,484 (the scan enable's tree is timed in shift)
   * - register and SRAM clock pins over 150 ps at slow, routed
     - none of 10,666, worst 106 ps
     - none of 10,656, worst 105 ps
   * - loads of the ``clk_core`` pad net; ``buf_1`` on clock nets
     - the root buffer alone; none
     - the root buffer alone; none
   * - SRAM clock pins ahead of the register median, slow / fast
     - 0.623 to 0.755 ns / 0.269 to 0.345 ns
     - 0.577 to 0.779 ns / 0.263 to 0.345 ns
   * - ``clk_io`` insertion
     - 3.198 ns
     - 3.270 ns
   * - hold buffers
     - 0.60% (548 cells)
     - 0.68% (624 cells)
   * - scan chains, flops per chain; scan wire
     - 1,304 to 1,305; 3.10%
     - 1,303 to 1,304; 3.17%
   * - static IR drop in scan shift, VSS / VDD
     - 0.65% / 0.64%
     - 0.63% / 0.62%
   * - static IR drop on the workload, VDD / VSS
     - 0.38% / 0.30%
     - 0.38% / 0.29%
   * - cycles a group, full / one cluster (lane testbench)
     - 73 / 10
     - 73 / 10
   * - throughput, slower port, all three runs
     - 20.04 input words/us
     - 20.04 input words/us
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20
   * - line and branch coverage
     - 98.3% / 95.7% (release run)
     - 98.5% / 95.6%
   * - LVS, DRC; the kit's extra rules on nine clips
     - 27 of 27, 3 of 3; no marker
     - 27 of 27, 3 of 3; not run
   * - IDCODE, register 0x1F
     - ``0x305B0001``, 0x0003
     - ``0x405B0001``, 0x0004

Building the release
====================

From a clean checkout of f540bac, with ``build`` linked to an empty
folder::

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/ossining_chip.toml --release
   make handoff

``make signoff`` builds revision 4 from RTL to GDS and runs the project's
own checks of the routed chip and the whole sign-off. The release run
applies the release bars. ``make handoff`` writes the views from the final
database and fails if that database or its GDS is not the one the sign-off
report judged. ``sha256sum -c MANIFEST`` in ``build/handoff`` checks a
delivered copy. The GDS carries no time stamps and the flow repeated
exactly on revision 3 (release notes 1.4), so a rebuild from the same
commit can be held to the manifest too; for revision 4 no second build
has been compared. Revision 3 stays buildable
from commit 8fc045d in the same way (release notes 1.4). No ECO script or
metal patch of revision 3 lies outside the flow, so none is carried over.

Record run
==========

The flow built revision 4 stage by stage in one build folder, from
synthesis at 13:04 UTC to the GDS at 17:28 UTC, with the global-route gate
and the test nets' electrical stage added on the way (run record "First
build of revision 4"). A first ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit b6813b7 failed sign-off's electrical and
crossings checks in shift, which the free scan enable had brought in, and
commit f859a45 mends both. ``make signoff SIGNOFF_FLAGS=--record`` then ran
on a clean checkout of commit cf22f6b, with ``build`` linked to that
folder, from 17:28:19 UTC. It took every stage from the folder by content
hash, ran the own checks beside the sign-off run and ended with exit 0
after 34 min 14 s. Every own check passed (clocks, routed scan wiring,
signal layers, shift IR drop, and the scan, reset, BIST, BIST fault and
broken chain simulations of the final netlist), and sign-off gave SIGNOFF
PASS with 29 checks and wrote ``runs/signoff.csv``
(``runs/reports/signoff_record_run_cf22f6b.txt``). No run from an empty
build folder has been made of revision 4, so its build time from scratch
is not measured; the stages took about 3 h 20 min of run time in the
working build. The GDS's sha256 is
``946bdec9d660de947911e990d4186861c4a28dde2f807dac2bfdd1b690a01522``.

Release run
===========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commits
     - record run: clean checkout of cf22f6b; release run and hand-off
       views: clean checkout of f540bac, which adds the record figures
       (``MANIFEST``: tree clean, sign-off PASS). The two commits have the
       same RTL, flow and constraints.
   * - ``make signoff`` (record run)
     - every own check passes; SIGNOFF PASS with 29 checks, record written
   * - release run
     - SIGNOFF PASS: 30 checks passed, lock and record included (32 min
       28 s, 18:06 to 18:39 UTC, with ``--out build/signoff/release``);
       mutants 28 of 30 and 18 of 20 (control survivors 102,
       ``!frame_start`` held at 1 in the dispatcher's queue write, and 109,
       lane 2's ``front_write[0]`` held at 1; bar 14); coverage 98.5% of
       lines and 95.6% of branches
       (``runs/reports/signoff_release_run_f540bac.txt``)
   * - ``make handoff``
     - 17 views in 4 min on the record run's report, then ``make handoff
       SIGNOFF_REPORT=build/signoff/release/report.json``, which wrote the
       ``MANIFEST`` on the release run's report (tree clean, sign-off PASS,
       release run; ``runs/reports/handoff_manifest_rev4.txt``);
       ``doc/pinout.rst`` as written from revision 4's database
   * - the kit's extra DRC rules, which the release run leaves out at this
       size
     - not run on revision 4's GDS: ``make drc-extra-clips`` takes about
       90 minutes on nine cores and 29 GB, which did not fit beside the
       sign-off runs
   * - open items at release
     - ``tb/pending``: ``mutants_top_level`` (two control mutants that no
       legal input reaches), ``front_queue_four`` (found by reasoning), and
       the checks not run, ``drc_extra_clips_rev4`` and ``timed_run_rev4``

Known weaknesses
================

* A held front frame followed by three discarded front frames whose
  numbers are after its own fills the four places of the front queue, and
  the front writer then waits until the back side passes the held frame or
  its numbering restarts below it, even when a later front marker would
  free the held frame (``tb/pending``, ``front_queue_four``; design
  specification, Frames on each side). The reference model has no such
  limit, and no vector or test holds such a stream.
* An unexpected front marker before a held frame's number frees it, so a
  single corrupted marker with a lower number costs the held frame as well
  when the back side lags (a third frame beside the two that a corrupted
  marker costs).
* Two control mutants survive the top-level testbench or are set aside in
  it, and no legal input reaches either (``tb/pending``,
  ``mutants_top_level``).
* Hold in shift is met by 9 ps at fast on the scan enable's path from
  ``sp_throttle`` to an ``SCE`` pin, with the enable allowed to change at
  the clock edge at the pads.
* The fast SRAM clock lead stands 13 ps over its floor of 0.25 ns (front
  bank q3, 0.263 ns).
* The kit's extra DRC rules were not run on revision 4's GDS; on revision
  3's they marked nothing in nine clips, and a rule that measures a polygon
  larger than a clip sees only its clipped part.

