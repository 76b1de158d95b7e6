==============================
First build of revision 7
==============================

Revision 7's RTL (commit b40d120: the owed-restart rules of revision 7 and
version 7) went through the whole flow from an empty build folder, stage
by stage, from synthesis at 22:41:55 UTC to the GDS at 01:56:43 UTC, with
no setting changed from revision 6's flow. The stages ran on 8 threads (10
for routing), beside the testbenches and the reference model tests, and
took 3 h 15 min in all (revision 6, from a built folder's synthesis on: 2 h
42 min). The folder was new, so this build also measures revision 7's build
time from scratch. No second build was made to repeat the GDS's sha256
(``694260c81462252514e10d5425c34df63003e0e9fda28fbc2145a6fe2b5a169b``).

Stages
======

Figures are the flow's own summaries: setup at slow and hold at slow and
fast, on placement or global-route parasitics up to global routing, and on
the flow's own extraction from the scan ECO on.

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - setup at slow
     - hold at slow / fast
     - notes
   * - synthesis, floorplan and placement (ideal clocks)
     - 22:48
     - +0.005 ns
     -
     - 1,431,220 um2 of cells placed, 10,583 scan flops on 8 chains
       (revision 6: 10,547), since the latest restart markers, their
       answered flags and the unexpected-marker flags add 36 flops
   * - clock tree
     - 22:54
     - -0.280 ns
     - 0.064 / 0.043 ns
     - 169 hold buffers
   * - global route, gate
     - 23:09
     - -0.103 ns in func and bist, limit -0.2 ns
     - 0.088 / -0.102 ns
     - no overflow; the gate passed at the first route
   * - detailed route and scan ECO
     - 23:43
     - +0.017 ns
     - 0.011 / 0.015 ns
     -
   * - functional and shift passes
     - 00:28
     - +0.200 ns
     - 0.099 / 0.051 ns
     -
   * - power pass
     - 00:51
     - -0.028 ns
     - 0.079 / 0.050 ns
     -
   * - functional pass after it, late paths, SRAM clock and final passes
     - 01:51
     - +0.113 ns
     - 0.080 / 0.042 ns
     -
   * - test nets, final database and GDS
     - 01:56
     -
     -
     -

The flow's last figures, +0.113 ns of setup and 0.042 ns of hold at fast,
are 0.09 ns and 0.015 ns below revision 6's, with 36 more flops in
``frame_control`` and the comparators of the latest restart markers.
Sign-off's own figures are in the record run of the same database
(``runs/README.rst``).

Own checks and the second build
===============================

``make signoff`` on a clean checkout of commit 5b39216 took every stage of
this build by content hash and ran the project's own checks of the routed
chip: clocks, routed scan, signal layers, shift IR drop and the scan,
reset, BIST fault and broken chain simulations passed, and the BIST
simulation failed, reading IDCODE ``0x605B0001`` where ``0x705B0001`` was
expected, because bit 28's version tie was still a tie-low. The sign-off
run beside them was stopped. Commit c514da7 makes the tie a tie-high. Its
build in the same folder redid every stage from synthesis and stopped at
the global-route gate:

.. code-block:: text

   FAIL capture: setup wns -0.737 ns at slow, limit -0.200 ns
   groute gate: FAIL

The first build passed the same gate with -0.103 ns in func and bist and
+0.143 ns in capture, so one tie cell of the other level moved the capture
paths by 0.88 ns through a different placement. Run record "Capture setup
in the flow" reads those paths and gives the flow's mend.
