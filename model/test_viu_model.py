# Glaslyn-VIU reference model tests

import math
import random
import unittest
from fractions import Fraction

from viu_model import (
    ACCESS_CYCLES, APB_PERIOD, COLUMNS, COMMIT, COMMIT_DELAY, DEPTH_TOL, DROPPED_LOAD, EARLY_TUSER, EMPTY,
    FACTOR_START, FACTOR_STEP, ID, OFF_SLOT, OUTPUT_COLUMNS, RECIPROCAL, RESET_CONFIG, STATUS, TLAST_ERRORS, Config,
    ModelError, Operation, Pixel, Target, Viu, accumulator, blend, factor, merge, normalize, pack_pixel, position,
    render_line, splat, unpack_output, view1_factor)


LINE_CYCLES = 8224

# Frame start that a COMMIT written by cycle 200 reaches
FIRST_FRAME = COMMIT_DELAY + 200


def output_cycle(start, column):
    return start + 2 * (column + 128) + 280


def empty_views():
    return [None] * COLUMNS, [None] * COLUMNS


def grey(level, disparity):
    return Pixel(pack_pixel(level, level, level, disparity))


def line_stimulus(start, view0, view1, user=True):
    stimulus = {}
    for column in range(COLUMNS):
        last = column == COLUMNS - 1
        pixel0 = view0[column]
        pixel1 = view1[column]
        if pixel0 is not None:
            pixel0 = Pixel(pixel0.data, user and column == 0, last)
            stimulus[start + 2 * column] = (pixel0, None)
        if pixel1 is not None:
            stimulus[start + 2 * column + 1] = (None, Pixel(pixel1.data, False, last))
    return stimulus


def full_line(seed, disparity_limit=2048):
    generator = random.Random(seed)
    view0, view1 = empty_views()
    for column in range(COLUMNS):
        view0[column] = Pixel(pack_pixel(generator.randrange(1024), generator.randrange(1024),
                                         generator.randrange(1024), generator.randrange(disparity_limit + 1)))
        view1[column] = Pixel(pack_pixel(generator.randrange(1024), generator.randrange(1024),
                                         generator.randrange(1024), generator.randrange(disparity_limit + 1)))
    return view0, view1


def run_model(stimulus, operations, end, load_dropped=False):
    model = Viu(load_dropped)
    result = model.run(stimulus, operations + [Operation(end, 'end')])
    return model, result


def target_weights(targets):
    return [(target.column, target.weight) for target in targets]


class ReciprocalTest(unittest.TestCase):
    def test_table_is_rounded_reciprocal(self):
        self.assertEqual(len(RECIPROCAL), 128)
        self.assertEqual(RECIPROCAL[0], 0)
        for weight in range(1, 128):
            exact = Fraction(1 << 18, weight)
            self.assertEqual(RECIPROCAL[weight], int(exact + Fraction(1, 2)), weight)
            self.assertLess(RECIPROCAL[weight], 1 << 19)

    def test_full_weight_splat_returns_every_colour(self):
        for colour in range(1024):
            target = splat(0, 1000, Pixel(pack_pixel(colour, colour, colour, 0)), RESET_CONFIG)[0]
            self.assertEqual(target.weight, 16)
            entry = merge(EMPTY, target, 16)
            self.assertEqual(entry[1], 16)
            self.assertEqual(normalize(entry[2], entry[1]), colour)

    def test_every_weight_returns_an_exact_sum(self):
        for weight in range(1, 128):
            for colour in range(1024):
                if weight * colour % 4 == 0:
                    self.assertEqual(normalize(weight * colour // 4, weight), colour, (weight, colour))

    def test_rounds_half_up(self):
        self.assertEqual(normalize(1, 16), 0)
        self.assertEqual(normalize(2, 16), 1)
        self.assertEqual(normalize(6, 16), 2)
        self.assertEqual(normalize(10, 16), 3)

    def test_saturates_at_1023(self):
        self.assertEqual(normalize(32767, 1), 1023)
        self.assertEqual(normalize(32767, 127), 1023)
        for weight in range(1, 128):
            self.assertLessEqual(normalize(weight * 1023 // 4, weight), 1023)


class FullWeightLineTest(unittest.TestCase):
    def test_single_splats_come_out_exactly(self):
        view0, view1 = empty_views()
        colours = [0, 1, 512, 1023]
        for index, colour in enumerate(colours):
            view0[1000 + 8 * index] = Pixel(pack_pixel(colour, 1023 - colour, colour, 0))
            view1[2000 + 8 * index] = Pixel(pack_pixel(colour, colour, 1023 - colour, 0))
        outputs = render_line(RESET_CONFIG, view0, view1)
        for index, colour in enumerate(colours):
            self.assertEqual(unpack_output(outputs[1000 + 8 * index - 128]), ((colour, 1023 - colour, colour), 1))
            self.assertEqual(unpack_output(outputs[2000 + 8 * index - 128]), ((colour, colour, 1023 - colour), 2))


class MeetTest(unittest.TestCase):
    def assert_meets(self, config, column0, disparity):
        column1 = column0 - disparity // 16
        self.assertEqual(position(0, column0, disparity, config), position(1, column1, disparity, config),
                         (config, column0, disparity))

    def test_constant_factors(self):
        for amount in (0, 64, 128, 255):
            config = Config(amount, 0, 16)
            for disparity in range(0, 2049, 16):
                for column in (700, 2000, 3900):
                    self.assert_meets(config, column, disparity)

    def test_ramp_of_the_second_review(self):
        config = Config(0, 16, 16)
        self.assertEqual(position(0, 2048, 2048, config), 1984 * 16)
        self.assertEqual(position(1, 1920, 2048, config), 1984 * 16)
        for column in range(300, 4096, 37):
            for disparity in range(0, 2049, 16):
                self.assert_meets(config, column, disparity)

    def test_random_ramps_with_saturation(self):
        generator = random.Random(5)
        for _ in range(300):
            config = Config(generator.randrange(256), generator.randrange(1 << 16), 16)
            disparity = 16 * generator.randrange(129)
            self.assert_meets(config, generator.randrange(128, 4096), disparity)

    def test_point_lands_on_one_output_column(self):
        for amount in (0, 64, 128, 255):
            config = Config(amount, 0, 16)
            view0, view1 = empty_views()
            view0[2000] = grey(400, 48 * 16)
            view1[2000 - 48] = grey(800, 48 * 16)
            outputs = render_line(config, view0, view1)
            flags = [unpack_output(data)[1] for data in outputs]
            both = [column for column, flag in enumerate(flags) if flag == 0]
            self.assertTrue(both, amount)
            self.assertNotIn(1, flags)
            self.assertNotIn(2, flags)


class WeightTest(unittest.TestCase):
    def test_no_target_has_weight_zero(self):
        generator = random.Random(2)
        for _ in range(4000):
            config = Config(generator.randrange(256), generator.randrange(1 << 16), 16)
            view = generator.randrange(2)
            column = generator.randrange(COLUMNS)
            pixel = Pixel(pack_pixel(1, 2, 3, generator.randrange(4096)))
            targets = splat(view, column, pixel, config)
            for target in targets:
                self.assertGreaterEqual(target.weight, 1)
            place = position(view, column, min(pixel.disparity, 2048), config)
            if 128 * 16 <= place < 3967 * 16:
                self.assertEqual(sum(target.weight for target in targets), 16)

    def test_integer_shift_at_the_right_edge_of_a_nearer_object(self):
        view0, view1 = empty_views()
        for column in range(900, 1100):
            view0[column] = grey(100, 0)
        for column in range(1000, 1010):
            view0[column] = grey(900, 640)
        outputs = render_line(RESET_CONFIG, view0, view1)
        self.assertEqual(target_weights(splat(0, 1009, view0[1009], RESET_CONFIG)), [(989, 16)])
        self.assertEqual(unpack_output(outputs[989 - 128]), ((900, 900, 900), 1))
        self.assertEqual(unpack_output(outputs[990 - 128]), ((100, 100, 100), 1))

    def test_full_disparity_at_factor_zero_stays_in_the_window(self):
        config = Config(0, 0, 16)
        targets = splat(1, 2000, grey(5, 2048), config)
        self.assertEqual(target_weights(targets), [(2128, 16)])


class DepthTest(unittest.TestCase):
    def target(self, disparity, weight=16, colour=40):
        return Target(1000, weight, disparity, colour, colour, colour)

    def test_empty_entry_takes_the_splat(self):
        self.assertEqual(merge((4000, 0, 0, 0, 0), self.target(3), 16), (3, 16, 40, 40, 40))

    def test_nearer_splat_replaces(self):
        entry = (100, 20, 7, 7, 7)
        self.assertEqual(merge(entry, self.target(117), 16), (117, 16, 40, 40, 40))
        self.assertEqual(merge(entry, self.target(116), 16), (116, 36, 47, 47, 47))

    def test_farther_splat_is_discarded(self):
        entry = (100, 20, 7, 7, 7)
        self.assertEqual(merge(entry, self.target(83), 16), entry)
        self.assertEqual(merge(entry, self.target(84), 16), (100, 36, 47, 47, 47))

    def test_accumulation_keeps_the_larger_disparity(self):
        entry = (100, 20, 7, 7, 7)
        self.assertEqual(merge(entry, self.target(90), 16)[0], 100)
        self.assertEqual(merge(entry, self.target(110), 16)[0], 110)

    def test_weight_past_127_is_dropped(self):
        self.assertEqual(merge((100, 120, 7, 7, 7), self.target(100, 8), 16), (100, 120, 7, 7, 7))
        self.assertEqual(merge((100, 119, 7, 7, 7), self.target(100, 8), 16), (100, 127, 47, 47, 47))

    def test_nearer_splat_replaces_a_full_entry(self):
        self.assertEqual(merge((100, 127, 7, 7, 7), self.target(200, 8), 16), (200, 8, 40, 40, 40))

    def test_tolerance_comes_from_the_configuration(self):
        view0, view1 = empty_views()
        view0[1000] = grey(200, 0)
        view0[1001] = grey(600, 32)
        loose = render_line(Config(128, 0, 32), view0, view1)
        tight = render_line(Config(128, 0, 31), view0, view1)
        self.assertEqual(unpack_output(loose[1000 - 128]), ((400, 400, 400), 1))
        self.assertEqual(unpack_output(tight[1000 - 128]), ((600, 600, 600), 1))


class FactorTest(unittest.TestCase):
    def test_full_line_ramp_saturates_at_the_top(self):
        config = Config(0, 17, 16)
        self.assertEqual(factor(config, 0), 0)
        self.assertEqual(factor(config, 3839), 254)
        self.assertEqual(factor(config, 3840), 255)
        self.assertEqual(factor(config, 4095), 255)

    def test_falling_ramp_saturates_at_the_bottom(self):
        config = Config(255, 0x10000 - 17, 16)
        self.assertEqual(factor(config, 0), 255)
        self.assertEqual(factor(config, 1), 254)
        self.assertEqual(factor(config, 3840), 0)
        self.assertEqual(factor(config, 3841), 0)
        self.assertEqual(factor(config, 4095), 0)

    def test_extreme_steps_do_not_wrap(self):
        self.assertEqual(accumulator(Config(255, 0x8000, 16), 4095), 65280 - 32768 * 4095)
        for column in range(2, COLUMNS):
            self.assertEqual(factor(Config(255, 0x8000, 16), column), 0)
            self.assertEqual(factor(Config(0, 0x7FFF, 16), column), 255)

    def test_view1_factor_saturates(self):
        self.assertEqual(view1_factor(Config(255, 0x7FFF, 16), 4095, 2048), 255)
        self.assertEqual(view1_factor(Config(0, 0x8000, 16), 4095, 2048), 0)
        self.assertEqual(view1_factor(Config(250, 0x0100, 16), 10, 2048), 255)
        self.assertEqual(view1_factor(Config(5, 0xFF00, 16), 0, 2048), 0)

    def test_view1_factor_is_the_factor_at_the_view0_column(self):
        generator = random.Random(11)
        for _ in range(2000):
            config = Config(generator.randrange(256), generator.randrange(1 << 16), 16)
            column = generator.randrange(COLUMNS - 128)
            shift = generator.randrange(129)
            self.assertEqual(view1_factor(config, column, 16 * shift), factor(config, column + shift))


class SplatTest(unittest.TestCase):
    def test_disparity_clamps_at_128_columns(self):
        config = Config(0, 0, 16)
        self.assertEqual(splat(1, 1000, grey(9, 4095), config), splat(1, 1000, grey(9, 2048), config))
        self.assertEqual(splat(1, 1000, grey(9, 4095), config)[0].disparity, 2048)

    def test_targets_outside_the_readout_are_discarded(self):
        self.assertEqual(target_weights(splat(0, 128, grey(9, 8), RESET_CONFIG)), [(128, 12)])
        self.assertEqual(target_weights(splat(0, 3968, grey(9, 8), RESET_CONFIG)), [(3967, 4)])
        self.assertEqual(splat(0, 127, grey(9, 0), RESET_CONFIG), [])
        self.assertEqual(splat(0, 3968, grey(9, 0), RESET_CONFIG), [])

    def test_weighted_colours_are_truncated(self):
        targets = splat(0, 1000, Pixel(pack_pixel(1023, 1, 7, 2)), RESET_CONFIG)
        self.assertEqual([(target.column, target.weight, target.red, target.green, target.blue)
                          for target in targets], [(999, 1, 255, 0, 1), (1000, 15, 3836, 3, 26)])


class BlendTest(unittest.TestCase):
    def test_mix_by_the_factor(self):
        entry0 = (0, 16, 1600, 1600, 1600)
        entry1 = (0, 16, 3200, 3200, 3200)
        self.assertEqual(blend(entry0, entry1, 0, (0, 0, 0)), ((400, 400, 400), 0))
        self.assertEqual(blend(entry0, entry1, 64, (0, 0, 0)), ((500, 500, 500), 0))
        self.assertEqual(blend(entry0, entry1, 255, (0, 0, 0)), ((798, 798, 798), 0))
        self.assertEqual(blend(entry0, (0, 16, 3201, 3202, 3203), 128, (0, 0, 0)), ((600, 601, 601), 0))

    def test_fill_flags_and_repeat(self):
        view0, view1 = empty_views()
        view0[1000] = grey(300, 0)
        view1[1000] = grey(500, 0)
        view0[1001] = grey(310, 0)
        view1[1002] = grey(520, 0)
        outputs = render_line(RESET_CONFIG, view0, view1)
        self.assertEqual(unpack_output(outputs[0]), ((0, 0, 0), 3))
        self.assertEqual(unpack_output(outputs[1000 - 128]), ((400, 400, 400), 0))
        self.assertEqual(unpack_output(outputs[1001 - 128]), ((310, 310, 310), 1))
        self.assertEqual(unpack_output(outputs[1002 - 128]), ((520, 520, 520), 2))
        self.assertEqual(unpack_output(outputs[1003 - 128]), ((520, 520, 520), 3))
        self.assertEqual(unpack_output(outputs[-1]), ((520, 520, 520), 3))


class TimebaseTest(unittest.TestCase):
    def test_output_cycles_and_markers(self):
        view0, view1 = full_line(3)
        start = 300
        stimulus = line_stimulus(start, view0, view1)
        stimulus.update(line_stimulus(start + LINE_CYCLES, view0, view1, user=False))
        model, result = run_model(stimulus, [], start + 2 * LINE_CYCLES)
        self.assertEqual(len(result.beats), 2 * OUTPUT_COLUMNS)
        expected = render_line(RESET_CONFIG, view0, view1)
        for index, beat in enumerate(result.beats):
            line, column = divmod(index, OUTPUT_COLUMNS)
            self.assertEqual(beat.cycle, start + line * LINE_CYCLES + 2 * (column + 128) + 280)
            self.assertEqual(beat.user, index == 0)
            self.assertEqual(beat.last, column == OUTPUT_COLUMNS - 1)
            self.assertEqual(beat.data, expected[column])
        self.assertEqual((model.off_slot, model.tlast_errors, model.early_tuser), (0, 0, 0))

    def test_off_slot_pixels_are_dropped_and_counted(self):
        view0, view1 = full_line(4)
        start = 300
        stimulus = line_stimulus(start, view0, view1)
        stimulus[start + 2 * 500] = (stimulus[start + 2 * 500][0], view1[500])
        del stimulus[start + 2 * 500 + 1]
        stimulus[start + 2 * 600 + 1] = (view0[600], view1[600])
        del stimulus[start + 2 * 600]
        stimulus[start + 8192 + 5] = (grey(1, 0), None)
        stimulus[start + LINE_CYCLES + 3] = (None, grey(1, 0))
        stimulus[start - 50] = (grey(1, 0), grey(1, 0))
        model, result = run_model(stimulus, [], start + LINE_CYCLES + 10)
        self.assertEqual(model.off_slot, 4)
        view1[500] = None
        view0[600] = None
        expected = render_line(RESET_CONFIG, view0, view1)
        self.assertEqual([beat.data for beat in result.beats], expected)

    def test_missing_and_early_tlast(self):
        view0, view1 = full_line(5)
        start = 300
        stimulus = line_stimulus(start, view0, view1)
        stimulus[start + 2 * 4095] = (Pixel(view0[4095].data), None)
        stimulus[start + 2 * 77 + 1] = (None, Pixel(view1[77].data, last=True))
        model, result = run_model(stimulus, [], start + LINE_CYCLES)
        self.assertEqual(model.tlast_errors, 2)
        self.assertEqual([beat.data for beat in result.beats], render_line(RESET_CONFIG, view0, view1))

    def test_missing_columns_contribute_nothing(self):
        view0, view1 = empty_views()
        view0[0] = grey(0, 0)
        for column in range(990, 1010):
            view0[column] = grey(column - 900, 0)
        start = 300
        stimulus = line_stimulus(start, view0, view1)
        for column in range(999, 1003):
            del stimulus[start + 2 * column]
        model, result = run_model(stimulus, [], start + LINE_CYCLES)
        self.assertEqual(model.off_slot, 0)
        colours = [unpack_output(beat.data) for beat in result.beats[990 - 128:1004 - 128]]
        expected = [((level, level, level), 1) for level in range(90, 99)]
        expected += [((98, 98, 98), 3)] * 4 + [((103, 103, 103), 1)]
        self.assertEqual(colours, expected)

    def test_early_tuser_in_column_1(self):
        view0, view1 = full_line(7)
        start = 300
        stimulus = line_stimulus(start, view0, view1)
        stimulus[start + 2] = (Pixel(view0[1].data, True), None)
        model, result = run_model(stimulus, [], start + LINE_CYCLES)
        self.assertEqual(model.early_tuser, 1)
        self.assertEqual(len(result.beats), OUTPUT_COLUMNS)
        self.assertEqual({unpack_output(beat.data)[1] for beat in result.beats}, {3})

    def test_early_tuser_empties_the_rest_and_waits(self):
        view0, view1 = full_line(7)
        start = 300
        stimulus = line_stimulus(start, view0, view1)
        restart = start + 2 * 2000
        stimulus.update(line_stimulus(restart, view0, view1))
        after = start + LINE_CYCLES + 40
        stimulus.update({cycle: value for cycle, value in line_stimulus(after, view0, view1, user=False).items()
                         if cycle < after + 400})
        frame = after + 600
        stimulus.update(line_stimulus(frame, view0, view1))
        model, result = run_model(stimulus, [], frame + LINE_CYCLES)
        self.assertEqual(model.early_tuser, 1)
        self.assertEqual(model.off_slot, 0)
        self.assertEqual(model.frame_count, 2)
        self.assertEqual(len(result.beats), 2 * OUTPUT_COLUMNS)
        kept0 = view0[:2000] + [None] * (COLUMNS - 2000)
        kept1 = view1[:2000] + [None] * (COLUMNS - 2000)
        self.assertEqual([beat.data for beat in result.beats[:OUTPUT_COLUMNS]],
                         render_line(RESET_CONFIG, kept0, kept1))
        self.assertEqual(result.beats[OUTPUT_COLUMNS].cycle, output_cycle(frame, 0))
        self.assertTrue(result.beats[OUTPUT_COLUMNS].user)

    def test_line_starts_after_the_minimum_blanking(self):
        view0, view1 = full_line(8)
        start = 300
        stimulus = line_stimulus(start, view0, view1)
        stimulus.update(line_stimulus(start + LINE_CYCLES, view0, view1, user=False))
        model, result = run_model(stimulus, [], start + 3 * LINE_CYCLES)
        self.assertEqual(len(result.beats), 2 * OUTPUT_COLUMNS)
        self.assertEqual(result.beats[OUTPUT_COLUMNS].cycle, output_cycle(start + LINE_CYCLES, 0))
        self.assertEqual(model.off_slot, 0)

    def test_pixels_in_the_flush_start_no_line(self):
        view0, view1 = full_line(8)
        start = 300
        stimulus = line_stimulus(start, view0, view1)
        stimulus.update(line_stimulus(start + LINE_CYCLES - 2, view0, view1, user=False))
        model, result = run_model(stimulus, [], start + 3 * LINE_CYCLES)
        self.assertEqual(model.off_slot, 2)
        self.assertEqual(result.beats[OUTPUT_COLUMNS].cycle, output_cycle(start + LINE_CYCLES, 0))
        shifted0 = view0[1:] + [None]
        shifted1 = view1[1:] + [None]
        self.assertEqual([beat.data for beat in result.beats[OUTPUT_COLUMNS:]],
                         render_line(RESET_CONFIG, shifted0, shifted1))


class ResetTest(unittest.TestCase):
    def test_core_reset_cuts_the_line_and_resumes_at_the_next_frame(self):
        view0, view1 = full_line(9)
        start = 300
        stimulus = line_stimulus(start, view0, view1)
        second = start + LINE_CYCLES + 100
        stimulus.update(line_stimulus(second, view0, view1))
        reset = start + 3000
        model, result = run_model(stimulus, [Operation(reset, 'core_reset', length=8)], second + LINE_CYCLES)
        first = [beat for beat in result.beats if beat.cycle < second]
        self.assertTrue(first)
        self.assertEqual(first[-1].cycle, reset if (reset - start) % 2 == 0 else reset - 1)
        later = [beat for beat in result.beats if beat.cycle > reset]
        self.assertEqual(len(later), OUTPUT_COLUMNS)
        self.assertEqual(later[0].cycle, output_cycle(second, 0))

    def test_tuser_soon_after_a_core_reset(self):
        view0, view1 = full_line(10)
        reset = 1000
        release = reset + 8
        for delay, beats in ((63, 0), (100, OUTPUT_COLUMNS)):
            stimulus = line_stimulus(release + delay, view0, view1)
            model, result = run_model(stimulus, [Operation(reset, 'core_reset', length=8)],
                                      release + delay + LINE_CYCLES)
            self.assertEqual(len(result.beats), beats, delay)
        with self.assertRaises(ModelError):
            run_model(line_stimulus(release + 64, view0, view1), [Operation(reset, 'core_reset', length=8)],
                      release + 64 + LINE_CYCLES)

    def test_core_reset_reloads_the_committed_set(self):
        view0, view1 = full_line(12)
        config = Config(30, 0x0040, 0x100)
        first = FIRST_FRAME
        second = first + LINE_CYCLES + 200
        stimulus = line_stimulus(first, view0, view1)
        stimulus.update(line_stimulus(second, view0, view1))
        operations = commit_operations(20, config) + [Operation(first + 3000, 'core_reset', length=8)]
        model, result = run_model(stimulus, operations, second + LINE_CYCLES)
        self.assertEqual([frame[1] for frame in result.frames], [config, config])
        self.assertEqual(model.frame_count, 1)
        self.assertEqual([beat.data for beat in result.beats if beat.cycle > second],
                         render_line(config, view0, view1))

    def test_apb_reset_keeps_the_active_set(self):
        view0, view1 = full_line(13)
        old = Config(30, 0x0040, 0x100)
        new = Config(200, 0xFF00, 0x004)
        first = FIRST_FRAME
        second = first + LINE_CYCLES
        stimulus = line_stimulus(first, view0, view1)
        stimulus.update(line_stimulus(second, view0, view1))
        operations = commit_operations(20, old) + [Operation(first + 1000, 'apb_reset', length=4),
                                                   Operation(first + 1030, 'read', FACTOR_START)]
        model, result = run_model(stimulus, operations, second + 100)
        self.assertEqual([frame[1] for frame in result.frames], [old, old])
        self.assertEqual(result.reads[0].value, 0x80)
        self.assertEqual(result.choices, [])

        operations = commit_operations(20, old) + commit_operations(first + 1000, new)
        operations.append(Operation(second - 3, 'apb_reset', length=4))
        outcomes = []
        for load_dropped in (False, True):
            model, result = run_model(stimulus, operations, second + 100, load_dropped)
            self.assertEqual(result.choices, [second])
            outcomes.append(result.frames[1][1])
        self.assertEqual(outcomes, [old, new])

    def test_dropped_set_never_loads_after_the_limit(self):
        view0, view1 = full_line(13)
        old = Config(30, 0x0040, 0x100)
        new = Config(200, 0xFF00, 0x004)
        first = FIRST_FRAME
        second = first + LINE_CYCLES
        stimulus = line_stimulus(first, view0, view1)
        stimulus.update(line_stimulus(second, view0, view1))
        operations = commit_operations(20, old) + commit_operations(first + 1000, new)
        limit = math.ceil(APB_PERIOD) + 1 + DROPPED_LOAD
        for before, choices in ((limit, [second]), (limit + 1, [])):
            reset = [Operation(second - before, 'apb_reset', length=4)]
            for load_dropped in (False, True):
                model, result = run_model(stimulus, operations + reset, second + 100, load_dropped)
                self.assertEqual(result.choices, choices, before)
                if not choices:
                    self.assertEqual(result.frames[1][1], old)

    def test_status_waits_for_the_end_of_a_long_apb_reset(self):
        starts = [200 + LINE_CYCLES * index for index in range(4)]
        stimulus = frame_stimulus(starts)
        stimulus[starts[1] + 11] = (grey(1, 0), stimulus[starts[1] + 11][1])
        stimulus[starts[2] + 11] = (grey(1, 0), stimulus[starts[2] + 11][1])
        reset = starts[0] + 1000
        length = int((starts[2] + 1000 - reset) / APB_PERIOD)
        operations = [Operation(reset, 'apb_reset', length=length),
                      Operation(starts[2] + 1500, 'read', STATUS), Operation(starts[2] + 1530, 'read', OFF_SLOT),
                      Operation(starts[3] + 300, 'read', STATUS), Operation(starts[3] + 330, 'read', OFF_SLOT)]
        model, result = run_model(stimulus, operations, starts[3] + 400)
        self.assertEqual([read.value for read in result.reads], [0x20000, 0, 0x40000, 2])
        with self.assertRaises(ModelError):
            run_model(stimulus, operations[:1] + [Operation(starts[2] + 1030, 'read', STATUS)], starts[3])


def commit_operations(cycle, config, select=1):
    return [Operation(cycle, 'write', FACTOR_START, config.start),
            Operation(cycle + 30, 'write', FACTOR_STEP, config.step),
            Operation(cycle + 60, 'write', DEPTH_TOL, config.tolerance),
            Operation(cycle + 90, 'write', COMMIT, 1, select)]


def frame_stimulus(starts, seed=14):
    view0, view1 = full_line(seed)
    stimulus = {}
    for start in starts:
        stimulus.update(line_stimulus(start, view0, view1))
    return stimulus


class CommitTest(unittest.TestCase):
    def test_commit_applies_from_the_delay_on(self):
        config = Config(1, 2, 3)
        stimulus = frame_stimulus([FIRST_FRAME, FIRST_FRAME + LINE_CYCLES])
        model, result = run_model(stimulus, commit_operations(100, config), FIRST_FRAME + LINE_CYCLES + 10)
        self.assertEqual([frame[1] for frame in result.frames], [config, config])

    def test_frame_start_in_the_uncertain_window_is_refused(self):
        stimulus = frame_stimulus([2000])
        with self.assertRaises(ModelError):
            run_model(stimulus, commit_operations(100, Config(1, 2, 3)), 2100)

    def test_written_but_uncommitted_value_is_not_used(self):
        config = Config(10, 0x20, 0x10)
        first = 200
        stimulus = frame_stimulus([first, first + LINE_CYCLES])
        operations = [Operation(20, 'write', FACTOR_START, 10)]
        operations += [Operation(first + 200, 'write', FACTOR_STEP, 0x20),
                       Operation(first + 230, 'write', COMMIT, 1, 0xF)]
        model, result = run_model(stimulus, operations, first + LINE_CYCLES + 10)
        self.assertEqual([frame[1] for frame in result.frames], [RESET_CONFIG, config])

    def test_commit_while_pending_keeps_its_own_values(self):
        set_a = Config(10, 0x20, 0x10)
        set_b = Config(90, 0x30, 0x40)
        first = 200
        starts = [first, first + LINE_CYCLES, first + 2 * LINE_CYCLES]
        stimulus = frame_stimulus(starts)
        operations = commit_operations(first + 200, set_a) + commit_operations(first + 400, set_b)
        operations += [Operation(first + 520, 'write', FACTOR_START, 200),
                       Operation(first + 550, 'read', STATUS, mask=1),
                       Operation(first + LINE_CYCLES + 300, 'read', STATUS, mask=1),
                       Operation(first + 2 * LINE_CYCLES + 300, 'read', STATUS, mask=1),
                       Operation(first + 2 * LINE_CYCLES + 330, 'read', FACTOR_START)]
        model, result = run_model(stimulus, operations, starts[-1] + 400)
        self.assertEqual([frame[1] for frame in result.frames], [RESET_CONFIG, set_a, set_b])
        self.assertEqual([read.value for read in result.reads], [1, 1, 0, 200])

    def test_status_copies_follow_the_frame_start(self):
        first = 200
        starts = [first, first + LINE_CYCLES + 50]
        stimulus = frame_stimulus(starts)
        stimulus[first + 11] = (grey(1, 0), stimulus[first + 11][1])
        operations = [Operation(first + 1000, 'read', STATUS), Operation(first + 1030, 'read', OFF_SLOT),
                      Operation(starts[1] + 1000, 'read', STATUS), Operation(starts[1] + 1030, 'read', OFF_SLOT)]
        model, result = run_model(stimulus, operations, starts[1] + 1100)
        self.assertEqual([read.value for read in result.reads], [0x10000, 0, 0x20000, 1])
        with self.assertRaises(ModelError):
            run_model(stimulus, [Operation(starts[1] + 20, 'read', OFF_SLOT)], starts[1] + 100)


class RegisterTest(unittest.TestCase):
    def read_all(self, operations, cycle):
        addresses = [ID, FACTOR_START, FACTOR_STEP, DEPTH_TOL, COMMIT, STATUS, OFF_SLOT, TLAST_ERRORS,
                     EARLY_TUSER, 0x024, 0xFFC]
        reads = [Operation(cycle + 30 * index, 'read', address) for index, address in enumerate(addresses)]
        model, result = run_model({}, operations + reads, cycle + 30 * len(addresses))
        return [(read.value, read.error) for read in result.reads]

    def test_reset_values(self):
        values = self.read_all([], 10)
        self.assertEqual(values, [(0x56495501, False), (0x80, False), (0, False), (0x10, False), (0, False),
                                  (0, False), (0, False), (0, False), (0, False), (0, True), (0, True)])

    def test_writes_keep_their_fields_only(self):
        operations = [Operation(10 + 30 * index, 'write', address, 0xFFFFFFFF)
                      for index, address in enumerate([ID, FACTOR_START, FACTOR_STEP, DEPTH_TOL, STATUS,
                                                       OFF_SLOT, 0x024])]
        values = self.read_all(operations, 300)
        self.assertEqual([value for value, error in values[:9]],
                         [0x56495501, 0xFF, 0xFFFF, 0xFFF, 0, 0, 0, 0, 0])

    def test_low_address_bits_are_ignored(self):
        operations = [Operation(10, 'write', FACTOR_STEP + 3, 0x1234), Operation(40, 'read', FACTOR_STEP + 2)]
        model, result = run_model({}, operations, 100)
        self.assertEqual(result.reads[0].value, 0x1234)

    def test_commit_reads_zero_and_sets_pending(self):
        operations = [Operation(10, 'write', COMMIT, 5), Operation(40, 'read', COMMIT),
                      Operation(70, 'read', STATUS)]
        model, result = run_model({}, operations, 100)
        self.assertEqual([read.value for read in result.reads], [0, 1])

    def test_accesses_must_not_overlap(self):
        with self.assertRaises(ModelError):
            run_model({}, [Operation(10, 'read', ID), Operation(20, 'read', ID)], 100)

    def test_access_time_covers_four_apb_cycles(self):
        # The testbench starts an access at the first APB edge after its cycle and ends it three edges later.
        self.assertGreater(ACCESS_CYCLES, 4 * APB_PERIOD)


if __name__ == '__main__':
    unittest.main()
