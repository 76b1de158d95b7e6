Placement checks, seen to fail
==============================

Two checks hold the placed chip. ``flow/checks.tcl`` ends the placement
stage and fails the run (and so CI) on an SDC warning, an unconstrained
endpoint, a macro outside the core or overlapping another, or a supply pin
without a net. ``scripts/check_placed.tcl`` (``make check-place``) holds the
placed database to the floorplan and scan plan: a square core under 60%
utilization, no cell within 40 um of a macro, macro sides, orientations and
pin edges, pad sides and order, routing layers against the limits, supply
straps on Metal1, Metal5, TopMetal1 and TopMetal2 only, and eight chains
within 1% of each other whose every link is traced in the netlist.

Each was run on copies of the placed design made wrong on purpose, under
``build/chip/bad/``.

The floorplan check on a copy with ``u_bank_back_1`` moved 200 um west::

    check_placed: 7 failures
    macro u_core/u_bank_back_1/u_macro is not at the east of the core
    cell u_core/u_group_dispatch/place32627 inside the halo of u_core/u_bank_back_1/u_macro
    ...
    689 more cells inside macro halos

The same check on a copy whose signal layers end on TopMetal1
(``set_routing_layers -signal Metal2-TopMetal1``)::

    check_placed: 1 failures
    signal routing ends on TopMetal1, limit Metal5

The stage checks on a copy with ``u_bank_back_1`` moved onto
``u_bank_back_2``, the VDD pin of one cell disconnected, and an SDC with one
extra delay on a port name that does not exist. That run also met the
unconstrained endpoints that the RTL had then, the lane load registers of
the crossbar, which nothing drove yet::

    sdc: [WARNING STA-0366] port 'fe_dat' not found.
    timing: 212 unconstrained endpoints
    macro: u_core/u_bank_back_1/u_macro overlaps u_core/u_bank_back_2/u_macro
    macro: u_core/u_bank_back_2/u_macro overlaps u_core/u_bank_back_1/u_macro
    supply: 1 pins unconnected, first u_core/_53_/VDD
    Error: checks.tcl, 82 5 placement checks failed

Every case exited with status 1. On the placed design from a clean checkout
both checks pass::

    chains 1255 1254 1254 1254 1254 1254 1254 1254
    93 TAP flops without scan
    check_placed: floorplan and scan targets held

The first version of the chain check traced each link from the SCD pin to
the previous flop's Q net and reported 9,544 failures on a good design,
because ``repair_design`` puts buffers on those nets. It now follows a link
back through buffers. It also found that the chain file lacked its last
line, the output pad of each chain, which the stitcher now writes.
