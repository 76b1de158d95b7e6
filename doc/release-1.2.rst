============================
Ossining-SPM release 1.2
============================

Release 1.2 hands Ossining-SPM, the strip-pair matcher chip in IHP SG13G2,
to chip integration and production test with its core power cut. Function,
ports, pad ring, pad cells, outline, clocks, modes, the locked limits and
the throughput of 20.04 input words/us are those of release 1.1. The
function is what the locked top-level testbench, its cases and the
gate-level testbenches check. It is built from one commit of this
repository and consists of the same views as release 1.1, the integration
notes and the chip test document.

Changes from release 1.1
========================

Each figure is against release 1.1's record run (commit d80e66e) and comes
from release 1.2's record run (``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 77eec97) unless it names another run.

.. list-table::
   :header-rows: 1

   * - change
     - reason and effect
     - run record
   * - Clock tree of named small buffers: buf_2 leaves (buf_4 where pins
       see over 140 ps), buf_8 levels every 200 um, buf_16 root; the
       ``clk_io`` trunk keeps buf_16 with buf_8 leaves
     - release 1.1 built every level of the tree of buf_16 (2,556 of them,
       42.4 mW) because no leaf or tree buffer was named
     - "Clock tree of small buffers"
   * - 15 register clock gates through the ``clock_gate`` wrapper (RTL,
       with the reasons in the specification's "RTL freeze" section), each
       moved once onto a branch of the register tree
     - the groups held on 85 to 100% of their edges; flop clock pulses per
       core edge fall from 6,301 to 3,246
     - "Clock gating of register groups"
   * - Lane fill registers on branches ahead of the lane trees, and useful
       skew on 48 lane leaves (119 buf_1 stages)
     - the small-buffer tree left every lane path that started at the fill
       registers short at global route (-0.699 ns); the gate then passed
       at +0.007 ns
     - "Fill registers ahead and useful skew in the lanes"
   * - Post-route ECO: functional and shift passes, the late weak-driver
       pass, an SRAM clock and electrical stage, and a final weak-driver
       pass
     - the functional pass after the power pass stopped with GRT-0703, so
       the power pass is not run; the SRAM clock stage brings the point
       FIFO's clock from 0.225 to 0.347 ns ahead
     - "Release 1.2 post-route ECO"
   * - 909 spare cells in 101 groups and IDCODE version bits from four tie
       cells
     - a metal-only change becomes possible
     - "Spare cells, IDCODE version ties and fences"
   * - Shift IR limit 2% per rail; utilization without fill; integration
       notes say a bond lands on the passivation opening
     - review findings R1.1-1, R1.1-4 and R1.1-5
     - "Spare cells, IDCODE version ties and fences"

.. list-table:: Figures against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - sign-off power, workload at typical
     - 105.52 mW
     - 62.13 mW (33.65 internal, 28.46 switching, 0.02 leakage)
