=========================================
Clock branches and global-route repair
=========================================

These runs rebuilt the clock-tree stage and the start of the global-route
stage on the placed database of the frozen RTL (the run "clean checkout,
``make ci``"), with the flow as it stands in the working tree on 4 threads.
Figures are at slow (1.08 V, 125 C) with 5% derates and propagated clocks,
on placement parasitics after the tree and on global-route parasitics after
routing. The routed sign-off figures quoted as "before" come from the
record run of "Routing, GDS and the first sign-off".

Clock slew at the early taps
============================

Sign-off found 21 register clock pins over 150 ps at typical, worst 435 ps
on ``u_core/u_overlap_crossbar/bank_data[291]``. Measured on the old clock
tree database at slow, 27 pins were over 150 ps, worst 620 ps on
``u_bank_front_0/u_macro/A_CLK``. There were three causes:

* Each SRAM clock pin was hung straight on a tree net up to 1,255 um away,
  so the registers of that net shared its long wire.
* The 17 south output registers sat on ``clknet_0_clk_io_in_regs``, the root
  of the I/O register tree, about 900 um from the south pads. The root then
  drove 19 pins, and ``tck``'s root drove 16, over the kit's limit of 8.
* The tree builder leaves a few registers on nets that also drive tree
  buffers (``bank_data[260]`` on ``clknet_7_121_0_clk_core_in_regs``, 514 ps).
  This is the sign-off's worst pin, and no tap is involved.

Each SRAM, the output registers, and every register of the third kind now
get a branch of their own. A branch is a buffer beside the tapped net's
driver, ``sg13g2_buf_16`` repeaters every 300 um, and ``sg13g2_buf_8``
leaves of at most 8 pins within 150 um, 137 buffers in all. Tree nets that still drive more
than 8 pins are split under buffers of their own (only ``tck``'s root).

The first version laid each trunk in a straight line. The branch to
``u_bank_back_0`` ran up the east bank column, and at global route it
detoured around three banks, because only Metal5 (horizontal) crosses an
SRAM::

   0.229    0.019    0.056    1.052 ^ clock_branch_4/X (sg13g2_buf_16)
   0.218    0.036    0.344    1.396 ^ clock_branch_5/X (sg13g2_buf_16)
   0.039    0.002    2.047 ^ u_core/u_bank_back_0/u_macro/A_CLK

The SRAM clock then came 0.74 ns after its launching register at fast, and
shift hold on global-route parasitics started at -0.661 ns on
``u_bank_back_0/u_macro/A_ADDR[1]``. Trunks now take the shortest L or Z
path whose vertical runs clear every macro by 20 um.

Every B port read data pin of the dual-port macros (``B_DOUT``, 96 pins)
also gets an ``sg13g2_buf_4`` beside the macro. The back FIFO's read data
drove up to 198 fF against the pin's 64 fF.

Slow incremental global route
=============================

A hold repair inside ``global_route -start_incremental`` had run for over
half an hour. A stack sample of the repeated run shows that each inserted
buffer updates the parasitics, which reroutes the changed nets, and that
the time goes into maze routing::

   grt::FastRouteCore::mazeRouteMSMD
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairHold::makeHoldDelay

The hold endpoints were SRAM address and data inputs, and their nets run
from port registers placed far from the banks. A pattern route of such a
net crosses the bank columns, where gcells have no vertical capacity. A
global route without overflow iterations showed 35,499 overflows, almost
all vertical and inside the banks (3,369 in ``u_bank_back_2`` alone). So
each reroute fell back to maze routing across the column. The hold repair
made 12 buffers in 4 minutes with 191 endpoints to go.

The clock branches remove most of these SRAM hold endpoints. The repair
also runs with congestion allowed, and the overflow is resolved once for
every changed net when the incremental route ends. Shift hold on
global-route parasitics then went from -0.128 ns to 0.050 ns with 43
buffers, and the whole session took 192 s::

   [INFO GRT-0009] rerouting 176 nets.
   Total          3955241        782770           19.79%             0 /  0 /  0
   shift hold after repair: slow 0.051 ns, fast 0.050 ns

``repair_design`` on global-route parasitics has the same cost for each
repeater, and it does not finish in reasonable time. The functional session
was stopped after 29 minutes, about 15 of them in ``repair_design``, with
the same stack under ``RepairDesign::makeRepeater``. A trial with 2 overflow iterations in place of
50 stopped in the same maze routing after several minutes. The nets it buffers cross the bank columns for the same reason. They
become short once the bank port registers are placed beside their SRAMs.

Worst path
==========

At global route, before any repair, the worst path is still the back
writer's bank address (``-1.693`` ns, ``-1.939`` ns in the old run)::

   8    0.171    1.084    0.890    9.723 ^ u_core/u_back_writer/place29389/X (sg13g2_buf_1)
   1    0.133    2.392    2.358   12.081 v u_core/u_back_writer/_1783_/Y (sg13g2_nand4_1)
   1    0.007    0.358    0.428   12.508 ^ u_core/u_back_writer/_1785_/Y (sg13g2_nand2_1)
                                  -1.693   slack (VIOLATED)

A chain of six ``buf_1`` placement buffers fans the slot decode out, and a
``nand4_1`` drives 133 fF of wire to the address register. The register
sits near the bank's pins and far from the writer's logic. Repair at global
route would upsize and buffer this net, but the lasting fix is the
placement of the bank port registers. The next paths are the dispatcher's
front queue (-0.968 ns) and the crossbar's load registers.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clock pin slew at slow, placement parasitics: worst, pins over 150 ps
     - 620 ps, 27 (old clock tree database)
     - 64 ps, 0 (clock tree run of this record)
   * - largest clock net fanout
     - 19 (``clk_io`` root), 16 (``tck`` root)
     - 8
   * - SRAM clock advance, ``scripts/check_clocks.tcl`` on the clock tree
     - 0.45 to 0.78 ns
     - 0.345 to 0.597 ns
   * - ``clk_io`` insertion, same check
     - 3.437 ns
     - 3.323 ns
   * - south output registers advanced
     - 1.08 to 1.10 ns
     - 0.71 to 0.80 ns
   * - hold buffers, same check
     - 0.58% (509 cells)
     - 0.56% (496 cells)
   * - setup WNS / TNS after the tree (``sp_data[7]``)
     - -0.315 / -0.7 ns
     - -0.327 / -0.8 ns
   * - hold after the tree, slow / fast
     - 0.021 / 0.040 ns
     - 0.025 / 0.037 ns
   * - setup WNS at global route, before repair
     - -1.939 ns (no repair ran)
     - -1.693 ns
   * - shift hold at global route, before and after repair
     - not repaired
     - -0.128 to 0.050 ns, 43 buffers
   * - global route overflow
     - 0
     - 0, also after the shift repair

Run times on 4 threads: clock-tree stage 342 s, shift hold after the tree
70 s, shift hold on global-route parasitics 192 s, pin access and global
route of the functional session about 14 minutes, timing of one mode on
the global-route SPEF about 90 s.

On the placement of the changed RTL
===================================

With the bank port registers beside their SRAMs (run record "Bank port
registers and lane fences", commit 39056cd, clock trees of commit 777fc1c)
the global route of the shift session converged in about 1.5 minutes with
zero overflow, so the maze-routing cause above is gone. The repair was
still slow. The shift hold repair took 13 minutes for 69 endpoints, and
the functional session's ``repair_design`` had not finished its first pass
(107,058 nets to check) after 35 minutes, when it was stopped. Stack
samples show the time in the router again, now in its usage check::

   grt::FastRouteCore::check2DEdgesUsage()
   grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   grt::FastRouteCore::run()
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::updateParasitics()
   rsz::RepairHold::makeHoldDelay(...)

In incremental mode every inserted buffer makes the router run again over
the changed nets and check the usage of the whole grid. A second attempt
repaired on the global route without an incremental route, meaning to
route the whole design again afterwards (1.5 min). It did not help: with
global-route parasitics as the source, the parasitics update reroutes the
changed nets after every buffer whether or not an incremental route is
open, and the shift hold repair of that attempt sat in the same
``getOverflow2Dmaze`` after four minutes on 76 endpoints. A separate
session of ``repair_design`` alone ran through 76,000 of the 107,058 nets
in 17 minutes. The stage scripts are left as they were (repair inside one
incremental route), and the global-route stage has no verdict on the
changed RTL yet.

One more session on the same clock-tree database compared the estimates.
It routed globally, then set the placement estimate's wire resistance and
capacitance to the values that the comparison with extraction gives for
long nets (0.92 ohm/um and 0.185 fF/um for signals, 0.44 and 1.07 times
the platform's), repaired on that estimate, and routed again:

.. list-table::
   :header-rows: 1

   * - step (func, slow)
     - setup WNS (ns)
     - hold slow / fast (ns)
     - time
   * - global route, its parasitics
     - -0.863 (lane 1 ``price``)
     - 0.027 / -0.204
     - 1.5 min
   * - same database, calibrated placement estimate
     - -0.174
     - 0.017 / 0.030
     -
   * - after repair_design, setup and hold repair on that estimate
     - 0.075
     - 0.069 / 0.051
     - 1 min in all
   * - routed again, global-route parasitics
     - -0.714
     - 0.035 / -0.227
     - 1.5 min

So the repair is quick on an estimate, and the two estimates differ by
0.7 to 0.8 ns on the lane paths. On global-route parasitics the south
outputs meet (``sp_data[7]`` +0.13 ns, ``tdo`` +0.30 ns) and the worst
paths are inside lane 1's auction. Which estimate is nearer the extracted
chip has not been measured for global-route parasitics; for placement
estimates it was (run record "Bank port registers and lane fences"). That
comparison decides whether the stage's gate of -0.1 ns, judged on
global-route parasitics, can be reached by repair at this stage.

A trial outside make then took that repaired database (commit 777fc1c's
clock trees, calibrated-estimate repair as above) through antenna repair,
fill cells and detailed routing on 8 threads (0 markers after the 7th
iteration, 26,536 at the first), and ``flow/extract.tcl`` timed it in func
on the flow's extraction. The trial script is not part of the flow.

.. list-table::
   :header-rows: 1

   * - figure (func, slow, flow's extraction)
     - routed chip of the frozen RTL
     - trial on the changed RTL
   * - setup WNS / TNS (ns)
     - -2.811 / -133.6
     - -1.008 / -63.9
   * - hold slow / fast (ns)
     - -0.104 / -0.180
     - 0.010 / 0.001
   * - worst clock pin slew at slow
     - 620 ps
     - 61 ps
   * - worst bank-side paths (ns)
     - -2.811 (back writer to bank address)
     - -0.179 (crossbar ``bank_men``), -0.217 (dispatcher)

The bank paths are nearly closed. The worst paths are now inside the lanes:
lane 1's auction (``pair_low_value`` to ``price_pending``, -1.008 ns, 230
endpoints) and the lane load and point builder paths (-0.46 to -0.61 ns).
So extraction agrees better with the global-route estimate than with the
calibrated placement estimate on these paths, and the lanes need repair on
global-route or extracted parasitics. Sign-off, the other modes and the
timing ECO were not run on the trial.

Not run
=======

The functional repair at global route did not finish, so the global-route
stage's gate (zero overflow, and setup at slow of -0.1 ns or better in
func, shift, capture and bist) has no verdict on this database. The gate
was run on hand-made reports and failed on each of a missing report, an
unread line and a slack under the limit. Detailed routing, extraction and
sign-off were not run, so the typical-corner clock slew, the ``B_DOUT``
loads and the root fanouts are not yet confirmed by sign-off. The south
outputs lose 0.3 to 0.4 ns of clock advance to their branch, and their
routed setup margin (0.50 ns or more in the record run) was not measured
again.
