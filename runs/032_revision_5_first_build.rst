==============================
First build of revision 5
==============================

Revision 5's RTL (commit 83daf9c: the front queue of eight, no release by
unexpected markers, the stale marks of both sides, version 5) went through
the whole flow in the working build folder, stage by stage, from synthesis
at 20:01 UTC to the GDS at 22:38 UTC, with no setting changed from revision
4's flow. Synthesis, floorplan, placement, the clock tree stage and global
routing ran on 8 threads, detailed routing and the ECO passes on 10.

Stages
======

Figures are the flow's own summaries: setup at slow and hold at slow and
fast, on placement or global-route parasitics up to global routing, and on
the flow's own extraction from the scan ECO on.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at slow
     - hold at slow / fast
     - notes
   * - synthesis, floorplan and placement (ideal clocks)
     - 6 min
     - +0.006 ns
     -
     - 56.2% utilization; 10,573 scan flops on 8 chains (revision 4:
       10,425), the front queue's four more places and the stale marks
   * - clock tree
     - 6 min
     - -0.281 ns (``sp_data[6]``)
     - 0.062 / 0.040 ns
     - 273 hold buffers, and 191 in shift
   * - global route, gate
     - 17 min
     - -0.059 ns in func and bist, -0.090 ns in capture; limit -0.2 ns
     - 0.175 / 0.049 ns
     - no overflow; the gate passed at the first route
   * - detailed route and scan ECO
     - 31 min
     - -0.090 ns (the BIST ``running`` flag into the crossbar's back read
       gate)
     - 0.047 / 0.005 ns
     - 0 markers, 0 antenna faults
   * - functional pass
     - 21 min
     - +0.194 ns
     - 0.148 / 0.053 ns
     -
   * - shift pass
     - 8 min
     - +0.194 ns
     - 0.148 / 0.053 ns
     -
   * - power pass
     - 16 min
     - -0.109 ns (BIST ``clear`` into the back FIFO and bank q2)
     - 0.166 / 0.034 ns
     - 1,960 reset network cells held; 352 and 0 drivers restored in its
       two rounds
   * - functional pass after it
     - 15 min
     - +0.174 ns
     - 0.156 / 0.053 ns
     -
   * - late paths, SRAM clock and final passes
     - 22 min
     - +0.174 ns
     - 0.156 / 0.053 ns
     - no weak driver on a failing path
   * - test nets, final database and GDS
     - 17 min
     -
     -
     - GDS written 22:38 UTC

The global route came out 0.12 ns better on the south outputs than revision
4's, so the gate passed at its first route, and the stages took 2 h 37 min
in all. Revision 4's first build took 3 h 52 min, with its global route run
twice.

First record run
================

The first ``make signoff SIGNOFF_FLAGS=--record`` on that build (a clean
checkout of commit c7c676c, taking every stage from the build folder)
passed every own check, and sign-off passed 28 checks but failed one item
of the electrical check::

   FAIL  electrical   36 of 37 items passed, 717 s
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout37047/X 306.1 fF (at most 300)

``fanout37047`` is a ``buf_1`` of the scan enable's buffer tree, which only
shift leaves free. It drives four ``buf_1`` over a net of about 600 um, and
the flow's own view read the same 0.31 pF after the test nets' stage. That
stage's ``repair_design`` counted the pin among its 23 capacitance
violations and left it as it was, in the stage and again when run by hand
on its output database. The stage now upsizes every driver that is still
over its limit after ``repair_design`` (``flow/eco_test.tcl``, commit
4324aed), before its hold repair. On the rebuilt stage it upsized one
driver, ``fanout37047`` to ``buf_4``, and no pin was left over its limit;
the GDS was written again at 23:44 UTC.

The same run's mutation check, and the function checks run beside the
flow, left a mutant of the front queue alive: one bit of the head pointer
inverted where the queue counts which of its eight places hold a frame.
The RTL's assertion on held front slots stops it in simulation, but no
check of the testbench did, and with assertions off the earlier pairing
tests left 11 of 24 such mutants (every place, every bit) alive. A
top-level part that frees a held front frame at every place of the queue,
by each of the three releases, kills all 24 (chip test document, Revision
5).
