======================================
Power by group and unit of release 1.1
======================================

Release 1.1 draws 105.52 mW at typical on the sustained workload: 70.45 mW
internal, 35.05 mW switching and 0.03 mW leakage (sign-off power, the record
run of commit d80e66e). Sign-off gives that total and five groups of its
own, but release 1.2 has to know which cells, units and registers draw it.
This record measures the release 1.1 database by group, by unit, over the
clock tree and by register group.

Measurement
===========

``scripts/power_groups.tcl`` reads the inputs of a sign-off run's power
check as that check's own script (``power/power.tcl``) names them: the
typical Liberty files with the SRAM views as the run wrote them,
``layout/final.odb``, ``parasitics/typ_1p20V_25C.spef``,
``power/ports.sdc`` and ``activity/activity.tcl``. It fails unless every
connected pin carries the workload's activity, and
``scripts/power_groups.py`` fails unless every instance's power equals the
run's ``power/instances.tsv`` and the groups add up to its ``power_mw``
within 0.005 mW. The split of each register is made by a second evaluation
in the same session. Every register pin but the clock is set to no
transitions with its duty kept, and the internal power that remains is the
clock pin's. The rest of the register's power is its data part.

The clock network is traced from the three clock ports through the cells
whose output carries a clock under the mode's clocks and case analysis
(``power/mode.sdc``), and the trace stops at registers and SRAMs. The power
check reads the SRAM read arcs as combinational, so the timer alone would
also count 1,327 cells of SRAM read data as clock. The traced network has
3,494 cells and 44.14 mW, the same figure as sign-off's own clock group. A tree cell
is shared out among units by the register and SRAM clock pins in its fanout
cone, and a dummy load by those of the cell that drives it. Units are those
of ``unit_of`` in ``flow/units.tcl``.

The run was made on the sign-off folder of the release run of commit
001a124, which judged the database of the record run of d80e66e, from the
repository root on 4 threads::

   SIGNOFF_RUN=build/signoff/ossining_chip POWER_GROUPS_DIR=build/power_work/release_1.1 \
     openroad -no_init -no_splash -threads 4 -exit scripts/power_groups.tcl
   SIGNOFF_RUN=build/signoff/ossining_chip POWER_GROUPS_DIR=build/power_work/release_1.1 \
     python3 scripts/power_groups.py

Both steps took 1 min 57 s with a peak of 2.7 GB. The whole report is
``reports/power_groups_release_1.1.txt``.

Groups and units
================

::

   group                           cells  internal  switching  leakage   total      %
   clock buffers and gates          3494     29.63      14.51    0.004   44.14   41.8
   register clock pins             10221     29.06       0.00    0.000   29.06   27.5
   register data                              1.14       0.49    0.007    1.63    1.5
   combinational                   94104      1.46       3.38    0.012    4.85    4.6
   SRAM macros                        11      1.59       0.01    0.004    1.61    1.5
   pads                               76      7.56      16.67    0.000   24.23   23.0
   total                          506105     70.45      35.05    0.027  105.52  100.0

The fill and antenna cells (397,849) and the 350 cells without a Liberty
model (bond pads, corners, I/O fill) draw nothing. The units of the first
level below the core that draw over 1.8 mW, with the clock tree shared out
by sinks (the others draw 1.23 mW or less each)::

   unit                 cells  clock tree  reg clock pin  reg data  comb  SRAM   pads  rest   total
   g_lane[0].u_lane     22714        5.30           3.90      0.24  1.04  0.00   0.00  0.00   10.47
   g_lane[1].u_lane     22155        4.81           3.73      0.23  0.88  0.00   0.00  0.00    9.65
   g_lane[2].u_lane     22004        3.30           2.36      0.15  0.59  0.00   0.00  0.00    6.40
   pads                    76        0.00           0.00      0.00  0.00  0.00  24.23  0.00   24.23
   u_back_port           1160        1.52           0.53      0.13  0.21  0.38   0.00  0.00    2.76
   u_back_writer         1199        1.20           0.85      0.03  0.08  0.00   0.00  0.00    2.16
   u_config_regs         1745        1.50           1.34      0.00  0.00  0.00   0.00  0.00    2.83
   u_frame_control       1955        1.25           1.01      0.00  0.00  0.00   0.00  0.00    2.26
   u_front_port          1178        1.44           0.53      0.13  0.21  0.38   0.00  0.00    2.69
   u_front_writer        1301        1.29           1.00      0.03  0.08  0.00   0.00  0.00    2.40
   u_group_dispatch     13984        9.42           6.73      0.36  0.90  0.00   0.00  0.00   17.42
   u_overlap_crossbar    3464        7.32           4.19      0.22  0.08  0.00   0.00  0.00   11.81
   u_point_fifo           866        1.63           0.51      0.06  0.07  0.44   0.00  0.00    2.71
   u_status_regs         1380        1.02           0.83      0.00  0.00  0.00   0.00  0.00    1.85
   total               104412       44.14          29.06      1.63  4.85  1.61  24.23  0.00  105.52

Lane 2 draws less than lanes 0 and 1 because its clock gate passes 27% of
the core edges, against 44% and 42% (clock pin activity of the lanes'
flops).

Clock tree
==========

::

   master          cells  dummy loads      mW  dummy loads mW
   sg13g2_buf_16    2556          107  42.394           1.077
   sg13g2_buf_8      243          159   1.416           0.857
   sg13g2_inv_4      233          233   0.158           0.158
   sg13g2_inv_2      199          199   0.073           0.073
   sg13g2_inv_1      239          238   0.051           0.050
   sg13g2_inv_8       15           15   0.024           0.024
   sg13g2_slgcp_1      3            0   0.012           0.000
   sg13g2_inv_16       3            3   0.008           0.008
   sg13g2_mux2_2       3            0   0.007           0.000
   total            3494          954  44.142           2.248

::

   clock           role  cells  buf_16  pins per cell      mW
   clk_core  dummy load    892     103            0.0   2.191
   clk_core        leaf   1585    1524            6.2  23.247
   clk_core       trunk    722     719            0.0  16.776
   clk_io    dummy load     54       4            0.0   0.057
   clk_io          leaf    103      80            3.5   0.673
   clk_io         trunk    107     104            0.0   1.153
   tck       dummy load      8       0            0.0   0.000
   tck             leaf     18      18            4.4   0.033
   tck            trunk      5       4            0.0   0.012

::

   clock     cells  buf_16      mW
   clk_core   3199    2346  42.214
   clk_io      264     188   1.883
   tck          31      22   0.045

The ``clk_core`` tree is 23 levels deep from its pad, with buf_16 at nearly
every level (the report gives each level). A ``clk_core`` leaf drives 6.2
clock pins and draws 14.7 uW on average, while a flop's clock pin draws
2.8 uW.

Register groups
===============

A register group is the flops of one register whose names differ only in
the bit index. The hold share is measured per bit from the gate-level
activity: one minus the flop's output transitions over the rising edges at
its own clock pin, so a lane flop counts only the edges that its lane gate
passes. A group as a whole holds on fewer edges than its mean bit, so this
figure is an upper bound. The group's own share is measured on the RTL
(record "Clock gating of register groups"). The ten groups with the most
clock-pin power, of 492:

::

   register group                                flops  hold per-bit  clock pin   data  total
   u_core/u_overlap_crossbar/bank_data             512         0.993      2.186  0.058  2.243
   u_core/u_group_dispatch/bus_buffer              480         0.995      1.970  0.029  1.999
   u_core/g_lane[0].u_lane/u_auction/cost          640         0.998      1.366  0.008  1.374
   u_core/g_lane[1].u_lane/u_auction/cost          640         0.998      1.311  0.008  1.319
   u_core/u_config_regs/settings                   228         1.000      1.186  0.000  1.187
   u_core/u_group_dispatch/group_front             240         0.993      1.061  0.021  1.083
   u_core/u_group_dispatch/group_back              240         0.992      1.038  0.019  1.057
   u_core/u_status_regs/count                      160         1.000      0.832  0.001  0.833
   u_core/g_lane[2].u_lane/u_auction/cost          640         0.999      0.828  0.005  0.833
   u_core/u_group_dispatch/front_queue             120         0.986      0.490  0.017  0.507

Flops by their per-bit hold share, with their clock-pin power in mW::

   hold share           flops  clock pin
   0.00 to 0.50            16      0.021
   0.50 to 0.80           363      0.538
   0.80 to 0.90           569      1.376
   0.90 to 0.99          1726      5.240
   0.99 to 1.00          7547     21.888
   clock never toggles      0      0.000

Where power can be recovered
============================

Pads, logic, SRAMs and register data together draw 32.3 mW, and little of
it can go. 24.17 mW of the pads is the 17 south outputs driving the
specification's 10 pF (sign-off's instance table of the same run), which
the port fixes. The target of 75 mW therefore leaves about 42.7 mW for the
clock tree and the register clock pins, which draw 73.2 mW now.

The tree is the larger part. Its ``clk_core`` leaves alone draw 23.2 mW,
80% of what all 10,221 register clock pins draw, because each leaf is a
buf_16 for about six pins. Leaves sized for their load and a trunk sized
for distance are where most of the tree's power can be recovered. The 954
dummy loads add 2.2 mW.

The register clock pins come next. 9,273 flops hold on 90% or more of
their edges per bit, with 27.1 mW of clock-pin power, and the ten groups
above have 3,900 flops and 12.3 mW of it. A gate on such a group also
stops the leaves behind it. What it saves rests on the group's own hold
share, which is lower than the per-bit figure. The data part of the
registers (1.63 mW) and the logic (4.85 mW) leave little to recover by
sizing.

Seen to fail
============

The measurement was run on scratch copies of the sign-off folder, each
with one input broken, and every run exited with status 1:

* no activity file (``activity ... is missing``);
* the activity file with half of its pin lines
  (``178063 of 354726 pins carry no activity``);
* the activity file cut in the middle of a line (``missing close-brace``);
* the instance table cut to half its lines (``253106 only in the
  session``), cut in the middle of a line (``line 145190: 2 fields,
  expected 6``), and with one instance's internal power doubled
  (``1 with other power``);
* ``report.json`` with ``power_mw`` lowered by 1 mW (``groups add up to
  105.5243 mW total, the sign-off figure power_mw is 104.5243 mW``) and
  with no power figures;
* the session's tables with one instance in an unknown group, with the
  register table cut short, without ``session.txt``, and tables of another
  sign-off run.

Not checked
===========

Glitch power is not in the activity, as in sign-off. The clock-pin split
takes the library's state-dependent clock pin tables with the data held at
their duty, and 17 flops come out with a data part below zero (10 nW in
all). Sharing a tree cell out by sink count ignores where its wire runs.
Only the release 1.1 database was measured. The database of release 1.2,
with the tree of small buffers and the register clock gates, has no
sign-off run yet, and the same two steps can measure it once it has.
