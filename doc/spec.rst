=================================
Ossining-SPM design specification
=================================

Ossining-SPM pairs the front-side and back-side strip clusters of a
double-sided silicon strip module into space points. Clusters arrive on two
16-bit ports at 40.08 MHz, are stored in SRAM banks by strip quarter and
frame, and are handed in groups of up to eight front clusters to matching
lanes. Each lane builds an 8x8 cost matrix and resolves ghost pairs with an
auction. Space points leave on a 16-bit port toward an FPGA. The chip is built
in IHP SG13G2 with a 120.24 MHz core clock, about 31,000 standard cells and
11 SRAMs, in a 76-pad ring.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written from. Port timing, registers and
the order of events at shared resources are given in the interface
specification (``doc/interface.rst``). The findings of the plan review and
their state are kept in ``doc/design_review.rst``.

Names and levels
================

The design has one implementation level, the whole chip with its pad ring,
flat. The top module and sign-off name is ``ossining_chip``; the core inside
the pads is ``ossining_core``. The sign-off limits are in
``signoff/ossining_chip.limits.toml``.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - pad
     - period
     - logic
   * - ``clk_core``
     - north
     - 8.316 ns (120.24 MHz), 40 ns in scan shift
     - banks, writers, dispatch, crossbar, lanes, collector, FIFO core sides, BIST
   * - ``clk_io``
     - north
     - 24.95 ns (40.08 MHz), 40 ns in scan shift
     - port registers, FIFO I/O sides
   * - ``tck``
     - north
     - 100 ns (10 MHz)
     - JTAG TAP and its data registers

The three clocks have their own pads and no phase relation, so they are
asynchronous in every mode except scan shift, where the tester drives
``clk_core`` and ``clk_io`` from one 25 MHz edge.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - meaning
   * - ``func``
     - normal operation at full rates
   * - ``shift``
     - scan shift, ``test_mode`` and scan enable high, core and I/O clocks at 25 MHz
   * - ``capture``
     - at-speed capture, ``test_mode`` high, scan enable low, functional periods
   * - ``bist``
     - memory BIST at the core clock, started from the TAP

Function
========

Words and beats
---------------

Every port moves 32-bit words as two 16-bit beats, high half first, one beat
per ``clk_io`` cycle in which the port's valid is high. Each input port pairs
its beats: the first valid beat after reset is a high half, and high and low
halves then alternate.

.. list-table:: Input word types, bits 31:30
   :header-rows: 1

   * - code
     - type
     - fields
   * - ``00``
     - cluster
     - centroid [29:18] (strip [29:20], quarter-strip fraction [19:18]), charge [17:10], time in frame [9:0]
   * - ``01``
     - frame marker
     - frame number [15:0]; bits 29:16 are ignored
   * - ``10``
     - configuration write
     - register address [23:16], data [15:0]; bits 29:24 are ignored
   * - ``11``
     - configuration read
     - register address [23:16]; other bits are ignored

A side has 1024 strips, so strip 0 to 255 form quarter 0, 256 to 511
quarter 1, and so on. The time is the bunch crossing within the frame, so a
frame is at most 1024 crossings long. Configuration words are accepted on the
front port only. On the back port they are dropped and counted.

.. list-table:: Output word types
   :header-rows: 1

   * - bits 31:30
     - type
     - fields
   * - ``0x``
     - space point
     - u [30:19], v [18:12], time [11:2], shared [1], weak [0]
   * - ``10``
     - frame trailer
     - unmatched [29], point count [28:16], frame number [15:0]
   * - ``11``
     - register word
     - address [23:16], data [15:0]; bits 29:24 are zero

A space point carries ``u``, the front centroid (position across the
strips, in quarter strips), and ``v``, the position along the strips,
computed from the back-minus-front centroid difference and the stereo scale
(see Lanes). Its time is the front cluster's. ``shared`` marks a point whose
back cluster may also have been offered to another group. ``weak`` marks a
point whose cost is at least half the cost cut.

Frames on each side
-------------------

Within a frame each side sends its clusters in non-decreasing strip order and
then a frame marker that carries the frame number. A side's writer stores
each cluster in the bank of its quarter, in the half of the bank that holds
the side's open frame. Two clusters share a 64-bit bank word.

A cluster is dropped and counted when (the first that applies is counted):

* its strip number (centroid bits 11:2) is lower than that of the previous
  stored cluster of the same frame and side (out of order), or
* its quarter already holds 512 clusters of this frame (full quarter).

A marker is never dropped. It closes the side's open frame. The frame numbers
of a side are expected to count up by one (modulo 2\ :sup:`16`). A marker is
*accepted* when its number is the expected one, or when it is the side's first
marker after reset. A marker with any other number is *unexpected*: it is
counted, the frame that it closes is discarded, and the side then expects the
marker's number plus one. A discarded front frame produces only its trailer,
with the unmatched bit set, and its slot is freed at its marker while its
trailer keeps its place in front marker order. A discarded back frame produces nothing
on the south port, is counted, and frees its slot at its marker.

Discarding the frame that an unexpected marker closes is deliberate. A
marker lost on the link makes the next marker unexpected, and its frame then
holds the clusters of two frames, most of the second dropped as out of order.
Matching it would produce false space points. A lost or corrupted marker
therefore costs two frames on its side (the one lost and the one after), and
the other side's frames of those numbers are freed unmatched, except where
the lost markers hide a restart (section Pairing frames).

Each side has two bank halves (slots). A frame opens in a free slot right
after the previous marker. If no slot is free, the side's writer stalls until
one is freed, with every word behind it, configuration words included, and
its FIFO fills and throttles the source. Front frames wait for their
trailers in a queue of eight places, and a front frame opens only while a
place is free for its marker. A full queue is always drained (section Pairing
frames), so the front writer waits for a place only while the south port
holds trailers back.

Pairing frames
--------------

Frames are paired by number. ``frame_control`` keeps, for each side, the
number of its last accepted marker (``passed``). ``passed`` is unset after
reset until the side's first accepted marker, and an unset ``passed`` is at
or after no number. Numbers are compared in serial arithmetic: ``a`` is at
or after ``b`` when ``(a - b) mod 65536`` is below 32768, and ``a`` is after
``b`` when it is at or after ``b`` and differs from it. Between a front and a
back number that differ by exactly 32768, the back number is the later one,
so that one side always gives way.

The oldest closed front frame F with number n is handled first:

1. If the back side holds a closed frame with number n, the two are matched.
2. Otherwise, if the back side's ``passed`` is at or after n, F is freed with
   only its trailer (unmatched).
3. Otherwise F waits.

The oldest closed back frame B with number m is freed, and counted, when the
front side's ``passed`` is at or after m and no closed front frame that can
still be matched carries m.

When a side accepts a marker whose number is not after that of a closed frame
that the side still holds, the held frame is freed at once: a front frame with
only its trailer (unmatched), a back frame counted. This covers a corrupted
first marker after reset, which is accepted whatever its number. Without the
rule, a first front marker of 131 in place of 30 would hold a slot until the
back side reached 131, and both ports would stall.

A held front frame waits for the back side with every front frame behind it,
discarded ones included, since trailers leave in front marker order. The
eight places of the front queue can be full while the oldest front frame is
held with no back frame of its number and the other front slot is free. The
seven frames behind it are then all discarded or already freed, and the
writer would stop for a place alone, so the held frame is freed with only its
trailer. A run of discarded front frames behind a held frame therefore never
stops the front writer, however long it is. A run of up to six leaves room
for the marker after it, which frees the held frame if it is accepted and not
after its number. For example, with frame 1001
held and the back side's ``passed`` at 3, front markers 1500, 1600, 1700 and
40 (each unexpected) and 41 (accepted) free frame 1001 at marker 41, and
trailers 1001, 1500, 1600, 1700 and 40 leave unmatched while frame 41 waits.
Marker 41 also takes the front numbering back from 1001 to the numbers
that it had reached before 1000, a return by the rules below, so frame 41
is paired once the back side reaches it.
An unexpected front marker frees no held frame, so a front marker corrupted
to a number below that of a held frame costs only the two frames of the
corruption.

A side *skips* when it accepts a marker more than one after its ``passed``,
as after a lost marker or after two corrupted markers in a row. It then
keeps the ``passed`` from before the skip until the other side has reached
the number of the skip's marker, or until its numbering goes back. While it
keeps a number, the side's *tally* is the kept number plus one for each
marker that the side has received since it, which is the number that its
numbering would have reached had no marker been lost or corrupted. A skip is
*near* when its marker is no more than 256 after the tally, this marker
counted, as lost markers leave it, and *far* otherwise, as corrupted markers
leave it. A further near skip while a number is kept leaves the kept number
as it is. The other side has reached a number when its ``passed`` is at or
after it, and a side that keeps a number after a far skip counts as being at
its kept number, since its ``passed`` is then a corrupted number.

While a side keeps a number, an accepted marker that skips, or goes back, to
a number more than 256 after the tally is one more corrupted number *ahead*.
It is no skip, return, restart or hidden restart, and its frame is freed at
its marker in the same way, held by no rule, since the held frames of two
corrupted pairs would take both slots and stop the writer ahead of the
marker that returns. The kept number stays, the skip counts as far from then
on, and the number that the other side must reach to end the kept number is
the marker's. For example, after front frames 1 to 3, front markers 1000,
1001, 2000 and 2001 (the markers of frames 4 to 7, corrupted), 8
(unexpected) and 9 hold frame 1001 and free frame 2001 at its marker, and
marker 9 returns and frees frame 1001.

When a side accepts a marker whose number is not after its own ``passed``,
its numbering goes back. It is a *return* when the side keeps a number from
before a skip and the marker is after that number, no more than 256 after
the tally, this marker counted, and, after a near skip, at or after the
tally. The numbering then comes back from numbers that corrupted markers
carried forward, and the restart rules below do not apply to it. For
example, after front frames 1 to 3, front markers 1000 and 1001 (the markers
of frames 4 and 5, corrupted), 6 (unexpected) and 7 skip at 1001 and keep 3.
Marker 7 is the fourth since 3, so it is a return: it frees the held frame
1001 and sets no count, and front frames from 7 on are paired with the back
side's. A front-end that restarts into the numbers that its side skipped
sends a marker below the tally, which is a restart. For example, front
markers 97, 99 (unexpected, 98 lost), 100, 99 (unexpected) and 100 keep 97,
and the second 100 is the fourth marker since 97, below the tally of 101, so
it is a restart.

Any other accepted marker whose number is not after its side's ``passed`` is
a *restart*, as when a front-end restarts (a side's first accepted marker
after reset never counts as one). Every frame that the other side holds with
a number after the marker's is then freed at once, in the same way, unless
the restart answers the other side's latest restart or its restart of the
same cycle, or its side owed exactly one restart before it (rules 1, 3 and 5
below): both sides then share one numbering again, and its held frames are
paired. A freed frame could only meet a frame of another event, and the
writer it stalls would keep the other side's own restart waiting behind it.
For example, with front frames 100 and 101 held and the back side's
``passed`` at 99, back markers 50 (unexpected) and 51 free both at marker
51.

Each side counts the restarts of the other side that it has still to make
(its owed restarts, counted up to seven). While a side owes a restart, its
frames belong to a numbering that the other side has left, and each frame
that it accepts is freed at its marker in the same way, held by no rule.
Each side also keeps the number of its latest restart, which stays
unanswered until a restart of the other side answers it with the same number
or a number one apart. A restart of a side that owes more than one restart
answers nothing, since it makes an earlier restart of the other side. The
number of a restart is the one after the side's last unexpected marker
before the expected number since its previous accepted marker, which is the
marker's own number unless lost markers moved the restart on. For example,
with both sides at 100, back markers 59 (unexpected), 61 (unexpected, 60
lost) and 62 make a restart with number 60. A lost marker of a restart's
first frame moves the number on by one instead: back markers 60 (unexpected,
59 lost) and 61 make a restart with number 61, which answers a front restart
with number 60 (front markers 59, unexpected, and 60). A restart counts as
follows:

1. A side that owes restarts makes one of them: its count falls by one. If
   the side still owes another, the frame of its restart marker is freed at
   its marker too.
2. Otherwise, if the other side owes restarts, the other side owes one more,
   since it is now one more numbering behind.
3. Otherwise, if the restart answers the other side's latest restart, no
   count is set: both sides have made the same restart.
4. Otherwise the other side owes one restart once it has accepted a marker
   (its marker of the same cycle included), whatever the number it has
   passed. At a side's second accepted marker after reset, where the restart
   may correct a corrupted first marker, the count is set only if the other
   side's ``passed`` is at or after the side's first marker. For example,
   after a first front marker of 131 in place of 30, front markers 31
   (unexpected) and 32 (accepted) free frame 131 and leave no count on the
   back side while the back side has not passed 131, so both sides pair
   again once they count on together.
5. Restarts of both sides in one cycle leave both counts as they were, and
   answer each other when their numbers are the same or one apart.

A side that owes a restart so frees every frame of the old numbering,
however far the restarted side counts on, and however long its writer takes
to reach the frames queued behind it, until it has made every restart it
owes. Its own restarts then bring both sides into one numbering, and frames
are paired again. For example, with both sides at 99, back markers 100, 99
(unexpected), 100 and 101 leave the front side owing one restart, whatever
the front side does next. When the front side sends the same markers later,
its frame 100 of the old numbering is freed at its marker, its restart at
the second 100 pays the count and answers the back side's restart, and the
back side's held frame 101 is kept, so frames from 101 on are paired. With
both sides at 100, front markers 59 (unexpected), 60, 61, 62, 19
(unexpected), 20, 21 and 22 leave the back side owing two restarts: back
frames 101 and 102, then 60, 61 and 62 after the back side's first restart,
are freed at their markers, and after its second restart at 20 frames from
23 on are paired again. A side that restarts at its second accepted marker
after sharing a frame with the other side is counted in the same way, since
the other side has passed its first marker.

A restart is *withdrawn* when its side's next accepted marker is after the
side's ``passed`` before the restart and at or after the tally of the
numbering before it, but no more than 256 after that tally. This tally is
the ``passed`` before the restart plus one for each marker received since,
this marker counted. The side's numbering has then gone on as before, and
the restart was two corrupted markers in a row whose numbers were not after
``passed``. The owed counts and the latest restarts of both sides return to
what they were before the restart, unless the other side has made a restart
or a hidden restart since, or makes one in the same cycle. The marker's own
frame is judged with the counts returned, and frames that the restart freed
stay freed. A marker that meets these numbers right after a restart is never
a hidden restart. For example, after frames 1 to 3 on both sides, front
markers 1 and 2 (the markers of frames 4 and 5, corrupted) make a restart at
2 that leaves the back side owing one, and markers 6 (unexpected) and 7
follow. Marker 7 is the fourth since 3, so the restart is withdrawn, the
back side owes none, and frames from 7 on are paired. A restart that a
front-end made is withdrawn only when more markers are lost right after it
than the frames by which it went back.

A marker lost on the link can hide a restart. When a side that owes restarts
accepts a marker right after its own unexpected marker, and the number is
not after the other side's latest restart number, the lost marker held the
side's restart. The side then makes one owed restart as in rule 1 and
answers the other side's latest restart if its restart number answers it,
but frees none of the other side's frames. For example, with both sides at
99, back markers 100, 99 (unexpected), 100 and 101, and front markers 99
(unexpected, frame 100's marker lost), 100 and 101, the front side pays its
count at marker 100, and its frames 100 and 101 are paired with the back
side's. The lost marker costs the front side two frames, as it would without
the restart.

A restart that lost markers hide wholly cannot be counted. When the markers
on both sides of it are lost, so that no unexpected marker shows it, the
other side's restart still leaves the side owing one restart, and the side
frees every frame it accepts until one of its own later restarts, made ahead
of the other side's, pays the count, or until ``rst_n``. And when markers
lost on one side hide one of two restarts, the other side's frames of the
middle numbering can meet the side's frames of the newest one with the same
numbers. For example, with both sides at 100, front markers 59 (unexpected),
19 (unexpected), 20, 21 and 22 (markers 60 to 62 lost) and back markers 101,
102, 59 (unexpected), 60, 61, 62, 19 (unexpected), 20, 21 and 22 leave back
frames 60 to 62 to be paired with front frames 60 to 62 of the numbering
from 19. Frames from 63 on are paired as they should be, also when back
frames 19 and 20 are long enough that the front side holds its frames 63 and
64 when the back side restarts at 20: that restart answers the front's
restart at 20 and keeps them.

A restart that a lost marker moves keeps its number. For example, with both
sides at 100 and the front's restart to 60 first (front markers 59,
unexpected, 60, 61 and 62), back markers 59 (unexpected), 61 (unexpected, 60
lost) and 62 make the back's restart to 60 at marker 62, which pays the
count and answers the front's restart. If both sides later restart to 60
again, the back first, the back's restart leaves the front owing one, which
the front's restart pays, and frames are paired again from 63 on.

Tallies tell corrupted markers from restarts only as far as the markers that
reach the ports allow. While a side keeps a number, a front-end's restart to
a number after the kept number and no more than 256 after the tally is taken
for a return and sets no count, after a near skip only when it is at or
after the tally. A restart is not withdrawn when the other side makes a
restart or a hidden restart before the side's next accepted marker or in its
cycle. Two corrupted markers below ``passed`` also stay a restart when the
``passed`` was itself a corrupted number, or when the side's next accepted
marker is not of the old numbering. A tally counts every marker, so frames
that a front-end sends outside its numbering (a run of discarded frames with
numbers of their own) raise it, and a return or a withdrawal after them can
be missed. A corrupted ``passed`` of the other side for which the other side
keeps no number can also end a side's kept number early, and a return after
it is then taken for a restart. In these cases the other side's own restart
later leaves the side owing one that it never makes, and the side frees
every frame that it accepts until ``rst_n`` or until a restart of its own,
made ahead of the other side's, pays the count. A restart of another
numbering whose number is the same as a side's latest restart, or one apart,
answers it all the same, and since a restart frees only the other side's
frames after its own number, a frame at the restart's number can be matched
with the other side's frame of that number in the old numbering.

``passed`` follows accepted markers only, so a single corrupted number on one
side (for example 74 in place of 10) cannot free frames that the other side
has not yet reached.

Every front marker produces exactly one trailer, and trailers leave in front
marker order. A trailer follows every point of its frame.

Configuration and matching settings
-----------------------------------

Configuration writes are carried in the front stream. The matching settings
(registers 0x00 to 0x0E) are kept once per front slot. A write changes the
copy of the frame that is open on the front side, which is the frame whose
marker comes next. When a front frame opens, its copy starts as the copy of
the frame that the previous front marker closed. A frame is matched with its
own copy, so a write placed right after marker k changes frame k+1 and later,
never frame k. When a group is loaded into a lane, the lane takes its own copy
of the settings it needs, so freeing and reusing the slot while the lane still
works does not change that group's result.

Charges are stored in the banks as received. The gains of the frame being
matched are applied between the bank read and the cost calculation, so port
skew between the sides does not change which gain a cluster gets.

The lane enable (register 0x0F) is not per frame. A change takes effect at
the next group that the dispatcher loads. A value of zero acts as all ones,
because with no lane the front writer would stall before it could decode a
write that enables one.

Regions and groups
------------------

A region is an aligned window of ``W`` front strips, ``W`` = 8, 16 or 32 by
the region width setting; the region index of a front cluster is its strip
divided by ``W``, and ``base`` is the first strip of its region. The
dispatcher walks a matched frame's front clusters in stored order, quarter 0
to 3. A group is up to eight consecutive front clusters of one region: a
region with more than eight front clusters is cut into groups of eight, in
order, and a last smaller group. Each group goes to any free, enabled lane.

The back window of a region holds the back centroids ``c`` with::

    4 * (base + offset_low) <= c <= 4 * (base + W + offset_high) - 1

where ``offset_low`` and ``offset_high`` are the signed stereo offsets in
strips. The window can reach into a neighbouring back quarter, so the
crossbar brings back words from up to two back banks.

A front cluster f and a back cluster b *may pair* when both hold:

* ``4 * offset_low <= c_b - c_f <= 4 * offset_high`` (centroids in quarter strips), and
* ``|t_b - t_f| <= time_window``.

The back clusters of a group are the back clusters of the region's window, in
stored order, that may pair with at least one front cluster of the group. The
first eight of them fill back slots 0 to 7; each further one is dropped from
the group and counted as window overflow, up to two a cycle as the window
is scanned. Every group of a region is offered
the same window, so a back cluster can appear in several groups.

A point is marked ``shared`` when its group's region was cut into more than
one group, or when its back centroid also lies in the back window of the
previous or next region (``c < 4 * (base + offset_high)`` or
``c >= 4 * (base + W + offset_low)``, for the first and last regions as
well). The FPGA resolves shared points; the
chip does not serialize groups to avoid them, since that would cut the group
rate when regions are dense. Note that with a back window much wider than a
region (at the reset settings an 8-strip region has a 16-strip window) almost
every back centroid lies in a neighbouring window, so almost every point is
marked.

Lanes
-----

A lane holds eight front slots (rows) and eight back slots (columns). Each
slot holds a centroid (12 bits), a gain-corrected charge (9 bits) and a time
(10 bits). The corrected charge of a cluster in quarter q is::

    q_corr = (charge * gain[side][q]) >> 7

where the gain is an 8-bit register with 0x80 meaning 1.0, so ``q_corr`` is
at most 508.

**Costs.** For row i and column j the cost is::

    cost[i][j] = |q_corr_f - q_corr_b|   if both slots hold a cluster,
                                          the pair may pair, and that value < cut
    cost[i][j] = cut                      otherwise

The cut (register 0x0D, 10 bits) acts as the cost of a dummy object, so every
front cluster always has eight objects to bid for and a complete assignment
always exists. Costs are 10 bits wide.

**Auction.** Objects are the eight columns, each with a 15-bit price. A row
or column *can pair* when at least one of its costs is below the cut. The
start depends on the group:

* A *short group* has at least one column that can pair and fewer columns
  than rows that can pair. All eight rows bid, an empty row with the cut in
  every column, and column j starts at the cut less its lowest cost,
  ``cut - min_i cost[i][j]``.
* Every other group starts with all prices 0, and its occupied rows bid.

One iteration takes two core cycles. For bid t (counted from 0):

1. The bidder is the lowest bidding row that holds no object. For every
   column j, ``v[j] = cost[i][j] + price[j]``. The first of three
   compare-select levels is made in this cycle.
2. The row minimum ``s1`` at column j1 (the lowest j among equals) and the
   second minimum ``s2`` (the minimum over the other seven) are found. The
   price of j1 becomes ``s2 - cost[i][j1] + (eps << (t / 4))``. Row i takes
   j1, and the row that held j1, if any, loses it.

``eps`` is register 0x0C; 0 is taken as 1. It doubles after bids 4, 8, 12, 16
and 20. The auction stops when every bidding row holds an object, or after 24
iterations.

**Start rule.** With prices at 0 and a small epsilon, an unbalanced group
(8 fronts and 6 backs, say) lets its two surplus fronts raise the real
columns by little more than epsilon a bid until those prices approach the
cut, and only then does a surplus front settle on a dummy column. That takes
far more than 24 bids, so at the reset settings 99% of such groups stopped
at the limit and found 54.0% of their true pairs, against 70.0% for the
cheapest assignment. At the cut less its lowest cost, a column's best row is
indifferent between that column and a dummy, which is where the cheapest
assignment needs the prices. Having all eight rows bid makes the problem
square, and a square auction may start from any prices. With only the
occupied rows bidding, a column left unassigned at a raised price would lose
its pair, so the start and the extra bidders go together. The rule counts
rows and columns that can pair rather than occupied slots, because rows that
cannot pair would otherwise bid against each other for the few dummy
columns. The doubling epsilon ends the price wars of balanced groups whose
clusters all share one crossing and one charge.

Take the group of front charges 100, 100 and 110 against back charges 100
and 100, all pairs allowed, cut 200 and epsilon 1. Three rows and two columns
can pair, so it is a short group. Both columns start at 200, and the auction
ends after 8 bids with the first two fronts on the two backs at cost 0 and
the third front on a dummy column. With the old start it ran all 24 bids.
The figures of the rule, per group set, are on the reference model page
(Auction rules at the iteration limit).

**Best table.** An auction with a small ``eps`` can cycle for many bids
among front clusters that compete for fewer real objects, so the table at the
24th iteration need not be the best seen. The lane therefore keeps the total
cost ``T`` of the current owner table, counting an occupied row that holds no
object at the cut, and a copy of the table with the lowest total so far.
``T`` starts at ``n * cut`` for ``n`` occupied rows, and the empty table is
the first best. An empty row costs the cut whether or not it holds a column,
so its bids never change ``T``. After each iteration::

    T = T + cost[i][j1] - cut + (k exists ? cut - cost[k][j1] : 0)

where k is the row that lost j1, and the current table replaces the best copy
when ``T <= T_best``. The points come from the best copy.

**Widths.** ``v`` and the prices are 15 bits. After a bid, the new price is
at most ``s2`` plus that bid's epsilon, and ``s2`` is at most ``cut + P``
where ``P`` is the highest price before the bid. So after 24 bids no price
exceeds the highest starting price plus 24 times the cut plus the 24
epsilons. At a cut of 1023 and an ``eps`` of 15 the start is at most 1023,
the cuts add 24,552 and the epsilons add 4 x 15 x (1 + 2 + 4 + 8 + 16 + 32)
= 3,780, so no price exceeds 29,355 and ``v`` stays below
1023 + 29,355 = 30,378. Both are below 2\ :sup:`15` = 32,768, so neither can
wrap. The lane loads 1023 less each column's lowest cost rather than the cut
less it. That adds the same 1023 - cut to every price, which changes no bid,
and keeps the start within the same 1023. Register 0x0C stays 4 bits, and
the lane's epsilon for the current bid takes 9 bits (15 << 5 = 480). ``T`` is at most 8 x 1023 and takes 13 bits.

**Points.** Every occupied row i that holds column j in the best table with
``cost[i][j] < cut`` gives a point, rows in order, one per cycle::

    d = c_b - c_f - 4 * offset_low          (0 to 4 * (offset_high - offset_low))
    v = min(127, (d * stereo_scale) >> 6)
    u = c_f, time = t_f
    weak = (2 * cost[i][j] >= cut)

**Cycle budget.** Load at most 5 cycles, fill one row of costs per cycle for
occupied rows only (at most 8), one cycle for the cost row register, one
cycle to load the starting prices, auction at most 48, output at most 8, and
control, for at most 80 cycles a full group. A group with one front cluster
takes at most 17 cycles. A one-cluster group is never a short group, since
it has at most one row that can pair.

The cost row is registered (``staged_cost``, ``staged_pairs``, with the row,
write and last-row flags) between the fill row select and the auction's cost
matrix and starting prices. Without it the path from ``fill_row`` through
the front cluster select and the cost row into the starting prices had
about 44 levels, which release 1.2 closed only with its fill registers
clocked ahead and delay stages on lane clock leaves.

Output
------

``output_collector`` serves the oldest frame that is still open at the
output: it takes points round-robin from the lanes that work on that frame,
and writes the frame's trailer once every group of the frame has been loaded
and every lane has emitted its points. A lane that already holds a group of a
later frame waits. Points of one frame can therefore leave in any order
between the previous trailer and their own trailer. Register words from
configuration reads are written between points and trailers as soon as the
collector is free; their place relative to points and trailers is not
defined. The point FIFO (512 words) feeds ``output_port``, which sends each
word as two beats.

The number of output words of a frame (points and trailer) never exceeds the
front words of that frame, because every front cluster gives at most one
point and every marker exactly one trailer. A configuration read gives one
register word. The south port therefore keeps pace with the front port.

Reset
=====

``rst_n`` asserts every domain's reset at once and asynchronously; every
register outside the SRAMs has an asynchronous reset. Each domain releases
its reset through its own ``reset_sync`` (two flip-flops on that domain's
clock). The core is released first, and the I/O side is released once it
sees the core's release through a two-flop synchronizer, so no port accepts a
beat while the logic behind it is in reset. The TAP has its own ``tck``
synchronizer and is also reset by five ``tck`` edges with ``tms`` high.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` (all domains)
     - every register to its reset value; FIFOs empty, banks free, all counters 0,
       settings to reset values; throttles high and ``sp_valid`` low until the I/O
       side is released; the first marker of each side after release is accepted
       whatever its number
   * - functional reset (held by a BIST run)
     - as ``rst_n`` for every register of the core and I/O logic, settings and
       counters included; the BIST controller, its status and the TAP keep
       their state
   * - TAP reset (``tms`` high for five ``tck`` edges)
     - TAP to Test-Logic-Reset, IDCODE selected; the core is untouched

Beats that arrive while a port is in reset are dropped. A source that sees
throttle fall starts with a high half.

**Minimum length.** The reset is asserted asynchronously, so its low time
must only reach every register through the pad and the reset tree: about
4 ns at the slow corner. We ask for 50 ns, and the testbench uses that. To
release the I/O side, the core needs two ``clk_core`` edges and the I/O side
then two synchronizer edges and two ``reset_sync`` edges on ``clk_io``, so
the ports accept beats at most 2 x 8.316 + 4 x 24.95 = 117 ns after ``rst_n``
rises, plus one ``clk_io`` period for the throttle register. The TAP is usable
two ``tck`` edges after release. No handshake between clocks needs a longer
reset, since both ends of every crossing are reset together.

In test mode (``test_mode`` high) the raw pad reset drives every domain's
reset directly, so the tester controls it.

Memory BIST
===========

The TAP starts a run with the ``MBIST_CTRL`` instruction. A run:

1. Holds the functional logic of both domains in reset (throttles high,
   ``sp_valid`` low, every functional memory enable low).
2. Waits 32 core cycles, which covers the I/O side's reset synchronizer
   at the slowest I/O clock, then raises the memories' BIST enables. The I/O-side
   clock pins of the dual-port macros are switched to ``clk_core`` by their
   clock muxes while both ports are disabled.
3. Runs March C- on the eight banks in parallel, then on each dual-port macro
   through port A and then port B: up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
   down(r1,w0); up(r0), with all-zero and all-one words and every bit enabled.
   The read data is compared at each macro.
4. Drops the BIST enables, switches the clock muxes back, and releases the
   functional reset, core first, so operation resumes with empty FIFOs and
   free banks.

A run takes 10 operations a word: 8 x 512 in parallel, then 2 x 2 x 256 and
2 x 512 words, so 5,120 + 10,240 + 10,240 = 25,600 core cycles of March
operations. With the 32-cycle wait and the mode changes the functional hold
lasts exactly 25,666 core cycles (213.4 us). The hold starts within four
clk_core cycles of the ``tck`` edge that starts the run and raises the
throttles within two clk_io cycles; done is set as the hold ends, and the
ports open within five clk_io cycles after.

``MBIST_STATUS`` returns 16 bits: running [15], done [14], and a fail bit for
each memory and port [13:0]: front banks q0 to q3 [3:0], back banks q0 to q3
[7:4], front FIFO ports A and B [9:8], back FIFO ports A and B [11:10], point
FIFO ports A and B [13:12]. The bits stay until the next run or ``rst_n``.

The status crosses to ``tck`` as one word. Whenever the controller's word
differs from its holding register and the TAP has acknowledged the last
copy, the controller loads the holding register and toggles a request. The
TAP loads the whole word once the request has passed its two-flop
synchronizer, and returns the request as its acknowledge through a two-flop
synchronizer on the core clock. The holding register is stable for two
``tck`` edges before the TAP loads it, so a read always returns a word that
the controller held. Once a run has started, exactly one of running and done
is set in every read. A read lags the controller by at most two handshakes
of about three ``tck`` periods each, so done can be read within 1 us of the
end of a run.

JTAG TAP
========

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no TRST
pin. Capture-IR loads ``0001``.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0001``
     - IDCODE (selected after reset)
     - 32 bits, ``0x805B0001`` in revision 8: version 8, part ``0x05B0``, manufacturer field 0, bit 0 one (``0x705B0001`` in revision 7, ``0x605B0001`` in revision 6, ``0x505B0001`` in revision 5, ``0x405B0001`` in revision 4, ``0x305B0001`` in revision 3, ``0x205B0001`` in revision 2, ``0x105B0001`` in release 1.2)
   * - ``1000``
     - MBIST_CTRL
     - 1 bit; Update-DR with 1 starts a run, unless one is running
   * - ``1001``
     - MBIST_STATUS
     - 16 bits, read only, as above
   * - ``1111`` and every other code
     - BYPASS
     - 1 bit, captures 0

A new instruction takes effect on the falling edge of ``tck`` in Update-IR,
and ``MBIST_CTRL`` starts a run on the falling edge in Update-DR, as the
standard requires. The selected data register is therefore in place before
the rising edge that leaves Update-IR. ``tdo`` changes on the falling edge of
``tck`` and is enabled in Shift-IR and Shift-DR only.

The version field of the IDCODE (bits 31:28) is not a constant in the
logic. Each of its bits comes from a tie cell of its own in ``jtag_tap``,
``u_version_tie_0`` for bit 28 up to ``u_version_tie_3`` for bit 31, which
are tie-highs for the set bits and tie-lows for the others. A revised die
made by a metal-only change can therefore carry a new version, since the
change only has to move a bit's load to a tie cell of the other level.
Release 1.2 reads ``0x105B0001``, revision 2, whose ties 0 and 1 trade
nets, reads ``0x205B0001`` (section Revision 2), revision 3 reads
``0x305B0001`` from two tie-highs (bits 28 and 29) and two tie-lows,
revision 4 reads ``0x405B0001`` from one tie-high (bit 30) and three
tie-lows, revision 5 reads ``0x505B0001`` from two tie-highs (bits 28
and 30) and two tie-lows, revision 6 reads ``0x605B0001`` from two
tie-highs (bits 29 and 30) and two tie-lows, revision 7 reads
``0x705B0001`` from three tie-highs (bits 28 to 30) and one tie-low, and
revision 8 reads ``0x805B0001`` from one tie-high (bit 31) and three
tie-lows.

Scan
====

Every flip-flop outside the TAP is on one of eight scan chains of about 1,300
flops each, balanced within 1%, ordered after placement, with a lockup latch
(``sg13g2_dllrq_1``) wherever a chain changes clock. In test mode the data
pads are shared. The spare flops of the spare-cell groups are not part of
the logic and stay off the chains, with every input tied low.

.. list-table:: Test-mode pins
   :header-rows: 1

   * - function
     - pins
   * - scan inputs 0 to 7
     - ``fe_data[3:0]``, ``be_data[3:0]``
   * - scan outputs 0 to 7
     - ``sp_data[7:0]``
   * - scan enable
     - ``sp_throttle``
   * - reset
     - ``rst_n`` drives every domain directly

In test mode every clock gate is enabled by scan enable, so every flop
behind a gate shifts, and the dual-port macros' clock muxes keep their
functional selection.

The TAP's flops stay off the chains, and with them every falling-edge flop
of the design (the instruction, the BIST start toggle and ``tdo``), so no
chain needs a lockup latch or an ordering rule for a falling edge. The BIST
status holding register and its acknowledge synchronizer run on
``clk_core`` and are on the chains like every other core flop.

Implementation
==============

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - content
   * - ``input_port`` x2
     - io, core
     - pad registers, beat pairing, throttle, ``cluster_fifo`` (256x32 two-port
       macro, Gray pointers through two-flop synchronizers)
   * - ``bank_writer`` x2
     - core
     - word decode, order and full-quarter checks, pairing of two clusters
       into a bank word, fill count per slot and quarter, configuration decode
       (front)
   * - 8 banks
     - core
     - ``sram_1p512x64``: four per side, one per quarter; address bit 8 is the slot
   * - ``frame_control``
     - core
     - slot states per side, expected and passed numbers, pairing, frame tags
   * - ``group_dispatch``
     - core, gated
     - walks a matched frame's front clusters, cuts groups, selects back clusters,
       picks a free lane
   * - ``overlap_crossbar``
     - core, gated
     - bank port multiplexing (write first), bank read registers, gain
       correction, the lane load bus
   * - ``match_lane`` x ``LANES``
     - core, gated
     - slot registers, cost matrix, auction, best table, point builder
   * - ``output_collector``
     - core
     - trailer queue, round-robin over the lanes of the oldest frame, register words
   * - ``point_fifo``
     - core, io
     - 512x32 two-port macro with Gray pointers
   * - ``output_port``
     - io
     - two beats a word, ``sp_throttle``, south output registers
   * - ``config_regs``, ``status_regs``
     - core, gated
     - settings per front slot, lane enable, counters, register words
   * - ``jtag_tap``
     - tck
     - TAP controller, IR, IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS
   * - ``mbist_controller``
     - core
     - March C- sequencer, functional reset hold, clock mux select
   * - ``reset_ctrl``
     - all
     - ``reset_sync`` per domain, release order, test-mode bypass
   * - wrappers
     -
     - ``sram_1p512x64``, ``sram_2p256x32``, ``sram_2p512x32`` (each with its
       BIST comparator), ``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux``,
       ``sync_2ff``, ``reset_sync``

Bank access
-----------

A bank has one port. Its writer (the open frame) and the dispatcher (a
matched frame) meet on it. The write takes the port; a read asked for in the
same cycle is repeated in the next one. Every word on the crossbar carries a
valid bit, its slot number and its lane number, so a repeated read only
delays its word. A side writes a bank at most once every 12 core cycles,
since a word takes 6 and a bank word holds two clusters.

Lane load bus
-------------

The crossbar drives one load bus that every lane sees, with a lane number.
A load is ``load_start`` with the group header, then slot writes (up to two
front and two back clusters a cycle, each with its slot number), then
``load_end``. A lane clears every slot at ``load_start``, is ``busy`` from
``load_start`` until its last point has been taken, and shows the frame tag
of its group. The dispatcher loads only lanes that are enabled and not busy.

Output order
------------

``frame_control`` gives every front frame a 2-bit tag in marker order and
pushes its trailer entry (tag, number, unmatched) into the collector's queue
of four. A tag comes back every fourth front marker, but no two entries of
that queue share one, and a front frame that still waits in the front queue
of eight has no group in a lane. The dispatcher signals ``frame_loaded`` with the tag once the last
group of a matched frame has been loaded. The collector takes points only
from busy lanes whose tag is the queue head's; it writes the head's trailer
when the frame is unmatched, or when it has been loaded and no lane is busy
with its tag.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
   * - input rate
     - 40.08 MHz / 2 beats = 20.04 M words/s a side, one word every 6 core cycles
   * - frame size
     - 1024 crossings at one word per two crossings = 512 clusters a side, which
       fits one half-bank (256 words of two clusters) even if every cluster
       lands in one quarter
   * - full group
     - load 5 + fill 8 + cost row register 1 + start 1 + auction 24 x 2 +
       output 8 + control <= 80 cycles; the lane takes 73 at most (lane
       testbench; 72 before the cost row register), so three lanes give
       3 x 120.24 MHz / 73 = 4.94 M groups/s, against 20.04 M / 8 = 2.5 M
       full groups/s at the full input rate
   * - one-cluster frame
     - with 8-strip regions a frame holds 128 one-cluster groups, 129 words a
       side, which arrive in 129 x 6 = 774 core cycles
   * - one-cluster group
     - at most 17 cycles a lane with three lanes (128 x 17 / 3 = 726 of 774
       cycles); the lane takes 10 (lane testbench; 9 before the cost row
       register)
   * - ``LANES``
     - the first synthesis put a lane near 16,000 cells, against 5,500 in the
       plan's estimate; three lanes hold every budget above, so ``LANES`` = 3
       comes nearest the planned size, and the size estimate is corrected to
       the synthesized figure
   * - dispatch
     - at most 774 / 128 = 6.05 core cycles a group, reads pipelined, no
       drain between frames
   * - dispatch of cut regions
     - at most 24 core cycles for a region of nine front clusters (groups of
       eight and one) whose window holds up to two back clusters, with up to
       three more just above the window. The scan stops at the first back
       cluster above the window, and the second group is scanned again from
       the dispatcher's four-word buffer without a bank read. A frame of such
       regions sends its trailer at most 24 cycles a region plus 100 after
       its later marker, where the 100 cover the input crossing, the last
       lane and the output. The RTL takes 792 cycles for 32 regions against
       868 allowed, and a bank seek for each second group or a scan past
       the first cluster above the window would take it over
   * - auction iteration
     - (8.316 - 0.25) / 1.05 = 7.68 ns of logic at slow with OCV
   * - SRAM read
     - clock to output 6.42 to 6.56 ns at slow (5.25 ns for 256x32), so read
       data goes straight into registers beside the macro
   * - SRAM input hold
     - 0.85 to 1.05 ns at slow: every SRAM input comes straight from a register
       beside the macro, and the SRAM clock pins are tapped 0.5 ns ahead of
       the register sinks, which takes the placed chip's worst SRAM hold
       (-0.54 ns at slow) to about zero before any hold buffer
   * - south output
     - 24.95 - 16.2 - 0.75 = 8.0 ns for the clock pad, I/O tree, clock to
       output and a 30 mA pad into 10 pF (4.5 to 4.7 ns at slow), so the south
       output registers sit at their pads and are clocked ahead of the I/O
       tree's mean arrival (3.1 ns at slow), by up to 1.5 ns, as early as
       the tree's trunk allows
   * - west and east input hold
     - 2 ns minimum against an I/O insertion of up to 3.5 ns, so each input
       gets delay cells before its pad register
   * - input FIFO margin
     - throttle rises at 224 of 256 words; 32 words cover the source's 8
       beats (4 words) after it samples throttle, the throttle register, and
       the read pointer's two-flop synchronizer, with room to spare
   * - output words
     - at most one point per front cluster and one trailer per marker, so the
       south port, which also moves 20.04 M words/s, keeps pace

Floorplan
---------

The core is square. Its outline is fixed at RTL freeze for 53% utilization
of standard cells and macros. The frozen netlist has 1,250,532 um2 of
standard cells after synthesis buffers are removed and scan flops put in,
and 1,544,003 um2 of macros, so the core side is the square root of
2,794,535 / 0.53 rounded up to whole 30.24 um steps (whole sites and rows):
a core of 2,298.24 x 2,298.24 um at 52.9%. Each edge adds 362.88 um for the
pad ring (180 um pad cells, 140 um for the bond pads and the seal ring,
and 42.88 um for the core supply ring), so the die is 3,024.00 x 3,024.00
um. Each bond pad is 77.5 um deep: 7.5 um of exit metal on the pad cell's
side and a 70 x 70 um pad beyond it, whose opening keeps the kit's
recommended distances to the pad cell's Activ (11.2 um) and to the seal
ring (25 um) in the outer 62.5 um. The macros take 1.544 mm2: eight banks of
784.48 x 191.34 um, two cluster FIFOs of 702.83 x 136.97 um and the point
FIFO of 685.49 x 219.77 um. The SRAMs have all pins on one long edge and
block Metal1 to Metal4, so only Metal5 crosses them.

* The front banks are stacked in a column along the west edge and the back
  banks mirror them along the east edge, in the upper part of the core,
  unrotated, with their pins facing a logic channel below each bank that
  holds the bank's port registers and BIST comparator.
* The cluster FIFOs sit on the west and east edges below the bank columns,
  near their data pads, with pins facing the bank writers.
* The dispatcher and crossbar spine run down the centre column between the
  bank columns.
* The lanes sit side by side across the south part of the core.
* The point FIFO sits at the south centre with its pins up toward the
  collector, and the south port registers along the south pads.
* The TAP, BIST controller, configuration and reset synchronizers sit in the
  north centre near their pads.

Signals route on Metal1 to Metal5. The grid is a core ring with straps on
TopMetal1 and TopMetal2, fed from the eight core supply pads, Metal1
follow-pin rails, and Metal5 straps over each SRAM's Metal4 supply pins.
The ring's two 10 um lines stand 5 um apart, and each supply pad strap on
TopMetal2 keeps 5 um from every other TopMetal2 shape, as the kit's
recommended rule TM2.bR asks beside a line wider than 5 um over a run of
more than 50 um.

Clocking
--------

The core tree drives the registers and the functional and BIST clock pins of
the 11 SRAMs. The SRAM clock pins are tapped 0.5 ns ahead of the register
sinks, which adds to the read path's margin and covers the SRAM input hold.

Each lane has its own clock gate, and the lane clock stops while the lane is
idle. The gate is open in the cycle that carries the lane's ``load_start`` and
in every cycle in which the lane shows ``busy``. Its latch takes the enable
while ``clk_core`` is low, so the lane clock rises at the end of each such
cycle. ``busy`` falls at the edge that ends the first cycle in which the
lane's output stage is empty and no point is pending, and from the next cycle
until the next ``load_start`` the lane gets no clock edge. In test mode scan
enable also opens the gate.

Fifteen more gates clock the register groups that hold on most edges of
the workload: the settings and the status counters, each side's bank read
registers, the dispatcher's front queue, back bus buffers and group
buffers, and in each lane its slot registers and its cost matrix. A lane's
two gates take ``clk_core`` beside its lane gate, since they open only
while the lane clock runs. When each of these clocks runs is given
in section RTL freeze (Register clock gates). Each gate also opens while its
reset is asserted, and scan enable opens it in test mode.

The I/O-side clock pins of the dual-port macros (``A_CLK`` of the cluster
FIFOs, ``B_CLK`` of the point FIFO) follow ``clk_io`` in every functional mode
and go through a clock mux that selects ``clk_core`` in BIST. The I/O tree runs from
its north pad down a trunk to the west, east and south port registers and the
FIFOs' I/O-side pins, at most 3.5 ns from the pad. The TAP has its own small
tree on ``tck``. Crossings are FIFO pointers in Gray code through two-flop
synchronizers, the reset release, the BIST start toggle, and the BIST status
word, which is held under a request and acknowledge handshake (Memory BIST).

The clock pad drives one root buffer beside it, and every tap of the core
tree lies below that buffer (section Revision 3 gives the tree of revision
3). The clock tree stage builds the trees with the SRAM clock pins taken off
the core net, then gives each SRAM a branch of its own from a net of the
ungated register tree that brings the pins ahead of the registers' median
arrival by about 0.5 ns across the corners (0.72 ns aimed at slow). A branch is a buffer beside the tapped net's
driver, repeaters every 300 um along a path that never runs vertically
through an SRAM, and a leaf buffer beside the pins, so the tapped net keeps
its own load. The south output registers get one such branch from the I/O
trunk, aiming at 1.5 ns ahead. Where no net is that early, the branch starts
at the earliest net the trunk offers. The lanes' gated clocks are never
used as such taps, because a stopped lane would stop the SRAM. Registers
that the tree builder hangs on nets that also drive tree buffers get
branches too, and tree nets over the fanout limit of 8 are split.

RTL freeze
==========

The RTL is frozen with the first routed sign-off run, and the outline above
was computed from that RTL. From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, and its commit message
names that reason. The outline stays fixed after the freeze, so a change that
grows the netlist raises the utilization instead of moving the pad ring.

The changes made since the freeze are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - change
     - reason
     - RTL and tests
   * - auction start rule (Lanes)
     - Review finding R8: unbalanced 8x6 groups stopped at the 24-iteration
       limit in 99% of modelled cases and found 54.0% of true pairs, against
       70.0% for the cheapest assignment.
     - ``lane_auction`` keeps the row and column flags and the column minima
       during the fill, starts one cycle after it, and doubles epsilon;
       ``lane_cost_row`` hands out its below-cut flags. The model adopts the
       rule, the vectors are regenerated, and the lane testbench plays 300
       8x6 groups drawn by the model.
   * - BIST status crossing (Memory BIST)
     - The 16 status bits crossed to ``tck`` through separate two-flop
       synchronizers, so a read at the end of a run could see running and
       done both set or both clear.
     - ``mbist_controller`` holds the word and toggles a request;
       ``jtag_tap`` synchronizes the request alone, loads the word and
       returns an acknowledge. The BIST unit testbench reads the TAP's word
       in every ``tck`` cycle, with each crossing wire delayed by up to one
       core period and a ``tck`` edge placed inside the skew at the end of
       each run. On the frozen RTL it failed
       (``FAIL MBIST_STATUS read c024 at 428799000, not a word the controller
       held``, three of 8,605 reads); it passes on the changed RTL.
   * - TAP update edge (JTAG TAP)
     - A new instruction took effect on the rising ``tck`` edge after
       Update-IR, half a cycle later than the standard requires, and the
       ``MBIST_CTRL`` update likewise after Update-DR.
     - ``jtag_tap`` updates the instruction and the start toggle on the
       falling edge in Update-IR and Update-DR. The TAP unit testbench checks
       both at the rising edge that leaves each state (it fails 10 checks with
       rising-edge updates) and captures ``MBIST_STATUS`` by the shortest path
       after Update-IR.
   * - register clock gates (Clocking)
     - Release 1.1 drew 105.5 mW at typical on the workload, 29.1 mW of it in
       the clock pins of its flops, and only the idle lanes were gated. On
       the workload, register groups of 5,639 flops held their value at 85%
       to 100% of their clock edges (Register clock gates, below).
     - 15 ``clock_gate`` instances in ``config_regs``, ``status_regs``,
       ``overlap_crossbar``, ``group_dispatch``, ``match_lane`` and
       ``lane_auction``, with scan enable on their test enable. The unit
       testbenches ``lane_clock_tb``, ``dispatch_tb`` and ``writer_tb`` check
       every edge of every gated clock, and fail on copies with an enable
       tied to 1 or to 0.
   * - IDCODE version from tie cells (JTAG TAP)
     - Release 1.1 had no spare cells, so no metal-only revision was possible,
       and synthesis folded the IDCODE version into the capture logic, so a
       revised die could not carry a new version.
     - ``jtag_tap`` takes the version bits (31:28) from four kit tie cells,
       ``u_version_tie_0`` (tie-high) to ``u_version_tie_3``. The value read
       stays ``0x105B0001``. The TAP unit testbench and the top-level run
       ``test=jtag`` pass, and the unit testbench fails with one tie of the
       other level.

The cells per module before and after the first three changes come from a
quick hierarchical synthesis with the flow's slow-corner Liberty,
``synth``, ``dfflibmap`` and ``abc`` in Yosys after
``read_slang --keep-hierarchy``, run on the frozen RTL and on the changed
RTL with the script below, with the files of ``design.json`` in order and
``stat -liberty`` on the same Liberty. It is not the flow's synthesis,
whose totals are larger, and modules whose RTL did not change move by up to
185 cells between the two runs, which is the spread of the mapping.

::

    read_liberty -lib <kit>/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -lib <kit>/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty -lib <each SRAM's slow Liberty>
    read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top ossining_chip <files>
    setattr -unset init
    hierarchy -check -top ossining_chip
    synth -top ossining_chip
    setattr -unset init
    dfflibmap -liberty <kit>/sg13g2_stdcell_slow_1p08V_125C.lib
    abc -liberty <kit>/sg13g2_stdcell_slow_1p08V_125C.lib
    opt_clean
    stat -liberty <kit>/sg13g2_stdcell_slow_1p08V_125C.lib

.. list-table:: Cells per module, all instances
   :header-rows: 1

   * - module
     - instances
     - frozen
     - changed
     - difference
   * - ``bank_writer``
     - 2
     - 1,632
     - 1,540
     - -92
   * - ``clock_gate``
     - 3
     - 3
     - 3
     - 0
   * - ``clock_mux``
     - 3
     - 3
     - 3
     - 0
   * - ``cluster_fifo``
     - 2
     - 672
     - 672
     - 0
   * - ``config_regs``
     - 1
     - 1,103
     - 1,103
     - 0
   * - ``frame_control``
     - 1
     - 1,528
     - 1,547
     - +19
   * - ``group_dispatch``
     - 1
     - 10,046
     - 9,861
     - -185
   * - ``input_port``
     - 2
     - 114
     - 114
     - 0
   * - ``jtag_tap``
     - 1
     - 222
     - 266
     - +44
   * - ``lane_auction``
     - 3
     - 20,855
     - 23,797
     - +2942
   * - ``lane_cost_row``
     - 3
     - 8,232
     - 8,181
     - -51
   * - ``lane_point_builder``
     - 3
     - 3,270
     - 3,270
     - 0
   * - ``match_lane``
     - 3
     - 9,042
     - 9,042
     - 0
   * - ``mbist_controller``
     - 1
     - 338
     - 402
     - +64
   * - ``ossining_chip``
     - 1
     - 76
     - 76
     - 0
   * - ``ossining_core``
     - 1
     - 37
     - 37
     - 0
   * - ``output_collector``
     - 1
     - 520
     - 520
     - 0
   * - ``output_port``
     - 1
     - 89
     - 89
     - 0
   * - ``overlap_crossbar``
     - 1
     - 2,484
     - 2,484
     - 0
   * - ``point_fifo``
     - 1
     - 327
     - 334
     - +7
   * - ``reset_ctrl``
     - 1
     - 3
     - 3
     - 0
   * - ``reset_sync``
     - 3
     - 9
     - 9
     - 0
   * - ``sram_1p512x64``
     - 8
     - 576
     - 576
     - 0
   * - ``sram_2p256x32``
     - 2
     - 150
     - 150
     - 0
   * - ``sram_2p512x32``
     - 1
     - 75
     - 75
     - 0
   * - ``status_regs``
     - 1
     - 962
     - 962
     - 0
   * - ``sync_2ff``
     - 10
     - 148
     - 120
     - -28
   * - total
     -
     - 62,516
     - 65,236
     - +2,720

The auction start costs about 980 cells a lane, against 300 to 400 in the
first estimate, and adds 25,300 um2 of cell area (1,050,185 to 1,075,513 um2
in the same runs), which would take the core utilization from 52.9% to about
53.4%. The status handshake and the TAP edge add about 80 cells, since the 16
status synchronizers give way to one in each direction.

Register clock gates
--------------------

Release 1.1 drew 105.5 mW at typical on the workload run (sign-off power,
record run of commit d80e66e). 29.1 mW of it went to the clock pins of the
flops (make power-groups), about 2.8 uW a flop at 120 MHz, and only the idle lanes were gated. To
find the flops that a gate would spare, we measured how often each register
group holds with ``scripts/hold_share.py``. The script lists every register
variable of every module instance with Yosys and traces its clock to a pad
or a clock gate. It then runs the locked top-level testbench with
``+test=workload`` under a monitor that reads each group by hierarchical
reference, and counts the clock edges after ``rst_n`` rises at which the
group's whole value stays the same. It fails unless the run ends with BENCH
PASS and every group is found at its width. On the RTL of release 1.1
(commit b9f52a0) the run counted 34,133 ``clk_core`` edges, at which the
9,817 flops on ``clk_core`` took 6,301 clock pulses an edge
(``runs/reports/hold_share_release_1.1.txt``).

The gates below cover the groups at the top of that list, which hold on
most edges and have the most flops. The hold share is per edge of the
group's clock in release 1.1, which for the lane groups is the lane clock
(running on 44%, 42% and 27% of the core edges in lanes 0, 1 and 2). The
last column is the share of core edges at which the new gated clock
pulses, from the same run on the gated RTL
(``runs/reports/hold_share_gated.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 19 8 9 32 12

   * - gate
     - registers
     - flops
     - hold share
     - clock runs in a cycle in which
     - clock runs
   * - ``u_config_regs`` ``u_settings_gate``
     - settings of both front slots, open slot, lane enable
     - 232
     - 100.0%
     - a front frame opens or a configuration word is written
     - 0.1%
   * - ``u_status_regs`` ``u_count_gate``
     - ten status counters
     - 160
     - 100.0%
     - a counted event arrives or a counter is cleared
     - 0.0%
   * - ``u_overlap_crossbar`` ``u_front_read_gate``, ``u_back_read_gate``
     - bank read registers of the front side, of the back side
     - 256 each
     - 85.2%
     - one of the side's banks was read at the edge that starts the cycle,
       or that edge ended a reset
     - 7.5%, 8.5%
   * - ``u_group_dispatch`` ``u_queue_gate``
     - front queue
     - 120
     - 92.5%
     - a front bank word arrives that is not stale, outside a frame start
     - 7.5%
   * - ``u_group_dispatch`` ``g_bus_buffer[0]``, ``[1]`` ``u_buffer_gate``
     - buffer of back bus 0, of back bus 1
     - 240 each
     - 91.7%
     - a back bank word arrives on that bus that is not stale
     - 4.5%, 4.3%
   * - ``u_group_dispatch`` ``u_group_front_gate``
     - group fronts and region base
     - 250
     - 88.0%
     - a frame is being dispatched, the front queue holds a cluster, and the
       group collects or is in its last load step
     - 12.7%
   * - ``u_group_dispatch`` ``u_group_back_gate``
     - group backs
     - 240
     - 87.8%
     - the window scan holds an entry inside the window and fewer than eight
       back slots are taken
     - 16.7%
   * - ``match_lane`` ``u_slot_gate``, one a lane
     - header, front and back slots, slot flags
     - 575 each
     - 89.0% to 89.6%
     - the lane loads, from ``load_start`` up to ``load_end``
     - 2.9% to 4.6%
   * - ``lane_auction`` ``u_cost_gate``, one a lane
     - cost matrix
     - 640 each
     - 86.9% to 89.7%
     - the lane fills its cost matrix, one cycle for each occupied front row
     - 3.0% to 6.1%

The 15 gates hold 5,639 flops. Each is a ``clock_gate`` with scan enable on
its test enable. A lane's two gates take ``clk_core`` beside its lane gate
rather than the lane clock behind it: they open only in cycles in which the
lane clock runs, so their registers see the same edges, and the clock tree
can then place them as early as the lane's other registers. The gates
of the settings, the front queue, the bus buffers, the lane slots and the
cost matrix open exactly when their registers load, so their hold
multiplexers are gone, apart from the loads of single slots, words and
rows within the group. The counters keep their own conditions behind a gate
that opens on any event or clear, and the header keeps its load at
``load_start`` behind the slot clock.

The group fronts and backs keep their take selects as well. Their exact take
conditions wait for the region compare, the lane search and the may-pair
test, and on the release 1.1 database they reach the registers' data inputs
with only 0.41 and 0.27 ns of slack at slow. A gate sits above its flops in
the tree and needs its enable earlier than they need their data, so these
two gates open on a condition that a few registers give at once: the
cutter may take a cluster, or the scanner holds an entry inside the window.

The bank read registers had no enable, because their data comes straight
from the macros late in the cycle. A macro keeps its read data until its
next read, so their gates open only in the cycle after a read of one of the
side's banks, which a register of the eight read enables tells. That
register resets to ones, so the first edge after a reset also loads them,
and the registers hold the same value in every cycle as they did ungated.

Each gate also opens while its reset is asserted. In simulation an
``always_ff`` with an asynchronous reset that is already low at time zero
takes the reset only at a clock edge, and with its gate shut a group would
start unreset in the RTL runs, although the flops need no clock to reset.

All 12 runs of the top-level testbench pass on the gated RTL, and a trace of
every change of the chip's outputs (``sp_data``, ``sp_valid``, both
throttles and ``tdo``), taken by a wrapper around the testbench, is the same
in value and time as on the RTL of release 1.1 in every run. In the
hold-share run the gated RTL's 9,825 core flops (eight more, the read
flags) take 3,246 clock pulses a core edge, 3,055 fewer. At about 3 uW a
flop that is an estimated 9.2 mW less in the register clock pins at
typical, before the clock tree below the gates, which stops with them. The
sign-off power of the 1.2 database will give the figure. The unit
testbenches of the gates are described in the chip test document (Clock
gate testbenches).

The flow's synthesis of the gated RTL (``make synth``, counted after the
floorplan stage removes the synthesis buffers) has 80,823 cells and 10,221
flops, against 81,268 and 10,213 for release 1.1. The hold multiplexers
that went away outweigh the 15 gate cells and the read flags: the
dispatcher has 515 cells fewer and the crossbar 34 more. Each gate is one
``sg13g2_slgcp_1``, 18 in all with the lanes' idle gates. That synthesis
also contains the IDCODE tie cells of ``jtag_tap`` (8 cells more in the
TAP).

Revision 2
==========

Revision 2 is a functional change made in metal only. It starts from
release 1.2's final database, reuses its base masks, and reconnects spare
cells and the IDCODE version ties that release 1.2 placed. No cell is added,
removed, moved or resized. Its sign-off level is ``ossining_chip_rev2``
(``signoff/ossining_chip_rev2.toml``), with release 1.2's limits, corners and
modes and a frozen table that holds the ports, pins, outline, clock tree,
base layers and the supply grid's TopMetal layers.

.. list-table:: Function changed in revision 2
   :header-rows: 1

   * - behaviour
     - release 1.2
     - revision 2
   * - status counter event and a clearing write to its address in one cycle
     - the clear wins; the counter reads 0 and the event is lost
     - the counter reads 1 after that cycle; saturation at 0xFFFF stays
   * - register 0x1F (``version``)
     - 0x0001
     - 0x0002
   * - IDCODE
     - ``0x105B0001``
     - ``0x205B0001`` (version field 2)

Nothing else changes: pins, pinout, clocks, modes, scan chains and their
order, test access and budgets are release 1.2's.

The RTL, model and test changes were patches under ``eco/rev2/``, which
``make rev2-src`` applied to a copy of the sources in ``build/rev2/src/``,
so that the same commit built release 1.2 as well. Commit 8de7a20 holds
them and builds release 1.3; revision 3 folded them into the sources.

Gates
-----

Synthesis left few RTL names on the combinational nets, so
``eco/rev2/find_nets.py`` finds each net by its function: it simulates the
final netlist's logic from 8,192 random vectors on every register output
and port, takes every net that equals the wanted term on all of them, and
keeps those that read no other inputs than the term and equal it on every
combination of them. Sign-off's equivalence checks then prove the changed
netlist against the resynthesized patched RTL.

A clear already forces all 16 bits of a counter to zero, so only bit 0 of
each counter changes. Each counter's clear term (the clearing write decoded
for its address) and its inverse exist as nets, and so does each event.
Bit 0's new next state takes the event while the clear term is high, and
the old next state otherwise. A spare group serves two counters, one with
its mux and one with its two nand2 and an inverter:

.. list-table:: Bit 0 of a counter
   :header-rows: 1

   * - cells
     - next state of bit 0
   * - ``mux2_1``
     - clear term ? event : old next state (with the inverse of the clear
       term as select and the inputs swapped where that net is nearer or
       the clear term's net already drives the kit's limit of eight loads)
   * - ``nand2_1``, ``inv_1``, ``nand2_2``
     - !(!old next state & !(clear term & event))

The read of 0x1F changes only in the two register data bits that a load of
0x1F sets. Neither the 0x1F decode nor the read data exist as nets, but the
two halves of the decode do (address bits 7:4 not 1, and bits 3:0 not
0xF). One spare group gives the five gates:

.. list-table:: Read of register 0x1F
   :header-rows: 1

   * - cell
     - function
   * - ``nor2_1``
     - match, the address is 0x1F
   * - ``nand2_1``
     - keep, low when a read of 0x1F loads the register word
   * - ``mux2_1``
     - bit 0 is the old next state while keep is high, else its tied input (0)
   * - ``inv_1`` and ``nand2_1``
     - bit 1 is the old next state while keep is high, else 1

The IDCODE version ties trade nets: ``u_version_tie_0`` (tie-high) now
drives bit 1's net and ``u_version_tie_1`` (tie-low) bit 0's, so the field
reads 2.

Spare cells used
----------------

The 0x1F gates come from the group nearest the two register data flops.
The counters then take slots (a group's mux, or its two nand2 and an
inverter) by the assignment whose longest distance from slot to bit-0 flop
is shortest, a matching under a rising limit. The ten bit-0 flops lie
within 300 by 150 um of each other on the spare grid's 170 um pitch, so
five groups serve them, with 253 um the longest distance (nearest first
had reached 432 um, and its long nets broke antenna rules). Distances are
from the driving cell's centre to the load's centre, Manhattan, as the ECO
stage reports them (``build/rev2/reports/spare_cells_used.txt``).

.. list-table::
   :header-rows: 1

   * - spare cells
     - drive
     - distance (um)
   * - ``spare_75``: ``nor2_1``, ``nand2_1``, ``inv_1``
     - the 0x1F gates of the same group
     - 3.4 to 10.1
   * - ``spare_75_mux2_1`` / ``spare_75_nand2_2``
     - ``register_data[0]`` / ``register_data[1]``
     - 74.2 / 86.3
   * - ``spare_66``: ``nand2_1``, ``inv_1``, ``nand2_2``
     - counter 0x10, bit 0
     - 219.7
   * - ``spare_66_mux2_1``
     - counter 0x11, inverse clear term
     - 246.7
   * - ``spare_79``: ``nand2_1``, ``inv_1``, ``nand2_2``
     - counter 0x12
     - 252.9
   * - ``spare_76``: ``nand2_1``, ``inv_1``, ``nand2_2``
     - counter 0x13
     - 223.1
   * - ``spare_74``: ``nand2_1``, ``inv_1``, ``nand2_2``
     - counter 0x14
     - 199.8
   * - ``spare_74_mux2_1``
     - counter 0x15
     - 235.7
   * - ``spare_78``: ``nand2_1``, ``inv_1``, ``nand2_2``
     - counter 0x16
     - 205.7
   * - ``spare_78_mux2_1``
     - counter 0x17, inverse clear term
     - 92.3
   * - ``spare_79_mux2_1``
     - counter 0x18, inverse clear term
     - 205.3
   * - ``spare_76_mux2_1``
     - counter 0x19, inverse clear term
     - 214.6

That is 29 spare cells of 909 in six of the 101 groups. Spare inputs that
the change leaves unused stay on their tie cells, and the outputs of the
unused spares stay open.

Revision 3
==========

Revision 3 is a new set of masks with revision 2's function, on the level
``ossining_chip`` with release 1.2's limits, outline, pins, pinout, clocks,
modes, test access and budgets. The version register 0x1F reads 0x0003 and
the IDCODE ``0x305B0001``, from two tie-high and two tie-low version cells,
so a later metal change can still set any version. The spare cell groups
are release 1.2's, all free. The scan chains keep their count, balance and
lockup latches, in the order of revision 3's placement.

Lane cost row register
----------------------

The cost row is registered between the fill row select and the auction
(section Lanes, cycle budget), which adds one cycle a group: a full group
takes 73 cycles at most (budget 80) and a one-cluster group 10 (budget 17).
With ideal clocks on revision 3's placement the half before the register
has +1.14 ns of slack at slow in its worst lane and the half after it
+3.41 ns, so the lanes close without clock skew.

Core clock tree
---------------

The clk_core pad's output net drives one ``buf_16`` root buffer, 50 um from
the pad, and two ``buf_16`` repeaters carry it to the tree builder's roots
at the core centre. Each of the 18 clock gates takes its clock from a
branch of its own below the root buffer. The stage measures the median
arrival of each gate's registers against the median of the ungated ones
and rebuilds a branch that misses by more than 80 ps, so the gated subtrees
are balanced by where and how their branches are tapped, with no buffer
added for delay alone. The SRAM clock pins stay out of that balancing and
keep their own branches with 0.25 to 1.0 ns of lead at slow and at fast.
Leaves are ``buf_4``; a leaf whose pins see over 110 ps at slow on
placement parasitics becomes a ``buf_8``, and a leaf net too wide for a
``buf_8`` gets a ``buf_4`` beside its far pins. After routing, the last
ECO stage gives every register or SRAM clock pin still over 130 ps at slow
a ``buf_8`` of its own beside it (pins of one net within 100 um share
one), so no such pin sees over 150 ps at slow. No register is clocked
ahead by a branch of its own, and no ``buf_1`` stands on a clock net.

.. list-table:: Revision 3's core clock tree, on its placement (clock tree stage report)
   :header-rows: 1

   * - figure
     - value
   * - loads of the clk_core pad net
     - the root buffer alone
   * - gated register medians against the ungated median (3.076 ns at slow)
     - -0.125 to +0.045 ns
   * - lane skew at slow, lanes 0, 1, 2
     - 0.150, 0.343, 0.150 ns
   * - SRAM lead at slow / at fast
     - 0.67 to 0.83 / 0.33 to 0.44 ns
   * - worst register or SRAM clock pin slew at slow
     - 100 ps
   * - clock buffers
     - 1,648 ``buf_4``, 826 ``buf_8``, 146 ``buf_16``

Revision 4
==========

Revision 4 is a new set of masks on the level ``ossining_chip``, with
revision 3's limits, outline, pins, pinout, clocks, modes, test access and
budgets, built by the same flow. Its function differs from revision 3's in
the pairing of frames and in two status counters.

.. list-table:: Function changed in revision 4
   :header-rows: 1

   * - behaviour
     - revision 3
     - revision 4
   * - unexpected front marker before a held front frame's number
     - no effect; three such frames fill the front queue and stop the front
       writer until the back side passes the held frame
     - frees the held frame at once (withdrawn in revision 5)
   * - accepted marker not after its own side's ``passed``
     - no effect on the other side
     - frees the other side's held frames beyond it
   * - front and back numbers exactly 32768 apart
     - neither side is after the other, and both writers stall
     - the back number is the later one
   * - ``window_overflow`` (0x18)
     - counted out one a cycle through a 10-bit backlog, which wraps above
       1023 and trails its frame by up to some 10,000 cycles
     - counted as the window is scanned, up to two a cycle
   * - ``back_frames_unmatched`` (0x17)
     - one a cycle
     - up to two a cycle
   * - register 0x1F (``version``)
     - 0x0003
     - 0x0004
   * - IDCODE
     - ``0x305B0001``
     - ``0x405B0001``

The version ties are one tie-high and three tie-lows, so a later metal change
can still set any version.

Revision 5
==========

Revision 5 is a new set of masks on the level ``ossining_chip``, with
revision 4's limits, outline, pins, pinout, clocks, modes, test access and
budgets, built by the same flow. Its function differs from revision 4's in
the pairing of frames only.

.. list-table:: Function changed in revision 5
   :header-rows: 1

   * - behaviour
     - revision 4
     - revision 5
   * - places of the front queue
     - four, and a front frame opens only while fewer than four front
       frames wait, so a held frame and three discarded frames behind it
       stop the front writer until the back side passes the held frame
     - eight; a held oldest frame with seven released frames behind it and
       a free front slot is freed (section Pairing frames)
   * - unexpected front marker before a held front frame's number
     - frees the held frame at once
     - no effect on held frames
   * - frames that the other side accepts after a side's numbering has gone
       back
     - held as usual, so frames of the old numbering that reach a stalled
       writer after the restart stall it again and are later matched with
       frames of the new numbering
     - freed at their markers until that side's own numbering goes back or
       the restarted side reaches its old ``passed`` (section Pairing
       frames)
   * - register 0x1F (``version``)
     - 0x0004
     - 0x0005
   * - IDCODE
     - ``0x405B0001``
     - ``0x505B0001``

The version ties are two tie-highs and two tie-lows, so a later metal change
can still set any version.

Revision 6
==========

Revision 6 is a new set of masks on the level ``ossining_chip``, with
revision 5's limits, outline, pins, pinout, clocks, modes, test access and
budgets, built by the same flow. Its function differs from revision 5's in
the pairing of frames after a restart only.

.. list-table:: Function changed in revision 6
   :header-rows: 1

   * - behaviour
     - revision 5
     - revision 6
   * - frames that a side accepts after the other side's numbering has gone
       back
     - freed at their markers until the side's own first restart, or until
       the restarted side accepts a marker at or after the side's ``passed``
       at the restart, so frames of the old numbering that come later, and
       those of a middle numbering after a double restart, are held and can
       be matched with frames of another event
     - freed at their markers while the side owes restarts, counted for each
       restart of the other side that it has still to make (section Pairing
       frames)
   * - restart at a side's second accepted marker after reset
     - treated like any other restart
     - sets no count, since it corrects a corrupted first marker, so the
       other side is never left owing a restart that it will not make
   * - register 0x1F (``version``)
     - 0x0005
     - 0x0006
   * - IDCODE
     - ``0x505B0001``
     - ``0x605B0001``

The version ties are two tie-highs and two tie-lows, so a later metal change
can still set any version.

Revision 7
==========

Revision 7 is a new set of masks on the level ``ossining_chip``, with
revision 6's limits, outline, pins, pinout, clocks, modes, test access and
budgets, built by the same flow. Its function differs from revision 6's in
section Pairing frames only: skips and returns, restart numbers, owed
restarts and the held frames that a restart keeps.

.. list-table:: Function changed in revision 7
   :header-rows: 1

   * - behaviour
     - revision 6
     - revision 7
   * - restart with neither side owing
     - sets a count on the other side only if that side's ``passed`` is
       after the restart marker, and never at a side's second accepted
       marker after reset, so frames of a numbering that the restarting side
       has left can be held and matched, and the other side's same restart
       later sets a count that no restart pays
     - answers the other side's unanswered latest restart of the same
       restart number and sets no count, or else sets a count once the
       other side has passed any number (at a side's second accepted
       marker, once the other side is at or after the side's first marker)
   * - accepted marker not after the side's ``passed`` but after the number
       that it keeps from before a skip
     - a restart
     - a return: no restart, no count
   * - restart that answers the other side's latest restart, or that its
       side makes when it owed exactly one
     - frees the other side's held frames with numbers after its marker
     - keeps them
   * - marker accepted right after an unexpected one by a side that owes,
       not after the other side's latest restart number
     - an ordinary frame, freed while the side owes
     - a restart hidden by a lost marker, which pays one count
   * - register 0x1F (``version``)
     - 0x0006
     - 0x0007
   * - IDCODE
     - ``0x605B0001``
     - ``0x705B0001``

The version ties are three tie-highs (bits 28 to 30) and one tie-low.

Revision 8
==========

Revision 8 is a new set of masks on the level ``ossining_chip``, with
revision 7's limits, outline, pins, pinout, clocks, modes, test access and
budgets, built by the same flow. Its function differs from revision 7's in
section Pairing frames only: restart answers, returns, corrupted numbers
ahead, the end of a kept number and withdrawn restarts.

.. list-table:: Function changed in revision 8
   :header-rows: 1

   * - behaviour
     - revision 7
     - revision 8
   * - restart whose number is one apart from the other side's unanswered
       latest restart, as when the marker of its first frame is lost
     - answers nothing, so a later restart can answer the stale one and
       leave a count that no restart pays
     - answers it, unless its side owes more than one restart
   * - accepted marker not after the side's ``passed``, after the kept
       number and below the tally, after a near skip
     - a return
     - a restart
   * - accepted marker that skips or goes back, while a number is kept, to
       more than 256 after the tally
     - a skip whose frame is held, or a return, so two corrupted pairs
       ahead can hold both slots and stop the writer
     - a corrupted number ahead, whose frame is freed at its marker
   * - end of a kept number
     - once the other side's ``passed`` is at or after the side's own
     - once the other side has reached the skip's marker or the latest
       marker ahead, a side that keeps a number after a far skip counting
       as at its kept number
   * - restart whose side's next accepted marker reaches the tally of the
       numbering before it
     - stays, with the count it set
     - withdrawn, with the counts and latest restarts returned
   * - register 0x1F (``version``)
     - 0x0007
     - 0x0008
   * - IDCODE
     - ``0x705B0001``
     - ``0x805B0001``

The version ties are one tie-high (bit 31) and three tie-lows.
