#!/usr/bin/env python3
"""Writes the testbench case files tests/cases/<run>.hex from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import psr_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py"

KIND = {
    "wave": 1, "sync": 2, "cfg": 3, "axiw": 4, "core_reset": 5, "axi_reset": 6, "both_reset": 7,
    "snap": 8, "pct": 9, "ringpeek": 10, "syncchk": 11, "ringchk": 12, "calib": 13, "end": 14,
    "readchk": 15, "readrange": 16, "histread": 17, "pctclear": 18, "cfgchk": 19, "summarywait": 20,
    "cfgat": 21, "trendkeep": 25, "clearorder": 30, "scanflight": 31, "clearfirst": 32,
}

# check flags in the header
CHECK_RING = 1
CHECK_HIST = 2
CHECK_TREND = 8
CHECK_SUMMARY = 16
CHECK_FIGURES = 32
CHECK_COUNTS = 64
CHECK_SUFFIX = 128

# flags of a percentile event
PCT_START_ONLY = 1
PCT_CHECK_ONLY = 2
PCT_NO_IRQ = 4
# ring check that reads words 1 to 7 through the address of the next record in its range
RING_CROSS = 1
# flag of a histogram read that a reset cuts, and the bench's codes of its outcome
READ_MAY_FAIL = 1
SLVERR = 2
ABORTED = 4

# AXI byte addresses
STATUS = 0x004
IRQ_STATUS = 0x008
BIN_MAP = 0x020
PCT_CFG = 0x030
PCT_CMD = 0x034
HIST_CLEAR = 0x038
TREND_CFG = 0x03C
PCT_RESULT = 0x040
HIST_COUNT = 0x050
IND_ADDR = 0x070

# core clocks of a histogram clear
CLEAR_CLOCKS = 256
# clocks from a register read's request to the read of the core's value, at most
READ_WINDOW = 40
# a summary reaches the top's input flop this many clocks after the arrival of its closing word
LINK_LATENCY = 49
# A summary wait starts this many clocks after the beat before the awaited one, and at least
# WAIT_AHEAD clocks before the awaited beat, so that its first poll still reads the summary
# before when reads take 30 clocks longer. It fails WAIT_LIMIT clocks after the awaited beat.
WAIT_START = 16
WAIT_AHEAD = 60
WAIT_LIMIT = 300
# clocks kept free for one summary wait, its polls and its three further reads
WAIT_CLOCKS = 300
# percentile scan: thresholds and 256 reads, and the clocks before it can start
SCAN_CLOCKS = 264
SCAN_START = 60
# A scan or a clear can hold a whole queue, which is served before a following clear.
BACKLOG = 16
BACKLOG_CLOCKS = 8 * BACKLOG + 32
# no scan of a channel in this many clocks before a count of it is read
SCAN_HOLD = 900
# every AXI access is answered within this many clocks
ANSWER_CLOCKS = 512
# extra clocks for the update in flight that a clear waits for
CLEAR_WAIT = 32
# clocks from leaving the merge to a channel's update queue, with margin
QUEUE_DELAY = 8
# scan wait for the queue of a channel whose summaries come alone, one every 32 clocks or more
LONE_SCAN_START = 20

TREND_VARIANTS = 32
TREND_D_MIN = -4
# A restart against buckets that closed early: the bench writes TREND_CFG once TREND_LAST shows
# a bucket that ends after T - D by more than the read took plus KEEP_MARGIN clocks, so that a
# restart on the time base alone would still open a bucket at or below it when the write acts.
# KEEP_WRITE covers the write itself in the restart's window.
KEEP_MARGIN = 8
KEEP_WRITE = 40
CHOICES = ("lo", "mid", "hi")


class Program:
    """Stimulus, register traffic and checks of one run, in program edges."""

    def __init__(self, name, window=64, reset_edges=20):
        self.name = name
        self.window = window
        self.events = []
        self.bin_maps = [0] * 4
        self.pct_cfg = 0x80808080
        self.trend_shift = 10
        self.trend_restarts = []
        self.clears = []
        self.checks = CHECK_RING | CHECK_HIST | CHECK_SUMMARY | CHECK_COUNTS
        self.ring_policy = (16, 0)
        self.list_all = False
        self.drain = 1500
        self.end_edge = None
        self.release = reset_edges
        # with clears that may or may not catch a summary, the histograms are checked as the
        # newest summaries of their channel, as many as HIST_COUNT says
        self.suffix = False
        self.first_records = 0
        self.add(0, "both_reset", length=reset_edges)

    def add(self, edge, kind, **fields):
        event = m.Event(edge, kind, **fields)
        self.events.append(event)
        return event

    def wave(self, edge, channel, **params):
        return self.add(edge, "wave", channel=channel, wave=m.Wave(**params))

    def cfg(self, edge, channel, addr, data):
        return self.add(edge, "cfg", channel=channel, addr=addr, data=data,
                        window=(edge, edge + self.window))

    def axiw(self, edge, addr, data, window=None, effect=None):
        """A register write. With a window, the bench checks that it completes within it, and
        its effect is taken anywhere from its edge to a few clocks after that."""
        effect = effect or (edge, edge + (window or self.window) + 4)
        if BIN_MAP <= addr < BIN_MAP + 16:
            self.bin_maps[(addr - BIN_MAP) // 4] = data
        if addr == PCT_CFG:
            self.pct_cfg = data
        if addr == TREND_CFG:
            self.trend_shift = data & 0x1F
            self.trend_restarts.append((effect, data & 0x1F))
        if addr == HIST_CLEAR:
            self.clears.append((effect, data & 0xF))
        return self.add(edge, "axiw", addr=addr, data=data, length=window or 0)

    def clear(self, edge, mask, effect=None, ignored=False):
        """HIST_CLEAR. Its effect window covers the start of the clear, which waits for the
        update in flight. A clear of channels that are already clearing is ignored."""
        if ignored:
            return self.add(edge, "axiw", addr=HIST_CLEAR, data=mask)
        return self.axiw(edge, HIST_CLEAR, mask, effect=effect or (edge, edge + self.window + 4 + CLEAR_WAIT))

    def trend_keep(self, edge, value, limit):
        """TREND_CFG = value, written as soon as TREND_LAST shows a bucket closed early (within
        limit clocks of edge); the bench then reads back the words of the buckets closed before."""
        self.trend_shift = value & 0x1F
        self.trend_restarts.append(((edge, edge + limit + KEEP_WRITE), value & 0x1F))
        return self.add(edge, "trendkeep", addr=KEEP_MARGIN, data=value, length=limit)

    def pct(self, edge, channel, flags=0, slack=None):
        """A percentile scan; slack is how late the bench may start it after its edge."""
        event = self.add(edge, "pct", channel=channel, addr=flags)
        event.pct_cfg = self.pct_cfg
        event.slack = self.window if slack is None else slack
        return event

    def bank_reset(self, edge, length):
        """The register bank of an AXI reset: the core takes its reset values."""
        if any(self.bin_maps):
            raise SystemExit(f"{self.name}: an AXI reset with bin maps set is not modelled")
        self.pct_cfg = 0x80808080
        if self.trend_shift != 10:
            self.trend_shift = 10
            self.trend_restarts.append(((edge, edge + length + 8), 10))

    def setup_channel(self, edge, channel, ctrl, th_hi=500, th_lo=-500, holdoff=32,
                      timeout=16384, duty_th=0, step=None):
        """Configuration writes of one channel, enable last; returns the next free edge."""
        step = step or self.window + 4
        writes = [(m.THRESH, ((th_lo & 0xFFF) << 16) | (th_hi & 0xFFF)),
                  (m.HOLDOFF, holdoff), (m.TIMEOUT, timeout), (m.DUTY_TH, duty_th & 0xFFF),
                  (m.CTRL, ctrl)]
        for addr, data in writes:
            self.cfg(edge, channel, addr, data)
            edge += step
        return edge

    def calibrate(self, edge, exact_release=None):
        """A sync and its read-back, which give the time-base offset. With the release of an
        exactly timed core reset, the bench also checks that T was 0 at its last reset edge."""
        self.add(edge, "sync", length=2)
        calib = self.add(edge + 20, "calib")
        if exact_release is not None:
            calib.addr = 1
            calib.data = (-(exact_release + 4)) & 0xFFFFFFFF
        return edge + 20 + self.window

    def end(self, edge):
        self.end_edge = edge
        self.add(edge, "end")


# expected data

def run_variants(program):
    results = {}
    for choice in CHOICES:
        # the design keeps running through the drain, where pending closes still happen
        results[choice] = m.simulate(program.events, program.end_edge + program.drain, choice)
    return results


def compare_records(program, results):
    """Field masks of every record: a field differs between variants is not compared."""
    base = results["lo"]
    masks = []
    for c in range(4):
        counts = {choice: len(r.records[c]) for choice, r in results.items()}
        if len(set(counts.values())) != 1:
            raise SystemExit(f"{program.name}: channel {c} record count depends on timing: {counts}")
        channel_masks = []
        for j, entry in enumerate(base.records[c]):
            record_fields = set()
            summary_fields = set()
            bins_certain = True
            for r in results.values():
                other = r.records[c][j]
                if other.address != entry.address:
                    raise SystemExit(f"{program.name}: channel {c} record {j} ring address depends on timing")
                for name in entry.record:
                    if other.record[name] != entry.record[name]:
                        record_fields.add(name)
                for name in entry.summary:
                    if other.summary[name] != entry.summary[name]:
                        summary_fields.add(name)
                if m.summary_bins(other.summary, program.bin_maps) != m.summary_bins(entry.summary, program.bin_maps):
                    bins_certain = False
            if entry.record["forced"]:
                # a source change may report the old or the new source
                record_fields.add("source")
            channel_masks.append((record_fields, summary_fields, bins_certain))
        masks.append(channel_masks)
    return masks


def choose_ring_checks(program, entries, ring_end, masks):
    """Records read back at the end: the last few, every stride-th and every special one."""
    last, stride = program.ring_policy
    current = sorted(ring_end.values())
    chosen = set(current[-last:]) if last else set()
    chosen |= set(current[:program.first_records])
    for position, index in enumerate(current):
        record = entries[index].record
        special = record["timeout"] or record["forced"] or masks[index][0]
        if (stride and position % stride == 0) or special:
            chosen.add(index)
            for near in (index - 1, index + 1):
                if near in ring_end.values():
                    chosen.add(near)
    return chosen


def final_release(program, result):
    return result.segment_starts[-1][2] if result.segment_starts else program.release


def hist_members(program, results):
    """Summaries of the final segment in each channel's histogram at the end, by channel.

    Clears are taken from the final segment only, since a core reset clears every histogram.
    A summary that may or may not survive a clear makes the run inexact, so it is refused,
    unless the run checks its histograms as a suffix; then the possible members are listed.
    """
    if program.suffix:
        members = [set() for _ in range(4)]
        for r in results.values():
            view = HistView(program, r)
            for c in range(4):
                fates = view.fates(c, view.clears[c])
                members[c] |= {e.index for e, fate in zip(view.entries[c], fates) if fate is not False}
        return [sorted(kept) for kept in members]
    members = None
    for choice, r in results.items():
        release = final_release(program, r)
        windows = m.emission_windows(r)
        chosen = []
        for c in range(4):
            clears = [effect for effect, mask in program.clears if mask >> c & 1 and effect[0] > release]
            kept = []
            for e in r.records[c]:
                if e.segment != r.final_segment:
                    continue
                inside = m.hist_membership(windows[(c, e.index)], clears)
                if inside is None:
                    raise SystemExit(f"{program.name}: channel {c} summary {e.index} may or may not be cleared")
                if inside:
                    kept.append(e.index)
            chosen.append(kept)
        if members is not None and members != chosen:
            raise SystemExit(f"{program.name}: histogram contents depend on timing")
        members = chosen
    return members


class HistView:
    """What each channel's histogram can hold over time, in one variant of a run.

    Summaries of a channel are applied in their order, so a histogram always holds a run of
    consecutive summaries: those applied since the last clear started. A clear removes every
    summary applied before its start, which lies in its effect window.
    """

    def __init__(self, program, result):
        self.program = program
        release = final_release(program, result)
        windows = m.emission_windows(result)
        self.entries = []
        self.windows = []
        self.clears = []
        for c in range(4):
            final = [e for e in result.records[c] if e.segment == result.final_segment]
            self.entries.append(final)
            arrivals = []
            for e in final:
                low, high = windows[(c, e.index)]
                arrivals.append((max(low, e.edge + LINK_LATENCY), high))
            self.windows.append(arrivals)
            self.clears.append(sorted(effect for effect, mask in program.clears
                                      if mask >> c & 1 and effect[0] > release))

    def fates(self, c, clears):
        return [m.hist_membership(w, clears) for w in self.windows[c]]

    def removed(self, c, edge):
        """Least and greatest number of c's first summaries removed by the clears before edge."""
        for low, high in self.clears[c]:
            if low <= edge and edge <= high + CLEAR_CLOCKS + BACKLOG_CLOCKS:
                raise SystemExit(f"{self.program.name}: channel {c} at {edge} meets a clear")
        fates = self.fates(c, [cut for cut in self.clears[c] if cut[1] < edge])
        least = 0
        while least < len(fates) and fates[least] is False:
            least += 1
        most = least
        while most < len(fates) and fates[most] is None:
            most += 1
        if any(fate is not True for fate in fates[most:]):
            raise SystemExit(f"{self.program.name}: channel {c} clears at {edge} remove no prefix")
        return least, most

    def applied(self, c, early, late):
        """Least number of c's summaries certainly applied by early, and most applied by late."""
        least = sum(1 for low, high in self.windows[c] if high + m.HIST_SLACK < early)
        most = sum(1 for low, high in self.windows[c] if low <= late)
        return least, most

    def bins(self, c, j):
        return m.summary_bins(self.entries[c][j].summary, self.program.bin_maps)

    def count_range(self, c, edge):
        """HIST_COUNT of c read from edge to edge + READ_WINDOW."""
        for low, high in self.clears[c]:
            if low <= edge + READ_WINDOW and edge <= high + CLEAR_CLOCKS + BACKLOG_CLOCKS:
                raise SystemExit(f"{self.program.name}: read of channel {c} at {edge} meets a clear")
        for event in self.program.events:
            if event.kind in ("pct", "pctclear") and event.channel == c \
                    and edge - SCAN_HOLD <= event.edge <= edge + READ_WINDOW:
                raise SystemExit(f"{self.program.name}: read of channel {c} at {edge} meets a scan")
        fates = self.fates(c, [cut for cut in self.clears[c] if cut[0] <= edge + READ_WINDOW])
        least = sum(1 for (low, high), fate in zip(self.windows[c], fates)
                    if fate is True and high + m.HIST_SLACK < edge)
        most = sum(1 for (low, high), fate in zip(self.windows[c], fates)
                   if fate is not False and low <= edge + READ_WINDOW)
        return least, most

    def final_range(self, c):
        fates = self.fates(c, self.clears[c])
        return sum(1 for fate in fates if fate is True), sum(1 for fate in fates if fate is not False)


def pct_candidates(program, view, masks, event, read_bin=None):
    """Percentile results of every histogram that a scan may see: summaries k to a - 1, with
    k removed by the clears before it and a applied by its start. With read_bin, each also
    gives the bounds of a host read of that bin (metric 0) answered after the scan, which may
    see up to a backlog of further summaries."""
    c = event.channel
    edge = getattr(event, "scan_edge", event.edge)
    k_low, k_high = view.removed(c, edge)
    a_low, a_high = view.applied(c, edge, edge + event.slack + SCAN_START)
    entries = view.entries[c]
    candidates = set()
    for k in range(k_low, k_high + 1):
        histogram = [[0] * 4 for _ in range(256)]
        known = True
        for a in range(k, max(a_high, k) + 1):
            if a > k:
                e = entries[a - 1]
                for metric, b in enumerate(view.bins(c, a - 1)):
                    histogram[b][metric] += 1
                if not masks[c][e.index][2]:
                    known = False
            if a < a_low:
                continue
            results = m.percentiles(histogram, a - k, event.pct_cfg)
            word = results[0] | (results[1] << 8) | (results[2] << 16) | (results[3] << 24)
            low = high = 0
            if read_bin is not None:
                low = sum(1 for j in range(k, a) if view.bins(c, j)[0] == read_bin)
                high = sum(1 for j in range(k, min(a + BACKLOG, len(entries))) if view.bins(c, j)[0] == read_bin)
            candidates.add((word, 1 if a > k else 0, 1 if known else 0, k, a, low, high))
    return candidates


def pct_read_bin(view, event):
    """The metric-0 bin that the scanned histogram certainly holds most of."""
    c = event.channel
    k_low, k_high = view.removed(c, event.edge)
    a_low, a_high = view.applied(c, event.edge, event.edge + event.slack + SCAN_START)
    counts = {}
    for j in range(k_high, a_low) if a_low > k_high else range(k_low, a_high):
        b = view.bins(c, j)[0]
        counts[b] = counts.get(b, 0) + 1
    return max(counts, key=lambda b: (counts[b], -b)) if counts else 0


def clear_read(view, event):
    """Bin and bounds of a host read of c's histogram that waits for a clear of c. The bin is
    the one that the clear certainly empties of most summaries."""
    c = event.channel
    clears = [cut for cut in view.clears[c] if cut[0] <= event.edge]
    fates = view.fates(c, clears)
    counts = {}
    for j, fate in enumerate(fates):
        if fate is False:
            b = view.bins(c, j)[0]
            counts[b] = counts.get(b, 0) + 1
    read_bin = max(counts, key=lambda b: (counts[b], -b)) if counts else 0
    late = event.edge + ANSWER_CLOCKS
    high = sum(1 for j, ((low, _), fate) in enumerate(zip(view.windows[c], fates))
               if fate is not False and low <= late and view.bins(c, j)[0] == read_bin)
    return read_bin, high


def figure_window(entries, chosen):
    """First and last record of the longest run of normal closes read back from the ring whose
    ends fall at the same lane, so that the time between them is a whole number of words."""
    best = (0, 0)
    run = []
    for e in entries:
        normal = not e.record["timeout"] and not e.record["forced"]
        if e.index in chosen and normal and run and run[-1].index + 1 == e.index:
            run.append(e)
        elif e.index in chosen and normal:
            run = [e]
        else:
            run = []
            continue
        for first in run:
            if first.lane == e.lane and e.index - first.index > best[1] - best[0]:
                best = (first.index, e.index)
                break
    return best


def event_checks(program, results, masks, events, cursor, put):
    """Fills in what the bench checks at histogram reads and scans, over every variant, and
    puts the lists of possible percentile results after the events. Returns the next address."""
    views = [HistView(program, r) for r in results.values()]
    for event in events:
        if event.kind in ("pct", "pctclear"):
            if event.addr & PCT_START_ONLY and event.kind == "pct":
                continue
            read_bin = None
            if event.kind == "pctclear":
                read_bin = pct_read_bin(views[0], event)
                event.aux = [read_bin, 1 if event.read_checked else 0]
            candidates = set()
            for view in views:
                candidates |= pct_candidates(program, view, masks, event, read_bin)
            event.data = cursor
            event.length = len(candidates)
            for word, valid, known, k, a, low, high in sorted(candidates, key=lambda x: (x[3], x[4], x[0])):
                put(cursor, word | (valid << 32) | (known << 33) | (k << 64) | (a << 80) | (low << 96)
                    | (high << 128))
                cursor += 1
        elif event.kind == "readrange":
            c = (event.addr - HIST_COUNT) // 4
            ranges = [view.count_range(c, event.edge) for view in views]
            event.data = min(low for low, _ in ranges)
            event.length = max(high for _, high in ranges)
        elif event.kind == "histread" and not getattr(event, "aux", [0])[0] & READ_MAY_FAIL:
            read_bin, high = clear_read(views[0], event)
            highs = [high] + [clear_read(view, event)[1] for view in views[1:]]
            event.addr = read_bin << 2
            event.data = 0
            event.length = max(highs)
    return cursor


def wait_checks(program, base, masks):
    """A summary wait tells three summaries in a row apart by word 0 alone, so their timestamps
    must be known and differ in bits 31:0, and the awaited one must be a timeout close."""
    for event in program.events:
        if event.kind != "summarywait":
            continue
        c, j = event.channel, event.addr
        entries = [e for e in base.records[c] if e.segment == base.final_segment]
        near = entries[j - 1:j + 2]
        unknown = [e.index for e in near if {"ts", "timeout"} & masks[c][e.index][1]]
        if len(near) != 3 or unknown or len({e.summary["ts"] & 0xFFFFFFFF for e in near}) != 3 \
                or not entries[j].summary["timeout"]:
            raise SystemExit(f"{program.name}: channel {c} summary {j} cannot be awaited by word 0")


def trend_shift_at(program, edge):
    """Bucket shift in force at edge: that of the last TREND_CFG write or bank reset before it."""
    shift = 10
    for (low, _), value in program.trend_restarts:
        if low <= edge:
            shift = value
    return max(5, shift)


def trend_first_range(start_shift, restarts, emitted, offset):
    """Least and greatest first bucket after the last of the restarts, with T = edge + offset.

    emitted gives each summary of the segment as (ts, low, high), low and high being the edges
    between which it leaves the merge. At each restart the end S of the last closed bucket lies
    between what the summaries that certainly came since the previous restart close and what
    those that possibly came close, so the first bucket is bounded from both.
    """
    shift = start_shift
    bucket_low = bucket_high = 0
    closed_low = closed_high = 0
    previous = None
    for (start, end), new_shift in restarts:
        sure = [ts + offset for ts, low, high in emitted if high < start and (previous is None or low > previous[1])]
        maybe = [ts + offset for ts, low, high in emitted if low <= end and (previous is None or high >= previous[0])]
        closed_low = m.trend_closed_end(shift, bucket_high, closed_low, start + offset, sure)
        closed_high = max(closed_high, m.trend_closed_end(shift, bucket_low, closed_high, end + offset, maybe))
        bucket_low = m.trend_restart_bucket(start, offset, new_shift, closed_low)
        bucket_high = m.trend_restart_bucket(end, offset, new_shift, closed_high)
        shift = max(5, new_shift)
        previous = (start, end)
    return bucket_low, bucket_high


def build(program, out_dir):
    results = run_variants(program)
    base = results["lo"]
    masks = compare_records(program, results)
    wait_checks(program, base, masks)
    final = base.final_segment
    members = hist_members(program, results)
    if program.suffix and not all(certain for channel in masks for _, _, certain in channel):
        raise SystemExit(f"{program.name}: a suffix check needs the bins of every summary")
    figure_windows = []

    lines = {}

    def put(address, value):
        lines[address] = value

    # events, then the percentile lists they point to
    event_base = 16
    events = sorted(program.events, key=lambda e: e.edge)
    cursor = event_checks(program, results, masks, events, event_base + len(events), put)
    order_checks(program, results, masks, events)
    for j, event in enumerate(events):
        word = event.edge & 0xFFFFFFFF
        word |= KIND[event.kind] << 32
        word |= (event.channel & 0xFF) << 40
        word |= (event.addr & 0xFFFF) << 48
        word |= (event.data & 0xFFFFFFFF) << 64
        word |= (event.length & 0xFFFFFFFF) << 96
        if event.wave is not None:
            w = event.wave
            word |= (w.period & 0xFFFF) << 128
            word |= (w.high & 0xFFFF) << 144
            word |= (w.phase & 0xFFFF) << 160
            word |= (w.v_hi & 0xFFF) << 176
            word |= (w.v_lo & 0xFFF) << 188
            word |= (w.i_lo & 0xFFF) << 200
            word |= (w.i_step & 0xFFF) << 212
            word |= (w.noise_v & 0xFFF) << 224
            word |= (w.noise_i & 0xFFF) << 236
            word |= (w.gap & 0xFF) << 248
            word |= (w.on & 1) << 256
            word |= (w.shape & 7) << 257
            word |= (w.seed & 0xFFFFFFFF) << 260
        for k, value in enumerate(getattr(event, "aux", [])):
            word |= (value & 0xFFFFFFFF) << (128 + 32 * k)
        put(event_base + j, word)

    # records and summaries
    record_info = []
    summary_info = []
    for c in range(4):
        entries = base.records[c]
        final_entries = [e for e in entries if e.segment == final]
        ring_end = {a: e.index for a, e in base.ring[c].items()
                    if e.ring_certain and e.segment == final}
        chosen = choose_ring_checks(program, entries, ring_end, masks[c])
        figure_windows.append(figure_window(final_entries, chosen))
        rec_base = cursor
        listed = 0
        for e in entries:
            if e.index not in chosen and not program.list_all:
                continue
            record_fields, _, _ = masks[c][e.index]
            value = m.pack(m.RECORD_FIELDS, e.record)
            mask = 0
            for bit, (name, _, _) in enumerate(m.RECORD_FIELDS):
                if name not in record_fields:
                    mask |= 1 << bit
            word = value | (mask << 256)
            if e.address is not None:
                word |= (e.address & 0xFF) << 272
                word |= 1 << 281
            if e.index in chosen:
                word |= 1 << 280
            word |= (e.segment & 0xF) << 284
            word |= e.index << 288
            put(cursor, word)
            cursor += 1
            listed += 1
        record_info.append((rec_base, listed))

        sum_base = cursor
        for e in final_entries:
            _, summary_fields, bins_certain = masks[c][e.index]
            value = m.pack(m.SUMMARY_FIELDS, e.summary)
            mask = 0
            for bit, (name, _, _) in enumerate(m.SUMMARY_FIELDS):
                if name not in summary_fields:
                    mask |= 1 << bit
            bins = m.summary_bins(e.summary, program.bin_maps)
            word = value | (mask << 128)
            for k, b in enumerate(bins):
                word |= b << (144 + 8 * k)
            word |= (1 if bins_certain else 0) << 176
            word |= (e.segment & 0xF) << 180
            put(cursor, word)
            cursor += 1
        summary_info.append((sum_base, len(final_entries)))

    # histograms: bounds per bin and metric
    hist_info = []
    for c in range(4):
        final_entries = [base.records[c][j] for j in members[c]]
        low = [[0] * 4 for _ in range(256)]
        high = [[0] * 4 for _ in range(256)]
        uncertain = 0
        for e in final_entries:
            if masks[c][e.index][2]:
                bins = m.summary_bins(e.summary, program.bin_maps)
                for k, b in enumerate(bins):
                    low[b][k] += 1
                    high[b][k] += 1
            else:
                uncertain += 1
                seen = set()
                for r in results.values():
                    bins = m.summary_bins(r.records[c][e.index].summary, program.bin_maps)
                    for k, b in enumerate(bins):
                        if (b, k) not in seen:
                            seen.add((b, k))
                            high[b][k] += 1
        hist_base = cursor
        for b in range(256):
            if not any(high[b]):
                continue
            word = b
            for k in range(4):
                word |= low[b][k] << (8 + 32 * k)
                word |= high[b][k] << (136 + 32 * k)
            put(cursor, word)
            cursor += 1
        hist_info.append((hist_base, cursor - hist_base, uncertain))


    # trend words for every time-base offset the reset can give
    trend_base = cursor
    release = final_release(program, base)
    restarts = [(effect, shift) for effect, shift in program.trend_restarts if effect[0] > release]
    shift = max(5, program.trend_shift)
    windows = {choice: m.emission_windows(r) for choice, r in results.items()}
    final_summaries = {choice: [(c, e) for c in range(4) for e in r.records[c] if e.segment == r.final_segment]
                       for choice, r in results.items()}
    last_ts = max((e.summary["ts"] for _, e in final_summaries["lo"]), default=0)
    variants = []
    start_shift = trend_shift_at(program, release)
    emitted = {choice: [(e.summary["ts"],) + windows[choice][(c, e.index)] for c, e in entries]
               for choice, entries in final_summaries.items()}
    for v in range(TREND_VARIANTS if program.checks & CHECK_TREND else 0):
        offset = -(release + TREND_D_MIN + v)
        if restarts:
            (restart_low, restart_high), _ = restarts[-1]
            ranges = [trend_first_range(start_shift, restarts, emitted[choice], offset) for choice in CHOICES]
            first_low = min(low for low, _ in ranges)
            first_high = max(high for _, high in ranges)
        else:
            restart_low = restart_high = None
            first_low = first_high = 0
        variants.append((offset, restart_low, restart_high, first_low, first_high))
    trend_first = min((v[3] for v in variants), default=0)
    stride = ((last_ts + m.MERGE_BOUND) >> shift) + 3 - trend_first if variants else 0
    for offset, restart_low, restart_high, first_low, first_high in variants:
        per_choice = {}
        unsure = set()
        for choice, entries in final_summaries.items():
            counted = []
            for c, e in entries:
                bucket = (e.summary["ts"] + offset) >> shift
                if restart_low is not None:
                    low, high = windows[choice][(c, e.index)]
                    if high < restart_low:
                        continue
                    if low <= restart_high:
                        unsure.add((bucket, c))
                        continue
                counted.append(e.summary)
            per_choice[choice] = m.trend_words(counted, offset, shift, first_high)
        for j in range(stride):
            b = trend_first + j
            slot = per_choice["lo"].get(b)
            word = m.trend_word(slot)
            slot_mask = 0xF if b >= first_high else 0
            for c in range(4):
                lane_lo = (word >> (64 * c)) & ((1 << 64) - 1)
                for other in per_choice.values():
                    if (m.trend_word(other.get(b)) >> (64 * c)) & ((1 << 64) - 1) != lane_lo:
                        slot_mask &= ~(1 << c)
                if (b, c) in unsure:
                    slot_mask &= ~(1 << c)
            put(cursor, word | (slot_mask << 256))
            cursor += 1

    # header
    header0 = 0x50535243
    header0 |= len(events) << 32
    header0 |= event_base << 64
    header0 |= program.window << 96
    header0 |= program.end_edge << 128
    header0 |= trend_base << 160
    header0 |= (TREND_VARIANTS if stride else 0) << 192
    header0 |= stride << 224
    header0 |= (TREND_D_MIN & 0xFFFFFFFF) << 256
    header0 |= trend_first << 288
    header0 |= shift << 320
    header0 |= release << 352
    header0 |= (program.checks | (CHECK_SUFFIX if program.suffix else 0)) << 384
    header0 |= program.pct_cfg << 416
    header0 |= program.drain << 448
    put(0, header0)
    header1 = 0
    header2 = 0
    header3 = 0
    header4 = 0
    header6 = 0
    final_counts = []
    for c in range(4 if program.suffix else 0):
        ranges = [HistView(program, r).final_range(c) for r in results.values()]
        final_counts.append((min(low for low, _ in ranges), max(high for _, high in ranges)))
    for c in range(4):
        header1 |= (record_info[c][0] | (record_info[c][1] << 32) | (summary_info[c][0] << 64)
                    | (summary_info[c][1] << 96)) << (128 * c)
        header2 |= (hist_info[c][0] | (hist_info[c][1] << 32)) << (128 * c)
        final_count = len(members[c])
        if program.suffix:
            final_count, most = final_counts[c]
            header6 |= most << (32 * c)
        header3 |= (base.records_count[c] | (base.wrptr[c] << 32) | (final_count << 64)
                    | (base.hashes[c] << 96)) << (128 * c)
        header4 |= (program.bin_maps[c] | (hist_info[c][2] << 32)) << (64 * c)
    header5 = 0
    for c in range(4):
        first, last = figure_windows[c] if program.checks & CHECK_FIGURES else (0, 0)
        header5 |= (first | (last << 32)) << (64 * c)
    put(1, header1)
    put(2, header2)
    put(3, header3)
    put(4, header4)
    put(5, header5)
    put(6, header6)

    path = os.path.join(out_dir, f"{program.name}.hex")
    with open(path, "w") as out:
        out.write(f"// generated by {COMMAND}: run {program.name}, do not edit\n")
        expected = 0
        for address in sorted(lines):
            if address != expected:
                out.write(f"@{address:x}\n")
            out.write(f"{lines[address]:x}\n")
            expected = address + 1
    return path, base, masks, cursor


# runs

def square(period, high=None, v_hi=1500, v_lo=-200, i_lo=200, i_step=None, noise_v=63, noise_i=31,
           phase=0, gap=0, on=1, seed=0, shape=0):
    if high is None:
        high = period // 2
    if i_step is None:
        i_step = (800 * 16) // period
    return dict(on=on, shape=shape, period=period, high=high, phase=phase, v_hi=v_hi, v_lo=v_lo,
                i_lo=i_lo, i_step=i_step, noise_v=noise_v, noise_i=noise_i, gap=gap, seed=seed)


def dry_run(program, end_edge):
    return m.simulate(program.events, end_edge, "lo")


def quiet_edge(program, channel, after, span, horizon=None):
    """First edge at or after `after` with no marker of `channel` from 8 edges before to span after."""
    horizon = horizon or after + span + 3000
    markers = [pe for pe, _ in dry_run(program, horizon).marker_edges[channel]]
    edge = after
    while True:
        near = [pe for pe in markers if edge - 8 <= pe <= edge + span + 8]
        if not near:
            return edge
        edge = near[-1] + 9


def close_free_edge(program, channel, after):
    """First edge at or after `after` at which a write to `channel` can meet no close of its own."""
    closes = [e.edge for e in dry_run(program, after + 3000).records[channel]]
    edge = after
    while any(edge - 8 <= pe <= edge + program.window + 8 for pe in closes):
        edge += 4
    return edge


def finish(program, stop, idle=200):
    """Samples off at stop, then every channel disabled where no close of its own can meet the write.

    Without this an open cycle would time out during the final register reads.
    """
    for c in range(4):
        program.wave(stop, c, **square(128, on=0))
    ctrl = {c: 0 for c in range(4)}
    for event in program.events:
        if event.kind == "cfg" and event.addr == m.CTRL:
            ctrl[event.channel] = event.data
    edge = stop + 40
    for c in range(4):
        edge = close_free_edge(program, c, edge)
        program.cfg(edge, c, m.CTRL, ctrl[c] & ~1)
        edge += program.window + 4
    program.end(edge + idle)


def bin_events(program, edge):
    """BIN_MAP writes, filled in by fit_bins once the summaries are known."""
    events = []
    for k in range(4):
        events.append(program.axiw(edge + 8 * k, BIN_MAP + 4 * k, 0))
    return events, edge + 40


def fit_bins(program, events):
    """Bin maps that spread each metric of the run over the 256 bins."""
    result = dry_run(program, program.end_edge)
    values = [[], [], [], []]
    for c in range(4):
        for e in result.records[c]:
            s = e.summary
            for k, x in enumerate((s["power"], s["vrms"], s["irms"], s["duty"])):
                values[k].append(x)
    for k, event in enumerate(events):
        if not values[k]:
            continue
        low = min(values[k])
        span = max(values[k]) - low + 1
        shift = 0
        while span >> shift > 200:
            shift += 1
        offset = low - (20 << shift)
        event.data = (offset & 0xFFFFFF) | (shift << 24)
        program.bin_maps[k] = event.data


def run_workload():
    p = Program("workload")
    p.checks |= CHECK_TREND | CHECK_FIGURES
    p.ring_policy = (40, 0)
    edge = p.calibrate(60)
    bins, edge = bin_events(p, edge)
    for c in range(4):
        edge = p.setup_channel(edge, c, ctrl=1 | (c << 2) | (2 if c == 3 else 0),
                               th_hi=500 if c != 3 else 600, th_lo=-100 if c != 3 else 300)
    start = edge + 16
    periods = [128, 132, 129, 200]
    for c in range(4):
        p.wave(start, c, **square(periods[c], periods[c] // 2 + 3 * c, phase=17 * c, seed=0x1000 + c))
    for k in range(6):
        p.add(start + 2000 + 2000 * k, "snap", channel=k % 4)
    finish(p, start + 14000)
    p.drain = 1700
    fit_bins(p, bins)
    return p


def run_edges():
    p = Program("edges")
    p.ring_policy = (12, 3)
    edge = p.calibrate(60)
    bins, edge = bin_events(p, edge)
    edge = p.setup_channel(edge, 0, ctrl=1, th_hi=400, th_lo=-400, duty_th=100)
    edge = p.setup_channel(edge, 1, ctrl=1 | (0 << 2), th_hi=300, th_lo=-300, duty_th=-50)
    edge = p.setup_channel(edge, 2, ctrl=1 | (2 << 2) | 2, th_hi=500, th_lo=-500)
    edge = p.setup_channel(edge, 3, ctrl=1 | (3 << 2), th_hi=400, th_lo=-400, timeout=100)
    start = edge + 16

    # edges in every lane, a detector on i, timeouts around the timeout value
    p.wave(start, 0, **square(161, 80, v_hi=600, v_lo=-600, noise_v=255, seed=0x2000))
    p.wave(start, 1, **square(300, 120, v_hi=900, v_lo=-300, noise_v=127, seed=0x2001))
    p.wave(start, 2, **square(151, 60, v_hi=700, v_lo=-100, i_lo=-1000, i_step=212, noise_i=15, seed=0x2002))
    timeout_periods = [396, 400, 404, 464, 1000, 403]
    for k, period in enumerate(timeout_periods):
        p.wave(start + 900 * k, 3, **square(period, period // 3, v_hi=800, v_lo=-800, noise_v=0))

    # hysteresis: chatter across th_hi in a long high phase
    phase_b = start + 900 * len(timeout_periods)
    p.wave(phase_b, 0, **square(801, 400, v_hi=600, v_lo=-600, noise_v=1023))

    # exact thresholds: v_hi equal to th_hi crosses, v_lo equal to th_lo never re-arms
    phase_c = phase_b + 2400
    p.wave(phase_c, 0, **square(801, 400, v_hi=400, v_lo=-400, noise_v=0))
    p.wave(phase_c + 1600, 0, **square(801, 400, v_hi=400, v_lo=-401, noise_v=0))

    # A single sample below th_lo, with the next one back above th_hi, must re-arm the detector
    # in whichever lane it falls. A period of 4n+1 samples moves the dip one lane on per cycle,
    # and at 32 or 33 clocks per cycle every rise is outside the holdoff and must be a marker.
    phase_dip = phase_c + 3200
    p.wave(phase_dip, 0, **square(129, 128, v_hi=600, v_lo=-600))

    # mid-cycle changes on slow cycles, with the receiving channel's samples off around each write
    phase_d = phase_dip + 520
    p.wave(phase_d, 0, **square(1601, 800, v_hi=900, v_lo=-900))
    p.wave(phase_d, 2, **square(1203, 600, v_hi=700, v_lo=-100, i_lo=-1000, i_step=30, noise_i=15))
    p.wave(phase_d, 3, **square(1001, 300, v_hi=800, v_lo=-800, noise_v=0))
    slow = dict(v_hi=900, v_lo=-300, noise_v=127)
    p.wave(phase_d, 1, **square(1203, 400, **slow))

    def quiet_write(after, channel, sources, addr, data, samples_off=()):
        span = p.window + 40
        edge = after
        while True:
            candidates = [quiet_edge(p, s, edge, span) for s in sources]
            if max(candidates) == edge:
                break
            edge = max(candidates)
        for c, wave in samples_off:
            p.wave(edge - 4, c, **dict(wave, on=0))
            p.wave(edge + p.window + 4, c, **wave)
        p.cfg(edge, channel, addr, data)
        return edge + p.window + 20

    edge = quiet_write(phase_d + 600, 1, [0, 1], m.CTRL, 1 | (1 << 2), [(1, square(1203, 400, **slow))])
    edge = quiet_write(edge + 300, 2, [2], m.CTRL, 2 | (2 << 2),
                       [(2, square(1203, 600, v_hi=700, v_lo=-100, i_lo=-1000, i_step=30, noise_i=15))])
    edge = quiet_write(edge + 500, 2, [2], m.CTRL, 1 | 2 | (2 << 2))
    edge = quiet_write(edge + 200, 0, [0], m.HOLDOFF, 700, [(0, square(1601, 800, v_hi=900, v_lo=-900))])
    edge = quiet_write(edge + 200, 3, [3], m.DUTY_TH, 0x100)
    edge = quiet_write(edge + 400, 1, [0, 1], m.CTRL, 1 | (0 << 2), [(1, square(1203, 400, **slow))])

    # Every channel on its own detector with a 100-clock timeout. Each one is disabled before its
    # TIMEOUT is lowered, because a lowered TIMEOUT ends an old cycle at once, at a time that
    # only the write's window bounds.
    phase_e = edge + 3000
    for c in range(4):
        p.wave(phase_e, c, **square(128, on=0))
    edge = phase_e + 40
    step = p.window + 4
    for c in range(4):
        ctrl = (c << 2) | (2 if c == 2 else 0)
        edge = close_free_edge(p, c, edge)
        p.cfg(edge, c, m.CTRL, ctrl)
        edge += 2 * step
        if c == 0:
            p.cfg(edge, c, m.HOLDOFF, 32)
            edge += step
        p.cfg(edge, c, m.TIMEOUT, 100)
        edge += step
        p.cfg(edge, c, m.CTRL, ctrl | 1)
        edge += step

    # The one-sample dip in each lane on every channel. Channel 2 detects on i, which starts each
    # cycle with one sample below th_lo and is past th_hi nine samples later.
    phase_f = edge + 16
    for c in range(4):
        ramp = dict(i_lo=-600, i_step=2047) if c == 2 else {}
        p.wave(phase_f, c, **square(129, 128, v_hi=600, v_lo=-600, phase=c, **ramp))

    # A marker at exactly TIMEOUT clocks after the open must win and close a normal record.
    phase_g = phase_f + 560
    lanes = [1, 2, 3, 1]
    for c in range(4):
        p.wave(phase_g, c, **timeout_wave(c, 400, lanes[c]))

    # A timeout close followed by an edge close 33 to 36 clocks later, whose record reaches the
    # normalizer before the timeout close's summary has left.
    phase_h = phase_g + 700
    for c in range(4):
        p.wave(phase_h, c, **timeout_wave(c, 4 * (100 + 33 + c), lanes[c]))
    stop = phase_h + 5600

    # Such a summary is on the link only until the edge close's summary replaces it. SUMMARY0 is
    # polled from shortly after the beat before it, and the bench checks that the value goes
    # from that summary straight to this one, three times on each channel.
    result = dry_run(p, stop)
    beats = []
    for c in range(4):
        entries = [e for e in result.records[c] if e.segment == result.final_segment]
        for j in range(1, len(entries) - 1):
            e, after = entries[j], entries[j + 1]
            if e.edge > phase_h + 300 and e.record["timeout"] and not after.record["timeout"]:
                beat = e.edge + LINK_LATENCY - 1
                beats.append((beat, c, j, entries[j - 1].edge + LINK_LATENCY - 1, after.edge - e.edge))
    last = -WAIT_CLOCKS
    for k in range(12):
        c = k % 4
        fits = [(beat_before + WAIT_START, beat, j, span) for beat, other, j, beat_before, span in sorted(beats)
                if other == c and beat_before + WAIT_START >= last + WAIT_CLOCKS
                and beat - beat_before - WAIT_START >= WAIT_AHEAD]
        if not fits or fits[0][0] > stop - 400:
            raise SystemExit(f"{p.name}: summary wait {k} does not fit after the timeout closes")
        at, beat, j, span = fits[0]
        p.add(at, "summarywait", channel=c, addr=j, data=beat + WAIT_LIMIT, length=span)
        last = at
    finish(p, stop)
    fit_bins(p, bins)
    return p


def timeout_wave(channel, period, lane):
    """Square wave whose rise falls in `lane`. Channel 2 detects on i, which ramps up once a
    period without noise, so that its crossing also stays in one lane."""
    if channel != 2:
        return square(period, period // 2, v_hi=800, v_lo=-800, phase=(4 - lane) % 4)
    i_step = (2000 * 16) // period
    crossing = next(pos for pos in range(period) if -1000 + ((pos * i_step) >> 4) >= 500)
    return square(period, period // 2, v_hi=700, v_lo=-100, i_lo=-1000, i_step=i_step, noise_i=0,
                  phase=(crossing - lane) % 4)


def run_sync():
    p = Program("sync")
    p.checks |= CHECK_TREND
    p.ring_policy = (16, 8)
    edge = p.calibrate(60)
    p.axiw(edge, TREND_CFG, 9)
    bins, edge = bin_events(p, edge + 10)
    for c in range(4):
        edge = p.setup_channel(edge, c, ctrl=1 | (0 << 2), th_hi=500, th_lo=-100)
    start = edge + 16
    for c in range(4):
        p.wave(start, c, **square(150 + 7 * c, 60 + 5 * c, phase=11 * c, seed=0x3000 + c, noise_v=127))
    syncs = [start + 1500, start + 4100, start + 4103, start + 7000, start + 9001, start + 9003, start + 12000]
    for k, at in enumerate(syncs):
        p.add(at, "sync", length=1)
        if k + 1 == len(syncs) or syncs[k + 1] - at > 100:
            p.add(at + 30, "syncchk")
    for k in range(8):
        p.add(start + 1000 + 1700 * k, "snap", channel=k % 4)
    stop = relay_rounds(p, start + 13100)
    finish(p, stop)
    p.drain = 1200
    fit_bins(p, bins)
    return p


RELAY_HOLDOFF = 98
RELAY_CLOCKS = 700


def relay_rounds(program, edge):
    """Three rounds in which channel c takes the markers of channel c + 1, c + 2, then c + 3.

    No samples arrive while the sources change, so no marker of the old or the new source meets
    a change. Channel 3's detector holds off for RELAY_HOLDOFF clocks against 32 at its
    receivers, so that its own holdoff spaces their closes. Its rises come 32 or 33 clocks apart
    with a few invalid words, which puts its markers in every lane and some of its rises exactly
    RELAY_HOLDOFF - 1 and RELAY_HOLDOFF clocks after a marker. Returns the edge after the rounds.
    """
    step = program.window + 4
    for offset in (1, 2, 3):
        for c in range(4):
            program.wave(edge, c, **square(131, on=0))
        edge += 40
        if offset == 1:
            program.cfg(edge, 3, m.HOLDOFF, RELAY_HOLDOFF)
            edge += step
        for c in range(4):
            program.cfg(edge, c, m.CTRL, 1 | ((c + offset) % 4) << 2)
            edge += step

        # A source change lands anywhere in its write's window and its close starts a holdoff,
        # so the samples come back one holdoff after the last window.
        edge += RELAY_HOLDOFF
        for c in range(4):
            gap = 48 if c == 3 else 0
            program.wave(edge, c, **square(131, 60, phase=13 * c + 5 * offset, gap=gap,
                                           seed=0x3100 + 16 * offset + c, noise_v=127))
        edge += RELAY_CLOCKS
    return edge


def scan_clear(program, edge, delay, start=SCAN_START):
    """Effect window of a clear of a channel, commanded `delay` clocks after a scan command of
    the same channel at `edge`, and the latest edge at which the scan ends or the clear lands.
    `start` bounds the wait of the scan for the channel's queue.

    The scan was commanded first, so it goes first, also while it still waits for the queue,
    which keeps draining for it. The clear waits for the end of the scan and for the summaries
    queued during it, so it takes every summary queued before the scan ends and none merged
    after both the end and the command.
    """
    latest = max(edge + program.window + start + SCAN_CLOCKS + 16, edge + delay + program.window + 40)
    # Removal here does not wait for the summary to be applied, only queued, so the slack that
    # clear_fate allows for the queue is given back.
    return (edge + SCAN_CLOCKS + m.HIST_SLACK - QUEUE_DELAY, latest), latest


def run_pct():
    p = Program("pct")
    p.ring_policy = (8, 0)
    edge = p.calibrate(60)
    p.axiw(edge, PCT_CFG, 0xF0401080)
    bins, edge = bin_events(p, edge + 10)
    for c in range(4):
        edge = p.setup_channel(edge, c, ctrl=1 | (c << 2), th_hi=500, th_lo=-100)
    start = edge + 16
    waves = [square(128 + 3 * c, 40 + 9 * c, v_hi=1200, v_lo=-300, noise_v=1023, noise_i=255, phase=5 * c,
                    seed=0x4000 + c) for c in range(4)]
    for c in range(4):
        p.wave(start, c, **waves[c])
    # Back-to-back scans: each waits for the one before it, about 900 clocks at most.
    for rounds in range(3):
        for c in range(4):
            p.pct(start + 1500 + 4500 * rounds, c, slack=p.window + 900 * c)

    # Clears under full traffic. Steps of 653 clocks move each clear through every phase of
    # the 32-clock summary period, so some meet an update between its first and last write.
    # The kinds of step: a host read waiting for the clear, a second clear while the first is
    # running (ignored), and a second clear just after the first has ended.
    p.suffix = True
    masks = [0x1, 0x2, 0x4, 0x8, 0xF, 0x3, 0xC, 0x5, 0xA, 0x6, 0x9, 0xE]
    edge = start + 14000
    for step in range(40):
        mask = masks[step % len(masks)]
        kind = step % 4
        p.clear(edge, mask)
        wait = CLEAR_CLOCKS + BACKLOG_CLOCKS + p.window + 4 + CLEAR_WAIT + 8
        if kind in (0, 1):
            channel = min(c for c in range(4) if mask >> c & 1)
            p.add(edge + 30, "histread", channel=channel).aux = [0]
        elif kind == 2:
            p.clear(edge + 100, mask, ignored=True)
        else:
            second = edge + 360
            p.clear(second, mask, effect=(second, second + p.window + 4 + BACKLOG_CLOCKS))
            wait += 360 + BACKLOG_CLOCKS
        read = edge + wait
        for c in range(4):
            if mask >> c & 1:
                p.add(read, "readrange", addr=HIST_COUNT + 4 * c)
                read += 16
        edge += 1306 if kind == 3 else 653

    # A clear of the channel being scanned, from the start of the scan to just after its end,
    # then a host read of that channel. The clear waits for the scan and for the summaries
    # queued during it, so its start lies between the earliest end of the scan and the latest
    # command, plus that backlog. Only a read issued well inside the scan certainly waits
    # through it and sees the histogram before the clear, so after longer delays the read is
    # only timed. The shortest delay comes last, so that a summary lost from a queue held by
    # the scan and then the clear would still be missing from the final histograms.
    def clear_in_scan(edge, c, delay, start=SCAN_START, alone=False):
        event = p.add(edge, "pctclear", channel=c, addr=delay)
        event.pct_cfg = p.pct_cfg
        event.slack = p.window
        event.read_checked = delay + 100 < SCAN_CLOCKS
        effect, latest = scan_clear(p, edge, delay, start)
        p.clears.append((effect, 1 << c))
        if alone:
            p.wave(latest + 40, c, **dict(waves[c], on=0))
        read = latest + 2 * BACKLOG_CLOCKS + CLEAR_CLOCKS + 8
        p.add(read, "readrange", addr=HIST_COUNT + 4 * c)
        return max(edge + 1000, read + READ_WINDOW + 8)

    edge += 200
    for delay in (330, 280, 150, 8):
        for c in range(4):
            edge = clear_in_scan(edge, c, delay)

    # Each channel alone, so that its summaries leave the merge at the time bound and the model
    # knows within a few clocks when each was merged. A clear during a scan must then take every
    # summary queued during the scan, and HIST_COUNT after it counts only those merged later.
    # The channel's samples stop after the clear, so that no summary lands around the read.
    for c in range(4):
        for other in range(4):
            p.wave(edge, other, **dict(waves[other], on=1 if other == c else 0))
        edge = clear_in_scan(edge + 500, c, 150, LONE_SCAN_START, alone=True)
    stop = edge + 600
    finish(p, stop)
    fit_bins(p, bins)
    return p


def run_reset():
    p = Program("reset")
    p.ring_policy = (16, 0)
    waves = [square(600 + 8 * c, 250, phase=13 * c, seed=0x5000 + c) for c in range(4)]

    def configure(edge):
        for c in range(4):
            for addr, data in ((m.THRESH, (((-100) & 0xFFF) << 16) | 500), (m.DUTY_TH, 300)):
                p.cfg(edge, c, addr, data)
                edge += p.window + 4
        for c in range(4):
            edge = quiet_edge(p, c, edge, p.window + 40)
            p.cfg(edge, c, m.CTRL, 1 | (c << 2))
            edge += p.window + 4
        return edge

    edge = p.calibrate(60)
    start = edge + 16
    for c in range(4):
        p.wave(start, c, **waves[c])
    edge = configure(start)
    core_reset = edge + 2500
    p.add(core_reset, "core_reset", length=16)
    edge = p.calibrate(core_reset + 60)
    edge = configure(edge)
    axi_reset = edge + 2000
    p.add(axi_reset, "axi_reset", length=16)
    both_reset = axi_reset + 1500
    p.add(both_reset, "both_reset", length=16)
    edge = p.calibrate(both_reset + 60)
    edge = configure(edge)
    finish(p, edge + 4000)
    return p


def run_reset_sweep():
    """Each reset alone and both together in mid-traffic, with a scan running and a core access
    waiting for it. Resets are timed exactly, so the model knows the last reset edge (release
    + 4) and the bench checks that T was 0 there. The bin maps stay at their reset values,
    which an AXI reset would restore, so the waves keep vrms, irms and duty inside 0 to 255."""
    p = Program("reset_sweep")
    p.events[0].delay = (4, 4)
    p.checks |= CHECK_TREND
    p.ring_policy = (16, 0)
    p.first_records = 4
    waves = [square(136 + 4 * c, 28 + 2 * c, v_hi=220, v_lo=-60, i_lo=40, i_step=(120 * 16) // (136 + 4 * c),
                    noise_v=31, noise_i=15, phase=9 * c, seed=0xB000 + c) for c in range(4)]
    ctrl = [1 | (c << 2) for c in range(4)]

    def configure(edge):
        for c in range(4):
            for addr, data in ((m.THRESH, (((-20) & 0xFFF) << 16) | 150), (m.DUTY_TH, 100)):
                p.cfg(edge, c, addr, data)
                edge += p.window + 4
        # at full rate there is no quiet gap, so each channel's samples stop around its enable
        for c in range(4):
            p.wave(edge - 8, c, **dict(waves[c], on=0))
            p.cfg(edge, c, m.CTRL, ctrl[c])
            p.wave(edge + p.window + 8, c, **waves[c])
            edge += p.window + 20
        return edge

    def exact(event):
        event.delay = (4, 4)
        return event

    edge = p.calibrate(60, exact_release=p.release)
    p.axiw(edge, PCT_CFG, 0x30A060D0)
    start = edge + 20
    for c in range(4):
        p.wave(start, c, **waves[c])
    edge = configure(start)

    # core reset alone while channel 1 is scanned and a host read of it waits
    scan = edge + 2000
    p.axiw(scan - 200, IRQ_STATUS, 0x3F)
    p.pct(scan, 1, flags=PCT_START_ONLY)
    p.add(scan + 40, "histread", channel=1).aux = [READ_MAY_FAIL, SLVERR]
    core = scan + 120
    exact(p.add(core, "core_reset", length=16))
    release = core + 16
    p.add(release, "readchk", addr=BIN_MAP, data=0, length=0xFFFFFFFF)
    p.add(release + 40, "readchk", addr=STATUS, data=0x3D, length=0x3FF)
    p.add(release + 60, "readchk", addr=PCT_RESULT + 4, data=0, length=0xFFFFFFFF)
    p.add(release + 80, "readchk", addr=IRQ_STATUS, data=0, length=0xF)
    p.add(release + 400, "readchk", addr=STATUS, data=0x1, length=0x3FF)
    edge = p.calibrate(release + 450, exact_release=release)
    edge = configure(edge)

    # both together, the AXI pin released seven clocks before the core's, during a scan
    scan = edge + 2000
    p.pct(scan, 2, flags=PCT_START_ONLY)
    both = exact(p.add(scan + 100, "both_reset", length=24, data=17))
    p.bank_reset(both.edge, 24)
    release = both.edge + 24
    p.add(release, "readchk", addr=PCT_CFG, data=0x80808080, length=0xFFFFFFFF)
    p.add(release + 20, "readchk", addr=IND_ADDR, data=0, length=0xFFFFFFFF)
    p.add(release + 60, "readchk", addr=STATUS, data=0x3D, length=0x3FF)
    p.add(release + 80, "readchk", addr=IRQ_STATUS, data=0, length=0xF)
    edge = p.calibrate(release + 450, exact_release=release)
    edge = configure(edge)

    # AXI reset alone of the least length while channel 3 is scanned and a host read waits;
    # it restores TREND_CFG and PCT_CFG, and the trend restarts
    p.axiw(edge, TREND_CFG, 9)
    p.axiw(edge + 20, PCT_CFG, 0x40C02080)
    scan = edge + 1500
    started = p.pct(scan, 3, flags=PCT_START_ONLY)
    p.add(scan + 40, "histread", channel=3).aux = [READ_MAY_FAIL, ABORTED]
    axi = scan + 120
    p.add(axi, "axi_reset", length=16)
    p.bank_reset(axi, 16)
    release = axi + 16
    p.add(release, "readchk", addr=TREND_CFG, data=10, length=0xFFFFFFFF)
    p.add(release + 20, "cfgchk", channel=0, addr=m.CTRL, data=ctrl[0])
    p.add(release + 60, "readchk", addr=PCT_CFG, data=0x80808080, length=0xFFFFFFFF)
    check = p.pct(release + 100, 3, flags=PCT_CHECK_ONLY)
    check.scan_edge = scan
    check.pct_cfg = started.pct_cfg

    # a long AXI reset in which a scan ends and a sync comes: no interrupt, the core keeps both
    scan = release + 1500
    started = p.pct(scan, 0, flags=PCT_START_ONLY)
    axi = scan + 60
    p.add(axi, "axi_reset", length=600)
    p.bank_reset(axi, 600)
    p.add(axi + 350, "sync", length=1)
    release = axi + 600
    p.add(release, "readchk", addr=IRQ_STATUS, data=0, length=0x2F)
    p.add(release + 20, "syncchk", addr=1)
    check = p.pct(release + 60, 0, flags=PCT_CHECK_ONLY | PCT_NO_IRQ)
    check.scan_edge = scan
    check.pct_cfg = started.pct_cfg
    finish(p, release + 1500)
    return p


def run_ring():
    p = Program("ring")
    p.list_all = True
    p.ring_policy = (24, 0)
    edge = p.calibrate(60)
    bins, edge = bin_events(p, edge)
    for c in range(4):
        edge = p.setup_channel(edge, c, ctrl=1 | (c << 2), th_hi=500, th_lo=-100)
    start = edge + 16
    fast = square(128, 50, seed=0x6000)
    p.wave(start, 0, **fast)
    for c in range(1, 4):
        p.wave(start, c, **square(400 + 20 * c, 150, phase=7 * c, seed=0x6000 + c))
    for k in range(24):
        p.add(start + 500 + 450 * k, "ringpeek", channel=0)
        p.add(start + 700 + 450 * k, "snap", channel=0)

    # freeze and unfreeze channel 0 while its samples are off, so no close meets the write
    freeze_at = start + 11300
    p.wave(freeze_at - 40, 0, **dict(fast, on=0))
    p.cfg(freeze_at, 0, m.CTRL, 1 | 0x10)
    p.wave(freeze_at + p.window + 40, 0, **fast)
    check = p.add(freeze_at + p.window + 400, "ringchk", channel=0)
    p.add(freeze_at + p.window + 4000, "ringpeek", channel=0)
    thaw_at = freeze_at + 5000
    p.wave(thaw_at - 40, 0, **dict(fast, on=0))
    p.cfg(thaw_at, 0, m.CTRL, 1)
    p.wave(thaw_at + p.window + 40, 0, **fast)

    # words 1 to 7 named by another record's address
    cross_at = thaw_at + 600
    ring = dry_run(p, cross_at + 2500).ring
    for c in range(4):
        settled = [e.index for _, e in sorted(ring[c].items()) if e.edge < cross_at - 500]
        first = next(j for j in settled if j + 1 in settled)
        p.add(cross_at + 500 * c, "ringchk", channel=c, addr=first, length=2, data=RING_CROSS)
    stop = thaw_at + 3000
    finish(p, stop)
    fit_bins(p, bins)
    frozen = sum(1 for e in dry_run(p, freeze_at).records[0])
    check.addr = frozen - 16
    check.length = 16
    return p


def run_gaps():
    p = Program("gaps")
    p.checks |= CHECK_TREND
    p.ring_policy = (16, 4)
    edge = p.calibrate(60)
    bins, edge = bin_events(p, edge)
    # Channels 1 and 2 take their source's markers with a longer holdoff than the source's
    # detector, so that markers inside their own holdoff, an odd or even number of clocks after
    # the last close, must be dropped.
    sources = [0, 0, 3, 3]
    holdoffs = [32, 36, 60, 32]
    for c in range(4):
        edge = p.setup_channel(edge, c, ctrl=1 | (sources[c] << 2), th_hi=500, th_lo=-100, holdoff=holdoffs[c])
    start = edge + 16
    gaps = [40, 80, 60, 0]
    for c in range(4):
        p.wave(start, c, **square(140 + 19 * c, 60, phase=3 * c, gap=gaps[c], seed=0x7000 + c))

    # long gaps on each source channel
    p.wave(start + 5000, 0, **square(140, 60, gap=255, on=0))
    p.wave(start + 5400, 0, **square(140, 60, gap=40))
    p.wave(start + 8000, 3, **square(197, 60, on=0))
    p.wave(start + 8300, 3, **square(197, 60, gap=20))
    p.wave(start + 10000, 1, **square(159, 60, on=0))
    p.wave(start + 10500, 1, **square(159, 60, gap=200))
    edge = forced_closes(p, start + 14000)
    edge = exact_source_changes(p, edge)
    finish(p, edge + 400)
    p.drain = 1700
    fit_bins(p, bins)
    return p


def forced_closes(p, begin):
    """Closes forced by a disable or a source change that is set back before the close is due.

    Channels 2 and 3 take a 600-clock HOLDOFF and channel 2 a 300-clock TIMEOUT while channel 3's
    samples are off, so that no marker meets the writes. Channel 2 is disabled first, because a
    lowered TIMEOUT would end its open cycle at once. Returns the next free edge.
    """
    step = p.window + 4
    source_wave = square(197, 60, gap=20)
    own_wave = square(178, 60, phase=6, gap=60)
    p.wave(begin, 3, **dict(source_wave, on=0))
    edge = begin + 40
    p.wave(edge - 4, 2, **dict(own_wave, on=0))
    p.wave(edge + step, 2, **own_wave)
    writes = [(2, m.CTRL, 3 << 2), (2, m.HOLDOFF, 600), (2, m.TIMEOUT, 300), (3, m.HOLDOFF, 600),
              (2, m.CTRL, 1 | (3 << 2))]
    for c, addr, data in writes:
        p.cfg(edge, c, addr, data)
        edge += step
    resume = edge + 400
    p.wave(resume, 3, **source_wave)

    # Both open at channel 3's first marker. Channel 3 then moves to source 0 and back, and its
    # close is due at the holdoff, 600 clocks after the open.
    opened = next(e.edge for e in dry_run(p, resume + 1000).records[3] if e.edge >= resume)
    p.cfg(opened + 8, 3, m.CTRL, 1)
    p.cfg(opened + 8 + step, 3, m.CTRL, 1 | (3 << 2))

    # Channel 2 times out every 300 clocks. It is disabled and enabled again early in its third
    # cycle, whose close is due at the timeout, long before the holdoff allows it.
    third = opened + 600
    p.cfg(third + 8, 2, m.CTRL, 3 << 2)
    p.cfg(third + 8 + step, 2, m.CTRL, 1 | (3 << 2))
    return third + 8 + 2 * step + 40


def exact_source_changes(p, begin):
    """Channel 1 enabled on a new source exactly at one of that source's markers.

    The IND_DATA half of the write is taken at the axi_clk edge before the marker's word, or one
    clock earlier when that edge has the other phase, so each write acts on the marker's word or
    the word before it, which gives the same records. The two markers have opposite parity, so one
    of the writes acts exactly on its marker's word. Returns the next free edge.
    """
    step = p.window + 4
    waves = {0: square(140, 60, gap=40), 1: square(159, 60, gap=200)}
    edge = begin
    parity = None
    for old, new in ((3, 0), (0, 1)):
        # Samples of channels 0 and 1 stop around the disable, so that no marker meets the write
        # and the forced close takes the same samples wherever in its window the write acts.
        for c, wave in waves.items():
            p.wave(edge - 4, c, **dict(wave, on=0))
            p.wave(edge + step, c, **wave)
        p.cfg(edge, 1, m.CTRL, old << 2)
        edge += step + 40
        markers = [pe for pe, _ in dry_run(p, edge + 3000).marker_edges[new]
                   if pe >= edge + 60 and pe % 2 != parity]
        target = markers[0]
        parity = target % 2
        p.add(target - 60, "cfgat", channel=1, addr=m.CTRL, data=1 | (new << 2), window=(target - 1, target),
              length=target)
        edge = target + 100
    return edge


def run_regs():
    p = Program("regs")
    p.ring_policy = (16, 0)
    edge = p.calibrate(60)
    bins, edge = bin_events(p, edge)
    for c in range(4):
        edge = p.setup_channel(edge, c, ctrl=1 | (c << 2), th_hi=500, th_lo=-100, holdoff=40 + c)
    p.add(edge, "readchk", addr=TREND_CFG, data=10, length=0xFFFFFFFF)
    start = edge + 16
    for c in range(4):
        p.wave(start, c, **square(160 + 4 * c, seed=0x8000 + c))
    p.pct(start + 2000, 1)
    p.add(start + 2500, "syncchk")
    stop = start + 4000
    finish(p, stop)
    fit_bins(p, bins)
    return p


def run_peaks():
    p = Program("peaks")
    p.ring_policy = (256, 0)
    edge = p.calibrate(60)
    bins, edge = bin_events(p, edge)

    # Channels 1 and 3 are cut on the edges of channels 0 and 2, with the same timing, so that
    # their own samples at the split are free to take any value.
    sources = [0, 0, 2, 2]
    duty = [0, 60, -60, 120]
    for c in range(4):
        edge = p.setup_channel(edge, c, ctrl=1 | (sources[c] << 2), th_hi=100, th_lo=-100, duty_th=duty[c])
    start = edge + 16

    # Cycles of 129 and 131 samples start in every lane in turn, and each cycle has one v and one
    # i spike of random size, mostly in its opening or closing word, so that the peaks land in
    # every lane and every bit of both parts of a split word.
    periods = [129, 129, 131, 131]
    waves = []
    for c in range(4):
        waves.append(square(periods[c], periods[c] // 2, v_hi=150, v_lo=-150, i_lo=-100,
                            i_step=(200 * 16) // periods[c], noise_v=31, noise_i=31,
                            phase=7 * sources[c], shape=2 if sources[c] == c else 3, seed=0x9100 + c))
        p.wave(start, c, **waves[c])

    # Half the words of channels 1 and 3 invalid from here on. The word after a split is then
    # often empty, and the next cycle must not take the peak of the lanes that the split closed.
    for c in (1, 3):
        p.wave(start + 5600, c, **dict(waves[c], gap=128, seed=0))
    stop = start + 8800
    finish(p, stop)
    fit_bins(p, bins)
    return p


def hist_count_at(program, channel, edge):
    """HIST_COUNT of a channel as read from `edge` on, refused if an update or clear may be in progress."""
    result = dry_run(program, edge + 2000)
    windows = m.emission_windows(result)
    release = final_release(program, result)
    clears = [effect for effect, mask in program.clears
              if mask >> channel & 1 and release < effect[0] <= edge]
    for low, high in clears:
        if high + CLEAR_CLOCKS + m.HIST_SLACK >= edge:
            raise SystemExit(f"{program.name}: read at {edge} meets a clear")
    count = 0
    for e in result.records[channel]:
        if e.segment != result.final_segment:
            continue
        low, high = windows[(channel, e.index)]
        if low > edge + READ_WINDOW:
            continue
        applied = high + m.HIST_SLACK
        for clear_low, clear_high in clears:
            if clear_low <= applied:
                applied = max(applied, clear_high + CLEAR_CLOCKS + m.HIST_SLACK)
        if applied >= edge:
            raise SystemExit(f"{program.name}: read at {edge} meets an update of channel {channel}")
        if m.hist_membership((low, high), clears):
            count += 1
    return count


def run_order():
    p = Program("order")
    p.checks |= CHECK_TREND
    p.ring_policy = (16, 0)
    edge = p.calibrate(60)
    p.axiw(edge, TREND_CFG, 8)
    bins, edge = bin_events(p, edge + 10)
    for c in range(4):
        edge = p.setup_channel(edge, c, ctrl=1 | (c << 2), th_hi=ODD_TH_HI, th_lo=ODD_TH_LO, timeout=32767)
    start = edge + 16

    # One channel at a time, so that every head waits for the time bound. A clear of the channel
    # lands between the spec's latest arrival and the bound of one of its summaries, which must
    # therefore be counted after the clear. Some clears also wipe another channel's full histogram.
    period = 1600
    phase_edges = 3600
    masks = [0b0101, 0b0010, 0b0101, 0b1010]
    for c in range(4):
        begin = start + c * phase_edges
        wave = square(period, 600, phase=37 * c, seed=0xA000 + c)
        p.wave(begin, c, **wave)
        p.wave(begin + 3200, c, **dict(wave, on=0))
    for c in range(4):
        begin = start + c * phase_edges
        closes = [e.edge for e in dry_run(p, begin + 3200).records[c] if e.edge >= begin]
        target = closes[3]
        p.axiw(target + 140, HIST_CLEAR, masks[c], window=24)
        read_at = target + 700
        p.add(read_at, "readchk", addr=HIST_COUNT + 4 * c, data=hist_count_at(p, c, read_at),
              length=0xFFFFFFFF)

    # All four together, closing within a few clocks of each other and drifting across the
    # bucket boundaries, with a bucket length change in mid-traffic.
    together = start + 4 * phase_edges
    periods = [1600, 1604, 1597, 1600]
    phases = [100, 88, 108, 100]
    for c in range(4):
        p.wave(together, c, **square(periods[c], 600, phase=phases[c], seed=0xA100 + c))
    p.axiw(together + 2500, TREND_CFG, 6, window=24)

    # reads of the write-only registers, which must neither clear nor scan
    p.add(together + 4000, "readchk", addr=HIST_CLEAR, data=0, length=0xFFFFFFFF)
    p.add(together + 4100, "readchk", addr=PCT_CMD, data=0, length=0xFFFFFFFF)
    edge = holdoff_rounds(p, together + 6000)
    stop = exact_thresholds(p, edge)
    finish(p, stop)
    fit_bins(p, bins)
    return p


ODD_TH_HI = 501
ODD_TH_LO = -99
HOLDOFF_PERIOD = 130
HOLDOFF_ROUND_CLOCKS = 260
THRESHOLD_PERIOD = 400


def holdoff_rounds(program, edge):
    """Channels 0 to 2 hold off for RELAY_HOLDOFF clocks at their detectors while the channels
    that take their markers hold off for 32, as channel 3 does in the sync run.

    Channels 0 and 1 go first, received by channels 2 and 3, then channel 2, received by
    channel 3. With HOLDOFF_PERIOD samples the rises come 32.5 clocks apart, so three of them
    span 97 or 98 clocks in turn. Each round starts low and rises first in lane 2, so the first
    marker has a rise exactly RELAY_HOLDOFF clocks later, which must pass, and the second one a
    rise one clock earlier than that, which must not. Returns the edge after the rounds, with
    every channel back on its own markers.
    """
    step = program.window + 4
    rounds = [
        [(0, m.HOLDOFF, RELAY_HOLDOFF), (1, m.HOLDOFF, RELAY_HOLDOFF),
         (2, m.CTRL, 1 | 0 << 2), (3, m.CTRL, 1 | 1 << 2)],
        [(2, m.HOLDOFF, RELAY_HOLDOFF), (2, m.CTRL, 1 | 2 << 2), (3, m.CTRL, 1 | 2 << 2)],
    ]
    high = 60
    for writes in rounds:
        for c in range(4):
            program.wave(edge, c, **square(HOLDOFF_PERIOD, on=0))
        edge += 40
        for c, addr, data in writes:
            program.cfg(edge, c, addr, data)
            edge += step

        # samples back one holdoff after the last write window, as in the sync run
        edge += RELAY_HOLDOFF
        phase = (high - 4 * edge) % HOLDOFF_PERIOD
        for c in range(4):
            program.wave(edge, c, **square(HOLDOFF_PERIOD, high, phase=phase, noise_v=0, noise_i=0))
        edge += HOLDOFF_ROUND_CLOCKS

    for c in range(4):
        program.wave(edge, c, **square(HOLDOFF_PERIOD, on=0))
    edge += 40
    program.cfg(edge, 3, m.CTRL, 1 | 3 << 2)
    return edge + step + RELAY_HOLDOFF


def exact_thresholds(program, edge):
    """Samples exactly at the odd thresholds of the order run, every rise in lane 3.

    First v rises exactly to th_hi in lane 3, which must be the marker lane rather than lane 0
    of the next word. Half a period into a high phase, v then falls only to th_lo, which is not
    below it, so the detector must not re-arm. A period of THRESHOLD_PERIOD samples keeps the rise
    in one lane, and at 100 clocks it puts every rise outside the RELAY_HOLDOFF that channels 0
    to 2 keep. Returns the edge after the two phases.
    """
    words = THRESHOLD_PERIOD // m.LANES
    # the high phase starts in lane 3 when the phase is 1 modulo 4, and each wave starts low
    phases = [(201 + 24 * c - 4 * edge) % THRESHOLD_PERIOD for c in range(4)]
    for c in range(4):
        program.wave(edge, c, **square(THRESHOLD_PERIOD, THRESHOLD_PERIOD // 2, v_hi=ODD_TH_HI, v_lo=-600,
                                       noise_v=0, noise_i=0, phase=phases[c]))
    edge += 3 * words + words // 2
    for c in range(4):
        program.wave(edge, c, **square(THRESHOLD_PERIOD, THRESHOLD_PERIOD // 2, v_hi=ODD_TH_HI,
                                       v_lo=ODD_TH_LO, noise_v=0, noise_i=0, phase=phases[c]))
    return edge + 2 * words


# bucket shift, rounds, clocks a round may poll TREND_LAST, clocks a round takes
KEEP_ROUNDS = ((5, 4, 300, 1500), (6, 2, 400, 1800), (7, 2, 1200, 3200))


def run_trend_restart():
    """TREND_CFG written with the value in force while buckets ahead of T - D have closed early.

    Every channel runs on its own detector with cycles of 32 clocks, one clock apart, so the
    merge emits each summary as soon as the four slots fill, about 70 clocks after its close,
    and the first summary of a bucket closes the one before it three or four buckets ahead of
    T - D at shift 5. The words of those buckets must stay as written. At shift 7 a bucket
    closes at most about 30 clocks before T - D reaches the end of the one before it, less the
    clocks from the start of the next bucket to its first close. The cycles there are 33 clocks
    long, so that first close moves from one bucket to the next and some bucket leaves the
    bench time to read and write.
    """
    p = Program("trend_restart")
    p.checks |= CHECK_TREND
    edge = p.calibrate(60)
    p.axiw(edge, TREND_CFG, 5)
    edge += 20
    for c in range(4):
        edge = p.setup_channel(edge, c, ctrl=1 | (c << 2), th_hi=500, th_lo=-100)
    start = edge + 16
    for c in range(4):
        p.wave(start, c, **square(128, 64, phase=4 * c, seed=0xC000 + c))
    edge = start + 800
    for shift, rounds, limit, clocks in KEEP_ROUNDS:
        if shift == 7:
            for c in range(4):
                p.wave(edge, c, **square(132, 66, phase=4 * c, seed=0xC010 + c))
        if shift != 5:
            p.axiw(edge, TREND_CFG, shift, window=24)
            edge += 800
        for _ in range(rounds):
            p.trend_keep(edge, shift, limit)
            edge += clocks
    finish(p, edge + 1500)
    keep_checks(p)
    return p


def keep_checks(program):
    """Every bucket that a round can read back must hold a summary of every channel at any
    time-base offset, since an emptied word would otherwise pass."""
    result = dry_run(program, program.end_edge)
    release = final_release(program, result)
    times = [[e.summary["ts"] for e in result.records[c] if e.segment == result.final_segment] for c in range(4)]
    for event in program.events:
        if event.kind != "trendkeep":
            continue
        shift = max(5, event.data)
        for v in range(TREND_VARIANTS):
            offset = -(release + TREND_D_MIN + v)
            first = ((event.edge + offset - m.TREND_DELAY) >> shift) - 1
            last = ((event.edge + event.length + KEEP_WRITE + offset) >> shift) + 5
            for c in range(4):
                filled = {(t + offset) >> shift for t in times[c]}
                missing = [b for b in range(first, last + 1) if b not in filled]
                if missing:
                    raise SystemExit(f"{program.name}: round at {event.edge}, offset {offset}: channel {c} "
                                     f"has no summary in buckets {missing}")


# scans and clears of one channel in command order

IRQ_ENABLE = 0x00C
ORDER_BIN_MAPS = (0x0C000000, 0x03000000, 0x03000000, 0x02000000)
ORDER_ROUNDS = 6
# channel 1's cycle while channel 0 is alone, 800 clocks
LONE_PERIOD = 3200
# scan commands around the arrival of a lone summary, from its earliest arrival at the bound
FLIGHT_OFFSETS = tuple(range(-12, 17))
FLIGHT_REFERENCES = (-400, 400)
# flags of the scan and clear events
ORDER_LAST = 1
ORDER_REFERENCE = 2


def removed_by(view, c, clear):
    """Least and most of c's first summaries removed by the clears up to `clear`."""
    fates = view.fates(c, [cut for cut in view.clears[c] if cut[0] <= clear[0]])
    least = 0
    while least < len(fates) and fates[least] is False:
        least += 1
    most = least
    while most < len(fates) and fates[most] is None:
        most += 1
    if any(fate is not True for fate in fates[most:]):
        raise SystemExit(f"{view.program.name}: channel {c} clears up to {clear} remove no prefix")
    return least, most


def order_outcome(program, views, masks, event, removed_at, early, late):
    """Result word of every non-empty histogram that a scan starting between early and late
    may see, which must be one, and the least and most summaries that the scan counts. An
    empty histogram gives 0 with pct_valid 0."""
    c = event.channel
    words = set()
    sizes = []
    for view in views:
        k_low, k_high = removed_by(view, c, removed_at)
        a_low, a_high = view.applied(c, early, late)
        for k in range(k_low, k_high + 1):
            for a in range(max(a_low, k), max(a_high, k) + 1):
                sizes.append(a - k)
                if a == k:
                    continue
                histogram = [[0] * 4 for _ in range(256)]
                for j in range(k, a):
                    if not masks[c][view.entries[c][j].index][2]:
                        raise SystemExit(f"{program.name}: channel {c} summary {j} has no certain bins")
                    for metric, b in enumerate(view.bins(c, j)):
                        histogram[b][metric] += 1
                results = m.percentiles(histogram, a - k, event.pct_cfg)
                words.add(results[0] | (results[1] << 8) | (results[2] << 16) | (results[3] << 24))
    if len(words) > 1:
        raise SystemExit(f"{program.name}: scan at {event.edge} may give {sorted(words)}")
    return words.pop() if words else 0, min(sizes), max(sizes)


def count_after(views, c, clear, early, late):
    """Least and most HIST_COUNT of c read from early to late, after the clears up to `clear`."""
    least = None
    most = 0
    for view in views:
        fates = view.fates(c, [cut for cut in view.clears[c] if cut[0] <= clear[0]])
        low = sum(1 for (first, last), fate in zip(view.windows[c], fates)
                  if fate is True and last + m.HIST_SLACK < early)
        high = sum(1 for (first, last), fate in zip(view.windows[c], fates)
                   if fate is not False and first <= late)
        least = low if least is None else min(least, low)
        most = max(most, high)
    return least, most


def order_checks(program, results, masks, events):
    """Fills in what the bench checks at the scans of the clear_order run: the result word of a
    non-empty histogram, and the bounds of HIST_COUNT inside the scan and after the clear that
    follows it."""
    views = [HistView(program, r) for r in results.values()]
    for event in events:
        if event.kind not in ("clearorder", "clearfirst", "scanflight"):
            continue
        c = event.channel
        word, least, most = order_outcome(program, views, masks, event, event.removed_at, *event.scan_window)
        event.data = word
        event.addr = event.flags
        after = count_after(views, c, event.after_clear, *event.read_window) if event.after_clear else (0, 0)
        event.aux = [least, most, after[0], after[1]]


def waiting_scan_round(p, edge):
    """HIST_CLEAR of channel 0 under traffic, channel 0 disabled 150 clocks later, then, as soon
    as STATUS shows the clear ended, a scan command and at once a second clear. The first
    clear holds the queue, so the scan must wait for the summaries that merged during it, and
    the second clear must wait for the scan. Returns the next free edge."""
    p.clear(edge, 0x1)
    first = p.clears[-1][0]
    p.cfg(edge + 150, 0, m.CTRL, 1 << 2)
    event = p.add(edge + 216, "clearorder", channel=0)
    event.pct_cfg = p.pct_cfg
    event.flags = 0
    deadline = first[1] + CLEAR_CLOCKS + READ_WINDOW
    event.length = deadline
    command = first[0] + CLEAR_CLOCKS
    effect, latest = scan_clear(p, command, 0, deadline - command + BACKLOG_CLOCKS)
    p.clears.append((effect, 0x1))
    event.removed_at = first
    event.scan_window = (command, deadline + p.window + BACKLOG_CLOCKS + 16)
    event.after_clear = effect
    done = latest + BACKLOG_CLOCKS + CLEAR_CLOCKS + 2 * READ_WINDOW
    event.read_window = (effect[0] + CLEAR_CLOCKS, done)
    p.cfg(done + 40, 0, m.CTRL, 1 | (1 << 2))
    return done + 40 + 400


def clear_first(p, edge):
    """HIST_CLEAR of channel 0 and at once a scan command: the clear goes first, and the scan
    waits for its end and for the summaries queued during it. Returns the latest edge at which
    the scan ends."""
    event = p.add(edge, "clearfirst", channel=0)
    event.pct_cfg = p.pct_cfg
    event.flags = 0
    effect = (edge, edge + p.window + 4 + CLEAR_WAIT)
    p.clears.append((effect, 0x1))
    event.removed_at = effect
    late = effect[1] + CLEAR_CLOCKS + BACKLOG_CLOCKS + p.window + 16
    event.scan_window = (effect[0] + CLEAR_CLOCKS, late)
    event.after_clear = None
    event.read_window = None
    return late + SCAN_CLOCKS + 16


def scan_in_flight(p, edge, flags):
    """A scan command and at once a clear of channel 0. Returns the latest edge at which the
    clear has ended and HIST_COUNT has been read."""
    event = p.add(edge, "scanflight", channel=0)
    event.pct_cfg = p.pct_cfg
    event.flags = flags
    command = edge + p.window
    effect, latest = scan_clear(p, edge, p.window, SCAN_START)
    p.clears.append((effect, 0x1))
    event.removed_at = (edge, edge)
    event.scan_window = (edge, command + SCAN_START)
    event.after_clear = effect
    done = latest + BACKLOG_CLOCKS + CLEAR_CLOCKS + 2 * READ_WINDOW
    event.read_window = (effect[0] + CLEAR_CLOCKS, done)
    return done


def run_clear_order():
    p = Program("clear_order")
    p.suffix = True
    edge = p.calibrate(60)
    for k, value in enumerate(ORDER_BIN_MAPS):
        p.axiw(edge + 8 * k, BIN_MAP + 4 * k, value)
    p.axiw(edge + 32, PCT_CFG, 0x80808080)
    edge += 48

    # Channel 0 cuts its cycles on channel 1's markers with v = 1000 and i = 500 in every lane,
    # so every summary of it falls in bins 122, 125, 62 and 255. Channels 1 to 3 run on their
    # own edges, so channel 0's summaries merge as soon as all links hold a head.
    edge = p.setup_channel(edge, 0, ctrl=1 | (1 << 2))
    for c in (1, 2, 3):
        edge = p.setup_channel(edge, c, ctrl=1 | (c << 2), th_hi=500, th_lo=-100)
    start = edge + 16
    p.wave(start, 0, **square(128, v_hi=1000, v_lo=1000, i_lo=500, i_step=0, noise_v=0, noise_i=0))
    busy = {c: square(128 + 4 * c, 50 + 5 * c, phase=9 * c, seed=0xC000 + c) for c in (1, 2, 3)}
    for c, wave in busy.items():
        p.wave(start, c, **wave)
    edge = start + 600
    for _ in range(ORDER_ROUNDS):
        edge = waiting_scan_round(p, edge)

    # Channel 0 alone: channels 1 to 3 disabled, and channel 1's detector, which runs on,
    # gives a marker every 800 clocks. Channel 0's summaries then leave the merge at the bound.
    # The samples of channels 1 to 3 stop before they are disabled, so that their forced closes
    # take the same samples wherever the writes land.
    for c in (1, 2, 3):
        p.wave(edge, c, **dict(busy[c], on=0))
    edge += 200
    for c in (1, 2, 3):
        p.cfg(edge, c, m.CTRL, c << 2)
        edge += p.window + 4
    p.wave(edge + 40, 1, **square(LONE_PERIOD, LONE_PERIOD // 2, noise_v=0, noise_i=0))
    lone = edge + 2 * LONE_PERIOD // m.LANES
    periods = 2 * (len(FLIGHT_OFFSETS) + len(FLIGHT_REFERENCES)) + 8
    closes = [e.edge for e in dry_run(p, lone + periods * LONE_PERIOD // m.LANES).records[0] if e.edge >= lone]

    # The clear goes first: one summary merges during it, which the scan must count alone.
    # Then a clear with no summary near, after which the scan must find the histogram empty.
    last = clear_first(p, closes[0] + 40)
    last = clear_first(p, max(last, closes[1] + 300))
    p.axiw(last + 40, IRQ_ENABLE, 0x1)

    # The scan command lands in turn from just before the arrival of a summary to after its
    # update, with the summary before it already counted. Two references far from any summary
    # give the time a scan takes when it need not wait.
    offsets = FLIGHT_REFERENCES[:1] + FLIGHT_OFFSETS + FLIGHT_REFERENCES[1:]
    for k, offset in enumerate(offsets):
        close = closes[4 + 2 * k]
        flags = ORDER_LAST if k == len(offsets) - 1 else 0
        if offset in FLIGHT_REFERENCES:
            flags |= ORDER_REFERENCE
        at = close + m.MERGE_BOUND + offset
        if at < last + 40 or at < closes[3 + 2 * k] + m.MERGE_BOUND + m.EMIT_SLACK + m.HIST_SLACK:
            raise SystemExit(f"{p.name}: scan at {at} meets the one before or its first summary")
        last = scan_in_flight(p, at, flags)
    p.axiw(last + 40, IRQ_ENABLE, 0x0)
    finish(p, last + 200)
    return p


RUNS = {
    "workload": run_workload,
    "edges": run_edges,
    "sync": run_sync,
    "pct": run_pct,
    "reset": run_reset,
    "reset_sweep": run_reset_sweep,
    "ring": run_ring,
    "gaps": run_gaps,
    "regs": run_regs,
    "peaks": run_peaks,
    "order": run_order,
    "trend_restart": run_trend_restart,
    "clear_order": run_clear_order,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    for name in names:
        program = RUNS[name]()
        path, base, _, size = build(program, args.out)
        counts = [sum(1 for e in base.records[c] if e.segment == base.final_segment) for c in range(4)]
        print(f"{name}: {size} words, records per channel {counts}, {os.path.getsize(path)} bytes")


if __name__ == "__main__":
    main()
