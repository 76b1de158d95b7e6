================================
Clock gating of register groups
================================

Release 1.1 draws 105.5 mW at typical on the workload run (sign-off power,
record run of commit d80e66e). 29.1 mW of it is the clock pins of the flops (make power-groups),
nearly all ``sg13g2_sdfrbpq_1`` internal power at about 3 uW a flop, and the
only gates are the three lanes' idle gates. Every other register takes every
``clk_core`` edge and holds through a multiplexer. This run measured which
register groups hold on most edges and gated them.

Hold shares
===========

``scripts/hold_share.py`` lists every register variable of every module
instance with Yosys (``read_slang``, ``proc``, ``flatten``) and traces its
clock to a pad or a clock gate. It runs the locked top-level testbench with
``+test=workload`` under a generated monitor that reads each group by
hierarchical reference at the opposite edge of its clock, and counts the
edges after ``rst_n`` rises at which the whole value stays. On the RTL of
commit b9f52a0 (``runs/reports/hold_share_release_1.1.txt``)::

   # 488 register groups, 10232 flops; edges counted after rst_n rises
   # clk_core: 34133 edges counted, 9817 flops, 6300.9 flop clock pulses per edge

The groups with the most flops times hold share, from that report (lane
groups on the lane clock, which runs at 44%, 42% and 27% of the core edges
in lanes 0, 1 and 2):

.. list-table::
   :header-rows: 1

   * - instance
     - register
     - flops
     - hold share
     - flop pulses a gate could save per core edge
   * - ``u_group_dispatch``
     - ``bus_buffer``
     - 480
     - 91.7%
     - 440.0
   * - ``u_overlap_crossbar``
     - ``bank_data``
     - 512
     - 85.2%
     - 436.3
   * - lane 0 ``u_auction``
     - ``cost``
     - 640
     - 87.0%
     - 246.3
   * - lane 1 ``u_auction``
     - ``cost``
     - 640
     - 86.9%
     - 236.3
   * - ``u_config_regs``
     - ``settings``
     - 228
     - 100.0%
     - 228.0
   * - ``u_group_dispatch``
     - ``group_front``
     - 240
     - 88.0%
     - 211.2
   * - ``u_group_dispatch``
     - ``group_back``
     - 240
     - 87.8%
     - 210.6
   * - ``u_status_regs``
     - ``count``
     - 160
     - 100.0%
     - 160.0
   * - lane 2 ``u_auction``
     - ``cost``
     - 640
     - 89.7%
     - 153.2
   * - ``u_group_dispatch``
     - ``front_queue``
     - 120
     - 92.5%
     - 111.0
   * - lanes 0 to 2
     - ``front``, ``back``
     - 248 each
     - 89.0% to 89.6%
     - 58.9 to 98.2 each
   * - ``u_frame_control``
     - ``queue``
     - 80
     - 99.9%
     - 79.9
   * - ``u_output_collector``
     - ``queue``
     - 76
     - 99.9%
     - 75.9
   * - both writers
     - ``fill_count``
     - 80 each
     - 84.9%
     - 67.9 each

By instance the dispatcher could save 1,390 pulses an edge (24% of the
total), the crossbar 816, the three auctions 1,104 together and the
configuration registers 257. The queues of frame control and the collector,
the writers' fill counts and the crossbar's load bus registers follow with
50 to 80 each.

Gates
=====

15 gates cover the first ten rows and the lanes' slots, 5,639 flops in all:
the settings (with the open slot and lane enable), the status counters, the
bank read registers of each side, the front queue, each back bus buffer, the
group fronts and the group backs, and in each lane the slot registers (with
the header and slot flags) and the cost matrix. The rows below them save
fewer than 80 pulses a gate. The specification (RTL freeze, Register clock
gates) gives each gate's condition in its own terms.

The ten gates of the settings, the front queue, the bus buffers, the lane
slots and the cost matrices open exactly when their group loads, and their
hold multiplexers went away, apart from the selects of single slots, words
and rows within a group. The counters keep theirs behind a gate that opens
on any event or clear. The group fronts and backs keep their take selects,
because their exact take conditions arrive late: on the release 1.1
database of the sign-off run, with its slow SPEF in an OpenSTA session of
our own, the worst data inputs of ``group_front`` and
``group_back`` have 0.412 and 0.274 ns of slack, on paths of about 7 ns from
``front_head`` and ``fetched_front_high``. Their gates open on conditions
that a few registers give. The bank read registers loaded every cycle, and
their gates open in the cycle after a read of the side's banks, from a
register of the read enables that resets to ones.

The first bench run of the gated RTL failed every run (for example ``ERROR
trailer 80000001, expected 800a0001`` in ``smoke``). The gated registers
were never reset: the testbench holds ``rst_n`` low from time zero, an
``always_ff`` with an asynchronous reset then resets only at a clock edge,
and the gates were shut in reset. Every new gate now also opens while its
reset is low. The same hazard made the writer testbench fail its direct
cases, where the bench changes the inputs of a gated register at the core
edge itself: in Verilator the gated edge comes a delta cycle later and took
the new values. Those inputs now change 1 ns after the edge, as the lane
testbench already did.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure, workload run
     - release 1.1 RTL
     - gated RTL
   * - flops on ``clk_core``
     - 9,817
     - 9,825
   * - flop clock pulses per core edge
     - 6,300.9
     - 3,245.9
   * - of them in the dispatcher
     - 1,584.0
     - 596.2
   * - in the three lanes
     - 2,135.9
     - 923.4
   * - in the crossbar
     - 965.0
     - 502.0
   * - in the configuration and status registers
     - 417.0
     - 25.2

The 3,055 fewer pulses an edge come to an estimated 9.2 mW at about 3 uW a
flop, before the clock tree below the gates, which stops with them
(``runs/reports/hold_share_gated.txt``). With the tree of release 1.1, where
each of the 2,757 ``sg13g2_buf_16`` drew about 15 uW, the roughly 700 leaf
buffers under the gated flops would add about 10 mW. The tree of release 1.2
is sized for its load, so that figure is an upper bound. Only sign-off power
on the 1.2 database gives the real one.

Function, all on the working tree with these changes:

* The 12 top-level runs pass (``signoff run --only lock,design,bench``,
  17 of 17 items, 76 s). A scratch wrapper around the locked testbench
  printed every change of ``sp_data``, ``sp_valid``, both throttles and
  ``tdo`` with its time. For Verilator seeds 1 to 4 the logs of all 12 runs
  on the gated RTL equal those on the RTL of commit b9f52a0, trace and bench
  lines alike.
* ``scripts/lint_rtl.sh`` passes with the 29 warnings of release 1.1 and no
  new one.
* Every ``tb/unit/run_*.sh`` and ``tb/run_lane_tb.sh`` pass. The gated clock
  checks and their runs on copies with each enable tied to 1 or 0 are in the
  chip test document (Clock gate testbenches). All 22 copies fail.
* ``signoff run --only lock,design,bench,coverage,mutants -j 6``
  (``runs/reports/signoff_function_clock_gates.txt``, 6 min 25 s)::

     PASS  coverage     3 of 3 items passed, 81 s
     PASS  mutants      2 of 2 items passed, 384 s
     note: survivor 25 (all): rtl/clock_mux.sv:10: u_core.u_back_port.u_fifo.u_a_clock.clk0 inverted at pin A0 of u_core.u_back_port.u_fifo.u_a_clock.u_cell
     note: survivor 30 (all): rtl/group_dispatch.sv:438: u_core.u_group_dispatch.g_bus_buffer[1].words[28] stuck at 1 (Yosys's $aldff, pin Q, bit 28 of 60)
     note: survivor 101 (control): rtl/group_dispatch.sv:191: '!frame_start' stuck at 1 in 'front_arrival && !frame_start', in the logic of u_core.u_group_dispatch.queue_write
     note: survivor 108 (control): rtl/match_lane.sv:125: u_core.g_lane[2].u_lane.front_write[0] stuck at 1 as the condition of 'front[front_slot[port]] <= front_cluster[port];', in the logic of u_core.g_lane[2].u_lane.front

.. list-table::
   :header-rows: 1

   * - sign-off function check
     - release 1.1 record run
     - gated RTL
   * - line coverage
     - 98.313% (1,690 of 1,719)
     - 98.328% (1,705 of 1,734)
   * - branch coverage
     - 95.665% (662 of 692)
     - 95.677% (664 of 694)
   * - mutants, all modules (bar 26 of 30)
     - 27 of 30
     - 28 of 30
   * - mutants, control logic (bar 14 of 20)
     - 20 of 20
     - 18 of 20

The draw follows the text of each expression, and the new and renamed
registers moved it, so most mutants differ from those of release 1.1.
Survivor 25 is the clock mux input of release 1.1, which the ports unit
testbench catches. Survivor 108 loads lane 2's front slot 0 in load cycles
without a front write. The dispatcher loads slots in order, so the extra
writes only reach empty slots, but the lane testbench loads in random order
with gaps and fails on a copy with that change (``tb/lane_tb.sv``, 1,579
errors, first ``ERROR random 51: 1 points, expected 2``). Survivors 30 and
101 have no test. Bit 28 of a back bus 1 word is bit 8 of a strip in
quarter 1 or 3, which is always 1. A front word cannot arrive in a frame
start, because the dispatcher starts a frame only when it has no live front
read, so the term ``!frame_start`` never decides. The dispatch testbench
passes unchanged on copies with either change.

The slot and cost gates were later moved from behind the lane gate to
``clk_core`` beside it, with the same enables, because behind it their
registers launched late into the auction (record "Clock tree of small
buffers"). On that RTL (commit 0e59b6c) the same run gives 12 of 12 bench
runs, coverage 98.33% and 95.68%, and mutants 28 of 30 and 19 of 20.
Survivor 101 is caught there, and 25, 30 and 108 survive as above
(``runs/reports/signoff_function_lane_gates.txt``). The lane unit
testbench fails on all four copies with a lane gate's enable tied to 1 or
0.

Synthesis, ``make synth CHIP=... ORFS_WORK=... NUM_CORES=6`` into a scratch
folder (1 min 46 s), counted as the floorplan stage counts
(``remove_buffers``, then the stage's own count by unit, which gives 81,268
cells again for the release 1.1 netlist)::

   [INFO RSZ-0026] Removed 7236 buffers.
   total                                   80823    10221      1122903

.. list-table::
   :header-rows: 1

   * - synthesis
     - release 1.1
     - gated RTL
   * - cells after buffer removal
     - 81,268
     - 80,823
   * - flops
     - 10,213
     - 10,221
   * - cell area (um2)
     - 1,123,295
     - 1,122,903
   * - ``sg13g2_slgcp_1``
     - 3
     - 18

Each of the 15 gates is one ``sg13g2_slgcp_1``. The dispatcher lost 515
cells with its multiplexers, the crossbar gained 34 with its read flags.
This synthesis also has the IDCODE tie cells of the TAP, which another
change of the tree adds (8 cells).

Not run
=======

The gated RTL has not been placed, clocked or timed. The enables of the
dispatcher's queue, bus buffers and crossbar gates come from registers
through two or three gates, and the lanes' slot enable comes from the
crossbar's load bus across the core, so their gate timing rests on the
clock gating checks that OpenSTA infers on each ``sg13g2_slgcp_1`` and is
first seen after the clock tree. The SDC needs no change for that. The
clock tree stage as of this change takes its SRAM taps only from buffers of
the ungated register tree (``clk_core_in_regs``), which no gate drives. No power was computed, and the gate-level
simulations, equivalence and crossings were not run on the gated netlist.
