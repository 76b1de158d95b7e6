==================
Timing constraints
==================

Ossining-SPM is signed off in four modes, and each mode has its own SDC in
``sdc/``. The mode files define the clocks and the case analysis, and then
source the shared parts, which are arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read by
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``
     - clocks, uncertainty, case analysis
     - sign-off, one mode each (``func.sdc`` also by the flow)
   * - ``board.tcl``
     - drivers, loads, OCV derates
     - every mode
   * - ``jtag.tcl``
     - TAP pins, tck crossings
     - every mode
   * - ``ports.tcl``
     - west, east and south pins at the functional rates, ``rst_n``
     - func, capture, bist
   * - ``core_io.tcl``
     - crossings between ``clk_core`` and ``clk_io``
     - func, capture, bist
   * - ``dual_port.tcl``
     - I/O-side ports of the dual-port macros on ``clk_io``
     - func, capture

Sign-off reads the flat layout, so the SDC names only ports, leaf cells and
their pins. Instance paths follow the synthesized netlist with ``/`` between
levels (for example ``u_core/u_point_fifo/u_sram/u_macro``).

Clocks and modes
================

Every mode defines all three clocks on their pads. The uncertainty is 3% of
the period for setup and 50 ps for hold.

.. list-table::
   :header-rows: 1

   * - clock
     - func, capture, bist
     - shift
     - setup uncertainty
   * - ``clk_core``
     - 8.316 ns
     - 40 ns
     - 0.25 ns (1.2 ns in shift)
   * - ``clk_io``
     - 24.95 ns
     - 40 ns
     - 0.75 ns (1.2 ns in shift)
   * - ``tck``
     - 100 ns
     - 100 ns
     - 3.0 ns

The three clocks come from separate pads with no phase relation, so every
path between them is a crossing with a bound (see Exceptions). In shift the
tester drives ``clk_core`` and ``clk_io`` from one 25 MHz edge, so the paths
between those two are timed as ordinary synchronous paths there, hold
included. Only the ``tck`` crossings keep their bound in shift. This also
covers the functional inputs of the scan flops, the synchronizers' first
stages among them, because the Liberty of the sg13g2 scan flops puts no
condition on ``SCE`` in their ``D`` checks. They are timed in shift whatever
the scan enable does, so freeing it there needs no new exception.

.. list-table:: Case analysis
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``sp_throttle`` (scan enable)
     - ``rst_n``
     - clock mux select
   * - func
     - 0
     - free
     - bounded
     - 0 (``clk_io``)
   * - shift
     - 1
     - free
     - 1
     - 0 (``clk_io``)
   * - capture
     - 1
     - 0
     - bounded
     - 0 (``clk_io``)
   * - bist
     - 0
     - free
     - bounded
     - 1 (``clk_core``)

The clock mux select is set on the ``S`` pin of each ``sg13g2_mux2_2`` cell
(``u_cell``) inside the clock muxes of the cluster FIFOs and the point FIFO.
In test mode the RTL already forces it to 0, and the SDC states it again so
that no mode leaves a live clock mux. ``rst_n`` is held high in shift because
in test mode the pad reset reaches every flop directly and the tester keeps
it inactive while it shifts.

Port budgets
============

Every port delay counts from the clock's edge at its own pad (pin timing), so
the clock pad, the clock tree, the data pad and the board-side load all fall
inside the budget. The SDC therefore gives plain ``-clock`` delays and no
reference pin.

.. list-table:: Functional rates (func, capture, bist)
   :header-rows: 1

   * - pins
     - clock
     - input max / min
     - output max / min
     - load
   * - ``fe_data``, ``fe_valid``, ``be_data``, ``be_valid``
     - ``clk_io``
     - 10.0 / 2.0 ns
     -
     -
   * - ``fe_throttle``, ``be_throttle``
     - ``clk_io``
     -
     - 11.0 / 0 ns
     - 5 pF
   * - ``sp_data``, ``sp_valid``
     - ``clk_io``
     -
     - 16.2 / 0 ns
     - 10 pF
   * - ``sp_throttle``
     - ``clk_io``
     - 16.2 / 2.0 ns
     -
     -
   * - ``tdi``, ``tms``
     - ``tck``
     - 40 / 0 ns
     -
     -
   * - ``tdo``
     - ``tck``
     -
     - 40 / 0 ns
     - 5 pF

In shift every data pin has 16 ns (40% of 40 ns) on ``clk_io`` both ways,
with a minimum of 0, and the JTAG pins keep their 40 ns on ``tck``. Every
input is driven by an ``sg13g2_buf_4``.

``sp_throttle`` is one of those pins. In test mode it is the scan enable,
which drives the ``SCE`` pin of every scan flop and the test enable of every
clock gate, and shift leaves it free so that this tree is timed against the
same 16 ns window. The other modes hold the enable constant (``test_mode``
low in func and bist, ``sp_throttle`` low in capture), so shift is the only
mode that times it.

The budgets leave the following inside the chip at the slow corner, after
the setup uncertainty:

* South outputs: 24.95 - 16.2 - 0.75 = 8.0 ns for the clock pad, the I/O
  tree, clock to output and a 30 mA pad into 10 pF (about 4.3 ns). The south
  output registers must sit at their pads and be reached first by the I/O
  tree.
* West and east inputs: 24.95 - 10.0 - 0.75 = 14.2 ns from the data pad to
  the pad register. The 2 ns hold counts against an I/O insertion delay of up
  to 3.5 ns, so each input needs about 1.5 ns of planned delay cells before
  its pad register.
* Throttles: 24.95 - 11.0 - 0.75 = 13.2 ns from the clock pad to the board.
* ``tdo`` is launched on the falling edge of ``tck`` and sampled on the next
  rising edge, so it has 100 - 50 - 40 - 3.0 = 7.0 ns for the ``tck`` pad,
  tree, clock to output and the tri-state pad into 5 pF.
* Scan shift: 40 - 16 - 1.2 = 22.8 ns between a scan pad and its chain's
  first or last flop.
* Scan enable: the same 22.8 ns from the ``sp_throttle`` pad through the
  enable tree to the farthest ``SCE`` pin. With a minimum of 0 a change may
  come at the clock edge at the pads, so the enable must reach each flop
  after that flop's own clock edge. The enable tree is about as deep as the
  clock trees, and the flops beside the south pad are reached first, so the
  shift hold repair puts a delay cell right behind the pad. The delays count
  from the pad edge like those of every other port, because sign-off holds
  every port to pin timing. A delay from the mean clock arrival would let
  the tester change the enable only after the clocks had reached the flops,
  which is a minimum above 0 at the pad.

The board loads exceed the output pads' Liberty capacitance limits (2.1 to
2.6 pF at slow) but stay inside their delay tables, which end at 10 pF for
``sg13g2_IOPadTriOut16mA`` and further out for the others. The outside pins
of those pads are listed under ``[[timing.macro_pin]]`` in
``signoff/ossining_chip.toml``, so they are held to their tables' range.

On-chip variation is a derate of 5% early and late, on cells and on nets,
for clock and data paths alike.

Exceptions
==========

There are no multicycle paths and no false paths within one clock. Every
path between clocks, and every path from ``rst_n``, has a
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period
(8.316 ns, or 40 ns for the ``tck`` crossings in shift) and a hold-only false
path. One core period is the shortest period of any pair. It keeps the skew
between the bits of a Gray pointer below one period of the faster clock, so
a synchronizer never samples two pointer steps at once.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - Gray pointers into ``u_write_pointer_sync`` and ``u_read_pointer_sync``
       of the three FIFOs
     - func, capture, bist
     - each pointer enters a two-flop synchronizer on the other clock
   * - core reset into ``u_reset_ctrl/u_core_release_io``
     - func, capture, bist
     - the core's functional reset is released to the I/O side through a
       two-flop synchronizer, so the ports open after the core
   * - ``bist_start_toggle`` into ``u_mbist_controller/u_start_sync``, the
       status request into ``u_jtag_tap/u_status_sync`` and its acknowledge
       into ``u_mbist_controller/u_status_ack_sync``
     - all
     - ``tck`` is asynchronous to the core and each toggle crosses through a
       two-flop synchronizer
   * - status word into ``u_jtag_tap/status_tck``
     - all
     - the core holds the word from before its request toggles until the TAP
       acknowledges it, and the TAP loads it two ``tck`` cycles after the
       request arrives, so one core period bounds its skew
   * - from ``rst_n``
     - func, capture, bist
     - the reset asserts asynchronously and is released by a synchronizer per
       domain, or by the tester in test mode, and the bound keeps the
       assertion well inside the 50 ns minimum pulse
   * - ``clk_core`` to the I/O-side BIST pins of the dual-port macros
     - func, capture
     - these pins share the I/O-side clock pin, but the macro reads them only
       while BIST_EN is high, which never happens with that port on ``clk_io``
   * - I/O-side clock pins of the dual-port macros to ``clk_core``
     - func, capture
     - the BIST comparators check that port's read data only in a BIST run,
       where the port is on ``clk_core`` and the bist mode times the path in
       full
   * - ``clk_io`` to the I/O-side functional pins of the dual-port macros
     - bist
     - the run holds the I/O-side logic in reset with every memory enable
       low, so its address, data and enables stay put
   * - point FIFO ``B_CLK`` to ``clk_io``
     - bist
     - the point FIFO's read registers are held in reset for the whole run
       and take none of the words that port B reads
   * - through the scan lockup latches (``u_scan_lockup_*``) to ``clk_core``
     - func, capture, bist
     - scan enable is low outside shift, so the core flop after each lockup
       latch ignores its scan input
   * - ``clk_core`` to ``sp_data[7:0]``
     - capture
     - in test mode these pins show the last flop of each chain, which is on
       ``clk_core``, and the tester reads them only while it shifts, so the
       bound is one ``clk_io`` period (24.95 ns) in place of a ``clk_io`` edge

The comparator exception is the one that the split clocking of the
dual-port macros needs. Their Liberty times read data only from the
functional clock pin, so in the functional modes a comparator read would be
timed from ``clk_io`` against ``clk_core``. In bist the clock mux puts the
I/O-side clock pin on ``clk_core``, and the 5.25 ns (256x32) and 6.56 ns
(512x32) reads into the comparators are timed there against the 8.316 ns
period.

The lockup latches appear only when the flow stitches the chains after
global placement, so ``core_io.tcl`` sets their exception only if it finds
them. Without it, the latch output would be timed against the nearest
unrelated ``clk_core`` edge in every mode but shift. For the same reason the
capture bound on the scan outputs matters: 3 x 8.316 ns is 2 ps short of
24.95 ns, so an unbounded core-to-I/O path is timed against an edge pair
2 ps apart and shows a miss of about 22 ns.

``test_mode`` has no bound because case analysis holds it in every mode, so
it starts no path. Case analysis and the crossings are also listed in
``signoff/ossining_chip.toml`` (``[[crossing]]``) for the structural
crossing check.

Clocks without a common period
==============================

OpenSTA warns that ``clk_core`` and ``clk_io`` have no common period
(STA-1010), because three core periods come to 24.948 ns, 2 ps short of one
I/O period. A path between the two that has no exception is then timed
against the closest pair of edges that the tool finds within its cycle
search, and no such edge relation exists in the chip. In func, capture and
bist every path between the two clocks must therefore carry a
``set_max_delay -ignore_clock_latency`` (the bound counts the data path
alone) and a hold-only false path, as listed above. The SDC has no
``set_clock_groups``. In shift both clocks come from one 40 ns tester edge,
so their paths are ordinary synchronous paths and the warning does not
arise.

We listed the paths between the two clocks, up to 50 for each endpoint,
with OpenSTA in OpenROAD 26Q2 on the placed database that the current routed
chip was built from (``build/chip/placed.odb``, chains stitched, estimated
parasitics, slow corner), reading each mode's SDC as of commit 4873778. The
run used ``find_timing_paths -from [get_clocks A] -to [get_clocks B]
-unconstrained -unique_paths_to_endpoint -endpoint_path_count 50`` in both
directions for setup and hold, and sorted each path end by its constraint
(``is_path_delay``, ``is_unconstrained``, ``is_check``). Each exception
between the two clocks names whole start and end points (a clock, pins, or
the lockup latch outputs), so a path found bounded stands for every other
path between the same points.

.. list-table::
   :header-rows: 1

   * - mode
     - direction
     - setup paths (endpoints)
     - bounded by ``set_max_delay``
     - worst slack
     - hold paths timed
   * - func
     - ``clk_core`` to ``clk_io``
     - 160 (159)
     - 160
     - 3.398 ns
     - 0
   * - func
     - ``clk_io`` to ``clk_core``
     - 228 (48)
     - 228
     - 0.347 ns
     - 0
   * - capture
     - ``clk_core`` to ``clk_io``
     - 166 (166)
     - 166
     - 1.031 ns
     - 0
   * - capture
     - ``clk_io`` to ``clk_core``
     - 228 (48)
     - 228
     - 0.347 ns
     - 0
   * - bist
     - ``clk_core`` to ``clk_io``
     - 62 (61)
     - 62
     - 0.830 ns
     - 0
   * - bist
     - ``clk_io`` to ``clk_core``
     - 131 (131)
     - 131
     - 6.082 ns
     - 0

No path in these modes is unconstrained or timed against clock edges, and
the session gives no STA-1010. ``report_checks -from [get_clocks clk_core]
-to [get_clocks clk_io] -unconstrained`` in func puts the paths in the path
delay group, for example::

   max_delay/setup group path delay
   u_core/u_front_port/u_fifo/u_sram/u_macro/A_BIST_DIN[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)    8.84    5.44    3.40 (MET)

and with ``-path_delay min`` it reports ``No paths found`` in both
directions. OpenSTA has no ``report_exceptions``, so the exceptions were
judged by their effect on each path.

The STA-1010 in the placement log has another cause. ``flow/place.tcl``
reads ``func.sdc`` before the stitcher adds the lockup latches, so
``core_io.tcl`` finds no ``u_scan_lockup_*/Q`` and bounds none of them. In
that session alone, the eight paths from a lockup latch to the next core
flop are timed against an invented edge pair. A session in the same order
on ``build/chip/global_placed.odb`` shows them (worst of the eight)::

   Startpoint: u_scan_lockup_0 (negative level-sensitive latch clocked by clk_io)
   8295.87 8295.87   clock clk_io (fall edge)
   8299.37 8299.37   clock clk_core (rise edge)
              0.95   slack (MET)

These 3.5 ns are tighter than the core period that the SDC allows, and all
eight paths meet them at placement. The clock-tree stage and every later
one read the SDC on the stitched netlist, and no later stage log shows the
warning.

Constraints in the flow
=======================

The flow times with ``func.sdc`` throughout, with propagated clocks after
the clock tree. Three kinds of paths need more than that mode gives.

* Scan shift hold. In ``func.sdc`` the scan inputs are never timed, so the
  clock-tree stage repairs hold a second time in a session that reads
  ``shift.sdc`` (``flow/shift_hold.tcl``), and the global-route stage does
  the same on its own parasitics before the functional repair. The modes
  are kept apart: with ``test_mode`` free, the reset bypass and the
  pad-driven scan enable would be timed against the functional port
  budgets.
* Capture reset. In capture the pad reset reaches every asynchronous reset
  pin through the reset controller's test-mode path, bounded to one core
  period (``ports.tcl``). In ``func.sdc`` the same reset tree starts at the
  synchronizers with a whole ``clk_io`` period, so the functional repairs
  leave it weak. The global-route stage repairs setup in a session that
  reads ``capture.sdc`` (``flow/capture_setup.tcl``), after the shift hold
  session and before the functional repair, with the stage's setup margin
  of 0.3 ns; the post-route ECO has a capture pass after the power pass,
  which holds the reset network, and before the last functional pass.
* Test nets. The nets that ``test_mode`` drives are constant under case
  analysis in every mode, and the scan enable is free only in shift. So the
  functional repairs never buffer them for slew and load. The clock-tree
  stage ends by running ``repair_design`` with ``test_mode`` free, and
  after the ECO passes a stage of its own (``flow/eco_test.tcl``) repairs
  slew and capacitance again with the shift constraints on the routed
  chip. Since ``repair_design`` can leave a driver over its capacitance
  limit, that stage then upsizes every driver still over it.
* Clock leaves. The tree builder clusters by placement estimates, and on
  revision 7 it put the banks' ``byte_mismatch`` compare flops, which
  stand beside their SRAMs up to 310 um apart, on shared leaves whose far
  pins read up to 192 ps of slew at slow once routed. The last ECO stage
  (``flow/eco_leaf.tcl``, after the test-net stage) gives each clock pin
  over ``LEAF_SLEW_TARGET_PS`` (130 ps) at slow a ``buf_8`` beside it,
  grouping pins of one net within 100 um, repairs hold as the SRAM clock
  pass does, and routes the changed nets again.

Sign-off searches clock-domain crossings in each mode with its case
analysis. In shift the free scan enable makes the scan flops' select live,
so the chains, the enable's tree and the chain ends at the south pads show
as paths between ``clk_io`` and ``clk_core``, which that check takes as
unrelated clocks. Shift times them together, so a crossing entry of scheme
other, for shift alone, lists them with that reason
(``signoff/chip_setup.toml``).

The global-route stage fails unless the route has no overflow and setup at
slow is -0.2 ns or better in all four modes on global-route parasitics
(``reports/groute_gate.txt``). The limit leaves room for the south output
paths, which read up to 0.16 ns worse on the stage's last route than on the
repair rounds' routes before it and which the ECO passes close on extracted
parasitics.

The south output registers are clocked from an earlier level of the I/O
tree than the other port registers, and sign-off lists them under
``[[timing.offset]]`` with the reason (see the clocking section of the
specification).
