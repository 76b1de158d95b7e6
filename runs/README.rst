Runs
====

Each row is one run of the flow. Timing is at the slow corner (1.08 V,
125 C) with 5% derates: on estimated parasitics and ideal clocks up to
placement, with propagated clocks after the clock tree, and from sign-off's
own extraction once routed. Hold is given at slow and fast. Overflow is from
global routing, DRC is the router's marker count, and area is the standard
cell area with utilization counting cells and macros over the core.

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
   * - clock tree, output registers on the trunk
     - clock tree
     - -0.315
     - -0.7
     - 0.021 / 0.040
     - not run
     - not run
     - 1,454,428, 56.8%
     - ``004_clock_tree.rst``
   * - test nets buffered, global route
     - global route
     - -1.939
     - -60.6
     - -0.067 / -0.264
     - 0 (19.8% of tracks)
     - not run
     - about 1,458,000 without fill
     - ``005_routing_and_first_signoff.rst``
   * - detailed route, first sign-off (commit 9bc23f2)
     - GDS
     - -2.811
     - -134.6
     - -0.104 / -0.180
     - 0
     - 0, 3 antenna faults
     - 1,473,837 without fill
     - ``005_routing_and_first_signoff.rst``
   * - scan and antenna ECO, second sign-off (commit 5c7e3e3)
     - GDS
     - see the record
     - see the record
     - see the record
     - 0
     - 0, no antenna fault
     - about 1,474,000 without fill
     - ``005_routing_and_first_signoff.rst``
   * - timing ECO on the scan ECO's database, flow's extraction
     - routed, ECO
     - -1.593
     - -47.4
     - 0.001 / 0.007 (shift -0.017 / -0.099)
     - 0
     - 0, no antenna fault
     - about 1,474,000 without fill, 184 buffers and 74 diodes added
     - ``007_post_route_eco.rst``
   * - supply pad straps and stitcher guard, floorplan and placement only
     - placed
     - -0.091
     - -0.2
     - -0.538 / -0.223
     - not run
     - not run
     - 1,342,963, 54.7%
     - ``006_supply_straps_and_own_checks.rst``
   * - clock branches, shift hold on global-route parasitics
     - global route, functional repair not finished
     - -1.693 before repair
     - not measured
     - 0.025 / 0.037 after the tree, shift 0.051 / 0.050 at global route
     - 0
     - not run
     - 1,474,233 after the tree, 57.1%
     - ``009_clock_and_global_route_repair.rst``
   * - changed RTL (4873778), bank port registers and lane fences, channel
       rows held out (39056cd)
     - placed
     - -0.158
     - -2.1
     - -0.562 / -0.228 (ideal clocks)
     - not run
     - not run
     - 1,431,173, 56.3%
     - ``010_bank_channels_and_lane_fences.rst``
   * - the same, clock trees with the output branch from the clock pad
       (777fc1c)
     - clock trees
     - -0.305
     - -1.1
     - 0.020 / 0.024
     - 0 (26.4% of resources)
     - not run
     - 1,583,824, 59.2%
     - ``010_bank_channels_and_lane_fences.rst``
   * - the same, global-route repair in incremental mode
     - global route, stopped in repair
     - -0.703 before repair
     - not measured
     - 0.081 / 0.050 before repair
     - 0
     - not run
     - not measured
     - ``009_clock_and_global_route_repair.rst``
   * - the same, repair on global-route SPEF in three rounds, weak slew
       drivers sized up (commit bf81167)
     - global route, gate passed
     - -0.095 (global-route parasitics)
     - -0.6
     - 0.023 / 0.030
     - 0
     - not run
     - 3,003,843 with fill cells
     - ``012_groute_repair_on_spef.rst``
   * - the same, detailed route, scan and timing ECOs (make gds of commit
       df325a6)
     - timing ECO, flow's extraction
     - -0.017
     - -0.0
     - 0.104 / 0.049
     - 0
     - 0
     - 3,003,843 with fill cells
     - ``012_groute_repair_on_spef.rst``
   * - the same, post-route ECO in four passes (func, shift hold, func,
       weak drivers on failing paths), files of commit 6ce7dd4
     - timing ECO, flow's extraction
     - -0.006 (sign-off -0.0056)
     - -0.0
     - 0.094 / 0.050
     - 0
     - 0
     - 3,003,843 with fill cells
     - ``013_eco_passes.rst``
   * - the same, late ECO pass (a buffer after lane 0's weak xnor2_1),
       files of commit 528072e
     - timing ECO, flow's extraction
     - +0.006 (sign-off +0.0064)
     - 0.0
     - 0.094 / 0.050
     - 0
     - 0
     - 3,003,843 with fill cells
     - ``014_late_eco_pass.rst``
   * - the same, bond pads with exit metal (finish stage), files of commit
       d80e66e
     - final database, sign-off
     - +0.0064 (sign-off)
     - 0.0
     - 0.094 / 0.050
     - 0
     - 0
     - 3,003,843 with fill cells
     - ``016_bond_pads_with_exit_metal.rst``
   * - release 1.2: register clock gates, spares and IDCODE ties, the
       middle fence widened, tree of small buffers, files of commit
       8a91680
     - global route of the shift-hold session, stopped
     - not measured
     - not measured
     - not measured
     - 24 after ten congestion iterations (GRT-0116)
     - not run
     - 1,531,392, 58.2% (clock tree stage)
     - ``019_spares_and_fences.rst``
   * - release 1.2: fences back to release 1.1, slot and cost gates behind
       the lane gates, files of commit 78e01c4
     - global route, first repair round, stopped
     - -0.876 before repair, -0.804 after round 1
     - -109.7 before repair
     - -0.116 before repair
     - not measured
     - not run
     - see the record
     - ``020_clock_tree_buffers.rst``
   * - release 1.2: slot and cost gates on clk_core, gates moved once into
       the register tree, files of commit ae86e4f
     - clock tree (placement parasitics)
     - -0.283 (``sp_data``)
     - -1.6
     - 0.038 / 0.037
     - not run
     - not run
     - 1,529,156, 58.2%
     - ``020_clock_tree_buffers.rst``
   * - the same, global route with three repair rounds
     - global route, gate failed
     - -0.699 (lane 0's auction)
     - -27.2
     - 0.168 / 0.018
     - 0
     - not run
     - 1,557,918, 58.7% (fill left out)
     - ``020_clock_tree_buffers.rst``

   * - release 1.2: fill registers on branches ahead of the lane trees,
       files of commit 0c8a12a
     - clock tree (placement parasitics)
     - -0.283 (``sp_data``); lane fill paths +0.076 / +0.406 / +0.101
     - -1.6
     - 0.049 / 0.037
     - not run
     - not run
     - see the record
     - ``022_lane_fill_skew.rst``
   * - the same and useful skew on 48 lane leaves, files of commit 6eb73df
       (record run's stages)
     - global route with three repair rounds, gate passed
     - +0.007
     - 0.0
     - 0.115 / 0.022 (shift at fast -0.015)
     - 0
     - not run
     - 1,546,778, 58.5% (fill left out)
     - ``022_lane_fill_skew.rst``

   * - the same, routed and scan ECO (record run of commit 6eb73df)
     - routed, flow's extraction
     - -0.521
     - -35.9
     - 0.112 / 0.007
     -
     - 0
     - see the record
     - ``023_release_1.2_eco.rst``
   * - the same, functional, shift and power passes; the next functional
       pass stopped with GRT-0703
     - timing ECO, flow's extraction
     - +0.061 after the shift pass, -0.151 after the power pass
     - 0.0 / -0.9
     - 0.124 / 0.051, 0.116 / 0.043
     -
     - 0
     - see the record
     - ``023_release_1.2_eco.rst``
   * - release 1.2 record run: functional and shift passes and the late
       pass (7811a19), SRAM clock stage (d3ef24c), final weak-driver pass
       (77eec97)
     - final database, flow's extraction / sign-off
     - +0.056 (sign-off +0.0563)
     - 0.0
     - 0.116 / 0.051 (sign-off 0.0510)
     -
     - 0
     - 1,552,165 standard cells (check_clocks)
     - ``023_release_1.2_eco.rst``
   * - revision 2 ECO, spares up to 432 um away (331c099)
     - final database, sign-off
     - not judged (15 new nets unrouted, 8 fanout misses)
     -
     -
     -
     - 0
     - 1,552,165, unchanged
     - ``025_revision_2_eco.rst``
   * - revision 2 record run (a45450c), spares up to 253 um away
     - final database, sign-off
     - +0.0561
     - 0.0
     - 0.0510 (worst corner)
     -
     - 0
     - 1,552,165, unchanged
     - ``025_revision_2_eco.rst``
   * - revision 3 first build, passes from the power pass run again
       (5074d30)
     - final database, sign-off
     - +0.1583
     - 0.0
     - 0.1329 / 0.0512
     - 0
     - 0
     - 1,498,094, 57.6%
     - ``029_revision_3_first_build.rst``
   * - revision 3 record run (a835abd), from an empty build folder,
       resumed once at the finish stage
     - final database, sign-off
     - +0.1583
     - 0.0
     - 0.1329 / 0.0512
     - 0
     - 0
     - 1,498,094, 57.6% (same sha256 as the first build)
     - ``reports/signoff_record_run_a835abd.txt``
   * - revision 4 first build (cf22f6b), stage by stage
     - global route
     - -0.182
     - -0.7
     - 0.103 / 0.021
     - 0 (gate at -0.2 ns)
     - not run
     - 1,498,615, 57.6%
     - ``031_revision_4_first_build.rst``
   * - revision 4 record run (cf22f6b), every stage from the first build's
       folder
     - final database, sign-off
     - +0.0113
     - 0.0
     - 0.1674 / 0.0089
     - 0
     - 0
     - 1,497,530, 57.6%
     - ``reports/signoff_record_run_cf22f6b.txt``
   * - revision 5 first build (83daf9c), stage by stage
     - global route
     - -0.090
     - -0.6
     - 0.175 / 0.049
     - 0 (gate at -0.2 ns)
     - not run
     - 1,426,565 placed, 56.2%
     - ``032_revision_5_first_build.rst``
   * - revision 5 record run (4324aed), every stage from the first build's
       folder, the test nets' stage built again
     - final database, sign-off
     - +0.1744
     - 0.0
     - 0.1562 / 0.0527
     - 0
     - 0
     - 1,509,681, 57.8%
     - ``reports/signoff_record_run_4324aed.txt``
   * - revision 6 first build (0649445), stage by stage
     - global route
     - -0.069
     - -0.2
     - 0.126 / -0.025
     - 0 (gate at -0.2 ns)
     - not run
     - 1,425,552 placed, 56.2%
     - ``033_revision_6_first_build.rst``
   * - revision 6 record run (27c0a41), every stage from the first build's
       folder
     - final database, sign-off
     - +0.2056
     - 0.0
     - 0.1773 / 0.0571
     - 0
     - 0
     - 1,507,436, 57.8%
     - ``reports/signoff_record_run_27c0a41.txt``
   * - revision 7 first build (b40d120), stage by stage from an empty
       build folder
     - global route
     - -0.103
     - -0.2
     - 0.088 / -0.102
     - 0 (gate at -0.2 ns)
     - not run
     - 1,431,220 placed, 57.9% final
     - ``034_revision_7_first_build.rst``
   * - revision 7 (cda26bf's RTL), global route again with the capture
       setup session, on the clock-tree database of a build from an empty
       folder
     - global route
     - -0.182 (func, bist); capture +0.158
     - -0.4
     - 0.143 / 0.037
     - 0 (gate at -0.2 ns)
     - not run
     - 1,516,251, 57.9%
     - ``035_capture_setup_in_the_flow.rst``
   * - revision 7 with the pairing mends (ee276cb), every stage from an
       empty build folder
     - final database, flow reports
     - +0.197
     - 0.0
     - 0.175 / 0.052
     - 0
     - 0
     - 1,520,772
     - ``036_revision_7_pairing_mends.rst``

The run from a clean checkout took 16 min 7 s on 8 threads: synthesis
3 min 13 s, floorplan 15 s, placement with its checks about 12.5 min. Its
core is 2,298.24 um square in a 3,024.00 um die (``001_first_synthesis.rst``
derives it). The eight chains hold 1,254 or 1,255 flops each, with one lockup
latch each, and about 26 mm of flop-to-flop distance each, which is 2.9% of
the 6.85 m of global-route wirelength.

``units_placed.png`` is the unit map of the placement of commit 39056cd
(``make runs/units_placed.png``): each lane, the dispatcher, writers,
crossbar, configuration, frame control and collector in a colour of its
own, the bank port registers in black, the macros in grey.

``003_checks_on_bad_inputs.rst`` shows the placement checks failing on
wrong inputs, and ``006_supply_straps_and_own_checks.rst`` the signal layer
check and the negative gate-level runs on the routed chip.

The picture ``place.png`` shows the placed chip from that run (``make
picture``): active area of the cells in green, the SRAMs with their Metal5
straps, and the TopMetal grid and pad ring in orange.

``final.png`` shows revision 7's routed chip, the final database that its
record run judged (Metal2 to Metal5, the TopMetal grid and the bond pads
with exit metal, ``make runs/final.png``).

``scan_chains.txt`` is revision 7's hand-off file of the scan chains as
routed, copied from the release's ``build/handoff``: ``make handoff``
writes it (``scripts/chain_order.py``) from the chain file that ``make
eco-scan`` (``flow/eco_scan.tcl``) writes from the stitcher's order in
``flow/scan.tcl`` and from the pinout. It has a header line for each
chain, then one line per element with chain, position from 0, instance
and clock side. ``reports/``
holds copies of the stage summaries, the project's own checks of the routed
chip, and the verdict lines of the whole sign-off runs.

``011_handoff_views.rst`` records the first build of the hand-off views
(``make handoff``) on the final database and their checks failing on wrong
inputs.

``015_drc_extra.rst`` records the kit's extra DRC rules on the final GDS:
the whole-chip runs that did not finish and the run on nine overlapping
clips (``make drc-extra-clips``), which marked the kit's bond pads.
``016_bond_pads_with_exit_metal.rst`` records the bond pad cell of our own
that replaced them and the clips, sign-off and record runs on its GDS, with
``bondpad.png`` (one north pad between its I/O cell and the seal ring,
``make runs/bondpad.png``) and ``bondpad_kit.png`` (the same window of the
release 1.0 GDS with the kit's pad).

``025_revision_2_eco.rst`` records revision 2, the metal-only ECO on
release 1.2's final database. Its picture of the metal that the ECO
changed, ``rev2_metal_diff.png``, and the scripts that made revision 2 are
in commit 8de7a20, which builds release 1.3.

``026_lane_cost_row_register.rst`` records the cost row register that cuts
the lanes' fill path in revision 3, with the path before and after.
``027_clock_tree_rev3.rst`` records revision 3's core clock tree (root
buffer at the pad, gate branches balanced below it, leaves sized for slow
slew) and the clock check's new failures on release 1.2.
``028_power_pass_and_eco_session.rst`` records the trace of the power
pass's GRT-0703 stop, its fix, and the ECO session shared by the passes.
``029_revision_3_first_build.rst`` records revision 3's first build from
RTL to GDS, stage by stage, with the ECO's antenna faults and their fixes.
``final.png`` and ``clock_map.png`` now show that build's final database
and clock tree.

``reports/signoff_record_run_a835abd.txt`` holds the verdict lines of
revision 3's record run (``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit a835abd, resumed once after a full disk stopped its
finish stage; release notes 1.4, Record run), and
``reports/drc_extra_clips_rev3.txt`` the markers of ``make
drc-extra-clips`` on revision 3's GDS: none in any of the nine clips.

``030_scan_enable_in_shift.rst`` records the probe of the scan enable left
free in shift on revision 3's clock tree database, and
``031_revision_4_first_build.rst`` revision 4's first build from RTL to
GDS, stage by stage, with the global-route gate's stop, the first
sign-off's electrical and crossings failures in shift and their mends.
``reports/signoff_record_run_cf22f6b.txt`` holds the verdict lines of
revision 4's record run, ``reports/signoff_release_run_f540bac.txt`` those
of its release run, and ``reports/handoff_manifest_rev4.txt`` the hand-off
manifest.

``032_revision_5_first_build.rst`` records revision 5's first build from
RTL to GDS, stage by stage, the first record run's electrical failure in
shift and its mend in the test nets' stage.
``reports/signoff_record_run_4324aed.txt`` holds the verdict lines of
revision 5's record run, ``reports/signoff_release_run_39edd61.txt`` those
of its release run, ``reports/handoff_manifest_rev5.txt`` the hand-off
manifest, and ``reports/drc_extra_clips_rev5.txt`` the markers of ``make
drc-extra-clips`` on revision 5's GDS: none in any of the nine clips.

``033_revision_6_first_build.rst`` records revision 6's first build from
RTL to GDS, stage by stage, and its record run.
``reports/signoff_record_run_27c0a41.txt`` holds the verdict lines of
revision 6's record run, ``reports/signoff_release_run_4ce40e3.txt`` those
of its release run, and ``reports/handoff_manifest_rev6.txt`` the hand-off
manifest. The kit's extra DRC rules have not been run on revision 6's GDS.

``034_revision_7_first_build.rst`` records revision 7's first build from
RTL to GDS, its own checks and the global-route gate's stop of the build
after it. ``035_capture_setup_in_the_flow.rst`` records the capture reset
path behind that stop, the capture setup session and ECO pass that mend
it, and the gate passed with them.
``036_revision_7_pairing_mends.rst`` records the build of revision 7 with
the mends of cases A to C from an empty folder to the GDS, its ECO passes
and the clock slew own check that fails on it.
``037_clock_leaf_and_revision_7_signoff.rst`` records the top-level bench
built as one process a part, the clock leaf stage that mends that clock
slew, and revision 7's record run of ``make signoff``.
``038_topmetal2_space.rst`` records the kit's recommended rule TM2.bR, the
own check that stands in for it and its test layouts, the four markers of
release 1.8's floorplan, the ring and strap spacing that mends them, and
the build of that flow. ``039_revision_8_pairing_mends.rst`` records the
four pairing cases that revision 8's RTL mends, the testbench runs that
shaped its rules, and the start of its layout.

``017_power_by_group.rst`` records the power of the release 1.1 database on
the sign-off workload by group, by unit, over the clock tree and by register
group, with each register's clock pin apart from its data
(``reports/power_groups_release_1.1.txt``, written by
``scripts/power_groups.tcl`` and ``scripts/power_groups.py``), and the
measurement failing on broken inputs.

``018_clock_gating.rst`` records the hold share of every register group on
the workload, on the RTL of release 1.1 and on the gated RTL
(``reports/hold_share_release_1.1.txt`` and ``reports/hold_share_gated.txt``,
both written by ``scripts/hold_share.py``), the 15 register clock gates
chosen from it, and the function checks and synthesis of the gated RTL.

``020_clock_tree_buffers.rst`` records why the clock tree was built of
buf_16, the trials of smaller buffers on the release 1.1 placement, the
moves of the clock gates into the register tree, with ``clock_map.png``
(release 1.2) and ``clock_map_release_1.1.png`` (``make
runs/clock_map.png``). ``021_eco_power_pass.rst`` records the trials of the
ECO's power pass on the release 1.1 database.

