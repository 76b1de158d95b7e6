==============================
Revision 2 by a metal-only ECO
==============================

Revision 2 changes two things on release 1.2's final database: a status
counter keeps an event that meets its clearing write, and the version
register and the IDCODE read 2. It is made by ``eco/rev2/eco.tcl`` on
``build/chip/final.odb``, which reconnects spare cells and the IDCODE
version ties and routes only the changed nets again. The gates and spare
cells are in the specification (section Revision 2). This record gives
what the ECO stage found and did, what failed on the way, and the figures
of the revision 2 database against release 1.2's. The scripts and make
targets named here are in commit 8de7a20, which builds release 1.3; they
left main with revision 3.

Nets found
==========

``eco/rev2/find_nets.py`` reads release 1.2's ``final.v`` and finds every
net by its function (``build/rev2/eco_nets.txt``). Each of the ten
counters' clear terms, the clearing write decoded for its address, is one
net (``_0889_`` for 0x10 up to ``_0504_`` for 0x19, in ``u_status_regs``).
The 0x1F decode is not, but its halves are: ``_1157_`` (address bits 7:4
not 1) and ``_0934_`` (bits 3:0 not 0xF) in ``u_config_regs``, and the
load strobe is ``config_read_ready`` with three buffered copies. The old
next state of each changed flop is its D net (``_0013_`` for counter 0x10,
``_0216_`` and ``_0215_`` for register data bits 0 and 1).

The first search took a net as a match when it equalled the wanted term on
8,192 random vectors. Sign-off's equivalence check then failed on two
registers::

   FAIL  equiv        5 of 6 items passed, 213 s
           fail registers: 2 of 10221 registers' next states differ from the
           synthesised netlist: u_core.u_status_regs.count[128], u_core.u_status_regs.count[96]

The ECO had taken ``_0331_`` as counter 0x16's clear term and ``_0526_``
as window_overflow, each the candidate nearest its spare. Both read more
inputs than the term (``_0331_`` also reads front_freed and bits of the
counter, ``_0526_`` a decode of other counters), and differ from it only in
states that the random vectors never reached. The search now keeps a
candidate only when it reads no other inputs than the wanted term and
equals it on every combination of them (512 for a clear term, 16 for an
address half). That dropped these two and two more copies of
front_drop_full, and equiv then passed (below).

Routing
=======

The nets whose pins change lose their wires, and the new nets are created,
between ``global_route -start_incremental`` and ``-end_incremental``;
``detailed_route`` then routes them. In the final stage that was 74 nets
(``build/rev2/reports/nets_routed_again.txt``): the new nets of the
counters and the 0x1F gates, the old D nets, the event and clear nets, the
two version nets and the spares' tie nets that lost an input. Global
routing printed no message, so ``GRT-0703``, which stopped release 1.2's
functional pass after its power pass, did not occur here. Detailed routing
went from 219 markers to 0 in four iterations, and no antenna fault was
left. The router also moved wires of neighbouring nets, which sign-off's
frozen check counts among its 82 rerouted nets.

In an earlier stage, whose spares stood up to 432 um from their flops, one
such neighbour, ``net1200``, broke the antenna rule::

   Net: net1200
     Pin:   u_core/u_bank_front_3/u_macro/A_BIST_BM[50] (RM_IHPSG13_1P_512x64_c2_bm_bist)
       Layer: Metal3
         Cumulative area ratio:  227.65
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

It is the tie-high net of one BIST mask pin of front bank 3, and it had no
fault in release 1.2. A diode would be a new cell, so the stage repairs
with ``repair_antennas -jumper_only``, which breaks a net with a jump to a
higher layer in its global route. Alone that changed nothing, since the
detailed router keeps a net's wires unless they are removed, so the stage
now removes the faulty nets' wires after the jumper repair and routes
again; ``net1200`` then passed. Four of the long changed nets (the 432 and
368 um ones) still broke the rule after three such rounds, at ratios of
218 to 333, which is why the counters now take the slot assignment with
the shortest longest distance (specification, section Revision 2).

The final ECO stage took 7 min 20 s on 8 threads and the GDS steps (merge,
seal ring, TopMetal fill and our own fill) 3 min 18 s. Resynthesis of the
patched RTL took about 2 minutes, and the net search 7 s.

First sign-off of the revision
==============================

The first ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 331c099 ran both levels side by side. Revision 2's own checks all
passed (clocks, scan wiring, signal layers, shift IR, base masks and the
five gate-level simulations on its netlist with the patched testbenches),
and so did frozen, equiv, bench, gatesim, mutants, slack and 17 more of its
sign-off checks. Three failed::

   FAIL  parasitics   0 of 3 items passed, 743 s
           fail slow_1p08V_125C: 15 of 107530 loaded nets have no or partial
           parasitics (unrouted or open?): rev2_version_match, rev2_version_keep, ...
   FAIL  electrical   25 of 37 items passed, 763 s
           fail fanout/func/slow_1p08V_125C: 8 pins over; worst
           u_core/u_back_writer/drop_config$_DFF_PN0_/Q 9 (at most 8), u_core/u_status_regs/_1522_/Y 9 (at most 8)
   FAIL  routing      4 of 5 items passed, 1094 s
           fail opens: 15 of 107613 signal nets open: rev2_register_data_1_low
           (spare_75_nand2_2/A on Metal1 at 1469.275 1631.275 um does not reach spare_75_inv_1/Y), ...

The 15 open nets were the new ones, and the DEF shows them with their pins
and no wire. The stage had made its edits before ``global_route
-start_incremental``, so the incremental global route never saw the new
nets, gave them no guide, and the detailed router left them out without a
marker. The nets whose pins changed were routed, because their wires had
been removed. The edits now go between ``-start_incremental`` and
``-end_incremental``, and the stage fails when a net it changed has no
wire after routing.

The eight fanout misses were nets that already drove eight loads, the
kit's limit, before the stage added a spare's input: the clear term of
counter 0x11 (its only copy) and seven buffered copies of events. The
stage now takes the nearest copy with fewer than eight loads. Where a
clear term has none, or its inverse lies nearer, the inverse (found the
same way) selects, with the mux's inputs swapped.

Revision 2's sign-off run then ended without a verdict: the kernel stopped
its main process (15.6 GB resident) during DRC, beside release 1.2's run
(14.0 GB) and the two runs' DRC and LVS tools, on this 48 GB machine::

   Out of memory: Killed process 7749 (python3) total-vm:20834676kB, anon-rss:15638032kB

``make signoff`` therefore runs the two levels one after the other,
revision 2 first (``SIGNOFF_SIDE_BY_SIDE=1`` keeps them together where
memory allows). Release 1.2's level of that run went on alone.

Figures
=======

The record run of revision 2 (``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_LEVELS=ossining_chip_rev2`` on a clean checkout of commit a45450c,
42 min 53 s) ended SIGNOFF PASS with 30 checks, and every own check passed
(``reports/signoff_record_run_a45450c_rev2.txt``). Release 1.2's figures
are from its level of the record run of commit 331c099, SIGNOFF PASS with
29 checks on the unchanged database (``reports/signoff_record_run_331c099_chip.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - revision 2
   * - frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0; ports, pins, pin order, outline, base layers, clock
       tree and TopVia1 to TopMetal2 unchanged
   * - nets rerouted (frozen's count)
     -
     - 82
   * - equivalence with the resynthesized patched RTL, and with the RTL
     - passes
     - passes (6 of 6 items each)
   * - setup slack at slow, every mode
     - +0.056333 ns
     - +0.056075 ns
   * - hold slack, every mode and corner
     - 0.051005 ns
     - 0.051005 ns
   * - power, workload at typical
     - 62.134 mW
     - 62.138 mW
   * - workload IR drop, VDD / VSS
     - 0.36633% / 0.30650%
     - 0.36642% / 0.30658%
   * - shift IR drop, VSS / VDD
     - 0.68% / 0.63%
     - 0.68% / 0.63%
   * - signal wire, vias
     - 7,602,876 um, 804,310
     - 7,610,713 um, 804,569
   * - base masks by XOR (15 layers below Metal1, fill included)
     -
     - identical
   * - LVS, DRC
     - 27 of 27, 3 of 3
     - 27 of 27, 3 of 3
   * - gate-level scan, reset, BIST, BIST fault and broken chain runs
     - pass
     - pass, on the revision 2 netlist with the patched testbenches and
       release 1.2's chain file
   * - synthesized cells (sign-off size)
     - 88,121
     - 88,156 (the resynthesized patched RTL)
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20

The workload IR drop rose by 1 uV with the 0.004 mW that the reconnected
spares and the longer nets draw, so the target of no worse than release
1.2 is missed by that much, and ``tb/pending`` lists it. In release 1.2's
level, the control mutant that forces ``!frame_start`` to 1 in the
dispatcher's queue write survived (18 of 20), where release 1.2's own
record run of commit 77eec97 caught 19; in revision 2's run the same
mutant was set aside by rule.

The flow's own extraction of the revision 2 database (``make rev2-spef``,
added after the record run, 2 min 6 s) writes ``final.spef`` with its slow
and fast copies and reads setup +0.056 ns at slow and hold 0.116 / 0.051 ns
at slow / fast. It counts 234 register clock pins over 150 ps of slew at
slow on its parasitics; review finding R1.2-2 gives 226 for release 1.2,
and the difference was not traced (the ECO changed no clock net).

Base mask check on bad inputs
=============================

``scripts/check_base_masks.py`` was run on release 1.2's GDS against
copies of itself before revision 2 existed (4 threads, about 1.5 minutes
and 1.4 GB each):

.. list-table::
   :header-rows: 1

   * - revised GDS
     - last line
   * - release 1.2's GDS itself
     - ``BASE MASKS PASS``
   * - one spare inverter (``spare_1_inv_1``) moved by 0.48 um
     - ``BASE MASKS FAIL: Activ.drawing 1/0 differs; GatPoly.drawing 5/0
       differs; Cont.drawing 6/0 differs; pSD.drawing 14/0 differs``
   * - one Metal2 box added
     - ``BASE MASKS PASS`` (metal is not compared)
   * - a GatPoly box added inside ``sg13g2_inv_1``
     - fails, GatPoly differs in 8,964 places
   * - an unknown layer 190/0 added and ThickGateOx removed
     - fails, 190/0 not classified, and ThickGateOx missing
   * - top cell renamed, a missing file, the kit's paths unset
     - fails, the check did not run

The wells did not differ for the moved inverter, because the row's well is
continuous. On revision 2's GDS the check passed in the record run, with
the 15 layers below Metal1 identical, Activ and GatPoly fill included.

Not checked
===========

* The chip-level timing of the changed paths was read from sign-off's
  summary only (worst setup path unchanged, inside lane 1's auction); the
  counter and register-data paths were not reported one by one.
* The kit's extra DRC rules were not run on revision 2's GDS (sign-off
  leaves them out at this size, and ``make drc-extra-clips`` takes about
  85 minutes). Only metal changed, on Metal1 to Metal5.
* ``make signoff`` from an empty ``build/`` was not timed for release 1.3.
  The stages it adds were timed one by one (above), and revision 2's
  sign-off and own checks took 42 min 53 s in its record run.
