==============================
First build of revision 3
==============================

Revision 3's RTL (commit d2c2aa0 and later) went through the whole flow
stage by stage in a build folder of its own, with the clock tree, ECO and
check changes as they landed. This record gives the stage figures and what
failed on the way. It is a working build, not the record run: two ECO
passes were run again by hand after their fixes, as noted below.

Stages
======

Synthesis, floorplan and placement ran on 6 threads, the clock tree stage
and global routing on 8, detailed routing and the ECO passes on 14.
Figures are the flow's own summaries: slow-corner setup and hold at fast
on placement or global-route parasitics up to global routing, and on the
flow's own extraction from the scan ECO on.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at slow
     - hold at slow / fast
     - notes
   * - placement (ideal clocks)
     - about 7 min
     - +0.017 ns (point FIFO BIST compare)
     - 
     - 56.1% utilization; chains of 1,304 and 1,305 flops
   * - clock tree
     - 11 min
     - -0.240 ns (``sp_data[7]``)
     - 0.040 / 0.043 ns
     - no lane path fails; 208 hold buffers
   * - global route, gate
     - 21 min
     - -0.068 ns (``sp_data[1]``), limit -0.1 ns
     - 0.088 / -0.070 ns
     - no overflow; gate passed in every mode
   * - detailed route and scan ECO
     - 27 min
     - +0.007 ns
     - -0.027 / 0.006 ns
     - 0 markers
   * - functional pass
     - 14 min
     - +0.202 ns
     - 0.047 / 0.052 ns
     -
   * - shift pass
     - 8 min
     - +0.202 ns
     - 0.100 / 0.052 ns
     -
   * - power pass
     - 16 min
     - +0.018 ns
     - 0.124 / 0.046 ns
     - 342 and 1 drivers restored in its two rounds
   * - functional pass after it
     - 17 min
     - +0.096 ns
     - 0.138 / 0.051 ns
     - run three times, below
   * - late paths pass
     - 8 min
     - +0.096 ns
     - 0.138 / 0.051 ns
     -
   * - SRAM clock pass
     - 16 min
     - -0.857 ns
     - 0.138 / 0.051 ns
     - no branch sized; its electrical repair put one ``buf_1`` on the
       reset path into the crossbar's back read gate
   * - final paths pass
     - 7 min
     - +0.136 ns
     - 0.138 / 0.051 ns
     - 13 weak drivers buffered on the failing paths
   * - final database and GDS
     - 5 min
     -
     -
     - GDS written 20:40 UTC, 4 h 31 min after synthesis started, with
       the waits between stages and both reruns

The routed scan ECO database already passed the new clock check: worst
register or SRAM clock pin 105 ps at slow on the flow's extraction (none
over 150 ps), the root buffer the pad net's only load, no ``buf_1`` on a
clock net, hold buffers 0.57% of the cell area, SRAM leads 0.627 to 0.748
ns at slow and 0.271 to 0.344 ns at fast, and ``clk_io`` insertion 3.196
ns.

Antenna faults in the ECO
=========================

The functional pass after the power pass stopped at its antenna gate::

   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0001] Found 2 pin violations.
   Error: eco.tcl, 73 ECO routing ends with antenna faults

The net (``net35171``) runs from a ``buf_16`` about 700 um to two SRAM BIST
read enables (``A_BIST_REN`` of front banks 2 and 3) and a buffer that the
power pass had sized from ``buf_4`` down to ``buf_1``; its Metal3 ratio
was 306 against 200. The pass's antenna loop added a diode in each of
three rounds and the fault stayed, because the router keeps a net's wires
unless they are removed. With the faulty nets' wires removed after each
repair, the ratio rose to 793 through three rounds of diodes. Rounds after
the first now repair by jumpers, and the pass ended with no fault after
two rounds. Both fixes are in ``flow/eco_session.tcl``; this build ran the
pass again by hand each time, from the power pass's database, and the
later stages under make.

The SRAM clock pass found every SRAM lead over its 0.35 ns floor and
sized no branch, but the slew repair that follows it inserted one
``buf_1`` after a ``nand3b_1`` on the reset sync's path to the back read
gate's enable (1.39 ns of slew into 0.102 pF), and the gate's clock pin is
tapped about 0.9 ns before the registers' median. All five failing paths
ran from the core reset synchronizer into clock gate enables. The final
paths pass, which buffers weak drivers on failing paths, took setup to
+0.136 ns, so the flow closed without a change; the pass order leaves the
clock pass's repair to the final pass by design.

Own checks and sign-off
=======================

``make signoff`` on that build ran every own check and the sign-off run
(``runs/reports/signoff_first_build_rev3.txt``). Every own check passed:
clock trees (worst clock pin 105 ps at slow, the root buffer the pad net's
only load, no ``buf_1``), the routed scan check with its new open-pin
rule, signal layers, shift IR drop, and the scan, reset, BIST, BIST fault
and broken chain simulations of the final netlist. Sign-off ended SIGNOFF
FAIL with 28 checks passed. DRC, LVS, antenna, equivalence, mutants (28 of
30, control 19 of 20), coverage, bench (20.04 words per us in all three
runs), clocks, electrical and IR passed, and power was 62.979 mW. Two
checks failed:

* slack: the recovery of the I/O-side reset into the front FIFO's write
  pointer in capture mode at slow, -0.184 ns over eight endpoints. In
  capture mode the pad reset drives the reset tree directly within one core
  period; the power pass, which sees only the functional SDC, had sized
  two ``nand2_2`` of that path (``u_reset_ctrl/_7_`` and
  ``u_reset_ctrl/u_io_sync/_7_``) down to ``nand2_1``. The power pass now
  holds every cell in the fan-in of a reset or set pin (1,973 cells)
  while it runs.
* record: the figures differ from release 1.2's recorded row (setup slack,
  cell area, wire length, timed and excepted endpoints), as a new revision
  must until its record run writes its own.

The power pass and everything after it were run again with that fix,
under make on 14 threads from the shift pass's database. The power pass
itself then stopped at its antenna gate on one crossbar read data net
(``front_bank_data[18]``, ratio 219 against 200) through four rounds: the
antenna loop read the faulty nets' names from the report as a Tcl list,
which dropped the escapes of the index, so the net kept its old wires. With
the names read exactly and diodes and jumpers taking turns, the power pass
cleared it in two rounds, and every pass after it ended clean.

.. list-table:: Second run from the shift pass, flow's own extraction
   :header-rows: 1

   * - database
     - setup at slow
     - hold at slow / fast
   * - power pass (1,973 reset network cells held)
     - +0.027 ns
     - 0.120 / 0.046 ns
   * - functional pass after it
     - +0.158 ns
     - 0.133 / 0.051 ns
   * - late paths, SRAM clock and final passes
     - +0.158 ns
     - 0.133 / 0.051 ns

On that database every own check passed again: the worst register or SRAM
clock pin 106 ps at slow with none over 150 ps, the root buffer the pad
net's only load, no ``buf_1`` on a clock net, SRAM leads 0.623 to 0.755 ns
at slow and 0.269 to 0.345 ns at fast, ``clk_io`` insertion 3.198 ns, hold
buffers 0.60% of the cell area (548 cells), chains of 1,304 and 1,305
flops (0.08%), no open pin on 101,346 signal nets, and shift IR drop 0.64%
on VDD and 0.65% on VSS. Sign-off ended SIGNOFF FAIL, on the record check alone, with 29 checks
passed, power 62.99 mW (``runs/reports/signoff_second_ecorun_rev3.txt``). The
slack check passed in every mode and corner; the record check fails until
revision 3's record run writes its figures.
