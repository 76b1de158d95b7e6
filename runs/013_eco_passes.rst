=================================================
Shift hold and long nets in the post-route ECO
=================================================

The sign-off run of slack, clocks and electrical on the routed changed RTL
(record "Repair on global-route parasitics") left three classes open: hold
in shift mode (-0.112 ns at fast, the back port FIFO's ``write_gray`` into
its pointer synchronizer), 7 slew and 6 capacitance misses at slow, and one
setup endpoint 17 ps short in lane 0's auction. This record follows the
post-route ECO (``flow/eco.tcl``, ``flow/split_nets.tcl``, make eco) as it
was changed to close them.

Causes
======

* Shift hold. The ECO repaired hold in the functional SDC only. There the
  synchronizer inputs are crossings with a bound and no hold check, while
  the shift SDC clocks both sides from the scan clock, so their hold is seen
  in that mode alone. The shift-hold session of the global-route stage had
  left 5 ps at fast; routing took 0.11 ns more.
* Slew. The worst SRAM input, ``A_BIST_ADDR[0]`` of back bank 0, is driven
  by a buf_16 through 0.43 pF of wire that runs 670 um to two banks of a
  column (0.70 ns at the far pin against the macro's 0.5952 ns limit). The
  driver is already the largest buffer, so sizing (``flow/slew_drivers.tcl``)
  has nothing left, and the resizer's repair_design leaves the net as it is:
  its Steiner estimate of the net is shorter than the routed wire.
* Capacitance. Six flops and one buf_1 drive 0.30 to 0.32 pF against the
  0.3 pF default limit of the standard-cell library, on nets that reach
  across a bank column.

Changes
=======

* The ECO runs in passes, each on the flow's extraction of the database
  before it (``ECO_PASSES`` in the Makefile): a functional pass, a shift
  pass that repairs hold in the shift SDC only, a second functional pass,
  and a last pass for weak drivers on the paths that still miss setup.
* ``split_long_nets`` (functional passes): with the limits tightened to 90%
  (0.5357 ns on SRAM inputs, 0.9 of each output's capacitance limit as the
  Liberty gives it, 0.3 pF by default), every net still over is split: the
  loads more than 80 um from the driver move to a new buf_8 halfway between
  the driver and their centre, moved out of any macro it would fall on.
  Clock nets and pads are left alone.
* The setup margin of the functional passes rose from 0.1 to 0.2 ns.
* ``buffer_weak_path_drivers`` (last pass): on each path that misses setup
  at slow, a buf_4 beside every single-drive gate whose output slew is over
  0.4 ns takes over its loads.

Runs
====

All figures are at slow in func on the flow's extraction
(``reports/<stage>_summary.txt``, copied to ``runs/reports/eco_passes.txt``),
on the files of this commit, ECO on 10 threads.

.. list-table::
   :header-rows: 1

   * - database (pass)
     - changes
     - nets rerouted
     - setup WNS / TNS (ns)
     - hold slow / fast (ns)
     - core pins over a limit (slew, cap, fanout)
   * - ``eco_scan`` (routed, before the ECO)
     -
     -
     - -0.609 / -3.2
     - -0.032 / -0.001
     - 77, 11, 24
   * - ``eco_func`` (func)
     - 56 buffers by repair_design, 36 drivers sized, 56 nets split, 14
       setup buffers, 25 hold buffers; 0.142 ns predicted
     - 554
     - -0.106 / -0.4
     - 0.093 / 0.040
     - 1, 0, 3
   * - ``eco_shift`` (shift)
     - 8 hold buffers (shift hold -0.109 to 0.050 ns predicted)
     - 16
     - -0.106 / -0.4
     - 0.093 / 0.050
     - 1, 0, 3
   * - ``eco_func2`` (func)
     - 8 buffers by repair_design, 1 driver sized, 3 nets split, 8 setup
       buffers; 0.127 ns predicted
     - 103
     - -0.107 / -0.5
     - 0.094 / 0.050
     - 0, 0, 0
   * - ``eco`` (paths, 0.4 ns)
     - buf_4 after an xor2_1 (0.644 ns) and an a221oi_1 (0.449 ns) of lane
       0; -0.014 ns predicted
     - 4
     - -0.006 / -0.0 (1 endpoint)
     - 0.094 / 0.050
     - 0, 0, 0
   * - trial, paths at 0.3 ns (not kept)
     - the same and an o21ai_1 (0.336 ns)
     - 6
     - -0.051 / -0.1
     -
     -

Every pass ended with zero router markers and no antenna fault. The
output pads' ``pad`` pins into the board load (20 slew and 20 capacitance
entries in the flow's report) stay in every row; sign-off holds the board
load to the pad's own tables. The fanout entries of the flow count antenna
diodes, which sign-off leaves aside. All ten misses of ``eco_func2`` ran
through the xor2_1 of lane 0's cost row, which drives 48 fF to the next
buffer; buffering it and the a221oi_1 at the path's start took the path to
-0.006 ns. The paths pass was run three times on ``eco_func2``: at 0.4 ns
(-0.006 ns), at 0.3 ns (-0.051 ns), and at 0.4 ns again, which gave
-0.006 ns and the same two buffers, the database kept.

How the passes were run
=======================

The make target ran the eco_scan extraction, the func pass and the shift
pass (then written as ``eco``, renamed ``eco_shift`` with its SPEF, logs
and reports when the second func pass was added). The second func pass and
the paths pass ran by the Makefile's commands from a shell, with the
Makefile's variables, because the make target had no such passes yet. A
first run of the second func pass died when its script file was edited
during the run (a comment above the code); it was run again on the edited
file. The func and shift branches of ``flow/eco.tcl`` and
``split_long_nets`` are the same in every version these passes ran with;
only the header comment, the paths branch and the new procedure were added
between them. The stage's content hash was then written for the committed
files. A make from the committed files runs all four passes in one go.


Sign-off of the result
======================

A sign-off run of slack and electrical on this database (files of commit
6ce7dd4, ``runs/reports/signoff_quick_eco_passes.txt``) and then the record
run of ``make signoff`` on a clean checkout of commit f6fd84f
(``runs/reports/signoff_record_run_f6fd84f.txt``) agree:

* setup -0.0056 ns at slow in func, capture and bist, one endpoint (lane 0
  auction, ``fill_row[3]`` to ``price[41]``), the flow's -0.006 ns;
* hold met in every mode and corner, worst 0.050 ns at fast; shift hold
  0.094 ns at slow and 0.050 ns at fast (was -0.102 and -0.112 ns);
* electrical 37 of 37 items, no slew, capacitance or fanout miss (was 7
  slew and 6 capacitance misses at slow); the 20 output pads' board-side
  pins are held to their tables' range and not judged for slew;
* clocks, drc (main and density rules on the filled GDS) and lvs pass.

Not checked
===========

The flow reports timing after each pass in func only; shift hold after the
shift pass is given by the sign-off run. The second functional pass
predicted 0.127 ns of setup slack and its reroute ended at -0.107 ns; which
of its changed nets lost the difference was not traced.
