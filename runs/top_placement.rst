=================
Top placement
=================

Runs t1 and t2 placed the top on the planned floorplan, with partition views
that stand in for the hardened partition (112 um, pins by the plan, 40% of
the period on each side of a pin, 0 ps hold). The top's flow ran at 4 threads.

t1 stopped in detailed placement::

    [ERROR DPL-0004] ... endcap

The blockages that keep the H-tree buffer sites free cut rows into slivers,
and the endcaps that tapcell put at the sliver ends could not be legalized.
The sites are now drawn per row around taps and endcaps, after tapcell.

t2 placed 46,971 cells (10,817 flops, 156 clock gates). After global
placement the worst SS path was -69.7 ps, from a histogram channel's address
register through a compare that drives a 64-load select net and a 32-bit add
into the percentile unit's cumulative count. A setup repair step ahead of
detailed placement took it to -2.1 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - t2
   * - Setup, ``clk``, SS
     - -2.1 ps, TNS -2.1 ps
   * - Setup, ``axi_clk``, SS
     - +263 ps
   * - Hold, SRAM inputs, FF
     - -16.2 ps on 191 pins (no repair before the tree)
   * - Hold, AXI inputs, FF
     - -5.4 ps on 25 flops
   * - Hold, ``timebase_sync``, FF
     - -4.9 ps

Sample inputs at FF have +38.7 ps of hold slack at worst against the
stand-in's 0 ps, with 46.7 ps (channels 2 and 3) to 68.1 ps (channels 0 and
1) of top wire between pin and partition pin. The plan's answer to the second
review's sample-hold case stands: the budget counts from the mean clock
arrival, and the padding the partition needs sits inside it.

The top's own logic is 46,971 cells as placed against the plan's estimate of
16,000. Most of it is storage: the merge FIFOs (4 x 12 entries) and the
histogram update queues (4 x 16 entries). The specification's planned size
for the top is 32,000 cells, which the synthesized netlist may exceed by
half; 47,068 cells at synthesis are within that, with little room.

Not run in t1 and t2: the clock tree, scan stitching of the top's own
chains, routing, DRC and IR.
