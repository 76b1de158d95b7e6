First synthesis and the core outline
====================================

The first synthesis with every unit in place had four lanes and gave
94,342 cells, 7,035 of them buffers that ABC inserts and the floorplan
removes again. That is close to three times the 31,000 cells of the plan.
The lanes set the size: each came to about 17,400 cells after buffer
removal, against an estimate of 5,500. The RTL then moved to three lanes
(``LANES = 3`` in the package). The table below is the synthesis of that
RTL, counted at the floorplan after the ABC buffers are gone and before scan
replacement, from ``build/chip/reports/synth_cells.txt``.

.. list-table:: Cells per unit, three lanes (lane 0 shown, the others within 1%)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - one lane: control and slots (``g_lane[i].u_lane``)
     - 2,916
     - 596
     - 49,246
   * - one lane: auction (``u_auction``)
     - 9,051
     - 1,186
     - 125,928
   * - one lane: cost row (``u_cost_row``)
     - 4,153
     - 0
     - 35,809
   * - one lane: point builder (``u_point_builder``)
     - 1,344
     - 75
     - 15,379
   * - ``u_group_dispatch``
     - 12,659
     - 1,569
     - 172,649
   * - ``u_overlap_crossbar``
     - 3,119
     - 965
     - 68,002
   * - ``u_frame_control``
     - 1,858
     - 208
     - 24,585
   * - ``u_config_regs``
     - 1,599
     - 257
     - 23,660
   * - ``u_status_regs``
     - 1,297
     - 160
     - 18,189
   * - ``u_front_writer``, ``u_back_writer``
     - 1,162, 1,064
     - 218, 193
     - 18,623, 16,888
   * - ``u_front_port``, ``u_back_port`` with their FIFO logic
     - 788 each
     - 203 each
     - 15,673 each
   * - ``u_point_fifo`` with synchronizers and comparators
     - 581
     - 179
     - 12,957
   * - ``u_output_collector``
     - 832
     - 103
     - 11,286
   * - ``u_output_port``
     - 188
     - 35
     - 2,908
   * - eight bank wrappers (comparators and port registers)
     - 104 each
     - 10 each
     - 1,279 each
   * - ``u_mbist_controller``
     - 390
     - 83
     - 6,639
   * - ``u_jtag_tap`` with its status synchronizer
     - 281
     - 91
     - 6,035
   * - ``u_reset_ctrl``
     - 29
     - 8
     - 597
   * - total
     - 79,821
     - 10,126
     - 1,104,901

A lane is 17,465 cells, so the three lanes take 66% of the logic. The
dispatcher, at 12,659 cells, is nearly three times its share of the 4,500
that the plan gives dispatch and crossbar together.

Core outline
------------

The floorplan sizes the square core from the netlist it reads, after ABC
buffers are removed and the flops are replaced by their scan versions, so
that scan is counted in the starting utilization::

    cells   1,250,532 um2   (logic with scan flops)
    macros  1,544,003 um2   (eight 512x64, two 256x32, one 512x32)
    core    (1,250,532 + 1,544,003) / 0.53 = 5,272,708 um2, side 2,296.2 um

The side is rounded up to a multiple of 30.24 um (whole sites of 0.48 um
and whole rows of 3.78 um), which gives 76 x 30.24 = 2,298.24 um and a
starting utilization of 52.9%. Each edge of the die adds 362.88 um: the
seal ring offset (70 um), the bond pad (70 um), the pad cell (180 um) and
42.88 um for the core ring, so the die is 3,024.00 um square.

The plan expected a core near 2.07 mm and a die near 2.75 mm, with 0.72 mm2
of logic. With 1.25 mm2 the core grows by 11% in each direction. The
outline follows the netlist until RTL freeze, when ``CORE_SIDE`` fixes it.
