=====================
Post-route timing ECO
=====================

The timing ECO (``flow/eco.tcl``, ``make eco``) repairs slew, capacitance,
setup and hold on the routed chip with extracted parasitics, and routes
again only the nets that it changed. It now follows the scan ECO in the
chain: ``routed.odb`` goes through ``eco_scan.odb`` and ``eco.odb`` to
``final.odb``. This record covers the run that did not converge, its
cause, and the first run of the new stage on the present routed database
(the scan ECO's ``eco_scan.odb``, from the placement that leaves the bank
port logic up to 1 mm from the SRAM pins). All runs used OpenROAD 26Q2 on
four threads.

The run that did not converge
=============================

The earlier version extracted the routed chip, repaired it and routed the
changed nets, all in one session. Its first detailed-route pass over 4,344
nets ended at::

   [INFO DRT-0199]   Number of violations = 805134.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3 Metal4   Via4 Metal5
   Min Area             0      0 239008      0  47538  12249      0    258
   Short                0      9  27375      2 272704  94593      1  69179

and the next pass ended at 796,525, so the run was stopped in the pass
after. The markers were spread over the whole die, and the pass moved
wire between layers everywhere (Metal2 from 1.36 m to 1.05 m, Metal5 from
1.10 m to 1.27 m), although only 4,344 of 96,320 nets had lost their wires.

The cause is ``extract_parasitics`` itself. It orders every routed wire
into a tree before it measures it, and writes the reordered wire back into
the database. We checked this on a copy of ``eco_scan.odb``, with nothing
else in the session: extraction cut the wire encoding from 8,080,539 to
3,692,034 entries, and the router's own check (``drt::check_drc``, run on
each database in a session of its own) went from 0 markers to 30,803
(Min Area and spacing on Metal2, shorts on Metal3 to Metal5). The detailed
router then started from a database that was broken on every net, not only
on the changed ones. The off-grid jogs at SRAM and pad pins that stopped
the version before (DRT-1010, a wire that the router reads as
non-orthogonal) most likely came from the same rewrite: the new run keeps
the wires of every SRAM and pad net that the repair leaves alone and sees
no DRT-1010. The workaround of routing every SRAM and pad net again only
made the change larger.

Two smaller faults added to the change. ``detailed_placement`` ran with
every cell free, so legalization moved neighbours of the new cells, and
their nets had to be routed again too. And after ``read_spef`` every net
that the repair changed lost its parasitics and fell back to wire load
models (EST-0027), so a resized driver lost its wire load in the timer: the
old run reported +0.268 ns after 75 resizes on a chip that sign-off saw at
-2.811 ns.

What changed
============

* Extraction runs in a session of its own that never writes the database
  (``flow/extract.tcl``): once on ``eco_scan.odb`` before the repair and
  once on ``eco.odb`` after it, each followed by the flow's timing reports.
  One extraction at nominal RC serves both corners, with the capacitance
  scaled by 1.12 at slow and 0.88 at fast, because that is how sign-off
  builds its corners (its slow and fast SPEFs differ only in the
  ``*C_UNIT`` line). No separate slow and fast extraction is needed. On
  ``eco_scan.odb`` this gives exactly sign-off's figures (setup -2.811 ns
  at slow with 453 endpoints and TNS -133.6 ns, hold -0.180 ns at fast).
* The ECO reads ``eco_scan.odb`` and those SPEFs per corner. It estimates
  placement parasitics first, so that a net changed by the repair is
  estimated from its new placement instead of wire load models. Global
  route estimates do not serve here, because the session holds only the
  guides and ``repair_design`` stops on them (RSZ-0074). Fillers are
  removed and the incremental global route is opened before that estimate,
  since any edit after it stops the repair (EST-0104).
* Every cell that existed before and kept its master is ``LOCKED`` around
  ``detailed_placement``, so only new and resized cells move.
* Only nets on new, moved or resized cells, and nets whose members changed,
  lose their wires. SRAM and pad nets keep their routing unless the repair
  edits them, and port nets (pad to bond pad) are ``dont_touch``.
* Antenna faults left by the reroute are repaired in up to three rounds of
  ``repair_antennas`` and ``detailed_route``. The stage fails if the
  router's last report holds any marker or an antenna fault remains.
* The clock-tap buffers of the earlier version (a buffer of its own for the
  SRAM clock pins and the south output registers) were taken out. They
  change the SRAM clock advance and belong to the clock-tree stage, and
  the clock slew item stays open there.

Result on the present database
==============================

The repair changed 294 cells: ``repair_design`` added 89 buffers and
resized 38 cells, ``repair_timing -setup`` resized 72, added 12 buffers and
swapped pins on 30, and ``repair_timing -hold`` added 83 delay buffers. On
its estimates setup ended at +0.100 ns and hold at +0.050 ns. 698 nets lost
their wires, and the router went from 3,397 markers to none in four passes::

   [INFO DRT-0199]   Number of violations = 3397.
   [INFO DRT-0199]   Number of violations = 282.
   [INFO DRT-0199]   Number of violations = 216.
   [INFO DRT-0199]   Number of violations = 0.

The reroute broke the antenna rule on 33 nets. The first antenna round
added 71 diodes and routed clean in four passes (1,417 markers first), the
second added 3 diodes for the last 2 nets (139 markers first), and the
check after it found none. Wire length went from 5.702 m to 5.706 m and
vias from 715,680 to 716,763. The ECO session took 59 min on four threads
on a shared machine, about 30 min of it in the router's pin access, which
it repeats for each of the three routes. Each extraction session took
about 2 min.

The figures below come from OpenSTA on the flow's own extraction
(``flow/extract.tcl``), with the capacitance scaled per corner as sign-off
does, in each mode's SDC at slow, typical and fast. Before the ECO they are
identical to sign-off's second run on the same database. Slew and
capacitance leave out the output pads' board loads, which sign-off holds to
their tables under ``[[timing.macro_pin]]``, and fanout leaves out antenna
diodes, as sign-off does. Sign-off itself has not been run on the ECO's
database.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``eco_scan.odb``)
     - after (``eco.odb``)
   * - setup WNS at slow, func and bist / capture (ns)
     - -2.811 / -2.811
     - -1.593 / -1.593
   * - setup TNS at slow, func / capture (ns)
     - -133.6 / -133.6
     - -47.4 / -51.2
   * - setup endpoints missing at slow, func / capture
     - 453 / 453
     - 105 / 140
   * - hold WNS at slow / typical / fast, func, capture and bist (ns)
     - -0.104 / -0.161 / -0.180
     - 0.001 / 0.007 / 0.007
   * - hold WNS at slow / typical / fast, shift (ns)
     - -0.104 / -0.161 / -0.180 (5, 14, 24 endpoints)
     - -0.017 / -0.067 / -0.099 (1, 9, 9 endpoints)
   * - slew misses at slow / typical / fast
     - 580 / 334 / 187
     - 425 / 248 / 145
   * - capacitance misses at slow / typical / fast
     - 47 / 29 / 14
     - 28 / 12 / 6
   * - fanout misses
     - 2 (``clk_io`` and ``tck`` tree roots)
     - 2 (the same)
   * - router markers, antenna faults
     - 0, 0
     - 0, 0
   * - nets routed again
     - 4,344 in the stopped run
     - 698, then 35 for antennas
   * - run time
     - stopped after 3 passes
     - 59 min ECO, 2 x 2 min extraction

The worst setup path before the ECO was a weak gate in the back writer
driving a long net to the bank address register::

   1    0.230    4.086    3.695   13.316 v u_core/u_back_writer/_1772_/Y (sg13g2_nand4_1)
                                   -2.811   slack (VIOLATED)

The back writer's worst path is now -0.930 ns (4 endpoints). The worst
path of the chip now runs from the crossbar's front quarter register into
the dispatcher's front queue, through two gates that drive long nets and
that the repair left alone::

   1    0.241    2.271    1.776    9.126 v u_core/u_overlap_crossbar/_4100_/Y (sg13g2_nand2_1)
   4    0.128    1.928    2.405   11.532 ^ u_core/u_overlap_crossbar/_4102_/Y (sg13g2_a22oi_1)
                                   -1.593   slack (VIOLATED)

The estimate after repair (+0.100 ns) and the extraction after routing
(-1.593 ns) are far apart, and the worst slew misses did not move at all:
the crossbar's ``_3841_`` still drives ``bank_address[16]`` at 4.49 ns
(4.44 ns before), unchanged, although ``repair_design`` reported every
violation repaired. So the repair judges some nets on other parasitics than
the SPEF that the timer reports. Finding which, and running a second round
on ``eco.odb``, is the next step. Most of these nets are the long bank
address and data nets that the new placement is meant to shorten.

What was not run
================

* Sign-off on the ECO's database: ``signoff`` reads ``build/chip``, which
  still holds the database before the ECO. The figures above are OpenSTA
  on the flow's own extraction, which matched sign-off exactly before.
* ``make eco`` and ``make signoff`` themselves: the three sessions of the
  stage and ``flow/finish.tcl`` ran with the Makefile's settings, one by
  one, into a separate build folder. No GDS was built from the result.
* Shift hold: the ECO repairs hold in the functional SDC only, so nine
  shift endpoints still miss at fast (-0.099 ns, synchronizer first stages
  among them). A hold pass on the shift SDC, as the clock-tree stage has,
  is still to be added.
* The project's own checks of the routed chip (clocks, scan wiring, IR drop
  and the gate-level simulations) were not run on the result. The ECO does
  not reorder chains, so ``final_scan_chains.txt`` from the scan ECO stays
  valid, but the scan simulation has not confirmed it.
* The fanout misses are the ``clk_io`` and ``tck`` tree roots, which the
  data repair never touches, and the clock slew item stays with the
  clock-tree stage.
