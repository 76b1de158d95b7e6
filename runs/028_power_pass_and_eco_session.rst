==================================
Power pass and shared ECO session
==================================

Release 1.2's post-route power pass (``repair_timing -recover_power`` on
paths with slack, ``ECO_MODE=power``) left -0.151 ns, and the functional
pass after it stopped inside ``repair_timing`` with GRT-0703, so the power
pass stayed out of the release flow with its cause untraced. Separately,
``flow/eco_clock.tcl`` repeated the ECO session of ``flow/eco.tcl``
(design review R1.2-3). This record traces the stop, gives the fix, and
shows that the shared session changes nothing.

GRT-0703
========

The functional pass was run again on release 1.2's ``eco_power.odb`` (4
threads) with the resizer's unbuffer debug output and a catch around
``repair_timing``. It stopped at iteration 377 after 153 s, where release
1.2's record run stopped::

   [DEBUG RSZ-unbuffer_move] ACCEPT UnbufferMove read_data_buffer_414/X: Removed buffer read_data_buffer_414
   [DEBUG RSZ-unbuffer_move] remove_buffer u_core/u_point_fifo/port_data\[30\] (input net) - read_data_buffer_414 (sg13g2_buf_1) - read_data_buffer_414_net (output net)
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

It was the pass's first buffer removal. The buffer drives the point FIFO's
read data bit 30, and the power pass had sized it from ``buf_8`` down to
``buf_1`` in place. GRT-0703 comes from the global router's net merge when
a buffer is removed: ``global_route -start_incremental`` on a routed
database builds no routes from its guides (``grt::write_segments`` in the
failing session wrote an empty file), and the merge needs segments at the
buffer's two pins. With both pins in one gcell it takes another path and
works; ``read_data_buffer_414`` has its input in gcell (254, 86) and its
output in (255, 86).

.. list-table:: ``remove_buffers`` in a bare incremental session
   :header-rows: 1

   * - database
     - buffers
     - pins in
     - result
   * - ``eco_shift.odb``, before the power pass
     - ``read_data_buffer_414`` (still ``buf_8``) and three others
     - two gcells
     - GRT-0703
   * - ``eco_shift.odb``
     - three others
     - one gcell
     - removed
   * - ``eco_power.odb``, guides loaded first
     - ``read_data_buffer_414``
     - two gcells
     - removed

About 4,900 of 22,300 two-pin buffers have their pins in two gcells. The
power pass did not break the routing; it made ``buf_1`` buffers cheap
enough that the functional pass chose to remove one, and release 1.2's
first functional pass had removed none. The functional pass now repairs
setup with ``-skip_buffer_removal``. Its repair log on release 1.2's
``eco_scan.odb`` equals release 1.2's up to the slack after repair (+0.169
and 0.051 ns), apart from the move list that no longer names the unbuffer
move. Loading the guides into the router at the session's start was the
other fix considered; it rewrites the guides of every pass, so it was not
taken.

Power pass on release 1.2
=========================

The functional pass on ``eco_power.odb`` with the fix ran through in 29.7
minutes on 4 threads (extraction 2.1 minutes), with 120 cells resized, 13
buffers, 22 pin swaps, 3 hold buffers, 500 nets routed again, 35 diodes,
and no DRC marker or antenna fault.

.. list-table:: Release 1.2 databases, flow's own extraction at slow and fast
   :header-rows: 1

   * - database
     - setup at slow (WNS / TNS)
     - hold at slow / fast
     - slew and capacitance misses off the pads
   * - ``eco`` (release 1.2, the shift pass's output)
     - +0.061 / 0.0 ns
     - 0.124 / 0.051 ns
     - 5
   * - ``eco_power``
     - -0.151 / -0.9 ns
     - 0.116 / 0.043 ns
     - 14
   * - functional pass after it, fixed
     - +0.099 / 0.0 ns
     - 0.123 / 0.051 ns
     - 0

Power on the sign-off workload at typical, estimated by
``flow/power_estimate.tcl`` with placement parasitics (not sign-off's
figure): 61.00 mW before the power pass, 60.92 mW after it and 60.94 mW
after the functional pass, a saving of about 0.06 mW. Setup and hold
close after the reroute, so the power pass and a functional pass after it
join ``ECO_PASSES`` for revision 3. Register clock pins over 150 ps at
slow went from 226 to 234 across these passes on release 1.2's tree.

Shared ECO session
==================

``flow/eco_session.tcl`` holds what every ECO pass shares: the database,
the mode's SDC, derates, wire RC, dont_use, layers, the snapshot of cells
and nets, the incremental global route, the parasitics and the slack
before repair. Its ``finish_eco_pass`` proc closes a pass: slack after
repair, legalization, wires of the changed nets removed, the end of the
incremental route, detailed routing and the antenna loop, the DRC and
antenna gates, fillers and the database. ``flow/eco.tcl`` and
``flow/eco_clock.tcl`` hold only their repairs, and the ECO stages'
content hashes name the shared file.

The session file was inlined into each script and diffed against the old
scripts with comments and blank lines dropped; the differences are the
order of ``set mode``, an SDC table entry for the clock pass that reads
the same functional SDC, ``legalize_changed`` defined earlier, and the
closing steps running inside a proc. The new ``eco_clock.tcl`` run on
release 1.2's ``eco_late.odb`` (4 threads, 47.7 minutes) wrote a database
byte for byte equal to release 1.2's ``eco_clock.odb`` from 10 threads,
with the same log once times and memory are dropped (1,084 lines) and the
same extraction, DRC, antenna, setup and hold reports.

Not run: the power pass itself was not run again, the late and final
passes after the new functional pass were not run on release 1.2, and
the saving was not measured by sign-off.
