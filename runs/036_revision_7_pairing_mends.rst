=============================
Revision 7 pairing mends
=============================

``make gds NUM_CORES=8`` on commit ee276cb, whose RTL carries the mends of
cases A to C (design review, R7-1 to R7-3) and whose flow is that of
commit d6f5b6b, ran from an empty build folder in a clean clone. The build
stopped once, when the machine's session ended during the first functional
ECO pass; ``make gds`` in the same clone then took every finished stage
from the folder by content hash and went on from the scan-reordered
database. Stage figures below are the flow's own reports
(``build/chip/reports``); sign-off has not judged this layout.

Global route
============

The gate passed with no overflow (``build/chip/groute_gate.txt``):

.. code-block:: text

   func     slow  setup wns   -0.005 ns  hold wns    0.184 ns
   shift    slow  setup wns    0.328 ns  hold wns    0.101 ns
   capture  slow  setup wns    0.172 ns  hold wns    0.184 ns
   bist     slow  setup wns   -0.005 ns  hold wns    0.184 ns
   groute gate: pass

Against the build of cda26bf's RTL with the same flow (func and bist
-0.182 ns, capture +0.158 ns, run record "Capture setup in the flow"),
func and bist are 0.18 ns better; the mends change a few dozen cells of
``frame_control``, so the difference is placement noise around the
dispatcher paths rather than a result of the RTL.

Detailed routing and ECO passes
===============================

Detailed routing ended with no violation. Each ECO pass extracted the
routed database and wrote its summary (setup at slow, hold at slow and
fast, in ns):

.. list-table::
   :header-rows: 1

   * - pass (summary written, UTC)
     - setup
     - hold slow / fast
     - clock pins over 150 ps at slow
   * - func (15:28)
     - +0.184
     - 0.161 / 0.045
     - 7, worst 189 ps
   * - capture (16:33)
     - +0.164
     - 0.190 / 0.047
     - 7, worst 192 ps
   * - ECO passes done (17:02)
     - +0.197
     - 0.187 / 0.054
     - 7, worst 192 ps
   * - late (17:15)
     - +0.197
     - 0.187 / 0.054
     - 7, worst 192 ps
   * - clock (17:47)
     - +0.197
     - 0.187 / 0.055
     - 7, worst 192 ps
   * - final (18:02)
     - +0.197
     - 0.187 / 0.055
     - 7, worst 192 ps
   * - test (18:30)
     - +0.197
     - 0.175 / 0.052
     - 7, worst 192 ps

The first functional pass extracted at +0.184 ns where the build of
cda26bf's RTL had read -0.336 ns. The GDS was written at 18:36 UTC with
its fill (Metal1 to Metal5, TopMetal1 and TopMetal2).

Own checks
==========

``make signoff SIGNOFF_FLAGS=--record`` started at 19:19 UTC on a clean
clone of commit a55ff66 (the same RTL, flow and constraints), with the
build folder of this run. Its first own check, ``check_clocks`` on the
final database, failed: 7 of 10,882 register and SRAM clock pins have a
slew over the 150 ps limit at slow, worst 192 ps at
``u_core/u_bank_back_1/byte_mismatch[5]`` (``reports/check_clocks_final_rev7.txt``).
The same 7 pins read over the limit from the first ECO pass on, and the
clock ECO pass did not bring them under it; run record "Clock leaf stage
and revision 7 sign-off" gives their cause and the stage that mends it.
That sign-off run died with the machine's session. Insertion of ``clk_io``
is 3.068 ns against its 3.5 ns limit, and the SRAM clock advance at slow
is 0.596 to 0.805 ns, inside 0.250 to 1.000 ns. The scan chain and top
layer checks passed.
