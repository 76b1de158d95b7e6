============================
Ossining-SPM release 1.3
============================

Release 1.3 hands revision 2 of Ossining-SPM, the strip-pair matcher chip in
IHP SG13G2, to chip integration and production test. Revision 2 is made in
metal only on release 1.2's masks: its status counters lose no event to a
clear, and its version register and IDCODE read 2. Pins, pinout, pad ring,
outline, clocks, modes, scan chains, test access, budgets and the locked
limits are release 1.2's, and release 1.2 stays buildable from the same
commit (``make`` builds it, and revision 2 is made from its final database).

Changes from release 1.2
========================

.. list-table::
   :header-rows: 1

   * - change
     - reason and effect
     - where
   * - A status counter event and a clearing write to its address in one
       cycle leave the counter at 1 (the clear won in release 1.2)
     - no event is lost; one ``mux2_1`` spare a counter, on bit 0
     - specification, Revision 2; interface, Shared resources
   * - Register 0x1F reads 0x0002 and IDCODE ``0x205B0001``
     - the revision can be read; five spare gates of one group on the
       register data bits 0 and 1, and the two low IDCODE version ties
       trade nets
     - specification, Revision 2; chip test document, JTAG
   * - RTL, model and test changes as patches under ``eco/rev2/``, applied
       to a copy in ``build/rev2/src/`` by ``make rev2-src``
     - the base's sources and the locked testbench stay as they are
     - README, Revision 2
   * - The ECO stage ``eco/rev2/eco.tcl`` on release 1.2's final database,
       with nets found by function (``eco/rev2/find_nets.py``)
     - no cell added, removed, moved or resized; 74 nets routed again
     - run record "Revision 2 by a metal-only ECO"
   * - Sign-off level ``ossining_chip_rev2`` with a frozen table, and the
       base mask XOR check (``scripts/check_base_masks.py``)
     - the base masks, pins, outline, clock tree and TopMetal grid are
       held to release 1.2's
     - ``signoff/ossining_chip_rev2.toml``

Figures
=======

Revision 2's figures come from its record run (``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_LEVELS=ossining_chip_rev2`` on a clean
checkout of commit a45450c), release 1.2's from its level of the record run
of commit 331c099 on the same database as its release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - revision 2
   * - cells added, removed, resized, moved (sign-off frozen)
     -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off frozen)
     -
     - 82
   * - spare cells used
     -
     - 29 in six groups, and two IDCODE version ties
   * - base mask layers against release 1.2's GDS
     -
     - identical (15 layers below Metal1, fill included)
   * - setup slack at slow, every mode
     - +0.0563 ns
     - +0.0561 ns
   * - hold slack, every mode and corner
     - 0.0510 ns
     - 0.0510 ns
   * - power, workload at typical
     - 62.13 mW
     - 62.14 mW
   * - static IR drop on the workload, VDD / VSS
     - 0.3663% / 0.3065%
     - 0.3664% / 0.3066% (1 uV more; ``tb/pending``)
   * - static IR drop in scan shift, VSS / VDD
     - 0.68% / 0.63%
     - 0.68% / 0.63%
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - LVS, DRC
     - 27 of 27, 3 of 3
     - 27 of 27, 3 of 3
   * - throughput, slower port, sustained workload
     - 20.04 input words/us
     - 20.04 input words/us

Building the release
====================

Commit 8de7a20 builds releases 1.2 and 1.3; later commits on main carry
revision 3 and no longer build revision 2. From a clean checkout of
8de7a20, with ``build`` linked to an empty folder::

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/ossining_chip_rev2.toml --release
   signoff run signoff/ossining_chip.toml --release
   make handoff

``make signoff`` builds release 1.2 from RTL to GDS (or takes its stages
from ``build/`` by their content hash), applies revision 2 (patches,
resynthesis of the patched RTL, the net search, the ECO and the GDS), and
runs the project's own checks and the whole sign-off on both levels, one
after the other (``SIGNOFF_LEVELS=ossining_chip`` runs release 1.2's
alone). ``make handoff`` writes revision 2's views; ``HANDOFF_SOURCE=build/chip
SIGNOFF_REPORT=build/signoff/ossining_chip/report.json`` writes release
1.2's.

Timed run
=========

Release 1.3 was rebuilt from an empty ``build/`` on a clean checkout of
8de7a20, with the lock in place and 8 threads. ``make signoff`` ended with
exit 0 after 4 h 28 min. Release 1.2's GDS was written 2 h 39 min after
the start and revision 2's after 2 h 49 min. Revision 2 gave SIGNOFF PASS
with 31 checks and release 1.2's level SIGNOFF PASS with 30, lock and
record included in both, and every own check passed. The figures equal
the record runs' (setup +0.056075 ns for revision 2 and +0.056333 ns for
release 1.2, hold 0.051005 ns, power 62.138 and 62.134 mW). Revision 2's
final database and netlist have the sha256 that the hand-off manifest
gives; its GDS does not, because the GDS writer stamps the date into it.
This run closes design review R1.3-5, and the open item
``signoff_side_by_side``, since one ``make signoff`` signed off both
levels one after the other.

In both levels of that run two control mutants survived the top-level
testbench (18 of 20, bar 14): ``!frame_start`` held at 1 in the
dispatcher's queue write (``rtl/group_dispatch.sv`` line 191) and lane 2's
``front_write[0]`` held at 1 (``rtl/match_lane.sv`` line 128). Release
1.4 gives each a top-level test.

Release run
===========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commits
     - record runs: clean checkouts of 331c099 (both levels side by side;
       release 1.2's level passed, revision 2's failed and led to the fixes
       in the run record) and a45450c (revision 2); release runs: clean
       checkout of e076cd4 (adds the record figures); hand-off views: clean
       checkout of c5c3100 (adds the pinout table from revision 2's
       database; ``MANIFEST``: tree clean, sign-off PASS)
   * - ``make signoff`` of revision 2
     - every own check passes (clocks, scan wiring in release 1.2's chain
       order, signal layers, shift IR, base masks, five gate-level
       simulations); SIGNOFF PASS with 30 checks (42 min 53 s)
   * - release run of revision 2
     - SIGNOFF PASS: 31 checks passed, lock and record included (46 min 8 s)
   * - release run of release 1.2's level
     - SIGNOFF PASS: 30 checks passed, lock and record included (46 min
       42 s), on the same database as release 1.2's release
   * - open items at release
     - ``tb/pending``: ``eco_power_pass`` (release 1.2's, kept) and
       ``ir_workload_rev2`` (1 uV of workload IR drop over release 1.2's);
       listed after the release runs: ``signoff_side_by_side`` (the levels'
       sign-off runs one after the other, for memory) and
       ``mutant_frame_start`` (a control mutant without a better test)

Known weaknesses
================

* Release 1.2's weaknesses stand, since no cell can change in metal: the
  ECO power pass is not in the flow (``tb/pending``, ``eco_power_pass``),
  and review findings R1.2-1 to R1.2-4 are listed for the next release
  that changes every layer.
* The top-level case ``clearmeet`` makes a clear meet an event in one cycle
  on three counters (0x11, 0x13, 0x19), because both ports are played in
  step. The interface does not promise equal port latency, so a later
  change could keep the case passing without a meet; the status counter
  unit testbench forces a meet on all ten counters.
* Five of the six spare groups around the status counters are used, and
  the farthest counter gate stands 253 um from its flop; a further metal
  change near them has fewer spares close by.
* The workload IR drop is 1 uV over release 1.2's, from the 0.004 mW that
  the reconnected spares draw (open item ``ir_workload_rev2`` of release
  1.3).
* Two control mutants survive the top-level testbench (timed run above;
  open item ``mutant_frame_start`` of release 1.3 names the first).
* The kit's extra DRC rules were not run on revision 2's GDS; release
  1.2's, with the same base layers, had no marker in nine clips.
