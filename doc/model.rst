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
frame's gains, the cost matrix, the auction with its short-group start,
doubling epsilon and 15-bit prices, the best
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

Revision 2's model (``eco/rev2/model.patch``) also steps both ports in one
cycle, one word of each (``run_in_step``), so that a clearing write from
the front port can meet an event from the back port. Its case
``clearmeet`` is written that way, and the generator checks that every
planned clear meets its event and that no writer stalls. Its counter reads
of 0x11, 0x13 and 0x19 are therefore left out of the skew runs above.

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

An accepted marker that is not after its side's ``passed`` takes the side's
numbering back (design specification, Pairing frames). Most such markers are
restarts, but a side that has skipped ahead can simply be coming back. A
side skips when it accepts a marker more than one after its ``passed``, as
after a lost marker or two corrupted markers in a row. It then keeps the
``passed`` from before the skip (``kept``), and the skip's marker becomes the
number that the other side must reach (``target``). While a number is kept,
the side's ``tally`` is ``kept`` plus one for each marker that the side has
received since, accepted or unexpected, the current one included. This is
where its numbering would stand had no marker been lost or corrupted.

Lost markers move a numbering only a little, while corrupted numbers land
anywhere, so the model measures each number against the tally. A skip is
near when its marker lies no more than 256 after the tally (``NEAR_LIMIT``)
and far otherwise, and ``far`` records which. After a far skip the side's
``passed`` is a corrupted number, so the other side sees the side at its
kept number instead (``reached``). A kept number is dropped once the other
side's reached number is at or after ``target``, or when the side's
numbering goes back. Both sides are judged on the same reached numbers, so
two sides that skip far at once hold each other's kept numbers.

A marker that goes back is a return when it is after ``kept`` and no more
than 256 after the tally, and, after a near skip, also at or after the
tally. It drops ``kept`` and is no restart, so it sets no count, pays none
and frees no frame of the other side. For example, after frames 1 to 3,
front markers 1000 and 1001 (corrupted markers of frames 4 and 5), 6 and 7
make a far skip at 1001 that keeps 3. Marker 7 is the fourth since 3, so it
is a return that frees front frame 1001, and front frames from 7 on are
paired. A front-end that restarts into the numbers that its side skipped
stays below the tally. Front markers 97, 99 (98 lost), 100, 99 and 100 make
a near skip that keeps 97, and the second 100 is a restart because the
tally is 101 there.

While a number is kept, an accepted marker that skips or goes back to a
number more than 256 after the tally is a corrupted number ahead. It is no
skip, return or restart, and its frame is freed at its marker (an unmatched
trailer on the front side, a count on the back side). ``kept`` stays,
``far`` is set, and ``target`` becomes the marker's number. A marker one
after ``passed`` is never ahead. After frame 3, front markers 1000, 1001,
2000, 2001, 1500, 1501, 8 and 9 hold frame 1001 and free frames 2001 and
1501 at their markers. Marker 9 returns although the tally is 11 there,
because the skip was far, and it frees frame 1001. Holding the frames ahead
as well would fill both slots and stall the writer ahead of marker 9. A
further near skip while a number is kept is an ordinary accepted marker. Its
frame is held as usual, and ``kept``, ``target`` and the tally stay as they
are.

Pairing itself reads ``passed``, not the reached number. When both sides
skip far at once (front 1000 and 1001, back 2000 and 2001, after frame 3),
both return at 7, but the frame 7 of the side that returns first meets the
other side's corrupted ``passed`` and is freed. Frames from 8 on are paired.

Any other marker that goes back is a restart, and it drops ``kept`` too. It
frees the other side's held frames beyond its marker, unless it answers the
other side's latest restart or its side owed exactly one restart when the
cycle began. Both sides then share one numbering again, so those frames are
kept for pairing. Each side keeps the number of restarts of the other side
that it still has to make (``owed``, held at seven), and every frame that it
accepts while it owes one is freed at its marker. A side that owes pays one
with its own restart, and a restart of a side that owes none adds one to the
other side's count if that side owes.

With neither side owing, we expect the other front-end to make the same
restart later. The restart therefore sets the other side's count to one as
soon as that side has passed any number, and the side keeps the restart's
number (``restart_number``) with an ``unanswered`` flag. A restart of the
other side whose number is the same or one apart answers it and sets no
count, so two front-ends that restart to the same numbers leave nothing
owed, whichever restarts first. For example, with both sides at 99, back
markers 100, 99 (unexpected), 100 and 101 leave the front side owing one.
The front's own 100, 99, 100 and 101 pay it, and since the front's restart
at the second 100 pays and answers, the back's held frame 101 is kept and
frames from 101 on are paired. At a side's second accepted marker after
reset, ``passed`` still holds the first marker, and the count is set only if
the other side is at or after it. A corrected first marker (131 in place of
30) therefore leaves no count.

A side that owes more than one restart when the cycle begins answers
nothing with its restart, because that restart matches an older restart of
the other side, not the latest one. With both sides at 100, two front
restarts to 60 leave the back side owing two. The back's first restart to
60 pays one and leaves the front's restart unanswered, and the back's
second restart to 60 answers it. A third front restart to 60 then leaves
the back side owing one again.

The number of a restart is normally its marker's number. A lost marker can
move the restart on, though, so the model keeps ``run_number``, the number
after the side's last unexpected marker that was before the expected number,
and clears it at every accepted marker. When it is set, it is the restart's
number. Back markers 59 (unexpected), 61 (unexpected, 60 lost) and 62 thus
make a restart with number 60, which answers a front restart to 60. When
the lost marker is that of the restart's first frame, the number moves on
by one. Back markers 60 (unexpected, 59 lost) and 61 make a restart with
number 61, and this is why numbers one apart answer each other.

A restart can be hidden by a lost marker, as when the front sends the
clusters of frame 100 without their marker and then 99 and 100. The chip
sees 99 as unexpected and 100 as the next number. An owing side that accepts
a marker right after its own unexpected one, with a number not after the
other side's latest restart number, is taken to have restarted. That test
uses the marker's own number. It pays one and answers the other side's
restart if the numbers are the same or one apart, and its frame is freed
only if it still owes. Such a hidden restart frees no frame of the other
side. The model calls a restart or a hidden restart a step (``Step``), and a
step carries the restart number.

After frames 1 to 3, two corrupted markers in a row whose numbers are not
after ``passed`` (1 and 2 in place of 4 and 5) make a restart at 2 that
leaves the other side owing one. Only the markers after it tell them from a
real restart. With every restart the model therefore keeps the counts and
flags as they stood before it (``Withdrawal``), together with the ``passed``
before the restart and the tally of the numbering before it. That tally is
the ``passed`` before the restart plus one for each marker received since.
The restart is withdrawn when the side's next accepted marker is after that
``passed``, at or after the tally and no more than 256 after it. Both owed
counts, the side's ``restart_number`` and ``unanswered``, and the other
side's ``unanswered`` are put back, and the marker's own frame is judged
with the counts put back. Frames that the restart freed stay freed. A step
of the other side since the restart, or in the same cycle as the
withdrawing marker, leaves everything as it is. When markers 6 and 7 follow
in the example, 7 is the fourth marker since 3, so the restart is withdrawn,
the other side owes none and frames from 7 on are paired. Markers 1000 and
1001 in their place leave the restart standing, because 1001 is far beyond
the tally of 7.

A marker that meets these numbers is never a hidden restart, even when a
restart of the other side stops the withdrawal. Otherwise an owing side
whose withdrawn restart had paid a count would pay a second one with the
same marker. For example, with both sides at 100 and three back restarts to
100 (markers 99 and 100, three times), front markers 9, 10, 11, 12, 4 and 5
make two front restarts, which pay two of the three counts. Markers 19 and
20 then withdraw the restart to 5, and the front side owes two again. If the
back side restarts in the cycle of marker 20, the withdrawal stops and the
back's restart adds one, so the front side owes two in that case as well.

Which frames of the new numbering are matched depends on the port skew,
so restarts, like frame numbers exactly 32768 apart, are checked by directed
tests in a fixed order. ``run`` moves one side at a time, so two steps never
fall in one cycle there. In ``run_in_step`` a marker that meets the other
side's freeing restart in one cycle counts as passed at the restart. The
counts, kept numbers, latest restart numbers and flags are read as they
stood when the cycle began and change at its end, so whether a restart frees
the other side's frames does not depend on a restart of the other side in
the same cycle. Steps of both sides in one cycle leave both counts as they
were, and two restarts in one cycle answer each other only if their numbers
are the same or one apart, as in the chip.

Where the specification is silent
---------------------------------

The model takes the following choices. The testbench should treat them as
open until the specification settles them.

.. list-table::
   :header-rows: 1

   * - question
     - the model's choice
   * - the value read from ``lane_enable`` after a write of zero
     - 0
   * - when a discarded back frame is freed
     - at its marker, counted in ``back_frames_unmatched``
   * - two held back frames with the same number
     - the older one is matched
   * - a group stopped at 24
     - 24 iterations done and at least one occupied row without an object
   * - the number that ends a kept number after a further near skip
     - the first skip's marker, until a number ahead replaces it
   * - a marker that withdraws a restart and is also a skip
     - it keeps the restart's number, with the tally counted from there
   * - whether a corrupted number ahead can be a hidden restart
     - never, since it is no restart
   * - restarts of both sides in one cycle, one side owing more than one
     - that side's restart answers nothing, as it would alone

Front frames wait for their trailers in a queue of eight places, as in the
chip. A front frame opens only while fewer than eight frames wait, released
and discarded ones included. When the queue is full, its oldest frame is
held with no back frame of its number and every frame behind it has been
freed, that frame is freed with only its trailer. Whether a held frame goes
this way or is matched depends on when the back side reaches its number, so
no vector holds such a run.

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
     - 459
     - 455
     - 4
     - the group of F1, F2, F3 and A, B below, then 64 groups of 8 fronts and 6
       backs, ghost-heavy in frame 2 and spread like the workload's full groups
       in frame 3, none of which stops at the 24-iteration limit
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
     - 8.8
     - 13
     - 0.0
     - 0.0
     - 99.3
   * - uniform frames, 32-strip regions, 8 fronts
     - 1,993
     - 9.0
     - 15
     - 0.0
     - 0.2
     - 99.7
   * - full, 8 fronts, 8 backs
     - 20,000
     - 9.6
     - 23
     - 0.0
     - 8.9
     - 73.8
   * - full, 8 fronts, 6 backs
     - 20,000
     - 10.3
     - 24
     - 0.0
     - 19.0
     - 69.6
   * - ghost-heavy, 8 fronts, 8 backs
     - 20,000
     - 12.5
     - 24
     - 0.3
     - 34.2
     - 25.6
   * - ghost-heavy, 8 fronts, 6 backs
     - 20,000
     - 10.6
     - 24
     - 0.0
     - 37.0
     - 24.4

On uniform frames almost every pair is masked by time, so groups settle
quickly. Groups with fewer backs than fronts, in which every pair passes the
time and crossing tests, start as short groups and settle within 24
iterations. Under the replaced rule (prices at 0, fixed epsilon) 99% of them
were cut off at 24 and found 54.1% (full) and 20.8% (ghost-heavy) of their
true pairs. Late bids at a doubled epsilon leave some tables one or two
counts above the cheapest assignment, which is why the share above the
optimum rises while the pairs found come within 0.5 points of it (reference
figures in the next section).

The best-table rule is shown on the group of front charges F1 = 100,
F2 = 100 and F3 = 110 against back charges A = 100 and B = 100, all pairs
allowed, cut 200 and epsilon 1. Under the replaced rule the auction cycled
for all 24 iterations, and the table after the last one held F2 and A (0)
and F3 and B (10), while the best table held F1 and B (0) and F2 and A (0).
As a short group it now ends after 8 iterations, and both tables hold F1
and A (0) and F2 and B (0).

Auction rules at the iteration limit
------------------------------------

An unbalanced group reaches the 24-iteration limit because its surplus front
clusters only move to a dummy column once the prices of the real columns
have risen close to the cut, and at epsilon 1 a bid raises a price by little
more than the gap between the two cheapest values. We compared rules that
raise epsilon with one that starts the prices where such a group needs them,
using ``python3 model/stats.py --rules --seed 2024``. Every synthetic set
holds 10,000 groups. The full and ghost-heavy groups are those above, and a
short group has 2 to 7 fronts and between one and one fewer than that of
their partners. The uniform set is the 1,993 eight-front groups of 40
uniform frames at 32-strip regions. The excess is the total of the output
table minus that of the cheapest assignment, in cost counts, averaged over
every group of a set. A row or column can pair when at least one of its
costs is below the cut.

.. list-table::
   :header-rows: 1

   * - rule
     - epsilon at bid t (t from 0)
     - start
     - largest price after 24 bids at cut 1023, eps 15
   * - as specified
     - eps
     - prices 0, occupied rows bid
     - 24 x (1023 + 15) = 24,912
   * - ``max(eps, cut >> k)``, k = 2 to 5
     - the larger of eps and cut / 2\ :sup:`k`
     - as specified
     - 24 x (1023 + 255) = 30,672 for k = 2
   * - ``eps << (t / 8)``
     - eps, doubled after bids 8 and 16
     - as specified
     - 24,552 + 8 x 15 x 7 = 25,392
   * - ``eps << (t / 4)``
     - eps, doubled after every fourth bid
     - as specified
     - 24,552 + 4 x 15 x 63 = 28,332
   * - ``max(eps, (cut >> k) >> (t / 8))``, k = 2, 3
     - cut / 2\ :sup:`k`, halved after bids 8 and 16, at least eps
     - as specified
     - 24,552 + 8 x (255 + 127 + 63) = 28,112 for k = 2
   * - short-group start, eps
     - eps
     - when fewer columns than rows can pair, every row bids (empty rows at
       the cut) and column j starts at the cut less its lowest cost
     - 1023 + 24,912 = 25,935
   * - proposed
     - ``eps << (t / 4)``
     - short-group start
     - 1023 + 28,332 = 29,355

A bid raises the highest price by at most the cut plus that bid's epsilon,
so after 24 bids no price exceeds the highest starting price plus 24 times
the cut plus the sum of the epsilons. Every rule above stays below 32,768,
and ``v`` stays below the same bound, so the 15-bit prices hold for all of
them.

The figures at the reset settings (cut 200, epsilon 1) follow.

Stopped at 24 (%):

===========================================  =================  ========  ========  ===============  ===============  =====
rule                                         uniform, 32-strip  full 8x8  full 8x6  ghost-heavy 8x8  ghost-heavy 8x6  short
===========================================  =================  ========  ========  ===============  ===============  =====
as specified                                 0.0                0.6       99.0      10.0             99.4             35.0
max(eps, cut >> 2)                           0.0                0.0       0.2       0.0              0.6              0.0
max(eps, cut >> 3)                           0.0                0.0       87.2      0.0              95.8             6.2
max(eps, cut >> 4)                           0.0                0.0       97.8      0.0              99.3             21.0
max(eps, cut >> 5)                           0.0                0.0       98.7      0.0              99.4             31.1
eps << (t / 8)                               0.0                0.1       99.0      2.2              99.4             34.3
eps << (t / 4)                               0.0                0.0       98.6      0.2              99.4             29.5
max(eps, (cut >> 2) >> (t / 8))              0.0                0.0       61.5      0.0              82.5             2.5
max(eps, (cut >> 3) >> (t / 8))              0.0                0.0       96.3      0.0              98.7             14.9
short-group start, eps                       0.0                0.6       1.7       10.0             0.9              2.6
proposed: short-group start, eps << (t / 4)  0.0                0.0       0.0       0.2              0.0              0.0
===========================================  =================  ========  ========  ===============  ===============  =====

Total above the optimum (%):

===========================================  =================  ========  ========  ===============  ===============  =====
rule                                         uniform, 32-strip  full 8x8  full 8x6  ghost-heavy 8x8  ghost-heavy 8x6  short
===========================================  =================  ========  ========  ===============  ===============  =====
as specified                                 0.0                1.4       78.9      13.0             71.3             15.5
max(eps, cut >> 2)                           1.9                45.1      88.0      55.7             86.3             55.7
max(eps, cut >> 3)                           1.5                42.5      80.8      55.7             85.4             42.9
max(eps, cut >> 4)                           1.1                37.6      78.8      55.5             84.1             32.8
max(eps, cut >> 5)                           0.7                28.6      77.6      51.0             78.7             27.0
eps << (t / 8)                               0.1                2.5       78.5      17.1             72.8             15.7
eps << (t / 4)                               0.3                8.2       79.5      33.3             78.5             16.5
max(eps, (cut >> 2) >> (t / 8))              1.9                45.1      76.2      55.7             85.1             53.7
max(eps, (cut >> 3) >> (t / 8))              1.5                42.4      77.4      55.7             83.0             39.9
short-group start, eps                       0.0                1.4       4.3       13.0             11.5             3.0
proposed: short-group start, eps << (t / 4)  0.3                8.2       18.6      33.3             36.4             3.3
===========================================  =================  ========  ========  ===============  ===============  =====

Mean excess cost over the optimum:

===========================================  =================  ========  ========  ===============  ===============  =====
rule                                         uniform, 32-strip  full 8x8  full 8x6  ghost-heavy 8x8  ghost-heavy 8x6  short
===========================================  =================  ========  ========  ===============  ===============  =====
as specified                                 0.00               1.34      123.22    21.02            83.36            13.43
max(eps, cut >> 2)                           0.28               6.22      18.77     2.48             4.58             9.05
max(eps, cut >> 3)                           0.13               4.08      40.57     2.48             52.59            4.91
max(eps, cut >> 4)                           0.05               2.23      75.14     2.44             76.78            6.32
max(eps, cut >> 5)                           0.02               1.07      88.29     1.85             81.56            9.90
eps << (t / 8)                               0.00               0.20      109.39    4.72             81.49            12.04
eps << (t / 4)                               0.00               0.23      89.53     1.55             81.74            9.27
max(eps, (cut >> 2) >> (t / 8))              0.29               6.21      17.10     2.49             26.36            8.50
max(eps, (cut >> 3) >> (t / 8))              0.12               4.07      63.33     2.49             71.66            6.13
short-group start, eps                       0.00               1.34      3.95      21.02            2.25             5.02
proposed: short-group start, eps << (t / 4)  0.00               0.23      0.48      1.55             0.78             0.09
===========================================  =================  ========  ========  ===============  ===============  =====

True pairs found (%), with those of the cheapest assignment for reference:

===========================================  =================  ========  ========  ===============  ===============  =====
rule                                         uniform, 32-strip  full 8x8  full 8x6  ghost-heavy 8x8  ghost-heavy 8x6  short
===========================================  =================  ========  ========  ===============  ===============  =====
optimum                                      99.7               74.6      70.0      26.1             24.5             76.9
as specified                                 99.7               74.2      54.0      24.9             20.8             70.6
max(eps, cut >> 2)                           99.5               66.0      51.1      25.6             24.6             55.8
max(eps, cut >> 3)                           99.6               67.3      55.9      25.6             21.9             63.2
max(eps, cut >> 4)                           99.6               69.4      55.7      25.6             21.1             68.1
max(eps, cut >> 5)                           99.7               71.6      55.7      25.6             20.9             70.0
eps << (t / 8)                               99.7               74.3      54.4      25.4             20.6             70.8
eps << (t / 4)                               99.7               74.0      54.0      25.8             20.9             70.9
max(eps, (cut >> 2) >> (t / 8))              99.5               66.0      58.2      25.6             23.4             57.7
max(eps, (cut >> 3) >> (t / 8))              99.6               67.3      56.7      25.6             21.3             64.9
short-group start, eps                       99.7               74.2      69.7      24.9             24.4             75.5
proposed: short-group start, eps << (t / 4)  99.7               74.0      69.4      25.8             24.4             76.1
===========================================  =================  ========  ========  ===============  ===============  =====

Mean iterations:

===========================================  =================  ========  ========  ===============  ===============  =====
rule                                         uniform, 32-strip  full 8x8  full 8x6  ghost-heavy 8x8  ghost-heavy 8x6  short
===========================================  =================  ========  ========  ===============  ===============  =====
as specified                                 9.0                10.1      23.9      14.8             23.9             12.7
max(eps, cut >> 2)                           9.0                8.5       19.3      9.0              20.2             7.2
max(eps, cut >> 3)                           9.0                8.5       23.6      9.0              23.8             9.4
max(eps, cut >> 4)                           9.0                8.6       23.9      9.0              23.9             11.4
max(eps, cut >> 5)                           9.0                8.7       23.9      9.3              23.9             12.2
eps << (t / 8)                               9.0                9.9       23.9      13.8             23.9             12.7
eps << (t / 4)                               9.0                9.6       23.9      12.4             23.9             12.5
max(eps, (cut >> 2) >> (t / 8))              9.0                8.5       22.4      9.0              23.3             7.6
max(eps, (cut >> 3) >> (t / 8))              9.0                8.5       23.8      9.0              23.9             10.0
short-group start, eps                       9.0                10.1      11.1      14.8             11.6             9.1
proposed: short-group start, eps << (t / 4)  9.0                9.6       10.3      12.4             10.6             8.7
===========================================  =================  ========  ========  ===============  ===============  =====

The same rules at other cuts, mean excess with the share stopped at 24 (%)
in parentheses, on the first 2,500 groups of each set:

====  ===========================================  =================  ==========  =============  ===============  ===============  ============
cut   rule                                         uniform, 32-strip  full 8x8    full 8x6       ghost-heavy 8x8  ghost-heavy 8x6  short
====  ===========================================  =================  ==========  =============  ===============  ===============  ============
30    as specified                                 0.00 (0.0)         0.10 (0.5)  7.70 (56.2)    2.47 (11.0)      12.23 (99.4)     0.41 (7.2)
30    max(eps, cut >> 2)                           0.02 (0.0)         1.22 (0.0)  2.40 (0.0)     2.02 (0.0)       2.78 (1.9)       0.94 (0.0)
30    proposed: short-group start, eps << (t / 4)  0.00 (0.0)         0.22 (0.0)  0.47 (0.0)     1.18 (0.0)       0.80 (0.0)       0.08 (0.0)
60    as specified                                 0.00 (0.0)         0.26 (0.5)  30.06 (89.6)   6.08 (11.0)      25.00 (99.6)     2.44 (18.7)
60    max(eps, cut >> 2)                           0.05 (0.0)         2.80 (0.0)  6.09 (0.0)     2.43 (0.0)       4.31 (0.6)       2.71 (0.0)
60    proposed: short-group start, eps << (t / 4)  0.00 (0.0)         0.22 (0.0)  0.48 (0.0)     1.22 (0.2)       0.80 (0.0)       0.08 (0.0)
1023  as specified                                 0.00 (0.0)         5.26 (0.5)  628.27 (99.4)  122.02 (11.0)    421.56 (99.6)    84.62 (43.6)
1023  max(eps, cut >> 2)                           0.87 (0.0)         9.67 (0.0)  33.88 (1.3)    2.45 (0.0)       4.25 (4.8)       14.06 (0.0)
1023  proposed: short-group start, eps << (t / 4)  0.00 (0.0)         0.22 (0.0)  0.87 (0.0)     2.76 (0.2)       0.80 (0.0)       0.08 (0.0)
====  ===========================================  =================  ==========  =============  ===============  ===============  ============

The specification adopts the proposed rule (design specification, Lanes).
In the tables above, "as specified" is the rule that it replaces, with
prices at 0 and a fixed epsilon. The proposed rule is the only one that ends nearly every
group within 24 bids (at most 0.2% of any set, against 99% of 8x6 groups as
specified), and it stays within 2.8 counts of the optimum on average for
every set and every cut from 30 to 1023. The true pairs found come within
0.8 points of the cheapest assignment in every set, so 8x6 groups give 69.4%
against 54.0% as specified. The share of groups above the optimum rises
(18.6% of 8x6 groups) because the larger epsilon of late bids leaves a
table one or two counts off, which the mean excess shows to be small.

A floor taken from the cut cannot do the same. Only ``cut >> 2`` ends the
unbalanced groups, and because every bid then overshoots by up to a quarter
of the cut it loses true pairs in balanced groups (66.0% of full 8x8 pairs
against 74.2%) and in 8x6 groups (51.1%). Smaller floors, the epsilon that
doubles every 8 bids and the halving schedules leave most 8x6 groups at the
limit.

The two parts of the rule do separate jobs. The start places the prices of
an unbalanced group near the values that its optimum needs: at the cut less
a column's cheapest cost, the column's best row is indifferent between it
and a dummy. Having all eight rows bid makes the problem square, and a
square auction may start from any prices. With only the occupied rows
bidding, a column left unassigned at a raised price would lose its pair, so
the start and the extra bidders go together. The start counts rows and
columns that can pair rather than occupied slots because a group with more
occupied rows that cannot pair than empty columns would otherwise set those
rows bidding against each other for the few dummy columns. The doubling
epsilon ends the price wars of balanced ghost-heavy groups (10% stopped at
24 as specified, 0.2% with it), while the first four bids keep the
register's epsilon.

The doubling applies in every group, balanced ones included, and its cost
there grows with the register's epsilon. The table below compares the
proposed rule with a variant that doubles epsilon only in groups that take
the short-group start and keeps the register's epsilon in all others
(``short_doubling_auction`` in the model, kept for comparison only). It
uses the full and ghost-heavy 8x8 sets of the comparison above (10,000
groups each, seed 2024) at cut 200 and was printed by
``python3 model/stats.py --doubling --seed 2024``. Each cell gives the
proposed rule first and the variant second. In these sets no group takes
the short-group start, so the variant runs them at a fixed epsilon. The
cheapest assignment finds 74.6% of the true pairs of the full groups and
26.1% of the ghost-heavy ones.

===============  =======  =================  ===============  ====================  ===========
groups           epsilon  stopped at 24 (%)  mean iterations  true pairs found (%)  mean excess
===============  =======  =================  ===============  ====================  ===========
full 8x8         1        0.0 / 0.6          9.6 / 10.1       74.0 / 74.2           0.23 / 1.34
full 8x8         4        0.0 / 0.0          8.8 / 8.9        71.5 / 72.7           1.22 / 0.61
full 8x8         15       0.0 / 0.0          8.5 / 8.6        67.1 / 68.7           4.39 / 2.70
ghost-heavy 8x8  1        0.2 / 10.0         12.4 / 14.8      25.8 / 24.9           1.55 / 21.02
ghost-heavy 8x8  4        0.0 / 0.1          9.5 / 9.9        25.5 / 25.7           2.18 / 1.42
ghost-heavy 8x8  15       0.0 / 0.0          8.9 / 9.0        25.5 / 25.6           2.94 / 2.47
===============  =======  =================  ===============  ====================  ===========

At epsilon 4 and 15 the doubling costs the full groups 1.2 and 1.6 points
of true pairs and raises their mean excess, while a fixed epsilon of that
size already ends both sets within 24 bids. At the reset epsilon of 1,
doubling only in short groups would stop 10.0% of the ghost-heavy groups
and 0.6% of the full groups at the limit, against 0.2% and none. The same
run gives identical limit hits, iterations and true pairs at cut 1023. Only
the excess changes there, most of all where groups stop at the limit
(111.80 for the variant's ghost-heavy groups at epsilon 1). We keep the
doubling in every group, as the RTL has it, because the ghost-heavy groups
need it at the reset epsilon. The price is paid only when the epsilon
register is set above 1, and it reaches 1.6 points of true pairs in full
groups at 15.

In the lane the epsilon is a 9-bit register (15 << 5 = 480 at most) that
shifts left after bids 4, 8, 12, 16 and 20. During the cost fill each price
register keeps 1023 less the lowest cost of its column, and one flag per row
and column records a cost below the cut. One cycle after the fill the two
flag counts are compared and the prices are kept or cleared, inside the
80-cycle budget of a full group. Neither part is on the path of the two
auction cycles, and the best table is kept as specified. The RTL freeze
section of the design specification gives the synthesized cost per lane.
When the start applies, the auction takes at
least 8 bids (16 cycles). A one-cluster group never qualifies, since it has
at most one row that can pair, so its cycle budget is unchanged, and a full
group keeps its limit of 24 bids. A group that qualifies has at least two
front clusters, which take 12 core cycles to arrive, and its extra bids add
at most 12 cycles to its lane time, so three lanes still keep pace with the
input.

``AUCTION_RULE`` in ``model/ossining_model.py`` is ``PROPOSED_AUCTION``
(``short_group_start`` and ``doubling_epsilon``), so the model, the vectors
and the statistics use it. ``SPECIFIED_AUCTION`` keeps the replaced rule for
the comparison above. ``python3 model/lane_groups.py`` draws 300 groups of 8
fronts and 6 backs (200 full, 100 ghost-heavy, seed 86) into
``tests/cases/lane_8x6`` with the model's result. None stops at the limit,
and 83 end above the cheapest assignment. The lane testbench plays them and
compares the lane's iterations, best table and its total with the model's.

Tests
=====

``python3 -m pytest model/`` runs the directed tests of the model (pytest
must be installed). They cover the word formats, the auction cases above,
the point fields, the may-pair edges, window overflow, groups and the shared
bit, the order and full-quarter drops and their precedence, lost and
corrupted markers (corrupted first markers included), the unset ``passed``,
a held frame freed by its own side, runs of discarded front frames behind a
held frame and the queue of eight, restarts of either side with frames of
the old numbering still to come, repeated restarts and restarts of both
sides in one cycle with the owed counts up to seven, both front-ends
restarting to the same numbers in either order (once, twice, at a second
accepted marker, and with one or three markers lost), answered restarts,
restarts whose numbers are one apart, a restart into numbers that its side
skipped, two corrupted markers in a row that end in a return or withdraw
their restart (and 1000 and 1001 that do not withdraw it), corrupted
numbers ahead while a number is kept (after 2000 and 2001, and after 1500
and 1501 below them), a near skip while a number is kept, a near skip past
a run of discarded frames, far skips of both sides at once, the restart of
a side that owes two, a withdrawing marker that is no hidden restart (alone
and with a restart of the other side in its cycle), a restart moved by a
lost marker, restarts that keep the other side's held frames because they
answer or pay the last owed restart,
settings written after a marker and in mid-frame, gains under every interleaving, register masks,
counter saturation and clearing, the lane enable at zero, and the proposed
auction rule (an 8x6 group, the F1, F2, F3 group, the one-cluster budget and
the 15-bit prices). They also check that
the committed cases match the model. The tests of both front-ends
restarting send each step once the chip has settled, and a writer that
stalls keeps its words until it can go on, ahead of the other side's later
words.
