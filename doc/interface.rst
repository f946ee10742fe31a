==============================
Dugong-PSR ports and registers
==============================

A host sees Dugong-PSR as an AXI4-Lite slave with a small register bank and
one indirect window into the core. The four sample streams come in on the
south and north edges, one 96-bit word per clock per channel with no
back-pressure, and everything else is on the west edge. Inside, each channel
partition talks to the top over three short protocols: the summary link, the
configuration bus and the edge markers. The function behind these ports, the
record formats and the reset lengths are given in *Dugong-PSR specification*.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 8 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - Core clock, 1.0 GHz, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - west
     - AXI domain reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - west
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - west
     - Write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - west
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - west
     - Write data
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - west
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - west
     - OKAY (0b00) or SLVERR (0b10)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - west
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - west
     - Read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - west
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - west
     - Read data, 0 with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - west
     - OKAY or SLVERR
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - west
     - OR of ``IRQ_STATUS & IRQ_ENABLE``, registered
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - west
     - 1 in the ``clk`` cycles that end with an ``axi_clk`` rise, keeps
       toggling in test modes
   * - ``timebase_sync``
     - in
     - 1
     - ``clk``
     - west
     - Time-base sync, a rise captures the time base
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in ``shift`` and ``capture``, the AXI gate then passes every pulse
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``clk``
     - west
     - Bits 4c+3..4c are channel c's chains, bits 19..16 the top's
   * - ``smp0_valid``, ``smp0_data``
     - in
     - 1, 96
     - ``clk``
     - south
     - Channel 0 sample word
   * - ``smp1_valid``, ``smp1_data``
     - in
     - 1, 96
     - ``clk``
     - south
     - Channel 1 sample word
   * - ``smp2_valid``, ``smp2_data``
     - in
     - 1, 96
     - ``clk``
     - north
     - Channel 2 sample word
   * - ``smp3_valid``, ``smp3_data``
     - in
     - 1, 96
     - ``clk``
     - north
     - Channel 3 sample word, west of the keep-out

Sample words
------------

A word is taken at every ``clk`` edge and is valid when ``smpN_valid`` is 1
at that edge. Lane k holds v in bits 24k+11..24k and i in bits 24k+23..24k+12
(12-bit two's complement). There is no back-pressure and no word is ever
dropped while the core is out of reset. The sample port flops are not reset,
so the word sampled at the last edge of a core reset is processed and the
words before it are ignored.

AXI clock phase
---------------

``axi_clk`` is ``clk`` divided by two inside the top, so the AXI ports change
and are sampled only at every other ``clk`` edge. ``axi_phase`` says which.
It is registered on ``clk`` and is 1 in exactly the ``clk`` cycles that end
with an ``axi_clk`` rise. At a ``clk`` edge where a flop samples
``axi_phase`` = 1, ``axi_clk`` rises as well. A master clocked by ``clk``
drives and samples the AXI ports only at such edges. While both domains are
in reset ``axi_phase`` is 1 in every cycle and the gate passes every pulse.
A reset of one domain alone never changes the phase. With ``test_mode`` = 1
the gate passes every pulse, but ``axi_phase`` keeps toggling and then does
not mark the ``axi_clk`` edges.

.. code-block:: text

   clk edge            e0   e1   e2   e3   e4   e5
   axi_phase sampled    1    0    1    0    1    0
   axi_clk rises        x         x         x
   master moves         x         x         x

AXI4-Lite
=========

The slave follows AXI4-Lite with 12-bit byte addresses and 32-bit data, with
these rules:

* One transaction at a time. A write needs both AW and W, in either order or
  together, and B follows both. While idle the slave holds ``arready``,
  ``awready`` and ``wready`` high, so ready comes before valid. Once it has
  taken AR it takes nothing more, and once it has taken AW or W it takes no
  AR and no second AW or W, until the response has been accepted.
* A read and a write accepted at the same edge are served read first.
* There is no WSTRB (every write is a whole word) and no PROT.
* An address with bits 1:0 not 0 gets SLVERR, read data 0, and changes
  nothing, whatever the register.
* An access marked C in the register map needs the core. These are reads
  and writes of 0x010 to 0x018 and of 0x040 to 0x074, which include
  ``IND_ADDR`` and the unused 0x064 to 0x06C, and writes of ``PCT_CMD`` and
  ``HIST_CLEAR``. The slave judges such an access at the ``axi_clk`` edge
  after it has taken it (both halves of a write, and R accepted for a write
  taken with a read). If core ready is 0 then, the access gets SLVERR and
  changes nothing. One that was already handed to the core when a core reset
  starts also gets SLVERR.
* Every other access gets OKAY. Unmapped addresses read 0 and ignore writes,
  read-only registers ignore writes, and write-only registers read 0.
* Bits outside a register's fields read 0 and are ignored on writes.
* Every access is answered within 512 ``clk`` cycles. The longest is a
  histogram read that waits for a clear or a percentile scan of the same
  channel, about 280 clocks.

Register map
============

Byte addresses. C marks an address whose accesses need the core (C/W: its
writes only).

.. list-table::
   :header-rows: 1
   :widths: 12 17 7 5 14 45

   * - Address
     - Name
     - Access
     - C
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     -
     - 0x50535201
     - Block identity and version
   * - 0x004
     - ``STATUS``
     - RO
     -
     - see text
     - [0] core ready, [1] ``pct_busy``, [5:2] ``clearing[c]``,
       [9:6] ``pct_valid[c]``
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     -
     - 0
     - [3:0] ``pct_done[c]``, [4] trend bucket closed, [5] time-base sync
       captured
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     -
     - 0
     - Same bits as ``IRQ_STATUS``
   * - 0x010
     - ``SYNC_TIME_LO``
     - RO
     - C
     - 0
     - Time base at the last sync, bits 31:0
   * - 0x014
     - ``SYNC_TIME_HI``
     - RO
     - C
     - 0
     - [15:0] time base at the last sync, bits 47:32
   * - 0x018
     - ``SYNC_COUNT``
     - RO
     - C
     - 0
     - Syncs since the core reset, wraps
   * - 0x020 + 4m
     - ``BIN_MAP0`` to ``BIN_MAP3``
     - RW
     -
     - 0
     - Metric m: [23:0] offset (signed), [28:24] shift
   * - 0x030
     - ``PCT_CFG``
     - RW
     -
     - 0x80808080
     - [8m+7:8m] percentile of metric m, as p/256
   * - 0x034
     - ``PCT_CMD``
     - W
     - C/W
     -
     - [1:0] channel, [8] start
   * - 0x038
     - ``HIST_CLEAR``
     - W
     - C/W
     -
     - [3:0] channel mask
   * - 0x03C
     - ``TREND_CFG``
     - RW
     -
     - 10
     - [4:0] bucket shift, bucket = 2\ :sup:`shift` clocks, values below 5
       act as 5 and read back as written
   * - 0x040 + 4c
     - ``PCT_RESULT0`` to ``PCT_RESULT3``
     - RO
     - C
     - 0
     - [8m+7:8m] result bin of metric m for channel c
   * - 0x050 + 4c
     - ``HIST_COUNT0`` to ``HIST_COUNT3``
     - RO
     - C
     - 0
     - Summaries counted into channel c's histogram since its last clear
   * - 0x060
     - ``TREND_LAST``
     - RO
     - C
     - 0
     - Bits 31:0 of the index of the last closed bucket
   * - 0x064 to 0x06C
     - unused
     -
     - C
     -
     - Read 0
   * - 0x070
     - ``IND_ADDR``
     - RW
     - C
     - 0
     - [11:0] address, [14:12] target
   * - 0x074
     - ``IND_DATA``
     - RW
     - C
     -
     - One core access at (target, address), then the address steps

``STATUS`` can be read at any time. Core ready is 1 from the edge at which
the channels leave reset. ``pct_busy`` and ``pct_valid`` read 0 while the
core is in reset. ``clearing[c]`` is 1 from the ``HIST_CLEAR`` command, or
the first edge of a core reset, until that clear has ended.

A core event sets its ``IRQ_STATUS`` bit at the ``axi_clk`` edge at which
it reaches the AXI side. For a time-base sync whose pin flop samples the
rise at ``clk`` edge e, that is the first ``axi_clk`` edge at or after e+3.
For the end of a scan or a bucket close at edge f, the edge that writes
``PCT_RESULT`` or ``TREND_LAST``, it is the first at or after f+2. Events of
one kind that reach the AXI side at one edge set the bit once. Writing 1
clears a bit at the edge at which the slave judges the write, as for an
access that needs the core, and an event that reaches the AXI side at that
edge leaves the bit set. ``irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` one
``axi_clk`` cycle later.

A ``PCT_CMD`` write with bit 8 set starts a scan of the channel in bits 1:0.
It is ignored (with OKAY) while ``pct_busy`` is 1. A ``HIST_CLEAR`` write
clears every channel whose bit is set. Each write of either register is one
command, and a read of either returns 0 with OKAY, even while core ready is
0.

A ``TREND_CFG`` write restarts the trend even when it writes the value
already there, and reads back as written. The shift in use is at least 5.

Indirect access
---------------

Each ``IND_DATA`` read or write is exactly one access to the target and
address in ``IND_ADDR``. After it the address steps by one (0xFFF wraps to
0x000) and the target stays. An access answered with SLVERR leaves
``IND_ADDR`` as it was.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Target
     - Space
     - Address and data
   * - 0 to 3
     - channel c configuration
     - Word address on the configuration bus, read and write
   * - 4
     - histograms
     - c << 10 \| bin << 2 \| metric. Metric 0 loads the 128-bit holding
       register from the SRAM and returns bits 31:0, metrics 1 to 3 return
       bits 32m+31..32m of it. Writes are ignored.
   * - 5
     - trend
     - word << 3 \| lane (word 0 to 511). Lane 0 loads the 256-bit holding
       register and returns bits 31:0, lanes 1 to 7 return bits
       32l+31..32l of it. Writes are ignored.
   * - 6, 7
     - none
     - Read 0, writes ignored

The histogram and the trend each have one holding register. Metrics 1 to 3
and lanes 1 to 7 read it whatever channel, bin or word their address names,
so they return slices of the word that the last metric-0 or lane-0 read
loaded. Neither holding register is reset, so until the first such read
they return undefined data.

.. list-table:: Channel configuration space (word addresses, targets 0 to 3)
   :header-rows: 1
   :widths: 14 13 8 10 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] enable, [1] ``detect_i`` (0 detects on v, 1 on i),
       [3:2] source channel, [4] freeze
   * - 0x001
     - ``THRESH``
     - RW
     - 0
     - [11:0] ``th_hi``, [27:16] ``th_lo``, both signed
   * - 0x002
     - ``HOLDOFF``
     - RW
     - 32
     - [15:0] clocks, a write below 32 stores 32
   * - 0x003
     - ``TIMEOUT``
     - RW
     - 16384
     - [14:0] clocks, a write below 32 stores 32
   * - 0x004
     - ``DUTY_TH``
     - RW
     - 0
     - [11:0] signed threshold on v
   * - 0x005
     - ``RECORDS``
     - RO
     - 0
     - Records closed since reset, wraps
   * - 0x006
     - ``WRPTR``
     - RO
     - 0
     - [7:0] ring address of the next record
   * - 0x008 + w
     - ``SUMMARY0`` to ``SUMMARY3``
     - RO
     - 0
     - Last summary sent on the link (the ``sum_data`` register), 32-bit
       word w. Word 0 returns bits 31:0 and copies bits 127:32 into the
       summary holding register, which words 1 to 3 read.
   * - 0x800 + 8r + w
     - ``RING``
     - RO
     -
     - Word w (0 to 7) of ring record r (0 to 255). Word 0 loads the
       256-bit ring holding register from both SRAMs at once, words 1 to 7
       read the ring holding register.

The other configuration addresses read 0 and ignore writes. A channel has
two holding registers, one for the summary and one for the ring. Summary
words 1 to 3 return the summary that the last ``SUMMARY0`` read saw (0 after
reset), and ring words 1 to 7 return the record that the last ring word-0
read loaded, whatever record their address names. Ring records not written
since reset are undefined, since the SRAMs are not cleared.

Partition ports
===============

Every partition port is timed on ``clk`` and is registered inside the
partition, with only buffers between the flop and the pin. Sample pins are on
M5 in the western 25 um of the north edge, and every other pin is on M4 on
the west edge.

.. list-table::
   :header-rows: 1
   :widths: 22 7 9 8 54

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - west
     - Synchronous reset from the second stage of the top's core reset
       tree. The port flop is the third stage, so the channel leaves reset
       at the same edge as the top's core logic.
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 96
     - north
     - Sample word, straight from the top's ``smpN`` pins through buffers
   * - ``sum_valid``, ``sum_data``
     - out
     - 1, 128
     - west
     - Summary beat
   * - ``sum_ready``
     - in
     - 1
     - west
     - The top can take beats
   * - ``mark_out``
     - out
     - 4
     - west
     - One-hot lane of this channel's edge marker
   * - ``mark_in``
     - in
     - 16
     - west
     - Markers of channels 0 to 3, channel c in bits 4c+3..4c
   * - ``chan_id``
     - in
     - 2
     - west
     - Channel number, tied at the top (``u_chN`` gets N)
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1
     - west
     - Request pulse and write flag
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 12, 32
     - west
     - Word address and write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - west
     - Answer pulse and read data
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - west
     - Four chains, stitched in the flow (``scan_out`` is 0 in the RTL)

Configuration bus
-----------------

``psr_access`` is the only master. ``cfg_req`` is high for one clock, and
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are valid in that clock. The
channel answers with ``cfg_ack`` high for one clock, with ``cfg_rdata``
valid in the same clock (0 for a write). Only one request is outstanding,
so the next ``cfg_req`` comes after ``cfg_ack``. Outside these clocks the
data pins carry no meaning.

With a the edge at which the channel's port flop samples ``cfg_req``, the
channel sets its ``cfg_ack`` flop at these edges:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Request
     - ``cfg_ack`` set at
   * - Register read or write, ring write (ignored)
     - a+1
   * - Ring words 1 to 7
     - a+2
   * - Ring word 0
     - a+4, or a+5 if a record write takes the SRAMs in that clock

A register write takes effect at a+1, together with its ack. Which sample
words see it is given in *Dugong-PSR specification*, section Configuration
changes.

Summary link
------------

``sum_valid`` and ``sum_data`` come from channel flops, and ``sum_ready``
from a top flop. The channel registers ``sum_ready`` at its pin and presents
a beat only while that registered copy is 1. Every clock with
``sum_valid`` = 1 carries one beat, and the top takes every beat, so there
is no handshake on the beat itself. Up to two beats can still arrive after
``sum_ready`` falls at the pins, and the top keeps room for them and for one
beat already on the link when it decided. Outside reset ``sum_ready`` never
falls. In reset both ``sum_valid`` and ``sum_ready`` are 0. Beats leave a
channel in the order of their closes, at least 32 clocks apart, 48 clocks
after the arrival edge of the closing word. ``sum_data`` holds the last beat
until the next one, and reads back as ``SUMMARY0`` to ``SUMMARY3``.

Markers
-------

``mark_out`` has at most one bit set and each marker lasts one clock. It is
set at edge e+2 for the word that arrived at edge e, the same in every
channel, and two markers of one channel are at least ``HOLDOFF`` clocks
apart. The top's relay register makes bits 4c+3..4c of ``mark_in`` at every
channel's pins equal to channel c's ``mark_out`` one clock earlier, the own
channel included. From the ``mark_out`` flop through
the relay to the ``mark_in`` flop there are three flops, the same for every
pair.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Ring SRAMs of a channel
     - Record write and ring word-0 read in the same clock
     - The write goes first and the read follows one clock later. A read
       returns the record as it stands after every write before its SRAM
       cycle, so a read of the address being written returns the new
       record. ``CTRL.freeze`` gives a stable ring, and the newest record is
       at ``WRPTR`` - 1.
   * - Channel holding registers
     - Word-0 read, then words 1 to 7 while records land
     - Words 1 to 7 come from the ring holding register and belong to the
       record that word 0 loaded. In the same way ``SUMMARY1`` to
       ``SUMMARY3`` belong to the summary that ``SUMMARY0`` returned.
   * - ``RECORDS``, ``WRPTR``, ``SUMMARY0``
     - Read in the clock of a close
     - The value before or after the close. The order is free.
   * - Channel registers
     - Write against the sample stream
     - Takes effect at one edge between the AXI write's acceptance and its
       response. Except for ``CTRL.freeze``, which goes by the ring write,
       words up to the acceptance see the old value and words after the
       response the new one. The edge of each field is given in
       *Dugong-PSR specification*, section Configuration changes.
   * - Bin maps
     - ``BIN_MAP`` write against merged summaries
     - Summaries merged after the write's response use the new map. One
       that is being binned at the write may use the old or the new value
       of each field.
   * - Histogram SRAM of a channel
     - Update against an AXI read
     - The read goes ahead of the channel's queued updates and waits only
       for a clear or a scan of that channel. Each count is read before or
       after any one increment, and a summary's four increments may be seen
       in part. Which queued updates it sees is free.
   * - Histogram SRAM
     - AXI read during a clear, or while one waits
     - A read goes ahead of a clear that still waits for the summaries of
       the last scan or clear, and returns the counts from before it.
       Otherwise it waits for the end of the clear, then reads the cleared
       word with any updates applied since. The cleared histogram is seen once
       ``clearing[c]`` has fallen.
   * - Histogram SRAM
     - Update against a percentile scan
     - Updates of the scanned channel wait in its queue from the scan's start
       to its end, so the scan sees the histogram as at its start. Other
       channels are not delayed. An AXI read during the scan sees the same
       histogram as the scan.
   * - Percentile unit
     - ``PCT_CMD`` while ``pct_busy``
     - Ignored, OKAY, no interrupt.
   * - Percentile unit
     - ``PCT_CMD`` against a clear or queued updates
     - The scan starts when no clear of the channel commanded before it is
       waiting or running, no update is in flight and its queue is empty,
       and includes everything applied by then.
   * - Histogram clear
     - ``HIST_CLEAR`` against an update in flight
     - The clear starts after the update has written all four counts.
       Summaries still queued then are counted after the clear.
   * - Histogram clear
     - ``HIST_CLEAR`` of a channel being scanned or whose scan is waiting
     - The clear waits for the end of the scan and for the summaries queued
       during it, which are applied first, so they are cleared even when
       merged after the command. Summaries queued while the scan waits are
       applied before it, counted by it and removed by the clear. The result
       reflects the histogram before the clear, and so does a host read
       answered before the clear starts.
   * - Histogram clear
     - ``HIST_CLEAR`` soon after a scan or a clear of the channel
     - Summaries and a host read that waited through the scan or clear are
       served before the clear starts. Summaries merged after the command
       are counted after the clear.
   * - Histogram clear
     - ``HIST_CLEAR`` of a channel already waiting to clear or clearing
     - No further effect.
   * - Trend SRAMs
     - Bucket write and lane-0 read in the same clock
     - The write goes first, and a read of that word returns the new word.
   * - Trend holding register
     - Lane-0 read, then lanes 1 to 7 while buckets close
     - Lanes 1 to 7 belong to the word that lane 0 loaded.
   * - Trend
     - ``TREND_CFG`` write against the open bucket
     - The trend restarts, even when the value is unchanged, and the open
       bucket is dropped without a write. Words of buckets already closed
       stay as written.
   * - Core-side registers
     - ``HIST_COUNT``, ``PCT_RESULT``, ``TREND_LAST``, ``SYNC_*`` read
       in the clock of an update
     - The value before or after. The order is free.
   * - ``IRQ_STATUS``
     - Write 1 to clear against an event setting the same bit
     - The bit stays set.
   * - AXI slave
     - Read and write accepted at the same edge
     - The read is served first.
   * - ``IND_ADDR``
     - Consecutive ``IND_DATA`` accesses
     - One transaction at a time, so each access uses the address that the
       previous one left.
   * - Configuration bus
     - Requests of the AXI side
     - One outstanding, in the order the host issued them.
   * - Summary link
     - ``sum_ready`` falling with beats in flight
     - The top takes every beat.
   * - Merge
     - Summaries with equal ``ts_end``
     - The lower channel goes first.

Resets and transfers in flight
==============================

Let y be the first ``clk`` edge that samples a reset pin low and x the first
that samples it high again. The core flops are reset at every edge from y+5
to x+4 and run from x+5, and core ready reads 1 from x+5 on. The AXI flops
are reset at every ``axi_clk`` edge from y+4 to x+3. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Reset
     - Transfer
     - Outcome
   * - core
     - AXI access that needs the core, already handed to the core
     - SLVERR. A channel write that landed before the reset is undone by the
       reset.
   * - core
     - AXI access that needs the core, judged while core ready is 0
     - SLVERR, no effect.
   * - core
     - AXI access that does not need the core
     - Completes as usual.
   * - core
     - Summary beat, configuration request or marker in flight
     - Lost. Both ends are reset at the same edge.
   * - core
     - Sample words
     - Ignored up to the last reset edge. The word sampled at that edge is
       processed. Open cycles are lost.
   * - core
     - Percentile scan
     - Abandoned. ``pct_busy``, ``pct_valid`` and ``PCT_RESULT`` read 0, no
       interrupt.
   * - core
     - Histogram clear or trend bucket
     - Replaced by the clear after the reset, and the trend restarts at
       bucket 0.
   * - AXI
     - AXI transaction in flight
     - Not answered. Ready and valid outputs stay low until the domain leaves
       reset. The master must be reset with it.
   * - AXI
     - Core access handed to ``psr_access``
     - Abandoned and its result discarded. A write may or may not have taken
       effect in the core. A new core access waits until the abandoned one
       has run out.
   * - AXI
     - Core events (scan done, bucket closed, sync)
     - An event sets its bit only when it reaches the AXI side at or after
       the first ``axi_clk`` edge at or after x+4. ``PCT_RESULT``,
       ``TREND_LAST`` and ``SYNC_*`` keep the core's values.
   * - AXI
     - Register bank contents
     - Back to reset values, which the core uses from then on. The trend
       restarts if ``TREND_CFG`` changed.
   * - both
     - Any
     - Each as above. While both domains are in reset ``axi_phase`` is 1 in
       every cycle and ``axi_clk`` follows every ``clk`` pulse.

Examples
========

Reading a ring record
---------------------

To read record 5 of channel 2 the host writes ``IND_ADDR`` = 0x00002828
(target 2 in bits 14:12, address 0x800 + 5 x 8 = 0x828) and then reads
``IND_DATA`` eight times. The first read loads the channel's ring holding
register from both SRAMs and returns bits 31:0, which is ``ts_end[31:0]``.
The second returns bits 63:32, with ``ts_end[47:32]`` in bits 15:0 and
``length[15:0]`` in bits 31:16, and so on up to bits 255:224. After the
eight reads ``IND_ADDR`` holds 0x00002830, the first word of record 6, so a
host can walk the ring without writing ``IND_ADDR`` again. A record that
closes during the eight reads does not disturb them.

A histogram word works the same way. Bin 17 of channel 3 is at address
3 << 10 \| 17 << 2 = 0xC44, so ``IND_ADDR`` = 0x00004C44 and four reads of
``IND_DATA`` return the counts of metrics 0 to 3.

First access after a core reset
-------------------------------

The host pulls ``rst_n`` low for at least 16 ``clk`` cycles and releases it.
With x the first edge that samples ``rst_n`` high, a write of ``IND_ADDR``
or ``IND_DATA`` taken before x+3 gets SLVERR and changes nothing, because
the slave judges it before core ready reads 1 at x+5. ``STATUS`` and the
register bank (``BIN_MAP``, ``PCT_CFG``, ``TREND_CFG``, ``IRQ_ENABLE``) can
be read and written as usual and keep their values. ``STATUS`` reads
0x0000003C during the reset (``clearing`` = 0xF). The host polls it, and a
read taken from x+3 on returns 0x0000003D (core ready and ``clearing`` =
0xF). ``IND_ADDR`` still holds what was written before the reset. The host
now writes ``IND_ADDR`` = 0x00001000 (channel 1, ``CTRL``) and 0x00000005 to
``IND_DATA`` (enable, source 1). Both get OKAY, channel 1 opens its first
cycle at the next accepted marker of channel 1's own detector, and
``IND_ADDR`` steps to 0x1001. A histogram read issued now waits until the
256-clock clear is done and returns zeros.
