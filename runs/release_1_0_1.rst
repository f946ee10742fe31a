==============================================
Release 1.0.1: tests for the surviving mutants
==============================================

Release 1.0.1 keeps the design files of d83bacc and changes the testbench,
the case generator, the reference model and the checks around them. After
release 1.0 the mutant draws at ``--seed 2`` (and then ``--seed 1`` and
``--seed 3``) left survivors at both levels. Each one now fails a bench run,
or the test plan shows why no test can see it. The testbench of this release
is the one later work is held to.

Bench changes
-------------

Every new check follows the interface document's rule. Each one was seen to
fail on a hand-applied copy of its mutant in a scratch copy of the tree
(``signoff run --only design,bench``), on the branch where it was written.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Survivor
     - New check
     - Hand-applied mutant
   * - top ``--seed 2``: 25, the AXI clock gate fed an inverted ``clk``
     - Every run: the AXI outputs change only at ``clk`` rises that sample
       ``axi_phase`` = 1
     - every run fails at cycle 21 to 26, "AXI outputs changed at a falling
       clk edge"
   * - top ``--seed 2``: 94, ``take`` inverted for ``target_channel``
     - ``+test=reset``: each reset kind in each cycle of a ring word-0 read
       of each channel
     - ``test=reset`` fails at cycle 22053, "AXI read at 074 never
       completed"
   * - top ``--seed 2``: 109, ``backlog`` counting down without a dequeue
       (channel 1)
     - ``+test=pct``: each channel alone, a clear 150 clocks after a scan
       command
     - ``test=pct`` fails at cycle 58861, ``HIST_COUNT`` of channel 1
       "expected 12..28, got 29"
   * - top ``--seed 1``: 99, ``u_ch3``'s detector holdoff counter bit 8
       stuck at 1
     - ``+test=sync``: three relay rounds, channel c on channel c+k's
       markers in every lane, channel 3's detector holdoff (98) longer than
       its receivers'
     - ``test=sync`` fails at cycle 19803, "channel 0 RECORDS: expected
       401, got 416"
   * - top ``--seed 1``: 108, every ring read of ``u_ch1`` fetching again
     - ``+test=ring``: word 0 of a record, then words 1 to 7 at the
       address of its neighbour, on every channel
     - ``test=ring`` fails at cycle 19107 (words 1 to 7 of the neighbour)
   * - top ``--seed 3``: 25, ``u_ch2``'s ``marker_in[4]`` inverted
     - ``+test=sync`` relay rounds (channel 2 on channel 1's markers)
     - ``test=sync`` fails at cycle 19907, "channel 2 RECORDS: expected
       400, got 413"
   * - top ``--seed 3``: 1, 103 and 109, the forced close of ``u_ch2``
       and ``u_ch3``
     - ``+test=gaps``: a disable and re-enable early in a cycle with
       ``HOLDOFF`` 600 over ``TIMEOUT`` 300, and a source change and back
       before the forced close is due
     - ``test=gaps`` fails: channel 2's ring record closed 300 clocks
       late (1), channel 2 ``RECORDS`` 147 for 143 (103), channel 3
       ``RECORDS`` 281 for 280 (109)
   * - top ``--seed 3``: 91, ``u_ch1``'s ``cycle_source`` taken on the
       wrong condition
     - ``+test=gaps``: channel 1 enabled on a new source by a write timed
       to act on the word of that source's marker
     - ``test=gaps`` fails, "channel 1 RECORDS: expected 242, got 241"
   * - partition ``--seed 1`` (110) and ``--seed 3`` (99): ``part_add``
       stuck at 1 for ``acc_volt_peak``
     - ``+test=peaks``: in the last third, half the words of channels 1
       and 3 invalid, so that a split is followed by an empty word
     - ``test=peaks`` fails at channel 1's ring record 192
   * - partition ``--seed 3``: 18, bit 0 of lane 3's v lost in the
       detector's sample
     - ``+test=order``: odd thresholds (501 and -99) and a square wave
       exactly at them, rising in lane 3
     - ``test=order`` fails at cycle 26033, "channel 0 RECORDS: expected
       33, got 34"

``+test=order`` also gives channels 0, 1 and 2 a detector holdoff of 98
against receivers at 32, with rises 97 and 98 clocks after a marker, so the
holdoff counter's bit 8 stuck at 1 is caught in ``u_ch1`` and ``u_ch2``
too (hand-applied, "channel 3 RECORDS: expected 33, got 38"), where only
``u_ch3`` was reached before.

The gaps case showed a fault of the reference model: a pending forced close
waited for the holdoff even when the cycle reached ``TIMEOUT`` first, where
the specification closes it at whichever comes first. The model was fixed,
and every other case file regenerates byte for byte. A new event writes a
channel register so that it acts on a given word (``cfgat``), and checks the
edge at which the write was taken.

The ``SUMMARY`` reads of the edges phase no longer rely on the bench's read
latency. Each one polls ``SUMMARY0`` from the summary before the timeout
close's, stops at the first change, and requires that change to be the
timeout close's summary, with words 1 to 3 completing it. It fails when the
next summary comes first, when nothing changes within 300 clocks of the
expected beat, when two polls answer in different times, or when the polls
around the change lie as far apart as the summary stays on the link (33 to
36 clocks). A poll takes 22 clocks (an ``IND_ADDR`` write and an
``IND_DATA`` read). In a scratch copy with 10 more clocks before every AXI
read the run still passes and the timeout-flag mutant still fails; with 20
more the polls are 42 clocks apart, and the run fails on that check instead
of passing without testing.

The draws
---------

With the final bench (commit 788809d), ``signoff run --only
design,bench,coverage,mutants`` ran at both levels with the default draw and
with ``--seed 1``, ``2`` and ``3``, each with its own ``--out`` (3 or 4
threads, side by side):

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 16 14 28

   * - Level
     - Draw
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Coverage, lines / branches
     - Survivors
   * - top
     - default
     - 29 of 30
     - 20 of 20
     - 100.0% / 99.81%
     - 23 (equivalent)
   * - top
     - ``--seed 1``
     - 30 of 30
     - 19 of 20
     - 100.0% / 99.81%
     - 95 (equivalent, argued)
   * - top
     - ``--seed 2``
     - 29 of 30
     - 20 of 20
     - 100.0% / 99.81%
     - 16 (equivalent, ``make formal``)
   * - top
     - ``--seed 3``
     - 29 of 30
     - 20 of 20
     - 100.0% / 99.81%
     - 3 (out of reach)
   * - partition
     - default, ``--seed 1``, ``2``, ``3``
     - 30 of 30 each
     - 20 of 20 each
     - 100.0% / 100.0%
     - none

Before the final merges the same draws had left, at the top, 95, 99 and
108 (``--seed 1``), 16 (``--seed 2``) and 1, 3, 25, 91, 103 and 109
(``--seed 3``), and at the partition 110 (``--seed 1``) and 18 and 99
(``--seed 3``).

Mutants that no test can catch
------------------------------

The test plan lists them (*Dugong-PSR specification*, sections Mutants
equivalent to the design and Mutants out of a bench's reach):

* top ``--seed 2``, 16: ``hist_read`` without its reset. It is equivalent
  under the 16-clock reset minimum. ``make formal`` (SymbiYosys, abc pdr,
  unbounded, 24 s) proves it for resets of 15 sampled edges or more, and
  fails with two-edge resets, as it must.
* top ``--seed 1``, 95: bit 3 of channel 1's clear address inverted. The
  clear still writes all 256 words once and ends in the same clock, and
  nothing reads the SRAM during a clear. This was argued from the address
  order, not proved.
* top, default draw, 23: ``u_ch3``'s ``channel[0]`` stuck at 1, the value
  its tied ``chan_id`` gives from the first edge on.
* top ``--seed 3``, 3: bit 36 of channel 3's ``sum_data`` stuck at 0. It is
  not equivalent, but the bit is ``ts_end[36]``, which first rises
  2\ :sup:`36` clocks after a core reset. It stays a survivor.

make signoff
------------

``make signoff`` now runs the floorplan check on both final databases as a
part of its own (``make floorplan-final``), after the own measurements and
before the views. On the clean build (c13 and t20) both pass in 50 s. Given
the partition's database as the top's, or a missing one, the target fails.

Release runs
------------

The clean clone of the release 1.0 build (c13 and t20, built by ``make
signoff`` from an empty build folder at d83bacc) was brought to 788809d.
``make channel-abstract top-final`` there reran nothing, since no input of a
stage changed. Both release runs then ran side by side on those databases,
each with its own ``--out``, from 21:52:

* ``signoff run signoff/psr_channel.toml --release -j 4`` (18 min 39 s)::

      SIGNOFF PASS psr_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

* ``signoff run signoff/psr_top.toml --release -j 10`` (35 min 33 s)::

      SIGNOFF PASS psr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal those of release 1.0 (setup +6.566 ps, hold
+7.472 ps, cell area 9,564.9 um2, 557,414 um of wire, 129.72 mW), and
``record`` compared them with ``runs/signoff.csv`` (19 of 19, and 17 of 17
at the partition). The gate simulations ran the new bench on both netlists
of each level from three random starts and from all ones (24 of 24 at each
level). The release draw of mutants left survivor 23 at the top and none at
the partition. DRC ran on the release draw of windows (245 of 1,225 at the
top, 36 of 144 at the partition).

Further draws
-------------

As a probe after the release runs, the same bench (8da1e8b, whose bench
files equal 788809d's) ran ``--only design,bench,mutants`` at ``--seed 4``,
``5`` and ``6`` at both levels. Every draw passes its bars, but they leave
survivors that need better tests or a reason, and these are open:

* top ``--seed 4``: 2 (a carry-save operand bit in ``u_ch1``'s
  accumulator), 8 (``sync_time[19]``), 12 (``u_ch2``'s ring
  ``fetch_pending`` never cleared), 14 (bit 23 of ``u_ch1``'s record into
  the ring SRAM), 108 (reset value of channel 3's histogram
  ``update_active``)
* top ``--seed 5``: 7 (``u_ch3``'s summary timeout flag inverted), 9 (bit 7
  of the trend's ``bucket_start``), 13 (bit 11 of ``sync_count``), 31
  (channel 2's histogram ``host_done``), 91 (``u_ch3``'s ``cycle_source``
  on the wrong condition), 94 (channel 3's histogram ``update_active``)
* top ``--seed 6``: 12 (the percentile unit's ``scan_request[2]``), 26 (the
  trend's first SRAM written in every clock), 28 (the ``TREND_CFG`` write
  decode), 108 (bit 11 of ``u_ch2``'s marker counter), 110 (``u_ch0``'s
  ``force_close`` in ``take_marker``)
* partition ``--seed 4``: 105 (the marker counter's saturation);
  ``--seed 5``: 0 (bit 3 of lane 1's sample against ``th_lo``);
  ``--seed 6``: 15 and 26 (``force_close`` in ``take_marker``, bit 24 of
  a split cycle's partial current sum), 29 (the link FIFO's ``full``)

Checks not made
---------------

* The new checks were seen to fail on hand-applied mutants on the branches
  where they were written. After the branches were merged, the mutants
  were judged only through the draws below.
* Survivor 95 of ``--seed 1`` is argued, not proved.
* Other runs than edges still time their reads from the program
  (``ring``, ``pct``, ``reset`` and ``order`` fail with 20 more clocks of
  read latency).
