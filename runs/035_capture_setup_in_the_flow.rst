==========================
Capture setup in the flow
==========================

``make groute NUM_CORES=8`` on revision 7's RTL (commit cda26bf's tree)
from an empty build folder stopped at the global-route gate:

.. code-block:: text

   capture  slow  setup wns   -0.737 ns  tns      -6.1 ns  hold wns    0.140 ns
   FAIL capture: setup wns -0.737 ns at slow, limit -0.200 ns
   groute gate: FAIL

Func and bist read -0.118 ns and shift +0.340 ns on the same database.

The path
========

The three worst capture paths (``reports/groute_capture_setup_slow.txt``)
start at the ``rst_n`` port and end at the ``RESET_B`` pins of the back
port's ``beat_data`` flops, under the bound of one core period (8.316 ns)
that ``sdc/ports.tcl`` sets on the pad reset. The worst one:

.. code-block:: text

   rst_n (in)                                       0.297
   u_pad_rst_n/p2c (sg13g2_IOPadIn)                 0.614
   place36028/X (sg13g2_buf_1)                      1.458
   u_core/u_reset_ctrl/_6_, _7_ (nand2_2)           2.262
   u_core/u_reset_ctrl/u_io_sync/_6_, _7_ (nand2_2) 2.814
   place29330 .. place29325 (six sg13g2_buf_1,
     slews 0.57 to 1.21 ns, 0.78 to 1.29 ns each)   8.627
   beat_data[0] RESET_B (recovery 0.411 ns)         8.643   slack -0.737

In capture, ``test_mode`` is high and the reset controller passes the pad
reset straight to the reset trees. In the functional mode the same trees
start at the synchronizers and have a whole ``clk_io`` period, so no
functional repair had reason to size the chain of ``buf_1`` that placement
built, and the flow repaired no mode but the functional one and shift
hold. The RTL of revision 7 changes nothing on this path; the first build
of revision 7 read +0.143 ns in capture at the same gate with another
placement of the same tree.

The mend
========

* ``flow/capture_setup.tcl``: a session of the global-route stage between
  the shift hold session and the functional repair reads ``capture.sdc``,
  routes globally for its own parasitics and repairs setup with the
  stage's margin of 0.3 ns.
* ECO pass ``capture`` (``flow/eco.tcl``): setup with the ECO margin of
  0.2 ns on the capture SDC, after the power pass, which holds the reset
  network, and before the last functional pass.

No limit was changed: the gate stays at -0.2 ns in every mode.

Result at the gate
==================

The stage ran again, with the flow files of commit d6f5b6b, on the same
clock-tree database (started 21:35 UTC,
gate passed 22:19 UTC; 8 threads). The capture session found 1,094
endpoints under the margin, with the reset path at -0.780 ns on its own
route, and ended at +0.150 ns after 193 resized cells and 89 buffers.

.. code-block:: text

   global route overflow 0
   func     slow  setup wns   -0.182 ns  tns      -0.4 ns  hold wns    0.143 ns
   shift    slow  setup wns    0.340 ns  tns       0.0 ns  hold wns   -0.036 ns
   capture  slow  setup wns    0.158 ns  tns       0.0 ns  hold wns    0.143 ns
   bist     slow  setup wns   -0.182 ns  tns      -0.4 ns  hold wns    0.143 ns
   (fast: setup +4.181 ns and hold +0.037 ns in every mode)
   groute gate: pass

The func and bist worst path now runs from the core reset synchronizer
into the point FIFO's ``byte_mismatch_b`` flops, which the post-route ECO
passes repair on extracted parasitics.

After the gate
==============

``make gds NUM_CORES=8`` went on from the passed gate (22:57 UTC). The
flow's own figures, at slow with hold at slow and fast, on its extraction:

.. code-block:: text

   detailed route (ended 00:05 UTC)    0 violations after its repair
   scan ECO, extracted                 setup -0.037 ns, hold 0.033 / -0.024 ns
   functional pass (00:24 to 01:25)    predicted +0.111 ns setup, 0.053 ns hold;
                                       extracted setup -0.336 ns, hold 0.152 / 0.053 ns
   shift pass, extracted               setup -0.336 ns, hold 0.152 / 0.053 ns

The extracted miss after the functional pass runs from the overlap
crossbar's ``front_quarter[4]`` into the dispatcher's ``front_queue``
flops (``reports/eco_shift_setup_slow.txt``), 0.45 ns behind the pass's
prediction on its rerouted nets. The power, capture and second functional
passes, the late, SRAM clock, final and test-net passes, the final
database and the GDS had not finished when the build was stopped, so
sign-off has judged no layout of this flow on revision 7, and the capture
pass's effect on the routed chip is not measured.
