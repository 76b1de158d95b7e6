===================================
TopMetal2 space beside wide lines
===================================

This record covers the kit's recommended rule TM2.bR on revision 7's
TopMetal2, the own check that holds the chip to it and its cases, the
markers of release 1.8's floorplan, the supply ring and pad straps that
meet the rule, and the part of the build of commit 8caa85a that has run.

The rule
========

TM2.bR (design rules, TopMetal2): the space between two TopMetal2 lines of
which at least one is wider than 5.0 um, over a parallel run of more than
50.0 um, is at least 5.0 um. Sign-off's ``drc`` leaves the kit's
recommended rules out. The kit's KLayout deck holds the rule as a
separation between all of TopMetal2 and its wide part, and run on the
cases below it marked a 2.2 um line 2 um beside a 10 um one but not two
10 um lines 2 um apart (``run_drc.py --table=topmetal2``, recommended rules
on, on the two layouts of ``tests/drc/topmetal2_cases.py``'s first two
cases: 0 TM2.bR markers for the two wide lines, 1 for the wide and the
narrow one).

``scripts/check_topmetal2_space.py`` checks the rule on a GDS: drawn
TopMetal2 of the whole hierarchy merged flat, every pair of facing edges
under 5.0 um apart whose projection on each other is more than 50.0 um,
kept where either edge runs along the wide part (the shapes left after
sizing down and up by 2.5 um). It fails on any marker, and on a GDS
without the top cell or without TopMetal2. ``scripts/check_topmetal2_space_cases.sh``
runs it on seven layouts (``tests/drc/topmetal2_cases.py``), in CI as step
``topmetal2_cases``:

.. code-block:: text

   as expected: fail_wide_wide_2um (1 markers)
   as expected: fail_wide_narrow_2um (1 markers)
   as expected: fail_wide_wide_4.9um (1 markers)
   as expected: fail_wide_wide_2um_in_subcell (1 markers)
   as expected: pass_wide_wide_5um (0 markers)
   as expected: pass_narrow_narrow_2um (0 markers)
   as expected: pass_wide_wide_2um_run_50um (0 markers)
   PASS every case as expected

The floorplan of revision 7
===========================

``make synth`` and ``make floorplan`` on the flow of commit 1bc8a99 (the
flow of release 1.8), then the floorplan's DEF streamed by ``flow/gds.py``
with the kit's layouts:

.. code-block:: text

   cell ossining_chip: 436 merged TopMetal2 polygons, 287 wide parts
   rule TM2.bR: space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um: 4 markers
     at (329.19, 1685.32): space 2.00 um, run 58.38 um
     at (1512.00, 347.38): space 2.00 um, run 2327.24 um
     at (1512.00, 2676.62): space 2.00 um, run 2327.24 um
     at (2694.81, 1685.32): space 2.00 um, run 58.38 um
   FAIL 4 TM2.bR markers

The south and north markers are the core ring's two 10 um lines, 2 um
apart along the whole TopMetal2 side. The west and east ones are the VSS
pads: pdngen joins each to the ring with a TopMetal2 strap of its own
(13.33 um wide, from the ring to the pad's rail), and ``flow/pdn.tcl`` put
a second strap 10.06 um wide 2 um beside it, since its search for room
skipped the net's own wires and kept 2 um from pdngen's via.

The mend
========

Commit 8caa85a, ``flow/pdn.tcl``:

* the ring's lines stand 5.0 um apart (2.0 um before); the inner line keeps
  its 4.5 um offset from the core, so the outer one moves 3 um outward;
* a supply pad strap on TopMetal2 keeps 5.0 um from every other
  TopMetal2 shape, the net's own wires but its ring among them (2.0 um
  from other nets and vias before); on TopMetal1, which has no such rule,
  it keeps the 2.0 um from other nets and vias as before;
* a pad that pdngen has strapped over the whole span on the strap's layer
  keeps pdngen's strap alone.

The floorplan then gives (``make floorplan``, log ``pdn:`` lines)::

   pdn: u_pad_vdd_east joins the VDD ring on TopMetal2, 10.98 um wide
   pdn: u_pad_vdd_north joins the VDD ring on TopMetal2, 20.00 um wide
   pdn: u_pad_vdd_south joins the VDD ring on TopMetal2, 20.00 um wide
   pdn: u_pad_vdd_west joins the VDD ring on TopMetal2, 10.98 um wide
   pdn: u_pad_vss_east joins the VSS ring on TopMetal2 by pdngen's strap, 13.33 um wide
   pdn: u_pad_vss_north joins the VSS ring on TopMetal1, 20.00 um wide
   pdn: u_pad_vss_south joins the VSS ring on TopMetal1, 20.00 um wide
   pdn: u_pad_vss_west joins the VSS ring on TopMetal2 by pdngen's strap, 13.33 um wide

where release 1.8 had 16.98 um for the east and west VDD straps and a
second 10.06 um strap beside pdngen's at the east and west VSS pads. The
own check on the new floorplan's GDS found 434 merged TopMetal2 polygons,
285 wide parts and no marker, and the kit's ``topmetal1``, ``topmetal2``,
``topvia1`` and ``topvia2`` tables on it (recommended rules on) none.
``make check-topmetal2`` holds the placed chip to the rule, in CI as step
``check_topmetal2`` after placement.

CI run
======

``bash .ci/run`` on a clean clone of commit 8caa85a with an empty home
folder, from 10:57 UTC, beside the build below: 15 steps passed and the
listed ``frame_control`` unit testbench miss stood (``ci:unit_run_frame_control_tb``),
with the new steps ``topmetal2_cases`` (4 s) and ``check_topmetal2``
(16 s: 434 merged TopMetal2 polygons, 285 wide parts, no marker on the
placed chip); ``place`` took 984 s and ``signoff_function`` 931 s.

Build of commit 8caa85a
=======================

The machine's build folder was empty at the start. ``make synth`` (4 min)
and ``make floorplan`` ran in the working checkout, the floorplan with
``flow/pdn.tcl`` as committed in 8caa85a; ``make signoff
SIGNOFF_FLAGS=--record`` then ran on a clean clone of 8caa85a from 09:51
UTC, took synthesis and floorplan by content hash and built on from
placement:

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - setup at slow
     - hold at slow / fast
   * - placement
     - 10:00
     - +0.016 ns
     -
   * - global route gate, no overflow
     - 10:52
     - +0.048 ns in func and bist, +0.203 ns in capture, +0.328 ns in shift
     - 0.182 / -0.010 ns in func
   * - detailed route and scan ECO
     - 12:09
     - +0.055 ns
     - 0.043 / 0.017 ns
   * - functional ECO pass
     - 13:14
     - +0.258 ns
     - 0.148 / 0.053 ns
   * - shift ECO pass
     - 13:31
     - +0.258 ns
     - 0.148 / 0.053 ns
   * - power ECO pass
     - 14:38
     - +0.044 ns
     - 0.155 / 0.050 ns
   * - capture ECO pass
     - 14:56
     - +0.107 ns
     - 0.155 / 0.050 ns
   * - last functional ECO pass
     - 17:03
     - +0.201 ns
     - 0.148 / 0.056 ns
   * - late pass
     - 17:19
     - +0.201 ns
     - 0.148 / 0.056 ns
   * - SRAM clock pass
     - 18:04
     - +0.200 ns
     - 0.136 / 0.056 ns
   * - final pass
     - 18:23
     - +0.200 ns
     - 0.136 / 0.056 ns
   * - test pass
     - 19:01
     - +0.201 ns
     - 0.136 / 0.055 ns
   * - clock leaf pass (no clock pin over 150 ps, worst 112 ps)
     - 19:25
     - +0.201 ns
     - 0.136 / 0.034 ns
   * - final database and GDS
     - 19:33
     -
     -

The build of commit ee276cb from an empty folder (run record "Revision 7
pairing mends") read -0.005 ns in func and bist and +0.172 ns in capture at
its global route gate, so this placement is not the one of release 1.8:
the stages after the floorplan do not give the same result on it.

Interim TopMetal2 check
=======================

``flow/finish.tcl`` run on a copy of the scan-reordered database
(``eco_scan.odb``) in a folder of its own put the final bond pads in
(76 replaced by ``bondpad_70x70_exit``), and ``flow/gds.py`` streamed its
DEF with the kit's layouts. The ECO passes after it reroute signal nets on
Metal1 to Metal5 only, so its TopMetal2 is the one the final database will
have. On that GDS the own check found 434 merged TopMetal2 polygons, 285
wide parts and no TM2.bR marker, and the kit's ``topmetal1``,
``topmetal2``, ``topvia1`` and ``topvia2`` tables (13 rules, recommended
on) no marker. Neither the seal ring nor the fill was added to it, and it
is not the GDS that sign-off judges.

The build stopped once during the last functional ECO pass, which was
then run again by its recipe's commands from the capture pass's database,
and the SRAM clock pass was stopped once and run again from its input; every stage figure above is from the run that finished.
These figures come from the flow's own reports (``build/chip/reports``,
``*_summary.txt``); sign-off has not judged them.

Final GDS
=========

On the final GDS (``build/chip/final.gds``, with seal ring and fill) the
own check found 435 merged TopMetal2 polygons, 285 wide parts and no TM2.bR
marker:

.. code-block:: text

   build/chip/final.gds, cell ossining_chip: 435 merged TopMetal2 polygons, 285 wide parts
   rule TM2.bR: space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um: 0 markers
   PASS no TM2.bR marker

``signoff run signoff/ossining_chip.toml --only drc`` on the same GDS
passed the kit's main and density rules (3 of 3 items, 3,737 s); it is a
partial run, whose verdict is SIGNOFF PARTIAL and signs nothing off.

The own checks of the routed database that ``scripts/signoff.sh`` runs,
run one by one with the Makefile's settings on the final database, passed:
``check_clocks.tcl`` (no register or SRAM clock pin over 150 ps, worst
112 ps; hold buffers 0.51% of cell area), ``check_scan_routed.tcl``,
``check_top_layer.tcl`` (nothing above Metal5) and ``ir_shift.tcl``
(7.8 mV on VDD and 7.9 mV on VSS, 0.65% and 0.66%, against 0.65% and 0.65%
on release 1.8's layout).

Not yet run
===========

The gate-level simulations of the final netlist, the whole sign-off run, the release run
and the hand-off views of commit 8caa85a have not been run, so no release
holds the mend. Revision 8's layout, which carries the same flow, is to
hold it.
