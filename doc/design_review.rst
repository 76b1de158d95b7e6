=============
Design review
=============

The plan was reviewed twice before the RTL was written, each time by reading
it against the requirements and working concrete cases through it. Every
finding below held for the plan, and the specification carries its fix. The
last column says which test or run covers it and where that stands.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - R1
     - serious
     - Frames of one-cluster groups (8-strip regions, 129 words, 774 core
       cycles) took about 868 cycles to match at 24 cycles a group plus a
       drain, so the input FIFO filled after about 16 frames and the rate
       fell to 17.9 words/us. A plain round-robin collector put the next
       frame's points ahead of the previous trailer.
     - Bank halves freed when a frame's last group is loaded, dispatch of the
       next frame at once, frame tags in the lanes, collector serving the
       oldest frame. One-cluster group in at most 20 cycles, dispatch in at
       most 6.
     - Bench runs ``workload`` and ``regions32`` pass at 20.04 words/us
       (goal 20.0), with every point checked before its own trailer; the lane
       takes 8 cycles a one-cluster group and dispatch 4.33. Closed.
   * - R2
     - serious
     - A 32-strip back window held about 16 clusters; taking the first 8 in
       strip order lost 40% of true pairs.
     - A back cluster is taken only if it may pair with a front cluster of
       the group; the limit of 8 applies after that test.
     - Model statistics give 99.2 to 99.5% of true pairs found on uniform
       full-rate frames (reference model page); bench run ``uniform`` passes.
       Closed.
   * - R3
     - serious
     - A bank write that preempted a read during a lockstep load shifted
       later front words by a cycle and put clusters in wrong slots.
     - Every crossbar word carries valid, slot and lane, so a repeated read
       only delays its word.
     - Bench case ``samequarter`` passes; the dispatch unit bench counts 940
       bank writes that met a read. Closed.
   * - R4
     - moderate
     - A configuration write meant for frame k+1 took effect under frame k's
       matching, and a region width change moved region boundaries mid-walk.
     - Matching settings kept once per front slot, written into the open
       frame's copy, copied forward at each front marker.
     - Bench case ``config`` passes, frames before and after each write
       compared with the model. Closed.
   * - R5
     - moderate
     - A region of 10 front clusters cut into groups of 8 and 2 in two lanes
       gave one back cluster two points.
     - Superseded by S4: groups of a region go to any free lane, and points
       whose back cluster may be shared are marked.
     - Bench case ``dense`` passes, with the shared bit compared on every
       point. Closed.
   * - R6
     - serious
     - A lost front marker made every later marker unexpected, so a frame was
       never freed and ``be_throttle`` stayed high; a reset between the two
       sides' markers left them a frame apart for good.
     - A marker is never dropped; frames pair by number; a frame that the
       other side has passed is freed with only its trailer. Refined by S2
       and S6.
     - Bench run ``markers`` passes (lost marker on each side, a corrupted
       number, a reset between the two sides' markers in both orders).
       Closed.
   * - R7
     - moderate
     - BIST started in mid-traffic changed ``BIST_EN`` with a functional
       memory enable active and left the FIFOs with stale pointers.
     - A BIST run holds both functional domains in reset around the enable
       edges and releases them core first.
     - Bench run ``bist`` passes on the RTL, and every bench run passes on the
       routed netlist in sign-off's gate simulation. The gate-level BIST run
       (``scripts/gate_sim.sh bist``) passes on the routed netlist from an
       idle start; BIST in mid-traffic is simulated on the RTL only.
   * - R8
     - moderate
     - With 1023 as the dummy cost, unbalanced groups stopped at 24
       iterations in 97% of cases and lost 20% of true pairs.
     - Empty slots, masked pairs and costs at or above the cut take the cut.
       Unbalanced groups in which every pair is allowed (8 fronts, 6 backs)
       still stopped at 24 in 99% of modelled cases, so a group with fewer
       columns than rows that can pair now starts with every row bidding and
       each column at the cut less its lowest cost, and epsilon doubles after
       every fourth bid (design specification, Lanes).
     - ``python3 model/stats.py --rules --seed 2024`` (reference model page):
       8x6 groups stopped at 24 fall from 99.0% to 0.0% and find 69.4% of
       true pairs, against 54.0% before and 70.0% for the cheapest
       assignment. ``tb/run_lane_tb.sh`` with seeds 1 to 3 passes: 300 8x6
       groups drawn by ``python3 model/lane_groups.py`` settle in at most 18
       iterations with the model's best table, 83 of them above the cheapest
       assignment, and the full group of the bench takes 72 cycles of its 80.
       Bench case ``auction`` (64 groups of 8 and 6) passes. Closed.
   * - R9
     - serious
     - A lane estimated near 7,500 cells, so "nearest 31,000" picked three
       lanes, which cannot carry the one-cluster rate.
     - ``LANES`` is chosen among the values that hold the throughput
       budgets, then nearest 31,000.
     - A lane synthesized to about 16,000 cells and three lanes hold every
       budget, so ``LANES`` = 3 (design specification, Budgets). Closed.
   * - R10
     - moderate
     - The auction's second cycle came to about 8.9 ns at slow against
       7.68 ns.
     - The first compare-select level moved into cycle one.
     - Placed timing at slow with scan, OCV and uncertainty: worst setup
       slack -0.091 ns against the placement bar of -0.42 ns (run table,
       "clean checkout, make ci"). Closed at placement; routed timing is
       open.
   * - R11
     - moderate
     - 10 pF on every output exceeded the pads' Liberty capacitance limits,
       and the tri-state pad's tables end at 10 pF.
     - 10 pF on the south outputs, 5 pF on throttles and ``tdo``; pad pins
       held to their tables' range.
     - Sign-off's sdc check passes on the routed chip with the board loads.
       Its electrical check fails on core nets (see ``signoff/pending``);
       OpenSTA's own report puts the output pads at 2.5 to 2.7 ns of slew at
       slow against Liberty's 1.2 ns, which ``[[timing.macro_pin]]`` holds to
       the table range. Open until the electrical check passes.
   * - R12
     - moderate
     - The dual-port SRAMs time read data only from their functional clock
       pin, so BIST reads through the I/O-side ports were never timed on the
       core clock.
     - A clock mux selects ``clk_core`` for those pins in BIST; the comparator
       paths carry a written exception in the functional modes.
     - BIST simulated on the routed netlist passes. ``bist`` mode timing on
       the routed chip has the same setup misses as the functional mode
       (-2.811 ns at slow), so the mode's timing is open.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - S1
     - serious
     - Fronts of charge 100, 100 and 110 against backs of 100 and 100, cut
       200, epsilon 1: the three fronts evict each other in turn, prices move
       by 2 a bid, and the 24th bid leaves the two equal fronts split, so an
       exact match is lost.
     - The lane tracks the total cost of its owner table (an unassigned front
       at the cut) and outputs the cheapest table seen.
     - Lane unit bench and model test with this case, bench case ``auction``;
       all pass. Closed.
   * - S2
     - serious
     - A front marker 74 in place of 10 held a half-bank until the back side
       reached 74, which it never did, so both writers stalled for good.
     - A marker with an unexpected number discards the frame it closes, and
       only accepted markers advance the number that the other side is
       compared with.
     - Model tests and bench case ``markers`` pass. Closed.
   * - S3
     - serious
     - Settings were kept per frame half, but a third frame could open in a
       freed half while a lane still matched the oldest frame, which then
       used the newer cut.
     - A lane copies the settings it needs when its group is loaded.
     - Bench case ``cutwrite`` (run ``config``) is built to the finding's
       timing. Frame 1's full group goes to a lane, its slot is freed, and the
       front writer, stalled after marker 2, opens frame 3 there and takes its
       cut write (200 to 20) 52 core cycles before that lane finishes. Frames
       1 and 2 come out at the old cut and frames 3 and 4 at the new one, as
       the model gives. The case fails when the lanes take the cut from the
       slot's copy instead of their own. Closed.
   * - S4
     - serious
     - Running every group of a region on one lane serialized dense regions:
       a region of 511 front clusters took 5,120 cycles against 3,072.
     - Any free lane takes a region's next group; points of a region cut into
       several groups are marked shared.
     - Bench case ``dense`` passes, and the run ``test=regions`` plays a
       workload of 56 regions of nine front clusters a frame at 20.04 input
       words/us. Closed.
   * - S5
     - moderate
     - Gains applied at the bank write changed inside a frame, at a point
       that depended on the skew between the ports.
     - Raw charges in the banks; the frame's gains are applied at the
       crossbar.
     - Bench case ``gainskew`` passes with the back port 20 words ahead and
       20 behind. Closed.
   * - S6
     - serious
     - After a lost front marker, a frame holding frame 10's clusters was
       labelled 11 and matched with back frame 11, giving false points.
     - The frame that an unexpected marker closes is discarded; a lost marker
       costs two frames on that side.
     - Model tests and bench case ``markers`` pass. Closed.
