========================
Ossining-SPM chip test
========================

Ossining-SPM is tested through two structures. Memory BIST runs March C- on
all 11 SRAMs at the core clock and is started and read through the JTAG TAP.
Full scan covers every flip-flop outside the TAP on eight chains that enter
on west and east data pads and leave on south data pads. The design
specification (Memory BIST, JTAG TAP, Scan) defines the logic behind them,
and this document gives what a tester applies and reads. Pin positions and
the pad of every signal are in the integration notes (Supplies and pads),
and the chain order is the hand-off file ``scan_chains.txt``.

``test_mode`` selects between the two. BIST runs with ``test_mode`` low, as
in normal operation, while scan needs it high. It is a static pin that is
set before the clocks start and held for the whole test.

JTAG TAP
========

The TAP follows IEEE 1149.1 with a 4-bit instruction register, no ``trst``
pin and no boundary-scan register, so EXTEST, SAMPLE and PRELOAD are not
implemented. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``,
and ``tdo`` changes on the falling edge and is driven only in Shift-IR and
Shift-DR (the pad is tri-stated otherwise). ``tck`` runs at up to 10 MHz,
and ``tms``, ``tdi`` and ``tdo`` each have 40 ns outside the chip. Every
register shifts least significant bit first.

The TAP is reset by ``rst_n`` and by five ``tck`` edges with ``tms`` high.
After either it is in Test-Logic-Reset with IDCODE selected. A new
instruction takes effect on the falling edge of ``tck`` in Update-IR.

.. list-table:: Instructions
   :header-rows: 1

   * - IR code
     - instruction
     - data register
     - length
     - Capture-DR loads
   * - ``0001``
     - IDCODE, selected after reset
     - device identification
     - 32
     - ``0x605B0001`` (revision 6), ``0x505B0001`` (revision 5), ``0x405B0001`` (revision 4), ``0x305B0001`` (revision 3), ``0x205B0001`` (revision 2), ``0x105B0001`` (release 1.2)
   * - ``1000``
     - MBIST_CTRL
     - BIST start
     - 1
     - 0
   * - ``1001``
     - MBIST_STATUS
     - BIST status, read only
     - 16
     - the status word
   * - ``1111`` and every other code
     - BYPASS
     - bypass
     - 1
     - 0

Capture-IR loads ``0001``, so the first four bits out of ``tdo`` in an
instruction scan are 1, 0, 0, 0.

.. list-table:: IDCODE ``0x605B0001`` of revision 6
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - ``0x6`` (``0x5`` in revision 5, ``0x4`` in revision 4, ``0x3`` in revision 3, ``0x2`` in revision 2, ``0x1`` in release 1.2)
   * - 27:12
     - part number
     - ``0x05B0``
   * - 11:1
     - manufacturer identity
     - ``0x000``
   * - 0
     - fixed one
     - 1

.. list-table:: MBIST_CTRL
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - start
     - a 1 in Update-DR starts a run on the falling edge of ``tck``; a 0,
       or a 1 while a run is in progress, does nothing

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 15
     - running
     - a run is in progress
   * - 14
     - done
     - the last run has ended
   * - 3:0
     - front banks
     - fail of front bank q0 to q3
   * - 7:4
     - back banks
     - fail of back bank q0 to q3
   * - 9:8
     - front FIFO
     - fail through port A (8) and port B (9)
   * - 11:10
     - back FIFO
     - fail through port A (10) and port B (11)
   * - 13:12
     - point FIFO
     - fail through port A (12) and port B (13)

The status is 0 after ``rst_n``, and its bits stay until the next run or
``rst_n``. The word crosses from the core to ``tck`` as a whole, so a read
never mixes bits of two values. Once a run has started, exactly one of
running and done is set in every read, and a read lags the controller by at
most 1 us.

Memory BIST
===========

A run needs ``test_mode`` low, ``rst_n`` high, ``clk_core`` at its
functional period of 8.316 ns and ``clk_io`` running, since the run holds
and releases the I/O side through its reset synchronizer. While it runs the
functional logic is held in reset: both throttles are high, ``sp_valid`` is
low, and any traffic is lost. Afterwards the chip starts as after a reset,
with every setting at its reset value.

The functional hold lasts exactly 25,666 core cycles, which is 213.4 us or
2,135 ``tck`` periods at 10 MHz, and the status reaches the TAP within 1 us
(10 periods) of the end. The sequence below loads the status instruction
(10 periods) and then waits 2,140 periods, so it reads 2,150 periods after
the start, against the 2,145 that the run and the status need. A run at
another core clock period takes 25,666 of its cycles, and the wait scales
with it.

.. list-table:: Start BIST and read the result, from any TAP state
   :header-rows: 1

   * - step
     - TAP states
     - ``tms``, one value per ``tck``
     - ``tdi``
     - ``tck``
   * - reset the TAP
     - Test-Logic-Reset, Run-Test/Idle
     - 1 1 1 1 1 0
     - any
     - 6
   * - load MBIST_CTRL
     - Select-DR, Select-IR, Capture-IR, Shift-IR, Exit1-IR, Update-IR,
       Run-Test/Idle
     - 1 1 0 0, 0 0 0 1, 1 0
     - 0 0 0 1 on the four Shift-IR periods
     - 10
   * - start the run
     - Select-DR, Capture-DR, Shift-DR, Exit1-DR, Update-DR, Run-Test/Idle
     - 1 0 0, 1, 1 0
     - 1 on the Shift-DR period
     - 6
   * - load MBIST_STATUS
     - as for MBIST_CTRL
     - 1 1 0 0, 0 0 0 1, 1 0
     - 1 0 0 1 on the four Shift-IR periods
     - 10
   * - wait
     - Run-Test/Idle
     - 0 for every period
     - any
     - 2,140
   * - read the status
     - Select-DR, Capture-DR, Shift-DR, Exit1-DR, Update-DR, Run-Test/Idle
     - 1 0 0, fifteen 0 and a 1, 1 0
     - any
     - 21

The whole sequence takes 2,193 ``tck`` periods (219.3 us at 10 MHz). The run
is requested on the falling edge of ``tck`` in Update-DR of the third
step, and the core takes the request through a two-flop synchronizer. In the
last step ``tdo`` gives the status on the 16 Shift-DR periods, bit 0 first.
A passing run reads ``0x4000`` (done, no fail bit), so ``tdo`` shows 14
zeros, a one and a zero. Any of bits 13:0 set names the memory and port
that failed. A run still in progress reads ``0x8000`` or more.

In place of the fixed wait, the tester can read MBIST_STATUS repeatedly
(21 ``tck`` periods a read, the instruction stays loaded) until done is
set. The gate-level BIST testbench does this with 40 idle periods between
reads.

Scan
====

Every flip-flop outside the TAP is on one of eight chains. In the final
database each chain starts with flops on ``clk_io`` and continues through
one lockup latch (``sg13g2_dllrq_1``) into flops on ``clk_core``. In test mode the pads
below are shared, and the raw ``rst_n`` pad drives the reset of every flop
directly.

.. list-table:: Chains of the final database
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops
     - lockup latch position
   * - 0
     - ``fe_data[0]``
     - ``sp_data[0]``
     - 1,319
     - 33
   * - 1
     - ``fe_data[1]``
     - ``sp_data[1]``
     - 1,319
     - 20
   * - 2
     - ``fe_data[2]``
     - ``sp_data[2]``
     - 1,319
     - 48
   * - 3
     - ``fe_data[3]``
     - ``sp_data[3]``
     - 1,318
     - 88
   * - 4
     - ``be_data[0]``
     - ``sp_data[4]``
     - 1,318
     - 56
   * - 5
     - ``be_data[1]``
     - ``sp_data[5]``
     - 1,318
     - 36
   * - 6
     - ``be_data[2]``
     - ``sp_data[6]``
     - 1,318
     - 27
   * - 7
     - ``be_data[3]``
     - ``sp_data[7]``
     - 1,318
     - 39

The figures come from the chain file of revision 6's final database, which
the scan ECO of the routed chip writes (``runs/scan_chains.txt``). Positions count from the scan input, 0 first, and the lockup
latch takes a position but no shift. A rebuilt database gives new chains,
so the tester takes them from the hand-off files ``scan_chains.txt`` (every
position) and ``scan_chains.csv`` (the table above), never from this page.

Shift
-----

#. Set ``test_mode`` high and hold ``rst_n`` high.
#. Set ``sp_throttle`` high, which is scan enable in test mode.
#. Drive ``clk_core`` and ``clk_io`` from one 25 MHz clock (40 ns). ``tck``
   is not needed, since the TAP is off the chains.
#. Change the scan inputs and strobe the scan outputs in the windows of the
   table below.
#. Shift as many times as the longest chain has flops (1,319 in the table
   above). A chain of 1,318 flops takes one padding bit ahead of its
   pattern, and its captured contents leave in the first 1,318 shifts.

.. list-table:: Tester timing in shift, from each rising clock edge at the pads
   :header-rows: 1

   * - pins
     - window
     - settle time before the next rising edge
   * - scan inputs
     - change from 0 to 16 ns
     - 24 ns
   * - ``sp_throttle`` (scan enable)
     - change from 0 to 16 ns
     - 24 ns, before a shift edge and before a capture pulse alike
   * - scan outputs
     - strobe from 24 ns until the next edge
     -

The window of ``sp_throttle`` starts at the edge itself, because the enable
reaches the flops beside the south pads about as soon as their clocks do.
The shift-mode constraints time the enable tree to every scan flop and
clock gate against these windows.

Scan enable also opens every clock gate, the three lane gates and the 15
register group gates, so the flops behind them shift with the rest. The
other outputs toggle while the chains shift and are not compared, and the
other inputs are ignored.

Capture
-------

For capture, ``sp_throttle`` goes low with ``test_mode`` still high, and the
tester pulses each clock at its functional period (8.316 ns for
``clk_core``, 24.95 ns for ``clk_io``). The enable falls within 16 ns of the
last shift edge, and the first capture pulse of either clock comes at least
24 ns after that fall. After the last capture pulse the enable rises in the
same way, within 16 ns of that pulse and at least 24 ns ahead of the first
shift edge. Paths between the two clocks are timed only as crossings in this
mode, so a pattern must not capture a value launched on the other clock in
the same capture: pulse one clock per capture, or mask the flops that
receive data across clocks. ``sp_data[7:0]`` show the last flop of each
chain in capture as well, and settle within one ``clk_io`` period. ``rst_n``
may be pulsed between shifts to reset every flop at once. With scan enable
low each clock gate follows its functional enable, which the shifted state
sets, so a capture edge reaches a gated flop only when its gate's enable is
true in the pattern. While ``rst_n`` is low the register group gates are
open.

No ATPG pattern set is part of this release. The netlist, the constraints of
the ``shift`` and ``capture`` modes and the chain order are what an ATPG tool
needs.

Simulations on the final netlist
================================

Two gate-level testbenches run the final netlist with the PDK's cell, pad
and SRAM models, without delays (``scripts/gate_sim.sh``). On the database
of the second whole sign-off run both pass: the scan run shifts a marker and
random bits through all eight chains (1,319 shifts) and finds every chain as
long as the chain file gives and every flop and latch holding its predicted
bit, and the BIST run follows the sequence above, polling, and reads
IDCODE ``0x105B0001`` and ``0x4000`` after a functional hold of 25,666 core
cycles. That database was built before the TAP took its instruction and the
BIST start on the falling edge and before the status crossed as one word,
so both runs are repeated on the next full build. The counts of ``tck``
periods above hold for both versions.

Status handshake testbench
==========================

The status word crosses from ``clk_core`` to ``tck`` under a request and
acknowledge handshake (design specification, Memory BIST). The unit
testbench ``tb/unit/bist_status_tb.sv`` (``tb/unit/run_bist_status_tb.sh``,
Verilator, about 30 s with the build) exercises it with the
``mbist_controller``, the ``jtag_tap`` and the ``reset_ctrl`` of the chip and
without the memories, whose fail inputs are held at 0. A run then still
lasts its full length but simulates in a fraction of a second. Each wire
between the domains gets its own random delay below one core period, the
bound that the SDC sets. The TAP is driven through ``tms`` and ``tdi``, and
the low phase of ``tck`` can be stretched so that the falling edge in
Update-DR starts a run at a chosen core cycle.

At every rising edge of ``tck`` the testbench takes the word that a
Capture-DR of MBIST_STATUS would load. It must be a word that the controller
held, never with running and done both set, and once a run has been seen
since the last reset, with exactly one of them set. At the first edge after
the TAP leaves reset the word must be 0000 with the acknowledge clear. Done
and running must reach the TAP within 1 us.

On the core side the testbench watches the controller's ports. The
acknowledge enters the core through a two-flop synchronizer, so the holding
register (``status``) and the request must not change before the third
rising edge of ``clk_core`` after the acknowledge changes at the
controller's input. An edge at the same instant as the change counts as the
first, because the two can fall in either order within that time step.

.. list-table::
   :header-rows: 1

   * - sequence
     - points
     - what must follow
   * - ``rst_n`` (50 ns) in each core cycle of the start handshake
     - cycles 0 to 47 after the start toggle reaches the core
     - 0000 at the first read, and the next start reaches the TAP as running
   * - ``rst_n`` (50 ns) in each core cycle of the end handshake
     - cycles 0 to 47 after done is set
     - as above
   * - restart while the done word crosses
     - 0 to 40 core cycles after done, timed from the predicted end of the run
     - the TAP shows done and then running; the last run reads ``0x4000`` on ``tdo``

On the RTL of this release the testbench passes. It checks 198,121 words,
145 of them first reads after a release, and done reaches the TAP at most
382 ns after the end of a run and running at most 545 ns after a restart.
The holding register is reloaded 278 times, the soonest at the third core
edge after an acknowledge. Seeds 1 to 48 (``+verilator+seed+N``) pass as
well. The testbench was also run on copies of the RTL with one fault each.

.. list-table::
   :header-rows: 1

   * - fault in the copy
     - result
   * - holding register loaded without waiting for the acknowledge
     - fails (82 errors). For every restart the request toggles twice before
       the TAP takes it, so neither done nor the new run reaches the TAP.
   * - TAP status word not cleared by ``rst_n``
     - fails (225 errors): the first read after a release gives 4000 or 8000
   * - request synchronizer in the TAP bypassed
     - fails (66 errors). From restarts 8 cycles after done on, the TAP
       loads the word before all its bits have arrived and then keeps it.
   * - acknowledge synchronizer in the controller bypassed
     - fails (41 errors). In each restart the running word waits for the
       acknowledge of the done word, and the copy reloads the holding
       register at the first core edge after that acknowledge arrives. The
       metastability that the synchronizer guards against is left to the
       sign-off crossing check, which was not run on the copy.

Dispatch timing check
=====================

The top-level run ``regions`` ends with a frame that holds the dispatcher to
its budget for cut regions (design specification, Budgets). Every fourth
8-strip region r (2, 6, and so on to 126) gets nine front clusters. Its window holds two back clusters,
at strips 8r-4 and 8r, and three more sit at 8r+12, one strip above the
window. The back clusters lie 190 crossings from the fronts, so none may
pair, the lanes finish quickly and the dispatcher sets the pace. The
frame's trailer must leave within 32 x 24 + 100 = 868 core cycles of the
later marker.

.. list-table::
   :header-rows: 1

   * - RTL
     - trailer after the later marker (core cycles)
     - run ``regions``
   * - this release
     - 792.1
     - passes
   * - copy that keeps the next region's start in place of the window start
       while a region continues
     - 948.1
     - fails
   * - copy with the window end one strip high
     - 1035.1
     - fails

The figure is the same for seeds 1 to 8, since the clocks keep their
phases through the frame. The two faults are the dispatcher's survivors of
the earlier sign-off mutant runs (mutants 0 and 27, and 28). With this
check the mutant run catches all three in run ``regions``, 27 of 30 in all.

Clock gate testbenches
======================

Each register group gate has a unit testbench that watches its gated clock
at every core edge. A small checker (``tb/unit/gate_check.sv``) takes, in
the middle of each core cycle, whether the edge that ends the cycle must
pass the gate, and counts the gated clock's rising edges up to just after
that edge. Exactly one edge must pass when the group may load, none
otherwise, and every edge while ``test_enable`` is high. Cycles in reset
are not judged, since the gates are open then. A testbench fails unless
each of its gates was checked on at least 20 edges of each kind (100 in the
lane testbench).

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - testbench
     - gate
     - an edge passes at the end of a cycle in which
   * - ``lane_clock_tb``
     - ``u_slot_gate`` (``match_lane``)
     - the lane loads, from ``load_start`` up to ``load_end``
   * - ``lane_clock_tb``
     - ``u_cost_gate`` (``lane_auction``)
     - the lane fills its cost matrix, one cycle for each occupied front
       slot, starting one cycle after the first fill row, because the cost
       row is registered ahead of the matrix
   * - ``dispatch_tb``
     - ``u_queue_gate`` (``group_dispatch``)
     - a front bank word arrives that is not stale, outside a frame start
   * - ``dispatch_tb``
     - ``g_bus_buffer[0]`` and ``[1]``, ``u_buffer_gate``
     - a back bank word arrives on that bus that is not stale
   * - ``dispatch_tb``
     - ``u_group_front_gate``
     - a frame is being dispatched, the front queue holds a cluster, and the
       group collects or is in its last load step
   * - ``dispatch_tb``
     - ``u_group_back_gate``
     - the window scan holds an entry inside the window and fewer than eight
       back slots are taken
   * - ``dispatch_tb``
     - ``u_front_read_gate``, ``u_back_read_gate`` (``overlap_crossbar``)
     - one of the side's banks was read at the edge that starts the cycle,
       or that edge ended a reset
   * - ``writer_tb``
     - ``u_settings_gate`` (``config_regs``)
     - a front frame opens or a configuration word is written
   * - ``writer_tb``
     - ``u_count_gate`` (``status_regs``)
     - a counted event arrives or a counter is cleared

``lane_clock_tb`` (``tb/unit/run_ports_tb.sh lane_clock``), which also
checks the lane's idle gate, loads 400 groups of random occupancy into one
lane, up to two slots a side per cycle with random gaps, and drains the
points with the point port ready all or 20% of the time. While the lane
works, the bench keeps changing the load bus clusters, which the slots must
ignore. ``dispatch_tb`` and ``writer_tb``
check their gates on their own traffic, the latter on both of its
``config_regs`` and ``status_regs`` instances. Each ends with 20 cycles of
``test_enable``. Where the bench drives a gated register's inputs itself,
they change 1 ns after the rising edge, because in Verilator a gated clock
rises a delta cycle after the core clock and would otherwise take the new
values.

On the RTL of release 1.2 all three pass. The lane bench checks 1,547
loading and 14,869 holding edges of the slot clock and 1,978 and 14,438 of
the cost clock, the dispatch bench between 2,182 (bus 1 buffer) and 10,561
(group fronts) loading edges per gate, and the writer bench 72 and 253 in
the settings and counters of its frame-driven instances, none wrong.

Each bench was also run on copies of the RTL in which one gate's enable
input is tied to 1 or to 0 (``RTL_DIR`` of the run scripts). Every copy
fails. The figures are the edges that the patched gate got wrong. The lane
rows come from the RTL in which the slot and cost gates take ``clk_core``
beside the lane gate.

.. list-table::
   :header-rows: 1

   * - gate
     - enable tied to 1
     - enable tied to 0
   * - lane slots
     - 14,869 edges pass that should hold
     - 1,532 loading edges stopped
   * - lane cost matrix
     - 14,438
     - 1,910
   * - front queue
     - 37,638, and the dispatch checks fail
     - 3,617, and the dispatch checks fail
   * - bus 0 buffer
     - 36,398, and the dispatch checks fail
     - 1,981, and the dispatch checks fail
   * - bus 1 buffer
     - 36,427, and the dispatch checks fail
     - 1,841, and the dispatch checks fail
   * - group fronts
     - 26,730
     - 16,839, and the dispatch checks fail
   * - group backs
     - 29,768
     - 7,503, and the dispatch checks fail
   * - front bank read registers
     - 33,654
     - 3,617, and the dispatch checks fail
   * - back bank read registers
     - 32,984
     - 3,681, and the dispatch checks fail
   * - settings
     - 69,675, and 69,724 in the second instance
     - 52 and 3, and the settings checks fail
   * - counters
     - 69,494, and 4,185 in the second instance
     - 233 and 65,542, and the register reads fail

A gate stuck open adds clock edges to a group whose registers hold anyway,
either through their own load selects or because they take an unchanged
value, so no output of the lane, the dispatcher or the chip shows it. Only
the front queue and the bus buffers load a wrong value when clocked on a
hold cycle. The gated clock checks are therefore what catches an open gate,
here and for a sign-off mutant of the enable.

Revision 3
==========

Revision 3's tests start from release 1.3's, which were patched copies of
the release 1.2 tests (the counter rule and version 2), now in the tree
itself. No check of them is removed or loosened. The differences from
release 1.3's tests are these:

.. list-table::
   :header-rows: 1

   * - test
     - change in revision 3
   * - ``tb/ossining_tb.sv``
     - expects IDCODE ``0x305B0001`` and 0x0003 from register 0x1F; reads
       its cases from ``tests/cases``; runs ``clearmeet`` and the new case
       ``clearstall`` in ``test=config`` as meet cases, which fail when a
       bound probe reports a counter that read other than 1 after its
       clear met an event, or a named counter without a meet
   * - ``clearmeet`` case
     - the clear of 0x13 stands amid nine drops beyond the full quarter
   * - ``clearstall`` case (new)
     - clears meet events on 0x11, 0x15, 0x16, 0x17, 0x18 and 0x19 at
       cycles that the core sets: a window overflow run for 0x18, both
       writers released together from a stall for 0x11, 0x19, 0x15 and
       0x17, and freed front frames for 0x16
   * - ``tb/unit/status_counters_tb.sv`` and its script
     - fails when any of the ten counters gets no forced meet; the script
       also builds the top-level testbench with the meet probe bound into
       ``status_regs`` and runs ``test=config``, which fails unless every
       counter that a case names met a clear
   * - ``tb/lane_tb.sv``
     - asserts at most 17 cycles for a group of one front cluster and at
       most one back cluster, beside the 80 cycles of a full group, and
       fails when fewer than two such groups were timed
   * - ``tb/unit/lane_clock_tb.sv``
     - expects the cost clock one cycle after each fill row, behind the
       cost row register
   * - ``tb/unit/tap_tb.sv``, ``tb/unit/writer_tb.sv``,
       ``tests/gate/bist_tb.sv``
     - expect IDCODE ``0x305B0001`` and version 0x0003

The sign-off bench may not reach inside the design, so the meet probe is
bound only by the status counter script, and every other build of the
top-level testbench prints that meets were not checked. The counters fed
by the front port (0x10, 0x12, 0x14) see a clearing write, which is a
front word too, at least one cycle apart from any front-port event, so
only the unit testbench forces their meets.

Two control mutants of sign-off's draw are not caught by the top-level
testbench, and no legal input reaches either. The dispatcher's queue
write with ``frame_start`` held at 1 differs only when a front bank word
arrives in a frame start cycle, and a frame starts only with no read
outstanding, every read returning three cycles after it is issued. Lane
2's front write held at 1 writes only slots at or above the group's front
count, which the load marks unoccupied and nothing reads; the lane
testbench, which loads slots in random order, catches it. Both stand in
the open items.

Revision 4
==========

Revision 4's tests are revision 3's with the changes below. No check of
them is removed or loosened.

.. list-table::
   :header-rows: 1

   * - test
     - change in revision 4
   * - ``tb/ossining_tb.sv``, run ``test=markers``
     - frame pairing from rst_n with each step sent once the chip is
       quiet: front frame 1001 held behind a run of two, three or five
       discarded frames and then freed by an accepted marker; front frames
       100 and 101 held while the back side restarts at 50, and the
       mirrored case; front and back numbers exactly 32768 apart at three
       offsets. Each part checks the trailers, the counters and that the
       port goes on; on revision 3's RTL every part but the two-frame run
       fails
   * - ``tb/ossining_tb.sv``, run ``test=config``
     - the new case ``overflow`` (back windows of 240 clusters against 19
       and 40 front groups), with ``window_overflow`` read as the first
       word of front frame k + 2 and once idle (4,327 and 9,100; revision
       3's RTL gives 3,303 and 6,914)
   * - ``tb/unit/status_counters_tb.sv``
     - two events a cycle on 0x17 and 0x18, a clear that meets them, and
       saturation by two; the bound probe expects the events of the
       clear's cycle
   * - ``tb/unit/frame_control_tb.sv``, ``tb/unit/dispatch_tb.sv``
     - the new pairing rules in the bench's own model; overflow counted by
       amount
   * - ``tb/unit/tap_tb.sv``, ``tb/unit/writer_tb.sv``,
       ``tests/gate/bist_tb.sv``
     - expect IDCODE ``0x405B0001`` and version 0x0004

The pairing parts run inside ``test=markers`` and the overflow checks inside
``test=config``, since sign-off takes at most twelve bench runs. Both can be
run alone with ``+test=pairing`` and ``+test=overflow``, and the queue
places part of revision 5 with ``+test=places``.

Revision 5
==========

Revision 5's tests are revision 4's with the changes below. No check of
them is removed or loosened.

.. list-table::
   :header-rows: 1

   * - test
     - change in revision 5
   * - ``tb/ossining_tb.sv``, run ``test=markers``
     - six more pairing parts from rst_n. Front frame 1001 is held behind
       discarded frames 1500, 1600, 1700 and 40, and behind a run of
       eleven (ten of them after 1001). In each, marker 41 frees it, the
       trailers leave in order and unmatched, and the back side then
       reaches 41. Front frame 4 is held behind marker 5 corrupted to 1 and
       is matched with its points once the back side reaches it. A
       corrupted first front marker (131 in place of 30) has
       ``front_frames_unmatched`` read between markers 31 and 32. Frames
       100 to 103 of one side are sent together, so 102 and 103 wait
       behind the stalled writer while the other side restarts at 50, and
       the mirrored case. Each part checks the trailers, the counters and
       that both ports go on, and each fails on revision 4's RTL. A last
       part frees a held front frame at every place of the front queue
       (after 1 to 16 matched frames from rst_n), by its own side's
       accepted marker, by the back side's restart (also with a discarded
       frame between two held ones) and by a full queue; it kills sign-off's
       surviving mutant of the queue's place count and the 23 like it, with
       one bit of the head pointer inverted at one place. With the RTL's
       assertions off the earlier parts leave 11 of the 24 alive (at places
       1, 3, 5, 6 and 7); the assertion on held front slots stops every one
   * - ``clearstall`` case
     - the front writer's stall ahead of the clears of 0x16 comes from two
       held front frames with five discarded frames between them, and back
       marker 8 after an unexpected 7 frees all seven one a cycle; the
       queue of eight no longer fills behind three discarded frames as the
       case had it, and the top-level run of the status counter script
       found no meet on 0x16 until the case changed
   * - ``tb/unit/frame_control_tb.sv``
     - the bench's model follows the queue of eight, the withdrawn release
       and the stale marks, and steps in the device's cycles; 23 directed
       cases, 14 of them new and failing on revision 4's RTL, and 200
       random rounds, which fail if any new situation (a run of discarded
       frames behind a held frame, a release by a full queue, a restart
       with frames of the old numbering still to come, a mark cleared
       either way) is never reached
   * - ``model/test_model.py``
     - the withdrawn release replaced by a corrupted marker behind a held
       frame; the queue of eight, the stale marks of both sides and their
       clearing, a corrupted first marker read between markers 31 and 32
   * - ``tb/unit/tap_tb.sv``, ``tb/unit/writer_tb.sv``,
       ``tests/gate/bist_tb.sv``
     - expect IDCODE ``0x505B0001`` and version 0x0005

Revision 6
==========

Revision 6's tests are revision 5's with the changes below. No check of
them is removed or loosened, except where a check followed the bound that
revision 6 withdraws, as the table says.

.. list-table::
   :header-rows: 1

   * - test
     - change in revision 6
   * - ``tb/ossining_tb.sv``, run ``test=markers``
     - six more pairing parts from rst_n, each with both sides in turn. One
       side's numbering goes back twice (markers 59, 60, 61, 62, 19, 20, 21
       and 22) while the other stands at 100; the other side's 101 and 102,
       then 60 to 62 after its first restart, are freed, and frames 23 to
       40 are matched after its second restart. Frames 100 and 101 of one
       side are held, frame 102 of 500 clusters and 103 wait behind the
       stalled writer, and 2,000 ``clk_io`` cycles later the other side goes
       back to 98 and counts on to 103; trailers 102 and 103 leave
       unmatched with no points, and frames 104 to 106 are matched after
       the owing side's own restart. A corrupted first marker (131 in place
       of 30) comes while the other side stands at 40; it leaves no count,
       and frames 41 to 45 are matched. The first four parts fail on
       revision 5's RTL (64 errors with the error limit raised); the
       corrupted first marker part passes there too and guards the rule
       for a restart at a side's second accepted marker. The queue places
       part's restart steps pair again after the front side's own restart
       at k, where revision 5 paired once the back side had reached its
       old ``passed``
   * - ``tb/unit/frame_control_tb.sv``
     - the bench's model keeps the owed counts in place of the stale marks;
       39 directed cases (16 new, with their mirrors, 21 of the 39 failing
       on revision 5's RTL) and 200 random rounds with two restarts of each
       side a round, which fail if a writer waits more than 10,000 cycles
       for a slot. The random streams keep each restart at least five
       frames back and lose no marker around it (``tb/pending``,
       ``restart_not_counted`` and ``hidden_restart``). Cases whose
       expectation followed the bound now let the owing side restart
   * - ``model/test_model.py``
     - 91 tests: the stale marks' tests rewritten for the owed counts, both
       double-restart cases and both cases of a restart a few frames back,
       the corrected first marker with the other side ahead and behind,
       restarts of both sides in one step, and the count held at seven
   * - ``tb/unit/tap_tb.sv``, ``tb/unit/writer_tb.sv``,
       ``tests/gate/bist_tb.sv``
     - expect IDCODE ``0x605B0001`` and version 0x0006

Revision 7
==========

Revision 7's tests are revision 6's with the changes below. No check of
them is removed or loosened, except where an expectation followed revision
6's counting rule, as the table says.

.. list-table::
   :header-rows: 1

   * - test
     - change in revision 7
   * - ``tb/ossining_tb.sv``, run ``test=markers``
     - ten more pairing parts from rst_n, both front-ends restarting to the
       same numbers with either side first: one side a step ahead (100, 99,
       100, 101, the other side 3,000 ``clk_io`` cycles later), at the
       second accepted marker after a shared frame 100, twice each (to 100
       and to 50), with the first side's markers 60 to 62 lost between
       restarts to 59 and 19, and with the later side's first marker 100
       lost. Each checks the trailers that the defect leaves open, and
       frames that no rule decides only against points of another event.
       On revision 6's RTL the eight parts of cases 1 to 4 fail and both
       hidden-marker parts pass. Six more parts of the mends, each side:
       markers 4 and 5 corrupted to 1000 and 1001 with frames from 7 on
       matched (case A), both sides' restart to 60 with one side's marker
       60 lost and both restarting to 60 again with frames 91 to 110
       matched (case B), and restarts to 59 and 19 with 60 to 62 lost and
       the other side's frames 19 and 20 of 300 clusters with front frames
       63 and 64 matched (case C). The example of both sides at 99 expects
       frames from 101 on paired. The parts of a front frame held at a queue
       place and freed by the front side's own restart let the back side
       make the same restart before their closing pair, since by rule 4
       the back side owes it. A Verilator run of the run before that last
       change passed every pairing part up to the queue places on the RTL
       of ee276cb (``tb/pending``, ``ossining_chip:bench:run/test=markers``)
   * - ``tb/unit/frame_control_tb.sv``
     - the bench's model follows revision 7's rules: skips, returns,
       restart numbers and the keeping rule. Directed cases, each with
       either side first: both sides restarting to the same numbers one
       side a step ahead, at the second marker after a shared frame, twice
       each, with one of two restarts hidden by lost markers (with and
       without long frames 19 and 20), with one hidden by a lost marker, a
       restart that a lost marker moves, both restarts to 60 again after
       it, and markers 4 and 5 corrupted to 1000 and 1001; on the RTL of
       22aaf97 these fail and on that of ee276cb they pass. The 400 random
       rounds restart to any number (1 to 3,000 frames back), lose or
       corrupt markers with losses three times as likely next to a
       restart, and from the fifth round on send corrupted pairs of
       consecutive markers far ahead, and in every fourth round from the
       eleventh some below ``passed``. A round whose restarts the chip can
       see, or pay as hidden, must end with both counts at zero and its
       last eight front frames matched, and no writer may wait 10,000
       cycles for a slot. Rounds of the stated limits (restarts seen on
       one side only, corrupted pairs below ``passed``, restarts taken for
       returns) are counted apart (``tb/pending``). The bench fails in 3
       rounds of two corrupted pairs ahead close together (R7-7,
       ``ci:unit_run_frame_control_tb``) and runs through
       ``tb/unit/run_frame_control_tb.sh``
   * - ``model/test_model.py``
     - 112 tests: the five cases of both sides restarting to the same
       numbers with either side first, restarts of both sides in one step
       with equal and different markers, a first marker in the step of a
       second-marker restart, and cases A to C and the example of frames
       from 101 on, each side. A restart with the other side behind sets a
       count, and so does a settled side's restart half the range away in
       either orientation; the held frame 1001 freed at marker 41 is a
       return, and frame 41 is paired
   * - ``tb/unit/tap_tb.sv``, ``tb/unit/writer_tb.sv``,
       ``tests/gate/bist_tb.sv``
     - expect IDCODE ``0x705B0001`` and version 0x0007
