=====================================
Core clock tree of revision 3
=====================================

Release 1.2's core clock tree had three faults that metal could not fix
(design review R1.2-1, R1.2-2, R1.2-4): clock gates hung on the clock pad's
own output net, ``buf_2`` leaves that left 226 register clock pins over
150 ps at slow after routing, and the lanes' fill path closed by clocking
the fill registers 0.5 ns ahead and by 119 ``buf_1`` delay stages on lane
leaves. With the cost row register in the lanes (run record "Cost row
register in the lanes") revision 3's tree is built without any of them.

Changes in the clock tree stage
===============================

* A ``buf_16`` root buffer (``clkbuf_root_clk_core``) stands in the top row
  50 um from the pad's core-side pin and is the pad net's only load. Two
  ``buf_16`` repeaters carry its output to the tree builder's roots at the
  core centre. In release 1.2 the pad drove 1.3 mm of wire to those roots
  directly (0.28 pF, 742 ps of slew, 0.78 ns at slow).
* Leaves are ``buf_4`` (``buf_2`` before), and the builder's dummy loads
  are left out. A leaf whose pins see over 110 ps at slow on placement
  parasitics becomes a ``buf_8``, and a leaf net that a ``buf_8`` still
  cannot hold under that gets a ``buf_4`` beside its far pins. Release
  1.2's routed clock pins saw at most 1.30 times (31 ps over) their
  placement slew, so 110 ps keeps them under about 143 ps routed.
* Each core clock gate gets a branch of its own from a net below the root
  buffer (the root, its trunk, the register tree or the macro tree). The
  stage measures the median of each gate's registers against the ungated
  median and rebuilds a branch that misses by more than 80 ps, up to five
  rounds, from a delay model fitted to the branches built so far.
  Repeaters stand at least half the branch spacing apart, so none is there
  for delay alone.
* The fill branch clocked ahead (``FILL_CLOCK_ADVANCE_NS``) and the
  ``buf_1`` stages (``SKEW_*``) are gone.
* The SRAM clock pins stay off the balancing. Their lead at fast comes out
  at about half the lead at slow, so the slow lead is aimed at 0.72 ns
  (0.5 ns times the square root of the slow to fast register median
  ratio), which puts both corners around the planned 0.5 ns.
* The stage writes ``reports/cts_clock_report.txt``: the pad net's loads,
  each gate's miss, the lane trees' insertion and skew, the SRAM leads at
  slow and fast, clock pin slew, clock cells by master and the clock
  network's power at typical.

``scripts/check_clocks.tcl`` now extracts the routed chip as
``flow/extract.tcl`` does and fails on a register or SRAM clock pin over
150 ps at slow, on any load of the clk_core pad's net other than the root
buffer, on a ``buf_1`` on a clock net, and on an SRAM lead outside 0.25 to
1.0 ns at slow or at fast. On release 1.2's routed chip it fails with::

   FAIL 226 register and SRAM clock pins over 150 ps at slow, worst 158 ps at u_core/u_group_dispatch/_24308_/CLK
   FAIL the clk_core pad output drives 2 loads, not the root buffer alone: clkbuf_regs_0_clk_core, clkbuf_0_clk_core_in
   FAIL 119 sg13g2_buf_1 on clock nets, first skew_delay_59 skew_delay_13 skew_delay_102
   FAIL u_core/u_bank_back_1/u_macro/A_CLK advanced by 0.150 ns at fast, under half the planned 0.500 ns
   check_clocks: FAIL, 25 failures

Release 1.2 also missed the fast lead on all 22 core-side SRAM pins (0.13
to 0.23 ns), which its check did not judge.

Runs
====

The stage ran on release 1.2's placed database (old lane RTL, 4 threads)
while it was written, and then on revision 3's placement (``make cts``, 8
threads). Figures are at slow on placement parasitics unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 clock tree stage
     - revision 3 clock tree stage
   * - loads on the clk_core pad net
     - 2 tree roots, 1.3 mm of wire
     - the root buffer, 50 um
   * - ungated register median at slow
     - 3.196 ns
     - 3.076 ns
   * - gate medians against the ungated median
     - -0.330 to +0.302 ns (measured on its cts.odb)
     - -0.125 to +0.045 ns
   * - lane skew, whole lane, lanes 0, 1, 2
     - 0.85, 0.44, 0.92 ns (fill branches and delay stages included)
     - 0.150, 0.343, 0.150 ns
   * - SRAM lead at slow / at fast
     - 0.22 to 0.52 / 0.11 to 0.26 ns (its cts.odb)
     - 0.67 to 0.83 / 0.33 to 0.44 ns
   * - worst register or SRAM clock pin slew
     - 146 ps, 7,052 pins over 110 ps
     - 100 ps, none over 110 ps
   * - clock buffers by master
     - 1,348 buf_2, 291 buf_4, 750 buf_8, 135 buf_16, 119 buf_1, 958
       dummy loads
     - 1,648 buf_4, 826 buf_8, 146 buf_16
   * - clock network power at typical, workload activity
     - 13.9 of 60.9 mW (its cts.odb)
     - 14.50 of 61.90 mW
   * - setup at slow after the stage's repair
     - -0.283 ns (``sp_data[0]``)
     - -0.240 ns (``sp_data[7]``); no lane path fails
   * - hold at slow / fast after the stage
     - 0.049 / 0.037 ns
     - 0.040 / 0.043 ns, 208 hold buffers
   * - stage time
     - 1 h 44 min (release 1.3's timed run)
     - 10 to 11 minutes

The clock power comes from a second OpenROAD session on the stage's
database with the typical corner alone, since adding the typical corner
inside the stage's session crashed it; the clock buffers take the activity
of their clock or of the gate above them, because the tree's cell names
differ from the signed-off netlist's. The first run on revision 3 left one
leaf net of six registers spread over 450 um behind a ``buf_8`` at 166 ps
(133 ps with a ``buf_16``), which led to the split of wide leaves.

Not yet run: routing of this tree, so the routed slew, the routed SRAM
leads at fast and the hold buffers after routing are open until the
revision 3 run reaches them.
