=====================
Top: first pass (t3)
=====================

Run t3 took the top from synthesis to detailed routing at 6 threads, on the
views of the placed 117 um partition (the routed partition's views came
later), to learn every class of violation before the closure runs. It was
stopped in the second iteration of detailed routing.

Scan: 10,817 flops were swapped for their scan twins and stitched into the
top's four chains (2,704, 2,704, 2,704 and 2,705 flops), 155 clock gates got
``scan_en`` on their test enable, and the AXI clock gate keeps ``test_mode``.
No chain ends on a synchronizer.

The first tree put a 17-buffer delay chain ahead of the AXI clock gate,
because the tree builder found no ``clk`` path behind ``axi_clk``
(CTS-0179); ``axi_clk`` is now removed before the tree and read again after.
The first full hold repair stopped at the buffer limit after 11,745 buffers
without moving the worst slack: with both corners in one session, OpenSTA
gives ``axi_clk`` the other corner's latency up to the gate, so hold on its
paths reads up to 200 ps wrong. The flow's SDC now drops hold on ``axi_clk``
paths in those two-corner sessions only (sign-off times one corner a session
and never sets that variable), and hold repair was capped at 5% of the area
for this pass.

.. list-table::
   :header-rows: 1

   * - Item
     - t3
     - Limit
   * - Setup after CTS repair, SS
     - -72.2 ps (``scan_out[12..15]`` only)
     - 0
   * - Setup on global routes, SS
     - -122.2 ps, TNS -16.5 ns
     - 0
   * - Hold on global routes, FF
     - -129.1 ps, TNS -43.2 ns (histogram SRAM ``wd_in``, scan inputs)
     - 0
   * - Overflow at global route
     - 0 on every layer (M2 18.5%, M3 24.1%, M6 5.7%, M7 2.2%)
     - 0
   * - Router violations
     - 15,186 after iteration 0, 11,104 at 30% of iteration 1 (stopped)
     - 0
   * - Tap spread at the tap buffers
     - 0.4 ps at SS and FF (placement parasitics)
     - 25 ps
   * - ``clk`` pin to partition pins, SS
     - 548.3 ps
     - 250 ps
   * - Top registers, SS
     - 313 to 445 ps, about 132 ps of skew
     - 100 ps
   * - Top boundary flops against partition port flops, SS
     - +9.9 ps
     - 30 ps
   * - Hold buffers
     - 2,937 (capped)
     - 10% of area

The H-tree's four branches are equal to within 0.4 ps, but the tree is far
over its 250 ps budget: each tap drives the placed partition view's 475 fF
``clk`` pin (150 ps in the tap alone), and the stock tree of the top's own
registers reached about 540 ps, so the balance step put 8 buffers ahead of
the H. The routed partition's views carry its insertion delay and a smaller
pin, and the register tree needs fewer levels; both are the next run's
work, with repair on global routes before detailed routing. The
``scan_out[12..15]`` miss appeared when the functional SDC lost its
unproved multicycle paths on the scan ports; those ports need a port
buffer near their last flop or a placement of the chain ends near the west
edge. The cause of the detailed-routing violations is not diagnosed; the
double spacing of the H-tree nets is one candidate.
