# Reference model self-tests

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import karst_model as km  # noqa: E402


def track_word(phi0, curv, z0, cot, quality=200):
    return km.Track(phi0, curv, z0, cot, quality).word()


def hit_word(layer, phi, z, csize=3):
    return km.Hit(phi, z, csize, layer).word()


def single_event(tracks, hits, event=0):
    track_stream = [km.Transfer(event, word, int(index == len(tracks) - 1))
                    for index, word in enumerate(tracks)]
    hit_stream = [km.Transfer(event, word, int(index == len(hits) - 1))
                  for index, word in enumerate(hits)]
    return track_stream, hit_stream


class HandWorkedTrack(unittest.TestCase):
    """phi0 20000, curv 1000, z0 100, cot 500 with the reset configuration."""

    def setUp(self):
        self.word = track_word(20000, 1000, 100, 500)
        self.hits = [hit_word(0, 4910, 190), hit_word(0, 4890, 195), hit_word(1, 4820, 280)]

    def test_projection(self):
        track = km.Track.from_word(self.word)
        layer0 = km.project(track, km.Config(), 0)
        layer1 = km.project(track, km.Config(), 1)
        # (20000*1024 - 1000*400) >> 12 = 20080000 >> 12
        self.assertEqual(layer0.phi, 4902)
        self.assertEqual(layer0.z, 197)
        self.assertEqual(layer0.width, 39)
        self.assertEqual((layer0.low, layer0.high), (18, 19))
        self.assertEqual(layer1.phi, 4829)
        self.assertEqual(layer1.z, 270)
        self.assertEqual((layer1.low, layer1.high), (18, 19))

    def test_passes(self):
        tracks, hits = single_event([self.word], self.hits)
        result = km.run(tracks, hits).tracks[0]
        self.assertEqual(result.m1, 0b0011)
        self.assertEqual(result.r1[:2], [8, -9])
        # sa = 16*8 - 16*9 = -16, sb = -8*8 + 8*9 = 8
        self.assertEqual((result.phi0_new, result.curv_new), (19999, 1000))
        self.assertEqual(result.phi2[:2], [4902, 4828])
        self.assertEqual(result.w2, [9, 9, 9, 9])
        # Hit 4890 is inside pass one but outside the narrowed pass-two window
        self.assertEqual(result.m2, 0b0011)
        self.assertEqual(result.r2[:2], [8, -8])

    def test_output_words(self):
        tracks, hits = single_event([self.word], self.hits, event=5)
        result = km.run(tracks, hits)
        self.assertEqual(len(result.roi), 4)
        self.assertEqual(result.roi[0], 5 << 44 | 0 << 42 | 4902 << 28 | 9 << 20 | 197 << 8 | 64)
        self.assertEqual(result.roi[1] >> 42 & 3, 1)
        refined = result.refined[0]
        self.assertEqual(refined >> 92, 5)
        self.assertEqual(refined >> 88 & 0xF, 0b0011)
        self.assertEqual(refined >> 80 & 0xFF, 200)
        self.assertEqual(refined >> 24 & 0xFFFF, 19999)
        self.assertEqual(refined & 0xFFFFFF, 0x20 << 18 | 0x20 << 12 | (-8 & 0x3F) << 6 | 8)


class WrapAroundBin(unittest.TestCase):
    def test_bins_63_and_0(self):
        # phi0 0 gives phi 0 at every layer for a straight track
        word = track_word(0, 0, 0, 0)
        track = km.Track.from_word(word)
        window = km.project(track, km.Config(), 2)
        self.assertEqual((window.phi, window.width), (0, 24))
        self.assertEqual(window.read_set, [(0, 63), (1, 0)])

        hits = [hit_word(2, 16380, 0), hit_word(2, 3, 0)]
        tracks, hit_stream = single_event([word], hits)
        result = km.run(tracks, hit_stream).tracks[0]
        self.assertEqual(result.m1, 0b0100)
        self.assertEqual(result.r1[2], 3)

    def test_tie_goes_to_low_position(self):
        # Equal distance on both sides of the wrap: bin 63 is position 0, even from slot 1
        word = track_word(0, 0, 0, 0)
        hits = [hit_word(2, 16370, 0), hit_word(2, 5, 0), hit_word(2, 16379, 0)]
        tracks, hit_stream = single_event([word], hits)
        result = km.run(tracks, hit_stream).tracks[0]
        self.assertEqual(result.r1[2], -5)


class BankCrossing(unittest.TestCase):
    def test_bins_31_and_32(self):
        # Layer 0 centre 8192 sits on the bank boundary
        word = track_word(32768, 0, 0, 0)
        track = km.Track.from_word(word)
        window = km.project(track, km.Config(), 0)
        self.assertEqual(window.phi, 8192)
        self.assertEqual(window.read_set, [(0, 31), (1, 32)])
        hits = [hit_word(0, 8190, 10), hit_word(0, 8201, 10)]
        tracks, hit_stream = single_event([word], hits)
        result = km.run(tracks, hit_stream).tracks[0]
        self.assertEqual(km.Hit.from_word(hits[0]).bin6, 31)
        self.assertEqual(km.Hit.from_word(hits[1]).bin6, 32)
        self.assertEqual(result.r1[0], -2)

    def test_pass_two_keeps_one_bin(self):
        # Centre 8202: pass one spans bins 31 and 32, the pass-two window 8196..8208 only bin 32
        word = track_word(32768 + 4 * 10, 0, 0, 0)
        track = km.Track.from_word(word)
        window = km.project(track, km.Config(), 0)
        self.assertEqual(window.read_set, [(0, 31), (1, 32)])
        hits = [hit_word(0, 8185, 0), hit_word(0, 8200, 0)]
        tracks, hit_stream = single_event([word], hits)
        result = km.run(tracks, hit_stream).tracks[0]
        self.assertEqual((result.m1, result.r1[0]), (1, -2))
        self.assertEqual(km.window_bins(result.phi2[0], result.w2[0]), (32, 32))
        self.assertEqual((result.m2, result.r2[0]), (1, -2))


class FullBin(unittest.TestCase):
    def test_fifth_hit_dropped(self):
        word = track_word(20000, 0, 0, 0)
        window = km.project(km.Track.from_word(word), km.Config(), 3)
        base = window.phi
        # Four far hits fill the bin, the nearest comes fifth and is dropped
        hits = [hit_word(3, base + 20 - index, 0) for index in range(4)] + [hit_word(3, base, 0)]
        self.assertEqual(len({km.Hit.from_word(hit).bin6 for hit in hits}), 1)
        tracks, hit_stream = single_event([word], hits)
        result = km.run(tracks, hit_stream)
        self.assertEqual(result.counters.hit_drops, 1)
        self.assertEqual(result.counters.hit_count, 5)
        self.assertEqual(result.tracks[0].r1[3], 17)

    def test_markers_are_not_filed(self):
        word = track_word(20000, 0, 0, 0)
        hits = [km.Hit(0, 0, 0, 0).word()] * 3 + [hit_word(0, 5000, 0)]
        tracks, hit_stream = single_event([word], hits)
        result = km.run(tracks, hit_stream)
        self.assertEqual(result.counters.hit_count, 1)
        self.assertEqual(result.counters.hit_drops, 0)


class DropFlag(unittest.TestCase):
    def full_bin(self, extra):
        hits = [hit_word(1, 5000 + index, 0) for index in range(4 + extra)]
        return single_event([track_word(20000, 0, 0, 0)], hits)

    def test_status_by_revision(self):
        dropped = km.run(*self.full_bin(2)).counters
        kept = km.run(*self.full_bin(0)).counters
        self.assertEqual(dropped.hit_drops, 2)
        self.assertEqual([km.status_value(dropped, revision) for revision in km.REVISIONS], [1, 1, 3])
        self.assertEqual([km.status_value(kept, revision) for revision in km.REVISIONS], [1, 1, 1])
        self.assertEqual(km.status_value(dropped, "meco", idle=False), 2)

    def test_flag_stays_set_when_the_counter_wraps(self):
        counters = km.Counters(hit_drops=1 << 32)
        self.assertEqual(counters.words()[2], 0)
        self.assertTrue(counters.hit_drop_seen)
        self.assertEqual(km.status_value(counters, "meco"), 3)

    def test_unknown_revision(self):
        with self.assertRaises(ValueError):
            km.status_value(km.Counters(), "metal")


class Alignment(unittest.TestCase):
    def stream(self, events, last_bits=True):
        tracks, hits = [], []
        for event in events:
            tracks.append(km.Transfer(event & 0xF, track_word(20000, 0, 0, 0), 1))
            hits.append(km.Transfer(event & 0xF, hit_word(0, 5000, 0), 1))
        return tracks, hits

    def test_old_track_dropped(self):
        tracks, hits = self.stream([5, 6, 7])
        # Track of event 5 arrives after the hit stream resumed at event 6
        result = km.run(tracks, hits[1:])
        self.assertEqual(result.counters.track_drops, 1)
        self.assertEqual([r.event for r in result.tracks], [6, 7])

    def test_skipped_hit_events_close(self):
        tracks, hits = self.stream([5, 6, 7])
        result = km.run(tracks[2:], hits)
        self.assertEqual(result.skipped_hit_events, [0, 1])
        self.assertEqual([r.event for r in result.tracks], [7])

    def test_wrap_of_event_numbers(self):
        tracks, hits = self.stream(range(12, 22))
        result = km.run(tracks, hits)
        self.assertEqual([r.event for r in result.tracks], [e & 0xF for e in range(12, 22)])
        self.assertEqual(result.counters.track_drops, 0)

    def test_unclosed_event_waits(self):
        tracks, hits = self.stream([1, 2])
        hits[1] = hits[1]._replace(last=0)
        result = km.run(tracks, hits)
        self.assertEqual(len(result.tracks), 1)
        self.assertEqual(result.waiting_tracks, 1)

    def test_hits_ten_events_ahead(self):
        # Hits of events 0, 5 and 10 with a track for every event: only those three are answered
        tracks, hits = self.stream(range(11))
        result = km.run(tracks, [hits[0], hits[5], hits[10]])
        self.assertEqual([r.event for r in result.tracks], [0, 5, 10])
        self.assertEqual(result.counters.track_drops, 8)


def transfers(events, word=hit_word(0, 5000, 0)):
    return [km.Transfer(event & 0xF, word, 1) for event in events]


class EventNumbers(unittest.TestCase):
    def test_steps_forward(self):
        # Each step is 0 to 15 events forward from the stream's position
        tracks, hits, positions = km.unwrap(transfers([14, 15, 15, 0, 3]), transfers([14, 15, 0, 2, 7]))
        self.assertEqual(tracks, [14, 15, 15, 16, 19])
        self.assertEqual(hits, [14, 15, 16, 18, 23])
        self.assertEqual((positions.track, positions.hit), (19, 23))

    def test_first_hit_from_first_track(self):
        # The hit takes its number from the first track's by the signed 4-bit difference
        self.assertEqual(km.unwrap(transfers([9]), transfers([7]))[:2], ([9], [7]))
        self.assertEqual(km.unwrap(transfers([2]), transfers([12]))[:2], ([2], [-4]))
        self.assertEqual(km.unwrap(transfers([12]), transfers([2]))[:2], ([12], [18]))

    def test_first_hit_after_later_tracks(self):
        # Tracks of events 13 to 15: a hit of event 6 is seven events before the first of them,
        # whichever of the tracks came before it
        self.assertEqual(km.unwrap(transfers([13, 14, 15]), transfers([6]))[:2], ([13, 14, 15], [6]))

    def test_first_track_after_hits(self):
        tracks, hits, _ = km.unwrap(transfers([0, 1]), transfers([14, 15, 15]))
        self.assertEqual(hits[0] - tracks[0], -2)
        self.assertEqual(km.unwrap([], transfers([14, 15]))[2], km.Positions(14, 15, False, True))

    def test_eight_events_apart_is_undetermined(self):
        with self.assertRaises(km.UndeterminedStream):
            km.unwrap(transfers([0]), transfers([8]))
        with self.assertRaises(km.UndeterminedStream):
            km.unwrap(transfers([11]), transfers([3]))

    def test_hit_skip_limit(self):
        self.assertEqual(km.unwrap([], transfers([0, 5, 10]))[1], [0, 5, 10])
        with self.assertRaises(km.UndeterminedStream):
            km.unwrap([], transfers([0, 6]))

    def test_compare_reach(self):
        # Seven-bit numbers order events up to 63 apart
        tracks, hits = transfers([8]), transfers([0])
        self.assertEqual(km.run(tracks, hits, numbers=([71], [8])).skipped_hit_events, [0])
        with self.assertRaises(km.UndeterminedStream):
            km.run(tracks, hits, numbers=([72], [8]))


class AdvanceLimits(unittest.TestCase):
    def test_track_limit_counts_its_own_transfer(self):
        # Markers of events 0 to 7 back to back against W at event 0: the track of event 6 is
        # the last taken
        numbers = list(range(8))
        self.assertEqual(km.limit_taken(numbers, [2] * 8, 0, 8, 0, 0, km.TRACK_LEAD_LIMIT,
                                        km.TRACK_LIMIT_LAG), 7)

    def test_two_hits_after_the_hit_that_reaches_the_limit(self):
        # One hit an event from event 1 with the newest track at event 0
        numbers = list(range(1, 16))
        taken = km.limit_taken(numbers, [1] * 15, 0, 15, 0, 0, km.HIT_LEAD_LIMIT, km.HIT_LIMIT_LAG)
        self.assertEqual(numbers[taken - 1], 13)

    def test_spaced_hits_leave_one_extra(self):
        # Hits two edges apart: only the hit after the one that reaches the limit enters
        numbers = list(range(1, 16))
        taken = km.limit_taken(numbers, [2] * 15, 0, 15, 0, 0, km.HIT_LEAD_LIMIT, km.HIT_LIMIT_LAG)
        self.assertEqual(numbers[taken - 1], 12)

    def test_limit_from_a_kept_position(self):
        # A hit position already eleven ahead stops the first hit
        self.assertEqual(km.limit_taken([11, 11], [1, 1], 0, 2, 11, 0, km.HIT_LEAD_LIMIT, km.HIT_LIMIT_LAG), 0)


class PositionsThroughCoreReset(unittest.TestCase):
    """Track events 0 to 5 and hit events 0 to 16 before a core reset, then both go on."""

    def setUp(self):
        track = track_word(20000, 0, 0, 0)
        self.before = (transfers(range(6), track), transfers(range(17)))
        self.after = (transfers(range(6, 20), track), transfers(range(17, 20)))

    def test_carry_equals_whole_streams(self):
        whole_tracks, whole_hits, _ = km.unwrap(self.before[0] + self.after[0], self.before[1] + self.after[1])
        _, _, kept = km.unwrap(*self.before)
        self.assertEqual((kept.track, kept.hit), (5, 16))
        tracks, hits, end = km.unwrap(*self.after, start=kept)
        self.assertEqual(tracks, whole_tracks[6:])
        self.assertEqual(hits, whole_hits[17:])
        self.assertEqual(hits, [17, 18, 19])
        self.assertEqual((end.track, end.hit), (19, 19))

    def test_tracks_of_lost_hits_dropped(self):
        # With the kept positions, tracks 6 to 16 are older than every hit event after the reset
        _, _, kept = km.unwrap(*self.before)
        numbers = km.unwrap(*self.after, start=kept)[:2]
        result = km.run(*self.after, numbers=numbers)
        self.assertEqual(result.counters.track_drops, 11)
        self.assertEqual([r.event for r in result.tracks], [1, 2, 3])

    def test_cleared_positions_pair_other_events(self):
        # Numbered afresh, hit event 17 would read as event 1, five events behind track event 6,
        # so every track would wait for hits that never come
        result = km.run(*self.after)
        self.assertEqual(km.unwrap(*self.after)[1], [1, 2, 3])
        self.assertEqual(result.counters.track_drops, 0)
        self.assertEqual(result.waiting_tracks, 14)


class Arithmetic(unittest.TestCase):
    def test_saturation(self):
        word = track_word(0, 0, 2000, 8191)
        window = km.project(km.Track.from_word(word), km.Config(), 3)
        self.assertEqual(window.z, 2047)
        word = track_word(0, -8192, 0, 0)
        window = km.project(km.Track.from_word(word), km.Config(), 0)
        self.assertEqual(window.width, min(127, 24 + (8191 * 16 >> 10)))

    def test_refit_below_min_match(self):
        config = km.Config(min_match=3)
        track = km.Track(100, 50, 0, 0, 1)
        self.assertEqual(km.refit(track, 0b0011, [5, 5, 0, 0], config), (100, 50))

    def test_curvature_saturates(self):
        config = km.Config(refit_b=(127, 127, 127, 127), min_match=1)
        track = km.Track(100, 8100, 0, 0, 1)
        self.assertEqual(km.refit(track, 0b1111, [127] * 4, config)[1], 8191)

    def test_all_ones_words(self):
        track = km.Track.from_word((1 << 64) - 1)
        self.assertEqual((track.phi0, track.curv, track.z0, track.cot, track.quality),
                         (65535, -1, -1, -1, 255))
        hit = km.Hit.from_word((1 << 40) - 1)
        self.assertEqual((hit.layer, hit.bin6, hit.phi, hit.csize), (3, 63, 16383, 63))
        tracks, hits = single_event([(1 << 64) - 1], [(1 << 40) - 1])
        result = km.run(tracks, hits)
        self.assertEqual(result.tracks[0].m1, 0b1000)


if __name__ == "__main__":
    unittest.main(verbosity=2)
