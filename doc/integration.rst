===============================
Ossining-SPM integration notes
===============================

Ossining-SPM is a 3,024 um square die in IHP SG13G2 with 76 pads: 62
signals, four core supply pairs and three pad supply pairs. It sits between
two front-end links, front side on the west edge and back side on the east,
and an FPGA on the south edge. Clocks, reset, JTAG and ``test_mode`` are on
the north edge. These notes give what a board and package need from the
chip and what the chip needs from them. What the pins carry and the
registers behind them are given in the interface specification, and the
test procedures in the chip test document.

The released views are release 1.8's, of revision 7 (commit b6c88b9). The
RTL of this tree is revision 8, with the frame pairing changes of the
design specification (Revision 8) and the same pins as releases 1.2 to 1.8
(section Revisions). Revision 8 is not yet laid out, so no views of it
exist.
What an integrator should know of the state of the views is listed at the
end.

Supplies and pads
=================

.. list-table:: Supplies
   :header-rows: 1

   * - net
     - nominal
     - range in the timing views
     - pads
   * - ``VDD``, ``VSS``
     - 1.20 V
     - 1.08 V (slow, 125 C) to 1.32 V (fast, -40 C)
     - one pair on each side
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 3.0 V (slow) to 3.6 V (fast)
     - one pair on the west, east and south sides

The pads of the north side take their pad supply through the ring, whose
rails are joined by abutment all the way round. Every signal pad is a kit
pad cell: ``sg13g2_IOPadIn`` for inputs, ``sg13g2_IOPadOut30mA`` for the
south outputs, ``sg13g2_IOPadOut16mA`` for the two throttles and
``sg13g2_IOPadTriOut16mA`` for ``tdo``. The input pads have no pull
resistors, so every input must be driven or tied on the board.

The record run of ``make signoff`` on commit 77eec97 (release 1.2) gave
62.1 mW on the sustained workload at typical (33.65 mW internal, 28.46 mW
switching): 14.8 mW in the clock network, 15.0 mW in the flops' clock
pins, 24.3 mW in the 16 south output pads driving the 10 pF cable, and
the rest in logic and SRAMs (run record "Power by group and unit of
release 1.2"). Release 1.1 drew 105.5 mW. The project's own check gives
0.68% on ``VSS`` and 0.63% on ``VDD`` of static drop in scan shift, with
the grid fed at the straps of the core supply pads.

The table below is generated from the final database with the hand-off
views (``make doc/pinout.rst``). The centres of the bond-pad openings are
in um from the lower left corner of the die, and the order runs south to north on the west and
east sides and west to east on the south and north sides. The four mode
columns give each pad's use in normal operation (``func``), scan shift,
at-speed capture and memory BIST.

.. include:: pinout.rst

Bonding
=======

Each bond pad is a 70 x 70 um pad on TopMetal2 with a 65.73 um square
passivation opening, placed outside its pad cell beyond 7.5 um of exit metal
(``bondpad_70x70_exit``, drawn by ``flow/bondpad.py``: the Metal2 to
TopMetal1 stack of the kit's bond pad under the pad, and the TopVia2 array
in the exit metal only, none under the opening). The opening centres lie
97.5 um from the die edge on every side, 15.6 um from the pad cell's Activ
and 28.2 um inside the seal ring. On the west, east and south sides the pads
stand at a pitch of 107 um, which leaves 37 um between pads. The north side has only ten pads and a pitch of
224 um. Each supply net has several pads, all of which must be bonded. The
LEF abstract of the hand-off gives every bond pad as a pin of its net and
obstructs every routing layer over the rest of the die.

A bond lands on the passivation opening, not on the whole LEF pin. Each LEF
pin covers the whole bond pad cell, 70 x 77.5 um with its exit metal, so
the pin's centre lies 3.75 um inward of the opening's centre. The pinout
gives the opening centres, and those are the bond targets.

Clocks
======

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - drives
   * - ``clk_core``
     - 120.24 MHz (8.316 ns)
     - banks, matching, BIST
   * - ``clk_io``
     - 40.08 MHz (24.95 ns), the bunch clock
     - the three ports and the FIFOs' port sides
   * - ``tck``
     - 10 MHz at most
     - the TAP

``clk_core`` is nominally three times the bunch clock, but the chip needs no
phase or frequency relation between any two clocks. Each has its own pad,
every path between them crosses through a synchronizer, and the three can
come from independent sources. The constraints keep 3% of each period as
setup uncertainty (0.25 ns on ``clk_core``, 0.75 ns on ``clk_io``), which
must cover the jitter of the clock sources. Port timing counts from the
``clk_io`` edge at the chip's own ``clk_io`` pad, so the board must bring
``clk_io`` to the chip and to the front-end and FPGA ends with their skew
inside the budgets below.

Reset
=====

``rst_n`` is asynchronous and active low. A low pulse of at least 50 ns
resets the whole chip, and both ``clk_core`` and ``clk_io`` must run when
it rises, because each domain leaves reset through its own synchronizer.
The core leaves reset first, and the ports open at most 117 ns plus one
``clk_io`` period after ``rst_n`` rises (142 ns in the gate-level reset
simulation). Until then both throttles are high and ``sp_valid`` is low.
The TAP can be used two ``tck`` edges after release.

At power-up, ``rst_n`` is held low until both supplies are in range and both
clocks run. There is no reset of one domain alone. A BIST run resets the
functional logic as ``rst_n`` does, settings included.

Port timing
===========

The budgets below are the chip's constraints seen from the other end. Each
counts from the rising ``clk_io`` edge at the chip's ``clk_io`` pad. The
chip's side of them is timed in sign-off with the rest of the chip, whose
open timing items are listed at the end.

.. list-table::
   :header-rows: 1

   * - pins
     - the other end must
   * - ``fe_data``, ``fe_valid``, ``be_data``, ``be_valid``
     - change data and valid between 2 ns and 10 ns after each edge
   * - ``fe_throttle``, ``be_throttle``
     - sample throttle on the next edge, with at most 11 ns from the chip's
       pad to its own flop (board trace and setup), and a load of at most
       5 pF
   * - ``sp_data``, ``sp_valid``
     - sample on the edge one cycle after the chip launched them, with at
       most 16.2 ns for the cable and the FPGA's setup, and a load of at most
       10 pF (cable and FPGA input)
   * - ``sp_throttle``
     - change throttle between 2 ns and 16.2 ns after each edge
   * - ``tms``, ``tdi``, ``tdo``
     - change ``tms`` and ``tdi`` at most 40 ns after the rising ``tck``
       edge, and read ``tdo`` with at most 40 ns from the chip's pad, which
       drives it from the falling edge, into at most 5 pF

Every output may change right at the edge, since its minimum output delay
is 0, so the far end's hold time must be covered by its board delay.

The south port is the tightest. The cable is long, so the chip leaves the
FPGA 16.2 ns, 65% of the ``clk_io`` period, and keeps
24.95 - 16.2 - 0.75 = 8.0 ns for its clock pad, clock tree, output register
and a 30 mA pad into 10 pF. Note that 10 pF and 5 pF lie above the pads'
own Liberty capacitance limits (2.1 to 2.6 pF at slow) but inside their
delay tables, and the chip is timed at those loads.

Throttle obligations follow the interface specification (Port operation).
A source that samples its throttle high may send at most 8 more beats,
finishing the word it started, and starts with a high half once throttle
falls. The input FIFOs raise throttle at 224 of 256 words, so the 32 spare
words cover the 8 beats with room for the throttle register and the pointer
synchronizer. The FPGA may hold ``sp_throttle`` high for any time, and the
chip then throttles both inputs once its point FIFO and lanes are full.

Every input is timed as driven by a strong buffer (``sg13g2_buf_4``) at the
pad. A slow board edge adds to the input delay.

Test mode, BIST and scan
========================

``test_mode`` is tied low in normal operation. It is a static strap, and a
tester raises it before it starts the clocks for scan. While it is high, the
low data pads carry the scan chains, ``sp_throttle`` is scan enable and
``rst_n`` drives every flop's reset directly (see the pin table).

Memory BIST runs with ``test_mode`` low, so it can also be run in the
system through the JTAG pins. A run takes 213.4 us at 120.24 MHz, stops
traffic (throttles high, ``sp_valid`` low) and leaves the chip as after a
reset. The sequence, with its ``tck`` counts, and the scan procedure are in
the chip test document.

When no tester is connected, ``tck`` is tied low and ``tms`` high, so the
TAP stays in Test-Logic-Reset, and ``tdi`` is tied to either level.

Revisions
=========

Revision 2 is made in metal only on release 1.2's masks, revision 3 is a
new set of masks with revision 2's function, revision 4 is a new set of
masks with the frame pairing and counter changes of the design
specification (Revision 4), and revisions 5 to 8 are new sets of masks
with the frame pairing changes of its sections Revision 5 to Revision 8.
Nothing changes at the pins
in any of them:
pinout, pad cells, supplies, clocks, port budgets, test access and the
number of scan chains are release 1.2's, and so are the board and package.
Revisions 3 to 8 have chains of their own placement, so their length and
flop order are in each one's chain view. The tester leaves scan enable
24 ns to settle in revisions 4 to 8 (chip test document, Scan). Integration can
tell the dies apart only through their registers:

.. list-table::
   :header-rows: 1

   * - read
     - release 1.2
     - revision 2
     - revision 3
     - revision 4
     - revision 5
     - revision 6
     - revision 7
     - revision 8
   * - IDCODE (JTAG, IR ``0001``)
     - ``0x105B0001``
     - ``0x205B0001``
     - ``0x305B0001``
     - ``0x405B0001``
     - ``0x505B0001``
     - ``0x605B0001``
     - ``0x705B0001``
     - ``0x805B0001``
   * - register 0x1F (``version``)
     - 0x0001
     - 0x0002
     - 0x0003
     - 0x0004
     - 0x0005
     - 0x0006
     - 0x0007
     - 0x0008
   * - status counter after an event meets a clearing write in one cycle
     - 0
     - 1
     - 1
     - the events of that cycle (1, or up to 2 on 0x17 and 0x18)
     - as revision 4
     - as revision 4
     - as revision 4
     - as revision 4

Software that checks the IDCODE or the version register must accept every
value of the dies in use. A status counter of revisions 2 to 8 loses no
event to a clear, so a count taken after a clear can be one higher than
on release 1.2 for the same traffic. From revision 4 on
``window_overflow`` counts every left-out back cluster by the time a read
two frames later arrives, where revision 3 wraps above 1023 and trails its
frame, and front and back numbers exactly 32768 apart no longer stall the
ports. From revision 7 on a restart of either side's frame numbering stalls
no port and pairs no frames of different events, whichever side restarts
first and however often, as long as no marker is lost around the restarts. A side
frees the frames that it accepts in a numbering that the other side has left
until it has made as many restarts as the other side made ahead of it
(design specification, Pairing frames). Each front-end must therefore
restart its numbering as often as the other and to the same numbers, or the
side that restarted less often loses every later frame. A side that skips
ahead on two corrupted markers in a row comes back without a restart, a
restart that a lost marker moves keeps its number, and a restart that
answers the other side's keeps that side's held frames of the shared
numbering. Revision 8 also pairs frames again after a restart whose first
marker is lost on one side, a restart into the numbers that a lost marker
skipped, two corrupted markers in a row below the side's passed number and
two corrupted pairs ahead within a few frames, each of which cost revision
7 every later frame of one side until ``rst_n`` or stalled a port (design
review, Findings of revision 7). What still costs every later frame of one
side until ``rst_n`` on revision 8 is a restart whose neighbouring markers
are all lost, a restart into numbers that two corrupted markers skipped
ahead before the side has come back, and two corrupted markers below the
passed number when the other side restarts before the side's next accepted
marker. Lost markers can also pair frames of two numberings with the same
numbers (design specification, Pairing frames). Revision 6 lost every later frame when both
front-ends restarted to the same numbers one after the other in some
orders, and revision 5 matched frames of different events after a double
restart of one side or behind a slow writer. From revision 5 on a run of discarded front frames
behind a held front frame no longer stops the front port either, and a
corrupted front marker costs only the two frames of the corruption.

Hand-off views
==============

``make handoff`` builds every view from the final database into
``build/handoff``: the GDS with pad ring, seal ring and fill, the netlist,
the LEF abstract, a Liberty model and SPEF for each of the slow, typical and
fast corners, the SDC of each mode, the pinout and the chain order, with a
manifest of their sha256 and the commit. The Liberty models describe the
ports alone. They come from the functional constraints with extracted
parasitics, so they hold the port budgets above but not the paths inside
the chip, whose state is in the sign-off report.

State at hand-off
=================

The views come from revision 7's final database of the record run of
``make signoff`` (commit 8741ecf), which ended SIGNOFF PASS and which the
release run on commit b6c88b9 judged again (release notes 1.8). Revision
7 draws 65.49 mW on the sign-off workload at typical, over the project's
65 mW target and under the 75 mW limit (``tb/pending``, ``power_rev7``).
The README gives the verdicts and ``tb/pending`` the current list.

* Timing. Setup is met at every endpoint in every mode at the slow corner
  (1.08 V, 125 C), the worst by +0.197 ns from the point FIFO's SRAM read
  data into its BIST compare flop. Hold is met in every mode and corner,
  the worst at 0.052 ns from back bank 0's compare flop into a scan data
  pin of the overlap crossbar at fast.
* Layout. The kit's main and density DRC rules and LVS pass. The kit's
  extra DRC rules, which sign-off leaves out at this size, have not been
  run on the GDS of revision 6 or 7; on revision 5's, with the same floorplan and pad
  ring, they marked nothing in nine overlapping clips (``make
  drc-extra-clips``). The kit's recommended rule TM2.bR, which sign-off
  also leaves out, is broken in 4 places: the core ring's two TopMetal2
  lines stand 2 um apart along the south and north sides, and a supply
  strap stands 2 um beside another at the east and west VSS pads, where
  the rule asks 5 um (release notes 1.8, Known weaknesses). The bond pads are a cell of our own with exit metal (section
  "Bonding"), which keeps the recommended distance of the opening from the
  I/O cell's Activ and no TopVia2 under the opening, both of which the
  kit's pad cell missed.
* Algorithm. The auction's doubling epsilon applies in every group. With
  the epsilon register above its reset value of 1 it costs balanced groups
  up to 1.6 points of true pairs in the reference model, and it keeps
  ghost-heavy groups within 24 bids at epsilon 1 (design review, finding
  C6, closed).
