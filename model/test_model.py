"""Tarpon-SF model tests."""

import random
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tarpon_model as tm  # noqa: E402

MODEL = Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"
CASE_NAMES = ("workload", "gaps", "same_bin", "distinct_bins", "corners", "applies", "resets", "load_t")
MASK_CASE = "lane_mask"


def straight(rng, t_true, lat=None, cell=0):
    for attempt in range(200000):
        wide = attempt >= 2000
        intercept = rng.randint(-3000, 3000) if wide else rng.randint(-200, 700)
        slope = rng.randint(-1500, 1500) if wide else rng.randint(-200, 200)
        positions = [intercept + slope * i for i in range(4)]
        if lat is not None:
            pattern = lat
        elif wide:
            pattern = rng.choice([value for value in range(16) if not tm.is_barred(value)])
        else:
            pattern = sum(1 << i for i in range(4) if positions[i] >= tm.WIRE_OFFSET[i])
            if tm.is_barred(pattern):
                continue
        signs = [1 if (pattern >> i) & 1 else -1 for i in range(4)]
        times = [t_true + signs[i] * (positions[i] - tm.WIRE_OFFSET[i]) for i in range(4)]
        if all(0 <= time <= 0xFFF for time in times):
            return tm.Candidate(tuple(times), pattern, cell)
    raise RuntimeError(f"no straight track for {t_true}")


def configured_lane(**values):
    lane = tm.Lane()
    lane.configure(tm.LaneConfig(**values), load_t=True)
    return lane


def read_hex(path):
    lines = path.read_text().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def case_hypotheses(name):
    header, _ = read_hex(CASES / name / "meta.hex")
    return int(re.search(r"HYPOTHESES (\d+)", header).group(1))


class TrackerUpdate(unittest.TestCase):
    def test_identity_over_every_shift(self):
        t_values = sorted(set(range(0, 65536, 251)) | {0, 1, 15, 16, 17, 32767, 32768, 65519, 65520, 65535})
        x_values = sorted(set(range(-16320, 77761, 127)) | {-16320, -1, 0, 1, 65535, 65536, 77760})
        for shift in range(8):
            for t in t_values:
                for x in x_values:
                    live_form = t + ((x - t) >> shift)
                    loop_form = (x + (t << shift) - t) >> shift
                    if live_form != loop_form:
                        self.fail(f"shift {shift} T {t} X {x}: {live_form} != {loop_form}")
        print(f"\n  identity held for 8 shifts x {len(t_values)} T x {len(x_values)} X", flush=True)

    def test_model_update_matches_live_form(self):
        rng = random.Random(1)
        for _ in range(50000):
            shift = rng.randrange(8)
            t = rng.randrange(65536)
            t0 = rng.randrange(-1020, 4861)
            expected = tm.clamp(t + ((16 * t0 - t) >> shift), 0, 65535)
            self.assertEqual(tm.tracker_update(t, t0, shift), expected)

    def test_update_floors_negative_steps(self):
        self.assertEqual(tm.tracker_update(100, 6, 3), 100 + ((96 - 100) >> 3))
        self.assertEqual(tm.tracker_update(100, 6, 3), 99)
        self.assertEqual(tm.tracker_update(17, 1, 7), 16)


class Scoring(unittest.TestCase):
    def test_straight_track_scores_zero_at_its_time(self):
        rng = random.Random(2)
        for _ in range(2000):
            step = rng.randrange(1, 256)
            t_head = rng.randrange(16 * 800, 16 * 3200)
            h = rng.randrange(tm.HYPOTHESES)
            t_true = tm.hypothesis_times(t_head, step)[h]
            candidate = straight(rng, t_true)
            scores = tm.score_hypotheses(candidate, t_head, step)
            self.assertEqual(scores[h], 0)
            self.assertEqual(tm.winner(scores), h)
            self.assertTrue(all(score > 0 for index, score in enumerate(scores) if index != h))

    def test_straight_track_decision(self):
        rng = random.Random(3)
        lane = configured_lane(window=64, score_limit=0, step=5, shift=3, t_init=16 * 1500, hist_shift=4)
        candidate = straight(rng, 1500 - 10, cell=0xABC)
        decision = lane.decide(candidate.pack())
        self.assertTrue(decision.accept)
        hyp = tm.HYPOTHESES // 2 - 2
        self.assertEqual((decision.hyp, decision.t0, decision.score), (hyp, 1490, 0))
        fields = tm.unpack_segment(decision.segment)
        self.assertEqual(fields, {"t0": 1490, "score": 0, "cell": 0xABC, "lat": candidate.lat, "hyp": hyp, "seq": 0})
        self.assertEqual(decision.t_new, 16 * 1500 + ((-160) >> 3))

    def test_common_terms_match_direct_residuals(self):
        rng = random.Random(4)
        for _ in range(3000):
            candidate = tm.Candidate(tuple(rng.randrange(4096) for _ in range(4)), rng.randrange(16), 0)
            t_head = rng.randrange(65536)
            step = rng.randrange(256)
            signs = [1 if (candidate.lat >> i) & 1 else -1 for i in range(4)]
            base = [tm.WIRE_OFFSET[i] + signs[i] * (candidate.times[i] - (t_head >> 4)) for i in range(4)]
            common = [sum(tm.RESIDUAL_MATRIX[i][j] * base[j] for j in range(4)) for i in range(4)]
            slope = [step * sum(tm.RESIDUAL_MATRIX[i][j] * signs[j] for j in range(4)) for i in range(4)]
            for k, t_hyp in zip(tm.offsets(), tm.hypothesis_times(t_head, step)):
                expected = [common[i] - k * slope[i] for i in range(4)]
                self.assertEqual(tm.residuals(candidate, t_hyp), expected)

    def test_offsets_for_every_size(self):
        self.assertEqual(tm.offsets(6), [-3, -2, -1, 0, 1, 2])
        self.assertEqual(tm.offsets(4), [-2, -1, 0, 1])
        self.assertEqual(tm.offsets(5), [-2, -1, 0, 1, 2])
        self.assertEqual(tm.offsets(8), [-4, -3, -2, -1, 0, 1, 2, 3])

    def test_residual_saturation_forces_score_saturation(self):
        rng = random.Random(5)
        seen = 0
        for _ in range(20000):
            candidate = tm.Candidate(tuple(rng.randrange(1000, 1400) for _ in range(4)), rng.randrange(16), 0)
            vector = tm.residuals(candidate, rng.randrange(900, 1100))
            self.assertEqual(sum(vector), 0)
            self.assertTrue(all(value % 2 == 0 for value in vector))
            score = tm.score_of(vector)
            if max(abs(value) for value in vector) > tm.RESIDUAL_SATURATION:
                seen += 1
                self.assertEqual(score, tm.SCORE_SATURATION)
            elif score < tm.SCORE_SATURATION:
                self.assertEqual(score % 4, 0)
        self.assertGreater(seen, 100)

    def test_residual_magnitude_saturates_at_255(self):
        self.assertEqual(tm.score_of([255, -255, 0, 0]), 65535)
        self.assertEqual(tm.score_of([100, -100, 0, 0]), 20000)
        self.assertEqual(tm.score_of([1000, 0, 0, 0]), 65025)
        self.assertEqual(tm.score_of([256, 0, 0, 0]), 65025)
        self.assertEqual(tm.score_of([180, -180, 0, 2]), 64804)
        self.assertEqual(tm.score_of([182, -182, 0, 0]), 65535)

    def test_sum_saturates_at_65535(self):
        candidate = tm.Candidate((0, 4095, 0, 4095), 0b0101, 0)
        self.assertEqual(tm.score_hypotheses(candidate, 16 * 2000, 16), [65535] * tm.HYPOTHESES)


class Winner(unittest.TestCase):
    def test_lowest_score_wins(self):
        self.assertEqual(tm.winner([9, 4, 7, 4, 1, 8]), 4)

    def test_ties_go_to_lowest_index(self):
        self.assertEqual(tm.winner([9, 4, 7, 4, 5, 8]), 1)
        self.assertEqual(tm.winner([3] * 6), 0)

    def test_track_between_two_hypotheses_ties(self):
        rng = random.Random(6)
        for _ in range(500):
            step = 2 * rng.randrange(1, 5)
            t_head = rng.randrange(16 * 1000, 16 * 3000)
            h = rng.randrange(tm.HYPOTHESES - 1)
            t_true = tm.hypothesis_times(t_head, step)[h] + step // 2
            scores = tm.score_hypotheses(straight(rng, t_true), t_head, step)
            self.assertEqual(scores[h], scores[h + 1])
            self.assertEqual(tm.winner(scores), h)

    def test_step_zero_ties_every_hypothesis(self):
        rng = random.Random(7)
        scores = tm.score_hypotheses(straight(rng, 1500), 16 * 1500, 0)
        self.assertEqual(len(set(scores)), 1)
        self.assertEqual(tm.winner(scores), 0)

    def test_edge_hypotheses_win(self):
        rng = random.Random(8)
        lane = configured_lane(window=1023, score_limit=0, step=255, shift=0, t_init=16 * 2000, hist_shift=4)
        lowest = -(tm.HYPOTHESES // 2)
        highest = tm.HYPOTHESES - 1 + lowest
        low = lane.decide(straight(rng, 2000 + 255 * lowest).pack())
        self.assertEqual((low.hyp, low.t0, low.accept), (0, 2000 + 255 * lowest, True))
        high = lane.decide(straight(rng, 2000 + 255 * highest).pack())
        self.assertEqual((high.hyp, high.t0), (tm.HYPOTHESES - 1, 2000 + 255 * highest))


class Accept(unittest.TestCase):
    def edge(self, t_init, window, h):
        lane = configured_lane(window=window, score_limit=0, step=10, shift=0, t_init=t_init, hist_shift=4)
        t_true = tm.hypothesis_times(t_init, 10)[h]
        decision = lane.decide(straight(random.Random(t_init + h), t_true).pack())
        return 16 * decision.t0 - decision.t_live, decision.accept

    def test_window_edges(self):
        middle = tm.HYPOTHESES // 2
        self.assertEqual(self.edge(16000, 20, middle - 2), (-320, True))
        self.assertEqual(self.edge(16001, 20, middle - 2), (-321, False))
        self.assertEqual(self.edge(16000, 20, middle + 2), (320, True))
        self.assertEqual(self.edge(16015, 19, middle + 2), (305, False))
        self.assertEqual(self.edge(16000, 0, middle), (0, True))
        self.assertEqual(self.edge(16001, 0, middle), (-1, False))

    def test_score_limit_edge(self):
        rng = random.Random(9)
        for limit, accept in ((480, True), (479, False), (481, True)):
            lane = configured_lane(window=64, score_limit=limit, step=40, shift=3, t_init=16 * 1700, hist_shift=4)
            candidate = straight(rng, 1700)
            times = (candidate.times[0] + 2,) + candidate.times[1:]
            decision = lane.decide(tm.Candidate(times, candidate.lat, 0).pack())
            self.assertEqual(decision.score, 480)
            self.assertEqual(decision.accept, accept)

    def test_saturated_score_accepted_only_at_full_limit(self):
        word = tm.Candidate((0, 4095, 0, 4095), 0b0101, 0).pack()
        for limit, accept in ((65535, True), (65534, False)):
            lane = configured_lane(window=1023, score_limit=limit, step=1, shift=3, t_init=16 * 2000, hist_shift=4)
            decision = lane.decide(word)
            self.assertEqual((decision.score, decision.hyp, decision.accept), (65535, 0, accept))

    def test_barred_laterality(self):
        rng = random.Random(10)
        for lat in tm.BARRED:
            lane = configured_lane(window=1023, score_limit=65535, step=16, shift=0, t_init=16 * 2000, hist_shift=4)
            decision = lane.decide(straight(rng, 2000, lat=lat).pack())
            self.assertEqual(decision.scores, (0,) * tm.HYPOTHESES)
            self.assertEqual(decision.hyp, 0)
            self.assertFalse(decision.accept)
            self.assertFalse(decision.hist_valid)
            self.assertEqual(lane.t, 16 * 2000)
            self.assertEqual(len(lane.history), tm.HISTORY_DEPTH)

    def test_t_clamps_at_both_ends(self):
        rng = random.Random(11)
        lane = configured_lane(window=100, score_limit=0, step=20, shift=0, t_init=0, hist_shift=4)
        decision = lane.decide(straight(rng, -60).pack())
        self.assertEqual((decision.t0, decision.accept, lane.t), (-60, True, 0))
        self.assertEqual(tm.unpack_segment(decision.segment)["t0"], -60)

        lane = configured_lane(window=100, score_limit=0, step=20, shift=0, t_init=0xFFF0, hist_shift=4)
        decision = lane.decide(straight(rng, 4095 + 40).pack())
        self.assertEqual((decision.t0, decision.accept, lane.t), (4135, True, 0xFFFF))

        lane = configured_lane(window=100, score_limit=0, step=20, shift=1, t_init=0xFFF0, hist_shift=4)
        lane.decide(straight(rng, 4095 + 40).pack())
        self.assertEqual(lane.t, 0xFFFF)

    def test_bin_edges_and_clamps(self):
        self.assertEqual(tm.histogram_bin(16000, 1000 - 8, 0), 0)
        self.assertEqual(tm.histogram_bin(16001, 1000 - 8, 0), 0)
        self.assertEqual(tm.histogram_bin(16000, 1000 - 7, 0), 16)
        self.assertEqual(tm.histogram_bin(16001, 1008, 0), 255)
        self.assertEqual(tm.histogram_bin(16000, 1008, 0), 255)
        self.assertEqual(tm.histogram_bin(16002, 1008, 0), 254)
        self.assertEqual(tm.histogram_bin(0, -765, 15), 127)
        self.assertEqual(tm.histogram_bin(0, 4605, 15), 130)
        self.assertEqual(tm.histogram_bin(65535, 4095, 15), 127)
        self.assertEqual(tm.histogram_bin(65520, 4095, 15), 128)
        self.assertEqual(tm.histogram_bin(16000, 1000 - 100, 4), 28)
        self.assertEqual(tm.histogram_bin(16000, 1000 - 200, 4), 0)

    def test_bin_uses_live_t(self):
        rng = random.Random(12)
        lane = configured_lane(window=1023, score_limit=0, step=10, shift=0, t_init=16 * 1000, hist_shift=0)
        lane.decide(straight(rng, 1000 + 20).pack())
        decision = lane.decide(straight(rng, 1000 + 20).pack())
        self.assertEqual(decision.t_live, 16 * 1020)
        self.assertEqual(decision.t_head, 16 * 1000)
        self.assertEqual(decision.bin, 128)

    def test_segment_count_wraps(self):
        rng = random.Random(13)
        lane = configured_lane(window=0, score_limit=0, step=4, shift=5, t_init=16 * 1200, hist_shift=4)
        words = [straight(rng, 1200).pack() for _ in range(8)]
        counts = [tm.unpack_segment(lane.decide(words[n % 8]).segment)["seq"] for n in range(260)]
        self.assertEqual(counts, [n % 128 for n in range(260)])


class History(unittest.TestCase):
    def run_lane(self, lane, rng, count, timeline):
        for _ in range(count):
            t_true = tm.hypothesis_times(lane.t_head, lane.config.step)[rng.randrange(tm.HYPOTHESES)]
            lat = rng.choice(tm.BARRED) if rng.random() < 0.2 else None
            decision = lane.decide(straight(rng, t_true, lat=lat).pack())
            timeline.append(decision)

    def check(self, timeline, t_init, after):
        for n, decision in enumerate(timeline[after:]):
            expected = t_init if n < tm.HISTORY_DEPTH else timeline[after + n - tm.HISTORY_DEPTH].t_new
            self.assertEqual(decision.t_head, expected, f"candidate {n} after the load")

    def test_depth_twelve_after_load(self):
        rng = random.Random(14)
        lane = configured_lane(window=200, score_limit=0, step=7, shift=1, t_init=16 * 1500 + 3, hist_shift=4)
        timeline = []
        self.run_lane(lane, rng, 60, timeline)
        self.check(timeline, 16 * 1500 + 3, 0)
        self.assertNotEqual(timeline[12].t_head, timeline[11].t_head)

    def test_load_restarts_history_and_count(self):
        rng = random.Random(15)
        lane = configured_lane(window=200, score_limit=0, step=7, shift=2, t_init=16 * 1500, hist_shift=4)
        timeline = []
        self.run_lane(lane, rng, 30, timeline)
        lane.configure(tm.LaneConfig(window=150, score_limit=0, step=5, shift=0, t_init=16 * 1800, hist_shift=3), True)
        self.assertEqual((lane.t, lane.seq), (16 * 1800, 0))
        start = len(timeline)
        self.run_lane(lane, rng, 40, timeline)
        self.check(timeline, 16 * 1800, start)
        first = next(decision for decision in timeline[start:] if decision.accept)
        self.assertEqual(tm.unpack_segment(first.segment)["seq"], 0)

    def test_apply_without_load_keeps_t_history_and_count(self):
        rng = random.Random(16)
        lane = configured_lane(window=200, score_limit=0, step=7, shift=2, t_init=16 * 1500, hist_shift=4)
        timeline = []
        self.run_lane(lane, rng, 17, timeline)
        state = (lane.t, list(lane.history), lane.seq)
        lane.configure(tm.LaneConfig(window=90, score_limit=0, step=5, shift=0, t_init=16 * 400, hist_shift=3), False)
        self.assertEqual((lane.t, list(lane.history), lane.seq), state)
        self.run_lane(lane, rng, 30, timeline)
        self.check(timeline, 16 * 1500, 0)

    def test_gaps_do_not_matter(self):
        rng = random.Random(17)
        words = [straight(rng, 1500 + rng.randrange(-6, 7)).pack() for _ in range(300)]
        results = []
        for _ in range(2):
            lane = configured_lane(window=12, score_limit=4096, step=2, shift=3, t_init=16 * 1500, hist_shift=4)
            results.append([lane.decide(word).expected_word() for word in words])
        self.assertEqual(results[0], results[1])


class HistogramCounts(unittest.TestCase):
    def test_count_and_clear(self):
        histogram = tm.Histogram()
        for bin_index in (3, 3, 200, 3):
            histogram.update(bin_index)
        self.assertEqual((histogram.read(3), histogram.read(200), histogram.read(4)), (3, 1, 0))
        histogram.clear()
        self.assertEqual(sum(histogram.counts), 0)

    def test_count_saturates(self):
        histogram = tm.Histogram()
        histogram.counts[77] = 2**32 - 2
        histogram.update(77)
        self.assertEqual(histogram.read(77), 2**32 - 1)
        histogram.update(77)
        self.assertEqual(histogram.read(77), 2**32 - 1)

    def test_barred_candidates_send_no_update(self):
        rng = random.Random(18)
        block = tm.Tarpon()
        block.candidate(2, straight(rng, 0, lat=0b0000).pack())
        block.candidate(2, straight(rng, 0, lat=0b1111).pack())
        self.assertEqual(sum(block.histograms[2].counts), 0)
        decision = block.candidate(2, straight(rng, 0).pack())
        self.assertEqual(block.histograms[2].read(decision.bin), 1)


class Registers(unittest.TestCase):
    DEFAULTS = {"window": 64, "score_limit": 4096, "step": 16, "shift": 3, "t_init": 0, "hist_shift": 4}
    MASKS = {"window": 0x3FF, "score_limit": 0xFFFF, "step": 0xFF, "shift": 0x7, "t_init": 0xFFFF, "hist_shift": 0xF}

    def snapshot(self, block):
        return (list(block.staging), list(block.holding),
                [(lane.t, list(lane.history), lane.seq, lane.config) for lane in block.lanes],
                [list(histogram.counts) for histogram in block.histograms], block.in_reset, block.mask)

    def test_defaults_after_power_up(self):
        block = tm.Tarpon()
        for lane in range(tm.LANES):
            for name, value in self.DEFAULTS.items():
                self.assertEqual(block.read(tm.staging_address(lane, name)), tm.Response(False, value))
                self.assertEqual(block.read(tm.active_address(lane, name)), tm.Response(False, value))
            self.assertEqual(block.read(tm.status_address(lane)), tm.Response(False, tm.STATUS_CONFIGURED))
            self.assertEqual(block.read(tm.control_address(lane)), tm.Response(False, 0))
            self.assertEqual(block.read(tm.hist_address(lane, 255)), tm.Response(False, 0))

    def test_addresses(self):
        self.assertEqual(tm.staging_address(2, "t_init"), 0x090)
        self.assertEqual(tm.active_address(3, "hist_shift"), 0x0F4)
        self.assertEqual(tm.control_address(1), 0x058)
        self.assertEqual(tm.status_address(0), 0x01C)
        self.assertEqual(tm.hist_address(3, 255), 0x1FFC)

    def test_readback_masks(self):
        block = tm.Tarpon()
        for name, mask in self.MASKS.items():
            self.assertEqual(block.write(tm.staging_address(1, name), 0xFFFFFFFF), tm.OKAY)
            self.assertEqual(block.read(tm.staging_address(1, name)).data, mask)
            block.write(tm.staging_address(1, name), 0xA5A5A5A5)
            self.assertEqual(block.read(tm.staging_address(1, name)).data, 0xA5A5A5A5 & mask)
            self.assertEqual(block.read(tm.staging_address(0, name)).data, self.DEFAULTS[name])
            self.assertEqual(block.read(tm.active_address(1, name)).data, self.DEFAULTS[name])

    def test_errors_change_nothing(self):
        block = tm.Tarpon()
        block.candidate(0, straight(random.Random(19), 0).pack())
        before = self.snapshot(block)
        accesses = [
            (0x002, False, 2), (0x001, True, 2), (0x1002, False, 2),
            (0x000, False, 0), (0x000, True, 1), (0x1000, False, 1), (0x018, True, 0),
            (0x078, False, 2), (0x0B8, True, 2), (0x03C, True, 2), (0x0F8, False, 2), (0x0FC, False, 2),
            (0x038, True, 0), (0x03A, True, 1), (0x039, False, 2), (0x038, False, 3),
            (0x100, False, 2), (0x104, True, 2), (0x800, False, 2), (0xFFC, False, 2),
            (0x01C, True, 2), (0x05C, True, 2), (0x020, True, 2), (0x0F4, True, 2),
            (0x1000, True, 2), (0x1FFC, True, 2),
        ]
        for address, write, size in accesses:
            response = block.transfer(address, write, data=0xFFFFFFFF, size=size)
            self.assertTrue(response.error, f"{address:#x} write {write} size {size}")
            self.assertEqual(response.data, 0)
        self.assertEqual(self.snapshot(block), before)

    def test_idle_and_unselected_transfers(self):
        block = tm.Tarpon()
        before = self.snapshot(block)
        self.assertEqual(block.transfer(0x100, True, 1, trans=tm.HTRANS_IDLE), tm.OKAY)
        self.assertEqual(block.transfer(0x000, True, 1, trans=tm.HTRANS_BUSY), tm.OKAY)
        self.assertEqual(block.transfer(0x000, True, 1, select=False), tm.OKAY)
        self.assertEqual(self.snapshot(block), before)
        self.assertEqual(block.transfer(0x004, True, 5, trans=tm.HTRANS_SEQ), tm.OKAY)
        self.assertEqual(block.read(0x004).data, 5)

    def test_apply_and_load_t(self):
        rng = random.Random(20)
        block = tm.Tarpon()
        block.write(tm.staging_address(1, "t_init"), 16 * 900 + 4)
        block.write(tm.staging_address(1, "window"), 33)
        self.assertEqual(block.read(tm.active_address(1, "window")).data, 64)

        block.write(tm.control_address(1), tm.CONTROL_LOAD_T)
        self.assertEqual(block.read(tm.active_address(1, "window")).data, 64)
        self.assertEqual(block.lanes[1].t, 0)

        block.candidate(1, straight(rng, 10).pack())
        t_before = block.lanes[1].t
        seq_before = block.lanes[1].seq
        block.write(tm.control_address(1), tm.CONTROL_APPLY)
        self.assertEqual(block.read(tm.active_address(1, "window")).data, 33)
        self.assertEqual(block.read(tm.active_address(1, "t_init")).data, 16 * 900 + 4)
        self.assertEqual((block.lanes[1].t, block.lanes[1].seq), (t_before, seq_before))

        block.write(tm.control_address(1), tm.CONTROL_APPLY | tm.CONTROL_LOAD_T)
        self.assertEqual((block.lanes[1].t, block.lanes[1].seq), (16 * 900 + 4, 0))
        self.assertEqual(block.lanes[0].config, tm.LaneConfig())

    def test_clear(self):
        rng = random.Random(21)
        block = tm.Tarpon()
        for lane in (0, 3):
            block.candidate(lane, straight(rng, 0).pack())
        block.write(tm.control_address(3), tm.CONTROL_CLEAR | tm.CONTROL_APPLY)
        self.assertEqual(sum(block.histograms[3].counts), 0)
        self.assertEqual(sum(block.histograms[0].counts), 1)
        bin_index = block.histograms[0].counts.index(1)
        self.assertEqual(block.read(tm.hist_address(0, bin_index)), tm.Response(False, 1))

    def test_compute_reset(self):
        rng = random.Random(22)
        block = tm.Tarpon()
        block.candidate(2, straight(rng, 0).pack())
        block.write(tm.staging_address(2, "t_init"), 16 * 77)
        block.compute_reset()
        self.assertEqual(block.read(tm.status_address(2)).data, tm.STATUS_IN_RESET)
        self.assertTrue(block.read(tm.hist_address(2, 0)).error)
        self.assertEqual(block.write(tm.control_address(2), tm.CONTROL_CLEAR), tm.OKAY)
        self.assertEqual(block.write(tm.control_address(2), tm.CONTROL_APPLY | tm.CONTROL_LOAD_T), tm.OKAY)
        self.assertEqual(block.read(tm.active_address(2, "t_init")).data, 0)
        with self.assertRaises(RuntimeError):
            block.candidate(2, straight(rng, 0).pack())

        block.compute_release()
        self.assertEqual(block.read(tm.status_address(2)).data, tm.STATUS_CONFIGURED)
        self.assertEqual(block.read(tm.active_address(2, "t_init")).data, 16 * 77)
        self.assertEqual((block.lanes[2].t, block.lanes[2].seq), (16 * 77, 0))
        self.assertEqual(sum(sum(histogram.counts) for histogram in block.histograms), 0)

    def test_fabric_reset(self):
        rng = random.Random(23)
        block = tm.Tarpon()
        block.write(tm.staging_address(0, "step"), 9)
        block.write(tm.control_address(0), tm.CONTROL_APPLY)
        block.candidate(0, straight(rng, 0).pack())
        lane_state = (block.lanes[0].t, list(block.lanes[0].history), block.lanes[0].seq)
        block.fabric_reset()
        self.assertEqual(block.read(tm.staging_address(0, "step")).data, 16)
        self.assertEqual(block.read(tm.active_address(0, "step")).data, 9)
        self.assertEqual(block.read(tm.status_address(0)).data, tm.STATUS_CONFIGURED)
        self.assertEqual((block.lanes[0].t, list(block.lanes[0].history), block.lanes[0].seq), lane_state)


class LaneMask(unittest.TestCase):
    def stream(self, seed, count):
        rng = random.Random(seed)
        return [straight(rng, rng.randrange(-6, 7), cell=rng.randrange(4096)).pack() for _ in range(count)]

    def test_register(self):
        block = tm.Tarpon()
        self.assertEqual(block.read(tm.MASK), tm.Response(False, 0))
        self.assertEqual(block.write(tm.MASK, 0xFFFFFFFF), tm.OKAY)
        self.assertEqual(block.read(tm.MASK), tm.Response(False, 0xF))
        self.assertEqual(block.write(tm.MASK, 0x12345675), tm.OKAY)
        self.assertEqual(block.read(tm.MASK).data, 0x5)
        self.assertEqual(block.read(tm.status_address(0)).data, tm.STATUS_CONFIGURED)
        self.assertEqual(block.read(tm.active_address(0, "window")).data, 64)
        self.assertEqual(block.read(tm.staging_address(0, "window")).data, 64)

    def test_masked_lane_discards_and_others_run(self):
        words = self.stream(30, 40)
        block = tm.Tarpon()
        block.write(tm.MASK, 1 << 2)
        results = [[] for _ in range(tm.LANES)]
        for n, word in enumerate(words):
            if n == 10:
                block.write(tm.MASK, 0)
            if n == 20:
                block.write(tm.MASK, 0xF)
            if n == 30:
                block.write(tm.MASK, 1 << 2)
            for lane in range(tm.LANES):
                results[lane].append(block.candidate(lane, word))

        # Compare with a block that was offered only the candidates kept
        plain = tm.Tarpon()
        for lane in range(tm.LANES):
            kept = range(10, 20) if lane == 2 else list(range(20)) + list(range(30, 40))
            expected = [None] * len(words)
            for n in kept:
                expected[n] = plain.candidate(lane, words[n])
            self.assertEqual(results[lane], expected)
            self.assertEqual(block.histograms[lane].counts, plain.histograms[lane].counts)
            self.assertEqual(block.lanes[lane].seq, plain.lanes[lane].seq)

    def test_discarded_candidates_leave_no_trace(self):
        words = self.stream(31, 12)
        block = tm.Tarpon()
        block.candidate(1, words[0])
        before = (block.lanes[1].t, list(block.lanes[1].history), block.lanes[1].seq,
                  list(block.histograms[1].counts))
        block.write(tm.MASK, 0x2)
        self.assertTrue(all(block.candidate(1, word) is None for word in words[1:]))
        self.assertEqual((block.lanes[1].t, list(block.lanes[1].history), block.lanes[1].seq,
                          list(block.histograms[1].counts)), before)

    def test_fabric_reset_clears_the_mask(self):
        words = self.stream(32, 2)
        block = tm.Tarpon()
        block.write(tm.MASK, 0x9)
        block.fabric_reset()
        self.assertEqual(block.read(tm.MASK).data, 0)
        self.assertIsNotNone(block.candidate(0, words[0]))
        self.assertIsNotNone(block.candidate(3, words[1]))

    def test_compute_reset_keeps_the_mask(self):
        words = self.stream(33, 2)
        block = tm.Tarpon()
        block.write(tm.MASK, 0x8)
        block.compute_reset()
        self.assertEqual(block.read(tm.MASK), tm.Response(False, 0x8))
        with self.assertRaises(RuntimeError):
            block.candidate(3, words[0])
        self.assertEqual(block.write(tm.MASK, 0xC), tm.OKAY)
        block.compute_release()
        self.assertEqual(block.read(tm.MASK).data, 0xC)
        self.assertIsNone(block.candidate(3, words[0]))
        self.assertIsNone(block.candidate(2, words[0]))
        self.assertIsNotNone(block.candidate(1, words[1]))


class Vectors(unittest.TestCase):
    def test_config_word_layout(self):
        word = tm.pack_config(tm.LaneConfig(1023, 0xFFFF, 0xFF, 7, 0xFFFF, 15), True)
        self.assertEqual(word, (1 << 58) - 1)
        config = tm.LaneConfig(window=5, score_limit=6, step=7, shift=1, t_init=9, hist_shift=2)
        word = tm.pack_config(config, False)
        self.assertEqual(word, 5 | (6 << 10) | (7 << 26) | (1 << 34) | (9 << 37) | (2 << 53))
        self.assertEqual(tm.unpack_config(word), (config, False))

    def test_candidate_and_segment_layout(self):
        candidate = tm.Candidate((0x123, 0x456, 0x789, 0xABC), 0xD, 0xEF0)
        self.assertEqual(candidate.pack(), 0xEF0D_ABC7_8945_6123)
        self.assertEqual(tm.Candidate.unpack(candidate.pack()), candidate)
        word = tm.pack_segment(-1020, 0xFFFF, 0xFFF, 0xF, 7, 130)
        self.assertEqual(tm.unpack_segment(word), {"t0": -1020, "score": 0xFFFF, "cell": 0xFFF, "lat": 0xF,
                                                   "hyp": 7, "seq": 2})
        self.assertLess(word, 1 << 56)

    def replay(self, name):
        folder = CASES / name
        headers = []
        files = {}
        for part in ("meta", "cfg", "cand", "exp"):
            header, values = read_hex(folder / f"{part}.hex")
            headers.append(header)
            files[part] = values
        phases, count = files["meta"]
        self.assertEqual(len(files["cfg"]), 4 * phases)
        self.assertEqual(len(files["cand"]), count)
        self.assertEqual(len(files["exp"]), count)
        for header in headers:
            self.assertTrue(header.startswith("// model/gen_cases.py generated this file from seed "), header)
        self.assertEqual(len(set(headers)), 1)

        lanes = [tm.Lane(case_hypotheses(name)) for _ in range(tm.LANES)]
        decisions = []
        phase = -1
        for line, expected in zip(files["cand"], files["exp"]):
            line_phase = line >> 72
            self.assertIn(line_phase, (phase, phase + 1))
            self.assertEqual((line >> 68) & 0xF, 0)
            if line_phase != phase:
                phase = line_phase
                for lane in range(tm.LANES):
                    config, load_t = tm.unpack_config(files["cfg"][4 * phase + lane])
                    self.assertEqual(files["cfg"][4 * phase + lane] >> 58, 0)
                    self.assertTrue(load_t or phase > 0)
                    lanes[lane].configure(config, load_t)
            decision = lanes[(line >> 64) & 0xF].decide(line & ((1 << 64) - 1))
            self.assertEqual(decision.expected_word(), expected)
            decisions.append((phase, (line >> 64) & 0xF, decision))
        self.assertEqual(phase, phases - 1)
        return decisions

    def test_committed_cases_replay(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                decisions = self.replay(name)
                print(f"\n  {name}: {len(decisions)} candidates replayed", end="", flush=True)

    def test_corners_cover_the_limits(self):
        replayed = self.replay("corners")
        _, words = read_hex(CASES / "corners" / "cfg.hex")
        configs = [tm.unpack_config(word)[0] for word in words]
        self.assertTrue({0, 7} <= {config.shift for config in configs})
        self.assertTrue({0, 15} <= {config.hist_shift for config in configs})

        events = set()
        for phase, lane, d in replayed:
            config = configs[4 * phase + lane]
            offset = 16 * d.t0 - d.t_live
            edge = 16 * config.window
            for name, value in (("+window", edge), ("-window", -edge), ("+past", edge + 1), ("-past", -edge - 1)):
                if offset == value and not d.barred:
                    events.add((name, d.accept))
            if d.score == config.score_limit and not d.barred:
                events.add(("score at limit", d.accept))
            if config.score_limit < d.score <= config.score_limit + 4 and not d.barred:
                events.add(("score past limit", d.accept))
            if d.hist_valid and d.bin in (0, 255):
                events.add((f"bin {d.bin}", "exact" if offset in (-128, 127) else "clamped"))
        self.assertTrue({("+window", True), ("-window", True), ("+past", False), ("-past", False),
                         ("score at limit", True), ("score past limit", False),
                         ("bin 0", "exact"), ("bin 0", "clamped"),
                         ("bin 255", "exact"), ("bin 255", "clamped")} <= events, events)

        decisions = [d for _, _, d in replayed]
        self.assertTrue(any(d.accept and d.t_new == 0 and d.t0 < 0 for d in decisions))
        self.assertTrue(any(d.accept and d.t_new == 0xFFFF and d.t0 > 4095 for d in decisions))
        self.assertTrue(any(d.accept and d.score == 0xFFFF for d in decisions))
        self.assertTrue(any(d.accept and d.hyp == 0 for d in decisions))
        hypotheses = case_hypotheses("corners")
        self.assertTrue(any(d.accept and d.hyp == hypotheses - 1 for d in decisions))
        self.assertTrue(any(d.t_head == 0xFFFF for d in decisions))
        for lat in tm.BARRED:
            self.assertTrue(any(tm.unpack_segment(d.segment)["lat"] == lat and d.scores == (0,) * hypotheses
                                for d in decisions))
        self.assertTrue(any(not d.barred and d.hyp + 1 < hypotheses
                            and d.scores[d.hyp] == d.scores[d.hyp + 1] < 0xFFFF for d in decisions))

    def test_other_cases_meet_their_purpose(self):
        distinct = self.replay("distinct_bins")
        for lane in range(tm.LANES):
            bins = [d.bin for _, k, d in distinct if k == lane and d.hist_valid]
            self.assertEqual(len(set(bins)), tm.BINS)
            self.assertTrue(all(a != b for a, b in zip(bins, bins[1:])))
        same = self.replay("same_bin")
        for lane in range(tm.LANES):
            self.assertLessEqual(len({d.bin for _, k, d in same if k == lane and d.hist_valid}), 2)
        gaps = self.replay("gaps")
        first = [(k, d.expected_word()) for p, k, d in gaps if p == 0]
        second = [(k, d.expected_word()) for p, k, d in gaps if p == 1]
        self.assertEqual(first, second)
        load = self.replay("load_t")
        accepted = [sum(d.accept for p, _, d in load if p == phase) for phase in range(3)]
        self.assertEqual(accepted[:2], [0, 0])
        self.assertGreater(accepted[2], 0)
        workload = self.replay("workload")
        for lane in range(tm.LANES):
            self.assertGreater(sum(d.accept for _, k, d in workload if k == lane), 128)

    def mask_case(self):
        files = {part: read_hex(CASES / MASK_CASE / f"{part}.hex")[1] for part in ("meta", "cfg", "cand", "exp")}
        phases, count = files["meta"]
        self.assertEqual((len(files["cfg"]), len(files["cand"]), len(files["exp"])), (4 * phases, count, count))
        lines = [(line >> 72, (line >> 68) & 0xF, (line >> 64) & 0xF, line & ((1 << 64) - 1), expected)
                 for line, expected in zip(files["cand"], files["exp"])]
        return phases, files["cfg"], lines

    def test_lane_mask_case_replays(self):
        phases, cfg, lines = self.mask_case()

        # Every phase loads T: phase 0 and the probe phases with APPLY and LOAD_T, the others with the pull after
        # a compute reset
        lanes = [tm.Lane(case_hypotheses(MASK_CASE)) for _ in range(tm.LANES)]
        phase = -1
        discarded = {}
        segments = {}
        for line_phase, slot, lane, word, expected in lines:
            if line_phase != phase:
                self.assertEqual(line_phase, phase + 1)
                phase = line_phase
                for index in range(tm.LANES):
                    config, load_t = tm.unpack_config(cfg[4 * phase + index])
                    self.assertTrue(load_t)
                    lanes[index].configure(config, True)
            segments.setdefault((phase, lane), set()).add(slot)
            if slot & 8:
                self.assertEqual(expected, 0)
                discarded.setdefault(phase, set()).add(lane)
                continue
            before = (lanes[lane].t, list(lanes[lane].history), lanes[lane].seq)
            decision = lanes[lane].decide(word)
            self.assertEqual(decision.expected_word(), expected)
            if slot == 7:
                self.assertFalse(decision.accept or decision.hist_valid)
                self.assertEqual((lanes[lane].t, list(lanes[lane].history), lanes[lane].seq), before)
            if slot == 6:
                self.assertTrue(decision.accept and decision.hist_valid)
            if phase == 0 and lane == 2 or slot in (6, 7):
                self.assertEqual(lanes[lane].t, lanes[lane].config.t_init)
        self.assertEqual(phase, phases - 1)

        # Lane 2 alone changes in phase 0, and each compute reset's phase masks whole lanes
        self.assertEqual(segments[(0, 2)], {0, 2, 4, 7, 9, 11})
        for lane in (0, 1, 3):
            self.assertEqual(segments[(0, lane)], {0})
        rounds = [p for p in range(1, phases) if all(slot & 7 == 0 for (q, _), slots in segments.items()
                                                      if q == p for slot in slots)]
        self.assertEqual(rounds, list(range(1, 7)))
        masks = [sum(1 << lane for lane in discarded.get(p, ())) for p in rounds]
        self.assertEqual(masks, [0x1, 0x2, 0x4, 0x8, 0xF, 0xA])
        for p, mask in zip(rounds, masks):
            for lane in range(tm.LANES):
                self.assertEqual(segments[(p, lane)], {8} if (mask >> lane) & 1 else {0})

        # Each probe phase sets or clears one lane's bit around its probe, the lanes in turn
        changes = []
        for p in range(7, phases):
            sending = [lane for lane in range(tm.LANES) if (p, lane) in segments]
            self.assertEqual(sending, [(p - 7) % tm.LANES])
            changes.append("set" if segments[(p, sending[0])] == {0, 6, 7, 9} else "clear")
            self.assertIn(segments[(p, sending[0])], ({0, 6, 7, 9}, {1, 6, 7, 8}))
        self.assertEqual(changes, ["set", "clear"] * 5 + ["clear"] * 4)

    def test_lane_mask_probes_either_way(self):
        # Replay each probe phase with the probe kept and with it discarded: only the probe's own segment and
        # update may differ
        phases, cfg, lines = self.mask_case()
        for p in range(7, phases):
            phase_lines = [line for line in lines if line[0] == p]
            outcomes = []
            for keep in (True, False):
                lane_models = [tm.Lane(case_hypotheses(MASK_CASE)) for _ in range(tm.LANES)]
                for index in range(tm.LANES):
                    lane_models[index].configure(tm.unpack_config(cfg[4 * p + index])[0], True)
                results = []
                for _, slot, lane, word, _ in phase_lines:
                    if slot & 8 or (slot == 6 and not keep):
                        results.append(None)
                        continue
                    decision = lane_models[lane].decide(word)
                    results.append((slot, decision.accept, decision.hist_valid, decision.bin,
                                    decision.segment if decision.accept else None))
                outcomes.append(results)
            kept, dropped = outcomes
            probes = [n for n, line in enumerate(phase_lines) if line[1] == 6]
            with self.subTest(phase=p):
                self.assertEqual(len(probes), 1)
                self.assertTrue(kept[probes[0]][1] and kept[probes[0]][2])
                self.assertIsNone(dropped[probes[0]])
                for n in range(len(phase_lines)):
                    if n != probes[0]:
                        self.assertEqual(kept[n], dropped[n], f"line {n} of phase {p}")

    def test_generator_rewrites_identical_files(self):
        with tempfile.TemporaryDirectory() as folder:
            hypotheses = str(case_hypotheses("corners"))
            subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--out", folder, "--hypotheses", hypotheses],
                           check=True, stdout=subprocess.DEVNULL)
            for name in CASE_NAMES + (MASK_CASE,):
                for part in ("meta", "cfg", "cand", "exp"):
                    fresh = (Path(folder) / name / f"{part}.hex").read_text()
                    committed = (CASES / name / f"{part}.hex").read_text()
                    self.assertEqual(fresh, committed, f"{name}/{part}.hex differs from the generator's output")
            self.assertEqual((Path(folder) / "README.rst").read_text(), (CASES / "README.rst").read_text())


if __name__ == "__main__":
    unittest.main(verbosity=2)
