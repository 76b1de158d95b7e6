=====================
Scan enable in shift
=====================

Scan enable is ``sp_throttle`` gated by ``test_mode``, and it drives the
``SCE`` pin of every scan flop and the test enable of every clock gate.
Until revision 4 the shift and capture modes held ``sp_throttle`` by case
analysis (1 and 0) and func and bist held ``test_mode`` at 0, so the tree
from the pad had a constant in every mode and no check covered the change
of the enable between shift and capture. Revision 4's ``shift.sdc`` leaves
``sp_throttle`` free, with the 16 ns window of the other shift pins
(timing constraints, Port budgets), and the chip test document gives the tester's
settle time (Scan, Shift and Capture).

Probe on revision 3's clock tree database
=========================================

The shift mode was measured with the scan enable free on the clock-tree
database of commit 6030ee8 (``build/chip/cts.odb``, after the flow's own
shift hold repair), in an OpenROAD session that reads ``shift.sdc`` as
``flow/shift_hold.tcl`` does, with placement parasitics. The enable reaches
10,453 ``SCE`` pins, 18 of them on clock gates. The 101 spare flops, whose
clocks are tied, are not timed.

.. list-table:: Shift mode on that database, worst slack in ns
   :header-rows: 1

   * - figure
     - enable held at 1
     - enable free
     - enable free, after hold repair
   * - setup, slow
     - 0.225
     - 0.225
     - 0.225
   * - hold, slow / fast
     - 0.055 / 0.015
     - -0.893 / -0.726
     - 0.054 / 0.050
   * - enable setup, slow / fast
     - not timed
     - 16.982 / 20.622
     - 15.824 / 20.212
   * - enable hold, slow / fast
     - not timed
     - 0.484 / -0.174
     - 1.510 / 0.197
   * - hold violations
     - 0
     - 10 (9 ``SCE`` pins)
     - 0

The nine ``SCE`` pins that miss hold belong to point FIFO flops beside the
south pads, which the enable reaches in 1.5 ns at fast while their clocks
arrive at 1.7 ns. The tenth miss is the functional throttle register behind
the same pad (``u_output_port/throttle``), because shift gives the pin a
minimum of 0 where func gives 2 ns. The repair (``repair_timing -hold
-hold_margin 0.05 -max_buffer_percent 3``) inserts 4 buffers, against 1
with the enable held. One of them is a delay cell (``sg13g2_dlygate4sd3_1``)
between the pad and the enable gate, which serves the whole tree. Every
other path of the mode keeps its slack, and no functional path fails. At
slow the enable reaches its last ``SCE`` pin 8.1 ns after it changes at the
pin, and the delay cell adds 1.2 ns to that.

On the database from before the shift repair (``build/chip/cts_tree.odb``)
the same repair inserts 190 buffers with the enable free and 187 with it
held. After the repair func and capture keep their worst slack on placement
parasitics (func setup -0.247 ns at slow on both databases, ahead of the
global-route repair), and the throttle register's setup slack in func falls
from 7.484 to 5.020 ns. ``signoff run --early`` on ``cts.odb`` passes
the sdc, constrained and exceptions checks in every mode with this SDC, and
times 132,477 endpoints against 122,023 with the enable held. The
global-route stage and sign-off's own timing on extracted parasitics were
not run with it.
The probe scripts and logs were scratch files outside the repository; the
figures of revision 4 itself come from its sign-off run (run record "First
build of revision 4").
