=============================
Ossining-SPM interface
=============================

This document gives what is seen at the chip's pins and registers: pins and
their timing, the obligations of the front-end source and of the FPGA, the
registers, and the outcome wherever two requests can meet on one address or
resource. Word formats, frame rules and matching are in the design
specification (Function).

Pins
====

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - direction
     - clock
     - budget at the pin
   * - ``fe_data[15:0]``, ``fe_valid``
     - west
     - in
     - ``clk_io``
     - 10 ns input delay, 2 ns input hold
   * - ``fe_throttle``
     - west
     - out
     - ``clk_io``
     - 11 ns output delay, 5 pF
   * - ``be_data[15:0]``, ``be_valid``
     - east
     - in
     - ``clk_io``
     - 10 ns input delay, 2 ns input hold
   * - ``be_throttle``
     - east
     - out
     - ``clk_io``
     - 11 ns output delay, 5 pF
   * - ``sp_data[15:0]``, ``sp_valid``
     - south
     - out
     - ``clk_io``
     - 16.2 ns output delay, 10 pF
   * - ``sp_throttle``
     - south
     - in
     - ``clk_io``
     - 16.2 ns input delay, 2 ns input hold
   * - ``clk_core``, ``clk_io``, ``tck``
     - north
     - in
     -
     - 120.24 MHz, 40.08 MHz, 10 MHz
   * - ``rst_n``
     - north
     - in
     - none
     - asynchronous, low for at least 50 ns
   * - ``tms``, ``tdi``
     - north
     - in
     - ``tck`` rising
     - 40 ns (40% of the period)
   * - ``tdo``
     - north
     - out, tri-state
     - ``tck`` falling
     - 40 ns, 5 pF
   * - ``test_mode``
     - north
     - in
     - none
     - static in each mode

Budgets count from the clock's edge at its pad, so the pads and the I/O
clock tree are inside them. In test mode the data pads are shared as the
design specification gives (Scan).

Port operation
==============

**Input ports.** A beat is taken at a rising ``clk_io`` edge at which valid
is high. Throttle is registered on ``clk_io``. The source samples throttle on
the same edges and, after a sample of throttle high, may send at most 8 more
beats until it samples throttle low, finishing the word it started. Throttle
rises once the FIFO holds 224 words; the level seen at the pins is free
within the 8-beat rule. Throttle is high while the port is in reset and
during a BIST run. Words that reach a full FIFO are dropped; a
source that keeps the 8-beat rule never meets this.

**Space-point port.** The chip sends each output word as two beats, high half
first, with ``sp_valid`` high on both. A word starts only if ``sp_throttle``
was low at the edge before, so after raising it the FPGA receives at most one
more word, whose low half follows its high half in the next cycle.
The FPGA samples ``sp_data`` and ``sp_valid`` on the same ``clk_io`` edge on
which the chip launched them one cycle later, so the budget is 65% of the
period. The FPGA may hold ``sp_throttle`` high for any time; the chip then
throttles the input ports once the point FIFO and the lanes are full.

**Order of output words.** Trailers leave in front marker order. Every point
of a frame leaves after the previous frame's trailer and before its own.
Within a frame the order of points is free. A register word leaves after its
read was decoded; its place among points and trailers is free, and register
words keep the order of their reads.

Shared resources
================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - bank write and dispatcher read in one cycle
     - the write is done; the read is repeated in the next cycle
   * - configuration write and matching of an older frame
     - the write changes only the open front frame and later frames
   * - configuration write and a lane already loaded
     - the lane keeps the settings copied at its load
   * - two lanes with points of the head frame
     - round-robin, one word a cycle into the point FIFO
   * - register word and a point or trailer
     - order free
   * - front and back markers in one cycle
     - both take effect before either frame is paired
   * - status counter event and a clearing write to its address in one cycle
     - the counter reads the events of that cycle after it (0xFFFF
       included): 1, or up to 2 on 0x17 and 0x18 from revision 4 on. Release 1.2:
       the clear wins and the event is lost
   * - BIST start and traffic
     - traffic stops (throttles high, words in flight lost); afterwards the
       chip starts as after reset, with settings at their reset values
   * - BIST start while a run is in progress
     - ignored

Registers
=========

Registers are 16 bits wide and addressed by 8 bits. They are written and read
through configuration words on the front port; a read returns one register
word on the south port. Addresses 0x00 to 0x0E are the matching settings,
kept once per frame (design specification, Configuration and matching
settings). Unused bits read as zero, and writes to them are ignored. Reads of
a matching setting return the copy of the frame open on the front side.

.. list-table:: Settings
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00 to 0x03
     - ``gain_front[q]``
     - 7:0
     - 0x80
     - front charge gain of quarter q, value / 128
   * - 0x04 to 0x07
     - ``gain_back[q]``
     - 7:0
     - 0x80
     - back charge gain of quarter q, value / 128
   * - 0x08
     - ``time_window``
     - 9:0
     - 4
     - largest time difference of a pair, in crossings
   * - 0x09
     - ``offset_low``
     - 7:0
     - 0xFC (-4)
     - lowest back-minus-front strip difference, signed
   * - 0x0A
     - ``offset_high``
     - 7:0
     - 0x04
     - highest back-minus-front strip difference, signed
   * - 0x0B
     - ``region_width``
     - 1:0
     - 0
     - region of 8 (0), 16 (1) or 32 (2 and 3) front strips
   * - 0x0C
     - ``epsilon``
     - 3:0
     - 1
     - auction epsilon; 0 acts as 1
   * - 0x0D
     - ``cost_cut``
     - 9:0
     - 200
     - dummy cost; pairs at or above it give no point
   * - 0x0E
     - ``stereo_scale``
     - 7:0
     - 64
     - scale of ``v``, value / 64
   * - 0x0F
     - ``lane_enable``
     - LANES-1:0
     - all ones
     - lanes that the dispatcher may load; not per frame

``offset_low`` must not exceed ``offset_high``. A ``lane_enable`` of zero
acts as all ones, and reads back as zero.

.. list-table:: Status, read only
   :header-rows: 1

   * - address
     - name
     - meaning
   * - 0x10
     - ``front_out_of_order``
     - front clusters dropped out of strip order
   * - 0x11
     - ``back_out_of_order``
     - back clusters dropped out of strip order
   * - 0x12
     - ``front_full_quarter``
     - front clusters dropped at a full quarter
   * - 0x13
     - ``back_full_quarter``
     - back clusters dropped at a full quarter
   * - 0x14
     - ``front_unexpected_markers``
     - front markers with an unexpected number
   * - 0x15
     - ``back_unexpected_markers``
     - back markers with an unexpected number
   * - 0x16
     - ``front_frames_unmatched``
     - front frames freed with only their trailer, discarded ones included,
       each counted when its trailer is queued for output
   * - 0x17
     - ``back_frames_unmatched``
     - back frames freed without matching, discarded ones included
   * - 0x18
     - ``window_overflow``
     - back clusters left out of a group beyond its eight, counted as the
       window is scanned
   * - 0x19
     - ``back_config_words``
     - configuration words dropped on the back port
   * - 0x1A
     - ``front_passed``
     - number of the last accepted front marker, 0 until the side's first
       accepted marker
   * - 0x1B
     - ``back_passed``
     - number of the last accepted back marker, 0 until the side's first
       accepted marker
   * - 0x1F
     - ``version``
     - 0x0008 in revision 8, 0x0007 in revision 7, 0x0006 in revision 6,
       0x0005 in revision 5, 0x0004 in revision 4, 0x0003 in revision 3,
       0x0002 in revision 2, 0x0001 in release 1.2

Counters (0x10 to 0x19) are 16 bits, stop at 0xFFFF, and are cleared by
reset or by a configuration write of any value to their address. A read of
0x10, 0x12, 0x14 or 0x1A reflects every front word before it. Every other
address reads as zero and ignores writes.
