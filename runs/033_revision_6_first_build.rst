==============================
First build of revision 6
==============================

Revision 6's RTL (commit 0649445: the owed restart counts in place of the
stale marks and their bound, version 6) went through the whole flow in the
working build folder, stage by stage, from synthesis at 03:49 UTC to the
GDS at 06:31 UTC, with no setting changed from revision 5's flow. The
stages ran on 8 threads, beside the testbenches and a function sign-off run
on 4 threads each, and took 2 h 42 min in all (revision 5: 2 h 37 min).

Stages
======

Figures are the flow's own summaries: setup at slow and hold at slow and
fast, on placement or global-route parasitics up to global routing, and on
the flow's own extraction from the scan ECO on.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at slow
     - hold at slow / fast
     - notes
   * - synthesis, floorplan and placement (ideal clocks)
     - 6 min
     - -0.009 ns
     -
     - 56.2% utilization; 10,547 scan flops on 8 chains (revision 5:
       10,573), since two 3-bit counts and two flags replace the stale
       marks' two 16-bit bounds
   * - clock tree
     - 4 min
     - -0.272 ns
     - 0.064 / 0.043 ns
     - 196 hold buffers, and 190 in shift
   * - global route, gate
     - 19 min
     - -0.069 ns in func and bist (``sp_data[7]``), +0.194 ns in capture;
       limit -0.2 ns
     - 0.126 / -0.025 ns
     - no overflow; the gate passed at the first route
   * - detailed route and scan ECO
     - 28 min
     - -0.137 ns (the crossbar's front quarter into the dispatcher's front
       queue)
     - 0.030 / -0.009 ns
     - 0 markers, 0 antenna faults
   * - functional and shift passes
     - 22 min
     - +0.216 ns
     - 0.172 / 0.058 ns
     -
   * - power pass
     - 20 min
     - -0.096 ns (lane 1's ``front_occupied`` into its auction's pair
       registers)
     - 0.178 / 0.057 ns
     - 1,887 reset network cells held
   * - functional pass after it
     - 19 min
     - +0.206 ns
     - 0.177 / 0.057 ns
     -
   * - late paths, SRAM clock and final passes
     - 26 min
     - +0.206 ns
     - 0.177 / 0.057 ns
     -
   * - test nets, final database and GDS
     - 18 min
     -
     -
     - one slew and one capacitance driver upsized in shift; GDS written
       06:31 UTC

The flow's last figures, +0.206 ns of setup and 0.057 ns of hold at fast,
are revision 5's within 0.02 ns, as expected from a change of a few dozen
cells in ``frame_control``.

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
27c0a41, with ``build`` linked to that folder, from 06:31:37 UTC, beside a
CI run of the same commit. It took every stage from the folder by content
hash, ran the own checks beside the sign-off run and ended with exit 0
after 48 min 50 s. Every own check passed, and sign-off gave SIGNOFF PASS
with 29 checks (``reports/signoff_record_run_27c0a41.txt``)::

   PASS  slack        75 of 75 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 2148 s
   PASS  lvs          27 of 27 items passed, 2915 s
   SIGNOFF PASS ossining_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision 5 (record run on 4324aed)
     - revision 6 (record run on 27c0a41)
   * - setup slack at slow
     - +0.1744 ns
     - +0.2056 ns (lane 1's ``fill_remaining`` into its staged costs)
   * - hold slack at fast
     - 0.0527 ns
     - 0.0571 ns (lane 2's point builder into a scan data pin)
   * - power on the workload at typical
     - 64.21 mW
     - 63.95 mW
   * - synthesized cells; cell area
     - 88,949; 1.5097e+06 um2
     - 88,613; 1.5074e+06 um2
   * - ``clk_io`` insertion; SRAM clock lead at slow
     - 3.017 ns; 0.654 to 0.734 ns
     - 3.282 ns; 0.639 to 0.851 ns

The ``clk_io`` insertion rose by 0.27 ns to 3.282 ns, within its 3.5 ns
limit, and the port skew on ``clk_io`` is 0.437 ns against its 0.749 ns.
The kit's extra DRC rules and a build from an empty folder were not run on
revision 6 (``tb/pending``).
