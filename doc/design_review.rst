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
       takes 9 cycles a one-cluster group since the start-price load of the
       auction start rule (8 before it) and dispatch 4.33. Closed.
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
       Closed on the RTL. A gate-level BIST run started in mid-traffic was
       not simulated.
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
       "clean checkout, make ci"). Routed, in the record run of make
       signoff on commit 528072e, every endpoint meets setup at slow in
       every mode, the worst at +6.4 ps inside lane 0's auction after a
       late ECO pass (run record "Last setup endpoint by a late ECO
       pass"). Closed.
   * - R11
     - moderate
     - 10 pF on every output exceeded the pads' Liberty capacitance limits,
       and the tri-state pad's tables end at 10 pF.
     - 10 pF on the south outputs, 5 pF on throttles and ``tdo``; pad pins
       held to their tables' range.
     - Sign-off's sdc and electrical checks pass on the routed chip with the
       board loads in the record run of make signoff on commit f6fd84f
       (electrical 37 of 37 items; the 20 output pads' board-side pins are
       held to their tables' range and their slew is not judged, as
       ``[[timing.macro_pin]]`` asks). Closed.
   * - R12
     - moderate
     - The dual-port SRAMs time read data only from their functional clock
       pin, so BIST reads through the I/O-side ports were never timed on the
       core clock.
     - A clock mux selects ``clk_core`` for those pins in BIST; the comparator
       paths carry a written exception in the functional modes.
     - BIST simulated on the routed netlist passes. ``bist`` mode timing on
       the routed chip, record run on commit f6fd84f: hold met (0.146 ns at
       slow), and the BIST comparator paths meet setup. In the record run
       on commit 528072e setup is met at every endpoint of every mode.
       Closed.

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

Review of the changes after RTL freeze
======================================

The three RTL changes made after the freeze (design specification, RTL
freeze) were worked through together against the requirements and the
specification: the start rule for short groups with the doubling epsilon,
the BIST status crossing as one word under a request and acknowledge
handshake, and the TAP update on the falling edge in Update-IR and
Update-DR. Cases were worked by hand, with the reference model, with the
lane, TAP and BIST unit testbenches, with the top-level runs ``workload``,
``groups``, ``bist`` and ``jtag``, and with a separate testbench, not kept
in the repository, that swept reset and restart across the status
handshake. The cases below held.

* Auction. In the model the specification's example (fronts 100, 100 and
  110 against backs 100 and 100) settles in 8 bids instead of 24. Balanced
  8x8 groups keep their prices at 0. An 8x6 group, and a group of 8 fronts
  of which only two can pair with one back, start as short groups and
  settle in 8 bids at the cheapest assignment. Five fronts of which three
  cannot pair, against two backs, make no short group and take 5 bids as
  before. A one-cluster group is never short and takes one bid. At a cut of
  1023 and an epsilon of 15 the bound of 29,355 for a price and 30,378 for a
  value follows from the rule, and 200,000 random groups at that setting
  reached 2,524 at most. The lane unit bench passes with seeds 1 to 4: the
  full group takes 72 cycles of its 80 and a one-cluster group 9, and 9 of
  3,509 random groups stop at the limit, against 501 of 3,209 on the frozen
  RTL. The run ``workload`` passes at 20.040 input words/us. The flow's
  synthesis report of the changed RTL counts 88,512 cells, under the
  ceiling of 93,000 that sign-off applies to synthesized cells.
* Short groups of few fronts. Every row of a short group must hold an
  object, so such a group takes at least 8 bids. A group of 2 fronts and 1
  back takes 8 bids instead of 2, about 25 lane cycles instead of 12. A
  frame of such groups at 8-strip regions (128 groups, 257 front words in
  1,542 core cycles) needs about 128 x 25 / 3 = 1,070 cycles of three lanes,
  so the input rate holds.
* Status crossing. The BIST unit bench passes (8,605 reads on ``tck``, none
  a word that the controller did not hold). In the separate testbench the
  core and the TAP were released through their own ``reset_sync``, and a
  50 ns ``rst_n`` was placed at each of the 48 core cycles after a start,
  at a random phase. Every read in the first ``tck`` cycle after release
  gave 0000 with the acknowledge clear, and the next start reached the TAP
  as running within 251 ns. Starts 0 to 40 core cycles after done, while
  the done word was still crossing, were taken, and the TAP showed done and
  then running within 552 ns of the start. Done reached the TAP at most
  294 ns after the end of a run. With ``tck`` stopped across ``rst_n`` the
  TAP stayed in reset, and the first start after ``tck`` resumed crossed
  normally.
* Status bounds. The TAP loads the word at the second ``tck`` edge after
  the one that takes the request, so the word has about 200 ns of skew to
  spare, while the SDC bounds the word, the request and the acknowledge to
  one core period (8.316 ns, 40 ns in shift). The bounds are tighter than
  the handshake needs, never looser. A scan shift can leave the handshake
  in any phase, and the TAP may then keep a stale word until the status next
  changes. ``rst_n`` clears both ends, and the run ``bist`` reads 0000
  after a reset in test mode.
* TAP update edge. The instruction and the start toggle change on the
  falling edge in Update-IR and Update-DR, and the instruction returns to
  IDCODE on the falling edge in Test-Logic-Reset, as IEEE 1149.1 requires.
  Nothing reads the instruction between that falling edge and the next
  rising edge, so the change is not visible at the pins. With both updates
  moved back to the rising edge, the TAP unit bench fails only its 10
  checks on internal signals, and every value shifted out on ``tdo`` stays
  the same. The falling-edge flops feed no pin, and ``tdo`` keeps its own
  falling-edge register and its 7.0 ns budget (Timing constraints). Their
  paths to and from rising-edge flops are 50 ns half-cycle paths, timed
  without an exception, and the tck-to-core bound covers the start toggle
  from either edge. They hang behind an inverter on the ``tck`` tree, which
  the scan insertion traces, so they stay off the chains with the rest of
  the TAP.

.. list-table::
   :header-rows: 1
   :widths: 5 10 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - C1
     - moderate
     - The short-group test counts columns and rows that can pair, but the
       top-level case ``auction`` holds only 8x6 groups, where one extra
       column that can pair leaves the count below the rows. In the model,
       the below-cut flag of column 7 stuck at 1 changes the points of 1 of
       500 8x6 groups and of 330 of 500 8x7 groups, which fits the pair flag
       mutant that survives in sign-off.
     - Add 8x7 groups, and groups with fronts that cannot pair, to the
       ``auction`` case and regenerate its vectors.
     - Bench case ``shortgroups`` (run ``groups``): groups in which one
       can-pair flag decides the start, with 8 backs against 2 to 8 fronts
       and a directed three-by-eight group. The sign-off mutant run on the
       bench of commit eb3c039 catches the pair flag mutant. Closed.
   * - C2
     - moderate
     - The status handshake is a new transfer between clocks, and the
       requirements ask for each reset in each of its cycles. The BIST unit
       bench asserts ``rst_n`` only while the handshake is idle, and no
       bench starts a run while the done word is crossing. The sweeps in the
       list above passed, but they are not in the repository.
     - Add to the BIST unit bench a ``rst_n`` in each core cycle of the
       start and end handshakes, with a read in the first ``tck`` cycle
       after release, and a restart within the done handshake.
     - Unit testbench ``bist_status_tb`` (``tb/unit/run_bist_status_tb.sh``):
       ``rst_n`` in each of 48 core cycles of the start and of the end
       handshake, the first read after each release, and restarts 0 to 40
       core cycles after done. It fails on a copy of the RTL that loads the
       holding register without waiting for the acknowledge (chip test
       document, Status handshake testbench). Closed.
   * - C3
     - low
     - The design specification (Lanes, Widths) says that the epsilon
       register takes 9 bits. Register 0x0C is 4 bits wide (interface
       specification) and the lane takes 4 bits. The 9 bits are the lane's
       epsilon of the current bid (15 << 5 = 480).
     - Reword the sentence for the epsilon of the current bid.
     - Design specification (Lanes) reworded. Closed.
   * - C4
     - low
     - The exceptions table of the Timing constraints page still lists only
       the start toggle and the status synchronizer. The SDC now also bounds
       the acknowledge into ``u_mbist_controller/u_status_ack_sync`` and the
       status word into ``u_jtag_tap/status_tck``.
     - Add both exceptions with their reasons.
     - Both rows added. Closed.
   * - C5
     - low
     - The launch cycle of the new start adds one cycle to every group. R1
       above gives 8 cycles for a one-cluster group, and the lane bench now
       measures 9 (8 on the frozen RTL). The full group of the lane bench
       takes 72 cycles, against 69 on the frozen RTL with 6 points in place
       of 8. Both stay inside 16 and 80.
     - Update the R1 figure.
     - R1 updated, the lane unit bench prints both figures. Closed.
   * - C6
     - low
     - The doubling applies to balanced groups too, and the reference model
       page gives the rules at epsilon 1 only. On 400 full 8x8 groups of
       the model at cut 200, the share of true pairs found falls from 74.3%
       to 74.2% at epsilon 1, from 72.8% to 71.3% at epsilon 4 and from
       69.5% to 68.1% at epsilon 15.
     - State the cost at the larger epsilons on the reference model page,
       or double epsilon only in short groups if it matters.
     - The doubling stays in every group, because doubling only in short
       groups would stop 10.0% of ghost-heavy 8x8 groups at 24 at the reset
       epsilon of 1 (0.2% now). The reference model page (Auction rules at
       the iteration limit) states the cost from ``python3 model/stats.py
       --doubling --seed 2024`` on 10,000 full 8x8 groups at cut 200, where
       doubling finds 71.5% of true pairs against 72.7% without it at
       epsilon 4 and 67.1% against 68.7% at epsilon 15. Closed.

Not run at the time of this review: sign-off of any kind on the changed
RTL, since the final database was built before it, so the new
``[[crossing]]`` entries, equivalence and timing of the new logic had not
been checked on a netlist. Since then a sign-off run of slack, clocks and
electrical has timed the routed changed RTL (make gds on the files of
commit df325a6, one setup miss of 17 ps in lane 0's auction), and the
record run of make signoff on a clean checkout of commit f6fd84f ran the
whole sign-off on the final database, crossings and equivalence passing
among 28 checks (README, section "State"). The placed
timing of the auction's two cycles (the case of R10) was not repeated,
although the bid cycle gains a term in the row select, the merge gains the
bidding mask in the next-bidder logic, and the price update takes a 9-bit
epsilon. The gate-level scan and BIST simulations, the top-level runs other
than the four above, and the rule statistics at 10,000 groups a set were
not run either. At 2,000 groups a set those statistics agree with the
reference model page within their sampling spread.

Review of release 1.1
=====================

Release 1.1 was reviewed as signed off (record run of commit d80e66e).

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - R1.1-1
     - medium
     - ``scripts/ir_shift.tcl`` and the README held scan shift to 5% of
       static drop, where the specification gives 2% per rail in scan shift
       too. The 0.70% measured passes either limit.
     - Hold the check to 2%.
     - The check passes at 0.70% on the release 1.1 database and fails with
       the limit lowered to 0.5% (``runs/reports/ir_shift_limit_2pct.txt``).
       Closed.
   * - R1.1-2
     - medium
     - The late ECO pass's one buffer was legalized 36 um from its driver in
       lane 0, and setup closed at +6.4 ps. The finding gave the lane
       fences 86% local utilization.
     - Size the fences for about 70% within the frozen core.
     - Measured as the lane's cells over the fence's rows, the fences of
       release 1.1 held 50.8, 59.9 and 50.1% after placement. The 86.1% was
       the whole core's summary line, which counted filler cells (R1.1-4).
       The dense spots (0.88 to 0.92 in 40 um windows) follow the placer's
       density target of 0.59, which fills every fence alike, so a fence
       cannot be sized to a utilization of its own. Widening the middle
       fence so that the three had equal rows (54.1, 55.0 and 53.6%) closed
       the routing channels beside the cluster FIFOs and overflowed global
       routing, so the fences stay as in release 1.1, held under 70% by
       ``scripts/check_placed.tcl`` (run record "Spare cells, IDCODE
       version ties and fences"). Routed with these fences, release 1.2's
       lane paths pass by clock skew (run record "Fill registers ahead and
       useful skew in the lanes"), its late weak-driver pass added no
       buffer, and the flow's extraction of the final pass reads +0.056 ns
       at slow (record run of commit 77eec97). Closed.
   * - R1.1-3
     - medium
     - Release 1.1 has no spare cells, so no metal-only change is possible,
       and the IDCODE version is folded into logic.
     - Spare gates and flops, about 1% of the cells, over the core and in
       each lane, with tied inputs and open outputs, off the chains. IDCODE
       version bits from tie cells.
     - 101 groups of 909 spare cells (0.90%) on a 170 um grid, 20 groups in
       each lane, held by ``scripts/check_placed.tcl``; the version bits come
       from four tie cells, and the TAP unit testbench fails with one of the
       other level. In the final database of release 1.2 (record run of
       commit 77eec97) all 909 spare cells and their tie cells stand, every
       spare input on a tie net and every spare output open. Closed.
   * - R1.1-4
     - low
     - The global-route summary gave 86.1% utilization from 3.0 mm2 of cell
       area, where the core's standard cells and macros make 59.8%.
     - Count only core cells and macros.
     - ``flow/timing.tcl`` leaves fill out and reports it and the pad ring on
       lines of their own: 59.7% at global route on the release 1.1
       database. Closed.
   * - R1.1-5
     - low
     - The hand-off LEF pins cover the whole bond pad cell, exit metal
       included, while the pinout gives the opening centre 3.75 um further
       out.
     - Make the pin the opening, or say which one a bond lands on.
     - The integration notes (Bonding) say that a bond lands on the
       passivation opening, whose centre the pinout gives. Closed.
   * - R1.1-6
     - low
     - Mutants 14, 24 and 26 survived release 1.1's draw.
     - None to the design or the draw. The top-level testbench is locked.
     - The register clock gates moved the draw: 28 of 30 and 19 of 20 are
       caught on the RTL of commit 0e59b6c. Mutant 25 is caught by the ports
       unit testbench and 108 by the lane testbench. Mutant 30 changes only
       states that no legal input reaches, and no test catches it
       (``runs/reports/signoff_function_lane_gates.txt``). Listed.
   * - R1.1-7
     - low
     - The README estimated about 4 hours for the flow from an empty
       ``build/`` and said it had not been timed.
     - Give a timed run of the release.
     - Release 1.1 took 2 h 46 min to GDS and 3 h 36 min with the checks
       from an empty ``build/`` (make signoff on a clean checkout of commit
       b9f52a0). Release 1.2 from an empty ``build/`` (clean checkout of
       commit 7811a19, 6 threads, beside the record run) reached the GDS in
       2 h 35 min; that commit lacks the two ECO stages added after it (23
       min 40 s and 9 min 18 s in the record run), and its checks were
       stopped unfinished. A later ``make signoff`` from an empty
       ``build/`` on a clean checkout of commit b0610d7 (release 1.2's
       last commit), with the lock in place and 8 threads, ended with exit
       0: SIGNOFF PASS with 30 checks, every own check passing, and the
       record run's figures (setup +0.056333 ns, hold 0.051005 ns, power
       62.134 mW). It wrote the GDS 3 h 15 min after its start and ended
       after 4 h 20 min. The README gives these as release 1.2's timed
       run. Closed.

Review of release 1.2
=====================

Release 1.2 was reviewed as signed off (record run of commit 77eec97).
None of these findings can be fixed in metal, so revision 2 leaves them to
the next release that changes every layer.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - R1.2-1
     - low
     - The register clock gates tap the clock pad's own net, which puts
       0.291 pF on the pad cell's output ahead of the root buffer.
     - Take the gates' clock from behind the root buffer.
     - Revision 3's clock tree stage puts a root buffer 50 um from the pad
       as the pad net's only load, and every gate branch starts below it;
       the clock check fails on any other load of that net and failed on
       release 1.2 with two (run record "Core clock tree of revision 3").
       Closed.
   * - R1.2-2
     - low
     - 226 register clock pins are over 150 ps of slew at slow after
       routing, behind ``buf_2`` leaves. Sign-off holds 150 ps at typical
       and passes.
     - Stronger leaves or smaller leaf clusters where the slow slew is
       over.
     - Revision 3 has ``buf_4`` leaves, a ``buf_8`` or a split where a pin
       sees over 110 ps at placement (worst 100 ps on its placement), and
       the clock check fails on any register or SRAM clock pin over 150 ps
       at slow on the routed chip (226 on release 1.2). On revision 3's
       first build the worst routed clock pin saw 106 ps at slow on the
       flow's extraction, none over 150 ps (run record "First build of
       revision 3"). Closed.
   * - R1.2-3
     - low
     - ``flow/eco_clock.tcl`` repeats the ECO setup of ``flow/eco.tcl``
       (session set-up, parasitics, legalizing and rerouting the changed
       nets) so that the ECO passes kept their content hash.
     - Merge the two into one session script.
     - Both source ``flow/eco_session.tcl``, which every ECO stage's hash
       names; the new ``eco_clock.tcl`` rebuilt release 1.2's
       ``eco_clock.odb`` byte for byte (run record "Power pass and shared
       ECO session"). Closed.
   * - R1.2-4
     - low
     - The lane paths close by useful skew, through 119 ``buf_1`` delay
       stages on 48 lane leaves, measured on one placement.
     - Each all-layer run measures the skew again, as the clock tree stage
       does.
     - Revision 3 cuts the lane path with a cost row register and its
       clock tree has no fill branch and no ``buf_1`` stage; the clock check
       fails on a ``buf_1`` on a clock net (119 on release 1.2). On
       revision 3's placement both halves of the cut path meet the period
       with ideal clocks (+1.14 and +3.41 ns, worst lane), and no lane path
       fails after the clock tree stage (run records "Cost row register in
       the lanes" and "Core clock tree of revision 3"). Closed.

Review of release 1.3 and of revision 3's plan
==============================================

Release 1.3 was read as signed off, and revision 3's plan was worked
through at limits, errors, mode changes and budgets. Revision 3 (release
1.4) takes up every finding.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - R1.3-1
     - medium
     - Two control mutants survive the top-level testbench in both levels
       of release 1.3's timed run (18 of 20): the dispatcher's queue write
       with ``frame_start`` held at 1, and lane 2's front write held at 1.
     - Top-level tests that fail on each, or the reason that no legal
       input reaches it.
     - No legal input reaches either (chip test document, Revision 3): a
       copy of the RTL with each mutant passes the whole bench, and
       probes saw no front word in a frame start cycle and no write to an
       occupied slot. Sign-off's draw on revision 3's RTL: 28 of 30 and 19
       of 20 (bar 14), the first mutant proved equivalent. Listed in the
       open items (``mutants_top_level``).
   * - R1.3-2
     - medium
     - The routed scan check reported 62 nets with unrouted pins and
       passed, and missed 15 open nets of revision 2's first ECO.
     - Trace the 62, list those open by design, fail on any other.
     - All 62 are signal pad nets, whose bond pad abuts its I/O cell and
       whose port is drawn on the bond pad. The check now tests every pin
       against its net's wire and fails on any open pin outside those two
       joins; it failed on a copy of release 1.2's database with one wire
       removed, one pad moved and one cell moved. Closed.
   * - R1.3-3
     - medium
     - The top-level case that makes an event meet a clearing write
       reached three counters, and only because both ports run in step.
     - Every counter fed by the back port, the dispatcher or the lanes.
     - Cases ``clearmeet`` and ``clearstall`` meet 0x11, 0x13 and 0x15 to
       0x19 at cycles that the core sets, and a probe bound by the status
       counter run fails on a named counter without a meet; the unit
       testbench forces all ten. Closed.
   * - R1.3-4
     - low
     - The kit's extra DRC rules were not run on revision 2's GDS.
     - Run them on clips of revision 3's GDS.
     - ``make drc-extra-clips`` on the GDS of revision 3's first build,
       whose sha256 the record run's GDS equals: no marker in any of the
       nine clips (1 h 31 min; ``runs/reports/drc_extra_clips_rev3.txt``).
       Closed.
   * - R1.3-5
     - low
     - No single ``make signoff`` gave SIGNOFF PASS on both levels of
       release 1.3.
     - A clean run from an empty build folder.
     - ``make signoff`` on a clean checkout of 8de7a20: exit 0 after 4 h
       28 min, SIGNOFF PASS on both levels (release notes 1.3, Timed run).
       Closed.
   * - R1.3-6
     - low
     - The README had grown to 432 lines of release history.
     - The release history goes to the release notes.
     - The README keeps the design, the current state and targets, open
       items, commands and hand-off. Closed.
   * - R1.3-7
     - low
     - The GDS was written with the date in it, so a rebuild gave another
       sha256 than the hand-off manifest.
     - Write the GDS without time stamps.
     - ``flow/gds.py`` and ``flow/fill.py`` write no time stamps; two
       fill runs on release 1.2's sealed GDS gave the same sha256. The
       release 1.4 hand-off manifest gives the record run's GDS sha256,
       and the GDS of revision 3's first build, made stage by stage in
       another folder with other thread counts, passes ``sha256sum -c``
       against it, as does the GDS of a second run from an empty build
       folder (release notes 1.4, Release run and Timed run). Closed.
   * - V3-1
     - high
     - The plan allowed 81 cycles for a full group after the new
       register, against the 80 of the requirements.
     - A full group at most 80 cycles.
     - The lane testbench asserts 80 cycles for a full group (73 taken)
       and 17 for a one-cluster group (10 taken), each seen to fail on a
       lowered budget; the sign-off bench gives 20.04 words per us in all
       three throughput runs. Closed.
   * - V3-2
     - medium
     - Balancing the gated subtrees against the ungated registers would
       take the SRAM clock pins' lead with it and fill some 600 macro
       inputs with hold buffers.
     - SRAM clock pins stay out of the balancing and keep 0.25 to 1.0 ns
       of lead, reported at slow and fast.
     - The clock tree stage aims the slow lead at 0.72 ns (0.67 to 0.83
       ns at slow, 0.33 to 0.44 ns at fast on revision 3's placement) and
       the clock check fails outside 0.25 to 1.0 ns at either corner. On
       revision 3's first build the routed leads were 0.623 to 0.755 ns at
       slow and 0.269 to 0.345 ns at fast, and hold buffers took 0.60% of
       the cell area (run record "First build of revision 3"). Closed; the
       fast lead stands 19 ps over its floor.
   * - V3-3
     - low
     - A front-port event and a clearing write reach a front-side counter
       one cycle apart, so a top-level test cannot make them meet.
     - The top-level run covers the other counters; the unit testbench
       forces the front-side ones.
     - As R1.3-3; the unit testbench fails when any counter gets no
       forced meet. Closed.

Defects of release 1.4
======================

Release 1.4 (revision 3) was worked through at legal inputs that its tests
did not reach. Each finding below is a legal input by the interface
specification: rated clocks, the 8-beat throttle rule kept and clusters in
non-decreasing strip order. Revision 4 (release 1.5) takes up every one.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - R1.4-1
     - high
     - A held front frame (1001, with the back side's ``passed`` at 3)
       followed by three discarded front frames (50, 60, 70) fills the
       four-entry front queue, so the front writer never takes marker 71,
       which would free frame 1001, and handles no front word until
       ``rst_n``.
     - An unexpected front marker before a held front frame's number
       frees it at once (design specification, Pairing frames), whatever
       the length of the run of discarded frames.
     - Top-level runs with two, three and five discarded frames
       (``test=markers``), which fail on revision 3's RTL; sign-off bench
       17 of 17 on revision 4. Revision 4's fix freed a held frame for one
       corrupted marker and left the queue limit, so revision 5 withdraws
       it and mends the limit (R1.5-1). Closed in revision 5.
   * - R1.4-2
     - high
     - Front frames held when the back side's numbering restarts below
       them stall the front port until the back counts up to them, and are
       then matched with back frames of other events; the mirrored case
       stalls the back writer.
     - An accepted marker not after its own side's ``passed`` frees the
       other side's held frames beyond it (design specification, Pairing
       frames), in the reference model and the RTL.
     - Top-level runs of both cases (``test=markers``), which fail on
       revision 3's RTL, and model tests of both rules. Frames of the old
       numbering that reach a stalled writer after the restart were still
       held on revision 4 (R1.5-2). Closed in revision 5.
   * - R1.4-3
     - high
     - Front and back numbers exactly 32768 apart: neither side's
       ``passed`` is at or after any frame of the other, both writers stall
       and no trailer leaves.
     - Between the sides a difference of exactly 32768 makes the back
       number the later one.
     - Top-level runs at three offsets (``test=markers``), which fail on
       revision 3's RTL. Closed.
   * - R1.4-4
     - medium
     - ``window_overflow`` (0x18) wraps above 1023 counts pending and
       reaches its counter up to some 10,000 core cycles after its frame,
       so a read in frame k + 2 misses part of frame k's overflow (3303
       for 4327, 6914 for 9100).
     - The dispatcher counts the overflow as the window is scanned, up to
       two a cycle, with no backlog.
     - Top-level case ``overflow`` (``test=config``: 4,327 and 9,100,
       where revision 3's RTL gives 3,303 and 6,914); unit testbenches of
       the dispatcher and the status counters. Closed.
   * - R1.4-5
     - medium
     - Scan enable (``sp_throttle`` gated by ``test_mode``) is constant in
       every mode, so no check times its tree to the ``SCE`` pins and the
       clock gates, and the chip test document gives no settle time.
     - Shift leaves ``sp_throttle`` free with the 16 ns window of the
       other shift pins; the chip test document gives the 24 ns settle
       time.
     - Sign-off's slack, constrained and electrical checks in shift on
       revision 4 (release notes 1.5), with the test nets' electrical
       stage and a shift-only crossing entry (run records "Scan enable in
       shift" and "First build of revision 4"). Closed.

Defects of release 1.5
======================

Release 1.5 (revision 4) was worked through at legal inputs again: rated
clocks, the 8-beat throttle rule kept on each side, and every marker sent
after clusters in non-decreasing strip order. Revision 5 (release 1.6)
takes up both findings.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - R1.5-1
     - high
     - Frame 1001 held (the back side's ``passed`` at 3) and discarded
       front frames 1500, 1600 and 1700 fill the four places of the front
       queue, so the front writer never takes markers 40 and 41, and 41
       would free frame 1001. The release that revision 4 added for an
       unexpected marker before a held frame's number frees the held frame
       for one corrupted marker (front frame 4 held, marker 5 corrupted to
       1: frame 4 leaves unmatched), and frees a corrupted first front
       marker one marker early.
     - The front queue has eight places, and a held oldest frame with
       seven released frames behind it and a free front slot is freed, so
       no run of discarded frames stops the front writer. Unexpected
       markers free no held frame (design specification, Pairing frames).
     - Top-level runs in ``test=markers``: the held frame behind 1500,
       1600, 1700 and 40 and behind a run of eleven, front frame 4 behind
       marker 1, and the corrupted first marker read between markers 31
       and 32, each failing on revision 4's RTL; model tests and the
       ``frame_control`` unit testbench. Closed in revision 5.
   * - R1.5-2
     - high
     - Front frames 100 to 103 sent together with the back side at 99, so
       100 and 101 are held and 102 and 103 wait behind the front writer.
       Back marker 51 (a restart) frees 100 and 101, but the writer then
       takes 102 and 103 and holds them again, stalls ahead of the front's
       own restart, and later matches them with back frames 102 and 103 of
       the new numbering. The mirrored case fills the back FIFO and keeps
       ``be_throttle`` high.
     - A side left in its old numbering by the other side's restart frees
       each frame that it accepts at its marker, until its own numbering
       goes back or the restarted side reaches its old ``passed`` (design
       specification, Pairing frames).
     - Top-level runs of both sides in ``test=markers``, each failing on
       revision 4's RTL (trailers 102 and 103 never leave on the front
       side; ``back_passed`` stays at 103 on the back side); model tests
       and the ``frame_control`` unit testbench. Closed in revision 5.

Defects of release 1.6
======================

Release 1.6 (revision 5) was worked through at legal inputs again, with
the same rules for clocks, throttle and strip order. Revision 6 (release
1.7) takes up the first two findings. Revision 6's own testbench found
the third and reasoning on its rules the fourth, and cases of both sides
restarting to the same numbers showed that both end in the loss of every
later frame. Revision 7 takes up those two.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - R1.6-1
     - high
     - Both sides at 100. Front markers 59, 60, 61, 62, 19, 20, 21 and 22
       take the front's numbering back twice. Back 101 and 102 are freed,
       but the back's first restart at 60 ends its stale mark, so back
       frames 60 and 61 are held, the back writer stalls ahead of its
       second restart, and they are later matched with front frames 60 and
       61 of the third numbering. The mirrored case stalls the front
       writer.
     - Each side counts the restarts of the other side that it has still
       to make, and frees every frame it accepts while it owes one (design
       specification, Pairing frames).
     - Top-level runs of both sides in ``test=markers``, each failing on
       revision 5's RTL; ``frame_control`` unit testbench, with two
       restarts a round in its random streams again; model tests. Closed
       in revision 6.
   * - R1.6-2
     - high
     - Front frames 100 and 101 held at back 99, frame 102 of 500 clusters
       and 103 behind the front writer. Back markers 97 and 98 free 100 and
       101, but back marker 101 reaches the front's old ``passed`` (the
       bound) while the writer is still in 102, so front 102 and 103 of the
       old numbering are held and matched with back 102 and 103 of the new
       one.
     - The bound is withdrawn, and a side owes its restart however far the
       restarted side counts on (design specification, Pairing frames).
       A restart at a side's second accepted marker after reset sets no
       count, so a corrected first marker leaves the other side owing
       nothing.
     - Top-level runs of both sides in ``test=markers``, each failing on
       revision 5's RTL (trailer 103 carries 4 points, or 102 and 103 carry
       0 and 4 in the mirror), and the corrected first marker with the
       other side ahead; unit testbench and model tests. Closed in
       revision 6.
   * - R1.6-3
     - high
     - A restart that sets no count keeps nothing of itself. Both sides at
       99, back markers 100, 99, 100 and 101, and the same four front
       markers later: back 100 of the new numbering meets front 100 of the
       old, and the front's restart then finds the back's ``passed`` after
       100 and sets a count on a side that has already restarted, so every
       later frame is lost until ``rst_n``. Two restarts of each side, the
       first to a number that the other side has not passed, and markers
       lost between two restarts end the same way.
     - Each side keeps the marker of its latest restart until a restart of
       the other side with the same number answers it; a restart with
       neither side owing answers, or else sets a count once the other side
       has passed any number; an owing side's accepted marker right after
       its own unexpected one, not after the other side's latest restart
       marker, pays a count as a restart that a lost marker hid (design
       specification, Pairing frames).
     - Top-level runs of cases 1 to 4 of both sides in ``test=markers``,
       each failing on revision 6's RTL, and of the hidden restart (case 5),
       which revision 6 gets right; ``frame_control`` unit testbench, whose
       random streams restart to any number and lose markers around
       restarts, with a recovery check; model tests. Closed in revision 7.
   * - R1.6-4
     - high
     - A true restart at a side's second accepted marker after reset (both
       sides at 100 after rst_n, then back markers 59 and 60) sets no
       count, so front frames 101 and 102 of the old numbering are held and
       matched with back frames of the new numbering, and the front's own
       restart then sets a count on the back side that no restart pays.
     - At a side's second accepted marker a restart sets a count when the
       other side's ``passed`` is at or after the side's first marker, so
       a corrected first marker (131 in place of 30) still sets none.
     - Top-level run of case 2 of both sides in ``test=markers``, failing
       on revision 6's RTL; unit testbench and model tests. Closed in
       revision 7.

Findings of revision 7
======================

Revision 7's own testbenches, model, checks and CI found the following.
R7-1 to R7-3, R7-8 and R7-9 are mended in revision 7, R7-5 to R7-7 and
R7-12 in revision 8's RTL, which is not yet laid out, and R7-4 and R7-10
stand in ``tb/pending``, with the limits that revision 8's rules leave
(design specification, Pairing frames). R7-11, a rule that sign-off leaves out, is
a known issue of release 1.8 (README, Known issues), mended in the flow
and not yet in a signed-off release.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by, state
   * - R7-1
     - high
     - A restart moved by a lost marker pays the count but leaves the other
       side's restart unanswered. Both sides at 100 restart to 60, the
       other side's marker 60 lost, so its restart is seen at 62. When both
       sides later restart to 60 again, the moved side first, its restart
       answers the stale 60 and sets no count, and the first side's
       restart then sets a count that no restart pays: every later trailer
       leaves unmatched until ``rst_n``.
     - The number of a restart is the one after the side's last unexpected
       marker that went back, so markers 59, 61 and 62 make a restart to
       60, whose payment also answers the other side's restart to 60. A
       payment for a restart that lost markers hid keeps its own number
       and answers nothing (design specification, Pairing frames).
     - ``frame_control`` unit testbench scenarios of the moved restart and
       of both restarts to 60 again, each side (fail with 21 and 51 errors
       on the RTL of 22aaf97, pass on the RTL of ee276cb); top-level bench
       parts of the same stream, each side (run ``test=markers``). Closed
       in revision 7.
   * - R7-2
     - medium
     - A seen restart frees the other side's held frames beyond its marker
       even when it answers that side's restart, so frames of the shared
       new numbering that the other side already holds are lost. After
       front restarts to 59 and 19 with markers 60 to 62 lost and the
       front ahead, front frame 63 leaves unmatched at the back's restart
       to 20.
     - A restart that answers the other side's latest restart, or pays
       the last restart that its side owes, keeps the other side's held
       frames.
     - ``frame_control`` unit testbench scenarios of the restarts to 59 and
       19 with 60 to 62 lost, with and without long frames 19 and 20, and
       of the back restart at 100 with the front's restart after it, each
       side (fail on the RTL of 22aaf97, pass on the RTL of ee276cb);
       top-level bench parts with the other side's frames 19 and 20 of
       300 clusters, each side (run ``test=markers``). Closed in revision
       7.
   * - R7-3
     - high
     - Two corrupted markers in a row with consecutive numbers carry a
       side's numbering forward, and its next accepted marker in the true
       numbering is a restart that leaves the other side owing one that it
       never makes. The specification's example of a held frame 1001 freed
       at marker 41 loses every later frame until ``rst_n``.
     - A side that skips keeps the number it passed before the skip until
       the other side reaches its own, and an accepted marker that goes
       back to a number after the kept one is a return, which sets no
       count and frees none of the other side's frames.
     - ``frame_control`` unit testbench scenarios of front and back markers
       4 and 5 corrupted to 1000 and 1001 (fail with 37 errors each on the
       RTL of 22aaf97, pass on the RTL of ee276cb), and random rounds with
       corrupted pairs of consecutive markers ahead; top-level bench parts
       of the same stream, each side, and of the held frame 1001 (run
       ``test=markers``). Closed in revision 7.
   * - R7-4
     - medium
     - A restart whose neighbouring markers are all lost shows no
       unexpected marker and cannot be seen. The other side's restart then
       leaves a count that only a later restart of this side made first
       pays. In the unit testbench's random rounds such streams are
       classed as unrecoverable and left out of the recovery and stall
       checks.
     - None; no rule can see such a restart.
     - ``frame_control`` unit testbench random rounds (count of
       unrecoverable rounds); open (``restart_hidden_wholly``).
   * - R7-5
     - medium
     - Two corrupted markers in a row whose numbers are not after the
       side's ``passed`` (1 and 2 in place of 4 and 5) look like a restart
       at the second of them and leave the other side owing one that it
       never makes, so it frees every frame that it accepts until
       ``rst_n`` or until a restart of its own, made first, pays the count.
     - Revision 8: a restart whose side's next accepted marker reaches the
       tally of the numbering before it (its ``passed`` before the restart
       plus the markers since) is withdrawn, and the owed counts and latest
       restarts return to what they were (design specification, Pairing
       frames).
     - Top-level bench parts 42 and 43 (markers 4 and 5 of either side
       corrupted to 1 and 2, then 6 and 7, frames 21 to 40 matched, run
       ``test=markers``), which fail on release 1.8's RTL and pass on that
       of 8c46fed; ``frame_control`` unit testbench scenarios of the same
       stream, each side, and its random rounds; model tests. Mended in
       revision 8's RTL.
   * - R7-6
     - medium
     - A front-end's restart to a number after the one that its side keeps
       from before a skip is taken for a return and sets no count. The
       other side's frames of the old numbering can then be paired with
       the new ones of the same numbers, and the other side's own restart
       later sets a count that no restart of the side pays, so the side
       frees every frame that it accepts until ``rst_n``. The kept number
       lasts only until the other side reaches the side's own, so this
       needs a skip and a restart into the skipped numbers before the
       other side catches up.
     - Revision 8: while a side keeps a number after a near skip, one that
       lost markers explain, a return must also reach the tally, the kept
       number plus the markers since it, and a restart into the skipped
       numbers stays below it.
     - Top-level bench parts 40 and 41 (frame 98's marker lost, then both
       front-ends restart to 99 one after the other, frames 111 to 130
       matched, run ``test=markers``), which fail on release 1.8's RTL and
       pass on that of 8c46fed; ``frame_control`` unit testbench scenarios
       of the same stream, each side, and its random rounds; model tests.
       Mended in revision 8's RTL.
   * - R7-7
     - medium
     - Two corrupted pairs of consecutive markers ahead within a few frames
       of each other leave two held frames of skipped numbers on one side,
       which take both of its frame slots, so its writer waits until the
       other side passes the first of the two numbers (the second skip
       keeps the number from before the first, and neither held frame is
       freed by a marker after it).
     - Revision 8: while a side keeps a number, an accepted marker that
       skips or goes back to more than 256 after the tally is a corrupted
       number ahead, whose frame is freed at its marker, and the kept
       number lasts until the other side reaches the skip's marker or the
       latest marker ahead.
     - Top-level bench parts 44 and 45 (markers 4 to 7 of either side
       corrupted to 1000, 1001, 2000 and 2001, then 8 and 9, frames 21 to
       40 matched with no stall, run ``test=markers``), which fail on
       release 1.8's RTL and pass on that of 8c46fed; ``frame_control``
       unit testbench scenarios of the same stream, each side, and its
       random rounds, in which no recoverable round stalls a writer (the
       longest wait for a slot is 4,006 cycles); model tests. Mended in
       revision 8's RTL.
   * - R7-8
     - medium
     - The clock tree stage put the banks' ``byte_mismatch[5]`` to ``[7]``
       compare flops, which stand beside their SRAMs up to 310 um apart, on
       shared leaves. Routed, 7 of 10,882 register and SRAM clock pins
       read over 150 ps of slew at slow (worst 192 ps), and the own clock
       check failed on the build of ee276cb.
     - A last ECO stage (``flow/eco_leaf.tcl``) gives each clock pin over
       130 ps at slow a ``buf_8`` beside it: 7 buffers on 10 pins.
     - ``scripts/check_clocks.tcl`` on the final database of commit
       8741ecf's flow: worst 113 ps, none over 150 ps. Closed in revision 7.
   * - R7-9
     - medium
     - The top-level bench took about an hour to build: Verilator inlined
       every task of the 37 pairing parts into one process, a function of
       359,000 lines of C++. With sign-off's function checks and the
       status-counter bench each building it, CI ran past its 10,800 s.
     - Each run and each pairing part runs in an ``always`` process of its
       own, which the main process starts and waits for.
     - The bench builds in 1 min 42 s on four jobs, and its 12 runs pass
       (30.6 s of run time); sign-off's function checks took 10 min 47 s.
       Closed in revision 7.
   * - R7-10
     - low
     - Control mutant 101 of sign-off's draw (``back_passed_valid`` held at
       1 in ``back_skip``) survives the top-level bench. It keeps a number
       from before a skip at the back side's first accepted marker after
       ``rst_n``, which can matter only when that side goes back before
       the front side reaches its passed number. The unit testbench's
       scenarios that catch it have that restart in the cycle of a front
       marker.
     - None yet: four top-level streams of a back side whose first frames
       (100 and 101, or 200) come ahead and which then goes back, each
       step sent once the chip is quiet, gave the same output with and
       without the mutant.
     - The ``frame_control`` unit testbench catches it on a copy of the
       RTL (14 more errors, in its scenarios of a back restart meeting
       front marker 59). Open (``mutants_top_level``).
   * - R7-11
     - medium
     - The layout breaks the kit's recommended rule TM2.bR (5 um of space
       beside a TopMetal2 line wider than 5 um over a run of more than
       50 um), which sign-off's ``drc`` leaves out and whose form in the
       kit's deck does not mark two wide lines side by side: 4 markers of
       2.00 um, the core ring's two lines along the south and north sides
       and a second strap beside pdngen's at the east and west VSS pads
       (``ossining_chip:drc:rule/TM2.bR``).
     - Commit 8caa85a: the ring's lines 5 um apart, TopMetal2 pad straps
       5 um from every other TopMetal2 shape, pdngen's strap alone where it
       spans the pad; ``scripts/check_topmetal2_space.py`` holds the rule.
     - The own check: 4 markers on the floorplan of release 1.8's flow, 0
       on 8caa85a's placed chip (CI step ``check_topmetal2``) and on the
       final GDS of its build; it fails on its four failing test layouts.
       Open: no signed-off layout holds the mend, so release 1.8 keeps the
       markers (README, Known issues) until revision 8's layout is signed
       off.
   * - R7-12
     - high
     - A restart whose first frame's marker is lost on one side is seen
       one frame late and gets a number one more than the other side's
       (front markers 59, unexpected, and 60 make number 60, back markers
       60, unexpected, 59 lost, and 61 make 61). It pays its count but
       answers nothing, so when both sides later restart to the same
       numbers again the stale restart is answered and a count is left
       that no restart pays: every later front trailer leaves unmatched
       until ``rst_n``.
     - Revision 8: restarts answer each other with the same number or one
       apart, and a restart of a side that owes more than one restart
       answers nothing, since it makes an earlier restart of the other
       side.
     - Top-level bench parts 38 and 39 (both sides restart to 59 from 100,
       one side's marker 59 lost, then both again, frames 91 to 110
       matched, run ``test=markers``), which fail on release 1.8's RTL and
       pass on that of 8c46fed; ``frame_control`` unit testbench scenarios
       of the same stream, each side, and its random rounds; model tests.
       Mended in revision 8's RTL.
