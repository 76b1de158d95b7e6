============================================
Cost row register in the lanes (revision 3)
============================================

Release 1.2 met the lanes' fill path only with its fill registers clocked
0.5 ns ahead and up to four ``buf_1`` delay stages on 48 lane clock leaves
(run record "Fill registers ahead and useful skew in the lanes"). Revision
3 takes both out of the clock tree, so the path has to close in the RTL.
This record gives where the depth is, where the register went and the
slack of both halves.

Path before the change
======================

The lane was synthesized alone with the flow's synthesis settings and timed
in OpenSTA at slow with an ideal 8.316 ns clock, 0.25 ns of uncertainty
and no wires. The same path was read on release 1.2's placed database
(``placed.odb`` with placement parasitics and ideal clocks). The worst
path runs from ``fill_row[3]`` through the front cluster select and the
cost row into the starting prices (``u_auction/price[60]``).

.. list-table::
   :header-rows: 1

   * - point on the path
     - lane alone, no wires: stage, arrival
     - release 1.2 placed, ideal clocks: stage, arrival
   * - ``fill_front`` (cost row input)
     - 6, 1.30 ns
     - 5, 1.69 ns
   * - cost row outputs (``fill_cost``, ``fill_pairs``)
     - 31, 3.48 ns
     - 26, 5.53 ns
   * - ``price`` register
     - 50, 5.65 ns (slack +2.19 ns)
     - 37, 7.84 ns (slack -0.17 ns)

The cost row holds 3.8 of the 7.8 ns on the placed path, and placement
adds about 2.2 ns to the unplaced figure. A register on ``fill_front``
would have left the second half at about +1.1 ns on release 1.2's
placement, and writing the cost matrix straight from the cost row (with a
register before the starting prices only) left that path at +0.55 ns.

Change
======

The cost row's outputs are registered with the row select, the write
enable and the last-row flag (``staged_cost``, ``staged_pairs``,
``staged_row``, ``staged_write``, ``staged_last`` in ``match_lane``), and
the auction takes its fill inputs and its start from them, one cycle after
the fill state. That is 98 flops a lane on the lane clock. They change for
the last time in the first auction cycle, while ``busy`` holds the lane
gate open, and the cost gate opens one cycle later than before. The empty
group still starts the auction from ``load_end``.

Runs
====

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane alone, no wires: ``fill_row`` to the register
     - (one path, +2.19 ns to ``price``)
     - +4.40 ns (30 stages)
   * - lane alone, no wires: register to ``price``
     -
     - +5.34 ns (21 stages)
   * - revision 3 placed (``make place`` of commit d2c2aa0's RTL), ideal
       clocks: into the register, lanes 0, 1, 2
     -
     - +1.207, +1.138, +1.359 ns
   * - the same: from the register into the auction, lanes 0, 1, 2
     -
     - +3.703, +3.704, +3.408 ns
   * - worst setup at placement, whole chip, ideal clocks
     - 
     - +0.017 ns (point FIFO BIST compare, an SRAM read)
   * - full group, lane testbench (8 seeds)
     - 72 cycles
     - 73 cycles (budget 80)
   * - one-cluster group, lane testbench
     - 9 cycles
     - 10 cycles (budget 17)
   * - sign-off bench throughput, three runs
     - 20.04
     - 20.04, 20.04, 20.04
   * - lane area, synthesized
     - 53,254 um2
     - 56,768 um2

The first half keeps the cost row and has the smaller margin on the placed
chip (+1.14 ns in lane 1); release 1.2's global routes cost these paths
about 0.37 ns over placement parasitics. The lane testbench now asserts
both budgets (80 cycles for a full group, 17 for a group with one front
cluster and at most one back cluster) and fails when fewer than two
one-cluster groups were timed; each assertion was seen to fail on a
lowered budget (72 and 9). The lane clock testbench expects the cost
clock one cycle later, and fails 798 checks on release 1.2's RTL.

Not run: the lane alone was timed without the chip's clock tree, and the
placed figures come from one placement.
