============================
Ossining-SPM release 1.4
============================

Release 1.4 hands revision 3 of Ossining-SPM, the strip-pair matcher chip in
IHP SG13G2, to chip integration and production test. Revision 3 is a new
set of masks on every layer. Its function is revision 2's (a status counter
loses no event to a clearing write), its version register 0x1F reads
0x0003 and its IDCODE ``0x305B0001``. Pins, pinout, pad ring, pad cells,
outline, clocks, modes, test access, port budgets and the locked limits are
release 1.2's; the scan chains keep their count, balance and lockup latches
in the order of revision 3's placement. The release consists of the same
views as release 1.3, the integration notes and the chip test document.

Changes from release 1.3
========================

.. list-table::
   :header-rows: 1

   * - change
     - reason and effect
     - where
   * - Revision 2's counter rule and version 3 in the RTL, model and
       testbenches; revision 2's patches, level and make targets have left
       main
     - one source for the function; register 0x1F reads 0x0003 and IDCODE
       ``0x305B0001`` from two tie-high and two tie-low version cells, so a
       metal change can still set any version
     - specification, Revision 3; interface, Shared resources
   * - A cost row register in each lane between the fill row select and
       the auction (98 flops a lane)
     - release 1.2 closed the lane fill path by running the fill registers
       ahead and 119 ``buf_1`` delay stages (review R1.2-4); with the
       register both halves meet the period with ideal clocks. A full group
       takes 73 cycles (budget 80) and a one-cluster group 10 (budget 17),
       both asserted by the lane testbench
     - run record "Cost row register in the lanes"
   * - Core clock tree rebuilt from its pad: a root buffer at the
       ``clk_core`` pad as the pad net's only load, the clock gates' branches
       below it balanced against the ungated registers, ``buf_4`` leaves
       sized for slow slew, no fill branch ahead and no ``buf_1`` stage;
       SRAM clock pins kept out of the balancing with their lead
     - review R1.2-1, R1.2-2 and V3-2; the clock check fails on a clock pin
       over 150 ps at slow, a second load on the pad net or a ``buf_1`` on
       a clock net
     - run record "Core clock tree of revision 3"
   * - The ECO passes share one session file (``flow/eco_session.tcl``);
       the power pass is in the release flow, holding the reset network
     - review R1.2-3; the power pass's ``GRT-0703`` stop of release 1.2 was
       traced to buffer removal in the functional pass after it, which now
       keeps its buffers
     - run records "Power pass and shared ECO session" and "First build of
       revision 3"
   * - Top-level cases ``clearmeet`` and ``clearstall`` meet an event and a
       clearing write on every counter fed by the back port, the dispatcher
       or the lanes
     - review R1.3-1, R1.3-3 and V3-3
     - chip test document, Revision 3
   * - The routed scan check fails on any open pin outside the two pad
       joins; the GDS carries no time stamps
     - review R1.3-2 and R1.3-7
     - design review, State at release 1.3

Figures
=======

Revision 3's figures come from its record run (``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit a835abd), release
1.3's from revision 2's record run (commit a45450c), unless the row names
another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (revision 2)
     - release 1.4 (revision 3)
   * - setup slack at slow, every mode
     - +0.0561 ns
     - +0.1583 ns
   * - hold slack, every mode and corner
     - 0.0510 ns
     - 0.0512 ns
   * - power, workload at typical
     - 62.14 mW
     - 62.99 mW
   * - cell area (sign-off); synthesized cells
     - 1.5522e+06 um2; 88,121 (release 1.2)
     - 1.4981e+06 um2; 87,757
   * - signal wire length
     - 7.6029e+06 um
     - 6.7590e+06 um
   * - timed / excepted endpoints
     - 118,800 / 21,916
     - 122,030 / 22,496
   * - register and SRAM clock pins over 150 ps at slow, routed
     - 226 (release 1.2's tree)
     - none of 10,666, worst 106 ps
   * - loads of the ``clk_core`` pad net; ``buf_1`` on clock nets
     - two tree roots over 1.3 mm of wire; 119 (release 1.2's tree)
     - the root buffer alone; none
   * - SRAM clock pins ahead of the register median, slow / fast
     - 0.344 to 0.471 ns (extracted)
     - 0.623 to 0.755 ns / 0.269 to 0.345 ns
   * - ``clk_io`` insertion
     - 3.214 ns
     - 3.198 ns
   * - hold buffers
     - 0.82% (778 cells)
     - 0.60% (548 cells)
   * - scan chains, flops per chain; scan wire
     - 1,267 to 1,268; 2.77%
     - 1,304 to 1,305; 3.10%
   * - static IR drop in scan shift, VSS / VDD
     - 0.68% / 0.63%
     - 0.65% / 0.64%
   * - static IR drop on the workload, VDD / VSS
     - 0.3664% / 0.3066%
     - 0.38% / 0.30%
   * - cycles a group, full / one cluster (lane testbench)
     - 72 / 9 (release 1.2's lanes)
     - 73 / 10
   * - throughput, slower port, all three runs
     - 20.04 input words/us
     - 20.04 input words/us
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - LVS, DRC; the kit's extra rules on nine clips
     - 27 of 27, 3 of 3; not run on revision 2's GDS
     - 27 of 27, 3 of 3; no marker
   * - IDCODE, register 0x1F
     - ``0x205B0001``, 0x0002
     - ``0x305B0001``, 0x0003

Building the release
====================

From a clean checkout of 8fc045d, with ``build`` linked to an empty
folder::

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/ossining_chip.toml --release
   make handoff

``make signoff`` builds revision 3 from RTL to GDS and runs the project's
own checks of the routed chip and the whole sign-off. The release run
applies the release bars. ``make handoff`` writes the views from the final
database and fails if that database or its GDS is not the one the sign-off
report judged. ``sha256sum -c MANIFEST`` in ``build/handoff`` checks a
delivered copy; since the GDS carries no time stamps, a rebuild from the
same commit can be held to the manifest too.

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
a835abd, with ``build`` linked to an empty folder, from 23:24 UTC on 8
threads (10 for detailed routing and the ECO passes), beside ``make
drc-extra-clips`` on the first build's GDS for its first 91 minutes. The
flow stopped in the finish stage after 2 h 51 min 36 s: the disk filled
while the final database was written (``close for build/chip/final.odb
failed``). After space was freed the same command took every stage up to
the final ECO pass from ``build/`` by content hash, ran the finish stage
and the GDS (3 min 34 s) and the own checks beside the sign-off run, and
ended with exit 0 after 51 min 23 s. Every own check passed (clocks, routed
scan wiring, signal layers, shift IR drop, and the scan, reset, BIST, BIST
fault and broken chain simulations of the final netlist), and sign-off gave
SIGNOFF PASS with 29 checks and wrote ``runs/signoff.csv``
(``runs/reports/signoff_record_run_a835abd.txt``).

Every stage database of that run, the final database, the netlist and the
GDS have the sha256 of revision 3's first build, which was made stage by
stage in another folder from the same flow files with other thread counts
(run record "First build of revision 3"). The GDS's sha256 is
``0025feecd69f56612b9f36f00518d1fe09b6771bdb8fbc3de91496c56fde8a6e``.

Release run
===========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commits
     - record run: clean checkout of a835abd; release run: clean checkout
       of 6e96761 (adds the record figures); hand-off views: clean checkout
       of 8fc045d (adds the pinout table written from revision 3's final
       database, whose only change is its source line; ``MANIFEST``: tree
       clean, sign-off PASS). The three commits have the same RTL, flow
       and constraints.
   * - ``make signoff`` (record run)
     - every own check passes; SIGNOFF PASS with 29 checks, record written
   * - release run
     - SIGNOFF PASS: 30 checks passed, lock and record included (53 min
       28 s, 03:13 to 04:07 UTC, beside the run below); mutants 28 of 30
       and 18 of 20 (control survivors 101, ``!frame_start`` held at 1 in
       the dispatcher's queue write, and 108, lane 2's ``front_write[0]``
       held at 1; bar 14); coverage 98.3% of lines and 95.7% of branches
       (``runs/reports/signoff_release_run_6e96761.txt``)
   * - ``make handoff``
     - 17 views and ``MANIFEST`` (``runs/reports/handoff_manifest_rev3.txt``);
       the first run, on 6e96761, wrote every view in 5 min 13 s and
       stopped because ``doc/pinout.rst`` still named revision 2's
       database; commit 8fc045d rewrote that table, and the run on it took
       the views by content hash and wrote the ``MANIFEST``
   * - GDS against the manifest (review R1.3-7)
     - the first build's GDS, made stage by stage in another folder,
       passes ``sha256sum -c`` on the manifest's GDS line, as does its
       netlist on the netlist line
   * - the kit's extra DRC rules, which the release run leaves out at this
       size
     - no marker in any of nine overlapping clips of the GDS (``make
       drc-extra-clips`` on the first build's GDS, the same file; 1 h
       31 min; ``runs/reports/drc_extra_clips_rev3.txt``)
   * - open items at release
     - ``tb/pending``: ``mutants_top_level`` (two control mutants that no
       legal input reaches); the timed run below closed the row
       ``timed_run_rev3``

Timed run
=========

The record run was resumed once, so a second ``make signoff
SIGNOFF_FLAGS=--record`` ran from an empty ``build/`` on another clean
checkout of a835abd, from 02:22:03 UTC, beside the resumed record run, the
release run and the CI test command for most of its time. It wrote the GDS
3 h 11 min 17 s after the start and ended with exit 0 after 4 h 8 min 7 s:
every own check passed and sign-off gave SIGNOFF PASS with 29 checks. Its
GDS passes ``sha256sum -c`` against the hand-off manifest, its final
database and netlist have the record run's sha256, and the figures it wrote
to ``runs/signoff.csv`` equal the record run's.

Known weaknesses
================

* Two control mutants survive the top-level testbench or are set aside in
  it, and no legal input reaches either (``tb/pending``,
  ``mutants_top_level``; chip test document, Revision 3). In the record
  run sign-off's draw left lane 2's ``front_write[0]`` held at 1 (survivor
  108, control) and two of all modules (25, a FIFO clock mux input
  inverted; 30, a bus buffer bit stuck at 1), 28 of 30 and 19 of 20
  caught; in the release run both control mutants survived (18 of 20, bar
  14).
* The fast SRAM clock lead stands 19 ps over its floor of 0.25 ns (front
  FIFO, 0.269 ns).
* The SRAM clock pass's electrical repair can put a ``buf_1`` on a data
  path (one on the reset path into the back read gate's enable in this
  build); the final paths pass, which follows it, closes the timing, and
  the clock check holds ``buf_1`` off clock nets only.
* The kit's extra DRC rules are judged on clips; a rule that measures a
  polygon larger than a clip sees only its clipped part.
