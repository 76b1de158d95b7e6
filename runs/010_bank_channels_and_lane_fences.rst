======================================
Bank port registers and lane fences
======================================

The routed chip of the first sign-off runs missed setup by up to 2.8 ns at
slow. Its layout picture (``final.png`` of those runs) shows why: global
placement at a density of 0.70 packed the logic into the centre of the core,
and the registers that drive and capture the SRAM pins were strung along the
way between that centre and the bank columns at the west and east edges.
The worst paths ran from the back writer's slot decode to a bank address
register placed far from both, and a weak gate drove a millimetre of wire
into it. The plan puts each bank's port registers and BIST comparator in
the channel beside its bank, with SRAM read data captured there and every
SRAM input driven from there, and the lanes side by side across the south
part of the core. This run builds that. It started from the netlist of
commit 4873778 (the three changes after RTL freeze).

Bank port registers
===================

``flow/bank_ports.tcl`` finds the registers of each macro by query. A
register belongs to a macro when it drives one of its input pins or
captures one of its outputs, through buffers and inverters only. A register
that serves the whole bank column (the writers' 64-bit data, shared by four
banks) goes to the middle of the column, and one that serves every macro
(the BIST broadcast) is left to the placer. The wrapper's BIST comparator
registers go beside the read data pins that their logic compares.
Before global placement each register is put in the free slot nearest the
mean position of its pins, on a 24 um pitch along the rows so that buffers
fit between them, and held there while the placer places the rest.

The distance from each macro's pins to its registers, measured on the
placed database (centre of the register against the mean of its pins), by
a query of the same selection:

.. list-table::
   :header-rows: 1

   * - macro
     - registers
     - median before (um)
     - max before (um)
     - median after (um)
     - max after (um)
   * - front bank q0 (with the column's write data)
     - 150
     - 505.1
     - 879.0
     - 76.2
     - 121.8
   * - front banks q1 to q3
     - 86 each
     - 62.5 to 65.7
     - 411.8 to 907.1
     - 68.0
     - 100.2 to 104.0
   * - back bank q0 (with the column's write data)
     - 150
     - 73.5
     - 1,488.9
     - 78.4
     - 129.1
   * - back banks q1 to q3
     - 86 each
     - 58.5 to 62.5
     - 1,200.4 to 1,674.7
     - 67.3
     - 96.0 to 98.4
   * - west cluster FIFO
     - 63
     - 100.5
     - 552.2
     - 74.9
     - 96.4
   * - east cluster FIFO
     - 69
     - 360.3
     - 1,186.7
     - 67.6
     - 97.6
   * - point FIFO
     - 65
     - 275.0
     - 1,178.4
     - 68.2
     - 94.4

"Before" is the placed database of the record run (commit e0bad92's flow on
the frozen netlist), "after" the placed database of this run's last
placement (commit 39056cd), registers only. No register is nearer than the
40 um halo around the macros. The registers that drive the 12 output pads
without a test-mode multiplexer sit 49 to 79 um from their pads.

Channels kept clear
===================

The first placement of this run left the placer free to use the rows in
the channels, and its global route did not converge: after 50 congestion
iterations the shift-hold session stopped with ``GRT-0116``, and a global
route of the same database with 5 iterations ended at::

   Total          3955241        941514           23.80%             6 /  4 / 1098

Of its 1,098 units of overflow, 749 lay outside the core (in the 42.88 um
between the core and the pad ring, where there is no capacity) and 347 in
the bank column band. The nets named most often in its report were the crossbar's
captured read data (``bank_data``, 1,242 entries), the writers' column
data (``front_word_data``, ``back_word_data``) and the crossbar's read data
to the dispatcher. The placer had put part of the crossbar's read muxes
and the writers' data drivers in the channel rows, where it saw free area
close to the fixed registers, and their nets then needed a vertical path
from one channel to the next. Only Metal5 crosses a bank, and it runs
horizontally, so those nets went round the outer end of the bank, outside
the core.

Two changes followed. The rows in the gaps of each bank column, from the
cluster FIFO up (58 rows), are taken out for global placement and put back
before legalization, so that the placer puts nothing but the fixed port
registers there. A register shared by a column (the writers' data) now
sits at the column's inner end instead of under its middle bank, so that
its net leaves the channels toward the centre. Soft placement blockages
over the gaps were tried first: the placer subtracted their whole area
from each lane fence and asked for a negative density (``GPL-0302 ...
Automatically adjusting to uniform density -1.2600``), with hard blockages
and with inclusive fences alike. Empty exclusive fences over the gaps made
it diverge (``GPL-0304``), and blockages without lane fences left lanes 0
and 1 split across the core.

The placement with the channels kept clear then showed the BIST comparator
paths as the worst (``u_bank_back_1/u_macro`` to ``byte_mismatch[2]``,
-0.685 ns with ideal clocks): only the comparator's registers had been
fixed, and its gates had gone to the centre column with the rest, 700 um
away. Every cell of the macro's wrapper is now placed with the registers,
beside the read data pins in its fan-in. The clock tree on that placement
also showed ``tdo`` at -0.642 ns, its falling-edge register driving
0.179 pF of wire to the pad, so the register that drives an output pad is
now placed beside the pad the same way (12 pads; the scan outputs go
through their test-mode multiplexer and are left to the placer). The
first of these two changes was at first missed by make, since
``flow/bank_ports.tcl`` was not among the placement stage's hashed inputs.

Lane fences and density
=======================

Each lane gets an exclusive fence for global placement: the outer two in
the south-west and south-east corners below the cluster FIFOs, the middle
one above the point FIFO, with a 60 um strip left along the south pads for
the output registers and a 100 um strip above the point FIFO for the
collector. The fences are taken down again before legalization. A first
attempt kept them, and the legalizer then spent over 16 minutes pushing the
timing-driven placer's repair buffers, which join no group, out of the
fences; that run was stopped.

The placement density now follows from the cell area: the cells take 42%
of the row area, and the target adds a fifth for the trees, repair and scan
(0.53, against 0.70 before). The unit map (``units_placed.png``, made by
``make runs/units_placed.png``) shows the lanes as three compact blocks,
the dispatcher, writers, crossbar, configuration and frame control in the
centre column between the bank columns, and the bank port registers in
black along the channels.

.. image:: units_placed.png
   :width: 600

Wire estimates against extraction
=================================

To see whether placement predicts routed timing, the 300 longest signal
nets of the record run's routed chip (driver to farthest load, macro and
pad nets left out) were timed twice in one OpenSTA session at slow: once
with placement estimates (the platform's ``setRC.tcl``) and once with that
chip's extracted SPEF. 183 of them have a driver whose stage delay can be
read from arrivals (704 to 1,547 um long):

.. list-table::
   :header-rows: 1

   * - delay summed over the 183 nets
     - placement estimate (ns)
     - extracted (ns)
   * - driver cell
     - 117.2
     - 125.8
   * - wire, driver to farthest load
     - 27.6
     - 12.8
   * - stage
     - 144.9
     - 138.6

The estimate puts twice the wire delay on these nets and 7% less driver
delay than extraction does, and the stage delay comes out 5% pessimistic.
For 58 nets the extracted stage is under 0.8 times the estimate, for 18 it
is over 1.2 times (the worst, 2.2 times, are gates that drive a bank's
address register across the channel). The estimate is not optimistic, so
the wire RC at placement stays as the platform gives it. The routed misses
came from the placement itself and from repair that ran only before
routing, not from the estimate.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - record run, placed
     - this run, placed (39056cd)
     - this run, clock trees (777fc1c)
   * - setup WNS / TNS (ns)
     - -0.091 / -0.2
     - -0.158 / -2.1
     - -0.305 / -1.1
   * - hold WNS slow / fast (ns)
     - -0.538 / -0.223 (ideal clocks)
     - -0.562 / -0.228 (ideal clocks)
     - 0.020 / 0.024
   * - cell area (um2), utilization
     - 1,342,963, 54.7%
     - 1,431,173, 56.3%
     - 1,583,824, 59.2%
   * - stage time on 8 threads
     - about 5 min
     - 9 min
     - 7 min, and 1 min of shift hold repair

The worst placed path is inside lane 1's auction (``fill_row`` to
``price``, 45 levels, the new start-price load). After the clock trees the
worst is ``sp_data[7]``: the clock reaches the south output registers
0.81 ns ahead of the I/O tree's median, short of the 1.5 ns planned,
because the branch has to cross the core from the clock pad. The BIST
comparator paths, the worst at the first placement of this run, are met.
On that database the global route converged in 1 min 27 s with zero
overflow (run record "Clock trees and global-route repair" for the
stage's repair).

The unit map above is the placement of commit 39056cd. It shows white
stripes across the centre column at the height of each channel: a channel
row runs on from the bank column into the centre, and taking it out took
its centre part out too. The placement script now keeps a removed row's
parts outside the bank columns for global placement (2.716 mm2 of rows
against 2.556 mm2, target density 0.59). That
version was run through global placement only, where the stripes are gone
and nothing else changed; the clock-tree and global-route figures above
are from commit 39056cd's placement.

Not run here: routing of this placement, and the unit map of the routed
chip. The estimate comparison used the previous routed chip, not this one.
