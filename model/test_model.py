"""Hand-worked checks of the reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sce_model as m
from sce_model import Beat, Job, Shot

# a linear table, P(d) = 250 * seg + ((250 * frac) >> 4)
LINEAR = [(250 * k, 250) for k in range(16)]


def corner_config():
    config = m.Config()
    config.profile = list(LINEAR)
    config.line_width = 40
    config.serif = [(16 * (k + 1), 16 * (k + 1), 255) for k in range(8)]
    config.assist = [(30, 24, 128)] * 8
    return config


class Profile(unittest.TestCase):

    def test_segments(self):
        self.assertEqual(m.e2_segment(-128), (0, 0))
        self.assertEqual(m.e2_segment(-129), (0, 0))
        self.assertEqual(m.e2_segment(0), (8, 0))
        self.assertEqual(m.e2_segment(127), (15, 15))
        self.assertEqual(m.e2_segment(5000), (15, 15))

    def test_values(self):
        self.assertEqual(m.profile(-128, LINEAR), 0)
        self.assertEqual(m.profile(0, LINEAR), 2000)
        self.assertEqual(m.profile(-36, LINEAR), 1437)
        self.assertEqual(m.profile(5, LINEAR), 2078)
        self.assertEqual(m.profile(127, LINEAR), 3984)
        self.assertEqual(m.profile(-70000, LINEAR), 0)

    def test_widest_value(self):
        table = [(4095, 255)] * 16
        self.assertEqual(m.profile(127, table), 4334)


class Intensity(unittest.TestCase):

    def test_own_corner(self):
        shot = Shot(65500, 1000, 30, 100, 255)
        stages = m.intensity_stages(shot, 65500, 1000, LINEAR)
        self.assertEqual(stages["E1"], (0, -30, 0, -100))
        self.assertEqual(stages["E4"], [2000, 1531, 2000, 437])
        self.assertEqual(stages["E5"], (469, 1563))
        self.assertEqual(stages["E6"], 178)
        self.assertEqual(stages["E7"], 177)

    def test_field_wrap(self):
        neighbour = Shot(0, 1000, 200, 100, 255)
        self.assertEqual(m.intensity(neighbour, 65500, 1000, LINEAR), 0)

        # the same neighbour with 16-bit differences, as the hardware must not do it
        fx = m.profile(m.signed(65500, 16), LINEAR) - m.profile(m.signed(65300, 16), LINEAR)
        fy = m.profile(0, LINEAR) - m.profile(-100, LINEAR)
        self.assertEqual((fx, fy), (1437, 1563))
        self.assertEqual(m.e7_dose(m.e6_product(fx, fy), 255), 545)

    def test_floor_shifts(self):
        self.assertEqual(m.e6_product(-1, 1), -1)
        self.assertEqual(m.e6_product(-4097, 1), -2)
        self.assertEqual(m.e6_product(4097, 1), 1)
        self.assertEqual(m.e7_dose(-1, 255), -1)
        self.assertEqual(m.e7_dose(-3, 100), -2)

    def test_bounds(self):
        table = [(0, 0)] * 8 + [(4095, 255)] * 8
        shot = Shot(1000, 1000, 1000, 1000, 255)
        self.assertEqual(m.intensity_stages(shot, 1500, 1500, table)["E6"], 4585)
        self.assertEqual(m.intensity(shot, 1500, 1500, table), 4567)

    def test_sat24(self):
        self.assertEqual(m.sat24(8388480 + 300), 8388607)
        self.assertEqual(m.sat24(-9000000), -8388608)
        self.assertEqual(m.sat24(-5), -5)


class Background(unittest.TestCase):

    def test_fractions(self):
        self.assertEqual(m.fraction(96, 6), 128)
        self.assertEqual(m.fraction(96, 8), 96)
        self.assertEqual(m.fraction(69630, 0), 0)

    def test_value(self):
        record = (100, 200, 300, 400, 0, 256, 0, 0)
        self.assertEqual(m.background(record, 96, 32, 6), 21376)

    def test_maximum(self):
        self.assertEqual(m.background((65535,) * 8, 12345, 777, 3), 8388480)


class JobsAndPoints(unittest.TestCase):

    def test_kinds(self):
        self.assertEqual(m.jobs_of(Shot(0, 0, 20, 100, 1), 40), [4, 5])
        self.assertEqual(m.jobs_of(Shot(0, 0, 100, 20, 1), 40), [6, 7])
        self.assertEqual(m.jobs_of(Shot(0, 0, 20, 20, 1), 40), [0, 1, 2, 3])
        self.assertEqual(m.jobs_of(Shot(0, 0, 40, 100, 1), 40), [0, 1, 2, 3])
        self.assertEqual(m.jobs_of(Shot(0, 0, 20, 100, 1), 0), [0, 1, 2, 3])

    def test_points(self):
        shot = Shot(65535, 100, 4095, 21, 1)
        self.assertEqual(m.point(shot, 2), (69630, 121))
        self.assertEqual(m.point(shot, 4), (65535 + 2047, 100))
        self.assertEqual(m.point(shot, 6), (65535, 110))


class Neighbourhood(unittest.TestCase):

    def test_wrapped_counts(self):
        job = Job(255, 250, 20, 0, (0,) * 8)
        self.assertTrue(m.in_range(0, job))
        self.assertTrue(m.in_range(250, job))
        self.assertFalse(m.in_range(249, job))
        self.assertTrue(m.in_range(10, job))
        self.assertFalse(m.in_range(11, job))

    def test_window_limits(self):
        job = Job(100, 0, 200, 0, (0,) * 8)
        self.assertTrue(m.in_range(88, job))
        self.assertFalse(m.in_range(87, job))
        self.assertTrue(m.in_range(111, job))
        self.assertFalse(m.in_range(112, job))


class Clipping(unittest.TestCase):

    def test_lone_corner_keeps_left_half(self):
        own = Shot(1000, 1000, 200, 200, 255)
        rect = m.candidate((40, 40, 200), 1000, 1000)
        self.assertEqual(rect, m.Rect(980, 980, 1020, 1020, 200))
        self.assertEqual(m.clip(rect, (1000, 1000), [own]), Shot(980, 980, 20, 40, 200))

    def test_line_ends(self):
        own = Shot(2000, 2000, 20, 300, 255)
        bottom = m.candidate((30, 24, 128), 2010, 2000)
        top = m.candidate((30, 24, 128), 2010, 2300)
        self.assertEqual(m.clip(bottom, (2010, 2000), [own]), Shot(1995, 1988, 30, 12, 128))
        self.assertEqual(m.clip(top, (2010, 2300), [own]), Shot(1995, 2300, 30, 12, 128))

    def test_clamps(self):
        low = Shot(10, 500, 100, 100, 255)
        rect = m.candidate((60, 60, 255), 10, 600)
        self.assertEqual(m.clip(rect, (10, 600), [low]), Shot(0, 570, 10, 60, 255))

        high = Shot(65400, 500, 130, 100, 255)
        rect = m.candidate((60, 60, 255), 65530, 600)
        self.assertEqual(m.clip(rect, (65530, 600), [high]), Shot(65530, 570, 5, 60, 255))

    def test_empty(self):
        own = Shot(0, 0, 100, 100, 255)
        rect = m.candidate((60, 60, 255), 0, 0)
        self.assertIsNone(m.clip(rect, (0, 0), [own]))

    def test_neighbour_order(self):
        own = Shot(1000, 1000, 200, 200, 255)
        left = Shot(950, 900, 30, 100, 255)
        below = Shot(960, 900, 60, 80, 255)
        rect = m.candidate((100, 100, 255), 1000, 1000)
        expected = Shot(980, 980, 20, 70, 255)
        self.assertEqual(m.clip(rect, (1000, 1000), [own, left, below]), expected)
        self.assertEqual(m.clip(rect, (1000, 1000), [below, left, own]), expected)

    def test_covering_neighbour(self):
        rect = m.candidate((40, 40, 255), 1000, 1000)
        cover = Shot(990, 990, 20, 20, 255)
        self.assertEqual(m.clip(rect, (1000, 1000), [cover]), Shot(980, 980, 40, 40, 255))


class Decisions(unittest.TestCase):

    def setUp(self):
        self.config = corner_config()
        self.shot = Shot(1000, 1000, 200, 200, 255)
        self.window = {7: self.shot}
        self.base = m.intensity(self.shot, 1000, 1000, LINEAR)
        self.menu_c = []
        for entry in self.config.serif:
            clipped = m.clip(m.candidate(entry, 1000, 1000), (1000, 1000), [self.shot])
            self.menu_c.append(m.intensity(clipped, 1000, 1000, LINEAR))

    def job(self, level):
        return Job(7, 7, 7, 0, (level,) * 8)

    def serif(self, index):
        entry = self.config.serif[index]
        return m.clip(m.candidate(entry, 1000, 1000), (1000, 1000), [self.shot])

    def test_menu_rises(self):
        self.assertEqual(self.base, 972)
        self.assertEqual(self.menu_c, [6, 29, 67, 121, 189, 272, 371, 486])

    def test_no_shot(self):
        self.config.thr_low = self.base + 128 * 10
        self.assertEqual(m.run_job(self.window, self.job(10), self.config), (None, 1))

    def test_first_fits(self):
        total = self.base + 128 * 10
        self.config.thr_low = total + 1
        self.config.thr_high = total + self.menu_c[0]
        self.config.step_shift = 1
        self.assertEqual(m.run_job(self.window, self.job(10), self.config), (self.serif(0), 2))

    def test_first_overshoots(self):
        total = self.base + 128 * 10
        self.config.thr_low = total + 1
        self.config.thr_high = total + self.menu_c[0] - 1
        self.config.step_shift = 1
        self.assertEqual(m.run_job(self.window, self.job(10), self.config), (None, 2))

    def test_previous_after_overshoot(self):
        total = self.base + 128 * 10
        self.config.thr_low = total + self.menu_c[0] + 1
        self.config.thr_high = total + self.menu_c[1] - 1
        self.config.step_shift = 20
        self.assertEqual(m.run_job(self.window, self.job(10), self.config), (self.serif(0), 3))

    def test_fifth_decision(self):
        total = self.base + 128 * 10
        self.config.thr_low = total + self.menu_c[7] + 1
        self.config.thr_high = self.config.thr_low + 100
        self.config.step_shift = 20
        self.assertEqual(m.run_job(self.window, self.job(10), self.config), (self.serif(3), 5))

    def test_last_entry(self):
        total = self.base + 128 * 10
        self.config.thr_low = total + 6 * 128
        self.config.thr_high = self.config.thr_low + 100
        self.config.step_shift = 7
        self.assertLess(self.menu_c[7], 6 * 128)
        self.assertEqual(m.start_index(total, self.config.thr_low, self.config.step_shift), 6)
        self.assertEqual(m.run_job(self.window, self.job(10), self.config), (self.serif(7), 3))

    def test_start_index(self):
        self.assertEqual(m.start_index(900, 1000, 5), 3)
        self.assertEqual(m.start_index(-8388608, 8388607, 0), 7)
        self.assertEqual(m.start_index(999, 1000, 31), 0)

    def test_saturated_total(self):
        self.config.thr_low = 8388600
        self.config.thr_high = 8388607
        trace = []
        result = m.run_job(self.window, self.job(65535), self.config, trace)
        self.assertEqual(trace[0]["G"], 8388480)
        self.assertEqual(trace[0]["T"], m.sat24(self.base + 8388480))
        self.assertEqual(trace[0]["T"], 8388607)
        self.assertEqual(result, (None, 1))


def stream(*packets):
    beats = []
    for kind, words in packets:
        for k, word in enumerate(words):
            beats.append(Beat(kind, int(k == len(words) - 1), word))
    return beats


def config_packet(config):
    return (m.KIND_CONFIG, [m.config_word(address, data) for address, data in config.writes()])


def shots_packet(shots):
    return (m.KIND_SHOTS, [m.pack_shot(shot) for shot in shots])


def background_packet(records, extra_beats=0):
    words = []
    for record in records:
        words.extend(m.pack_record_beats(record))
    return (m.KIND_BACKGROUND, words + [0] * extra_beats)


def trailers(beats):
    return [m.unpack_trailer(beat.data) for beat in beats if beat.tuser == m.TUSER_TRAILER]


class TileBuses(unittest.TestCase):

    def test_dispatch(self):
        job = Job(0xAB, 0xA0, 0xC3, 5, (1, 2, 3, 4, 5, 6, 7, 0xFFFF))
        beats = m.pack_dispatch(9, job)
        self.assertEqual(beats[0], 0x9AB_A0_C3_A)
        self.assertEqual(beats[1], 0x0002_0001)
        self.assertEqual(beats[4], 0xFFFF_0007)
        self.assertEqual(m.unpack_dispatch(beats), (9, job))

    def test_result(self):
        self.assertEqual(m.pack_result(3, None), [0x3000_0000, 0, 0])
        shot = Shot(0x1234, 0x5678, 0x9AB, 0xCDE, 0xF1)
        self.assertEqual(m.pack_result(15, shot), [0xF800_0000, 0x1234_5678, 0x9ABC_DEF1])


class Stream(unittest.TestCase):

    def setUp(self):
        self.config = corner_config()
        self.corner = Shot(5000, 5000, 100, 100, 255)
        self.line = Shot(6000, 5000, 20, 300, 255)
        self.bg4 = [(0,) * 8] * 4

    def test_register_decode(self):
        config = m.Config()
        config.write(m.ADDR_THR_LOW, 0xABC000FFFFFF)
        config.write(m.ADDR_THR_HIGH, 0x7FFFFF)
        config.write(m.ADDR_PROFILE + 3, 0xFFFF_F123_4567)
        config.write(m.ADDR_SERIF + 7, 0x123_456_789)
        config.write(0x0015, 5)
        config.write(m.ADDR_STEP_SHIFT, 0x3F)
        self.assertEqual(config.thr_low, -1)
        self.assertEqual(config.thr_high, 8388607)
        self.assertEqual(config.profile[3], (0x345, 0x67))
        self.assertEqual(config.serif[7], (0x234, 0x567, 0x89))
        self.assertEqual(config.step_shift, 31)

    def test_normal_frame(self):
        beats = stream(config_packet(self.config), shots_packet([self.corner]),
                       background_packet(self.bg4))
        out = run = m.run_stream(beats)
        self.assertEqual(out[0].data, m.pack_shot(self.corner))
        self.assertEqual(run[-1].tlast, 1)
        trailer = trailers(out)[0]
        self.assertEqual((trailer["flags"], trailer["shots"], trailer["jobs"]), (0, 1, 4))
        self.assertEqual(trailer["added"], len(out) - 2)

    def test_background_errors(self):
        beats = stream(config_packet(self.config),
                       shots_packet([self.corner]), background_packet(self.bg4[:3], 1),
                       shots_packet([self.corner]), background_packet(self.bg4 * 2),
                       shots_packet([self.corner]), background_packet(self.bg4, 1))
        flags = [trailer["flags"] for trailer in trailers(m.run_stream(beats))]
        self.assertEqual(flags, [m.SHORT_BG, m.LONG_BG, 0])

    def test_short_record_is_zero(self):
        ground = [(65535,) * 8] * 4
        full = stream(config_packet(self.config), shots_packet([self.corner]),
                      background_packet(ground[:3] + [(0,) * 8]))
        odd = stream(config_packet(self.config), shots_packet([self.corner]),
                     (m.KIND_BACKGROUND, background_packet(ground)[1][:7]))
        self.assertEqual(m.run_stream(full)[:-1], m.run_stream(odd)[:-1])

    def test_oversize(self):
        beats = stream(config_packet(self.config), shots_packet([self.corner] * 100),
                       background_packet(self.bg4 * 64))
        trailer = trailers(m.run_stream(beats))[0]
        self.assertEqual((trailer["flags"], trailer["shots"], trailer["jobs"]), (m.OVERSIZE, 64, 256))

    def test_oversize_drops_the_rest(self):
        shots = [self.corner] * 63 + [self.line, self.corner, self.line]
        beats = stream(config_packet(self.config), shots_packet(shots),
                       background_packet(self.bg4 * 64))
        trailer = trailers(m.run_stream(beats))[0]
        self.assertEqual((trailer["flags"], trailer["shots"], trailer["jobs"]),
                         (m.OVERSIZE | m.LONG_BG, 64, 254))

    def test_misplaced_packets(self):
        beats = stream(config_packet(self.config),
                       (m.KIND_RESERVED, [1, 2, 3]),
                       shots_packet([self.corner]), config_packet(self.config),
                       background_packet(self.bg4),
                       shots_packet([self.line]), shots_packet([self.line]),
                       background_packet(self.bg4[:2]))
        result = trailers(m.run_stream(beats))
        self.assertEqual([trailer["flags"] for trailer in result],
                         [m.MISSING_BG | m.UNKNOWN_KIND, m.MISSING_BG | m.STRAY_BG, 0])
        self.assertEqual([trailer["jobs"] for trailer in result], [4, 2, 2])

    def test_kind_of_first_beat(self):
        beats = stream(config_packet(self.config), shots_packet([self.corner, self.corner]),
                       background_packet(self.bg4 * 2))
        beats[-3] = beats[-3]._replace(tuser=m.KIND_BACKGROUND)
        self.assertEqual(trailers(m.run_stream(beats))[0]["jobs"], 8)

    def test_count_wrap(self):
        shots = [Shot(1000 + 300 * k, 5000, 100, 100, 255) for k in range(64)]
        head = [config_packet(self.config)]
        for _ in range(3):
            head += [shots_packet(shots[:62]), background_packet(self.bg4 * 62)]
        engine = m.Engine()
        engine.feed(stream(*head, shots_packet(shots[:30]), background_packet(self.bg4 * 30)))
        self.assertEqual(engine.frames[-1].counts[0], 186)
        self.assertEqual(engine.frames[-1].counts[-1], 215)
        engine.feed(stream(shots_packet(shots[:50]), background_packet(self.bg4 * 50)))
        self.assertEqual((engine.frames[-1].counts[0], engine.frames[-1].counts[-1]), (216, 9))


if __name__ == "__main__":
    unittest.main()
