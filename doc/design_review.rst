========================
Dugong-PSR design review
========================

Each case below was worked step by step through the plan. Where it held, the
plan was fixed before design went on, and the last column names the
testbench run or the project's script that covers it. Cases S1 to S3 came from a second pass over
the plan, and S4 to S6 from a pass over the RTL against the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sync cleared every time base and toggled an epoch bit. At the second
       sync new summaries sorted ahead of an old one still in flight, whose
       link FIFO then overflowed, and a trend bucket spanning the sync never
       closed.
     - serious
     - The time base runs freely and never jumps. A sync only captures it.
       The merge compares timestamps modulo 2\ :sup:`48`.
     - ``+test=sync``
   * - R2
     - A timeout close did not restart the holdoff. A 16,400-clock cycle
       against a 16,384-clock timeout closed twice 16 clocks apart, and the
       normalizer lost the second record. An enable change did the same.
     - serious
     - Every open and close, whatever its cause, restarts the holdoff after
       the source select, so closes are at least 32 clocks apart.
     - ``+test=edges``
   * - R3
     - A host asking for a scan again soon after the last one found about 4
       updates queued, which grew to about 12 during the scan. The queue
       dropped updates or stalled the merge, which lost summaries.
     - serious
     - A scan starts only on an empty queue, with a busy bit, and one pass
       gives all metrics. Nothing back-pressures the merge, ``sum_ready``
       falls only in reset and each input FIFO keeps room for three beats.
     - ``+test=pct``
   * - R4
     - A divider phase cleared by either reset alone stopped ``axi_clk`` or
       shifted it under running traffic, and one with no reset stayed
       unknown.
     - serious
     - The phase register clears only while both resets are asserted, and
       the gate then passes every pulse. Both resets are asserted together
       once after power-up.
     - ``+test=reset``, four-state simulation
   * - R5
     - A read waiting behind a scan survived an AXI reset and answered the
       first read after it. A core reset during an access hung the bus. Core
       ready taken from the synchronizer let a request reach a channel still
       in reset.
     - serious
     - ``psr_access`` abandons the AXI side's request in an AXI reset and
       discards its result. A core reset answers a pending access with
       SLVERR. Core ready comes from the last stage of the reset tree.
     - ``+test=reset``
   * - R6
     - The boundary hold budget left out the mismatch between the top's
       flops and the partitions' port flops. A ``mark_out`` path into the
       relay needed about 81 ps of padding against 36 ps budgeted.
     - serious
     - The mean arrival at the top's boundary flops stays within 30 ps of
       the partitions' port flops. The partition min budgets (-60 ps) cover
       that bound and OCV, and the top pads where flat timing shows a need.
     - ``scripts/arrival_gap.tcl``, ``scripts/flat_timing.tcl`` at FF
   * - R7
     - M2 rails and M8 straps are both horizontal, so the channel buffers,
       the root buffer and the six top SRAMs had no path to a bump.
     - serious
     - M5 straps in the top's bands and channels and over the top SRAMs,
       joined to the M8 and M9 mesh.
     - Sign-off grid and IR checks at the top, ``scripts/ir_budget.py``
   * - R8
     - With the H centre at the array centre the branches were 67.5 um and
       182.5 um long, about 50 ps of tap spread against 25 ps.
     - serious
     - The H centre is the centroid of the four partition clock pins, so
       every branch is equal.
     - ``scripts/tap_spread.tcl`` at SS and FF
   * - R9
     - The 1,084 top SRAM inputs needed about 50 ps of hold each, 16.5% of
       the top's cell area in hold buffers.
     - serious
     - SRAM clock pins hang on the register tree about 40 ps early, since
       the read paths have room.
     - ``scripts/hold_area.tcl``, ``scripts/flat_timing.tcl`` at SS
   * - m1
     - P = 115 um gave 50.6% utilization, not 54%.
     - minor
     - P = 112 um and S = 334 um as the first estimate, derived again at RTL
       freeze, with a 52% to 56% window.
     - ``scripts/check_floorplan.tcl``
   * - m2
     - ``LANES`` sized on the synthesized count misses the placed count by
       10% or more.
     - minor
     - ``LANES`` is chosen from the trial placement's count of standard
       cells without taps, fill and decap.
     - Trial placement run record
   * - m3
     - The alignment depth left out the product pipeline, so splits landed
       two words late.
     - minor
     - The alignment is defined by word n's products meeting word n's
       marker.
     - ``+test=edges`` (an edge in each lane)
   * - m4
     - A 256-bit record or trend word read as eight accesses could be torn
       by a write.
     - minor
     - Word 0 loads a holding register, and a freeze bit per channel stops
       ring writes.
     - ``+test=ring``
   * - m5
     - Time bases could leave reset in different cycles.
     - minor
     - Every branch of the reset tree has the same depth.
     - ``+test=reset`` (equal timestamps from the first cycle)
   * - S1
     - ``axi_clk`` is divided inside the top and no port carried its phase,
       so a master on ``clk`` could use the wrong edges and lose a write.
     - serious
     - The ``axi_phase`` output, registered on ``clk`` and 1 in the cycles
       that end with an ``axi_clk`` rise. The testbench's master moves only
       on it.
     - ``+test=reset`` (release varied by one clock) and every run's AXI
       master
   * - S2
     - The sample inputs were said to need about 600 ps of hold delay,
       counting the input delay from the ``clk`` pin.
     - none
     - None needed. Port budgets count from the mean clock arrival at the
       registers, so the 0 min input delay is against that mean. The hold
       need at the sample port flops is the flop's hold time, the 8 ps
       uncertainty and the OCV and skew around the mean, a few tens of ps.
       At placement the partition's sample pins showed -45 ps at FF before
       repair against their -45 ps min budget, padded inside the partition
       by its hold repair, and the top's pin-to-partition wire gave +38.7 ps
       of slack at worst.
     - Hold at FF on ``smp*`` at placement and in
       ``scripts/flat_timing.tcl``
   * - S3
     - A marker from another channel can meet a clock with no valid sample
       word, and the split was undefined.
     - serious
     - Markers and samples are paired by clock. A marker always acts in its
       clock, and an invalid word adds no samples to either side.
     - ``+test=gaps``
   * - S4
     - Trend buckets closed when T - 192 reached their end, but the merge
       emits a summary that waits for the L rule only once its age has
       reached 192, plus a few clocks for the compare and the emission. A
       summary near the end of a bucket reached the trend after the bucket
       had closed and was not counted.
     - serious
     - Buckets close when T - 224 reaches their end, and a trend restart
       uses the same 224.
     - ``+test=workload``, ``+test=sync``, ``+test=gaps`` (trend words)
   * - S5
     - A ``HIST_CLEAR`` of channel c that arrives while one of c's summaries
       is between its first and last read-modify-write (6 clocks) stops the
       remaining increments, while the clear waits for them to finish. The
       channel's histogram stops for good, its queue overflows, summaries
       are lost and a host read of it is never answered.
     - serious
     - A pending clear stops the queue and host reads but never an update
       in flight, which writes all four counts before the clear starts.
     - ``+test=pct``: 40 steps of clears under full traffic in every phase
       of the summary period, with a host read waiting for each of half of
       them, ``HIST_COUNT`` against the model and the final histograms bin
       by bin. The histogram unit from before the fix fails it (reads never
       answered, ``HIST_COUNT`` stuck).
   * - S6
     - A ``HIST_CLEAR`` of channel c during a percentile scan of c starts
       when the scan ends, so c's queue is held for about 530 clocks. At one
       summary per 32 clocks up to 17 arrive, and the 16-entry queue loses
       one. A host read of c waiting meanwhile takes 517 clocks in the
       histogram unit alone, over the 512-clock answer bound.
     - serious
     - The summaries and a host read that waited through a scan or a clear
       are served before a following clear starts. The queue then peaks at
       11 entries with steady traffic and 15 with the merge's bursts, and a
       waiting read is answered within about 270 clocks.
     - ``+test=pct``: on every channel a clear 8, 150, 280 and 330 clocks
       after a scan command under full traffic, with a host read of the
       channel, the scan result, the read's answer time (512 clocks) and
       counts, and the histograms against the model. Without the fix the
       waiting read took 514 to 516 clocks and saw the cleared histogram,
       and a lost summary showed in the final histogram.
