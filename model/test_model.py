# Reference model self-test

import random
import unittest

from model.sketch_model import (
    COUNT_MAX,
    DEFAULT_MASKS,
    DEFAULT_MIX_KEYS,
    FIELD_LOWS,
    FIELD_WIDTHS,
    MIX_MULTIPLIERS,
    SLOT_CYCLES,
    STATUS_HEADER_SPACING,
    SWEEP_CYCLES,
    UNMIX_MULTIPLIERS,
    WORDS,
    Sketch,
    check_mix_constants,
    enumerate_candidates,
    enumerate_stepwise,
    increment,
    mix,
    pack_bucket,
    pack_report,
    roll,
    row_index,
    run_events,
    subkey_hash,
    unmix,
    unpack_bucket,
    unpack_report,
)


LENGTH = 32768


def closes(sketch):
    return list(sketch.close_log)


def steady(key, first, last, spacing):
    return [(cycle, key) for cycle in range(first, last, spacing)]


def heavy_sketch(keys, count, rows=6):
    sketch = Sketch(rows=rows, threshold=1000)
    sketch.close()
    for key in keys:
        sketch.update(key, count)
    return sketch


class MixTest(unittest.TestCase):
    def test_inverse_constants(self):
        print("mix: inverse constants")
        check_mix_constants()
        for r in (0, 1):
            self.assertEqual(MIX_MULTIPLIERS[r] * UNMIX_MULTIPLIERS[r] % 2**32, 1)

    def test_inversion(self):
        print("mix: unmix(mix(x)) on 10,000 keys and two key sets")
        rng = random.Random(7)
        for mix_keys in (DEFAULT_MIX_KEYS, (0, 0xFFFFFFFF)):
            for _ in range(5000):
                key = rng.getrandbits(32)
                self.assertEqual(unmix(mix(key, mix_keys), mix_keys), key)

    def test_no_collisions(self):
        print("mix: no collisions on 65,536 consecutive keys")
        self.assertEqual(len({mix(key) for key in range(1 << 16)}), 1 << 16)

    def test_row_index_fields(self):
        print("hash: bucket index from the five sub-key hashes")
        rng = random.Random(3)
        for _ in range(200):
            mixed = rng.getrandbits(32)
            masks = DEFAULT_MASKS[rng.randrange(8)]
            expected = 0
            for level in range(5):
                field_mask = ((1 << FIELD_WIDTHS[level]) - 1) << FIELD_LOWS[level]
                bit0 = bin(mixed & masks[0] & field_mask).count("1") & 1
                bit1 = bin(mixed & masks[1] & field_mask).count("1") & 1
                expected |= ((bit1 << 1) | bit0) << (8 - 2 * level)
            self.assertEqual(row_index(mixed, masks), expected)


class BucketTest(unittest.TestCase):
    def test_pack_round_trip(self):
        print("bucket: pack and unpack")
        bucket = pack_bucket(0xA, 0xFFFFF, 0x12345, 0x00001)
        self.assertEqual(bucket >> 60, 0xA)
        self.assertEqual(bucket & 0xFFFFF, 0x00001)
        self.assertEqual(unpack_bucket(bucket), (0xA, 0xFFFFF, 0x12345, 0x00001))

    def test_rollover_distances(self):
        print("bucket: rollover at tag distance 0, 1, 2, 3 and 15")
        cases = {
            0: (5, 7, 9),
            1: (0, 5, 7),
            2: (0, 0, 5),
            3: (0, 0, 0),
            15: (0, 0, 0),
        }
        for tag in (0, 9, 14):
            bucket = pack_bucket(tag, 5, 7, 9)
            for distance, (open_count, last, prior) in cases.items():
                epoch = 0x7F0 | ((tag + distance) & 0xF)
                rolled = roll(bucket, epoch)
                with self.subTest(tag=tag, distance=distance):
                    self.assertEqual(unpack_bucket(rolled), ((tag + distance) & 0xF, open_count, last, prior))

    def test_saturation(self):
        print("bucket: saturating increment at 2^20 - 1")
        bucket = pack_bucket(3, COUNT_MAX - 1, 0, 0)
        bucket = increment(bucket, 3)
        self.assertEqual(unpack_bucket(bucket)[1], COUNT_MAX)
        bucket = increment(bucket, 3)
        self.assertEqual(unpack_bucket(bucket), (3, COUNT_MAX, 0, 0))
        bucket = increment(bucket, 4)
        self.assertEqual(unpack_bucket(bucket), (4, 1, COUNT_MAX, 0))


class ReverseHashTest(unittest.TestCase):
    def test_planted_keys_recovered(self):
        print("reverse hash: 20 planted keys at every row count")
        rng = random.Random(11)
        keys = [rng.getrandbits(32) for _ in range(20)]
        for rows in range(4, 9):
            sketch = heavy_sketch(keys, 1500, rows)
            sketch.close()
            reported = {key: change for _, change, key in sketch.reports}
            with self.subTest(rows=rows):
                for key in keys:
                    self.assertIn(key, reported)
                    self.assertGreaterEqual(reported[key], 1500)

    def test_stepwise_matches_fast_count(self):
        print("reverse hash: cycle-by-cycle machine against the fast walk, 8, 16 and 32 lanes")
        rng = random.Random(5)
        masks = DEFAULT_MASKS[:6]
        keys = [rng.getrandbits(32) for _ in range(12)]
        lists = [sorted({row_index(mix(key), masks[r]) for key in keys}) for r in range(6)]
        for lanes in (8, 16, 32):
            fast = enumerate_candidates(lists, masks, lanes)
            slow = enumerate_stepwise(lists, masks, lanes)
            with self.subTest(lanes=lanes):
                self.assertEqual(fast, slow)
                self.assertTrue({mix(key) for key in keys} <= set(fast[0]))
                self.assertEqual(fast[0], sorted(fast[0]))

    def test_subkey_hash_matches_row_index(self):
        print("reverse hash: sub-key hashes agree with the row hash")
        rng = random.Random(9)
        for _ in range(100):
            mixed = rng.getrandbits(32)
            masks = DEFAULT_MASKS[rng.randrange(8)]
            index = row_index(mixed, masks)
            for level in range(5):
                value = (mixed >> FIELD_LOWS[level]) & ((1 << FIELD_WIDTHS[level]) - 1)
                self.assertEqual(subkey_hash(value, level, masks), (index >> (8 - 2 * level)) & 3)

    def test_empty_row_ends_decode(self):
        print("reverse hash: an empty row gives no candidates")
        lists = [[1, 2, 3]] * 5 + [[]]
        candidates, cycles = enumerate_candidates(lists, DEFAULT_MASKS[:6])
        self.assertEqual(candidates, [])
        self.assertEqual(cycles.search, 0)


class QueryTest(unittest.TestCase):
    def test_heavy_fall_is_negative(self):
        print("point query: a heavy fall is reported with a negative change")
        key = 0xC0A80001
        sketch = heavy_sketch([key], 1500)
        sketch.close()
        self.assertEqual(sketch.reports, [(1, 1500, key)])
        sketch.close()
        self.assertEqual(sketch.reports[-1], (2, -1500, key))
        word = pack_report(*sketch.reports[-1])
        self.assertEqual((word >> 32) & 0x1FFFFF, (1 << 21) - 1500)
        self.assertEqual(unpack_report(word), (2, -1500, key))

    def test_event_list(self):
        print("point query: reports from a timed list of headers")
        key = 0x0A0A0A0A
        events = [(LENGTH + 200 + 2 * i, key) for i in range(1200)]
        sketch = Sketch(threshold=1000, epoch_length=LENGTH)
        self.assertEqual(run_events(sketch, events, until=3 * LENGTH + 1000), [(1, 1200, key), (2, -1200, key)])
        self.assertEqual(closes(sketch), [(LENGTH, 0, False), (2 * LENGTH, 1, True), (3 * LENGTH, 2, True)])

    def test_below_threshold_not_reported(self):
        print("point query: a change of threshold - 1 is not reported")
        sketch = heavy_sketch([0x0A000001], 999)
        sketch.close()
        self.assertEqual(sketch.reports, [])


class EpochTest(unittest.TestCase):
    def test_warmup_close_does_not_decode(self):
        print("epoch: no listing at the first close after the init sweep")
        sketch = Sketch(threshold=10)
        sketch.update(0x01020304, 50)
        sketch.close()
        self.assertEqual(sketch.reports, [])
        self.assertEqual(sketch.lists, [[] for _ in range(6)])
        sketch.close()
        self.assertEqual(sketch.reports, [(1, -50, 0x01020304)])

    def test_held_close(self):
        print("epoch: a close during the scan is held and counted once")
        sketch = heavy_sketch([0x0A0B0C0D], 2000)
        sketch.close(complete=False)
        sketch.scan_words(100)
        self.assertFalse(sketch.close())
        self.assertFalse(sketch.close())
        self.assertEqual(sketch.closes_held, 1)
        self.assertEqual(sketch.epoch, 2)
        sketch.update(0x0A0B0C0D, 5)
        sketch.finish_scan()
        self.assertEqual(sketch.epoch, 3)
        self.assertFalse(sketch.close_held)
        self.assertEqual(sketch.overruns, 1)
        self.assertEqual(sketch.decodes_skipped, 2)

    def test_overrun_abandons_decode(self):
        print("epoch: a decode still running at the next close is abandoned")
        keys = [0x0A000000 + i for i in range(8)]
        sketch = heavy_sketch(keys, 2000)
        sketch.close(complete=False)
        sketch.finish_scan()
        reports = sketch.finish_decode(max_queries=3)
        self.assertLessEqual(len(reports), 3)
        sketch.close()
        self.assertEqual(sketch.overruns, 1)
        self.assertTrue(sketch.overrun)
        self.assertEqual({change for _, change, _ in sketch.reports[len(reports):]}, {-2000})

    def test_empty_decode_is_no_overrun(self):
        print("epoch: a decode without candidates ends at its scan")
        sketch = heavy_sketch([], 0)
        sketch.close(complete=False)
        sketch.finish_scan()
        sketch.close()
        self.assertEqual(sketch.overruns, 0)

    def test_list_overflow(self):
        print("epoch: a row list keeps 32 entries in index order and counts the rest")
        rng = random.Random(13)
        sketch = heavy_sketch([rng.getrandbits(32) for _ in range(60)], 1200)
        sketch.close(complete=False)
        sketch.finish_scan()
        self.assertTrue(all(len(row) == 32 for row in sketch.lists))
        self.assertTrue(all(row == sorted(row) for row in sketch.lists))
        self.assertGreater(sketch.list_dropped, 0)
        self.assertTrue(sketch.list_overflow)

    def test_masks_ignored_while_enabled(self):
        print("epoch: new masks are ignored while enabled and taken after a disable")
        sketch = Sketch(rows=4)
        masks = [(1, 2)] * 4
        sketch.enable(masks=masks)
        self.assertTrue(sketch.mask_ignored)
        self.assertEqual(sketch.masks, list(DEFAULT_MASKS[:4]))
        sketch.disable()
        sketch.update(5)
        self.assertEqual(sketch.headers_dropped, 1)
        sketch.enable(masks=masks)
        self.assertEqual(sketch.masks, masks)
        self.assertTrue(sketch.warmup)

    def test_clear_restarts_warmup(self):
        print("epoch: a clear sweeps the rows and restarts the warm-up")
        sketch = heavy_sketch([0x0B000001], 2000)
        sketch.clear()
        self.assertEqual(unpack_bucket(sketch.bucket(0, 0)), (1, 0, 0, 0))
        sketch.close()
        self.assertEqual(sketch.reports, [])


class FullEpochTest(unittest.TestCase):
    def test_held_close_skips_two(self):
        print("full epochs: a held close and the close after it skip, the next decodes")
        flood = 0x0A000001
        heavy = 0x0B000002
        sketch = Sketch(threshold=1000, epoch_length=LENGTH)

        # Take every slot from the second close until well past the third expiry
        flood_end = 3 * LENGTH + 1000
        events = steady(flood, 2 * LENGTH, flood_end, 2)
        held_close = flood_end + WORDS * SLOT_CYCLES
        events += steady(heavy, held_close + 2 * LENGTH + 100, held_close + 2 * LENGTH + 2500, 2)
        reports = run_events(sketch, events, until=held_close + 3 * LENGTH + 1000)

        expected = [
            (LENGTH, 0, False),
            (2 * LENGTH, 1, True),
            (held_close, 2, False),
            (held_close + LENGTH, 3, False),
            (held_close + 2 * LENGTH, 4, True),
            (held_close + 3 * LENGTH, 5, True),
        ]
        self.assertEqual(closes(sketch), expected)
        self.assertEqual(sketch.closes_held, 1)
        self.assertEqual(sketch.decodes_skipped, 3)
        self.assertEqual(sketch.overruns, 1)
        self.assertEqual(reports, [(5, 1200, heavy)])

    def test_length_change_skips_one(self):
        print("full epochs: a new epoch length skips one close")
        key = 0x0C000003
        longer = 40000
        sketch = Sketch(threshold=500, epoch_length=LENGTH)
        third = 3 * LENGTH
        end = third + 2 * longer
        events = steady(key, 0, end, 8)
        events.append((70000, ("epoch_length", longer)))
        reports = run_events(sketch, events, until=end + 1000)

        decoded = [(cycle, flag) for cycle, _, flag in closes(sketch)]
        expected = [(LENGTH, False), (2 * LENGTH, True), (third, True), (third + longer, False), (end, True)]
        self.assertEqual(decoded, expected)
        self.assertEqual(sketch.decodes_skipped, 2)
        self.assertEqual(reports, [])

    def test_length_restored_skips_nothing(self):
        print("full epochs: a length changed and restored before the close skips nothing")
        sketch = Sketch(threshold=500, epoch_length=LENGTH)
        events = [(40000, ("epoch_length", 40000)), (50000, ("epoch_length", LENGTH))]
        run_events(sketch, events, until=4 * LENGTH)
        self.assertEqual([flag for _, _, flag in closes(sketch)], [False, True, True, True])
        self.assertEqual(sketch.decodes_skipped, 1)

    def test_clear_in_mid_epoch(self):
        print("full epochs: a clear restarts the timer at the end of its sweep and skips the next close")
        key = 0x0D000004
        sketch = Sketch(threshold=500, epoch_length=LENGTH)
        clear = 2 * LENGTH + 7004
        restart = clear + SWEEP_CYCLES
        end = restart + 2 * LENGTH
        events = steady(key, 0, end, 8)
        events.append((clear, "clear"))
        reports = run_events(sketch, events, until=end + 1000)

        expected = [(LENGTH, 0, False), (2 * LENGTH, 1, True), (restart + LENGTH, 2, False), (end, 3, True)]
        self.assertEqual(closes(sketch), expected)
        self.assertEqual(sketch.decodes_skipped, 2)
        self.assertEqual(sketch.headers_dropped, SWEEP_CYCLES // 8)
        self.assertEqual(reports, [])

    def test_warmup_flag(self):
        print("full epochs: WARMUP is high while the next close would not decode")
        sketch = Sketch(epoch_length=LENGTH)
        self.assertTrue(sketch.warmup)
        sketch.close()
        self.assertFalse(sketch.warmup)
        sketch.disable()
        self.assertTrue(sketch.warmup)
        sketch.enable()
        self.assertTrue(sketch.warmup)


class SpacingTest(unittest.TestCase):
    def spacing_bit(self, sketch):
        return (sketch.status() >> STATUS_HEADER_SPACING) & 1

    def test_one_idle_cycle_keeps_flag_low(self):
        print("spacing: headers one idle cycle apart, from even and odd cycles, never set HEADER_SPACING")
        sketch = Sketch(epoch_length=LENGTH)
        events = steady(0x0E000001, 100, 400, 2) + steady(0x0E000002, 401, 700, 2)
        run_events(sketch, events, until=1000)
        self.assertFalse(sketch.header_spacing)
        self.assertEqual(self.spacing_bit(sketch), 0)
        self.assertEqual(sketch.headers_applied, len(events))

    def test_back_to_back_sets_flag(self):
        print("spacing: headers in consecutive cycles set HEADER_SPACING when enabled, disabled or sweeping")
        for first in (100, 101):
            for state in ("enabled", "disabled", "sweeping"):
                sketch = Sketch(epoch_length=LENGTH)
                events = [(first, 0x0E000003), (first + 1, 0x0E000004)]
                if state == "disabled":
                    events.append((first - 50, "disable"))
                elif state == "sweeping":
                    events.append((first - 50, "clear"))
                run_events(sketch, events, until=first + 10)
                with self.subTest(first=first, state=state):
                    self.assertEqual(sketch.sweeping, state == "sweeping")
                    self.assertTrue(sketch.header_spacing)
                    self.assertEqual(self.spacing_bit(sketch), 1)

    def test_clear_flags(self):
        print("spacing: CLEAR_FLAGS clears HEADER_SPACING, and an event in the clearing cycle sets it")
        for pair_end, expected in ((499, False), (500, True), (501, True)):
            sketch = Sketch(epoch_length=LENGTH)
            events = [(100, 0x0E000005), (101, 0x0E000006)]
            events += [(pair_end - 1, 0x0E000007), (pair_end, 0x0E000008), (500, "clear_flags")]
            run_events(sketch, events, until=600)
            with self.subTest(pair_end=pair_end):
                self.assertEqual(sketch.header_spacing, expected)
        self.assertFalse(Sketch().header_spacing)


if __name__ == "__main__":
    unittest.main()
