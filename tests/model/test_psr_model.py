"""Checks of the reference model against hand-worked cases."""

import functools
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import gen_cases  # noqa: E402
import psr_model as m  # noqa: E402


def flat(v, i=0):
    return [(v, i)] * m.LANES


class Sink:
    def __init__(self):
        self.records = []

    def __call__(self, channel, record, address):
        self.records.append((record, address))


def enabled_channel(holdoff=32, timeout=16384):
    ch = m.Channel(0)
    ch.write(m.THRESH, ((-100 & 0xFFF) << 16) | 100)
    ch.write(m.HOLDOFF, holdoff)
    ch.write(m.TIMEOUT, timeout)
    ch.write(m.CTRL, 1)
    return ch


def test_hysteresis_needs_a_sample_below_th_lo():
    ch = enabled_channel()
    assert ch.detect(0, True, [(0, 0), (100, 0), (50, 0), (200, 0)]) == 1
    # -100 is not below th_lo, so the detector stays armed high
    assert ch.detect(40, True, flat(-100)) is None
    assert ch.detect(80, True, flat(150)) is None
    assert ch.detect(120, True, [(-101, 0), (99, 0), (100, 0), (0, 0)]) == 2


def test_detector_holdoff_drops_close_candidates():
    ch = enabled_channel(holdoff=40)
    assert ch.detect(0, True, flat(200)) == 0
    ch.detect(10, True, flat(-200))
    assert ch.detect(39, True, flat(200)) is None
    ch.detect(45, True, flat(-200))
    assert ch.detect(50, True, flat(200)) == 0


def test_marker_splits_the_word_at_its_lane():
    ch = enabled_channel()
    sink = Sink()
    ch.accumulate(0, True, flat(10, 1), 2, sink)
    ch.accumulate(1, True, flat(10, 1), None, sink)
    ch.accumulate(40, True, flat(10, 1), 3, sink)
    record, address = sink.records[0]
    assert address == 0
    assert record["length"] == 2 + 4 + 3
    assert record["ts"] == 40
    assert record["sum_vi"] == 90
    assert record["timeout"] == 0


def test_marker_on_an_invalid_word_still_closes():
    ch = enabled_channel()
    sink = Sink()
    ch.accumulate(0, True, flat(5), 0, sink)
    ch.accumulate(50, False, flat(5), 1, sink)
    ch.accumulate(51, True, flat(5), None, sink)
    ch.accumulate(90, True, flat(5), 0, sink)
    assert [r["length"] for r, _ in sink.records] == [4, 4]


def test_timeout_restarts_the_holdoff():
    # a real edge 16 clocks after a timeout close is ignored
    ch = enabled_channel(timeout=100)
    sink = Sink()
    ch.accumulate(0, True, flat(1), 0, sink)
    for pe in range(1, 117):
        ch.accumulate(pe, True, flat(1), None, sink)
    ch.accumulate(116, True, flat(1), 0, sink)
    assert len(sink.records) == 1
    record, _ = sink.records[0]
    assert record["timeout"] == 1
    assert record["ts"] == 100
    assert record["length"] == 100 * 4


def test_marker_wins_over_timeout_at_the_same_edge():
    ch = enabled_channel(timeout=100)
    sink = Sink()
    ch.accumulate(0, True, flat(1), 0, sink)
    ch.accumulate(100, True, flat(1), 2, sink)
    record, _ = sink.records[0]
    assert record["timeout"] == 0
    assert record["length"] == 4 + 2


def test_disable_forces_a_close_after_the_holdoff():
    ch = enabled_channel(holdoff=50)
    sink = Sink()
    ch.accumulate(0, True, flat(1), 0, sink)
    ch.write(m.CTRL, 0)
    for pe in range(10, 60):
        ch.accumulate(pe, True, flat(1), None, sink)
    record, _ = sink.records[0]
    assert record["forced"] == 1
    assert record["ts"] == 50
    assert ch.cycle is None


def test_forced_close_goes_at_the_timeout_before_a_longer_holdoff():
    ch = enabled_channel(holdoff=600, timeout=300)
    sink = Sink()
    ch.accumulate(0, True, flat(1), 0, sink)
    for pe in range(1, 320):
        ch.accumulate(pe, True, flat(1), None, sink)
    ch.write(m.CTRL, 0)
    for pe in range(320, 700):
        ch.accumulate(pe, True, flat(1), None, sink)
    assert [(r["ts"], r["timeout"], r["forced"]) for r, _ in sink.records] == [(300, 1, 0), (600, 0, 1)]


def test_forced_close_goes_ahead_when_enable_is_set_back():
    ch = enabled_channel(holdoff=600)
    sink = Sink()
    for pe in range(650):
        if pe == 10:
            ch.write(m.CTRL, 0)
        if pe == 100:
            ch.write(m.CTRL, 1)
        ch.accumulate(pe, True, flat(1), 0 if pe in (0, 300) else None, sink)
    record, _ = sink.records[0]
    assert (record["ts"], record["forced"], record["length"]) == (600, 1, 4 * 600)
    assert ch.cycle is None


def test_normalizer_truncates_toward_zero():
    record = {"ts": 7, "length": 3, "sum_vi": -10, "sum_vv": 10, "sum_ii": 27, "duty": 3,
              "timeout": 0, "forced": 1}
    summary = m.normalize(record, 2)
    assert summary["power"] == -3
    assert summary["vrms"] == 1
    assert summary["irms"] == 3
    assert summary["duty"] == 1023
    assert summary["forced"] == 1
    empty = dict(record, length=0)
    assert m.normalize(empty, 0)["power"] == 0


def test_bins_clamp_and_floor():
    bin_map = (-64 & 0xFFFFFF) | (2 << 24)
    assert m.bin_of(-64, bin_map) == 0
    assert m.bin_of(-61, bin_map) == 0
    assert m.bin_of(-60, bin_map) == 1
    assert m.bin_of(-1000, bin_map) == 0
    assert m.bin_of(10 ** 6, bin_map) == 255


def test_percentile_takes_the_first_bin_past_the_target():
    histogram = [[0] * 4 for _ in range(256)]
    for b, count in ((3, 2), (5, 1), (9, 1)):
        histogram[b][0] = count
    assert m.percentiles(histogram, 4, 0x80)[0] == 5
    assert m.percentiles(histogram, 4, 0x00)[0] == 3
    assert m.percentiles(histogram, 4, 0xFF)[0] == 9
    assert m.percentiles(histogram, 0, 0x80) == [0, 0, 0, 0]


def test_record_packing_round_trip():
    values = {"ts": 0xABCDEF012345, "length": 0x3FFFF, "sum_vi": -5, "sum_vv": 7, "sum_ii": 9,
              "peak_v": 2048, "peak_i": 1, "duty": 3, "timeout": 1, "forced": 0, "source": 2}
    word = m.pack(m.RECORD_FIELDS, values)
    fields = m.unpack(m.RECORD_FIELDS, word)
    assert m.signed(fields["sum_vi"], 48) == -5
    assert fields["source"] == 2
    assert word >> 254 == 2


def test_trend_buckets_by_time():
    summaries = [{"ts": 100, "channel": 1, "power": -4}, {"ts": 1000, "channel": 1, "power": 9},
                 {"ts": 1100, "channel": 1, "power": 2}]
    buckets = m.trend_words(summaries, offset=-50, shift=10)
    assert sorted(buckets) == [0, 1]
    word = m.trend_word(buckets[0])
    lane = (word >> 64) & ((1 << 64) - 1)
    assert lane & 0xFFFFFF == 0xFFFFFC
    assert (lane >> 24) & 0xFFFFFF == 9
    assert lane >> 48 == 2


def test_stimulus_is_repeatable():
    first = m.Stimulus(1)
    second = m.Stimulus(1)
    wave = m.Wave(on=1, period=129, high=60, noise_v=63, noise_i=31, gap=30)
    first.set_wave(wave)
    second.set_wave(wave)
    for pe in range(200):
        assert first.step(pe) == second.step(pe)
    assert first.hash == second.hash


def test_close_keeps_the_marker_lane():
    ch = enabled_channel()
    sink = Sink()
    ch.accumulate(0, True, flat(10, 1), 1, sink)
    ch.accumulate(40, True, flat(10, 1), 3, sink)
    assert ch.close_lane == 3
    ch.write(m.TIMEOUT, 32)
    for pe in range(41, 73):
        ch.accumulate(pe, True, flat(10, 1), None, sink)
    assert sink.records[-1][0]["timeout"] == 1
    assert ch.close_lane == 0


def test_spikes_start_the_cycle_high_and_reach_2048():
    stim = m.Stimulus(0)
    stim.set_wave(m.Wave(on=1, shape=2, period=129, high=64, v_hi=150, v_lo=-150, seed=0x9100))
    starts = []
    peaks = set()
    for pe in range(4000):
        _, _, lanes = stim.step(pe)
        for k, (v, i) in enumerate(lanes):
            if (4 * pe + k) % 129 == 0:
                starts.append(v)
            peaks.add(abs(v))
            peaks.add(abs(i))
    assert min(starts) > 0
    assert 2048 in peaks
    assert max(abs(v) for v in starts) <= 2047


def test_lonely_summary_waits_for_the_bound():
    result = m.Result()
    result.records[0] = [m.RecordEntry(0, 0, {}, 0, 0, 1000)]
    result.records[1] = [m.RecordEntry(1, 0, {}, 0, 0, 1010)]
    result.records[2] = [m.RecordEntry(2, 0, {}, 0, 0, 990)]
    windows = m.emission_windows(result)
    assert windows[(0, 0)] == (1000 + m.MERGE_BOUND, 1000 + m.MERGE_BOUND + m.EMIT_SLACK)
    result.records[3] = [m.RecordEntry(3, 0, {}, 0, 0, 1100)]
    windows = m.emission_windows(result)
    assert windows[(0, 0)][0] == 1000


def test_clear_keeps_later_summaries_only():
    clear = (500, 528)
    assert m.clear_fate((529, 545), clear) is True
    assert m.clear_fate((400, 416), clear) is False
    assert m.clear_fate((480, 496), clear) is None
    assert m.hist_membership((600, 616), [clear, (700, 728)]) is False
    assert m.hist_membership((600, 616), []) is True


def test_clear_commanded_after_a_scan_waits_for_it():
    # However soon after the scan command the clear comes, the scan goes first. A summary queued
    # while the scan still waits for its queue is counted by the scan and removed by the clear,
    # and one merged after both the end of the scan and the command stays.
    program = gen_cases.Program("probe")
    edge = 1000
    for delay in (0, 8, 150, 330):
        clear, latest = gen_cases.scan_clear(program, edge, delay)
        assert clear[0] > edge + gen_cases.SCAN_CLOCKS
        assert m.clear_fate((edge + 20, edge + 36), clear) is False
        assert m.clear_fate((latest + 1, latest + 1 + m.EMIT_SLACK), clear) is True


def test_trend_restart_bucket_counts_from_the_delay():
    assert m.trend_restart_bucket(100, 0, 10) == 1
    assert m.trend_restart_bucket(m.TREND_DELAY + 2048, 0, 10) == 3
    assert m.trend_restart_bucket(m.TREND_DELAY + 2047, 0, 10) == 2
    assert m.trend_restart_bucket(m.TREND_DELAY + 64, 0, 3) == 3


def test_trend_restart_keeps_buckets_that_closed_early():
    # At T = 2122 with 32-clock buckets, bucket 62 has closed on a summary of bucket 63, so
    # S = 2016. The time base alone would reopen bucket 60.
    assert m.trend_restart_bucket(2122, 0, 5) == 60
    assert m.trend_restart_bucket(2122, 0, 5, closed_end=2016) == 63
    assert m.trend_restart_bucket(2122, 0, 5, closed_end=1920) == 60
    # a longer shift rounds S up to its own bucket length
    assert m.trend_restart_bucket(2122, 0, 7, closed_end=2016) == 16
    assert m.trend_restart_bucket(2122, 0, 7, closed_end=1920) == 15


def test_trend_closed_end_follows_time_and_summaries():
    # restarted into bucket 50 with S = 1600; summaries up to bucket 63 have arrived by T = 2122
    assert m.trend_closed_end(5, 50, 1600, 2122, [1990, 2018, 2020]) == 63 * 32
    # the time base alone has closed buckets up to 58
    assert m.trend_closed_end(5, 50, 1600, 2122, []) == 59 * 32
    # nothing has closed since the restart, which leaves S as it was
    assert m.trend_closed_end(5, 70, 1600, 2122, [2020]) == 1600
    # a late summary closes nothing, the time base closes bucket 58
    assert m.trend_closed_end(5, 58, 1600, 2122, [1700]) == 59 * 32


def test_trend_first_range_takes_early_closes_before_the_restart():
    restart = [((2122, 2122), 5)]
    sure = [(2020, 2060, 2080)]
    maybe = [(2020, 2060, 2130)]
    assert gen_cases.trend_first_range(5, restart, sure, 0) == (63, 63)
    assert gen_cases.trend_first_range(5, restart, maybe, 0) == (60, 63)
    assert gen_cases.trend_first_range(5, restart, [], 0) == (60, 60)
    # A second restart before anything more has closed leaves S at 2016, and one after a
    # summary of bucket 66 has arrived opens bucket 66.
    again = restart + [((2200, 2200), 5)]
    assert gen_cases.trend_first_range(5, again, sure, 0) == (63, 63)
    assert gen_cases.trend_first_range(5, again, sure + [(2130, 2150, 2160)], 0) == (66, 66)


def test_trend_shift_at_takes_the_last_write_before_the_edge():
    program = gen_cases.Program("shifts")
    assert gen_cases.trend_shift_at(program, 100) == 10
    program.axiw(200, gen_cases.TREND_CFG, 3)
    program.axiw(900, gen_cases.TREND_CFG, 7)
    assert gen_cases.trend_shift_at(program, 500) == 5
    assert gen_cases.trend_shift_at(program, 1000) == 7


@functools.lru_cache(maxsize=None)
def edges_program():
    return gen_cases.run_edges()


def test_edges_run_needs_the_detector_to_fall_in_every_lane(monkeypatch):
    program = edges_program()
    end = program.end_edge + program.drain
    expected = m.simulate(program.events, end).records_count
    detect = m.Channel.detect
    for lane in range(m.LANES):
        # We raise the lane's samples to th_lo, so they never clear the state. With th_lo below
        # th_hi in every channel of the run they add no rise either.
        def stuck_high(self, pe, valid, lanes, lane=lane):
            lanes = list(lanes)
            v, i = lanes[lane]
            lanes[lane] = (max(v, self.regs.th_lo), max(i, self.regs.th_lo))
            return detect(self, pe, valid, lanes)

        monkeypatch.setattr(m.Channel, "detect", stuck_high)
        counts = m.simulate(program.events, end).records_count
        for c in range(4):
            assert counts[c] != expected[c], (c, lane)


def test_edges_run_has_a_marker_at_the_timeout_edge_on_every_channel():
    # A normal close exactly TIMEOUT clocks after a normal close is a marker that met the timeout.
    program = edges_program()
    result = m.simulate(program.events, program.end_edge)
    for c in range(4):
        entries = result.records[c]
        met = [after for e, after in zip(entries, entries[1:])
               if after.edge - e.edge == 100 and not e.record["forced"]
               and not e.record["timeout"] and not after.record["timeout"]]
        assert len(met) >= 4, c
        assert any(e.lane != 0 for e in met), c


def test_edges_run_waits_for_timeout_summaries_from_the_summary_before():
    # A timeout close's summary is in the sum_data flops from 48 clocks after the close until
    # the next close's summary replaces it. Each wait must begin after the beat before it, well
    # ahead of the awaited beat, and only once the wait before it has had its clocks.
    program = edges_program()
    result = m.simulate(program.events, program.end_edge)
    waits = [e for e in program.events if e.kind == "summarywait"]
    for c in range(4):
        entries = [e for e in result.records[c] if e.segment == result.final_segment]
        mine = [w for w in waits if w.channel == c]
        assert len(mine) == 3, c
        for w in mine:
            earlier, awaited, later = entries[w.addr - 1:w.addr + 2]
            beat = awaited.edge + gen_cases.LINK_LATENCY - 1
            assert awaited.record["timeout"] and not later.record["timeout"], (c, w.addr)
            assert 33 <= later.edge - awaited.edge == w.length <= 36, (c, w.addr)
            assert earlier.edge + gen_cases.LINK_LATENCY - 1 < w.edge <= beat - gen_cases.WAIT_AHEAD, (c, w.addr)
            assert w.data == beat + gen_cases.WAIT_LIMIT
    starts = sorted(w.edge for w in waits)
    assert all(b - a >= gen_cases.WAIT_CLOCKS for a, b in zip(starts, starts[1:]))


def test_ring_run_reads_words_1_to_7_at_an_address_that_holds_another_record():
    # A holding register loaded again by a word 1 read shows from word 2 on.
    program = gen_cases.run_ring()
    result = m.simulate(program.events, program.end_edge + program.drain)
    checks = [e for e in program.events if e.kind == "ringchk" and e.data == gen_cases.RING_CROSS]
    assert sorted(e.channel for e in checks) == [0, 1, 2, 3]
    for check in checks:
        entries = result.records[check.channel][check.addr:check.addr + check.length]
        assert len(entries) == 2
        for e in entries:
            assert e.ring_certain and result.ring[check.channel][e.address] is e
            assert e.edge < check.edge - 400
        words = [m.pack(m.RECORD_FIELDS, e.record) >> 64 & 0xFFFFFFFF for e in entries]
        assert entries[0].address != entries[1].address and words[0] != words[1]


@functools.lru_cache(maxsize=None)
def sync_program():
    return gen_cases.run_sync()


def relay_start(program):
    return next(e.edge for e in program.events
                if e.kind == "cfg" and e.channel == 3 and e.addr == m.HOLDOFF and e.data == gen_cases.RELAY_HOLDOFF)


def test_sync_run_cuts_every_channel_on_every_other_channel_in_every_lane():
    program = sync_program()
    start = relay_start(program)
    result = m.simulate(program.events, program.end_edge)
    lanes = {(s, r): set() for s in range(4) for r in range(4) if s != r}
    for r in range(4):
        for e in result.records[r]:
            record = e.record
            if e.edge > start and record["source"] != r and not record["forced"] and not record["timeout"]:
                lanes[(record["source"], r)].add(e.lane)
    assert all(found == set(range(m.LANES)) for found in lanes.values()), lanes


def test_sync_run_needs_channel_3_detector_holdoff_to_the_clock(monkeypatch):
    # Channel 3's receivers hold off for less than its detector, so a detector that lets a rise
    # through one clock early or late changes their records.
    program = sync_program()
    end = program.end_edge + program.drain
    expected = m.simulate(program.events, end).records_count
    detect = m.Channel.detect
    for delta in (-1, 1):
        def shifted(self, pe, valid, lanes, delta=delta):
            if self.number != 3:
                return detect(self, pe, valid, lanes)
            holdoff = self.regs.holdoff
            self.regs.holdoff = holdoff + delta
            try:
                return detect(self, pe, valid, lanes)
            finally:
                self.regs.holdoff = holdoff

        monkeypatch.setattr(m.Channel, "detect", shifted)
        counts = m.simulate(program.events, end).records_count
        assert counts[:3] != expected[:3], delta


@functools.lru_cache(maxsize=None)
def gaps_program():
    return gen_cases.run_gaps()


def records_with(monkeypatch, program, wrap, choice="lo"):
    """Records of the run with Channel.accumulate wrapped as a faulty channel would act."""
    monkeypatch.setattr(m.Channel, "accumulate", wrap(m.Channel.accumulate))
    try:
        return m.simulate(program.events, program.end_edge + program.drain, choice).records
    finally:
        monkeypatch.undo()


def changed(good, bad, c):
    """Records of channel c that differ, and None for a different count."""
    return [e for e, other in zip(good[c], bad[c]) if e.record != other.record] \
        + ([None] if len(good[c]) != len(bad[c]) else [])


def test_gaps_run_needs_a_forced_close_at_the_timeout(monkeypatch):
    program = gaps_program()
    good = m.simulate(program.events, program.end_edge + program.drain).records

    def holdoff_only(accumulate):
        def wrapped(self, pe, valid, lanes, marker, sink):
            if not self.force_pending:
                return accumulate(self, pe, valid, lanes, marker, sink)
            timeout = self.regs.timeout
            self.regs.timeout = 1 << 20
            accumulate(self, pe, valid, lanes, marker, sink)
            self.regs.timeout = timeout
        return wrapped

    assert changed(good, records_with(monkeypatch, program, holdoff_only), 2)


def test_gaps_run_needs_a_forced_close_that_a_set_back_leaves_due(monkeypatch):
    program = gaps_program()
    good = m.simulate(program.events, program.end_edge + program.drain).records

    def set_back_cancels(accumulate):
        def wrapped(self, pe, valid, lanes, marker, sink):
            if self.force_pending and self.regs.enable and self.regs.source == getattr(self, "opened_on", None):
                self.force_pending = False
            before = self.cycle
            accumulate(self, pe, valid, lanes, marker, sink)
            if self.cycle is not None and self.cycle is not before:
                self.opened_on = self.regs.source
        return wrapped

    bad = records_with(monkeypatch, program, set_back_cancels)
    assert changed(good, bad, 2)
    assert changed(good, bad, 3)


def test_gaps_run_enables_channel_1_on_a_new_source_at_its_marker(monkeypatch):
    # A channel that compares the source with the one of the clock before, and not with the one
    # that opened the cycle, forces a close right after such an open.
    program = gaps_program()
    timed = [e for e in program.events if e.kind == "cfgat"]
    assert len(timed) == 2
    assert timed[0].length % 2 != timed[1].length % 2
    result = m.simulate(program.events, program.end_edge)
    for event in timed:
        new = (event.data >> 2) & 3
        assert event.length in [pe for pe, _ in result.marker_edges[new]]
        assert event.window == (event.length - 1, event.length)

    def source_of_the_clock_before(accumulate):
        def wrapped(self, pe, valid, lanes, marker, sink):
            before = self.cycle
            accumulate(self, pe, valid, lanes, marker, sink)
            if before is None and self.cycle is not None and self.regs.source != getattr(self, "last_source", 0):
                self.force_pending = True
            self.last_source = self.regs.source
        return wrapped

    # The write acts at the marker's word in the "hi" choice and a word earlier in "lo", with the
    # same records for the cycle that the marker opens.
    end = program.end_edge + program.drain
    early = m.simulate(program.events, end, "lo").records
    good = m.simulate(program.events, end, "hi").records
    bad = records_with(monkeypatch, program, source_of_the_clock_before, "hi")
    for event in timed:
        first = next(j for j, e in enumerate(good[1]) if e.edge > event.length)
        assert good[1][first].record == early[1][first].record
        assert good[1][first].record != bad[1][first].record


def test_peaks_run_needs_the_split_peak_dropped_after_an_empty_word(monkeypatch):
    # The part register keeps the closed lanes of a split word until the next valid word. A channel
    # that folds it into the new cycle's peak on an empty word differs in its ringed records.
    program = gen_cases.run_peaks()
    good = m.simulate(program.events, program.end_edge + program.drain).records

    def carried_peak(accumulate):
        def wrapped(self, pe, valid, lanes, marker, sink):
            closed = []

            def tap(c, record, address):
                closed.append(record)
                sink(c, record, address)

            before = self.cycle
            accumulate(self, pe, valid, lanes, marker, tap)
            held = getattr(self, "held_peak", 0)
            if self.cycle is not before:
                split = valid and before is not None and self.cycle is not None and not closed[-1]["timeout"]
                self.held_peak = max((abs(v) for v, _ in lanes[:marker]), default=0) if split else 0
            elif self.cycle is not None and valid:
                self.held_peak = max(abs(v) for v, _ in lanes)
            elif self.cycle is not None:
                self.cycle.peak_v = max(self.cycle.peak_v, held)
        return wrapped

    bad = records_with(monkeypatch, program, carried_peak)
    for c in (1, 3):
        ringed = len(good[c]) - 256
        assert len([e for e in changed(good, bad, c) if e is not None and e.index >= ringed]) >= 3, c


@functools.lru_cache(maxsize=None)
def order_program():
    return gen_cases.run_order()


def last_records(result, channel, count):
    return [(e.edge, e.lane, e.record["length"]) for e in result.records[channel][-count:]]


def bench_sees(program, expected, result, channel):
    # the bench reads RECORDS of every channel and the newest ring records
    last = program.ring_policy[0]
    return (result.records_count[channel] != expected.records_count[channel]
            or last_records(result, channel, last) != last_records(expected, channel, last))


def test_order_run_needs_the_lsb_of_v_in_lane_3(monkeypatch):
    # Without bit 0 of v in lane 3, a sample at the odd th_hi is not a rise and one at the odd
    # th_lo re-arms the detector.
    program = order_program()
    end = program.end_edge + program.drain
    expected = m.simulate(program.events, end)
    detect = m.Channel.detect

    def lsb_lost(self, pe, valid, lanes):
        lanes = list(lanes)
        v, i = lanes[3]
        lanes[3] = (v & ~1, i)
        return detect(self, pe, valid, lanes)

    monkeypatch.setattr(m.Channel, "detect", lsb_lost)
    result = m.simulate(program.events, end)
    for c in range(4):
        assert bench_sees(program, expected, result, c), c


def test_order_run_marks_lane_3_at_th_hi_and_never_re_arms_at_th_lo():
    program = order_program()
    result = m.simulate(program.events, program.end_edge)
    waves = sorted({e.edge for e in program.events if e.kind == "wave" and e.wave.on
                    and e.wave.v_hi == gen_cases.ODD_TH_HI})
    assert len(waves) == 2
    rising, level = waves
    for c in range(4):
        closes = [e for e in result.records[c] if rising < e.edge <= level + 8]
        assert len(closes) >= 3 and {e.lane for e in closes} == {3}, c
        assert not [e for e in result.records[c] if e.edge > level + 8 and not e.record["forced"]], c


def test_order_run_needs_channels_0_to_2_detector_holdoff_to_the_clock(monkeypatch):
    # Each of these channels holds off for RELAY_HOLDOFF at its detector in one round, and a
    # channel that holds off for 32 takes its markers. A detector holdoff one clock short or long,
    # or one that ends two clocks after the marker, changes the receiver's records.
    program = order_program()
    end = program.end_edge + program.drain
    expected = m.simulate(program.events, end)
    detect = m.Channel.detect
    receivers = {0: 2, 1: 3, 2: 3}
    for source, receiver in receivers.items():
        for holdoff in (gen_cases.RELAY_HOLDOFF - 1, gen_cases.RELAY_HOLDOFF + 1, 2):
            def changed(self, pe, valid, lanes, source=source, holdoff=holdoff):
                if self.number != source or self.regs.holdoff != gen_cases.RELAY_HOLDOFF:
                    return detect(self, pe, valid, lanes)
                self.regs.holdoff = holdoff
                try:
                    return detect(self, pe, valid, lanes)
                finally:
                    self.regs.holdoff = gen_cases.RELAY_HOLDOFF

            monkeypatch.setattr(m.Channel, "detect", changed)
            result = m.simulate(program.events, end)
            assert bench_sees(program, expected, result, receiver), (source, holdoff)


@functools.lru_cache(maxsize=None)
def trend_restart_program():
    return gen_cases.run_trend_restart()


def test_trend_restart_run_restarts_at_shifts_5_to_7():
    program = trend_restart_program()
    rounds = [e for e in program.events if e.kind == "trendkeep"]
    assert [e.data for e in rounds] == [5, 5, 5, 5, 6, 6, 7, 7]
    assert all(e.addr == gen_cases.KEEP_MARGIN for e in rounds)
    # every round is a restart of the model's, over the clocks the bench may take to write
    shifts = [shift for _, shift in program.trend_restarts]
    assert shifts == [5, 5, 5, 5, 5, 6, 6, 6, 7, 7, 7]


def test_trend_restart_run_refuses_a_bucket_without_a_summary():
    # channel 2 stops for a while in the first round, so some bucket read back there is empty
    program = gen_cases.Program("empty")
    program.calibrate(60)
    for c in range(4):
        program.setup_channel(200 + 400 * c, c, ctrl=1 | (c << 2), th_hi=500, th_lo=-100)
    for c in range(4):
        program.wave(2000, c, **gen_cases.square(128, 64, phase=4 * c))
    program.wave(3000, 2, **gen_cases.square(128, on=0))
    program.wave(3100, 2, **gen_cases.square(128, 64, phase=8))
    program.trend_keep(2900, 5, 300)
    program.end(5000)
    try:
        gen_cases.keep_checks(program)
    except SystemExit as refused:
        assert "channel 2" in str(refused)
    else:
        raise AssertionError("a round over an empty bucket was accepted")
    program.events = [e for e in program.events if not (e.kind == "wave" and e.edge in (3000, 3100))]
    gen_cases.keep_checks(program)
def clear_order_program():
    program = gen_cases.run_clear_order()
    with tempfile.TemporaryDirectory() as out:
        gen_cases.build(program, out)
    return program


def order_events(program, kind):
    return sorted((e for e in program.events if e.kind == kind), key=lambda e: e.edge)


def test_clear_order_run_bins_every_summary_of_channel_0_alike():
    # v = 1000 and i = 500 in every lane: mean power 500000, Vrms 1000, Irms 500, duty 1023.
    program = clear_order_program()
    result = m.simulate(program.events, program.end_edge)
    bins = {m.summary_bins(e.summary, program.bin_maps) for e in result.records[0]
            if e.segment == result.final_segment}
    assert bins == {(122, 125, 62, 255)}
    for kind in ("clearorder", "clearfirst", "scanflight"):
        for event in order_events(program, kind):
            assert event.data == (0xFF3E7D7A if event.aux[1] else 0), (kind, event.edge)


def test_clear_order_run_polls_the_first_clear_and_clears_each_round():
    # The poll starts well before the first clear can end, and the clear behind the scan
    # leaves nothing, since channel 0 is disabled by then.
    program = clear_order_program()
    rounds = order_events(program, "clearorder")
    assert len(rounds) == gen_cases.ORDER_ROUNDS == 6
    for event in rounds:
        assert event.removed_at[0] + gen_cases.CLEAR_CLOCKS - event.edge >= 32
        assert event.aux[2:] == [0, 0]
        assert event.after_clear[0] > event.removed_at[0] + gen_cases.CLEAR_CLOCKS + gen_cases.SCAN_CLOCKS


def test_clear_order_run_scans_behind_a_clear():
    # One summary merges during the first of these clears and none near the second.
    program = clear_order_program()
    assert [e.aux[:2] for e in order_events(program, "clearfirst")] == [[1, 1], [0, 0]]


def test_clear_order_run_sweeps_scan_commands_over_a_lone_arrival():
    # Channel 0 runs alone, so each summary leaves the merge inside its 16-clock window at the
    # bound. The scans step a clock at a time across it, each over a histogram that already
    # holds a summary, and the references meet no arrival.
    program = clear_order_program()
    result = m.simulate(program.events, program.end_edge)
    windows = m.emission_windows(result)
    arrivals = [windows[(0, e.index)] for e in result.records[0] if e.segment == result.final_segment]
    flights = order_events(program, "scanflight")
    offsets = []
    for event in flights:
        assert event.aux[0] >= 1, event.edge
        if event.addr & gen_cases.ORDER_REFERENCE:
            span = (event.edge - 40, event.edge + gen_cases.READ_WINDOW + program.window + 16)
            assert not [w for w in arrivals if w[1] >= span[0] and w[0] <= span[1]], event.edge
            continue
        low, high = min((w for w in arrivals if w[1] >= event.edge - 40), key=lambda w: w[0])
        assert high - low == m.EMIT_SLACK
        offsets.append(event.edge - low)
    assert offsets == list(gen_cases.FLIGHT_OFFSETS) == list(range(-12, 17))
    assert flights[-1].addr & gen_cases.ORDER_LAST
