Runs
====

Each row is one run of the flow, with timing at the slow corner (1.08 V,
125 C) on estimated parasitics, 5% derates and ideal clocks. Hold is given at
slow and fast, before any hold repair. Overflow is from a global route of the
placed design. No run has reached detailed routing yet, so there is no DRC
count. Area is the standard cell area, and utilization counts cells and
macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - overflow
     - DRC
     - area (um2), utilization
     - record
   * - four lanes, routability mode, density 0.60
     - placed
     - -2.016
     - -297.3
     - -0.557 / -0.231
     - 0 (11.1% of tracks)
     - not run
     - 1,546,233, 55.5%
     - ``002_placement_density.rst``
   * - three lanes, density 0.70, setup repair
     - placed
     - -0.302
     - -7.8
     - -0.536 / -0.223
     - not measured
     - not run
     - 1,266,284, 54.6%
     - ``002_placement_density.rst``
   * - clean checkout, ``make ci``
     - placed
     - -0.091
     - -0.2
     - -0.538 / -0.223
     - 0 (10.9% of tracks)
     - not run
     - 1,342,963, 54.7%
     - ``002_placement_density.rst``

The run from a clean checkout took 16 min 7 s on 8 threads: synthesis
3 min 13 s, floorplan 15 s, placement with its checks about 12.5 min. Its
core is 2,298.24 um square in a 3,024.00 um die (``001_first_synthesis.rst``
derives it). The eight chains hold 1,254 or 1,255 flops each, with one lockup
latch each, and about 26 mm of flop-to-flop distance each, which is 2.9% of
the 6.85 m of global-route wirelength.

``003_checks_on_bad_inputs.rst`` shows the placement checks failing on
wrong inputs.

The picture ``place.png`` shows the placed chip from that run (``make
picture``): active area of the cells in green, the SRAMs with their Metal5
straps, and the TopMetal grid and pad ring in orange.
