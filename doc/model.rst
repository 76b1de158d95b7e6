===============
Reference model
===============

The reference model (``model/ossining_model.py``) computes, bit for bit, the
words that Ossining-SPM sends on its south port for given front and back
port word streams. It is written from the design specification (Function)
and the interface specification (Registers) in plain Python 3.11 with the
standard library only. It is untimed: it knows the order of the words on
each port but not their cycles.

What the model covers
=====================

The model decodes every input word type and keeps, for each side, the open
frame and up to two frames per side in the two bank slots, so a writer
stalls exactly when the chip's writer would. It applies the order and
full-quarter drops, accepts or discards markers, pairs frames by number with
``passed`` and serial comparison, and copies the matching settings into each
front frame when it opens. A matched frame is cut into regions and groups,
each group gets its back clusters from the window and the may-pair test,
and the lane is modelled as written: gain correction with the matched
frame's gains, the cost matrix, the auction with 15-bit prices, the best
table and the point builder. Trailers, register words, status counters with
saturation and clear on write, and the version register are modelled too.

Each group's auction iteration count is recorded, and so is whether the
auction was cut off at 24 iterations with a front cluster still holding no
object. ``python3 model/ossining_model.py FRONT.mem BACK.mem --groups``
prints the output words and lists every group.

The model leaves out everything below the word level: beats, throttles, the
FIFOs, resets in mid-stream, BIST, the TAP and scan. It does not choose
lanes, so the lane enable has no effect on its results (a value of zero acts
as all ones). Points of a frame come out in group order, rows in order,
which is one of the orders the chip may use.

Interleaving of the two ports
-----------------------------

The model handles each side's words in order, and the function ``run``
interleaves the two streams by a schedule. The vectors are written from
lockstep (one front word, then one back word) with frames paired as soon as
the rules allow. Before a case is written, the generator also runs it with
either side first, with random bursts of up to 400 words, and with pairing
delayed until both writers stall. It refuses a case whose trailers, points
of any frame, register words or final counters differ between these runs,
so every committed case gives the same result for any port skew.

Reads of these registers from the front port give a value that depends on
how far the back port has come, and the cases read them only where the
value is settled:

* ``back_passed``, and the back counters (0x11, 0x13, 0x15, 0x17, 0x19),
* ``front_frames_unmatched`` and ``window_overflow``, which change when
  frames are paired.

Front frame k + 2 can only open after frame k has been freed, so a read in
frame k + 2 sees every back word up to marker k and the overflow of frame k.

A corrupted first marker after reset (front 131 in place of 30, or back 285
in place of 16) sets that side's ``passed`` far ahead until its next
accepted marker, and the other side's frames that close in the meantime are
freed unmatched. How many that is depends on the skew, so these streams are
not among the vectors. The directed tests check them in lockstep, and under
every schedule they check that every front marker gives its trailer in order
and that no frame is left held.

Where the specification is silent
---------------------------------

The model takes the following choices. The testbench should treat them as
open until the specification settles them.

.. list-table::
   :header-rows: 1

   * - question
     - the model's choice
   * - the value read from ``front_passed`` or ``back_passed`` while it is unset
     - 0
   * - when a discarded front frame gives up its slot
     - at its marker, while its trailer keeps its place in marker order
   * - a back frame whose number only a discarded or freed front frame carries
     - freed as if no front frame carried it
   * - how many front frames may wait for their trailers
     - no limit (the collector's queue holds four)
   * - the value read from ``lane_enable`` after a write of zero
     - 0
   * - when a discarded back frame is freed
     - at its marker, counted in ``back_frames_unmatched``
   * - two held back frames with the same number
     - the older one is matched
   * - configuration words while the front writer waits for a slot
     - they wait with every other front word
   * - a group stopped at 24
     - 24 iterations done and at least one occupied row without an object

The slot of a discarded front frame must be given up at its marker. If it
were held until its trailer leaves, a corrupted first front marker (131 in
place of 30) would fill both front slots with frame 131 and the discarded
frame 31, and the front writer would stall ahead of marker 32, which is the
accepted marker that frees frame 131.

Test vectors
============

``python3 model/gen_cases.py`` writes every case into ``tests/cases/``, and
``python3 model/gen_cases.py --check`` regenerates them in a scratch folder
and fails if any committed file differs. A case is a folder with four files.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``front.mem``, ``back.mem``
     - the words of each input port in order
   * - ``expect.mem``
     - the output words in the model's order
   * - ``info.txt``
     - one ``key value`` line per fact, every value a decimal number

The ``.mem`` files are read with ``$readmemh``. The first line holds the
number of words that follow, in hex, and every further line holds one 32-bit
word as eight hex digits. In ``expect.mem`` each front frame's points are
followed by its trailer, frames in front marker order, and a register word
stands right after the output word that preceded the handling of its read.
The testbench compares trailers and the sequence of frames exactly, the
points of a frame as a multiset, and register words in order among
themselves but at any place in the stream.

``info.txt`` gives ``seed``, ``front_words``, ``back_words``,
``output_words``, ``frames``, ``frames_unmatched``, ``points``,
``registers``, ``first_frame`` and ``last_frame`` (trailer numbers),
``groups``, ``groups_full`` (8 fronts and 8 backs),
``auction_iterations_max``, ``groups_at_limit``, ``true_pairs`` and
``true_pairs_found`` (pairs that the generator made and the model found),
every status counter by its register name at the end of the case, and
``front_passed`` and ``back_passed``.

Frames are numbered from 1 and the settings are at their reset values unless
written. True pairs are placed at a random point along the strip, so the
back centroid lies within the stereo offsets of the front centroid (plus or
minus 4 strips at reset). Their times differ by at most one crossing, and
their charges come from one deposit of 62 counts plus an exponential tail
of mean 22, with 3 counts of noise on each side. Noise clusters are small (12 to 45
counts).

.. list-table:: Cases
   :header-rows: 1

   * - case
     - front words
     - back words
     - output words
     - frames
     - content
   * - ``smoke``
     - 39
     - 36
     - 33
     - 3
     - 10 true pairs and a few noise clusters a frame
   * - ``workload``
     - 5,148
     - 5,148
     - 5,147
     - 28
     - 24 frames of one cluster in every 8-strip region (129 words a side), about 15% of
       neighbours on nearby crossings to give ghosts, then 4 frames of 64 full 8x8 groups
   * - ``regions32``
     - 2,581
     - 2,580
     - 2,580
     - 20
     - the one-cluster frames at 32-strip regions
   * - ``uniform``
     - 5,130
     - 5,130
     - 4,812
     - 10
     - 512 clusters a side over all strips and crossings, 480 of them true pairs
   * - ``markers``
     - 499
     - 499
     - 299
     - 19
     - front marker 5 lost, front marker 74 sent for 10, back marker 16 lost,
       with clean frames between
   * - ``config``
     - 386
     - 329
     - 309
     - 8
     - writes right after markers and in mid-frame (cut, epsilon, gains, offsets, region
       width, time window, scale), reads of every setting and status register, counter
       clears, a configuration word on the back port, the lane enable at zero for
       frames 2 and 3
   * - ``dense``
     - 67
     - 58
     - 59
     - 3
     - 16-strip regions, a region of 10 fronts and 3 backs on one crossing (groups of 8
       and 2 share the backs), and a back cluster in the windows of two regions
   * - ``samequarter``
     - 3,078
     - 3,078
     - 2,800
     - 6
     - 512 clusters a side, all in quarter 2
   * - ``order``
     - 1,151
     - 1,225
     - 1,063
     - 7
     - out-of-order clusters on both sides, 513 front clusters in quarter 0 and one
       behind them that is counted as out of order, 513 back clusters in quarter 3,
       counter reads
   * - ``auction``
     - 588
     - 587
     - 513
     - 4
     - the group of F1, F2, F3 and A, B below, then 64 ghost-heavy full groups that
       reach the 24-iteration limit
   * - ``gainskew``
     - 368
     - 366
     - 292
     - 6
     - cut 30, back charges of quarter 1 at 0.8 of the front, and the back gain of
       quarter 1 set to 0xA0 right after marker 2, so frames 1 and 2 lose those pairs

Statistics
==========

The figures below were printed by ``python3 model/stats.py --seed 2024``
(40 uniform frames for each region width and 20,000 groups for each
synthetic row). They use the reset settings unless stated.

Pair efficiency and window overflow on uniform full-rate frames, with 480
true pairs and 32 noise clusters on each side:

.. list-table::
   :header-rows: 1

   * - region width
     - true pairs found (%)
     - false points (%)
     - groups a frame
     - groups with overflow (%)
     - back clusters lost to overflow a frame
   * - 8
     - 99.5
     - 0.4
     - 128
     - 0.6
     - 0.8
   * - 16
     - 99.3
     - 0.5
     - 90
     - 2.1
     - 2.0
   * - 32
     - 99.2
     - 0.4
     - 78
     - 3.5
     - 2.9

The auction's iteration counts follow. "Total above optimum" counts groups
whose output assignment costs more than the cheapest assignment of the same
cost matrix. Full groups are those of the workload's last frames (8 fronts
within three crossings and their partners), and for 8x6 two of the backs
are removed. Ghost-heavy groups have every cluster on one crossing and one
deposit.

.. list-table::
   :header-rows: 1

   * - groups
     - count
     - mean iterations
     - max
     - stopped at 24 (%)
     - total above optimum (%)
     - true pairs found (%)
   * - uniform frames, 8-strip regions, 8 fronts
     - 236
     - 8.9
     - 13
     - 0.0
     - 0.0
     - 99.3
   * - uniform frames, 32-strip regions, 8 fronts
     - 1,993
     - 9.0
     - 15
     - 0.0
     - 0.0
     - 99.7
   * - full, 8 fronts, 8 backs
     - 20,000
     - 10.1
     - 24
     - 0.7
     - 1.4
     - 74.2
   * - full, 8 fronts, 6 backs
     - 20,000
     - 23.9
     - 24
     - 99.1
     - 78.2
     - 54.1
   * - ghost-heavy, 8 fronts, 8 backs
     - 20,000
     - 14.8
     - 24
     - 9.8
     - 12.4
     - 24.7
   * - ghost-heavy, 8 fronts, 6 backs
     - 20,000
     - 24.0
     - 24
     - 99.5
     - 70.4
     - 20.8

On uniform frames almost every pair is masked by time, so groups settle
quickly. When every pair of a group passes the time and crossing tests and
there are fewer backs than fronts, the surplus fronts bid the real objects
up by small steps at epsilon 1, and nearly every such group is cut off at 24
iterations. The best table then keeps the cheapest table seen, which is not
the cheapest assignment in about three groups of four.

The best-table rule is shown on the group of front charges F1 = 100,
F2 = 100 and F3 = 110 against back charges A = 100 and B = 100, all pairs
allowed, cut 200 and epsilon 1. The auction cycles for all 24 iterations.

.. list-table::
   :header-rows: 1

   * - points taken from
     - iterations
     - pairs (cost)
   * - the table after the last iteration
     - 24
     - F2 and A (0), F3 and B (10)
   * - the best table
     - 24
     - F1 and B (0), F2 and A (0)

Tests
=====

``python3 -m pytest model/`` runs the directed tests of the model (pytest
must be installed). They cover the word formats, the auction cases above,
the point fields, the may-pair edges, window overflow, groups and the shared
bit, the order and full-quarter drops and their precedence, lost and
corrupted markers (corrupted first markers included), the unset ``passed``,
a held frame freed by its own side, settings written after a marker and in
mid-frame, gains under every interleaving, register masks, counter
saturation and clearing, the lane enable at zero, and they check that the
committed cases match the model.
