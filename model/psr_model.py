"""Reference model of Dugong-PSR: channels, normalizer, histograms, percentiles and trend ring.

Time is counted in program edges: edge pe is the clk rising edge at which the sample pins are
sampled for word pe. The model has no notion of the absolute time base. The testbench measures
the offset K = T(e) - pe from a time-base sync and adds it to every timestamp.
"""

import bisect
from dataclasses import dataclass, field

LANES = 4
TS_MASK = (1 << 48) - 1
SUM48 = (1 << 48) - 1
MERGE_BOUND = 192
TREND_DELAY = 224
MIN_HOLDOFF = 32

# configuration word addresses of a channel
CTRL = 0x000
THRESH = 0x001
HOLDOFF = 0x002
TIMEOUT = 0x003
DUTY_TH = 0x004
RECORDS = 0x005
WRPTR = 0x006
SUMMARY = 0x008
RING = 0x800

# record fields: name, lsb, width
RECORD_FIELDS = [
    ("ts", 0, 48),
    ("length", 48, 18),
    ("sum_vi", 66, 48),
    ("sum_vv", 114, 48),
    ("sum_ii", 162, 48),
    ("peak_v", 210, 12),
    ("peak_i", 222, 12),
    ("duty", 234, 18),
    ("timeout", 252, 1),
    ("forced", 253, 1),
    ("source", 254, 2),
]

SUMMARY_FIELDS = [
    ("ts", 0, 48),
    ("channel", 48, 2),
    ("length", 50, 18),
    ("power", 68, 24),
    ("vrms", 92, 12),
    ("irms", 104, 12),
    ("duty", 116, 10),
    ("timeout", 126, 1),
    ("forced", 127, 1),
]


def pack(fields, values):
    word = 0
    for name, lsb, width in fields:
        word |= (values[name] & ((1 << width) - 1)) << lsb
    return word


def unpack(fields, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, lsb, width in fields}


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# stimulus

def lcg(x):
    return (x * 1664525 + 1013904223) & 0xFFFFFFFF


def clamp12(x):
    return max(-2048, min(2047, x))


def spike_hash(n, salt):
    x = (n * 0x9E3779B1 + salt) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x85EBCA77) & 0xFFFFFFFF
    x ^= x >> 13
    return x


def spike_size(h):
    """1 to 2048, and 2048 one time in four, since only -2048 sets bit 11 of a peak."""
    if (h >> 27) & 3 == 0:
        return 2048
    return 1 + ((h >> 16) & 0x7FF)


def spike_position(h, period, first_lane, next_lane):
    """Cycle position of a spike: in the opening word, the closing word or anywhere.

    The cycle starts at lane first_lane, so its opening word holds positions 0 to
    3 - first_lane. The next cycle starts at next_lane, and the lanes below it are the last
    positions of this one.
    """
    region = h & 3
    pick = (h >> 2) & 0xFF
    if region == 0:
        return 0
    if region == 1:
        return pick % (LANES - first_lane)
    if region == 2 and next_lane > 0:
        return period - 1 - pick % next_lane
    return (h >> 4) % period


@dataclass
class Wave:
    on: int = 0
    shape: int = 0
    period: int = 128
    high: int = 64
    phase: int = 0
    v_hi: int = 1000
    v_lo: int = -1000
    i_lo: int = 0
    i_step: int = 0
    noise_v: int = 0
    noise_i: int = 0
    gap: int = 0
    seed: int = 0


class Stimulus:
    """Sample words of one channel, one call per program edge.

    Shape 0 is a square wave, 1 a ramp and 2 a square wave with one v spike and one i spike in
    every cycle, of random size, placed mostly at the cycle's first and last samples. Shape 3 is
    shape 2 with v spikes of either sign.
    """

    def __init__(self, channel):
        self.x = (0x1234567 + channel * 0x9E3779B9) & 0xFFFFFFFF
        self.wave = Wave()
        self.hash = 0x811C9DC5

    def set_wave(self, wave):
        self.wave = wave
        if wave.seed:
            self.x = wave.seed & 0xFFFFFFFF

    def step(self, pe):
        w = self.wave
        self.x = lcg(self.x)
        valid = bool(w.on) and (self.x >> 24) >= w.gap
        lanes = []
        word = 0
        for k in range(LANES):
            pos = (4 * pe + k + w.phase) % w.period
            if w.shape == 1:
                v = w.v_lo + (pos * (w.v_hi - w.v_lo)) // w.period
            else:
                v = w.v_hi if pos < w.high else w.v_lo
            i = w.i_lo + ((pos * w.i_step) >> 4)
            self.x = lcg(self.x)
            v += ((self.x >> 16) & w.noise_v) - (w.noise_v >> 1)
            self.x = lcg(self.x)
            i += ((self.x >> 16) & w.noise_i) - (w.noise_i >> 1)
            if w.shape in (2, 3):
                v, i = self.spikes(4 * pe + k, pos, v, i)
            v = clamp12(v)
            i = clamp12(i)
            lanes.append((v, i))
            word |= ((v & 0xFFF) | ((i & 0xFFF) << 12)) << (24 * k)
        if valid:
            for chunk in range(3):
                self.hash = ((self.hash ^ ((word >> (32 * chunk)) & 0xFFFFFFFF)) * 0x01000193) & 0xFFFFFFFF
        return valid, word, lanes


    def spikes(self, sample, pos, v, i):
        w = self.wave
        start = sample - pos
        n = (start + w.phase) // w.period
        first_lane = start % LANES
        next_lane = (start + w.period) % LANES
        hv = spike_hash(n, w.seed)
        hi = spike_hash(n, w.seed ^ 0x5A5A5A5A)
        # With shape 2 a negative v spike never starts a cycle and falls in the high phase only
        # next to the crossing, inside the detector holdoff, so it adds no edge. Shape 3 is for a
        # channel cut on another channel's edges, and any sign goes.
        if pos == spike_position(hv, w.period, first_lane, next_lane):
            size = spike_size(hv)
            negative = (hv >> 31) & 1 or size == 2048
            if w.shape == 2 and pos < w.high and not 1 <= pos <= 3:
                negative = False
            if w.shape == 2 and pos >= w.high:
                negative = True
            v = -size if negative else size
        if pos == spike_position(hi, w.period, first_lane, next_lane):
            size = spike_size(hi)
            i = -size if (hi >> 31) & 1 or size == 2048 else size
        return v, i


# channel

@dataclass
class ChannelRegs:
    ctrl: int = 0
    thresh: int = 0
    holdoff: int = 32
    timeout: int = 16384
    duty_th: int = 0

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == CTRL:
            self.ctrl = data & 0x1F
        elif addr == THRESH:
            self.thresh = data & 0x0FFF0FFF
        elif addr == HOLDOFF:
            self.holdoff = max(MIN_HOLDOFF, data & 0xFFFF)
        elif addr == TIMEOUT:
            self.timeout = max(MIN_HOLDOFF, data & 0x7FFF)
        elif addr == DUTY_TH:
            self.duty_th = data & 0xFFF

    def read(self, addr):
        return {CTRL: self.ctrl, THRESH: self.thresh, HOLDOFF: self.holdoff,
                TIMEOUT: self.timeout, DUTY_TH: self.duty_th}.get(addr, 0)

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def detect_i(self):
        return (self.ctrl >> 1) & 1

    @property
    def source(self):
        return (self.ctrl >> 2) & 3

    @property
    def freeze(self):
        return (self.ctrl >> 4) & 1

    @property
    def th_hi(self):
        return signed(self.thresh, 12)

    @property
    def th_lo(self):
        return signed(self.thresh >> 16, 12)


class Cycle:
    def __init__(self):
        self.length = 0
        self.sum_vi = 0
        self.sum_vv = 0
        self.sum_ii = 0
        self.peak_v = 0
        self.peak_i = 0
        self.duty = 0

    def add(self, v, i, duty_th):
        self.length += 1
        self.sum_vi += v * i
        self.sum_vv += v * v
        self.sum_ii += i * i
        self.peak_v = max(self.peak_v, abs(v))
        self.peak_i = max(self.peak_i, abs(i))
        if v >= duty_th:
            self.duty += 1


class Channel:
    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.regs = ChannelRegs()
        self.state_hi = 0
        self.last_marker = None
        self.cycle = None
        self.edge_open = None
        self.edge_last = None
        self.force_pending = False
        self.wrptr = 0
        self.records_count = 0
        self.close_lane = 0

    def write(self, addr, data):
        old_enable = self.regs.enable
        old_source = self.regs.source
        self.regs.write(addr, data)
        if addr != CTRL:
            return
        disabling = old_enable and not self.regs.enable
        new_source = self.regs.enable and old_enable and old_source != self.regs.source
        if (disabling or new_source) and self.cycle is not None:
            self.force_pending = True

    def detect(self, pe, valid, lanes):
        """Own edge detector: returns the marker lane for the word at pe, or None."""
        if not valid:
            return None
        regs = self.regs
        candidate = None
        for k, (v, i) in enumerate(lanes):
            x = i if regs.detect_i else v
            if self.state_hi == 0 and x >= regs.th_hi:
                self.state_hi = 1
                if candidate is None:
                    candidate = k
            elif self.state_hi == 1 and x < regs.th_lo:
                self.state_hi = 0
        if candidate is None:
            return None
        if self.last_marker is not None and pe - self.last_marker < regs.holdoff:
            return None
        self.last_marker = pe
        return candidate

    def holdoff_allows(self, pe):
        return self.edge_last is None or pe - self.edge_last >= self.regs.holdoff

    def accumulate(self, pe, valid, lanes, marker, sink):
        regs = self.regs
        allows = self.holdoff_allows(pe)

        # forced close
        if self.force_pending:
            if self.cycle is None:
                self.force_pending = False
            elif allows or pe - self.edge_open >= regs.timeout:
                self.close(pe, sink, timeout=0, forced=1)
                self.cycle = None
                self.edge_last = pe
                self.force_pending = False
                return
            else:
                self.add_lanes(valid, lanes, 0, LANES)
                return

        if not regs.enable:
            self.cycle = None
            return

        if marker is not None and allows:
            if self.cycle is not None:
                self.add_lanes(valid, lanes, 0, marker)
                self.close(pe, sink, timeout=0, forced=0, lane=marker)
            self.cycle = Cycle()
            self.edge_open = pe
            self.edge_last = pe
            self.add_lanes(valid, lanes, marker, LANES)
            return

        if self.cycle is not None and pe - self.edge_open == regs.timeout:
            self.close(pe, sink, timeout=1, forced=0)
            self.cycle = Cycle()
            self.edge_open = pe
            self.edge_last = pe

        self.add_lanes(valid, lanes, 0, LANES)

    def add_lanes(self, valid, lanes, first, last):
        if not valid or self.cycle is None:
            return
        for v, i in lanes[first:last]:
            self.cycle.add(v, i, signed(self.regs.duty_th, 12))

    def close(self, pe, sink, timeout, forced, lane=0):
        c = self.cycle
        self.close_lane = lane
        record = {
            "ts": pe,
            "length": c.length,
            "sum_vi": c.sum_vi,
            "sum_vv": c.sum_vv,
            "sum_ii": c.sum_ii,
            "peak_v": c.peak_v,
            "peak_i": c.peak_i,
            "duty": c.duty,
            "timeout": timeout,
            "forced": forced,
            "source": self.regs.source,
        }
        address = None
        if not self.regs.freeze:
            address = self.wrptr
            self.wrptr = (self.wrptr + 1) & 0xFF
        self.records_count = (self.records_count + 1) & 0xFFFFFFFF
        sink(self.number, record, address)


# normalizer

def isqrt(n):
    if n <= 0:
        return 0
    x = int(n ** 0.5)
    while x * x > n:
        x -= 1
    while (x + 1) * (x + 1) <= n:
        x += 1
    return x


def normalize(record, channel):
    length = record["length"]
    if length == 0:
        power = vrms = irms = duty = 0
    else:
        total = record["sum_vi"]
        power = abs(total) // length
        if total < 0:
            power = -power
        vrms = isqrt(record["sum_vv"] // length)
        irms = isqrt(record["sum_ii"] // length)
        duty = min(1023, (1024 * record["duty"]) // length)
    return {
        "ts": record["ts"],
        "channel": channel,
        "length": length,
        "power": power,
        "vrms": vrms,
        "irms": irms,
        "duty": duty,
        "timeout": record["timeout"],
        "forced": record["forced"],
    }


# histograms and percentiles

def bin_of(value, bin_map):
    offset = signed(bin_map & 0xFFFFFF, 24)
    shift = (bin_map >> 24) & 0x1F
    return max(0, min(255, (value - offset) >> shift))


def summary_bins(summary, bin_maps):
    metrics = (summary["power"], summary["vrms"], summary["irms"], summary["duty"])
    return tuple(bin_of(x, bin_maps[m]) for m, x in enumerate(metrics))


def percentiles(histogram, count, pct_cfg):
    """Result bins of the four metrics for a histogram holding count summaries."""
    results = []
    for m in range(4):
        p = (pct_cfg >> (8 * m)) & 0xFF
        if count == 0:
            results.append(0)
            continue
        target = (count * p) >> 8
        total = 0
        for b in range(256):
            total += histogram[b][m]
            if total > target:
                results.append(b)
                break
    return results


# trend

def trend_words(summaries, offset, shift, first_bucket=0):
    """Trend ring words by bucket for summaries with timestamps ts + offset."""
    shift = max(5, shift)
    buckets = {}
    for s in summaries:
        t = s["ts"] + offset
        b = t >> shift
        if b < first_bucket:
            continue
        slot = buckets.setdefault(b, [None] * 4)
        c = s["channel"]
        if slot[c] is None:
            slot[c] = [0, s["power"], s["power"]]
        entry = slot[c]
        entry[0] = min(65535, entry[0] + 1)
        entry[1] = min(entry[1], s["power"])
        entry[2] = max(entry[2], s["power"])
    return buckets


def trend_word(slot):
    word = 0
    for c in range(4):
        if slot is None or slot[c] is None:
            continue
        count, low, high = slot[c]
        lane = (low & 0xFFFFFF) | ((high & 0xFFFFFF) << 24) | (count << 48)
        word |= lane << (64 * c)
    return word


# whole design

@dataclass
class Event:
    edge: int
    kind: str
    channel: int = 0
    addr: int = 0
    data: int = 0
    wave: Wave = None
    window: tuple = None
    length: int = 0
    delay: tuple = (0, 12)


@dataclass
class RecordEntry:
    channel: int
    index: int
    record: dict
    address: int
    segment: int
    edge: int
    summary: dict = None
    delivered: bool = True
    ring_certain: bool = True
    lane: int = 0


@dataclass
class Result:
    records: list = field(default_factory=lambda: [[] for _ in range(4)])
    ring: list = field(default_factory=lambda: [dict() for _ in range(4)])
    wrptr: list = field(default_factory=lambda: [0] * 4)
    records_count: list = field(default_factory=lambda: [0] * 4)
    segment_starts: list = field(default_factory=list)
    syncs: list = field(default_factory=list)
    hashes: list = field(default_factory=lambda: [0] * 4)
    marker_edges: list = field(default_factory=lambda: [[] for _ in range(4)])


def effect_edge(event, choice):
    if event.window is None:
        return event.edge
    low, high = event.window
    if choice == "lo":
        return low
    if choice == "hi":
        return high
    return (low + high) // 2


def simulate(events, end_edge, choice="lo", reset_margin=48):
    """Run the channels over program edges 0..end_edge-1.

    Events with a window take effect at its low end, middle or high end (choice).
    A core reset holds the channels from its edge to its release; records that close within
    reset_margin edges before it are not certain to reach the ring.
    """
    channels = [Channel(c) for c in range(4)]
    stimuli = [Stimulus(c) for c in range(4)]
    result = Result()
    segment = 0
    in_reset_until = -1

    timed = []
    for order, event in enumerate(events):
        timed.append((effect_edge(event, choice), order, event))
    timed.sort(key=lambda item: (item[0], item[1]))
    pointer = 0

    def sink(c, record, address):
        entry = RecordEntry(c, len(result.records[c]), record, address, segment, pe, lane=channels[c].close_lane)
        entry.summary = normalize(record, c)
        result.records[c].append(entry)
        if address is not None:
            result.ring[c][address] = entry

    for pe in range(end_edge):
        while pointer < len(timed) and timed[pointer][0] <= pe:
            edge, _, event = timed[pointer]
            pointer += 1
            if event.kind == "wave":
                stimuli[event.channel].set_wave(event.wave)
            elif event.kind in ("cfg", "cfgat"):
                if pe >= in_reset_until:
                    channels[event.channel].write(event.addr, event.data)
            elif event.kind in ("core_reset", "both_reset"):
                for c, entries in enumerate(result.records):
                    for entry in entries:
                        if entry.segment == segment and entry.edge >= pe - reset_margin:
                            entry.ring_certain = False
                    for k in range(2):
                        address = (channels[c].wrptr + k) & 0xFF
                        if address in result.ring[c]:
                            result.ring[c][address].ring_certain = False
                for ch in channels:
                    ch.reset()
                segment += 1
                release = event.edge + event.length
                low, high = event.delay
                in_reset_until = release + {"lo": low, "hi": high}.get(choice, (low + high) // 2)
                result.segment_starts.append((segment, event.edge, release))
            elif event.kind == "sync":
                if pe >= in_reset_until:
                    result.syncs.append((segment, pe))

        words = [s.step(pe) for s in stimuli]
        if pe < in_reset_until:
            continue
        markers = []
        for c in range(4):
            valid, _, lanes = words[c]
            markers.append(channels[c].detect(pe, valid, lanes))
            if markers[c] is not None:
                result.marker_edges[c].append((pe, markers[c]))
        for c in range(4):
            valid, _, lanes = words[c]
            source = channels[c].regs.source
            channels[c].accumulate(pe, valid, lanes, markers[source], sink)

    for c in range(4):
        result.wrptr[c] = channels[c].wrptr
        result.records_count[c] = channels[c].records_count
        result.hashes[c] = stimuli[c].hash
    result.final_segment = segment
    return result


# merge timing, histogram clears and trend restarts

EMIT_SLACK = 16
HIST_SLACK = 32


def emission_windows(result, bound=MERGE_BOUND, slack=EMIT_SLACK):
    """Earliest and latest program edge at which each summary can leave the merge, by (channel, index).

    A head leaves early only when every other link holds a head. If some other channel has no
    summary that could wait in its link meanwhile, the time bound alone lets it go.
    """
    edges = [sorted(e.edge for e in entries) for entries in result.records]
    windows = {}
    for c, entries in enumerate(result.records):
        for e in entries:
            lonely = False
            for other in range(4):
                if other == c:
                    continue
                first = bisect.bisect_left(edges[other], e.edge - bound - slack)
                if first == len(edges[other]) or edges[other][first] >= e.edge + bound:
                    lonely = True
            low = e.edge + bound if lonely else e.edge
            windows[(c, e.index)] = (low, e.edge + bound + slack)
    return windows


def clear_fate(window, clear):
    """True if a summary leaving the merge within window survives a clear taking effect within
    clear, False if the clear removes it, None if either can happen."""
    low, high = window
    clear_low, clear_high = clear
    if low > clear_high:
        return True
    if high + HIST_SLACK < clear_low:
        return False
    return None


def hist_membership(window, clears):
    """Whether a summary is in its channel's histogram after the given clears of that channel."""
    fates = [clear_fate(window, clear) for clear in clears]
    if False in fates:
        return False
    if None in fates:
        return None
    return True


def trend_restart_bucket(edge, offset, shift, closed_end=0, delay=TREND_DELAY):
    """First bucket of a trend restarted at program edge `edge`, with T = edge + offset.

    closed_end is the end time S of the last closed bucket. The restart opens the bucket after
    T - D, or the first one that starts at or after S if that is later, since buckets that closed
    early on summaries of later buckets keep their words.
    """
    shift = max(5, shift)
    after_delay = (max(0, edge + offset - delay) >> shift) + 1
    kept = -(-closed_end >> shift)
    return max(after_delay, kept)


def trend_closed_end(shift, bucket, closed_end, time, summary_times, delay=TREND_DELAY):
    """End time S of the last closed bucket at time base T = time.

    The trend was last restarted (or reset) into bucket `bucket` at `shift`, with S = closed_end
    then, and has since taken summaries with the timestamps summary_times. Buckets close on the
    time base and on summaries of later buckets, so the open bucket is the latest of these.
    """
    shift = max(5, shift)
    reached = max([bucket, max(0, time - delay) >> shift] + [t >> shift for t in summary_times])
    return reached << shift if reached > bucket else closed_end
