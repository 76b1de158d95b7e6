=========================================
Last setup endpoint by a late ECO pass
=========================================

After the four passes of the post-route ECO (record "Shift hold and long
nets in the post-route ECO") one endpoint missed setup in func, capture and
bist at slow: lane 0's auction, ``fill_row[3]`` to ``price[41]``, by
0.006 ns on the flow's extraction and 0.0056 ns in sign-off. The path is 50
levels through the lane's cost row into the auction's price update. Its
slowest stage was the xnor2_1 ``_5286_`` of the cost row:

::

   Fanout  Cap    Slew   Delay  Time
        3  0.034  0.464  0.435  6.083 ^ u_cost_row/_5286_/Y (sg13g2_xnor2_1)
        2  0.015  0.114  0.301  6.384 ^ u_cost_row/rebuffer48573/X (sg13g2_buf_1)

The gate has no larger drive in the library, and the paths pass had not
buffered it on ``eco_func2``, where the path still met setup; the two
buffers of that pass moved the miss onto it.

Change
======

The ECO gained a stage of late passes (``ECO_LATE_PASSES`` in the Makefile,
``eco.odb`` to ``eco_late.odb``, read by ``flow/finish.tcl``). It runs the
same ``flow/eco.tcl`` in paths mode: a buf_4 beside every single-drive gate
with over 0.4 ns of output slew on a path that misses setup. The stage has
its own content hash, so adding a pass reruns only that pass and not the
four before it. On this database the pass buffered one driver,
``_5286_`` (report ``reports/eco_late_weak_drivers.txt``), and rerouted 2
nets.

Result
======

Flow's extraction at slow in func (``reports/eco_summary.txt`` and
``reports/eco_late_summary.txt``), ECO on 10 threads, make eco and make gds
on the files of this commit:

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS / TNS (ns)
     - hold slow / fast (ns)
     - router markers
   * - ``eco`` (four passes)
     - -0.006 / -0.0 (1 endpoint)
     - 0.094 / 0.050
     - 0
   * - ``eco_late`` (paths, 0.4 ns)
     - +0.006 / 0.0
     - 0.094 / 0.050
     - 0

The same endpoint stays the worst, now at +0.006 ns; the next is +0.054 ns.
The xnor2_1 now drives 0.015 pF at 0.250 ns and the buffer the three loads
at 0.284 ns.

The repair predicted +0.054 ns and the routed result gave +0.006 ns. The
new buffer was inserted at the xnor2_1's location and legalized 36 um east
and 15 um north of it (the lane's rows are full at 86% utilization), away
from ``rebuffer48573``, which sits 52 um west of the driver, so both nets
are longer than the estimate took them to be. A run of the same pass on 6
threads outside make gave the same slack.

A sign-off run of slack and electrical on this database, with the setup
pending row still in place (``runs/reports/signoff_quick_late_eco.txt``),
gives setup +0.006408 ns and hold 0.050367 ns, electrical 37 of 37 items,
and asks for the setup row to be removed, which this commit does.

Not checked
===========

The margin of 6 ps is small. The whole sign-off of the result is the record
run of ``make signoff`` (README, State). The kit's extra DRC rules on the new GDS
are a separate run (``make drc-extra``).
