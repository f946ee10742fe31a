=====================
Gate on the placement
=====================

CI takes the partition through global placement and runs
``scripts/flow_gate.tcl`` on ``3_3_place_gp.odb``: every macro placed, inside
the die, on the manufacturing grid and clear of the others, and every supply
pin on a supply net of its kind.

Its first run on the placed partition failed::

    GATE FAIL: supply pin place1806/VDD is not on a POWER net
    GATE FAIL: 1964 more supply pins are not on a supply net
    GATE: 55642 supply pins checked

The buffers that timing-driven global placement inserts get no supply
connection, since the flow connects supplies only in its final report. The
placement hook now runs ``global_connect`` after the chains are stitched, and
the same database then passes. A copy with one SRAM moved onto the other
fails with ``GATE FAIL: macros u_ring/u_high/u_ram and u_ring/u_low/u_ram
overlap``, and a missing database fails too.
