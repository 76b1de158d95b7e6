=====================================================
Fill registers ahead and useful skew in the lanes
=====================================================

The release 1.2 flow on the files of commit ae86e4f failed its
global-route gate at -0.699 ns in func, capture and bist at slow (run
record "Clock tree of small buffers"). This record traces the cause and
follows the two clock tree changes that closed the gate.

Cause
=====

The failing paths were read on the global-routed database of that run
(``grouted.odb`` with its scaled SPEF files, one OpenSTA session, paths
grouped by start register). All 1,401 failing paths of lane 0 started at
its ``fill_row`` registers (worst -0.699 ns) and 60 more at
``fill_remaining`` (-0.513 ns); lane 2 had 88 from ``fill_row`` (-0.194
ns) and lane 1 had 15 (-0.068 ns). No other lane register started a
failing path. The fill row is a one-hot select over the eight front
clusters; the selected cluster goes through the cost row against the eight
back clusters into the auction, 44 levels in one cycle.

Three things made lane 0 the worst:

* Its fill registers sat on leaves that the tree builder clocked late:
  3.20 to 3.24 ns at slow, against 2.82 ns at the leaf of the capturing
  price register, so the clock took 0.42 ns from the path (0.12 ns net of
  reconvergence pessimism).
* The path runs across the lane's fence, from the fill registers at its
  north-east corner (x 1,113, y 1,073 um) out to y 1,217 um and back to the
  price register at x 748, y 832 um. A ``nand3_1`` drives 0.050 pF over
  100 um at 0.69 ns of slew; the kit has no stronger three-input NAND.
* The repair rounds on global-route parasitics do not win the detour back.
  Each round's repair reached about -0.30 ns on its own estimate and each
  reroute returned about -0.74 ns (-0.733, -0.747, -0.738 before the three
  rounds). Removing the 331 chains of single-load buffers that the repair
  had left (a trial on the same database) changed the worst slack by
  nothing (-0.656 ns before and after in that session).

The fill registers' own inputs are one level of logic from
``fill_remaining`` and ``fill_row``, with 3.08 ns of setup slack in lane 0,
and the hold slack into them was 1.16 ns at fast. The price registers
launch with 0.75 ns of slack. Both sides of the failing paths had room for
skew.

Changes
=======

Both are in ``flow/cts.tcl``, after the clock gates are moved and before
the stage's timing repair.

* Fill registers ahead (``FILL_CLOCK_ADVANCE_NS``, 0.5 ns). Each lane's 15
  fill registers are taken off their leaves and clocked from a branch off
  the lane gate's output, aimed at 0.5 ns ahead of the median of the lane's
  other registers. They stay behind the lane gate. With the 300 um buf_8
  branches of the SRAM taps they came only 0.10 to 0.28 ns ahead, from 400
  to 490 um away, so they take the gate branches' 600 um spacing and buf_16
  repeaters.
* Useful skew on the capture leaves (``SKEW_TARGET_NS`` 0.45,
  ``SKEW_KEEP_NS`` 0.6, ``SKEW_MAX_STAGES`` 4). Every lane leaf whose
  registers end a path with under 0.45 ns of setup slack at slow, on
  placement parasitics, gets one to four ``sg13g2_buf_1`` stages ahead of
  it (``skew_delay_*``), about 0.1 ns each, to lift that slack to 0.45 ns.
  The delay is bounded so that the paths its registers launch and the hold
  into them, at slow and at fast, keep 0.6 ns each. The target covers the
  0.37 ns that global routing costs these paths over placement parasitics.

Runs
====

The clock tree stage and the global-route stage ran under make, 8
threads; the stage figures are the flow's own reports
(``reports/cts_summary.txt``, ``reports/groute_gate.txt``) and the
stage logs. The lane fill path slacks after the tree are from an OpenSTA
session on each run's ``cts_tree.odb`` with placement parasitics (paths
from each lane's fill registers, worst slack at slow).

.. list-table::
   :header-rows: 1

   * - files
     - fill registers ahead of the lane median (lanes 0 / 1 / 2)
     - lane fill paths after the tree (ns)
     - stage setup WNS at slow (ns)
   * - commit ae86e4f
     - none (fill registers at the median)
     - not measured; global route -0.699 / -0.068 / -0.194
     - clock tree -0.283 (``sp_data``); global route -0.699 (gate failed)
   * - fill branches of 300 um, buf_8 (stopped after the tree)
     - 0.17 / 0.10 / 0.28 ns
     - not measured
     - not measured
   * - fill branches of 600 um, buf_16 (commit 0c8a12a)
     - 0.25 / 0.16 / 0.33 ns
     - +0.076 / +0.406 / +0.101
     - clock tree -0.283 (``sp_data``)
   * - and useful skew, 48 leaves, 119 stages (commit 6eb73df)
     - 0.25 / 0.16 / 0.33 ns
     - +0.434 / +0.469 / +0.415
     - clock tree -0.283 (``sp_data``); global route +0.007 (gate passed)

The global route of commit 6eb73df (the record run's stage) started its
first repair round at -0.728 ns on the dispatcher's ``load_step`` to the
front group registers, through ``inv_1`` and ``nor2_1`` cells driving
seven loads each before any repair, and reached -0.116 and -0.080 ns
before the second and third rounds. The gate passed:

::

   global route overflow 0
   func     slow  setup wns    0.007 ns  tns       0.0 ns  hold wns    0.115 ns
   func     fast  setup wns    4.134 ns  tns       0.0 ns  hold wns    0.022 ns
   shift    slow  setup wns    0.234 ns  tns       0.0 ns  hold wns    0.115 ns
   shift    fast  setup wns    4.134 ns  tns       0.0 ns  hold wns   -0.015 ns
   capture  slow  setup wns    0.107 ns  tns       0.0 ns  hold wns    0.115 ns
   capture  fast  setup wns    4.134 ns  tns       0.0 ns  hold wns    0.022 ns
   bist     slow  setup wns    0.007 ns  tns       0.0 ns  hold wns    0.115 ns
   bist     fast  setup wns    4.134 ns  tns       0.0 ns  hold wns    0.022 ns
   groute gate: pass

No unit has a failing endpoint at global route. The shift-mode hold miss
at fast (-0.015 ns) is left to the shift pass of the post-route ECO, as in
release 1.1. The stage counts 1,658 register clock pins over 150 ps at
slow (166 ps worst, a dispatcher register), on global-route parasitics;
sign-off's limit of 150 ps is at typical.

Not done
========

* The skew buffers are plain ``buf_1`` stages in the clock network, so
  they draw clock power on every lane edge; their share is in the release
  1.2 power record.
* The fill registers' branch hangs on the lane gate's output beside the
  lane tree's root buffer, which loads the ``slgcp_1`` gate: its output
  slew at slow is 0.236 ns in lane 0 (placement parasitics, clock tree of
  commit 0c8a12a).
