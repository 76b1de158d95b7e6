===================================
Power pass in the post-route ECO
===================================

Once timing closes, cells on paths with slack to spare can be sized down.
The post-route ECO gains a pass for this (``power`` in ``flow/eco.tcl``),
which runs ``repair_timing -recover_power 100`` with the ECO's setup margin
of 0.2 ns and then repairs hold. It stands after the shift pass and ahead
of the second functional pass, which repairs any slew and setup that the
sizing costs, and the weak-driver pass stays last::

   ECO_PASSES = func:eco_scan:eco_func shift:eco_func:eco_shift power:eco_shift:eco_power func:eco_power:eco_func2 \
     paths:eco_func2:eco

Trials
======

Each trial ran the pass up to its repair, without the reroute, on
``eco_func2.odb`` of release 1.1 with its extraction (3 threads, about 8
minutes, outside make). The slew and capacitance misses are those of
``report_check_types`` at slow on the flow's extraction, 40 on that
database.

.. list-table::
   :header-rows: 1

   * - pass as tried
     - cells at a smaller size
     - slew and capacitance misses
     - setup / hold WNS (ns)
   * - recovery alone
     - 1,985, of them 301 buf_8 and buf_16 turned into ``dlygate4sd3_1``
     - not counted
     - -0.107 / 0.050, as before
   * - delay cells barred, then ``repair_design``
     - stopped: ``RSZ-0074`` (failed to build tree from global routes)
     - not run
     - not run
   * - delay cells barred
     - 1,997, of them 337 buf_8 and 86 buf_16 turned into buf_1
     - 759
     - -0.107 / 0.050
   * - delay cells barred, drivers of pins over a limit restored (kept)
     - 1,657 (2,512 resizes, 340 drivers given their old size back)
     - 40
     - -0.107 / 0.050

The recovery does not hold the slew and capacitance limits. Barred from
delay cells, it still took long-net buffers down to buf_1. The kept pass
reads the violators after the recovery and gives every driver on a net
with a pin over its limit its old size back. A second round found nothing
more. The largest groups left sized down are 444 buf_2, 236 buf_4 and
167 buf_8 to buf_1, and 434 nand2_2 to nand2_1.

Not yet judged
==============

The trials did not reroute or extract the changed nets, so the pass's
routed slack and its power saving come from the release 1.2 run, where it
follows the shift pass. The saving is small by construction: logic and
register data together drew 6.5 mW of release 1.1's 105.5 mW (record
"Power by group and unit of release 1.1").
