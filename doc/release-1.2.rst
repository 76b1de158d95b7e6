============================
Ossining-SPM release 1.2
============================

Release 1.2 hands Ossining-SPM, the strip-pair matcher chip in IHP SG13G2,
to chip integration and production test with its core power cut. Function,
ports, pad ring, pad cells, outline, clocks, modes, the locked limits and
the throughput of 20.04 input words/us are those of release 1.1. The
function is what the locked top-level testbench, its cases and the
gate-level testbenches check. It is built from one commit of this
repository and consists of the same views as release 1.1, the integration
notes and the chip test document.

Changes from release 1.1
========================

Each figure is against release 1.1's record run (commit d80e66e) and comes
from release 1.2's record run (``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 77eec97) unless it names another run.

.. list-table::
   :header-rows: 1

   * - change
     - reason and effect
     - run record
   * - Clock tree of named small buffers: buf_2 leaves (buf_4 where pins
       see over 140 ps), buf_8 levels every 200 um, buf_16 root; the
       ``clk_io`` trunk keeps buf_16 with buf_8 leaves
     - release 1.1 built every level of the tree of buf_16 (2,556 of them,
       42.4 mW) because no leaf or tree buffer was named
     - "Clock tree of small buffers"
   * - 15 register clock gates through the ``clock_gate`` wrapper (RTL,
       with the reasons in the specification's "RTL freeze" section), each
       moved once onto a branch of the register tree
     - the groups held on 85 to 100% of their edges; flop clock pulses per
       core edge fall from 6,301 to 3,246
     - "Clock gating of register groups"
   * - Lane fill registers on branches ahead of the lane trees, and useful
       skew on 48 lane leaves (119 buf_1 stages)
     - the small-buffer tree left every lane path that started at the fill
       registers short at global route (-0.699 ns); the gate then passed
       at +0.007 ns
     - "Fill registers ahead and useful skew in the lanes"
   * - Post-route ECO: functional and shift passes, the late weak-driver
       pass, an SRAM clock and electrical stage, and a final weak-driver
       pass
     - the functional pass after the power pass stopped with GRT-0703, so
       the power pass is not run; the SRAM clock stage brings the point
       FIFO's clock from 0.225 to 0.347 ns ahead
     - "Release 1.2 post-route ECO"
   * - 909 spare cells in 101 groups and IDCODE version bits from four tie
       cells
     - a metal-only change becomes possible
     - "Spare cells, IDCODE version ties and fences"
   * - Shift IR limit 2% per rail; utilization without fill; integration
       notes say a bond lands on the passivation opening
     - review findings R1.1-1, R1.1-4 and R1.1-5
     - "Spare cells, IDCODE version ties and fences"

.. list-table:: Figures against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - sign-off power, workload at typical
     - 105.52 mW
     - 62.13 mW (33.65 internal, 28.46 switching, 0.02 leakage)
   * - clock network / register clock pins
     - 44.14 / 29.06 mW
     - 14.77 / 14.97 mW
   * - setup slack at slow, routed, every mode
     - +0.0064 ns
     - +0.0563 ns
   * - hold slack, every mode and corner
     - 0.050 ns
     - 0.051 ns
   * - synthesized cells (sign-off size)
     - 88,487
     - 88,121
   * - mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
   * - SRAM clock pins ahead of the register median
     - 0.44 to 0.49 ns
     - 0.344 to 0.471 ns
   * - ``clk_io`` insertion
     - 3.429 ns
     - 3.214 ns
   * - hold buffers
     - 0.56% (546 cells)
     - 0.82% (778 cells)
   * - static IR drop in scan shift, VSS / VDD
     - 0.70% / 0.67%
     - 0.68% / 0.63%
   * - scan chains, flops per chain; scan wire
     - 1,266 to 1,267; 2.83%
     - 1,267 to 1,268; 2.77%
   * - throughput, slower port, sustained workload
     - 20.04 input words/us
     - 20.04 input words/us

Building the release
====================

The release is built from a clean checkout in three steps, as release 1.1::

   make signoff
   signoff run signoff/ossining_chip.toml --release
   make handoff

``make signoff`` builds the chip from RTL to GDS, now with the ECO stages
of release 1.2 (``make eco``: a functional and a shift pass, the late
weak-driver pass, the SRAM clock and electrical stage and a final
weak-driver pass), and runs the project's own checks of the routed chip
with the whole sign-off. The release run applies the release bars, under
which an open item fails. ``make handoff`` writes the views from the final
database and fails if that database or its GDS is not the one the sign-off
report judged. ``sha256sum -c MANIFEST`` in ``build/handoff`` checks a
delivered copy.

Release run
===========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commits
     - record run: clean checkout of 77eec97; release run: clean checkout
       of 4d9f1c2 (the same flow files; it adds the record figures and
       empties ``tb/pending``); hand-off views: clean checkout of 7b71c87
       (the pinout generator no longer counts spare flops as scan flops;
       ``MANIFEST``: tree clean, sign-off PASS)
   * - ``make signoff``
     - every own check passes (clocks, scan wiring, signal layers, shift
       IR, five gate-level simulations); sign-off SIGNOFF PASS with 28
       checks, lock not applicable outside the project folder
   * - sign-off verdict of the release run
     - SIGNOFF PASS: 30 checks passed, lock and record included (42 min
       13 s)
   * - the kit's extra DRC rules, which the release run leaves out at this
       size
     - no marker in any of nine overlapping clips of the GDS (``make
       drc-extra-clips`` on the record run's GDS, the same file)
   * - open items at release
     - none at the release run (``tb/pending`` empty); listed after it:
       the timed flow run (R1.1-7) and the power pass not in the flow

The release run was not repeated on 7b71c87; that commit changes only
``scripts/pinout.py``.

Known weaknesses
================

* The ECO power pass (``repair_timing -recover_power``) is not run: in the
  first record run it cost 0.21 ns of setup after the reroute and the
  functional pass after it stopped with ``GRT-0703``, which was not traced
  to its net. Release 1.2's power comes from the clock tree and the clock
  gates alone.
* ``flow/eco_clock.tcl`` repeats the ECO session of ``flow/eco.tcl``; the
  two copies are to be merged.
* Mutant 30 (bus 1's buffer bit 28 stuck at 1) survives the top-level
  testbench; it changes only states that no legal input reaches. Mutants
  25 and 108 survive it too and are caught by the ports and lane unit
  testbenches.
* The lane paths close by useful skew: 48 lane leaves run one to four
  ``buf_1`` stages late, and each lane's fill registers run ahead of its
  tree. A change to the lanes' placement needs the skew measured again
  (the clock tree stage does so on every run).
* The whole flow has not been timed through the checks in one run of the
  released commit (design review R1.1-7).
* The kit's extra DRC rules are judged on clips; a rule that measures a
  polygon larger than a clip sees only its clipped part.
