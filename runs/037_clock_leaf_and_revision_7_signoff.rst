========================================
Clock leaf stage and revision 7 sign-off
========================================

This record covers three runs on revision 7's RTL: the top-level bench
built as separate processes, the clock leaf stage on the routed database
of run record "Revision 7 pairing mends", and the record run of
``make signoff`` on the result.

Bench build
===========

Verilator built the top-level bench in about an hour, nearly all of it one
``cc1plus`` on ``Vossining_tb_ossining_tb__0.cpp``: the bench's main
``initial`` process had every task of the 37 pairing parts inlined into one
coroutine of 359,522 lines of C++ (``--cc`` alone, 426,447 lines in all).
Non-inlined tasks are no way out, since Verilator refuses a non-inlined task
that reads a module variable (IMPURE). With each run and each pairing part
in an ``always`` process of its own, which the main process starts and
waits for, the C++ comes to 268,908 lines with no function over 14,000.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``bash tb/run_bench.sh test=smoke`` (build and one run, 4 jobs)
     - 1 min 42 s, pass
   * - ``bash tb/run_bench.sh`` (all 12 runs)
     - all pass, 30.6 s of run time (``test=markers`` 12.5 s)
   * - ``signoff run --only lock,design,bench,coverage,mutants -j 6`` on
       commit 88fc681
     - 10 min 47 s; bench, coverage and mutants pass (29 of 30, control 17
       of 20); their ``tb/pending`` rows then stood with nothing failing
       under them, which sign-off reports as a failure, so they went
   * - ``bash .ci/run`` on a clean clone of commit 8e2820a, beside the record
       run below
     - 40 min 53 s: 13 steps pass, the ``frame_control`` unit testbench is
       the listed miss; ``signoff_function`` 1,257 s, the status counter
       bench 253 s (3,803 s in the CI run on record), place 1,041 s

Clock leaf stage
================

The own clock check failed on the build of ee276cb with 7 of 10,882 clock
pins over 150 ps at slow. Read on ``eco_test.odb`` with its extraction,
every pin over 140 ps is a ``byte_mismatch[5]`` to ``[7]`` compare flop of
a bank, which the floorplan places beside its SRAM. The clock tree stage
had put them on leaves with sinks far apart: ``clknet_7_45_0`` (a
``buf_8``, 0.18 pF of wire) drives flops of front banks 1 and 2, 310 um
apart, and ``clknet_7_113_0`` three of back bank 1 spread over 192 um;
``clock_branch_218`` takes 186 ps at its own input. The same leaves stand
in ``cts.odb``, so no ECO pass moved them.

``flow/eco_leaf.tcl``, a stage after ``eco_test``, groups the clock pins
over 130 ps by net and within 100 um, and inserts a ``buf_8`` at each
group's centre with ``insert_buffer`` (which names the buffer itself, so
the stage finds it as the loads' new driver). On ``eco_test.odb``:

.. code-block:: text

   clock leaf pass: 10 clock pins over 130 ps at slow on 3 nets
   clock leaf pass: 7 leaf buffers inserted
   clock pin slew at slow after insertion, placement estimates on new nets:
     worst 113 ps at u_core/u_group_dispatch/bus_buffer[123]$_DFFE_PN0P_/CLK
   clock after repair: worst slack max 0.197, min 0.052
   ECO: 10 nets to route again; 0 violations, 0 antenna faults

The stage took 23 min 25 s on 10 threads with its extraction.
``scripts/check_clocks.tcl`` on the final database then passed: worst
113 ps, 0 of 10,882 pins over 150 ps
(``reports/check_clocks_final.txt``).

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
8741ecf, with ``build`` linked to the folder of the runs above, from 01:37
UTC. It took every stage up to the final database by content hash, wrote
the GDS again, and ended with exit 0 after 86 min 58 s, beside the CI run:
every own check passed and sign-off gave SIGNOFF PASS with 28 checks
(``reports/signoff_record_run_8741ecf.txt``). The clone lies outside the
folder that holds the locked limits, so the lock was not compared in this
run.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 7 (this run)
     - revision 6 (release 1.7 record run)
   * - setup slack at slow
     - +0.197 ns, point FIFO SRAM ``B_DOUT[1]`` into its compare flop,
       func and capture
     - +0.206 ns
   * - hold slack
     - 0.052 ns, back bank 0's compare flop into a scan data pin of the
       overlap crossbar, at fast
     - 0.057 ns
   * - power, workload at typical
     - 65.49 mW (37.07 internal, 28.40 switching; clock network 16.58 mW)
     - 63.95 mW
   * - synthesized cells; timed endpoints
     - 90,358; 135,075
     - 88,613; 133,824
   * - cell area; wire length
     - 1.5209e+06 um2; 6.8916e+06 um
     - 1.5074e+06 um2; 6.9450e+06 um
   * - coverage, lines / branches
     - 98.7% / 95.7%
     - 98.7% / 95.8%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 19 of 20
   * - gate-level runs; LVS; DRC
     - 24 of 24; 27 of 27; 3 of 3
     - 24 of 24; 27 of 27; 3 of 3

The power is over the project's 65 mW target (``tb/pending``,
``power_rev7``). The GDS's sha256 is
``b8ff3f2fb079e24c0e33f1dd92de5e38f9216a02a6099a485d26c5f5924804cd``.
