Hand-off views of the routed chip
=================================

``make handoff`` was run on the final database of the second whole sign-off
run (``build/chip/final.odb``, sha256 ``aa876d3c``, GDS ``14b37fd5``), once
from the working tree and once from an export of commit f3c0a08, whose
constraints are the ones that sign-off read. Views went to a scratch folder
(``HANDOFF=...``), on three threads and one openroad session at a time,
while other jobs kept the machine at a load of about 17.

The whole target took 5 min 25 s. Each corner's session took about
1.5 min, almost all of it extraction, and ``write_timing_model`` itself
took seconds. The abstract and the pinout take a few seconds each.

Timing sessions against sign-off
--------------------------------

Each corner's session extracts with the kit's OpenRCX rules, scales the
capacitance as sign-off's corners do, and reads the functional constraints.
Its worst slack is sign-off's own figure for the func mode:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, hand-off session (ns)
     - setup, sign-off (ns)
     - hold, hand-off session (ns)
     - hold, sign-off (ns)
   * - slow
     - -2.811
     - -2.811
     - -0.104
     - -0.104
   * - typical
     - 1.779
     - 1.779
     - -0.161
     - -0.161
   * - fast
     - 4.192
     - 4.192
     - -0.180
     - -0.180

Every model read back in OpenSTA with the 66 ports of the pinout and their
directions.

Seen to fail
------------

Each check of the hand-off was run once on an input made wrong on purpose,
and each exited with status 1.

* Pinout, with ``tck`` and ``tms`` swapped and ``u_pad_be_data_15`` added
  to the south list of a copy of ``flow/floorplan.tcl``::

     pinout: south: planned but not on this side of the database: u_pad_be_data_15
     pinout: north: position 1 holds u_pad_tck, the floorplan has u_pad_tms
     pinout: 2 differences between the database and the floorplan, chain file or constraints

* Abstract, on a copy of the database with the pin of ``sp_valid`` moved
  10 um off its bond pad (the pinout failed on it too), and on a written
  abstract given a Metal5 shape on ``be_data[0]`` and ``tdi`` renamed
  (``LEF_TO_CHECK``)::

     Error: handoff_lef.tcl, 28 bond pad IO_BOND_u_pad_sp_valid does not carry exactly one port pin
     pin be_data[0]: shapes {{TopMetal2 2884.000 566.000 2954.000 636.000} {Metal5 2700.000 590.000 2884.000 600.000}}, ...
     port tdi has no pin in the abstract
     pin tdi_spare is no port of the database

* Read-back, on a model with ``tms`` renamed and ``sp_valid`` turned into an
  input, and on one cut in half::

     sp_valid is input, the pinout has output
     tms has no pin
     Error: 164 broken.lib line 892, syntax error

* Chain order, on a chain file cut after 300 lines::

     chain_order: chain 0 does not end at its output pad u_pad_sp_data_0

* Netlist, on a copy with one ``assign``::

     .../final.v holds assign statements

* Manifest, with a sign-off report whose GDS digest differs, and with no
  report::

     handoff_manifest: build/chip/final.gds is not the one that .../report.json judged
     handoff_manifest: no sign-off report .../none.json

* Constraints. The timing session on the working tree's constraints, which
  already carry the crossings of the BIST status handshake (commit 4873778),
  stopped before extraction::

     [WARNING STA-0363] pin 'u_core/u_mbist_controller/u_status_ack_sync/stage1*/D' not found.
     Error: handoff_timing.tcl, 69 6 warnings reading .../ossining_chip_func.sdc

The last case is the state of the repository now: the RTL and constraints
have moved on from the final database, so the views can only be built
again from the next full run.

Not checked
-----------

The SDC of the shift, capture and bist modes were written but not loaded by
a tool, and the manifest compares only each mode's own file with the
sign-off report, which does not record the files they source. The SPEF
files were read only by the session that wrote them. The GDS and the
netlist are byte copies, held to the sign-off report by digest and not
streamed again. The Liberty models cover the ports in the functional mode
only. Neither build came from a clean tree, so the manifest of the working
tree's run says so.
