======================================
Power by group and unit of release 1.2
======================================

Release 1.2 draws 62.13 mW at typical on the sustained workload: 33.65 mW
internal, 28.46 mW switching and 0.02 mW leakage (sign-off power, the
record run of commit 77eec97), against 105.52 mW in release 1.1 (record
"Power by group and unit of release 1.1"), 41% less, and under the 75 mW
target. The measurement is the same: ``make power-groups`` on the record
run's sign-off folder, from the repository root::

   make power-groups POWER_GROUPS=build/power_work/release_1.2

Its second step ran once the run's ``report.json`` was written. Every
instance matches the run's ``power/instances.tsv`` and the groups add up
to its 62.13 mW within 0.005 mW. The whole report is
``reports/power_groups_release_1.2.txt``.

Groups before and after
=======================

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 1.2 (mW)
     - cause of the change
   * - clock buffers and gates
     - 44.14 (3,494 cells)
     - 14.77 (3,614 cells)
     - named small buffers in the tree (record "Clock tree of small
       buffers"), and subtrees below the gates that toggle only while
       their gate is open
   * - register clock pins
     - 29.06
     - 14.97
     - 15 register clock gates (record "Clock gating of register groups")
   * - register data
     - 1.63
     - 1.68
     -
   * - combinational
     - 4.85
     - 4.85
     -
   * - SRAM macros
     - 1.61
     - 1.61
     -
   * - pads
     - 24.23
     - 24.26
     - the 16 south outputs driving the 10 pF cable, unchanged
   * - total
     - 105.52
     - 62.13
     -

The pads are now 39% of the chip's power and cannot change without
changing the pad cells or the load, which release 1.2 holds fixed.

Clock tree
==========

::

   master          cells  dummy loads      mW
   sg13g2_buf_8      875          150   6.628
   sg13g2_buf_2     1487          145   4.233
   sg13g2_buf_16     156            0   2.693
   sg13g2_buf_4      291            5   0.868
   sg13g2_buf_1      119            0   0.088
   sg13g2_slgcp_1     18            0   0.053

The 119 ``buf_1`` are the useful-skew stages of the lanes (record "Fill
registers ahead and useful skew in the lanes"), 0.09 mW. Of the 156
buf_16, 24 are the SRAM branch buffers that the SRAM clock stage sized up
(record "Release 1.2 post-route ECO"). By role, the ``clk_core`` trunk
draws 7.72 mW and its leaves 4.92 mW, against 16.78 and 23.25 mW in
release 1.1.

Units
=====

The units of the first level that draw over 1.5 mW::

   unit                 cells  clock tree  reg clock pin  reg data  comb  SRAM   pads  total
   g_lane[0].u_lane     22722        1.45           1.67      0.24  1.00  0.00   0.00   4.35
   g_lane[1].u_lane     21760        1.09           1.60      0.23  0.87  0.00   0.00   3.79
   g_lane[2].u_lane     22166        0.98           1.00      0.16  0.61  0.00   0.00   2.75
   pads                    76        0.00           0.00      0.00  0.00  0.00  24.26  24.26
   u_back_port           1180        0.92           0.52      0.13  0.22  0.38   0.00   2.17
   u_back_writer         1206        0.58           0.84      0.03  0.08  0.00   0.00   1.52
   u_frame_control       1950        0.58           0.99      0.00  0.00  0.00   0.00   1.58
   u_front_port          1216        0.88           0.52      0.13  0.23  0.38   0.00   2.14
   u_front_writer        1306        0.62           0.98      0.03  0.08  0.00   0.00   1.71
   u_group_dispatch     13444        2.03           2.52      0.38  0.91  0.00   0.00   5.83
   u_overlap_crossbar    3502        2.00           2.18      0.24  0.09  0.00   0.00   4.51
   u_point_fifo           892        0.90           0.51      0.06  0.09  0.44   0.00   1.99

The dispatcher fell from 17.42 to 5.83 mW, the crossbar from 11.81 to 4.51
mW and the lanes from 10.47, 9.65 and 6.40 to 4.35, 3.79 and 2.75 mW.

Sizing
======

The ECO power pass (``repair_timing -recover_power``) is not in the
release 1.2 flow (record "Release 1.2 post-route ECO"), so none of this
comes from sizing. Combinational power is 4.85 mW in both releases, which
bounds what sizing could still take. SRAM read enables were not changed:
the SRAMs draw 1.61 mW, 2.6% of the total.

Shift
=====

The own shift IR check on the final database gives 0.63% on ``VDD`` and
0.68% on ``VSS`` in scan shift (record run of commit 77eec97), against
0.67% and 0.70% in release 1.1: the gates, whose test enables are high in
shift, did not raise it.
