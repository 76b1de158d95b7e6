========================
Revision 8 pairing mends
========================

Revision 8's RTL (commits 41b11aa, 2421743 and 8c46fed) mends four streams
of legal input on which release 1.8 loses every later frame of one side or
stalls a port. This record gives their causes, the runs that shaped the
mends, and the state of the layout of commit 8c46fed.

The four cases
==============

Each case sends four clusters a frame, the same on both sides, each step
once the chip is quiet or 3,000 ``clk_io`` cycles after the one before,
and fails the same way with the sides swapped.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.8's output
     - cause
   * - A: both sides restart to 59 from 100, one side's marker 59 lost,
       later both again
     - every front trailer after the second restarts unmatched
     - the lost marker gives that side's restart the number 61 against the
       other side's 60, so it pays its count and answers nothing, and the
       stale restart 60 is answered later by the wrong one
   * - B: one side's marker 98 lost, then both front-ends restart to 99
     - the new front 100 matched with the old back 100, then every front
       trailer unmatched
     - the side keeps 97 from the skip at 100, and the restart's second
       100 is after 97, so it is taken for a return
   * - C: markers 4 and 5 of one side corrupted to 1 and 2, then 6 and 7
     - every front trailer from 7 on unmatched
     - marker 2 is a restart with nothing to answer and leaves the other
       side a count that it never pays
   * - D: markers 4 to 7 of one side corrupted to 1000, 1001, 2000 and
       2001, then 8 and 9
     - that side's writer stops with frames 1001 and 2001 held
     - both frames are held for numbers that the other side reaches about
       a thousand frames later, and the return at 9 is never reached

The mends are the rules of the design specification (Pairing frames):
restarts answer one apart, a side's tally counts the markers since the
number that it keeps, a return after a near skip must reach the tally, a
marker that skips or goes back to more than 256 after the tally is a
corrupted number ahead whose frame is freed at its marker, a side that
keeps a number after a far skip counts as at its kept number, and a
restart whose next accepted marker reaches the tally of the old numbering
is withdrawn.

Runs that shaped the rules
==========================

The drafts before commit 41b11aa ran on the ``frame_control`` unit
testbench as it stood, whose own model still had
release 1.8's rules, so only its directed scenarios and the recovery and
stall checks of its random rounds could be read. Each row is one rebuild
of that testbench on a changed RTL.

.. list-table::
   :header-rows: 1

   * - RTL change
     - recoverable rounds recovered
     - what the failing rounds showed
   * - release 1.8's RTL
     - 80 of 83
     - rounds 273, 304 and 379 stall a writer on two corrupted pairs ahead
   * - tally, further skips freed, withdrawal by the tally, answers one
       apart
     - 61 of 89
     - directed "half range restart" stalls: a restart by half the range
       reached the old tally in serial arithmetic and was withdrawn;
       round 4 ends owing 3, a return after a run of discarded front
       frames, whose markers the tally counts, taken for a restart
   * - withdrawal also after the old ``passed``; the tally only after a
       near skip (up to 16 numbers past the tally in this draft)
     - 72 of 84
     - round 379 stalls on three corrupted pairs; round 381 loses its kept
       number at the first skip's marker while a later pair is still
       ahead; rounds 71 and 167 withdraw a restart at a corrupted pair
       ahead
   * - markers ahead (64 numbers past the tally) freed, renewing the
       number to reach; withdrawal no further past the tally
     - 85 of 88
     - rounds 143, 217 and 371 lose the kept number when the other side's
       own corrupted pair ahead moves its ``passed`` past the skip marker
   * - a side kept after a far skip counts as at its kept number
     - 93 of 95
     - round 332: a restart of a side that owed two answered the other
       side's second restart
   * - no answer from a side owing more than one, and the changes below
       (commit 41b11aa)
     - 93 of 95
     - rounds 31 and 229, classed recoverable by the old model, end owing
       one after restarts hidden in runs of corrupted markers

The top-level ``test=markers`` run then failed twice on 41b11aa's drafts:
the case ``trailers`` lost frames 102 and 103 after a jump from 1 to 101,
in step after a far skip, so only a marker that skips or goes back can be
a number ahead; and part 3 (frame 91 after five discarded frames) took 91
for a number ahead at a bound of 64, so the bound is 256. The reference
model then took a number ahead for no hidden restart, and 2421743 followed
it.

The unit testbench's model was then rewritten to the current rules (commit
0a20688). On 2421743 it passed every directed scenario and failed 5 of 400
random rounds, each with both sides restarting in one cycle one apart: the
restart with the lower number freed the other side's restart frame, though
rule 5 makes them answer each other. Its author also read the bound of 256
in serial arithmetic as holding markers about 32,500 below the tally.
Commit 8c46fed mends both, and the testbench passes on it.

.. list-table:: Before and after
   :header-rows: 1

   * - check
     - release 1.8's RTL
     - RTL of 8c46fed
   * - top-level ``test=markers``, parts 38 to 45 (cases A to D, each side)
     - 8 fail, 37 earlier parts pass
     - 45 of 45 pass
   * - ``frame_control`` unit testbench of 0a20688, directed scenarios
     - the 8 of cases A to D fail, the rest pass
     - 67 of 67 pass
   * - the same, random rounds
     - 265 of 400 fail (12,839 errors), 29 of 141 recoverable recovered
     - 163 of 163 recoverable recovered, 237 classed by stated limits,
       longest wait for a slot 4,006 cycles, 556 restarts withdrawn
   * - reference model tests
     - 112 (release 1.8's model)
     - 135 pass

The classes of the 237 rounds and their counts are in ``tb/pending``
(``restart_hidden_wholly``, ``middle_numbering_matched``,
``corrupted_pair_below``, ``restart_within_skip``,
``tally_extra_markers``, ``answer_other_numbering`` and
``kept_end_by_corrupted_passed``).

Sign-off's function checks (``signoff run --only
lock,design,bench,coverage,mutants``) passed on the tree of 8c46fed: bench
17 of 17, coverage 3 of 3, mutants 29 of 30 for all modules and 17 of 20
for control logic, with release 1.8's survivors 25, 101, 103 and 110
(``tb/pending``, ``mutants_top_level``). On 2421743 the draw had held a
mutant that leaves ``back_undo_other_unanswered`` out of the reset, which
survived; it is read only at a withdrawal, whose restart writes it first.

``bash .ci/run`` on a clean clone of commit c2ddcc4 with an empty home
folder passed all 16 steps (0 listed misses), among them the
``frame_control`` unit testbench (452 s) and the function checks (757 s).

Layout
======

``make signoff SIGNOFF_FLAGS=--record`` runs on commit 8c46fed in a clean
clone from an empty build folder, started at 18:15 UTC. Two earlier starts,
on dc0d3c0 (the RTL of 41b11aa) and on 2421743, were stopped in the clock
tree stage when the RTL changed. Placement finished at 18:32, and
``scripts/check_placed.tcl`` on its database held the floorplan and scan
targets:

.. code-block:: text

   core 2298.24 um square, utilization 57.0%
   chains 1354 1354 1354 1354 1354 1354 1354 1353
   lane 0 fence 766 x 777 um, 48.6% of its rows
   rest of the core 45.7% of its rows
   909 spare cells in 101 groups, 0.92% of the other cells
   check_placed: floorplan and scan targets held

Revision 7's chains held 1,331 or 1,332 flops each. The global route gate
passed at 19:46 with no overflow (``build/chip/groute_gate.txt``):

.. code-block:: text

   func     slow  setup wns    0.038 ns  hold wns    0.153 ns
   shift    slow  setup wns    0.264 ns  hold wns   -0.012 ns
   capture  slow  setup wns    0.151 ns  hold wns    0.153 ns
   bist     slow  setup wns    0.038 ns  hold wns    0.153 ns
   groute gate: pass

Detailed routing ended at 20:36 with no violation and 6.90 m of wire, and
the scan ECO stage started at 20:56. The ECO passes, the final database,
its own checks and sign-off have not run, so the last finished layout is
release 1.8's. Each ECO pass is now a make target of its own, so a build
that stops goes on from the last finished pass.
