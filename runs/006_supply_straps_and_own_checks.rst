==========================================
Supply pad straps, stitcher and own checks
==========================================

These runs changed the power grid and the scan stitcher, which both act
before placement, and gave the routed chip two more own checks: signal
layers and the negative gate-level runs. The floorplan and placement stages
were rerun from the synthesized netlist of the current build in a separate
build folder, with the committed flow scripts and the new ``flow/pdn.tcl``,
``flow/scan.tcl`` and ``flow/eco_scan.tcl``. The routed figures below come
from the current ``build/chip/final.odb`` and ``final.v``, which still have
the old grid and the scan ECO's chain order.

Supply pad straps
=================

pdngen joins the core ring to the pad ring's abutted rail beside most pads,
but no strap of the core grid landed on a VDD pad. The VDD pad's rail has a
TopMetal2 shape, and pdngen straps a pad only on the layer above its rail.
On the north and south sides its straps also end 2 um short of the ring, so
they join the pad ring's rail and nothing else. The shift IR check therefore
fed VDD from landings next to each pad and took the pad ring's rail as ideal
in between.

``flow/pdn.tcl`` now adds one strap from each core supply pad's rail to its
own ring, in the widest stretch of the pad that no other net and no via
uses, up to 20 um wide. VDD reaches the outer ring on TopMetal2 and lands on
the VDD pad's own TopMetal2 rail. VSS crosses under the VDD ring on
TopMetal1 on the north and south sides and on TopMetal2 on the east and
west. Vias are added where a strap meets its ring or rail on the other
layer::

   pdn: u_pad_vdd_east joins the VDD ring on TopMetal2, 16.98 um wide
   pdn: u_pad_vdd_north joins the VDD ring on TopMetal2, 20.00 um wide
   pdn: u_pad_vss_north joins the VSS ring on TopMetal1, 20.00 um wide
   pdn: u_pad_vss_east joins the VSS ring on TopMetal2, 10.06 um wide

``scripts/ir_shift.tcl`` now feeds each rail only at straps that join a
supply pad's rail to the ring, and fails when a supply pad has none. No
source stands on the pad ring's rail beside a pad any more.

.. list-table::
   :header-rows: 1

   * - database
     - script
     - VDD fed at
     - VSS fed at
     - VDD drop
     - VSS drop
   * - routed, old grid (109.0 mW in shift)
     - previous
     - pad ring beside each VDD pad
     - 4 pads
     - 9.6 mV, 0.80%
     - 9.4 mV, 0.79%
   * - routed, old grid
     - new
     - no pad: fails
     - east and west pads only: fails
     - not analysed
     - 15.6 mV, 1.30%
   * - placed, with the straps (157.0 mW in shift)
     - new
     - 4 pads
     - 4 pads (6 straps)
     - 12.1 mV, 1.01%
     - 12.0 mV, 1.00%

The placed database has no clock tree and placement parasitics, so its
power differs from the routed one and its drop is no routed figure. The
routed drop with the straps comes with the next full build.

The floorplan stage took 20 s instead of 11 s. ``check_power_grid`` finds
every shape of ``VDD`` and ``VSS`` connected, as it did before, because it
counts the pad rails as connections. The straps were checked in the
database, where each joins its pad's rail and its ring on one layer or
through a via, and in the layout picture of the floorplan. They have not
been through the kit's DRC, which runs only on the final GDS.

Scan stitcher
=============

The stitcher kept synchronizer stages off the end of a chain only. In
chains 0 and 6 the flop in front of the lockup latch was a pointer
synchronizer's first stage, which sign-off's crossing check rejects, and the
scan ECO moved the second stage in between after routing. The stitcher now
keeps synchronizer stages off the end of each clock's part of a chain. It
finds them by the stage names of the synchronizer wrappers (``stage1``,
``stage2``), so ``u_reset_ctrl/u_core_release_io`` is covered as well.

The placement stage with the new stitcher gives the same chain order as the
routed hand-off file, element for element, and the same placed figures as
the run from a clean checkout (setup -0.091 ns, hold -0.538 / -0.223 ns,
54.7%). The scan ECO on ``build/chip/routed.odb`` with that chain file
reports::

   scan ECO: 0 moves

It now routes again only when it has moved something. Its antenna loop is
kept. On that database the loop found the three antenna faults that the
first detailed route had left, and its first repair route was stopped at
the 45-minute limit of the test, on one thread, so the stage was not seen
to its end.

Signal layers
=============

``scripts/check_top_layer.tcl`` decodes every signal net's routed wire and
special wiring and fails on any wire point above Metal5 or any via to
TopMetal1 or TopMetal2. Signal ports above Metal5 must lie on a bond pad.
On the routed chip::

   signal wire length by layer (um): Metal1 0, Metal2 1360956, Metal3 1878102, Metal4 1366633, Metal5 1096332, TopMetal1 0, TopMetal2 0
   signal vias by cut layer: Via1 326031, Via2 313002, Via3 57483, Via4 19174, TopVia1 0, TopVia2 0
   signal port shapes above Metal5: 62, 0 of them off the 76 bond pads
   check_top_layer: pass

On a copy with one TopMetal1 wire added to ``u_core/scan_enable`` (a path
across the net's pins, appended with ``dbWireEncoder``)::

   above Metal5: 2 wire points, 0 vias
     u_core/scan_enable: TopMetal1
   FAIL 2 signal wire points and 0 vias above Metal5

It exited with status 1, and so did a copy with one via from Metal5 to
TopMetal1 on the same net (``above Metal5: 0 wire points, 1 vias``). The
check takes 35 s on the routed chip.

Gate-level negative runs
========================

``scripts/gate_sim.sh bist-fault`` forces read bit 5 of front bank q2 to 1
in the BIST testbench, and ``scan-break`` ties the scan input of the middle
flop of chain 3 low in a copy of the netlist. Each passes only when its
bench fails with that fault alone. On ``build/chip/final.v``::

   MBIST_STATUS 4004 after 220.6 us, functional hold 25666 core cycles
   ERROR MBIST_STATUS fail bit 2 (front bank q2) is 1
   GATE BIST-FAULT PASS: BIST reported front bank q2 alone through the TAP (108 s)

   GATE SCAN-BREAK PASS: chain 3 fails with the scan input of u_core/g_lane[0].u_lane/u_auction/pair_low_value[14]$_DFF_PN0_ tied low, the other 7 shift clean (133 s)

With the force taken out of a copy of the bench, the ``bist-fault`` run
failed, as ``make signoff`` must when a planted fault goes unseen.
``reports/gate_negative_final.txt`` keeps the summaries.

The own checks of ``scripts/signoff.sh``, without the sign-off command,
then ran in a separate build folder on the current routed chip (14.6 min on
one or two threads):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan_routed``, ``top_layer``
     - pass
   * - ``gate_reset``, ``gate_bist``, ``gate_bist_fault``, ``gate_scan_break``
     - pass
   * - ``ir_shift``
     - fails, no strap on the VDD pads of the old grid
   * - ``clocks``
     - fails outside ``make``, see Open
   * - ``gate_scan``
     - failed because ``scripts/gate_sim.sh`` was edited while it ran; run
       again alone, it passed (138 s)

Open
====

* ``ir_shift`` fails on the current routed database, whose grid has no
  supply pad straps, until the flow is rebuilt with the new
  ``flow/pdn.tcl``.
* The straps and their vias have not been through DRC, and the routed IR
  drop with them has not been computed.
* Run outside ``make``, ``scripts/signoff.sh`` fails ``check_clocks``,
  which takes ``SRAM_CLOCK_ADVANCE_NS`` and ``build/chip/placed.odb`` from
  the Makefile's stages.
