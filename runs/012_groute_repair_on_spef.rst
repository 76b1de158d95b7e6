===================================
Repair on global-route parasitics
===================================

The global-route stage of the changed RTL never finished its repair. The
resizer took its parasitics straight from the global router, so every buffer
that it inserted made the router reroute the changed nets and check the
whole grid ("Clock trees and global-route repair"). We now write the
global-route parasitics to SPEF, scale the capacitance by 1.12 at slow and
0.88 at fast as sign-off scales its extraction, and read them back. The
resizer then repairs on them, and a net that it changes falls back to a
placement estimate with the same scaling. A repair round ends with a legal
placement and a new global route of the whole chip, which takes about a
minute on this die. Three rounds run, then the final route, antennas and
fill (``flow/groute.tcl``, ``flow/groute_parasitics.tcl``). Shift hold uses
the same parasitics in its own session (``flow/shift_hold.tcl``).

The gate after the stage is now a make target of its own
(``build/chip/groute_gate.txt``), so that a failing gate keeps
``grouted.odb`` for inspection while detailed routing still waits for a
pass. The mode timing of the gate now carries the 5% derates and reads the
scaled SPEF of each corner.

Which parasitics predict the routed chip
========================================

We routed the trial database of the changed RTL again globally and compared
four views of its timing at slow in func. The extraction is the flow's
(``flow/extract.tcl``, capacitance scaled by 1.12). The comparison covers the
226 clk_core endpoints that appear among the 400 worst of every view.

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - extraction minus view, mean (ns)
     - same, worst endpoint (ns)
   * - extraction of the routed trial
     - -1.008
     - 0
     - 0
   * - global route, in the router's session
     - -0.657
     - +0.090
     - -0.467
   * - global route, SPEF as written
     - -0.327
     - -0.225
     - -0.770
   * - global route, SPEF scaled 1.12
     - -0.708
     - +0.089
     - -0.385

On average the scaled SPEF matches the extraction, but the worst lane paths
(``price_pending`` and ``update_column`` in lane 1's auction) come out up to
0.39 ns worse when routed. Their nets run from a gate near y = 920 um to a
repair buffer near y = 1,372 um and back to loads near y = 1,080 um, so the
router's detours count. Repair therefore aims 0.3 ns above zero
(``GROUTE_SETUP_MARGIN_NS``), and the post-route ECO repairs the rest on the
extraction.

First run of the new stage
==========================

The first run converged with zero overflow. The whole stage took about 35
minutes, each round about eight, where the earlier repair had not finished
after 35 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at slow, func (ns)
     - hold, worst of slow and fast (ns)
   * - shift hold session, after repair
     - (shift mode)
     - 0.075 / 0.051
   * - round 1, before repair
     - -1.220
     - -0.194
   * - round 2, before repair
     - -0.311
     - -0.043
   * - round 3, before repair
     - -0.355
     - 0.023
   * - final route (func, capture, bist / shift)
     - -0.200 / +0.359
     - 0.136 and 0.056 / 0.090 and -0.006

The gate failed at -0.200 ns against its limit of -0.1 ns. The worst path
runs from the output collector's queue count to the point FIFO's write word,
and three weak buffers on it drive 0.22 to 0.28 pF each (slew up to
1.79 ns)::

     7    0.283    1.790    1.334    5.581 ^ u_core/u_output_collector/place40906/X (sg13g2_buf_1)
     4    0.222    1.433    1.117    8.301 ^ u_core/u_output_collector/_0926_/Y (sg13g2_nor2_2)
     1    0.261    0.682    0.588   10.129 v u_core/u_output_collector/place30228/X (sg13g2_buf_2)

The final route also left 353 pins over their slew limit. Each round's
``repair_design`` found about 170 of them and reported every net repaired,
yet inserted three or four buffers and resized none. It sizes a net from its
own Steiner estimate, which does not see the routed detour. The SRAM BIST
broadcast is the same case: a ``sg13g2_buf_1`` drives the BIST enable of two
banks over about 1.1 mm (0.220 pF on the scaled SPEF, 2.2 ns of slew against
the macro's 1.0 ns).

A second run split every wire over 600 um (``repair_design
-max_wire_length 600``). Round 1 found 1,371 long wires and inserted 1,670
buffers, and the global route of round 2 then ended with congestion
(GRT-0116). That run was stopped, and the option is not used.

The third run keeps the rounds and adds one step after ``repair_design``:
every buffer or inverter that drives a pin over its slew limit on the loaded
parasitics is sized up to an 8x cell, or an 8x cell to 16x
(``flow/slew_drivers.tcl``). The post-route ECO runs the same step on the
extraction. This run passed the gate (``make groute`` of commit bf81167,
report ``reports/groute_summary.txt``):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at slow, func (ns)
     - hold, slow / fast (ns)
     - drivers sized up
   * - round 1, before repair
     - -1.220
     - -0.194 (worst of both)
     - 133
   * - round 2, before repair
     - -0.194
     - -0.016 (worst of both)
     - 51
   * - round 3, before repair
     - -0.127
     - 0.018 (worst of both)
     - 33
   * - final route, func, capture and bist
     - -0.095 (TNS -0.6, 17 endpoints)
     - 0.023 / 0.030
     -
   * - final route, shift
     - +0.359
     - 0.023 / 0.005
     -

The overflow is zero, and the worst clock pin has 65 ps of slew at slow.
The worst path is in lane 0's auction (``fill_row[3]`` to ``price[41]``, 46
logic levels). Pins over their slew limit fell from 353 to 118. Of those, 18
are the output pads' ``pad`` pins into the 10 pF board load (2.54 ns against
the pad library's 1.2 ns default limit), which the resizer may not change,
and the worst core pins are SRAM BIST address and write-enable inputs (up to
1.64 ns against 0.60 ns), whose drivers are no plain buffers.

Routing and ECO of this database
================================

``make gds`` then routed the database and ran both ECOs. Detailed routing
ended with zero markers (its antenna pass routed again), the scan ECO moved
nothing, and the timing ECO rerouted 280 nets and ended with zero markers
after one antenna round. Figures at slow in func on the flow's extraction
(``reports/eco_scan_summary.txt``, ``reports/eco_summary.txt``):

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS / TNS (ns)
     - hold slow / fast (ns)
     - worst clock pin slew
     - pins over an electrical limit
   * - frozen RTL, after the timing ECO (record "Post-route timing ECO")
     - -1.593 / not kept
     - met in func
     - not kept
     - 425 slew, 28 capacitance
   * - changed RTL, routed, before the timing ECO
     - -0.609 / -3.2
     - -0.032 / -0.001
     - 58 ps
     - 152
   * - changed RTL, after the timing ECO
     - -0.017 / -0.0
     - 0.104 / 0.049
     - 58 ps
     - 54

Before the ECO the worst path ran from the crossbar's ``load_lane[2]`` to
lane 1 over nine levels, a long net, and after it only one endpoint in lane
0's auction misses, by 17 ps. Of the 54 electrical misses, six are SRAM
data and BIST inputs at most 0.11 ns over 0.60 ns, one buffer
(``wire48426``) drives 17 pins against the limit of 8, and the rest are the
output pads' pins into the board load.

Not checked
===========

The trial comparison used one database and the func mode only. The
remaining slew misses were not traced to their drivers. Detailed routing of
this database had started when this record was written, and its figures
are not here.
