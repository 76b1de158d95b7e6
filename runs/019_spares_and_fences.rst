===========================================
Spare cells, IDCODE version ties and fences
===========================================

Release 1.1 has no spare cells, so no fix can be made in metal alone, and
its IDCODE version is a constant that synthesis folds into the capture
logic. This run adds both for the 1.2 base, rebalances the lane fences and
corrects the utilization line of the stage summaries. Everything below was
run on a copy of the files of commit 08f6e8b with these changes, from
synthesis through the clock tree stage, on 4 threads, in a build folder of
its own.

IDCODE version ties
===================

``jtag_tap`` now takes the four version bits from kit tie cells,
``u_version_tie_0`` (a tie-high, bit 28) to ``u_version_tie_3``. Synthesis
keeps them as cells, each driving the capture gate of its ``dr_shift``
bit::

   sg13g2_tiehi u_version_tie_0 (.L_HI(\version[0] ));
   sg13g2_nand4_1 _366_ ( ... .D(\version[0] ), .Y(_169_));

The floorplan's ``repair_tie_fanout`` gives each tie load a new cell named
after the load, which lost the four names, so the version ties are
dont_touch while it runs and free again afterwards. The floorplan database
holds the four cells under their own names, each with its single load.

The netlist grows by 39 cells and 176 um2 (81,307 cells and 1,123,471 um2
in ``reports/synth_cells.txt``, against 81,268 and 1,123,295). The value
read is still ``0x105B0001``:

* the TAP unit testbench passes (``tb/unit/run_test_tb.sh``, which now
  reads the kit's cell models). On a copy of ``rtl/`` with
  ``u_version_tie_1`` made a tie-high it fails three checks with
  ``FAIL IDCODE after rst_n: seen 305b0001, expected 105b0001``;
* ``signoff run --only lock,design,bench`` passes all 17 bench items,
  ``test=jtag,seed=11`` among them;
* ``scripts/lint_rtl.sh`` passes, and the BIST status testbench passes.

Spare cells
===========

The placement stage puts a spare group on every point of a 170 um grid
that falls on a row, after the chains are stitched and before timing
repair and legalization. A group holds two ``inv_1``, two ``nand2_1``, two
``nor2_1``, a ``mux2_1``, a ``buf_4`` and an ``sdfrbp_1``, and three
``tielo`` cells that take every input, at most eight loads each (the kit's
fanout limit). Outputs are left open. Gates, ties and tie nets are
dont_touch. The flop is left free, since the tree builder stops on a
dont_touch flop. Instances are named ``spare_<group>_<cell>_<n>``.

From ``reports/spare_cells.txt`` of the placement, which lists every cell
with its master, place and region (its first lines are in
``runs/reports/spare_cells_placed.txt``):

.. list-table:: Spare cells by master and region
   :header-rows: 1

   * - master
     - rest of the core
     - lane 0
     - lane 1
     - lane 2
     - total
   * - ``sg13g2_inv_1``
     - 82
     - 40
     - 40
     - 40
     - 202
   * - ``sg13g2_nand2_1``
     - 82
     - 40
     - 40
     - 40
     - 202
   * - ``sg13g2_nor2_1``
     - 82
     - 40
     - 40
     - 40
     - 202
   * - ``sg13g2_mux2_1``
     - 41
     - 20
     - 20
     - 20
     - 101
   * - ``sg13g2_buf_4``
     - 41
     - 20
     - 20
     - 20
     - 101
   * - ``sg13g2_sdfrbp_1``
     - 41
     - 20
     - 20
     - 20
     - 101
   * - ``sg13g2_tielo``
     - 123
     - 60
     - 60
     - 60
     - 303

That is 101 groups and 909 spare cells, 0.90% of the placed chip's other
cells and 1.1% of the synthesized ones, with 16,493 um2 of cell area
including the ties.

The flop's clock pin is tied low with its other inputs. We tried two
connections on the placed database of release 1.1, with 84 groups on a
190 um grid:

.. list-table::
   :header-rows: 1

   * - clock pin of the spare flop
     - openroad ``check_setup``, func
     - sign-off ``--early``
     - clock tree
   * - tied low
     - ``There are 84 unclocked register/latch pins``
     - constrained passes, ``0 register clock pins have no clock``
     - none
   * - from a spare clock gate (``slgcp_1``) held off
     - no unclocked pin
     - not run
     - one gate clock pin a group on the ``clk_core`` tree

Sign-off takes the tied clock without any entry, and the flop neither
toggles nor loads the tree, so the tied clock stays. The clock gate would
have put 101 clock pins on the tree for nothing. On the placed database
of this run the early run passes again (below), and openroad's own
``check_setup`` lists the 101 spare flops as unclocked, which the flow's
checks do not judge.

The clock tree stage does not yet take a tied clock pin. Its median
register arrival reads the clocks of every register clock pin and stopped
with ``[ERROR STA-2200] get_property object is null`` on the first spare
flop. With that loop passing over pins that have no clock, the stage runs
through (Clock tree stage, below).

Lane fences
===========

The 86% given for the lanes in the record "Last setup endpoint by a late
ECO pass" equals the whole-core utilization line of the stage summaries,
which counted filler cells (below). Measured as the cells whose centre
lies in a fence over the fence's rows, the lanes of release 1.1 were at 50
to 60% when placed and at 55 to 66% on the final database. The cells
around the xnor2_1 that the late pass buffered are denser: 93% within
20 um of it, when placed and at the end (a query of the same measure). The middle fence was the densest
of the three. It is 123 um shorter than the outer two for the same logic,
and at global placement its cells took 0.59 of its free area by the
placer's own count, its whole target density.

The middle fence was widened into the outer two until all three held
the same row area (45.6 um on each side). This was reverted after the
release 1.2 run (see "Reverted" below). A fence cannot usefully be sized
for 70%: the placer
fills every region to the same target density (0.59 here), so a fence
above it cannot be placed, and the local density inside the lanes follows
that target rather than the fence size. The outline, macros and pad ring
are unchanged.

.. list-table:: Fence utilization, cells over the fence's rows
   :header-rows: 1

   * - lane
     - release 1.1 fence
     - placed
     - new fence
     - at global placement
     - placed
   * - 0
     - 766 x 777 um, 594,224 um2
     - 50.8%
     - 721 x 777 um, 558,894 um2
     - 46.5%
     - 54.1%
   * - 1
     - 765 x 654 um, 500,753 um2
     - 59.9%
     - 857 x 654 um, 552,376 um2
     - 47.0%
     - 55.0%
   * - 2
     - 766 x 777 um, 594,194 um2
     - 50.1%
     - 721 x 777 um, 558,855 um2
     - 46.4%
     - 53.6%
   * - rest of the core
     -
     - 41.0%
     -
     -
     - 41.2%

"Release 1.1" is ``build/chip/placed.odb`` of release 1.1 with its own
boxes, "at global placement" counts the lane's own cells before repair,
and "placed" counts every cell, spares and repair buffers included
(``reports/place_fences.txt``, ``scripts/check_placed.tcl``). A query of
40 um windows inside the release 1.1 boxes finds the placed density
peaking at 0.88 to 0.92 per lane, against 0.86 to 0.89 in release 1.1.

Global placement found every region feasible (no ``GPL-0301``), but on the
new netlist it reports a divergence and keeps an earlier snapshot::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.154062, HPWL increase: 50.8697%.
   [WARNING GPL-0999] Revert to iter:  438 overflow: 0.193 HPWL: 5750110904

A placement of the same netlist with the fences of release 1.1 diverges at
the same iteration (overflow 0.194), so it does not come from the fences.
Release 1.1 converged to 0.10. Legalization then moved cells 3.7 um on
average and 225.8 um at most, against 3.1 and 225.8 um in release 1.1.

Utilization in the stage summaries
==================================

The global-route summary of release 1.1 gave ``utilization 86.1 %`` from
3,003,843 um2 of cells, of which 1,393,024 um2 are the filler cells that
global routing places. The pads and bond pads were never counted. The
summary now counts the core's cells without fill, and the macros inside
the core, and gives fill and the pad ring on lines of their own. On the
databases of release 1.1:

.. list-table::
   :header-rows: 1

   * - database
     - cells (um2)
     - filler cells (um2)
     - utilization before
     - utilization now
   * - placed
     - 1,438,745
     - 0
     - 56.5%
     - 56.5%
   * - global route
     - 1,610,819
     - 1,393,024
     - 86.1%
     - 59.7%
   * - final
     - 1,615,649
     - 1,388,194
     - not reported
     - 59.8%

The pad ring (pads, corners, pad fillers and bond pads) takes 2,218,480 um2,
and 2,258,380 um2 on the final database with the bond pads of our own.

Placement
=========

Slow corner, estimated parasitics and ideal clocks, ``reports/place_summary.txt``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - new netlist, release 1.1 fences
     - this run
   * - setup WNS / TNS (ns)
     - -0.169 / -2.1
     - -0.202 / -5.0
     - -0.143 / -1.6
   * - worst path of lanes 0, 1, 2 (ns)
     - -0.107, -0.169, -0.043
     - -0.195, -0.152, -0.202
     - -0.053, -0.011, -0.143
   * - hold slow / fast, ideal clocks (ns)
     - -0.562 / -0.228
     - -0.562 / -0.228
     - -0.562 / -0.228
   * - cell area (um2), utilization
     - 1,438,745, 56.5%
     - 1,454,173, 56.8%
     - 1,455,862, 56.8%
   * - stage time on 4 threads
     - not timed
     - 6 min 57 s
     - 6 min 42 s

The middle run is the same netlist and spares with the fences of release
1.1, placed only to tell the fence change from the rest. The worst path is
in lane 2's auction (``fill_row[6]`` to ``price[17]``, 40 levels). One
read path of the point FIFO into its BIST comparator shows -0.074 ns with
ideal clocks, and +0.353 ns once the tree clocks the SRAM ahead of its
registers (below). The flow's checks at the end of the stage pass (no
unconstrained endpoint, no open supply pin, both grids whole), and
``scripts/check_placed.tcl`` holds::

   lane 0 fence 721 x 777 um, 54.1% of its rows
   lane 1 fence 857 x 654 um, 55.0% of its rows
   lane 2 fence 721 x 777 um, 53.6% of its rows
   rest of the core 41.2% of its rows
   909 spare cells in 101 groups, 0.90% of the other cells
   check_placed: floorplan and scan targets held

The chains hold 1,266 or 1,267 flops each, as before, with no spare on
them. ``signoff run --early`` on the placed database ends SIGNOFF PARTIAL
with lock, constrained (33 items), exceptions and sdc passed.

The new checks in ``scripts/check_placed.tcl`` fail on bad inputs. On the
placed database of release 1.1 (no spares) they report
``spare cells are 0.00% of the cells, planned about 1%`` and a fence
without a spare group for each lane. On a copy of this run's database
with the dispatcher's cells moved into lane 1's fence, one spare input
disconnected and one spare tie cell's dont_touch cleared, they report::

   lane 1 fence at 92.1% of its rows, above 70%
   spare cell spare_7_tie_1 is not dont_touch
   spare input spare_5_nand2_1/B is driven by none, not a tie cell

Clock tree stage
================

The tree stage of commit 08f6e8b, with its median register arrival passing
over clock pins that have no clock, ran on this placement in 5 min 25 s on
4 threads, tree and shift hold repair. The SRAM taps and the south output
branch were built as before.

.. list-table:: Clock tree stage at slow (``reports/cts_summary.txt``)
   :header-rows: 1

   * - figure
     - release 1.1
     - this placement
   * - setup WNS / TNS (ns)
     - -0.211 / -1.2 (``sp_data[0]``)
     - -0.206 / -1.2 (``sp_data[5]``)
   * - hold slow / fast (ns)
     - 0.040 / 0.047
     - 0.019 / 0.047
   * - clock pins over 150 ps
     - 0
     - 0
   * - cell area (um2), utilization
     - 1,584,292, 59.2%
     - 1,604,060, 59.6%

With propagated clocks the worst lane path (lane 0's auction into
``price``) has +0.008 ns, against +0.038 ns on the tree of release 1.1
timed the same way, and the point FIFO's comparator path has +0.353 ns
(+0.375 ns). All 1,212 spare cells are still in the database after the
tree and the shift hold repair, the 1,111 dont_touch ones among them. The
tree changes made for release 1.2 since commit 08f6e8b were not part of
this run.

Not checked
===========

Equivalence and LVS need the routed chip and were not run. The placed
netlist (``placed.v``) holds every spare with its tie inputs and no output
connection, and the finish stage leaves out only fill cells when it writes
``final.v``, so both will see the spares. The gate-level scan
simulation's preparation now leaves the spare flops out of its count of
chain flops (``tests/gate/prepare.py``). On the placed netlist that count
is 10,133, as the chain file lists, where the old one gave 10,234. The
simulation itself was not run. The clock tree
stage ran only on a copy whose median register arrival passes over pins
without a clock. Sign-off's clocks and electrical checks on the tie nets
and the tied clock pins need the routed chip. Routing, power and the late ECO
that the fence change is meant to help were not run, so the routed timing
of release 1.2 decides it.

Reverted
========

The release 1.2 run placed the gated netlist with the widened middle fence
and built its clock tree, and the global route of the next stage
overflowed (``GRT-0116``). A global route of its clock tree database with
ten congestion iterations left 24 overflows (Metal2 1, Metal3 7, Metal4 5,
Metal5 11), all at x 1130 to 1145 um and 1872 to 1894 um and y 1370 to
1540 um: the channels between the inner edges of the two cluster FIFOs and
the middle fence, which reaches up between them. The widening had taken
45.6 um of each channel. The fences are back to the boxes of release 1.1,
and the 70% check of ``scripts/check_placed.tcl`` stays.

