=========================
Dugong-PSR specification
=========================

Design
======

Dugong-PSR is the power statistics reducer of our four-channel power
oscilloscope. Each channel watches one voltage and current probe pair of a
switching converter. It receives four sample pairs per clock, finds the
switching edges, and reduces every switching cycle to a raw record (energy,
sums of squares, peaks and duty count) and a normalized summary (mean power,
Vrms, Irms and duty). The top level merges the four summary streams in
timestamp order, counts every summary into a per-channel histogram, keeps a
min/max trend of mean power in time buckets, and lets a host read all of it
over AXI4-Lite.

A channel does not have to use its own edges. Every channel's edge markers go
round the top and back to all four channels, so a channel can cut its cycles
on the edges of another probe pair, for example to cut the input current's
cycles on the switch-node voltage of the same converter. Because the own
channel's markers take the same route, the marker latency is the same for
every pair, and each channel delays its samples by that fixed latency so that
a marker meets exactly the sample word it was found in.

The block runs at 1.0 GHz in ASAP7. It is built as a top level with four
placements of one hardened channel partition, about 120,000 cells and 14
SRAMs in all. ``LANES`` (sample lanes per channel) is planned at 4 and may be
set from 3 to 6 after the trial placement, so that a partition comes nearest
26,000 cells as placed (every standard cell except taps, fill and decap). All
widths below are given for ``LANES = 4``. The sustained rate is ``LANES``
samples per clock per channel, and a channel closes at most one cycle every
32 clocks.

The ports, the register map, the protocols between units and the outcome of
colliding requests are given in *Dugong-PSR ports and registers*.

Levels and units
================

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 16 22 18 32

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - SRAMs
   * - partition
     - ``psr_channel``
     - ``u_ch0`` to ``u_ch3``
     - 26,000 each
     - 2 x ``fakeram_256x128`` (record ring)
   * - top
     - ``psr_top``
     - one
     - 47,000 of its own (first estimate 16,000)
     - 4 x ``fakeram_256x128`` (histograms), 2 x ``fakeram7_256x256`` (trend)

The top's planned size was corrected at its trial synthesis. The flat
synthesis of the flow gives 47,068 cells of the top's own logic, about three
times the first estimate of 16,000, and the specification's planned size for
the top is now 94,000 with the usual bound of 1.5 times the synthesized
count. The flat netlist names no units, so the shares below come from the same
RTL synthesized with its hierarchy kept (``scripts/psr_top_unit_count.sh``,
generic gates and flops, 39,480 in all), scaled to the flow's total.

.. list-table:: Top's own logic by unit
   :header-rows: 1
   :widths: 30 14 14 42

   * - Unit
     - Share
     - Cells (scaled)
     - Main contents
   * - ``u_hist``
     - 44.4%
     - 20,900
     - four update queues of 16 entries (1,290 each), four bin updaters
       (1,620 each), the percentile scan (4,070)
   * - ``u_merge``
     - 31.8%
     - 15,000
     - four link FIFOs of 12 summaries (2,030 each) and the timestamp merge
   * - ``u_trend``
     - 14.7%
     - 6,900
     - bucket min, max and count for four channels, its queue (650)
   * - ``u_axi_slave``
     - 4.7%
     - 2,200
     - AXI4-Lite slave and register file
   * - ``u_access``
     - 2.6%
     - 1,200
     - partition configuration and ring reads
   * - others
     - 1.8%
     - 850
     - time base, interrupts, relay, clocks and resets

The merge FIFOs and the histogram queues hold whole summaries in flops and
make up about a third of the top's own logic.

The SRAMs, the clock gate and the synchronizers are reached only through
their wrappers (``psr_sram_256x128``, ``psr_sram_256x256``,
``psr_clock_gate``, ``psr_sync``). An SRAM read returns data in the clock
after the request, a write replaces the whole word, and the output is
undefined in a clock without a request, so every unit registers what it reads.

.. list-table:: Channel units (``psr_channel``, on ``clk`` only)
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``psr_ingress``
     - Registers ``smp_valid`` and ``smp_data`` at the pins and splits the
       word into lanes.
   * - ``psr_edge``
     - Hysteresis comparator on the selected own signal, first rising
       crossing in the word, detector holdoff, drives ``mark_out``.
   * - ``psr_product``
     - Per lane v*i, v\ :sup:`2` and i\ :sup:`2` (12 x 12 signed), pipelined.
   * - ``psr_align``
     - Delays products and lane flags so that word n meets the selected
       marker found in word n.
   * - ``psr_accum``
     - Source select, holdoff after the select, cycle state, segmented
       running sums, peaks and duty count.
   * - ``psr_record``
     - Forms the 256-bit raw record at every close, writes it to the ring and
       hands it to the normalizer.
   * - ``psr_ring``
     - The last 256 records in two 256x128 SRAMs (bits 127:0 in the low SRAM,
       255:128 in the high SRAM, same address) and the 256-bit ring holding
       register.
   * - ``psr_normalize``
     - Iterative dividers and square roots, one record every 32 clocks.
   * - ``psr_link``
     - Summary FIFO (depth 4) and the registered link to the top.
   * - ``psr_config``
     - Channel registers and the summary holding register on the
       configuration bus, and ring reads.
   * - ``psr_timestamp``
     - 48-bit free-running clock counter, held 6 clocks behind T (see the
       channel pipeline).

.. list-table:: Top units (``psr_top``)
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``psr_clock_reset``
     - ``clk`` root, ``axi_clk`` gate and its phase register, ``axi_phase``,
       the two reset synchronizers and the reset pipelines.
   * - ``psr_axi_slave``
     - AXI4-Lite slave and register bank, on ``axi_clk``.
   * - ``psr_access``
     - Core-side engine for register accesses that need the core:
       configuration bus master and indirect reads of the rings, the
       histograms and the trend words.
   * - ``psr_merge``
     - Input FIFOs of the four summary links and the timestamp-ordered merge.
   * - ``psr_hist``
     - The bin maps, four ``psr_hist_channel`` units (one 256x128 each, with
       its update queue and clear), the shared histogram holding register and
       the percentile scan (``psr_percentile``).
   * - ``psr_trend``
     - Min/max trend of the merged stream in 512 bucket words (two 256x256)
       and the trend holding register.
   * - ``psr_relay``
     - One register that carries all four channels' markers.
   * - ``psr_irq``
     - Interrupt status and enables on ``axi_clk``, drives ``irq``.
   * - ``psr_timebase``
     - The top's copy of the time base and the capture of
       ``timebase_sync``.

Time base
=========

Every rising ``clk`` edge e has a number T(e), the value that the top's
48-bit ``psr_timebase`` counter takes at that edge. T is 0 at the last edge
of a core reset, steps by one at every edge after it and is never loaded or
cleared otherwise. It wraps after 2\ :sup:`48` clocks (about 78 hours), and
every comparison of timestamps is taken modulo 2\ :sup:`48`. Every branch of
the core reset tree has the same depth, so the channels leave reset at the
same edge as the top and each channel's ``psr_timestamp`` runs in step with
T.

An input is stamped with T of the edge at which its port flop samples it.
The arrival edge of a sample word is the edge at which the ingress flop
samples the ``smp`` pins, and a record's ``ts_end`` is T of the arrival edge
of its closing word. In the same way, when the ``timebase_sync`` pin flop
samples 1 at edge e after sampling 0 at edge e-1, T(e) is captured into
``SYNC_TIME``, ``SYNC_COUNT`` steps and interrupt bit 5 is set. The port
flops are not reset, so a word or a rise that is sampled at the last edge of
a core reset (T = 0) counts, and a level that is already high before that
edge is not a sync.

A testbench does not need the depth of the reset tree. It raises
``timebase_sync`` at a known edge of its own count and reads ``SYNC_TIME``,
and the offset found this way holds for every ``ts_end`` as well.

Edge detection and cycle accounting
===================================

Lanes
-----

Lane k of ``smp_data`` holds v in bits 24k+11..24k and i in bits
24k+23..24k+12, both 12-bit two's complement. A word is valid when
``smp_valid`` is 1 at its arrival edge. An invalid word adds nothing to any
sum, count or state, but the clock it arrives in still counts for the holdoff
and the timeout, and a marker can still act in it.

Detector
--------

Each channel runs a hysteresis detector on its own samples, on v or on i as
``CTRL.detect_i`` selects. The state s is 0 after reset. For a valid word the
lanes are taken in order 0 to ``LANES``-1:

* with s = 0 and x >= ``th_hi``, s becomes 1 and the lane is a rising
  crossing,
* with s = 1 and x < ``th_lo``, s becomes 0.

The word's candidate is its first rising crossing. A candidate at edge e
becomes a marker only if no marker was emitted at an edge e' with
e - e' < ``HOLDOFF``, so the first candidate after reset always passes. The
marker drives ``mark_out`` one-hot at its lane for one clock, from edge e+2.
The detector runs whether or not the channel is enabled, since other
channels may use it.

For example, with ``th_hi`` = 100 and ``th_lo`` = -100 and v = (-300, 50,
120, 400) in lanes 0 to 3, the state rises at lane 2, the candidate is lane 2
and ``mark_out`` is 0b0100. A later word with v = 90 does not drop the state,
so a wobble around ``th_hi`` gives no second edge.

Marker path and source select
-----------------------------

``mark_out`` is a port flop. The top's relay register takes all four
channels' markers and drives ``mark_in`` of every channel, where it is taken
into another port flop, three clocks in all, the same for every pair and for
the own channel. ``CTRL.source`` selects channel c's four bits of
``mark_in`` in the decision stage, which adds one more.

Pairing by clock
----------------

Markers and samples are paired by clock. The marker found in the source
channel's word that arrived at edge e meets the receiving channel's word that
arrived at the same edge e. The marker reaches the decision stage at e+5
(two detector stages, three marker flops) and the products are ready at e+2,
so ``psr_align`` delays the receiver's products and flags by 3 clocks. A
marker always acts in its clock, whether the receiver had a valid word at e
or not. Without a valid word the word just contributes no samples to either
side of the split.

Cycle accounting
----------------

A channel is idle (no open cycle) after reset and while ``CTRL.enable`` is 0.
A marker is accepted at edge e only if e - e\ :sub:`last` >= ``HOLDOFF``,
where e\ :sub:`last` is the edge of the last open or close of any kind. After
reset no open or close has happened and the first marker is accepted. All
edges here are arrival edges. The decision for the word that arrived at e is
taken at e+5 (see the channel pipeline), with the configuration in force
then.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event at edge e
     - Action
   * - idle, enabled, marker accepted at lane k
     - Opens a cycle with lanes k and up of the word at e. No record.
   * - open, marker accepted at lane k
     - Closes the cycle with lanes below k and opens the next with lanes k
       and up. Record with ``ts_end`` = T(e).
   * - open, e - e\ :sub:`open` >= ``TIMEOUT``
     - Closes at the word boundary. The closing cycle gets nothing of the
       word at e, the new one gets all of it and e\ :sub:`open` = e. Record
       flag ``timeout``. A marker accepted at the same edge wins and closes
       normally.
   * - enable 1 to 0, or a source change, with a cycle open
     - Forced close at the first edge that the holdoff allows or at which
       e - e\ :sub:`open` >= ``TIMEOUT``, whichever comes first. Words
       before that edge still go to the closing cycle, and no marker or
       timeout acts in between. A marker at the edge of the close is
       dropped, and the closing cycle gets nothing of that word. Record flag
       ``forced`` (never together with ``timeout``). The channel is then idle
       and opens again at the next accepted marker if it is enabled.

e\ :sub:`open` is the edge that opened the cycle. Every open and close sets
e\ :sub:`last`, so closes are never less than 32 clocks apart
(``HOLDOFF`` and ``TIMEOUT`` both store at least 32). With ``HOLDOFF`` above
``TIMEOUT`` an open cycle always ends by timeout and no marker is accepted
while it is open, which is what such a setting asks for. The timeout compare
is "at or past", so a write that lowers ``TIMEOUT`` below the age of the open
cycle ends it at once. A forced close, once due, goes ahead even if
``enable`` or ``source`` is set back before it. The source is compared with
the source of the marker that opened the cycle, and a source change while
the channel is idle closes nothing.

A cycle's content is its length (valid samples), Σvi (signed), Σv\ :sup:`2`,
Σi\ :sup:`2`, the peaks max\|v\| and max\|i\| (\|-2048\| = 2048) and the duty
count (samples with v >= ``DUTY_TH``, signed). Empty fields are 0. With
``TIMEOUT`` at most 32,767 clocks and ``LANES`` at most 6 the length stays
below 2\ :sup:`18` and no 48-bit sum can overflow, so there is no saturation.

The running sums close in one cycle. Once the decision stage has chosen the
split, the part stage sums the lanes for the open cycle and the lanes for the
next cycle separately in carry-save form. The loop is then one add of a short
part to the 48-bit sum, with the +1 and -1 of the upper bits prepared beside
it, and one select between that sum and a reload from the next cycle's part.

Channel pipeline
----------------

Nothing in the channel waits, so every stage sits at a fixed distance from
the arrival edge e of a word. A summary reaches the top's input flop
exactly 49 clocks after the arrival edge of its closing word.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Stage
   * - e
     - Ingress port flops (``smp_valid``, ``smp_data``)
   * - e+1
     - Detector threshold compares, product partial rows, duty flags
   * - e+2
     - ``mark_out`` flop, products
   * - e+3
     - Relay flop in the top, first alignment stage
   * - e+4
     - ``mark_in`` flop, second alignment stage
   * - e+5
     - Decision: source select, holdoff, timeout, forced close, lane split
       (third alignment stage)
   * - e+6
     - Part sums of the two lane groups, close flag
   * - e+7
     - Running sums, record register
   * - e+8
     - Ring write, ``WRPTR`` and ``RECORDS`` step, normalizer load strobe
   * - e+9 to e+32
     - Dividers: load, then 23 quotient bits
   * - e+33 to e+45
     - Square roots: load, then 12 root bits
   * - e+46
     - Summary valid, into the link FIFO at e+47
   * - e+48
     - ``sum_valid`` and ``sum_data`` flops (42 clocks after the close flag)
   * - e+49
     - The top's input flop

``psr_timestamp`` starts at -6 (mod 2\ :sup:`48`) when the channel leaves
reset, so it always shows T - 6. In the clock after the close flag it holds
T(e), which the record register takes as ``ts_end`` without a subtract.

Configuration changes
---------------------

A configuration write reaches a channel as one request on the configuration
bus. Let a be the edge at which the channel's port flop samples ``cfg_req``.
The new value acts on sample words by their arrival edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Field
     - New value acts on
   * - ``CTRL.enable``, ``CTRL.source``, ``HOLDOFF`` at the select,
       ``TIMEOUT``
     - words that arrived from edge a-3 on (decision at a+2)
   * - ``THRESH``, ``CTRL.detect_i``, ``DUTY_TH``
     - words that arrived from edge a+1 on
   * - ``HOLDOFF`` at the detector
     - words that arrived from edge a on
   * - ``CTRL.freeze``
     - ring writes from edge a+2 on, which are the records whose closing
       word arrived from edge a-6 on

A new ``HOLDOFF`` or ``TIMEOUT`` is compared with the running counts at
once. When the write is served at once (no read ahead of it and
``psr_access`` idle), a = w+4, where w is the ``axi_clk`` edge at which the
slave has taken both halves of the write, and ``s_axi_bvalid`` rises at
w+8. Every change therefore acts at an edge between the AXI write's
acceptance and its response. Except for ``freeze``, which goes by the ring
write, words that arrive up to the acceptance see the old value and words
after the response see the new one. A test compares records whose cycles do
not straddle such a window, or accepts either outcome for the one that does.
Changes of ``detect_i``, the thresholds, ``DUTY_TH`` or ``freeze`` close
nothing.

Records and summaries
=====================

At every close ``psr_record`` forms the raw record, writes it into the ring at
``WRPTR`` unless ``CTRL.freeze`` is set, steps ``WRPTR`` (mod 256) and
``RECORDS``, and hands the record to the normalizer. With ``freeze`` set
records still close, count and reach the normalizer, but the ring and
``WRPTR`` stay as they are. Ring entries not written since reset are
undefined.

.. list-table:: Raw record, 256 bits
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``ts_end``
     - T of the arrival edge of the closing word
   * - 65:48
     - ``length``
     - valid samples in the cycle
   * - 113:66
     - ``sum_vi``
     - Σvi, two's complement
   * - 161:114
     - ``sum_vv``
     - Σv\ :sup:`2`
   * - 209:162
     - ``sum_ii``
     - Σi\ :sup:`2`
   * - 221:210
     - ``peak_v``
     - max\|v\|
   * - 233:222
     - ``peak_i``
     - max\|i\|
   * - 251:234
     - ``duty``
     - samples with v >= ``DUTY_TH``
   * - 252
     - ``timeout``
     - closed by the timeout
   * - 253
     - ``forced``
     - closed by an enable or source change
   * - 255:254
     - ``source``
     - ``CTRL.source`` at the close (for a close forced by a source change,
       the new source)

Normalizer
----------

The normalizer takes one record every 32 clocks, which the 32-clock spacing of
closes guarantees. With len = ``length``:

* ``mean_power`` = Σvi / len, truncated toward zero, 24-bit signed,
* ``vrms`` = floor(sqrt(floor(Σv\ :sup:`2` / len))), 12 bits, and
  ``irms`` likewise from Σi\ :sup:`2`,
* ``duty`` = min(1023, floor(1024 x duty count / len)), 10 bits,
* all four are 0 when len = 0.

The ranges fit by construction. \|vi\| is at most 2048 x 2048 = 2\ :sup:`22`,
so the mean fits 24 bits signed and each root is at most 2048. Four
restoring dividers run side by side on \|Σvi\|, Σv\ :sup:`2`, Σi\ :sup:`2`
and 1024 x duty count, one quotient bit per clock for 23 clocks, and the
sign is put back on the mean afterwards. Two square roots by the bit-pair
method then take 12 clocks. Dividers and roots form a two-stage pipeline.
The dividers read the divisor from the record register, which holds still
until the next close, at least 32 clocks later. Any method that gives
exactly these results will do. For example
Σvi = -1001 over len = 4 gives -250, and Σv\ :sup:`2` = 1,000,000 over
len = 16 gives floor(sqrt(62,500)) = 250.

.. list-table:: Summary, 128 bits
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - ``ts_end``
     - from the record
   * - 49:48
     - ``channel``
     - ``chan_id``
   * - 67:50
     - ``length``
     - from the record
   * - 91:68
     - ``mean_power``
     - signed
   * - 103:92
     - ``vrms``
     -
   * - 115:104
     - ``irms``
     -
   * - 125:116
     - ``duty``
     - fraction of 1024
   * - 126
     - ``timeout``
     - from the record
   * - 127
     - ``forced``
     - from the record

A summary reaches the top's input flop 49 clocks after the arrival edge of
its closing word and the merge's input FIFO one clock later (see the channel
pipeline). The link FIFO never holds a summary longer than one clock, since
``sum_ready`` stays high outside reset and closes are at least 32 clocks
apart. The merge relies on this latency.

Merge
=====

``psr_merge`` orders summaries by (``ts_end``, ``channel``). Summary a goes
before b when (b.ts - a.ts) mod 2\ :sup:`48` lies in (0, 2\ :sup:`47`), or
when the timestamps are equal and a's channel is lower. Each link enters
through an input flop and a 12-entry FIFO, whose head moves into a slot. The
slots are compared pairwise in one clock and the smallest is emitted in the
next, when all four slots are full or when the time base shows
T - ts\ :sub:`head` >= L with L = 192 clocks. No older summary can still be
on its way by then, since a summary reaches the FIFO 50 clocks after the
arrival of its closing word.

No summary is emitted while a slot is loading or has just changed, so the
merge emits at most one summary every two clocks, or every three while the
slots are refilled. The four links together bring one every 8 clocks on
average. A summary held back by the L rule leaves within a few clocks after
its age reaches L, which the trend relies on.

The FIFOs keep only the low 16 bits of ``ts_end`` and rebuild the rest from
the time base as the latest time not after T. This is exact for a summary
less than 2\ :sup:`16` clocks old, and no summary stays in the top for more
than a few hundred clocks.

The merge rule holds only if no link ever waits, so nothing downstream of the
merge holds it back. The histogram and trend units take every merged summary
without back-pressure. ``sum_ready`` falls only in reset. The top drives it
high while at least four FIFO entries are free, counting the beat in the
input flop, and the registered round trip can bring at most three beats that
this count has not seen. A summary waits in its FIFO and slot for at most
about L - 50 clocks plus a few, and a channel's summaries are at least 32
clocks apart, so no more than five of them wait in one FIFO, well inside the
eight that keep ``sum_ready`` high.

Histograms
==========

Each channel has one 256x128 SRAM. Word b holds four 32-bit counts, metric m
in bits 32m+31..32m, of the channel's summaries whose metric-m bin is b. The
counts wrap.

.. list-table:: Metrics
   :header-rows: 1
   :widths: 10 30 60

   * - m
     - Metric
     - Range
   * - 0
     - ``mean_power``
     - signed, -2\ :sup:`22` to 2\ :sup:`22`
   * - 1
     - ``vrms``
     - 0 to 2048
   * - 2
     - ``irms``
     - 0 to 2048
   * - 3
     - ``duty``
     - 0 to 1023

The bin of metric m is clamp(floor((x - offset\ :sub:`m`) /
2\ :sup:`shift_m`), 0, 255), with the signed 24-bit offset and the 5-bit shift
from ``BIN_MAPm``. The subtraction is exact (25 bits) and the division is
an arithmetic right shift. To cover the whole power range,
offset = -2\ :sup:`22` (``0xC00000``) and shift = 15 map -2\ :sup:`22` to
bin 0 and 2\ :sup:`22` to 256, which clamps to 255. For ``vrms`` offset 0 and
shift 3 give 8 codes per bin.

Every merged summary of channel c enters c's update queue (16 deep). A
summary is binned when it is merged, with the map in force then. The
summaries leave it in order, one at a time, and each is applied as four
read-modify-writes, one per metric, started every second clock, with
forwarding between updates to the same word. ``HIST_COUNT[c]`` steps when a
summary leaves the queue, and its four increments are written within about
ten clocks after that. No update is ever dropped.

A clear (a ``HIST_CLEAR`` bit, or the end of a core reset) writes zeros to all
256 words in 256 clocks and sets ``HIST_COUNT[c]`` to 0. Between a scan and a
clear of one channel, the one commanded first goes first. A clear starts when
no update of c is in flight, no scan of c commanded before it is waiting or
running, and the summaries and host read that were waiting when c's last scan
or clear ended have been served. These go ahead as usual while the clear
waits, so the queue is never held by two passes back to back. A clear
commanded while a scan waits holds neither the queue nor host reads, so the
queue drains for the scan. An update in flight always writes all four counts
before the clear starts. Summaries still in the queue when it starts,
including any merged before the command, are applied after it and count in
the cleared histogram. A clear command for a channel that is already waiting
to clear or clearing is ignored.

A host read of a histogram word goes ahead of the channel's queued updates.
It waits for a scan or a clear of that channel that is running or about to
start, which takes up to about 270 clocks. A read that waited through a scan
or a clear is answered before a clear that follows it. A read goes ahead of a
clear that still waits for the summaries of the last scan or clear. The
cleared histogram is seen once ``clearing[c]`` has fallen.

Percentiles
-----------

A ``PCT_CMD`` start for channel c is ignored while ``pct_busy`` is set.
Otherwise ``pct_busy`` is set and the scan starts as soon as c's queue is
empty, no update of c is in flight and no clear of c commanded before it is
waiting or running. Updates of c wait in the queue during the scan, so the
scan sees the histogram as it stood at its start. ``PCT_CFG`` and count =
``HIST_COUNT[c]`` are taken at the start. One pass over the 256 words gives
all four metrics. With t\ :sub:`m` = floor(count x p\ :sub:`m` / 256),
result\ :sub:`m` is the smallest bin b whose cumulative count over bins 0 to
b exceeds t\ :sub:`m`. Each bin word is registered before it is added to the
running sums. With count = 0 all results are 0 and ``pct_valid[c]``
is 0, otherwise 1. At the end ``PCT_RESULT[c]`` is written, ``pct_busy``
falls and interrupt bit c is set.

For example, ten summaries in bins 3, 3, 4, 7, 7, 7, 9, 12, 12, 40 with
p = 128 give t = 5. The cumulative counts are 2 at bin 3, 3 at bin 4 and 6 at
bin 7, so the result is bin 7.

A scan holds c's queue for about 270 clocks (the start, eight clocks for the
thresholds and 256 reads), in which at most 9 of c's summaries arrive, and a
clear holds it for 256 clocks. The queue drains at 8 clocks per summary
against at most one summary per 32 clocks, so 16 entries cover one scan or
one clear with the merge's bursts. A clear requested during a scan of
the same channel or while one waits, or soon after a scan or a clear of it
ends, starts only once the summaries held back by that pass have been applied
(at most about 9, in about 75 clocks). A summary merged after the pass waits
at most for this and for the clear, about 340 clocks, which brings at most 11
of c's summaries with steady traffic and 15 with the merge's bursts. A clear
requested during a scan or while one waits therefore removes every summary
merged before the scan ends, including those merged after the command.

Trend
=====

The trend keeps, for each time bucket, the count and the min and max of
``mean_power`` of every channel. Bucket b covers ts in [b x 2\ :sup:`shift`,
(b+1) x 2\ :sup:`shift`), with shift from ``TREND_CFG`` (values below 5 act
as 5). Word b mod 512 lives at address b mod 256 of the first 256x256 for
words 0 to 255 and of the second for 256 to 511.

.. list-table:: Trend word, 256 bits, channel c in bits 64c+63..64c
   :header-rows: 1
   :widths: 25 20 55

   * - Bits
     - Field
     - Meaning
   * - 64c+23..64c
     - ``min``
     - least ``mean_power``, signed
   * - 64c+47..64c+24
     - ``max``
     - greatest ``mean_power``, signed
   * - 64c+63..64c+48
     - ``count``
     - summaries, saturating at 65535

A channel with no summary in the bucket reads all zeros. The open bucket B is
0 after a core reset. B closes when T - D >= (B+1) x 2\ :sup:`shift` with
D = 224 clocks (the close lands within two clocks of that edge), or when a
merged summary of a later bucket arrives, which is held until B and any
empty buckets between are closed, one per clock. D is L plus 32 clocks,
because the merge emits a summary only when its age has reached L plus a few
clocks, and a bucket must not close before its last summary. At a close the
word is written, ``TREND_LAST`` = B (low 32 bits), interrupt bit 4 is set and
B steps.

Every ``TREND_CFG`` write restarts the trend, even one that writes the same
value, and so does an AXI reset that changes the value. The open bucket's
accumulators are dropped without a write, and the trend opens bucket
B = max(floor((T - D) / 2\ :sup:`shift`) + 1, ceil(S / 2\ :sup:`shift`))
with the new shift (T - D taken as 0 while negative). S is the end of the
last closed bucket (0 until one closes after a core reset, and kept across
restarts), not the start of the open bucket, which after a restart at a long
shift can lie far ahead of T. The words of buckets that closed early on
later summaries therefore stay as written, and ``TREND_LAST`` does not step
back within one shift. Summaries of earlier buckets are not counted. The
restart takes four clocks, during which merged summaries wait. Words not
written since reset are undefined.

For example, with shift = 10 a summary with ``ts_end`` = 5,000 belongs to
bucket 4, which covers 4,096 to 5,119. Bucket 4 closes at T = 5,344 unless a
summary of bucket 5 or later arrives first, and its word goes to address 4 of
the first trend SRAM. With shift = 5, a write of the same value at
T = 2,122, when buckets up to 62 have closed early (S = 2,016), opens bucket
max(60, 63) = 63 and leaves words 60 to 62 as they are.

Clocks and modes
================

``clk`` comes from the west pin at 1.0 GHz. ``axi_clk`` is ``clk`` through
``psr_clock_gate``, whose enable is a phase register that toggles every clock,
so the gate passes every other pulse and ``axi_clk`` runs at 500 MHz,
synchronous to ``clk``. The same register drives the ``axi_phase`` port, so
``axi_phase`` is 1 in exactly the ``clk`` cycles that end with an
``axi_clk`` rise. While the last stages of both reset trees are asserted the
register is held at 1 and the gate passes every pulse. In test modes
``test_mode`` drives the gate's test enable, so the gate passes every pulse
while ``axi_phase`` keeps toggling and no longer marks the ``axi_clk``
edges.

Transfers between ``clk`` and ``axi_clk`` are synchronous. The core side
knows the divider phase and holds every result and pulse for two ``clk``
cycles where the AXI side samples it. The only asynchronous inputs are
``rst_n`` and ``axi_rst_n``.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 14 44 30

   * - Mode
     - ``clk``
     - ``axi_clk``
     - Case analysis
   * - ``func``
     - 1.0 ns
     - 2.0 ns, generated on the gate output, rising with every other
       ``clk`` rise
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - not defined, the gate passes ``clk``
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``capture``
     - 10 ns
     - not defined
     - ``scan_en`` = 0, ``test_mode`` = 1

Uncertainty is 30 ps for setup and 8 ps for hold in every mode, with 5% OCV
on cells and nets and 10% on the SRAMs, whose Liberty is typical only. There
are 20 scan chains, four in each channel and four in the top, stitched in the
flow. Clock gates take ``scan_en`` on their test enable.

Resets
======

``rst_n`` resets the core domain, which is every ``clk`` flop (channels,
merge, histograms, trend, access, time base and relay). Port flops, the
relay and data registers carry no reset, since the valid and control flops
behind them are reset. ``axi_rst_n`` resets
the AXI domain, which is every ``axi_clk`` flop (slave, register bank,
interrupt). Both are asynchronous at the pins. Each goes through its own
two-flop synchronizer on ``clk`` and then a pipelined reset tree, synchronous
everywhere after the synchronizer because the ASAP7 scan flops have no
asynchronous reset. Every branch of a tree has the same depth.

Let x be the first ``clk`` edge that samples ``rst_n`` high. After the
synchronizer the core tree has two stages in the top, which drive the
channels' ``rst_n`` pins, and a third stage, which is the channels' own port
flop and a matching flop for the top's core logic. Channels and top core
logic are therefore reset for the last time at edge x+4 (T = 0) and run from
edge x+5. "Core ready" (``STATUS[0]``) is the top's third stage and reads 1
from then on. The AXI tree has two stages after the synchronizer, so the AXI
flops run from the first ``axi_clk`` edge at or after x+4, with x the first
edge that samples ``axi_rst_n`` high. Entry into reset is delayed by the
same number of edges as the release. Both resets must be asserted together
once after power-up.

Core reset alone
   Every core control flop resets. The register bank keeps its values. An
   access that needs the core and is judged while core ready is 0 completes
   with SLVERR and changes nothing, and an access that was already handed to
   the core when the reset started completes with SLVERR. Summaries and
   records in flight are lost.
   After the release every histogram is cleared (256 clocks), the trend
   restarts at B = 0 and T starts again. ``STATUS.clearing`` reads 0xF from
   the first edge of the reset until that clear ends. ``axi_clk`` keeps its
   phase.

AXI reset alone
   The AXI ready and valid outputs are low. The register bank takes its reset
   values and the core uses them from then on (``BIN_MAP``, ``PCT_CFG``,
   ``TREND_CFG``). ``psr_access`` abandons any request of the AXI side and
   discards its result. Core traffic continues and ``axi_clk`` keeps its
   phase. A core event sets its interrupt bit only when it reaches the AXI
   side at or after the first ``axi_clk`` edge at or after x+4 (its latency
   is given in *Dugong-PSR ports and registers*).

Both together
   Each domain behaves as when reset alone. In addition the phase register
   is held at 1 while the last stages of both trees are asserted, and the
   gate then passes every ``clk`` pulse, so the AXI flops see edges whatever
   the phase was. This is the only way the phase is ever set, so a reset of
   one domain never stops or shifts ``axi_clk``.

Minimum length
--------------

Each reset must be held low for at least 16 ``clk`` cycles, alone or
together. The reset pipelines delay both ends of a reset equally, so every
flop sees a window as long as the pin's low time, less at most one clock lost
at the synchronizer. The window must cover the slowest thing that a reset has
to clear.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Need
     - ``clk`` cycles
   * - Synchronizer: the asynchronous pin can be missed at one edge
     - 1
   * - One ``axi_clk`` edge in reset, whatever the phase. The AXI flops
       need it in an AXI reset, and in a core reset the slave needs it to
       see core ready at 0 and end a pending core access with SLVERR.
     - 2
   * - Both together: the last stages of the two trees are one clock apart,
       and the phase register needs one edge while both are asserted
     - 2
   * - Sum
     - 5

Every core flop needs only one edge, and both ends of the summary link, the
markers and the configuration bus are reset at the same edge. An AXI reset
does not have to wait for a core access to finish, because ``psr_access``
marks it abandoned and takes no new request until it has run out. We
specify 16 clocks for both resets, alone or together, about three times the
need, so that one rule serves the host and the testbench.

Floorplan
=========

These are first estimates. Every size and position below is derived again
from the measured area at RTL freeze.

Partition
---------

A partition holds 26,000 cells at about 0.13 um\ :sup:`2` each with scan
flops, about 3,380 um\ :sup:`2`. We add 15% for the clock tree, repair and
hold buffers (3,890 um\ :sup:`2`) and the two SRAMs (2 x 16.72 x 84 um =
2,810 um\ :sup:`2`), which gives about 6,700 um\ :sup:`2`. At 54%
utilization that needs 12,400 um\ :sup:`2`, so P = 112 um (53.4%).
Utilization counts standard cells, taps and macros over the core area on the
routed partition without fill or decap, and the check accepts 52% to 56%.

The two ring SRAMs stand side by side near the east edge and face each other
across a 12 um gap, which holds the address and control fan-out and the hold
buffers that the early SRAM clock does not remove. Their pins are on M4, so
only R0 and MY are used.

.. list-table:: Partition placement (partition coordinates, um)
   :header-rows: 1
   :widths: 30 25 25 20

   * - Object
     - Lower left
     - Size
     - Orientation
   * - outline
     - (0, 0)
     - 112 x 112
     -
   * - ring SRAM, bits 127:0
     - (64.5, 14.0)
     - 16.72 x 84
     - MY
   * - ring SRAM, bits 255:128
     - (93.3, 14.0)
     - 16.72 x 84
     - R0

Sample pins are on M5 in the western 25 um of the north edge. Every other
pin is on M4 on the west edge, ``clk`` at its middle (y = 56). The pin plan is
the same for all four placements. Partitions route on M1 to M5.

Die
---

.. code-block:: text

     y=334 +----------+--------------+--------+
           | hist     | north band:  |keep-   |
           | SRAMs    | ch2 and ch3  |out     |
           |          | samples,     |83.5 um |
           | west     | trend SRAMs  +--------+ y=250.5
     y=234 | band:    +----------+ +----------+
           | AXI,     |  u_ch2   | |  u_ch3   |
           | merge,   |          | |          |
           | hist,    +----------+ +----------+   10 um channels
    clk -> | access,  +----------+ +----------+
           | relay    |  u_ch0   | |  u_ch1   |
           |          |          | |          |
       y=0 +----------+----------+-+----------+
          x=0        x=100                 x=334

The array of four partitions with 10 um channels is A = 2 x 112 + 10 =
234 um square and sits in the south-east corner. The die side S follows from
two rules:

* The keep-out is S/4 on a side at the north-east corner, and its lower edge
  must stay a channel width above the array, so 3S/4 >= A + 10, which gives
  S >= 4(A + 10)/3 = 325.3 um.
* The west and north bands must hold the 84 um tall SRAMs with a 12 um strip
  for the wiring into the partitions' north pins and 4 um to the die edge,
  so S >= A + 100 = 334 um.

We take S = 334 um. The keep-out runs from 250.5 to 334 um in x and y, and a
16.5 um strip separates it from ``u_ch3``. The top area is S\ :sup:`2` -
A\ :sup:`2` - (S/4)\ :sup:`2` = 49,800 um\ :sup:`2` against about
13,600 um\ :sup:`2` of top cells and SRAMs, so the keep-out, not the top's
logic, sets the die and the bands are sparse.

The channel width is 10 um, inside the specification's 12 um. A channel holds
only a column of H-tree buffers (a BUFx12f is about 1 um wide), the top's
repeaters, an M5 strap pair and the via stacks down to the east partitions'
M4 pins. Most top wiring crosses over the partitions on M6 and M7.

.. list-table:: Die placement (um)
   :header-rows: 1
   :widths: 32 26 22 20

   * - Object
     - Lower left
     - Size
     - Orientation
   * - die
     - (0, 0)
     - 334 x 334
     -
   * - ``u_ch0``
     - (100, 0)
     - 112 x 112
     - R0
   * - ``u_ch1``
     - (222, 0)
     - 112 x 112
     - R0
   * - ``u_ch2``
     - (100, 122)
     - 112 x 112
     - R0
   * - ``u_ch3``
     - (222, 122)
     - 112 x 112
     - R0
   * - keep-out
     - (250.5, 250.5)
     - 83.5 x 83.5
     -
   * - histogram SRAMs, channels 0 to 3
     - (4.0, 246), (32.7, 246), (52.0, 246), (80.7, 246)
     - 16.72 x 84
     - MY, R0, MY, R0
   * - trend SRAMs, words 0-255 and 256-511
     - (132.0, 246), (177.3, 246)
     - 33.25 x 84
     - MY, R0

The keep-out is a placement blockage, a routing blockage on M1 to M9 and a
hole in the grid. The top SRAMs face in pairs across 12 um gaps, where their
units' SRAM-side registers and hold buffers sit.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 34 16 30 20

   * - Pins
     - Edge
     - Position (um)
     - Layer
   * - ``scan_*``, ``test_mode``
     - west
     - y = 8 to 60
     - M4
   * - AXI4-Lite, ``irq``, ``axi_phase``
     - west
     - y = 70 to 160
     - M4
   * - ``clk``
     - west
     - y = 167
     - M4
   * - ``rst_n``, ``axi_rst_n``, ``timebase_sync``
     - west
     - y = 172 to 180
     - M4
   * - ``smp0_*``
     - south
     - x = 86.7 to 99.0
     - M7
   * - ``smp1_*``
     - south
     - x = 219.0 to 225.1
     - M7
   * - ``smp2_*``, ``smp3_*``
     - north
     - x = 100.6 to 124.9, 227.6 to 251.9
     - M7

Channels 2 and 3 take their samples straight down the north band to the
partitions' north pins. Channels 0 and 1 cannot do the same from the south
edge, because the partition's sample pins are on its north edge and a pin
over a partition has no row for its input buffer. Their pins therefore sit
where rows are: channel 0's in the west band just west of ``u_ch0``, and
channel 1's in the 10 um channel between ``u_ch0`` and ``u_ch1``, one on each
M7 track. Each input buffer (a BUFx12f) stands at its pin and drives the net
up the band or the channel and east along the middle channel to the
partition pin. The westmost pin takes the eastmost partition pin, so that the
turns do not cross. Channel 3's pins stay west of x = 250 um, and the west
edge's pins below y = 245 um; the floorplan moves a group that would pass its
line (on run t15 they reached x = 250.64 and y = 249.32 um).

Earlier runs placed channels 0 and 1 over their partitions. The nets from
those pins to their buffers in the channels ran up to 65 um north and back,
and the sample inputs missed setup by 50.1 ps at SS in the sign-off of run
t9. Placing ``u_ch0`` and ``u_ch1`` mirrored would bring their sample pins
to the south edge, but the requirements ask for the same orientation for all
four partitions, so that was not pursued.

Outline after the trial placement
---------------------------------

The trial placement measured the partition at 3,859.5 um\ :sup:`2` of
cells (25,789 as placed, scan flops in), 59.3 um\ :sup:`2` of taps and
2,809 um\ :sup:`2` of SRAM. With 9% more cell area for the tree, the repair
and the hold buffers up to routing, 54% needs 12,900 um\ :sup:`2` of core,
so P = 117 um (the core is inset 1.08 um, 13,174 um\ :sup:`2`). The flow
derives the rest from the partition's LEF:

* A = 2 x 117 + 10 = 244 um.
* S >= 4(A + 10)/3 = 338.7 um, and S >= A + 100 = 344 um, so S = 344 um and
  the die is 118,336 um\ :sup:`2`.
* The keep-out runs from 258 to 344 um in x and y.
* The partitions sit at (99.984, 0), (226.992, 0), (99.984, 127.008) and
  (226.992, 127.008), on the M4 and M5 track pitch, so the channels are
  10.008 um wide.

Inside the partition both ring SRAMs are R0, at x = 70.4 um (bits 255:128)
and x = 99.1 um (bits 127:0), y = 16.5 um. The western one faces the main
logic and the eastern one faces the 12 um channel between them. The top
SRAMs stand at y = 257.5 um (histograms, x = 2.0, 30.7, 49.4 and 78.2 um) and
y = 252 um (trend, x = 130 and 188.75 um). These figures are measured again
on the routed partition at RTL freeze.

Outline at RTL freeze
---------------------

The RTL is frozen at the commit that declares it in the README. The routed
and repaired partition (runs c5 and its ECO) measures 4,330.6 um\ :sup:`2` of
standard cells, 31,251 as placed with the tree, repair and hold buffers, and
2,809.0 um\ :sup:`2` of SRAM, 7,139.6 um\ :sup:`2` in all. At 54% that
needs 13,221 um\ :sup:`2` of core, a core side of 115.0 um and, with the
1.08 um inset, a partition side of 117.1 um. The side stays at P = 117 um,
where the utilization is 54.6%, inside the 52 to 56% window (118 um would
give 53.2%). The partition's die is 117 x 117 = 13,689 um\ :sup:`2`.

The die side follows from the keep-out rule as before: A = 2 x 117 + 10 =
244 um, S >= A + 100 = 344 um, so the die is 344 x 344 =
118,336 um\ :sup:`2` and the keep-out runs from 258 to 344 um in x and y.
Later RTL changes need a reason from a report, a review or a failing test.

.. list-table:: RTL changes after freeze
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Change
     - Reason
   * - ``psr_percentile``
     - Each bin word is registered before the running sums add it, so the
       SRAM read and the channel select leave the adders' clock. A scan
       takes one clock more.
     - Top run t7: after repair on global routes the cumulative adders were
       the remaining SS setup misses (-27.8 ps).

Clock tree
==========

The H-tree is a Tcl script at the top that finds the four partition ``clk``
pins by query. A root buffer stands by the ``clk`` pin at (0, 167). The trunk
runs on M7 down the west band to y = 117 and on M6 east along the middle
horizontal channel to the H centre. The H centre is the centroid of the four
partition clock pins, (161, 117), not the centre of the array or of the die.
The pins sit at the middle of each west edge, at (100, 56), (222, 56),
(100, 178) and (222, 178), so the bar runs on M6 in the middle horizontal
channel and the legs run on M7 beside x = 100 in the west band and in the
middle vertical channel. Every branch is 61 um of bar and 61 um of leg with
the same buffers, and the keep-out touches only the trunk.

The top's own registers hang on a separate branch from the root, built by the
stock tree builder with a latency target equal to the mean arrival at the
partitions' port flops. The mean arrival at the top's boundary flops stays
within 30 ps of the mean arrival at the partitions' port flops, at SS and FF.
SRAM clock pins at both levels are hung on the register tree about 40 ps ahead
of the registers that drive their inputs, since the fakeram inputs need about
50 ps of hold and the read paths have room.

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Budget
   * - ``clk`` pin to partition tap
     - 250 ps
   * - tap to register inside a partition
     - 300 ps
   * - core insertion (limit 600 ps)
     - 550 ps
   * - ``axi_clk`` insertion
     - 700 ps
   * - tap spread, SS and FF
     - 25 ps
   * - skew over all core registers of both levels
     - 100 ps
   * - top boundary flops against partition port flops (mean arrival)
     - 30 ps

Measured on the top's run t21 with partition run c14 (the mended RTL, signed
off at both levels), by the project's clock scripts on sign-off's extraction:

.. list-table:: Clock figures measured
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - SS
     - FF
   * - ``clk`` pin to partition taps (late)
     - 262.6 to 267.5 ps
     - 165.9 to 169.6 ps
   * - tap spread (late / early)
     - 4.91 / 4.42 ps
     - 3.73 / 3.24 ps
   * - tap to the partition's port registers (mean, c14 as c13)
     - 260.2 ps
     -
   * - the partition's registers from its ``clk`` pin (c14)
     - 243.5 to 316.0 ps, skew 72.6 ps
     -
   * - the top's own registers: insertion
     - 497.9 to 571.8 ps (skew 73.8 ps)
     -
   * - all ``clk`` registers of both levels: insertion and skew
     - 571.8 ps, 87.3 ps
     - 381.5 ps, 82.5 ps
   * - ``axi_clk`` registers: insertion
     - 511.6 ps
     - 302.5 ps
   * - top boundary flops against partition port flops (late / early)
     - 11.2 / 12.1 ps
     - 16.3 / 15.1 ps

On release 1.0's t20 with c13 the same figures were 242.4 to 244.4 ps to the
taps, a spread of 1.99 ps, 541.2 ps and 77.0 ps over both levels at SS.

Power
=====

Partitions have M1 and M2 rails and M5 straps over the rows and over the
SRAMs' M4 supply stripes, with their supply pins on M5. The top has M1 and M2
rails, M5 straps in the bands and channels and over the top SRAMs, and an M8
and M9 mesh with via stacks from M8 down to the M5 straps and to the
partitions' M5 pins. M2 and M8 are both horizontal, so the rails are reached
only through the M5 straps. Nothing is drawn in the keep-out. The IR sources
are the bumps of a staggered array on M9 with 16 um pads, VDD on a 50 um grid
from (25, 25) and VSS on a 50 um grid from (50, 50), so that each rail has a
bump every 50 um and neighbouring pads of the two rails are 25 um apart in x
and in y. Sites whose pads would touch the keep-out are left out, which
leaves 45 VDD and 32 VSS bumps.

The static drop limit of 3% per rail is split 2% to the top and 1% to the
partition, since the drops add. SRAMs count 3 mW per 256x128 and 5 mW per
256x256 (active at 1 GHz), which is 6 mW in each partition and 22 mW at the
top. The strap pitch is set in the grid script against these budgets and
checked by the IR runs at each level.

Timing budgets
==============

Every boundary path, partition to top or partition to partition through the
relay, starts and ends at a flop with only buffers between the flop and the
pin. A partition's budgets are one set for all four placements, taken from
the worst one, and flat timing at SS and FF confirms them. Budgets count from
the mean clock arrival at the registers, which is the sign-off convention.

The budgets were first set from this plan: the partition kept about 40% of
the period on each side of a pin for its own flop and buffers, the top got
600 ps for clock-to-output, wire and repeaters (up to about 200 um from a
partition's west edge to the relay), tap spread and OCV on the unshared tree,
and the min budgets of -60 ps were the 30 ps bound between the top's boundary
flops and the port flops plus about 30 ps of OCV on the unshared part of the
tree, with the top's own flop and wire taken as zero. Flat timing of the top's
run t13 with partition run c7 (the margin table in that run's record) broke
three of them: the top used up to 619.9 ps of the link inputs' 600 ps (one
pin, ``u_ch1/cfg_addr[10]``; 507.5 to 562.1 ps elsewhere), 580.3 ps of the
samples' 500 ps, and left the link outputs' min budget short by 12.3 ps. Its
earliest arrivals at the inputs came 18.2 ps (link inputs) and 7.5 ps
(samples) after the mean, not 60 ps before it, so the partition was padding
each link input with about ten BUFx2, some 300 ps of its 400 ps at SS. The
budgets were then set to link inputs 640 ps and -10 ps, samples 620 ps and
-10 ps. Flat timing of run t15 with partition run c8 broke three of those
while flat timing was met, since c8 had room inside: the top used 693.7 ps of
a link input (``u_ch1/cfg_wdata[0]``, from the access unit in the middle of
the die to the far corner of ``u_ch1``), 659.5 ps of a scan input
(``u_ch3/scan_in[3]``) and 617.7 ps of a scan output's 600 ps
(``u_ch3/scan_out[2]``), and the samples' 620 ps to within 0.05 ps. The
budgets now follow t15's shares with room: link and scan inputs 720 ps, samples
650 ps, and the scan outputs a group of their own at 650 ps. The link outputs
keep 600 ps and -60 ps (t15 used at most 273.7 ps, and its earliest paths
were 12.1 ps longer than the min budget asks at FF), and every min budget
stays. The top's flow timed the boundary paths through the partition's view
and stopped at zero slack, so wherever the partition had room inside, the top
could use it: t15 (on c8) used 693.7 ps on ``u_ch1/cfg_wdata[0]``, 53.7 ps
over the budget, and c9 (c8 from its tree stage on) has 53.9 ps of room
against its budget on that pin's falling edge. The top's flow
therefore reads a budget view of the partition at SS: each setup arc and each
clock-to-output arc also takes the partition's setup slack against its own
budgets at that edge, when positive, so that a boundary path meets timing in
the flow only within its budget (``scripts/psr_channel_model.tcl``, written
to ``build/psr_channel/abstract/budget/``). Sign-off, flat timing and the
hand-off keep the plain view, and the margin table after each top run checks
the result. The view has one clock-to-output table for max and min, and at SS
it follows the latest path, so it gave the top's hold repair outputs that
change 150 to 280 ps later than the min budgets allow (c12, at a 5.8 fF load;
169 ps at ``sum_data[90]``): on t17 with c12 the top
needed ``u_ch0``'s ``sum_data[90]`` held 66.2 ps after the mean, 6.2 ps past
its -60 ps budget, and flat hold was met only because the partition holds that
output 71.2 ps. The top's repair sessions therefore also read a min view at SS
and at FF, for min analysis only (``build/psr_channel/abstract/min/``): its
clock-to-output arcs follow the earliest path with the early derate, floored
at each output edge's hold requirement against the partition's own min budget
(285.0 ps from the ``clk`` pin at SS, 201.2 ps at FF, for every output of c12),
and the top's early derate is taken off those arcs, since they are a bound and
not a delay (``flow/psr_top/hold.tcl``). The 8 ps hold uncertainty is applied
on top in every SDC.

.. list-table:: Partition budgets, ``func`` (ps from the mean arrival)
   :header-rows: 1
   :widths: 46 13 13 14 14

   * - Pins
     - In max
     - In min
     - Out max
     - Out min
   * - ``smp_valid``, ``smp_data``
     - 650
     - -10
     -
     -
   * - ``rst_n``, ``sum_ready``, ``mark_in``, ``cfg_req``, ``cfg_we``,
       ``cfg_addr``, ``cfg_wdata``, ``chan_id``, ``scan_in``
     - 720
     - -10
     -
     -
   * - ``scan_en``
     - 200
     - -10
     -
     -
   * - ``sum_valid``, ``sum_data``, ``mark_out``, ``cfg_ack``,
       ``cfg_rdata``
     -
     -
     - 600
     - -60
   * - ``scan_out``
     -
     -
     - 650
     - -60

The sample budget is the specification's 400 ps at the top pin and up to
250 ps of top buffer, wire and repeater (t13 used 180.3 ps, t15 220 ps). In
``shift`` and ``capture`` the link and scan inputs get 7.2 ns, the link
outputs 6.0 ns and the scan outputs 6.5 ns, with -10 and -60 ps min at the
partition, and the scan pins 5.0 ns and 0 at the top. The other pins keep
their ``func`` values in those modes.

At the top, ``smp*`` has 0 to 400 ps and ``timebase_sync`` 0 to 550 ps of
input delay on ``clk``, and ``s_axi_*`` and ``irq`` have 0 to 1.0 ns in and
out on ``axi_clk``, all as the specification requires. ``axi_phase`` gets 0 to
500 ps of output delay on ``clk``. The reset pins are asynchronous and get a
max delay to their synchronizers with the hold check removed, each with its
reason in the SDC.

Verification
============

The reference model (``model/``, Python) takes the same sample streams and
register writes and gives records, summaries, histograms, percentiles and
trend words. It counts edges from the start of the stream, and the testbench
adds the offset to T that it measures from a ``timebase_sync`` rise.

The top-level testbench is self-checking against the model. It is written
from this specification and *Dugong-PSR ports and registers*, drives the top
pins only, and its AXI master moves only at edges where it samples
``axi_phase`` = 1. Vector files come from the model and live in
``tests/cases/``. Every run compares ring records, each channel's last
summary (read through ``SUMMARY0`` to ``SUMMARY3``), histograms and the
channel counters with the model, checks that ``axi_phase`` alternates outside a
reset of both domains, and ends with ``BENCH PASS``. The runs below are twelve
invocations of one testbench, the most that sign-off takes, and all of them
together stay under 40 seconds.

A clear under traffic may or may not catch a summary that is merged close to
it, so a run with such clears checks ranges rather than exact counts. A
histogram always holds consecutive summaries of its channel, those applied
since its last clear started. The model bounds ``HIST_COUNT`` at each read and
at the end, and the testbench checks every final histogram bin by bin against
the newest ``HIST_COUNT`` summaries of the channel. A scan must give the
percentiles of one histogram of consecutive summaries that the model allows,
with its size inside the counts read before and after the scan.

A run can name several case files, separated by commas, which then play in
turn, each from a reset of both domains, since sign-off takes twelve runs at
most.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``+test=workload``
     - All four channels at full rate with cycles of 128 to 200 samples (32 to
       50 clocks), one of them detecting on i, trend words against the model,
       the throughput figures (``FIGURE lanes``, ``FIGURE gsps_per_channel``,
       ``FIGURE summaries_lost``) and the activity for power.
   * - ``+test=edges``
     - An edge in each lane, hysteresis against chatter, a single sample
       below ``th_lo`` in each lane in turn followed by a rise on every
       channel (on i for channel 2), samples exactly at the thresholds, a
       detector on i, own and other sources, cycles around a short
       ``TIMEOUT``, and mid-cycle writes of ``enable``, ``source``,
       ``detect_i``, ``HOLDOFF`` and ``DUTY_TH``. Then every channel on its
       own detector with a 100-clock ``TIMEOUT``: markers exactly at the
       timeout edge, which close normal records, and timeout closes followed
       by an edge close 33 to 36 clocks later. Three times on each channel
       the testbench polls ``SUMMARY0`` from just after the beat before a
       timeout close's summary until the value changes. The new value must
       be word 0 of the timeout close's summary, and ``SUMMARY1`` to
       ``SUMMARY3`` read after it must complete that summary. The run fails
       if the value has not changed 300 clocks after the expected beat, if
       the poll reads differ in length, or if the two reads around the change
       were accepted at least as many clocks apart as the summary stays on
       the link, since such polls could step over it. The RTL asserts the
       32-clock spacing of closes.
   * - ``+test=sync``
     - Seven ``timebase_sync`` rises in mid-traffic, two pairs of them two
       and three clocks apart, ``SYNC_TIME`` and ``SYNC_COUNT``, merged order
       and trend words with a shift of 9. Then three rounds in which each
       channel takes the markers of each other channel in turn, with
       accepted markers in every lane for all twelve pairs. Channel 3's
       detector holds off for 98 clocks while its receivers hold off for 32,
       and some of its rises come exactly 97 and 98 clocks after its last
       marker.
   * - ``+test=pct``
     - Three rounds of percentile scans on all four channels under full
       traffic, with a different percentile per metric. The RTL asserts that
       ``sum_ready`` stays high outside reset and that no queue overflows.
       Then 40 steps of ``HIST_CLEAR`` under full traffic on one to four
       channels, at least 653 clocks apart so that the clears fall in every
       phase of the summary period and meet updates in flight. Each step
       adds a host read of a cleared bin, which waits for the clear and is
       answered within 512 clocks without the cleared counts, or a second
       clear while the first runs (ignored), or a second clear just after
       the first ends. Then on every channel a clear 8, 150, 280 and 330
       clocks after a scan command of the same channel, followed by a read
       of the scanned histogram's fullest bin. The read is answered within
       512 clocks, and when it was issued during the scan (8 and 150 clocks)
       it is answered before the clear, with counts the scan could see. The
       scan result is that of the histogram before the clear. ``HIST_COUNT``
       is checked against the model after each clear. Last, each channel
       alone, so that its summaries leave the merge at the bound L and the
       model knows when each was merged, with a clear 150 clocks after a
       scan command of it. That clear removes every summary merged before
       the scan ends, including those queued during the scan, and
       ``HIST_COUNT`` after it counts only later ones.
   * - ``+test=clear_order`` (after ``+test=pct`` in one run)
     - Channel 0 on channel 1's markers with v = 1000 and i = 500, so that
       every summary falls in bins 122, 125, 62 and 255. Six rounds of
       ``HIST_CLEAR``, channel 0 disabled 150 clocks later, and as soon as
       ``clearing[0]`` reads 0 a ``PCT_CMD`` and at once a second clear.
       ``HIST_COUNT0`` must rise between the second clear command and a read
       during the scan, ``clearing[0]`` must stay 1 while ``pct_busy`` is 1,
       and ``PCT_RESULT0`` must be 0xFF3E7D7A with ``pct_valid[0]`` set and
       ``HIST_COUNT0`` 0 after the clear. Then two clears commanded before a
       scan, which go first, so that the scan counts only what merged during
       the clear. Last, scan commands stepped one clock at a time across a
       summary's arrival, each followed at once by a clear, where some scan
       must have waited for that summary's update.
   * - every run
     - The AXI outputs (ready, valid, response, read data and ``irq``)
       change only at ``clk`` rises that sample ``axi_phase`` = 1, and never
       at a falling edge.
   * - ``+test=reset``
     - Both resets released after 16 clocks and an access in the first cycle
       after; each reset kind asserted for 16 clocks in every cycle of an
       indirect read, with the access right after it; a long core reset with
       SLVERR on every core register and the register bank kept; an AXI
       reset that restores the bank; then core, AXI and both resets of
       16 clocks in mid-traffic, with records of every channel checked
       against the top's time base after each.
   * - ``+test=reset +shift=1``, random start
     - The same from a random initial state of every flop
       (``+verilator+rand+reset+2 +verilator+seed+7``), with the program's
       first reset one clock longer, so that every later program event
       falls on the other ``axi_clk`` phase.
   * - ``+test=reset_sweep``, random start
     - From a random initial state (``+verilator+rand+reset+2
       +verilator+seed+11``), the resets swept across their ends and across
       transfers between ``clk`` and ``axi_clk``, every reset 16 clocks
       long. Then a program with full traffic on all four channels and
       resets timed exactly, so that the model knows the last reset edge:
       a core reset alone during a scan with a host read of the scanned
       channel waiting, both resets with the AXI pin released seven clocks
       before the core pin during a scan, an AXI reset alone during a scan
       with a host read waiting, and a 600-clock AXI reset in which a scan
       ends and a sync comes. Records, histograms and trend words of the
       last segment span both AXI resets. The cases are listed below.
   * - ``+test=ring``
     - Ring reads while records land, ``SUMMARY`` snapshots, ``freeze`` and
       its release with the frozen records checked. Then on every channel
       word 0 of a record and words 1 to 7 at the addresses of its
       neighbour in the ring, which must return the first record.
   * - ``+test=gaps``
     - Invalid sample words and long gaps on each source channel, two pairs
       of channels on one marker source, pairing by clock. Then forced
       closes that stay due when the cause is undone: channel 3 moved to
       another source and back, and channel 2 disabled and enabled again,
       both before the close is due. Channel 2 has a ``HOLDOFF`` of 600
       over a ``TIMEOUT`` of 300, so its close goes at the timeout. Last,
       channel 1 is enabled on a new source by a write timed to act on the
       word of one of that source's markers, which opens a cycle that
       closes normally at the next marker. A write is taken only at an
       ``axi_clk`` edge, so the change is made at two markers of opposite
       parity and one of them is met exactly.
   * - ``+test=regs``
     - Every register of the map: reset values, writable bits and read-back,
       read-only and unmapped addresses, misaligned addresses, the channel
       configuration space with the ``HOLDOFF`` and ``TIMEOUT`` floors,
       ``IND_ADDR`` stepping and wrap, targets 6 and 7, histogram writes
       ignored, ``HIST_CLEAR``, an empty percentile scan, ``IRQ_STATUS``,
       ``IRQ_ENABLE`` and the ``irq`` pin, and ``SYNC_TIME`` of two syncs.
   * - ``+test=peaks``
     - One v and one i spike of random size per cycle, often in the opening
       or closing word and a quarter of them at -2048, cycles of 129 and
       131 samples that start in every lane, so that every lane and bit of
       ``peak_v`` and ``peak_i`` is reached on every channel. In the last
       third half the words of channels 1 and 3 are invalid, so the word
       after a split is often empty, and the lanes that the split closed
       must not raise the next cycle's peak.
   * - ``+test=order``
     - One channel at a time, so that every head waits for the full merge
       bound, with a ``HIST_CLEAR`` landing between the latest arrival and
       the bound; then all four channels closing within a few clocks of each
       other across bucket boundaries, with a ``TREND_CFG`` change in
       mid-traffic. Then channels 0, 1 and 2 in turn hold off for 98 clocks
       at the detector while the channel taking their markers holds off for
       32, each with a rise exactly 98 clocks after a marker and one 97
       clocks after the next. Last, with ``th_hi`` = 501 and ``th_lo`` = -99
       on every channel, v rises exactly to ``th_hi`` in lane 3, which is the
       marker lane, and then falls only to ``th_lo``, which does not re-arm
       the detector.
   * - ``+test=trend_restart`` (after ``+test=order`` in one run)
     - ``TREND_CFG`` = 5 and every channel on its own detector with 32-clock
       cycles, so that buckets close early on later summaries, three or four
       ahead of T - D. In eight rounds (four at shift 5, two at 6 and two at
       7 with 33-clock cycles) the host reads ``TREND_LAST`` until it shows a
       bucket that a restart on the time base alone would reopen, then
       writes ``TREND_CFG`` with the value in force. The words of the buckets
       that had closed, and of two buckets opened after the restart, must
       hold the count, min and max of the model's summaries, and
       ``TREND_LAST`` must never step back. A round fails if no bucket closed
       early enough or the write came too late.

Some mutants of the sign-off draws change no output, and no test is written
for them.

The reset cases are covered as follows. Every reset below is 16 clocks long,
the minimum length of section Resets, unless the case says otherwise. Here x
is the first edge that samples the reset pin high again.

.. list-table:: Reset cases
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Run
   * - Core reset alone in mid-traffic: records against the model after it,
       an AXI access that needs the core completes with SLVERR, the
       register bank kept
     - ``+test=reset``
   * - Core reset alone during a scan with a host read waiting: SLVERR, no
       ``pct_done``, ``STATUS`` 0x3D after core ready and 0x1 after the
       clear, ``PCT_RESULT`` 0, a register of the bank read at x
     - ``+test=reset_sweep``
   * - AXI reset alone in mid-traffic: the bank back to its reset values,
       records, histograms and trend words of the channels unbroken
       across it, the trend restarted by ``TREND_CFG`` going back to 10
     - ``+test=reset_sweep``
   * - AXI reset alone during a scan with a host read waiting: the read
       abandoned, the first core access after the reset gets its own
       answer, the scan completes with the settings it started with
     - ``+test=reset_sweep``
   * - AXI reset in which a scan ends and a sync comes (600 clocks): no
       interrupt bit, ``PCT_RESULT`` and ``SYNC_*`` keep the core's values
     - ``+test=reset_sweep``
   * - Both resets released together, and both during a scan with the AXI
       pin released seven clocks before the core pin (17 and 24 clocks)
     - ``+test=reset``, ``+test=reset_sweep``
   * - A core access started in each of the 14 clocks from x - 1 on (reads
       and writes): SLVERR and no effect when taken before x + 3, OKAY with
       its effect when taken from x + 3 on, ``IND_ADDR`` stepped only by an
       OKAY. The run asserts OKAY only from x + 5 on, and no SLVERR after an
       OKAY.
     - ``+test=reset_sweep``
   * - An access started in each of the 8 clocks from x - 1 on after an AXI
       reset: not taken before x + 4, then served as usual; the AXI ready
       and valid outputs low from the fifth edge of every AXI reset to
       x + 3
     - ``+test=reset_sweep`` (outputs checked in every run)
   * - An access in the first clock after each kind of reset
     - ``+test=reset``
   * - A ``timebase_sync`` rise sampled in each clock from x - 3 to x + 8
       of a core reset: the first that counts is at x + 4, with T = 0; the
       time-base offset after each exactly timed reset puts T = 0 at x + 4
     - ``+test=reset_sweep``
   * - A sync in each clock from x - 22 to x + 10 of an AXI reset: the bit
       set only when the sync reaches the AXI side at or after the first
       ``axi_clk`` edge at or after x + 4, every sync counted. The run
       asserts no bit up to x and the bit from x + 8 on.
     - ``+test=reset_sweep``
   * - Each reset kind asserted in each cycle of an indirect read
     - ``+test=reset``
   * - Each reset kind asserted in each cycle of a ring word-0 read of each
       channel: an AXI reset that clears ``IND_ADDR`` while the channel
       still owes the answer leaves the next core access its own answer
     - ``+test=reset``
   * - Each reset kind asserted in each cycle of an indirect write and of a
       ``PCT_CMD`` write: a core reset undoes the write, after an AXI reset
       the write has landed or not and the next core access gets its own
       answer, the percentile unit is never left busy
     - ``+test=reset_sweep``
   * - Power-up from a random state with both resets, the core released
       after 16 clocks and the AXI domain 5 clocks later, and a read in the
       first clock after that
     - ``+test=reset_sweep``
   * - Power-up from a random state with both released together
     - ``+test=reset +shift=1``

Beside the testbench and the sign-off command, the project's own checks are a
scan shift simulation through every chain, a four-state simulation (Icarus)
from an unknown start in which no control output is unknown after reset, and
these scripts:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Script
     - Measures
   * - ``scripts/check_floorplan.tcl``
     - Utilization window, channel widths, keep-out, pin sides, macro
       orientation, routing layers, scan chains, on the placed design and,
       in ``make signoff``, on both final databases.
   * - ``tests/formal/hist_read_reset.sby`` (``make formal``)
     - That ``hist_read`` without its reset equals the design under resets
       of the minimum length (section Mutants equivalent to the design).
   * - ``scripts/tap_spread.tcl``
     - Clock arrival at the four partition ``clk`` pins, SS and FF.
   * - ``scripts/clock_report.tcl``
     - Insertion delay from ``clk`` to every register and skew, per level and
       flat over both.
   * - ``scripts/arrival_gap.tcl``
     - Mean arrival at the top's boundary flops against the partitions' port
       flops, SS and FF.
   * - ``scripts/flat_timing.tcl``
     - Setup and hold across both levels at SS and FF in every mode, with
       extracted parasitics, and the partition budgets against it.
   * - ``scripts/hold_area.tcl``
     - Hold-buffer share of cell area at each level.
   * - ``scripts/vt_share.tcl``
     - SLVT share of the standard cells at each level.
   * - ``scripts/channel_widths.tcl``
     - Plain channels between the partitions.
   * - ``scripts/ir_budget.py``
     - Static drop of the two levels added per rail against 3%.

Cell counts, utilization, slack, insertion and IR figures are measured at
placement and later stages and kept in the run records, not here.

Mutants equivalent to the design
--------------------------------

Some mutants change nothing that a port shows under the rules of *Dugong-PSR
ports and registers*, and no test can catch them. We list each one found in
the default draw of ``signoff run`` and those of ``--seed 1``, ``--seed 2``
and ``--seed 3`` here,
with the reason.

.. list-table:: Mutants equivalent to the design
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``rtl/psr_access.sv:166: u_hist.g_channel[0].u_channel.u_queue.rst_n
       stuck at 1 in 'if (!rst_n) begin', in the logic of
       u_access.hist_read`` (top, ``--seed 2``)
     - See below. ``make formal`` proves it for resets of the minimum
       length.
   * - ``rtl/psr_channel.sv:48: u_ch3.channel[0] stuck at 1`` (top, default
       draw)
     - ``u_ch3``'s ``chan_id`` pins are tied to 3, so the port flop holds 1
       in bit 0 from the first clock edge on. Only the start state differs,
       and the first edge comes long before the end of the power-up reset.
       The tool's proof starts from zeros, so it keeps this one.
   * - ``rtl/psr_hist_channel.sv:214:
       u_hist.g_channel[1].u_channel.clear_addr[3] inverted (Yosys's $dff,
       pin Q, bit 3 of 8)`` (top, ``--seed 1``)
     - The clear still writes every one of the 256 words exactly once, in
       the order 8, 1, 10, 3, 12 and so on, and reaches 255 in its last
       clock, so it ends in the same clock and leaves the same zeros.
       Nothing reads the SRAM while a clear runs, because host reads,
       updates and scans wait for it and the update in flight has been
       written back before it starts. A core reset in mid-clear is followed
       by a full clear before any read. We enumerated the order with a
       short script. No formal proof was run.
   * - ``rtl/psr_hist_channel.sv:256:
       u_hist.g_channel[3].u_channel.clear_request inverted in
       'clear_request && !clearing', in the logic of
       u_hist.g_channel[3].u_channel.clear_behind_scan`` (top, default
       draw)
     - The mutant loads ``clear_behind_scan`` from ``scan_request`` in every
       clock without a clear command and holds it in the clock of the
       command, where the design loads it. The two differ only when
       ``scan_request`` rises in the very clock of the clear command.
       ``scan_request`` rises two clocks after ``psr_access`` takes a
       ``PCT_CMD`` write, and the clear command comes one clock after it
       takes a ``HIST_CLEAR`` write. It takes one request at a time and
       holds each until the AXI side drops it at an ``axi_clk`` edge, so two
       takes are never one clock apart. This is an argument only, and no
       proof was run.

The mutant of ``hist_read`` makes the flop also decode a histogram word-0
read taken during a core reset. The histogram unit is reset by the same
``core_rst_n`` and looks at ``hist_read`` only outside reset, so only a read
taken at the last reset edge could reach it, one clock after the release.
A read is taken only while the AXI side holds its request. The slave drops
that request at its first ``axi_clk`` edge that sees core ready at 0, which
is the first or second edge of the reset, and starts no new one while core
ready is 0. A reset of the minimum length keeps ``core_rst_n`` low for at
least 15 edges, so the request is long gone at the last one.

``make formal`` checks this with SymbiYosys (abc pdr, unbounded) on
``psr_clock_reset``, ``psr_axi_slave`` and ``psr_access`` wired as in the
top, with free AXI and core-side inputs and any start state before the
power-up reset. A copy of ``psr_access`` gets the mutated flop beside the
original, and since ``hist_read`` feeds nothing in the unit, both see the
same state. With every reset pin low for at least 15 sampled edges, the two
flops agree at every edge outside reset and no request stands at the last
reset edge. With two edges the check fails, as it must. In a simulation of
the top, a word-0 read cut by a two-clock core reset in one ``axi_clk``
phase then makes the mutant load the holding register from the cleared
histogram, so a metric-1 read after the clear returns 0 instead of the
count loaded before the reset.

Mutants out of a bench's reach
------------------------------

A mutant that holds bit 36 of channel 3's ``sum_data`` at 0 (top,
``--seed 3``) is not equivalent, but that bit is ``ts_end[36]``, which first
rises 2\ :sup:`36` clocks (about 69 s) after a core reset, far beyond any
bench run. Only ``SUMMARY1`` would show it, since the merge rebuilds the
timestamp from its low 16 bits. It stays a survivor.
