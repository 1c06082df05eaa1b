"""Nampula-DRU model checks"""

import random
import time
import unittest

import dru_model as dru

K_TEST = 1 << 20


def config(number, value):
    return ("depth", (number << 12) | value, 2, 0)


def setup(width, k=K_TEST, disp_min=0, disp_max=4095, direction=0):
    return [
        config(dru.K_LOW, k & 0xFFF),
        config(dru.K_HIGH, k >> 12),
        config(dru.DISP_MIN, disp_min),
        config(dru.DISP_MAX, disp_max),
        config(dru.WIDTH_M1, width - 1),
        config(dru.SHIFT_DIR, direction),
    ]


def depth_frame(rows):
    events = []
    for index, row in enumerate(rows):
        for x, z in enumerate(row):
            events.append(("depth", z, int(index == 0 and x == 0), int(x == len(row) - 1)))
    return events


def flat_frame(frame, row_count, width):
    return depth_frame([[tag(frame, row)] * width for row in range(row_count)])


def tag(frame, row):
    return 1000 + 100 * frame + 10 * row


def flat_depth(z, k=K_TEST):
    return dru.disparity_to_depth(k, dru.depth_to_disparity(k, z))


def lines(count):
    return [("line",)] * count


def row_values(model):
    return [row.depths for row in model.output_rows()]


def flat(frame, row, width):
    return [flat_depth(tag(frame, row))] * width


def pseudo_code_search(row, x, width, disp_min, disp_max, prev, direction):
    sign = -1 if direction else 1

    def clamp_step(d):
        return min(max((16 * x + sign * d + 8) >> 4, 0), width - 1)

    candidates, finals = [], []
    for start in (disp_min, disp_max, prev):
        p = clamp_step(start)
        converged = False
        for _ in range(4):
            d = row[p]
            q = clamp_step(d)
            if not converged and abs(q - p) <= 1:
                converged = True
                candidates.append(d)
            p = q
        finals.append(d)
    return max(candidates) if candidates else max(finals)


class Converters(unittest.TestCase):
    def test_dr4_saturation_on_rounded_quotient(self):
        self.assertEqual(dru.depth_to_disparity(8191, 2), 4095)
        self.assertEqual(dru.disparity_to_depth(589823, 9), 65535)

    def test_depth_to_disparity_edges(self):
        self.assertEqual(dru.depth_to_disparity(8187, 2), 4094)
        self.assertEqual(dru.depth_to_disparity(8189, 2), 4095)
        self.assertEqual(dru.depth_to_disparity(8190, 2), 4095)
        self.assertEqual(dru.depth_to_disparity(8192, 2), 4095)
        self.assertEqual(dru.depth_to_disparity(4095, 1), 4095)
        self.assertEqual(dru.depth_to_disparity(4096, 1), 4095)
        self.assertEqual(dru.depth_to_disparity(5, 2), 3)
        self.assertEqual(dru.depth_to_disparity(3, 2), 2)
        self.assertEqual(dru.depth_to_disparity(1, 3), 0)
        self.assertEqual(dru.depth_to_disparity(0, 1000), 0)
        self.assertEqual(dru.depth_to_disparity((1 << 24) - 1, 65535), 256)

    def test_disparity_to_depth_edges(self):
        self.assertEqual(dru.disparity_to_depth(131067, 2), 65534)
        self.assertEqual(dru.disparity_to_depth(131069, 2), 65535)
        self.assertEqual(dru.disparity_to_depth(131070, 2), 65535)
        self.assertEqual(dru.disparity_to_depth(131071, 2), 65535)
        self.assertEqual(dru.disparity_to_depth(589819, 9), 65535)
        self.assertEqual(dru.disparity_to_depth(589820, 9), 65535)
        self.assertEqual(dru.disparity_to_depth(7, 2), 4)
        self.assertEqual(dru.disparity_to_depth((1 << 24) - 1, 4095), 4097)

    def test_zero_inputs(self):
        self.assertEqual(dru.depth_to_disparity((1 << 24) - 1, 0), 0)
        self.assertEqual(dru.disparity_to_depth((1 << 24) - 1, 0), 0)
        self.assertEqual(dru.depth_to_disparity(0, 0), 0)
        self.assertEqual(dru.disparity_to_depth(0, 0), 0)


class Search(unittest.TestCase):
    DR2_ROW = [800, 80, 400, 1600, 800, 400, 2400, 160, 400, 800, 400, 160, 160, 80, 2400, 80]

    def test_dr2_min_and_max_seeds_kept(self):
        winner, seeds = dru.search_pixel(self.DR2_ROW, 0, 16, 0, 2400, 0, 0)
        self.assertEqual(seeds["min"].positions, [0, 15, 5, 15, 5])
        self.assertEqual(seeds["min"].disparities, [800, 80, 400, 80])
        self.assertFalse(seeds["min"].converged)
        self.assertEqual(seeds["max"].positions, [15, 5, 15, 5, 15])
        self.assertEqual(seeds["max"].disparities, [80, 400, 80, 400])
        self.assertFalse(seeds["max"].converged)
        self.assertEqual(seeds["prev"].disparities, [800, 80, 400, 80])
        self.assertFalse(seeds["prev"].converged)
        self.assertEqual(seeds["prev"].final, 80)
        self.assertEqual(winner, 400)
        self.assertEqual(dru.search_row(self.DR2_ROW, 16, 0, 2400, 0)[0], 400)

    def test_dr3_shift_dir_0_rounds_position_half_up(self):
        self.assertEqual(dru.step(100, 40, 1024, 0), 103)

    def test_dr3_shift_dir_1_rounds_position_half_up(self):
        self.assertEqual(dru.step(100, 40, 1024, 1), 98)

    def test_step_ties_and_clamp(self):
        self.assertEqual(dru.step(0, 8, 16, 0), 1)
        self.assertEqual(dru.step(0, 7, 16, 0), 0)
        self.assertEqual(dru.step(1, 8, 16, 1), 1)
        self.assertEqual(dru.step(1, 9, 16, 1), 0)
        self.assertEqual(dru.step(0, 4095, 16, 1), 0)
        self.assertEqual(dru.step(0, 4095, 16, 0), 15)
        self.assertEqual(dru.step(1023, 4095, 1024, 0), 1023)
        self.assertEqual(dru.step(5, 4095, 1, 1), 0)

    def test_width_1(self):
        for direction in (0, 1):
            self.assertEqual(dru.search_row([77], 1, 0, 4095, direction), [77])
            self.assertEqual(dru.search_row([], 1, 300, 4095, direction), [0])

    def test_width_2(self):
        self.assertEqual(dru.search_row([5, 900], 2, 0, 4095, 0), [900, 900])
        self.assertEqual(dru.search_row([5, 900], 2, 0, 4095, 1), [5, 900])
        self.assertEqual(dru.search_row([900, 5], 2, 0, 0, 0), [900, 5])

    def test_lane_seed_is_winner_four_columns_back(self):
        row = [0, 0, 0, 0, 0, 0, 0, 0, 0]
        winners = dru.search_row(row, 9, 16, 64, 0)
        self.assertEqual(winners, [0] * 9)
        row = self.DR2_ROW
        winners = dru.search_row(row, 16, 0, 2400, 0)
        for x in range(16):
            prev = winners[x - 4] if x >= 4 else 0
            self.assertEqual(dru.search_pixel(row, x, 16, 0, 2400, prev, 0)[0], winners[x])
        two_lanes = dru.search_row(row, 16, 0, 2400, 0, lanes=2)
        for x in range(16):
            prev = two_lanes[x - 2] if x >= 2 else 0
            self.assertEqual(dru.search_pixel(row, x, 16, 0, 2400, prev, 0)[0], two_lanes[x])

    def test_widths_against_pseudo_code(self):
        generator = random.Random(7)
        for width in (1, 2, 3, 4, 5, 16, 1024):
            for direction in (0, 1):
                for _ in range(3 if width == 1024 else 40):
                    row = [generator.choice([0, generator.randrange(4096)]) for _ in range(width)]
                    disp_min = generator.randrange(2048)
                    disp_max = generator.randrange(disp_min, 4096)
                    winners = dru.search_row(row, width, disp_min, disp_max, direction)
                    for x in range(width):
                        prev = winners[x - 4] if x >= 4 else disp_min
                        expected = pseudo_code_search(row, x, width, disp_min, disp_max, prev, direction)
                        self.assertEqual(winners[x], expected, (width, direction, x))
                        traced = dru.search_pixel(row, x, width, disp_min, disp_max, prev, direction)
                        self.assertEqual(traced[0], expected)


class Frames(unittest.TestCase):
    def paired(self, width=4, **settings):
        model = dru.DruModel()
        model.run(setup(width, **settings) + [("frame",)])
        self.assertEqual(model.state, dru.WAIT_DEPTH)
        return model

    def test_output_words_and_markers(self):
        model = self.paired(4)
        words = model.run(flat_frame(0, 2, 4) + [("frame",)] + lines(2))
        value = flat_depth(tag(0, 0))
        self.assertEqual(words[:4], [(value, 1, 0), (value, 0, 0), (value, 0, 0), (value, 0, 1)])
        self.assertEqual([user for _, user, _ in words[4:]], [0, 0, 0, 0])
        self.assertEqual([last for _, _, last in words[4:]], [0, 0, 0, 1])
        self.assertEqual(row_values(model), [flat(0, 0, 4), flat(0, 1, 4)])
        self.assertEqual([(row.color_frame, row.line, row.depth_row) for row in model.output_rows()],
                         [(0, 0, 0), (0, 1, 1)])

    def test_pairing_steps(self):
        model = dru.DruModel()
        model.run(setup(4) + lines(2) + flat_frame(7, 2, 4))
        self.assertEqual(model.state, dru.WAIT_COLOR)
        model.run([("frame_line",)] + flat_frame(8, 1, 4)[1:] + lines(1))
        self.assertEqual(model.state, dru.WAIT_DEPTH)
        model.run([("frame",), ("line",)] + flat_frame(0, 2, 4))
        self.assertEqual(model.state, dru.WAIT_FIRST)
        words = model.run(lines(1) + [("frame_line",)] + lines(1))
        self.assertEqual(model.state, dru.RUN)
        self.assertEqual(len(words), 8)
        self.assertEqual(row_values(model), [flat(0, 0, 4), flat(0, 1, 4)])

    def test_row_padding_and_overlong_row(self):
        model = self.paired(4)
        rows = [[tag(0, 0)] * 2, [tag(0, 1)] * 4 + [tag(0, 2)] * 2]
        model.run(depth_frame(rows) + [("frame",)] + lines(2))
        k = K_TEST
        short = [dru.depth_to_disparity(k, tag(0, 0))] * 2 + [0, 0]
        expected = [dru.disparity_to_depth(k, d) for d in dru.search_row(short, 4, 0, 4095, 0)]
        self.assertEqual(row_values(model), [expected, flat(0, 1, 4)])

    def test_frame_start_closes_open_row(self):
        model = self.paired(4)
        events = flat_frame(0, 1, 4)[:-1] + [("depth", tag(0, 0), 0, 0)]
        events += [("frame",), ("line",)] + flat_frame(1, 1, 4) + [("frame",), ("line",)]
        model.run(events)
        self.assertEqual(row_values(model), [flat(0, 0, 4), flat(1, 0, 4)])

    def test_config_while_unpaired_and_at_frame_start(self):
        model = dru.DruModel()
        model.run([("frame",)] + setup(4, k=1 << 18))
        frame0 = flat_frame(0, 2, 4)
        model.run(frame0[:4] + [config(dru.K_HIGH, 0), config(dru.WIDTH_M1, 5)] + frame0[4:])
        model.run([("frame",)] + lines(2) + flat_frame(1, 1, 6) + [("frame",), ("line",)])
        self.assertEqual(row_values(model), [[flat_depth(tag(0, 0), 1 << 18)] * 4,
                                             [flat_depth(tag(0, 1), 1 << 18)] * 4, [0] * 6])
        self.assertNotEqual(flat_depth(tag(0, 1), 1 << 18), 0)

    def test_case1_extra_depth_rows_dropped(self):
        model = self.paired(4)
        model.run(flat_frame(0, 7, 4) + [("frame",)] + lines(3))
        model.run(flat_frame(1, 3, 4) + [("frame",)] + lines(3))
        model.run(flat_frame(2, 6, 4)[:16] + [("frame",)] + lines(3))
        model.run(flat_frame(2, 6, 4)[16:] + flat_frame(3, 3, 4))
        model.run([("frame",)] + lines(3))
        expected = [flat(frame, row, 4) for frame in range(4) for row in range(3)]
        self.assertEqual(row_values(model), expected)
        self.assertEqual(model.state, dru.RUN)

    def test_case2_reset_between_depth_start_and_color_frame(self):
        model = self.paired(4)
        model.run(flat_frame(0, 2, 4) + [("frame",)] + lines(2))
        model.run(flat_frame(1, 1, 4) + [("reset",)] + setup(4))
        model.run(flat_frame(1, 2, 4)[4:] + [("frame",)] + lines(2))
        self.assertEqual(model.state, dru.WAIT_DEPTH)
        model.run(flat_frame(2, 2, 4) + [("frame",)] + lines(2))
        model.run(flat_frame(3, 2, 4) + [("frame",)] + lines(2))
        expected = [flat(frame, row, 4) for frame in (0, 2, 3) for row in range(2)]
        self.assertEqual(row_values(model), expected)
        self.assertEqual([row.pairing for row in model.output_rows()], [0, 0, 1, 1, 1, 1])
        self.assertEqual([row.color_frame for row in model.output_rows()], [0, 0, 0, 0, 1, 1])

    def test_case2_color_frame_lost_in_reset(self):
        model = self.paired(4)
        model.run(flat_frame(0, 2, 4) + [("frame",)] + lines(2) + [("reset",)] + setup(4))
        model.run(flat_frame(1, 2, 4) + lines(2))
        self.assertEqual(model.state, dru.WAIT_COLOR)
        model.run(flat_frame(2, 2, 4) + [("frame",)] + lines(2))
        model.run(flat_frame(3, 2, 4) + [("frame",)] + lines(2))
        model.run(flat_frame(4, 2, 4) + [("frame",)] + lines(2))
        expected = [flat(frame, row, 4) for frame in (0, 3, 4) for row in range(2)]
        self.assertEqual(row_values(model), expected)

    def test_case3_rows_behind_stall_are_sent(self):
        model = self.paired(4)
        frame0 = flat_frame(0, 3, 4)
        model.run(frame0[:4] + [("frame",)] + lines(3))
        model.run([("frame",)] + frame0[4:] + flat_frame(1, 3, 4))
        model.run(lines(3) + flat_frame(2, 3, 4) + [("frame",)])
        expected = [flat(frame, row, 4) for frame in range(2) for row in range(3)]
        self.assertEqual(row_values(model), expected)
        self.assertFalse(any(row.zero for row in model.output_rows()))

    def test_case4_zero_rows_take_their_own_frame_width(self):
        model = self.paired(4)
        model.run(flat_frame(0, 1, 4) + [("frame",)] + lines(3))
        self.assertEqual(len(model.output_rows()), 1)
        model.run([config(dru.WIDTH_M1, 5)] + flat_frame(1, 1, 6))
        model.run([("frame",)] + lines(2) + flat_frame(2, 1, 6))
        widths = [(row.color_frame, row.width, row.zero) for row in model.output_rows()]
        self.assertEqual(widths, [(0, 4, False), (0, 4, True), (0, 4, True), (1, 6, False), (1, 6, True)])

    def test_zero_width_follows_a_late_depth_frame(self):
        model = self.paired(4)
        model.run(flat_frame(0, 1, 4) + [("frame",)] + lines(1))
        model.run([config(dru.WIDTH_M1, 7), ("frame",)] + lines(3))
        model.run(flat_frame(1, 1, 8) + flat_frame(2, 1, 8))
        widths = [(row.color_frame, row.width, row.zero) for row in model.output_rows()]
        self.assertEqual(widths, [(0, 4, False), (1, 8, False), (1, 8, True), (1, 8, True)])

    def test_repairing_when_depth_stops(self):
        model = self.paired(5, direction=1)
        model.run(flat_frame(0, 2, 5) + [("frame",)] + lines(2))
        model.run(flat_frame(1, 2, 5) + [("frame",)] + lines(2))
        model.run([config(dru.WIDTH_M1, 2), ("frame",)] + lines(2))
        self.assertEqual(len(model.output_rows()), 4)
        self.assertEqual(model.state, dru.RUN)

        words = model.run([("frame_line",)] + lines(2))
        self.assertEqual(model.state, dru.WAIT_COLOR)
        self.assertEqual(words, [(0, 1, 0)] + [(0, 0, 0)] * 3 + [(0, 0, 1)]
                         + [(0, 0, 0)] * 4 + [(0, 0, 1)])

        model.run([("frame",)] + lines(2))
        self.assertEqual(model.state, dru.WAIT_DEPTH)
        model.run(flat_frame(4, 1, 3))
        self.assertEqual(model.state, dru.WAIT_FIRST)
        words = model.run([("frame",)] + lines(1))
        self.assertEqual(words, [(flat_depth(tag(4, 0)), 1, 0), (flat_depth(tag(4, 0)), 0, 0),
                                 (flat_depth(tag(4, 0)), 0, 1)])

    def test_repairing_when_older_requests_wait(self):
        model = self.paired(4)
        model.run(flat_frame(0, 1, 4)[:2] + [("frame",)] + lines(2))
        self.assertEqual(len(model.output_rows()), 0)
        model.run([("frame",)] + lines(1))
        model.run([("frame",)])
        self.assertEqual(model.state, dru.WAIT_COLOR)
        self.assertEqual([(row.color_frame, row.zero) for row in model.output_rows()],
                         [(0, True), (0, True), (1, True)])

    def test_lost_color_frame_repairs(self):
        model = self.paired(4)
        model.run(flat_frame(0, 2, 4) + [("frame",)] + lines(2))
        model.run(flat_frame(1, 2, 4) + [("frame",)] + lines(2))

        # Lose the color_frame of frame 2
        model.run(flat_frame(2, 2, 4) + lines(2))
        self.assertEqual(model.state, dru.RUN)
        model.run(flat_frame(3, 2, 4))
        self.assertEqual(model.state, dru.WAIT_COLOR)

        model.run([("frame",)] + lines(2))
        self.assertEqual(model.state, dru.WAIT_DEPTH)
        model.run(flat_frame(4, 2, 4) + [("frame",)] + lines(2))
        model.run(flat_frame(5, 2, 4) + [("frame",)] + lines(2))
        expected = [flat(0, 0, 4), flat(0, 1, 4), flat(1, 0, 4), flat(1, 1, 4), [0] * 4, [0] * 4,
                    flat(4, 0, 4), flat(4, 1, 4), flat(5, 0, 4), flat(5, 1, 4)]
        self.assertEqual(row_values(model), expected)
        self.assertEqual([(row.pairing, row.color_frame, row.line) for row in model.output_rows()],
                         [(0, 0, 0), (0, 0, 1), (0, 1, 0), (0, 1, 1), (0, 1, 2), (0, 1, 3),
                          (1, 0, 0), (1, 0, 1), (1, 1, 0), (1, 1, 1)])

    def test_lost_first_color_frame_repairs(self):
        model = self.paired(4)
        model.run(flat_frame(0, 2, 4))
        self.assertEqual(model.state, dru.WAIT_FIRST)
        model.run(flat_frame(1, 2, 4))
        self.assertEqual(model.state, dru.WAIT_COLOR)
        model.run([("frame",)] + flat_frame(2, 2, 4) + [("frame",)] + lines(2))
        self.assertEqual(row_values(model), [flat(2, 0, 4), flat(2, 1, 4)])

    def test_repairing_behind_a_held_isp(self):
        model = self.paired(64)
        model.run(flat_frame(0, 1, 64) + [("frame",)] + lines(1))
        self.assertEqual(len(model.output_rows()), 1)

        # Two rows of frame 1 start behind the held ISP, the third finds no bank
        model.run([("isp", 0)] + flat_frame(1, 3, 64) + [("frame",)] + lines(3))
        self.assertEqual((len(model.records), model.outstanding()), (2, 1))
        model.run([config(dru.WIDTH_M1, 23)] + flat_frame(2, 1, 24) + [("frame",)] + lines(2))
        self.assertEqual(model.state, dru.RUN)
        self.assertEqual(len(model.output_rows()), 1)

        # Color frame 3 finds line 2 of frame 1 unanswered and re-pairs
        model.run([("frame_line",)])
        self.assertEqual(model.state, dru.WAIT_COLOR)
        self.assertEqual((len(model.records), model.outstanding()), (4, 1))
        model.run([("frame",)])
        self.assertEqual(model.state, dru.WAIT_COLOR)

        # The ISP takes the searched rows, then the rows of zeros
        model.run([("isp", 1)])
        rows = model.output_rows()[1:]
        self.assertEqual([(row.color_frame, row.line, row.width, row.zero) for row in rows],
                         [(1, 0, 64, False), (1, 1, 64, False), (1, 2, 64, True),
                          (2, 0, 24, True), (2, 1, 24, True)])
        self.assertEqual([row.depths for row in rows[:3]], [flat(1, 0, 64), flat(1, 1, 64), [0] * 64])
        self.assertEqual([user for _, user, _ in model.words[64:]].count(1), 2)

        model.run([("frame",)])
        self.assertEqual(model.state, dru.WAIT_DEPTH)
        model.run(flat_frame(4, 1, 24) + [("frame",)] + lines(1))
        self.assertEqual(row_values(model)[-1], flat(4, 0, 24))

    def test_narrow_row_behind_a_held_isp_raises(self):
        model = self.paired(39)
        model.run([("isp", 0)] + flat_frame(0, 1, 39) + [("frame",)])
        with self.assertRaises(ValueError):
            model.run(lines(1))

    def test_repair_answers_every_request_in_order(self):
        model = self.paired(4)
        model.run(flat_frame(0, 1, 4)[:2] + [("frame",)] + lines(2) + [("frame",)] + lines(3))
        self.assertEqual(model.outstanding(), 5)

        # Re-pair with a line in the same cycle
        words = model.run([("frame_line",)])
        self.assertEqual(model.state, dru.WAIT_COLOR)
        self.assertEqual(model.outstanding(), 0)
        first = [(0, 1, 0)] + [(0, 0, 0)] * 2 + [(0, 0, 1)]
        other = [(0, 0, 0)] * 3 + [(0, 0, 1)]
        self.assertEqual(words, first + other + first + other * 2)
        self.assertEqual([(row.color_frame, row.line, row.zero) for row in model.output_rows()],
                         [(0, 0, True), (0, 1, True), (1, 0, True), (1, 1, True), (1, 2, True)])

    def test_repair_fixes_zero_row_widths(self):
        model = self.paired(4)
        model.run(flat_frame(0, 1, 4) + [("frame",)] + lines(1))
        model.run([config(dru.WIDTH_M1, 7), ("frame",)] + lines(2))
        model.run([("frame",)] + flat_frame(1, 1, 8))
        self.assertEqual(model.state, dru.WAIT_COLOR)
        model.run([("frame",)] + flat_frame(2, 1, 8) + [("frame",)] + lines(1))
        widths = [(row.pairing, row.color_frame, row.width, row.zero) for row in model.output_rows()]
        self.assertEqual(widths, [(0, 0, 4, False), (0, 1, 4, True), (0, 1, 4, True), (1, 0, 8, False)])

    def test_repair_drops_stored_open_and_early_rows(self):
        model = self.paired(4)
        model.run(flat_frame(0, 1, 4) + [("frame",)] + lines(1))
        model.run(flat_frame(1, 2, 4) + [("frame",)] + lines(1))
        model.run(flat_frame(2, 2, 4)[:6])
        self.assertEqual(len(model.stored), 2)
        self.assertIsNotNone(model.open_row)

        # Re-pair on the next frame start, then offer rows ahead of the pairing start
        model.run(flat_frame(3, 1, 4)[:2])
        self.assertEqual(model.state, dru.WAIT_COLOR)
        model.run([("frame",)] + flat_frame(3, 1, 4)[2:] + flat_frame(3, 2, 4)[4:])
        self.assertEqual(model.state, dru.WAIT_DEPTH)

        model.run(flat_frame(5, 1, 4) + [("frame",)] + lines(3) + flat_frame(6, 2, 4))
        model.run([("frame",)] + lines(2))
        expected = [flat(0, 0, 4), flat(1, 0, 4), flat(5, 0, 4), [0] * 4, [0] * 4,
                    flat(6, 0, 4), flat(6, 1, 4)]
        self.assertEqual(row_values(model), expected)

    def test_repair_with_nothing_outstanding_restarts_at_step_1(self):
        model = self.paired(4)
        model.run(flat_frame(0, 1, 4) + [("frame",)] + lines(1) + [("frame",), ("frame",)])
        self.assertEqual(model.state, dru.WAIT_COLOR)
        model.run(flat_frame(1, 1, 4) + [("frame",)] + lines(1))
        self.assertEqual(model.state, dru.WAIT_DEPTH)
        model.run(flat_frame(2, 1, 4) + [("frame",)] + lines(1))
        self.assertEqual(row_values(model), [flat(0, 0, 4), flat(2, 0, 4)])

    def test_request_count_per_color_frame(self):
        model = self.paired(1)
        model.run([("depth", tag(0, 0), 1, 0), ("frame",)] + lines(1) + [("frame",)] + lines(2050))
        self.assertEqual([slot.outstanding for slot in model.slots], [1, 2047])

        # Take one more line once a row of frame 1 has started
        model.run([("depth", tag(0, 0), 0, 1), ("depth", tag(1, 0), 1, 1)] + lines(2))
        self.assertEqual(len(model.output_rows()), 2)
        self.assertEqual([slot.outstanding for slot in model.slots], [0, 2047])
        model.run([("depth", tag(2, 0), 1, 1), ("frame",)] + lines(1))
        rows = model.output_rows()
        self.assertEqual(len(rows), 2050)
        self.assertEqual([row.color_frame for row in rows], [0] + [1] * 2048 + [2])
        self.assertEqual(rows[1].depths, [flat_depth(tag(1, 0))])
        self.assertTrue(all(row.zero for row in rows[2:2049]))
        self.assertEqual(rows[-1].depths, [flat_depth(tag(2, 0))])

    def test_request_limit(self):
        model = self.paired(1)
        model.run([("depth", tag(0, 0), 1, 0), ("frame",)] + lines(2050))
        self.assertEqual(model.outstanding(), 2047)
        model.run([("depth", tag(1, 0), 1, 1)])
        rows = model.output_rows()
        self.assertEqual(len(rows), 2047)
        self.assertEqual(rows[0].depths, [flat_depth(tag(0, 0))])
        self.assertTrue(all(row.zero for row in rows[1:]))
        model.run(lines(3) + [("frame",)] + lines(1))
        self.assertEqual(len(model.output_rows()), 2051)

    def test_frame_widths_and_directions(self):
        generator = random.Random(11)
        for width in (1, 2, 3, 4, 5, 1024):
            for direction in (0, 1):
                model = self.paired(width, k=0x3FFFFF, disp_min=32, disp_max=3000, direction=direction)
                depth = [[generator.choice([0, generator.randrange(1024, 65536)]) for _ in range(width)]
                         for _ in range(2)]
                model.run(depth_frame(depth) + [("frame",)] + lines(2))
                expected = []
                for row in depth:
                    disparities = [dru.depth_to_disparity(0x3FFFFF, z) for z in row]
                    winners = dru.search_row(disparities, width, 32, 3000, direction)
                    expected.append([dru.disparity_to_depth(0x3FFFFF, d) for d in winners])
                self.assertEqual(row_values(model), expected, (width, direction))
                markers = [(user, last) for _, user, last in model.words]
                self.assertEqual(markers[0][0], 1)
                self.assertEqual(sum(user for user, _ in markers), 1)
                self.assertEqual([index for index, (_, last) in enumerate(markers) if last],
                                 [width - 1, 2 * width - 1])

    def test_bad_events_raise(self):
        model = dru.DruModel()
        with self.assertRaises(ValueError):
            model.run([("pulse",)])
        with self.assertRaises(ValueError):
            model.run([("depth", 1 << 16, 0, 0)])
        with self.assertRaises(ValueError):
            model.run([("isp", 2)])

    def test_speed_640_by_16(self):
        generator = random.Random(3)
        depth = [[generator.randrange(65536) for _ in range(640)] for _ in range(16)]
        model = self.paired(640, k=0x3FFFFF)
        begin = time.perf_counter()
        words = model.run(depth_frame(depth) + [("frame",)] + lines(16))
        seconds = time.perf_counter() - begin
        print(f"\n640 x 16 frame: {seconds:.3f} s", end=" ")
        self.assertEqual(len(words), 640 * 16)
        self.assertLess(seconds, 1.0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
