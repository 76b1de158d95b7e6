Placement: routability mode off, denser packing, setup repair
=============================================================

The first placement of the full chip (four lanes, 2,388.96 um core) ran
global placement timing-driven and routability-driven at a target density
of 0.60. It missed the placement bar by far, and global placement alone
took 11 minutes of the 17 minute flow::

    setup wns slow -2.016 ns
    setup tns slow -297.3 ns
    [INFO GPL-0042] Number of overflowed tiles: 27609 (15.07%)
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.1143

Most of that time went into ten routability iterations, each of which
inflated a few thousand um2 of cells and lowered the estimate by a point.
A global route of the placed design told a different story, with no
overflow on any layer and a tenth of the tracks in use::

    Metal2     1570464    342993    21.84%    0 / 0 / 0
    Metal3     1864895    359910    19.30%    0 / 0 / 0
    Metal4     1585706     32589     2.06%    0 / 0 / 0
    Metal5     1861889     29111     1.56%    0 / 0 / 0
    Total      6882954    764603    11.11%    0 / 0 / 0

The placer's congestion estimate was therefore wrong by a wide margin here,
and the routing room it tried to buy was not needed. The worst paths, on the
other hand, showed weak gates driving long wires: in lane 2's auction a
``sg13g2_nand2_1`` drove 63 fF (0.67 ns) and a ``sg13g2_nor2b_1`` 33 fF
(0.47 ns), with lane 2 spread over 1,250 um of the south half. The
bank comparators missed by up to 1.58 ns, because they compared the SRAM's
read data (6.8 ns clock to output) in the same cycle.

Three changes went into the next run together. Routability mode was
switched off, since routing is far from its limits. The target density went
from 0.60 to 0.70, so that the placer packs each unit more tightly and the
wires get shorter. And ``repair_timing -setup`` now runs after
``repair_design`` and before legal placement, to size up the weak drivers
and buffer the long nets on the worst fifth of the violating endpoints. The
RTL changed between the two runs as well: three lanes instead of four, and
bank comparators with a register stage.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - run from a clean checkout
   * - lanes, core side
     - 4, 2,388.96 um
     - 3, 2,268.00 um
     - 3, 2,298.24 um
   * - setup WNS before setup repair (slow)
     - -2.016 ns (no setup repair in this run)
     - -1.312 ns
     - -0.430 ns
   * - setup WNS / TNS at placement (slow)
     - -2.016 / -297.3 ns
     - -0.302 / -7.8 ns
     - -0.091 / -0.2 ns
   * - utilization
     - 55.5%
     - 54.6%
     - 54.7%
   * - flow time, synthesis to checks
     - 17 min 36 s
     - 15 min 1 s
     - 16 min 7 s

In the second run ``repair_timing`` took the worst slack from -1.312 ns to
-0.060 ns on its own estimate (114 gates sized up, 97 buffers, 52 pin
swaps), and the report after legal placement read -0.302 ns. The effect of
the density alone was not measured apart from the RTL change. In the run
from a clean checkout the repair went from -0.430 ns to -0.024 ns, and legal
placement then cost 0.067 ns.

The run from a clean checkout meets the bar of -0.42 ns. Its two remaining
misses are the dispatcher and one lane::

    u_group_dispatch  -0.091 ns  29 levels  scan_bus -> fetched_time_high[9]
    g_lane[1] auction -0.006 ns  27 levels  fill_row[5] -> cost[579]

In the dispatcher path, ``scan_bus`` drives its loads through a tree of
eight buffers (3.2 ns) before the select reaches the fetched-word logic,
and an ``sg13g2_a221oi_1`` then drives 86 fF with a 1.7 ns slew. A copy
of the ``scan_bus`` register for each group of loads would take most of
the 3.2 ns out. Hold at placement is still -0.538 ns at slow, on the bank
data inputs (``u_overlap_crossbar/back_data[*]`` to ``u_bank_back_3``), where
the SRAM asks for 0.85 to 1.05 ns. Clocks are ideal at this stage and hold
repair comes after the clock tree, so this was not worked on.
