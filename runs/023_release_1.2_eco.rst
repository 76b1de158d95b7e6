=============================
Release 1.2 post-route ECO
=============================

The record run of release 1.2 (``make signoff SIGNOFF_FLAGS=--record`` on
a clean checkout of commit 6eb73df, 8 threads) routed the chip with no
marker and ran the post-route ECO in the five passes of record "Power pass
in the post-route ECO": func, shift, power, func, paths. It stopped in the
fourth. This record gives the passes' figures and the change that
followed. The excerpts are in
``runs/reports/eco_release_1.2_first_record_run.txt``; figures are the
flow's own extraction at slow (``reports/<stage>_summary.txt``) and the
passes' ``report_worst_slack`` lines before and after their repair.

Passes of the first record run
==============================

.. list-table::
   :header-rows: 1

   * - database (pass)
     - setup WNS / TNS at slow (ns)
     - hold slow / fast (ns)
     - note
   * - ``eco_scan`` (routed, before the ECO)
     - -0.521 / -35.9
     - 0.112 / 0.007
     - 172 endpoints of lane 1's auction (``header`` to ``pair_low_cost``),
       the crossbar's front read gate enable from the core reset
       synchronizer (-0.354), one FIFO read address (-0.050)
   * - ``eco_func`` (func)
     - +0.061 / 0.0
     - 0.124 / 0.036
     - predicted +0.169 before the reroute
   * - ``eco_shift`` (shift)
     - +0.061 / 0.0
     - 0.124 / 0.051
     - shift hold 0.036 to 0.051 ns predicted
   * - ``eco_power`` (power)
     - -0.151 / -0.9
     - 0.116 / 0.043
     - 342 drivers given back their old size over two rounds; predicted
       +0.031 before the reroute; seven units miss, the worst lane 1's
       ``load_front_slot`` input path
   * - ``eco_func2`` (func)
     - stopped
     - stopped
     - ``repair_timing`` reached +0.080 ns on its estimate at its 377th
       iteration, chasing the 0.2 ns margin on 959 endpoints, and stopped
       with ``GRT-0703`` (no segment of a net's global route reaches a pin
       position) inside the incremental global routing that the pass opens
       with ``global_route -start_incremental``

The power pass cost more setup than its estimate showed, 0.21 ns after the
reroute, where on the release 1.1 database it had cost nothing (record
"Power pass in the post-route ECO"), and the functional pass meant to win
it back did not finish. The net that ``GRT-0703`` names is not printed, and
the cause inside the global router was not traced.

Change
======

The shift pass's database already met setup and hold in every check the
flow makes, so the release flow's main passes end with it::

   ECO_PASSES = func:eco_scan:eco_func shift:eco_func:eco

and the late weak-driver pass (``ECO_LATE_PASSES``) follows as before. The
power pass stays in ``flow/eco.tcl`` and is not run, so release 1.2 has no
sizing recovery on the routed database; its power is that of the clock
tree and the register clock gates alone (record "Power by group and unit
of release 1.2").

Passes of the record run
========================

The record run on a clean checkout of commit 7811a19 took the routed
database and the scan ECO of the first one (same files, content-hashed
stages), and its functional and shift passes gave the same figures as
above:

.. list-table::
   :header-rows: 1

   * - database (pass)
     - setup WNS / TNS at slow (ns)
     - hold slow / fast (ns)
   * - ``eco_scan`` (routed, before the ECO)
     - -0.521 / -35.9
     - 0.112 / 0.007
   * - ``eco_func`` (func)
     - +0.061 / 0.0
     - 0.124 / 0.036
   * - ``eco`` (shift)
     - +0.061 / 0.0
     - 0.124 / 0.051

SRAM clocks and electrical limits after the passes
==================================================

The record run on commit 7811a19 went on through the late weak-driver
pass, the final database and GDS, and ``make signoff``. Two items failed
there, and that run was stopped to fix them:

* ``scripts/check_clocks.tcl`` failed the point FIFO's SRAM: its clock
  pins came 0.225 ns ahead of the register median, under half the planned
  0.5 ns. The clock tree stage had already put it only 0.204 ns ahead
  (its log), at the end of a branch of six buf_8 repeaters and a buf_4
  leaf from a tree net about 1,300 um away. The stage aims a branch by a
  prediction of 0.12 ns a stage, and these seven stages took more; why
  the prediction missed by this much on this branch was not traced.
* Sign-off's electrical check found two SRAM BIST read enables over the
  macro's slew limit (``A_BIST_REN`` of front bank 1 and back bank 3, 1.68
  and 1.44 ns at slow, a ``buf_1`` driving 300 um to a buffer and the
  pin) and one register output (``register_address[7]`` of the
  configuration registers) at 319 fF against 300. In release 1.1 the
  second functional pass repaired such nets after the shift pass; that
  pass is no longer run.

The rest of that sign-off run had passed before it was stopped, power at
61.9 mW on the workload at typical among them (the sum of its
``power/instances.tsv``), and its drc and lvs had not finished.

A stage of its own, ``flow/eco_clock.tcl`` (make's ``eco_clock``, between
the late pass and the final database), now does both on the routed
database. Each SRAM clock pin on ``clk_core`` whose branch comes less than
``SRAM_ADVANCE_MIN_NS`` (0.35 ns) ahead of the register median at slow has
its branch's repeaters and leaf sized up to buf_16 in place, and then
slew and capacitance are repaired as in the functional pass
(``repair_design``, ``upsize_slew_drivers``, ``split_long_nets``), then
hold. The script repeats the ECO session of ``flow/eco.tcl`` (setup,
parasitics, legalizing and rerouting the changed nets) rather than adding
a mode to it, so that the content hash of the ECO passes, which covers
``flow/eco.tcl``, kept the passes the record run had built; the two
copies are a weakness to merge.

On the record run's database five branches were below 0.35 ns at slow
(back banks 1 and 2, front banks 0 and 1, the point FIFO) and 24 of their
buffers were sized up: the point FIFO went from 0.224 to 0.378 ns ahead
and back bank 1 from 0.250 to 0.392 ns at slow, in the stage's session.
The electrical repair inserted 6 buffers in 85 nets and split 5 long nets,
one hold buffer followed, and 52 nets were routed again. Setup stayed at
+0.061 ns and hold at 0.051 ns on the stage's estimate
(``logs/eco_clock.log`` of the record run of commit d3ef24c).
