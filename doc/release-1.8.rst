============================
Ossining-SPM release 1.8
============================

Release 1.8 hands revision 7 of Ossining-SPM, the strip-pair matcher chip in
IHP SG13G2, to chip integration and production test. Revision 7 is a new
set of masks on every layer. Its function mends the loss of every later
frame that revision 6 shows after both front-ends restart to the same
numbers in some orders (design review, R1.6-3 and R1.6-4), and the three
defects that revision 7's own tests then found in those rules (R7-1 to
R7-3). The version register 0x1F reads 0x0007 and the IDCODE
``0x705B0001``. Pins, pinout, pad ring, pad cells, outline, clocks, modes,
test access, port budgets and the locked limits are revision 6's; the scan
chains keep their count, balance and lockup latches in the order of
revision 7's placement. The release consists of the same views as release
1.7, the integration notes and the chip test document.

Changes from release 1.7
========================

.. list-table::
   :header-rows: 1

   * - change
     - reason and effect
     - where
   * - Each side keeps the number of its latest restart until the other
       side answers it; a restart with neither side owing answers the
       other side's or else sets a count; an owing side pays a count for a
       restart that a lost marker hid
     - after both sides restarted to the same numbers, one side could be
       left owing a restart that it never makes, and lose every later
       frame until ``rst_n`` (R1.6-3, R1.6-4)
     - specification, Pairing frames
   * - A side that skips ahead keeps the number it passed before the skip
       until the other side reaches its own, and an accepted marker back to
       a number after it is a return
     - two corrupted markers in a row (1000 and 1001 in place of 4 and 5)
       made the next true marker a restart that the other side never
       answers (R7-3, case A)
     - specification, Pairing frames
   * - A restart's number is the one after the side's last unexpected
       marker that went back
     - a restart that a lost marker moves (59, 61, 62) answers the other
       side's restart to 60, so a second pair of restarts to 60 no longer
       leaves a count unpaid (R7-1, case B)
     - specification, Pairing frames
   * - A restart that answers the other side's, or pays its side's last
       owed restart, keeps the other side's held frames
     - frames of the shared numbering that the other side already held
       (63 and 64, and 101 of the specification's example) were freed
       (R7-2, case C)
     - specification, Pairing frames
   * - Version 7
     - register 0x1F reads 0x0007 and IDCODE ``0x705B0001``
     - specification, Revision 7
   * - Clock leaf stage after the ECO passes (``flow/eco_leaf.tcl``)
     - the banks' compare flops shared leaves with sinks up to 310 um apart,
       and 7 clock pins read up to 192 ps at slow; each now has a leaf
       buffer of its own (R7-8)
     - constraints, Clock leaves
   * - Top-level tests of cases A to C on each side in ``test=markers``,
       each failing on the RTL before the mends; the ``frame_control`` unit
       testbench's random streams send corrupted pairs and lost markers
       around restarts; each bench run and pairing part in a process of
       its own, so the bench builds in under two minutes (R7-9)
     - the tests that release 1.7 lacked, and a CI run inside its time
     - chip test document, Revision 7

Figures
=======

Revision 7's figures come from its record run (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 8741ecf), revision
6's from release 1.7's record run (commit 27c0a41), unless the row names
another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (revision 6)
     - release 1.8 (revision 7)
   * - setup slack at slow, every mode
     - +0.2056 ns (inside lane 1, ``fill_remaining`` into the staged
       costs), in func and capture
     - +0.1974 ns (the point FIFO's SRAM read data into its BIST compare
       flop), in func and capture
   * - hold slack, every mode and corner
     - 0.0571 ns (func and shift at fast, lane 2's point builder into a
       scan data pin)
     - 0.0517 ns (every mode at fast, back bank 0's compare flop into a
       scan data pin of the overlap crossbar)
   * - power, workload at typical
     - 63.95 mW (35.76 internal, 28.17 switching, 0.02 leakage; clock
       network 15.54 mW)
     - 65.49 mW (37.07 internal, 28.40 switching, 0.02 leakage; clock
       network 16.58 mW), over the 65 mW target (``power_rev7``)
   * - cell area (sign-off); synthesized cells
     - 1.5074e+06 um2; 88,613
     - 1.5209e+06 um2; 90,358
   * - signal wire length
     - 6.9450e+06 um
     - 6.8916e+06 um
   * - timed / excepted endpoints
     - 133,824 / 22,712
     - 135,075 / 22,926
   * - register and SRAM clock pins over 150 ps at slow, routed
     - none of 10,778, worst 112 ps
     - none of 10,882, worst 113 ps
   * - loads of the ``clk_core`` pad net; ``buf_1`` on clock nets
     - the root buffer alone; none
     - the root buffer alone; none
   * - SRAM clock pins ahead of the register median, slow / fast
     - 0.639 to 0.851 ns / 0.290 to 0.373 ns
     - 0.596 to 0.805 ns / 0.262 to 0.355 ns
   * - ``clk_io`` insertion
     - 3.282 ns
     - 3.068 ns
   * - hold buffers
     - 0.55% (511 cells)
     - 0.53% (494 cells)
   * - scan chains, flops per chain; scan wire
     - 1,318 to 1,319; 3.11%
     - 1,331 to 1,332; 3.14%
   * - static IR drop in scan shift, VSS / VDD
     - 0.64% / 0.67%
     - 0.65% / 0.65%
   * - static IR drop on the workload, VDD / VSS
     - 0.38% / 0.30%
     - 0.41% / 0.33%
   * - throughput, slower port, all three runs
     - 20.04 input words/us
     - 20.04 input words/us
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 17 of 20
   * - line and branch coverage
     - 98.7% / 95.8%
     - 98.7% / 95.7%
   * - LVS, DRC; the kit's extra rules on nine clips
     - 27 of 27, 3 of 3; not run
     - 27 of 27, 3 of 3; not run
   * - IDCODE, register 0x1F
     - ``0x605B0001``, 0x0006
     - ``0x705B0001``, 0x0007

Revision 7 has 1,745 more synthesized cells than revision 6, for the kept
numbers, restart numbers and answers of both sides, and its workload power
rose by 1.54 mW, 1.04 mW of it in the clock network. The draw of control
mutants is a new one on the changed ``frame_control`` code, with 17 of 20
caught against a bar of 14.

Building the release
====================

From a clean checkout of b6c88b9, with ``build`` linked to an empty
folder::

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/ossining_chip.toml --release
   make handoff

``make signoff`` builds revision 7 from RTL to GDS and runs the project's
own checks of the routed chip and the whole sign-off. The release run
applies the release bars. ``make handoff`` writes the views from the final
database and fails if that database or its GDS is not the one the sign-off
report judged. ``sha256sum -c MANIFEST`` in ``build/handoff`` checks a
delivered copy. No build of revision 7 in one run from an empty folder has
been made (``tb/pending``, ``timed_run_rev7``). Revision 6 stays buildable
from commit 4ce40e3 in the same way (release notes 1.7). No ECO script or
metal patch of revision 6 lies outside the flow, so none is carried over.

Record run
==========

``make gds`` built revision 7's RTL from an empty folder on commit ee276cb
(run record "Revision 7 pairing mends"), and the clock leaf stage of commit
8741ecf then ran on its routed database (run record "Clock leaf stage and
revision 7 sign-off"). ``make signoff SIGNOFF_FLAGS=--record`` ran on a
clean checkout of 8741ecf, with ``build`` linked to that folder, from 01:37
UTC on 2026-12-31. It took every stage up to the final database by content
hash, wrote the GDS, ran the own checks beside the sign-off run and ended
with exit 0 after 86 min 58 s, beside a CI run. Every own check passed
(clocks, routed scan wiring, signal layers, shift IR drop, and the scan,
reset, BIST, BIST fault and broken chain simulations of the final netlist),
and sign-off gave SIGNOFF PASS with 28 checks and wrote
``runs/signoff.csv`` (``runs/reports/signoff_record_run_8741ecf.txt``). The
checkout lay outside the folder of the locked limits, so the lock was
compared only in the release run. The GDS's sha256 is
``b8ff3f2fb079e24c0e33f1dd92de5e38f9216a02a6099a485d26c5f5924804cd``.

Release run
===========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commits
     - record run: clean checkout of 8741ecf; release run and hand-off
       views: clean checkout of b6c88b9, which adds the record figures,
       report excerpts and documents. The two commits have the same RTL,
       flow, constraints and testbenches.
   * - ``make signoff`` (record run)
     - every own check passes; SIGNOFF PASS with 28 checks, record written
   * - release run
     - SIGNOFF PASS: 30 checks passed, lock and record included (75 min
       2 s from 03:12 UTC, with ``--out build/signoff/release``); mutants
       29 of 30 and 17 of 20 (survivors 25, the back FIFO's clock mux
       input; control 101, ``back_passed_valid`` held at 1 in
       ``back_skip``; control 103, the dispatcher's ``!frame_start``; and
       control 110, lane 2's ``front_write[0]`` held at 1); coverage 98.7%
       of lines and 95.7% of branches
       (``runs/reports/signoff_release_run_b6c88b9.txt``)
   * - ``make handoff``
     - 17 views in 7 min 21 s: ``make handoff
       SIGNOFF_REPORT=build/signoff/release/report.json``, which wrote the
       ``MANIFEST`` on the release run's report (commit b6c88b9, tree
       clean, sign-off PASS, release run;
       ``runs/reports/handoff_manifest_rev7.txt``); its pinout table equals
       the integration notes' one
   * - the kit's extra DRC rules, which the release run leaves out at this
       size
     - not run on revision 7 (``tb/pending``, ``drc_extra_clips_rev7``)
   * - CI test command
     - on a clean clone of 8e2820a with an empty home folder, 13 steps
       passed and the listed ``frame_control`` unit testbench miss stood
       in 40 min 53 s, beside the record run; on a clean clone of a08d4ab,
       which adds these notes, the same in 24 min 56 s
   * - open items at release
     - ``tb/pending``: ``mutants_top_level``, ``restart_hidden_wholly``
       (R7-4), ``middle_numbering_matched``, ``corrupted_pair_below``
       (R7-5), ``restart_within_skip`` (R7-6),
       ``ci:unit_run_frame_control_tb`` (R7-7), ``power_rev7``, and the
       checks not run, ``timed_run_rev7`` and ``drc_extra_clips_rev7``

Known weaknesses
================

* The workload draws 65.49 mW, over the project's 65 mW target and under
  the 75 mW limit (``power_rev7``).
* A restart whose neighbouring markers are all lost cannot be seen, and
  the other side's restart then leaves a count that only a later restart
  of this side, made first, pays (R7-4, ``restart_hidden_wholly``).
* Two corrupted markers in a row below the side's passed number look like
  a restart and leave the other side owing one that it never makes (R7-5,
  ``corrupted_pair_below``); a restart into numbers that a skip passed is
  taken for a return (R7-6, ``restart_within_skip``). Either costs every
  later frame of one side until ``rst_n``.
* Two corrupted pairs of consecutive markers ahead within a few frames of
  each other hold both frame slots of a side until the other side passes
  the first of them, so that side's port stalls meanwhile (R7-7).
* A restart whose first marker is lost on one side gets a number one more
  than the other side's and answers nothing, so when both front-ends later
  restart to the same numbers again every later front trailer leaves
  unmatched until ``rst_n`` (R7-12). Revision 8's RTL mends R7-5 to R7-7
  and R7-12; no release holds it yet.
* When lost markers hide one of a side's two restarts, the other side's
  frames of the middle numbering can meet frames of the newest one with the
  same numbers (``middle_numbering_matched``).
* A side that owes a restart frees every frame until it restarts, so a
  front-end that never restarts after the other side's restart loses all
  its later frames (integration notes, Revisions).
* Four mutants survive the top-level testbench; control mutant 101 is
  caught by the ``frame_control`` unit testbench but by no top-level run
  (R7-10, ``mutants_top_level``).
* The kit's extra DRC rules have not been run on revision 6's or 7's GDS
  (``drc_extra_clips_rev7``); on revision 5's, with the same floorplan and
  pad ring, they marked nothing in nine clips.
* The layout breaks the kit's recommended rule TM2.bR, 5 um of space
  beside a TopMetal2 line wider than 5 um over a run of more than 50 um,
  which sign-off's ``drc`` leaves out: ``ossining_chip:drc:rule/TM2.bR``, 4
  markers of 2.00 um, the core ring's two lines along the south and north
  sides and a supply strap beside pdngen's own at the east and west VSS
  pads, read by the own check on the floorplan that this release's flow
  builds, whose TopMetal2 the later stages keep (run record "TopMetal2
  space beside wide lines"). The flow from
  commit 8caa85a holds 5 um there; no release holds that layout yet.
