===============================
Clock tree of small buffers
===============================

The clock network of release 1.1 drew 44.1 mW of the 105.5 mW of sign-off
power (record "Power by group and unit of release 1.1"), 42.4 mW of it in 2,556
``sg13g2_buf_16``. Every level of the ``clk_core`` tree was a buf_16, the
leaves included, where a leaf drives about six flops within 60 um.

Cause
=====

The tree builder names its choices at the top of the stage's log:

::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

``flow/cts.tcl`` passed ``-buf_list {sg13g2_buf_4 sg13g2_buf_8
sg13g2_buf_16}`` and named neither a sink nor a tree buffer. The builder
then picks both itself, derating each buffer's capacitance limit by
``-sink_buffer_max_cap_derate``, whose default favours the strongest
buffer, so it took buf_16 for the leaves and for every level of the
H-tree. The clustering (8 sinks within 60 um), the slew target and
``repair_clock_nets`` were not the cause, and no later stage resized a
clock buffer: the database after global routing and the final one hold
the same 2,530 tree buffers as the clock tree stage. Our own branches for
the SRAM taps and the south output registers added 84 buf_8 leaves and 110
buf_16 repeaters and levels.

Change
======

The tree now names its buffers. Leaves are buf_2, the H-tree levels buf_8
at 100 um, and the root stays a buf_16. Three corrections follow the build:

* The ``clk_io`` tree keeps buf_16 on its trunk and gets buf_8 leaves,
  because the south outputs leave no room for a slower I/O tree (3.5 ns
  from the pad). With buf_2 leaves and buf_4 levels its insertion was
  4.25 ns.
* The builder drives the level above the leaves of each gated tree with
  its root buffer (``clkbuf_*_f_*``, 128 buf_16 each driving five leaf
  buffers nearby). These become buf_8.
* A leaf whose register pins see over 140 ps at slow becomes a buf_4. On
  the release 1.1 placement 62 of 1,524 leaves were sized up. At 120 ps
  the rule took 952.

Our own branches use buf_4 leaves, buf_8 levels and buf_8 repeaters, except
the south output branch, whose repeaters stand 600 um apart and stay buf_16.

Trials
======

Each variant ran the clock tree stage on the placed database of release 1.1
(``flow/cts.tcl`` with the buffers changed, outside make, 2 threads). Power
is ``make power-estimate`` on the tree before hold repair: placement
parasitics, typical corner, with the activity of the record run's workload
on every register and logic pin the two databases share. On the release
1.1 tree it gives 104.5 mW against sign-off's 105.5 mW. Arrivals are the
median register clock arrival at slow. Slack is the stage's setup WNS at
slow after its repair.

.. list-table::
   :header-rows: 1

   * - variant
     - leaves / levels
     - clock network (mW)
     - total (mW)
     - clk_core / clk_io arrival (ns)
     - clock pin slew at slow
     - setup WNS (ns)
   * - release 1.1
     - buf_16 / buf_16
     - 41.4
     - 104.5
     - 3.447 / 3.418
     - 67 ps
     - -0.211
   * - A
     - buf_4 / buf_8
     - 20.5
     - 82.4
     - 3.601 / 3.536
     - 96 ps
     - -0.707
   * - B
     - buf_2 / buf_4
     - 16.1
     - 77.6
     - 4.382 / 4.251
     - 154 ps, 16 pins over 150
     - -1.202
   * - F
     - buf_2 / buf_8, clk_io buf_16
     - 19.8
     - 81.3
     - 3.612 / 3.402
     - 153 ps, 16 pins over 150
     - -0.294
   * - G
     - buf_4 / buf_4, clk_io buf_16
     - 19.9
     - 81.8
     - 4.373 / 3.402
     - 96 ps
     - -0.290
   * - I
     - F with weak leaves and clk_io leaves buf_8
     - 19.6
     - 81.1
     - 3.612 / 3.380
     - 145 ps
     - -0.294
   * - J
     - I with the gated trees' upper level and branch repeaters buf_8
     - 18.4
     - 79.9
     - 3.612 / 3.380
     - 145 ps
     - -0.294
   * - K150
     - J with repeaters every 150 um
     - 18.4
     - 79.8
     - 3.399 / 3.446
     - 145 ps
     - -0.288
   * - K200 (kept)
     - J with repeaters every 200 um
     - 17.7
     - 79.1
     - 3.282 / 3.032
     - 145 ps
     - -0.296

In A and B the south output branch also had buf_8 repeaters, and the
outputs ``sp_data`` missed by 0.7 and 1.2 ns. Buf_4 levels (B, G) cost
0.8 ns of insertion for 0.1 to 3 mW. In release 1.1 the SRAM taps were
advanced by 0.43 to 0.50 ns, and with this tree by 0.36 to 0.55 ns (the
planned 0.5 ns, 0.25 to 1.0 allowed). The south output registers are
advanced by 0.92 to 1.12 ns, against 1.00 to 1.20 ns before.

Clock gates in the tree
=======================

On the release 1.2 netlist with its 15 register clock gates, the tree
builder put every gate on a tree of its own beside the register tree
(``Clock net "clk_core_in" for macros has 15 sinks``), built with the same
repeaters. The lanes' registers then arrived at 4.8 ns and the other gated
groups at 3.1 ns, against 3.4 ns for the ungated registers (placement
parasitics, slow). ``-balance_levels`` changed nothing.

Each gate on the core clock is therefore moved after the build, in the
same way as the SRAM taps. The latency from the gate's clock pin to the
median of its registers is measured, and the gate gets a branch from the
register tree (or from the clock pad's net) where that latency lands its
registers at the median of the ungated registers. A second pass corrects
each gate by the miss of the first, and tree buffers left without a load
are removed. Gates behind another gate (the slot and cost gates inside a
lane) stay in their lane's tree. With one pass and 200 um repeaters, the
gated groups outside the lanes landed 0.12 to 0.37 ns after the ungated
median of 3.148 ns. Lanes 0 and 2 have 1.8 to 2.0 ns of tree below their
gates, and no tap is early enough for them: they landed 0.9 and 0.7 ns
late, where the tree builder had them 1.4 ns late.

The global route of that tree started at -0.877 ns, on paths from lane 0's
registers (clocked at 4.30 ns) to the point FIFO's write register (2.98
ns), and its first repair round reached only -0.804 ns, so the stage was
stopped. Two changes followed. The gates' branches now use the south
output branch's spacing of 600 um and buf_16 repeaters, since the lane
gates need the earliest taps. And the slot and cost gates inside each lane
get a short branch straight from the lane gate's output, in place of the
tree builder's gate tree below it. After the tree of the release 1.2 run
(placement parasitics, slow), lane 0's price and fill registers arrive at
3.50 ns, its cost registers at 3.70 ns and its slot registers at 3.77 ns,
against 3.29 to 3.48 ns for the frame control, dispatcher, configuration
and status registers. The lane gates' registers land 0.40 to 0.67 ns after
the ungated median of 3.17 ns by the stage's own count, which takes all of
a lane's registers.

That global route started at -0.876 ns all the same, now on paths from
lane 0's slot registers (3.67 ns) to its auction's price registers (3.01
ns): behind the lane gate, the slot and cost registers launched 0.66 ns
after the registers they feed. The slot and cost gates therefore take
``clk_core`` beside the lane gate in the RTL (they open only while the lane
clock runs), so that they are gates of the core clock and are moved like
the others (commit 0e59b6c).

On that RTL all 18 gates on the core clock are moved. A first version
moved each gate twice, the second time by the miss of the first, and left
every gate's registers 0.6 to 0.9 ns late, so the move is made once. The
clock tree stage of the release 1.2 run then lands every gate's registers
within -0.15 and +0.33 ns of the ungated median of 3.196 ns measured
before the move. The added branches load the register tree, and after the
move the ungated median is 3.338 ns and that of all registers 3.300 ns
(placement parasitics, slow).

Aiming the gates behind the lane gates at the median of the lane's own
registers was also tried on the release 1.2 placement and not kept. Their registers sit 0.9 ns below their
gate's clock pin, while the lane's other registers sit 0.85 ns below the
lane gate's output, so no tap inside the lane is early enough: after two
passes they were 0.26 to 0.40 ns late, against 0.25 ns as the tree builder
left them (lane 0 on the main run: cost registers at 4.06 ns, price
registers at 3.82 ns after the tree).

Global route of the release 1.2 run
===================================

The global-route stage on that clock tree (files of commit ae86e4f, make on
8 threads) routed with no overflow and failed its gate
(``runs/reports/groute_gate_release_1.2.txt``,
``runs/reports/groute_summary_release_1.2.txt``)::

   func     slow  setup wns   -0.699 ns  tns     -27.2 ns  hold wns    0.168 ns
   func     fast  setup wns    4.134 ns  tns       0.0 ns  hold wns    0.018 ns
   shift    slow  setup wns    0.234 ns  tns       0.0 ns  hold wns    0.108 ns
   FAIL func: setup wns -0.699 ns at slow, limit -0.100 ns

   g_lane[0].u_lane/u_auction   -0.699   89   44  fill_row[3] -> u_auction/price[67]
   g_lane[1].u_lane/u_auction   -0.068    6   42  fill_row[2] -> u_auction/price[32]
   g_lane[2].u_lane/u_auction   -0.194   34   53  fill_row[4] -> u_auction/price[107]
   top                          -0.066    2   -1  . -> sp_data[7]

Every failing path is the auction's own, from the lane's fill row to its
price registers, both on the lane clock. Before the first repair round the
worst was -0.733 ns (release 1.1: -1.220 ns). Each of the three rounds
brought it to about -0.30 ns on its own estimate, and each new route put
it back at -0.747 and -0.738 ns, where release 1.1's rounds went from
-1.220 to -0.194, -0.127 and -0.095 ns. On the first path the launch clock
arrives at 3.257 ns and the capture clock at 2.879 ns (early derate), both
below the lane gate, whose output is at 2.330 ns. Why the repairs do not
survive the reroute on this netlist was not traced. The worst path after
the third round (``reports/groute_func_setup_slow.txt``) carries a
``nand3_1`` of the cost row driving 0.050 pF at 0.69 ns of slew (0.593 ns
of delay), which no round sized up. Its clock path starts at the clock
pad's output with 0.291 pF on it, since the moved gates may tap the pad's
own net. That part is common to launch and capture. Against release 1.1
the lane's cost registers lost their hold multiplexers and took a gate,
the lane carries 20 spare groups, and the lane's tree is of buf_2 leaves
and buf_8 levels. The stage also counts 1,725 register clock pins over
150 ps at slow on global-route parasitics (166 ps worst), where sign-off
holds 150 ps at typical.

Pictures
========

``runs/clock_map_release_1.1.png`` shows the clock network cells of the
release 1.1 clock tree stage by master, and ``runs/clock_map.png`` those of
release 1.2 (``make runs/clock_map.png``, with ``flow/clock_map.tcl`` and
``flow/clock_map.py``; the release 1.1 picture came from the same scripts
on that release's ``cts.odb``). Each cell is drawn as a 9 um square. Release
1.1 has 2,449 buf_16 and 84 buf_8. Release 1.2, which also carries the 15
register clock gates (black), has 1,258 buf_2 leaves, 324 buf_4 (among them
207 weak leaves sized up and 84 branch leaves), 903 buf_8 and 121 buf_16.

Not yet judged
==============

These figures are placement estimates on the release 1.1 netlist. The
routed clock pin slew, the ``clk_io`` insertion after extraction and the
hold buffers come from the release 1.2 run, which also carries the
register clock gates (record "Clock gating of register groups") and the spare cells.
The failed attempt to build the ``clk_io`` tree in a second call of the
tree builder (``CTS-0065``, characterization out of range in the second
call) is why the I/O tree is resized after one build instead.
