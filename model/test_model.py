#!/usr/bin/env python3
# Unit tests of the reference model

import math
import os
import random
import re
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model as model
from cfr_model import rnd, sat_s, sat_u

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RSQRT_FILES = ("rtl/cfr_rsqrt.sv",)
RECIP_FILES = ("rtl/cfr_recip_seed.sv", "rtl/cfr_adapter.sv")

# Accuracy after one Newton step from a 64-entry seed: the seed is off by at
# most e0 (half an entry at the low end of the range), the step leaves about
# 1.5 e0^2 for the square root and e0^2 for the reciprocal, and the fixed-point
# rounding adds about 2^-16.
RSQRT_SEED_ERROR = math.sqrt(16.5 / 16) - 1
RSQRT_ACCURACY = 1.5 * RSQRT_SEED_ERROR ** 2 + RSQRT_SEED_ERROR ** 3 + 2 ** -16
RECIP_ACCURACY = (1 / 129) ** 2 + 2 ** -16


# Tables written in the RTL

def sv_number(text):
    text = text.replace("_", "")
    if "'" not in text:
        return int(text)
    base = text.split("'")[1].lstrip("sS")
    radix = {"d": 10, "h": 16, "b": 2, "o": 8}[base[0].lower()]
    return int(base[1:], radix)


NUMBER = r"(?:\d*'[sS]?[dDhHbBoO][0-9a-fA-F_]+|\d+)"
CASE_ITEM = re.compile(rf"({NUMBER})\s*:\s*(\w+)\s*=\s*({NUMBER})\s*;")


def rtl_table(path, name):
    """Entries {index: value} of a lookup table, from case items or an array literal."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    literal = re.search(rf"\b{name}\b[^=;]*=\s*'\{{([^}}]*)\}}", text, re.IGNORECASE)
    if literal:
        values = [sv_number(v) for v in re.findall(NUMBER, literal.group(1))]
        first = 64 - len(values)
        return {first + j: v for j, v in enumerate(values)}
    groups = {}
    for index, target, value in CASE_ITEM.findall(text):
        groups.setdefault(target.lower(), {})[sv_number(index)] = sv_number(value)
    for target in sorted(groups, key=len, reverse=True):
        if name.lower() == target or name.lower().endswith("_" + target):
            return groups[target]
    return {}


def table_mismatches(entries, expected, indices):
    missing = [j for j in indices if j not in entries]
    wrong = [j for j in indices if j in entries and entries[j] != expected[j]]
    return missing, wrong


def find_table(candidates, name):
    for relative in candidates:
        path = os.path.join(REPOSITORY, relative)
        if os.path.exists(path):
            entries = rtl_table(path, name)
            if entries:
                return relative, entries
    return None, None


class Rounding(unittest.TestCase):
    def test_ties_go_up(self):
        self.assertEqual(rnd(3, 1), 2)
        self.assertEqual(rnd(-3, 1), -1)
        self.assertEqual(rnd(6, 2), 2)
        self.assertEqual(rnd(-6, 2), -1)
        self.assertEqual(rnd(5, 2), 1)
        self.assertEqual(rnd(-5, 2), -1)
        self.assertEqual(rnd(-7, 2), -2)

    def test_zero_and_negative_shift(self):
        self.assertEqual(rnd(7, 0), 7)
        self.assertEqual(rnd(-3, -2), -12)

    def test_against_floor(self):
        generator = random.Random(1)
        for _ in range(2000):
            value = generator.randrange(-1 << 40, 1 << 40)
            shift = generator.randrange(1, 30)
            self.assertEqual(rnd(value, shift), math.floor(value / 2 ** shift + 0.5))

    def test_saturation(self):
        self.assertEqual(sat_s(40000, 16), 32767)
        self.assertEqual(sat_s(-40000, 16), -32768)
        self.assertEqual(sat_s(-32768, 16), -32768)
        self.assertEqual(sat_u(-1, 16), 0)
        self.assertEqual(sat_u(70000, 16), 65535)
        self.assertEqual(sat_u(65535, 16), 65535)


class Tables(unittest.TestCase):
    def test_seed_formula(self):
        for j in range(16, 64):
            self.assertEqual(model.SEED[j], math.floor(2 ** 14 / math.sqrt((j + 0.5) / 64) + 0.5), j)

    def test_recip_seed_formula(self):
        for j in range(64):
            self.assertEqual(model.RECIP_SEED[j], math.floor(2 ** 24 / (129 + 2 * j) + 0.5), j)

    def check_rtl(self, candidates, name, expected, indices):
        relative, entries = find_table(candidates, name)
        if entries is None:
            self.fail(f"FAILED-TO-RUN: no {name} table found in {' or '.join(candidates)}")
        missing, wrong = table_mismatches(entries, expected, indices)
        self.assertEqual(missing, [], f"{relative}: {name} entries missing")
        self.assertEqual(wrong, [], f"{relative}: {name} entries differ from the model")

    def test_seed_matches_rtl(self):
        self.check_rtl(RSQRT_FILES, "SEED", model.SEED, range(16, 64))

    def test_recip_seed_matches_rtl(self):
        self.check_rtl(RECIP_FILES, "RECIP_SEED", model.RECIP_SEED, range(64))

    def test_comparison_finds_a_flipped_entry(self):
        body = "\n".join(f"      6'd{j}: seed = 17'd{model.RECIP_SEED[j] ^ (j == 40)};" for j in range(64))
        literal = ", ".join(f"16'd{model.SEED[j] + (j == 20)}" for j in range(16, 64))
        with tempfile.TemporaryDirectory() as folder:
            case_file = os.path.join(folder, "case.sv")
            with open(case_file, "w") as handle:
                handle.write(f"always_comb begin\n    case (index)\n{body}\n    endcase\nend\n")
            array_file = os.path.join(folder, "array.sv")
            with open(array_file, "w") as handle:
                handle.write(f"localparam logic [15:0] SEED [16:63] = '{{{literal}}};\n")
            self.assertEqual(table_mismatches(rtl_table(case_file, "RECIP_SEED"), model.RECIP_SEED, range(64)),
                             ([], [40]))
            self.assertEqual(table_mismatches(rtl_table(array_file, "SEED"), model.SEED, range(16, 64)),
                             ([], [20]))


class Arithmetic(unittest.TestCase):
    def test_rsqrt_accuracy(self):
        generator = random.Random(2)
        values = list(range(1, 3000)) + [generator.randrange(1, (1 << 31) + 1) for _ in range(20000)]
        values += [1 << 30, (1 << 31), (1 << 30) - 1]
        for m2 in values:
            r, sh = model.rsqrt(m2)
            approx = r * 2.0 ** (sh / 2 - 17)
            self.assertLess(abs(approx * math.sqrt(m2 / 2 ** 30) - 1), RSQRT_ACCURACY, m2)

    def test_reciprocal_accuracy(self):
        generator = random.Random(3)
        values = list(range(1, 3000)) + [generator.randrange(1, 1 << 34) for _ in range(20000)]
        for total in values:
            y, z = model.reciprocal(total)
            approx = y * 2.0 ** (z - 22)
            self.assertLess(abs(approx * total / 2 ** 29 - 1), RECIP_ACCURACY, total)

    def test_excess_scale(self):
        threshold = 1 << 14
        for angle in (0.0, 0.7, 2.0, -2.5):
            xi = round(2 * threshold * math.cos(angle))
            xq = round(2 * threshold * math.sin(angle))
            scale = model.excess_scale(xi * xi + xq * xq, threshold)
            self.assertLess(abs(scale - 32768), 40)

    def test_center_tap_of_one_carrier(self):
        for step in (1, 700, 32768, 65535):
            y, z = model.reciprocal(step * 16384)
            weight = model.normalize(step, y, z)
            word, saturated = model.build_tap([weight] + [0] * 7, [(16384, 0)] + [(0, 0)] * 7)
            self.assertEqual(word, (1024, 0), step)
            self.assertEqual(saturated, (False, False))

    def test_builder_saturates(self):
        word, saturated = model.build_tap([32768, 32768], [(30000, -30000), (30000, -30000)])
        self.assertEqual(word, (2047, -2048))
        self.assertEqual(saturated, (True, True))


def stream(count, start=10, spacing=2, value=(100, -100)):
    return [(start + spacing * k, value[0], value[1]) for k in range(count)]


def pulse_words(carrier, center=16384):
    words = [(0, 0, model.pulse_write(carrier, k, center if k == 0 else center >> (k // 4 + 2), 0))
             for k in range(64)]
    words.append((0, 0, model.pulse_commit(carrier, 3 * 256)))
    return words


def config_words(threshold=9830):
    return [(0, 0, model.reg_write(model.REG_CTRL, 1)), (0, 0, model.reg_write(model.REG_THRESHOLD, threshold)),
            (0, 0, model.reg_write(model.REG_STEP, 1000)), (0, 0, model.reg_write(model.REG_WMIN, 10))]


class Slots(unittest.TestCase):
    def run_peaks(self, offsets):
        samples = stream(900)
        for offset in offsets:
            edge = samples[offset][0]
            samples[offset] = (edge, 20000, 0)
        words = config_words() + pulse_words(0) + [(100, 1, model.power_report(0, 1000))]
        block = model.Block(1)
        block.run(model.Stimulus(samples, words))
        return block.dropped[0]

    def test_seventh_peak_within_126_is_dropped(self):
        base = 300
        self.assertEqual(self.run_peaks([base + 10 * k for k in range(6)] + [base + 126]), 1)

    def test_slot_free_after_127(self):
        base = 300
        self.assertEqual(self.run_peaks([base + 10 * k for k in range(6)] + [base + 127]), 0)

    def test_nine_peaks(self):
        self.assertEqual(self.run_peaks([300 + 9 * k for k in range(9)]), 3)


class Regions(unittest.TestCase):
    def execute(self, block, data, last=0, edge=100):
        update = block.accept(edge, last, data, model.Result())
        block.execute(edge + 2, (edge, last, data, update), 0, model.Result())

    def regions(self, block, carrier=0):
        state = block.carriers[carrier]
        return state.active, state.committed, state.writable

    def test_rotation(self):
        block = model.Block(2)
        block.reset(0)
        block.edge = 100
        self.assertEqual(self.regions(block), (0, None, 1))
        self.execute(block, model.pulse_write(0, 0, 1000, 0))
        self.execute(block, model.pulse_commit(0, 256))
        self.assertEqual(self.regions(block), (0, 1, 2))
        self.execute(block, model.pulse_write(0, 0, 2000, 0))
        self.execute(block, model.pulse_commit(0, 512))
        self.assertEqual(self.regions(block), (0, 2, 1))
        self.execute(block, model.power_report(0, 5), last=1)
        self.assertEqual(self.regions(block), (2, None, 1))
        self.assertEqual(block.carriers[0].center, 2000)
        self.assertEqual(block.carriers[0].energy, 512)
        self.assertTrue(block.carriers[0].loaded)
        self.execute(block, model.pulse_commit(0, 768))
        self.assertEqual(self.regions(block), (2, 1, 0))
        self.assertEqual(self.regions(block, 1), (0, None, 1))


class Updates(unittest.TestCase):
    def test_skip_rule(self):
        samples = stream(700)
        closes = [(200, 1, model.power_report(0, 1)), (300, 1, model.power_report(0, 2)),
                  (700, 1, model.power_report(0, 3))]
        words = config_words() + pulse_words(0) + closes
        result = model.run(model.Stimulus(samples, words), 2)
        skipped = [u.skipped for u in result.updates]
        self.assertEqual([u.accept for u in result.updates], [200, 381, 700])
        self.assertEqual(skipped, [False, True, False])
        self.assertEqual(result.updates[0].swap_edge, 400)

    def test_close_after_an_idle_update_starts_one(self):
        closes = [(20, 1, model.power_report(0, 1)), (150, 1, model.power_report(0, 2))]
        result = model.run(model.Stimulus(stream(50, start=400), config_words() + closes), 2)
        self.assertEqual([(u.accept, u.skipped, u.built) for u in result.updates],
                         [(20, False, False), (201, False, False)])

    def test_center_tap_through_the_block(self):
        block = model.Block(2)
        words = config_words() + pulse_words(0) + [(100, 1, model.power_report(0, 1))]
        block.run(model.Stimulus(stream(300), words))
        self.assertEqual(block.banks[1][0], (1024, 0))
        self.assertEqual(block.active_bank, 1)


class Packets(unittest.TestCase):
    def test_first_word_and_hold(self):
        words = [(0, 0, model.reg_read(model.REG_ID, 1)), (20, 1, model.power_report(0, 1)),
                 (120, 0, model.reg_read(model.REG_CTRL, 2))]
        result = model.run(model.Stimulus(stream(20, start=300), words), 2)
        self.assertEqual(result.accept, [6, 20, 20 + model.UPDATE_HOLD_LAST + 1])
        self.assertEqual(result.out_words[0][1:], (1, model.read_response(model.REG_ID, 0xCF120002, 1)))

    def test_ready_falls_with_sixteen_free(self):
        # Seventeen words queued, one in the output register and two in
        # flight when pkt_in_ready falls. With one transfer every 64 edges it
        # rises again after the third.
        words = [(0, 0, model.reg_read(model.REG_CTRL, k)) for k in range(22)]
        result = model.run(model.Stimulus(stream(20, start=100), words, ready_mask=1 << 63), 2)
        self.assertEqual(result.accept[:20], list(range(6, 26)))
        self.assertEqual(result.accept[20:], [193, 194])

    def test_output_valid_low_after_transfer(self):
        words = [(0, 0, model.reg_read(model.REG_CTRL, k)) for k in range(4)]
        result = model.run(model.Stimulus(stream(20, start=100), words), 2)
        edges = [edge for edge, _, _ in result.out_words]
        self.assertEqual(edges, [10, 12, 14, 16])



class Loop(unittest.TestCase):
    def loop(self, iterations, gap):
        """Loop of a close at edge 300 with frames 3 cycles apart, but for a
        gap of `gap` cycles after the last sample before the swap is due."""
        close = 300
        before = close + model.SWAP_CYCLES - 1
        count = (before - 10) // 3 + 1
        frames = model.ITERATION_DELAY * iterations - model.A - model.HALF_PULSE
        samples = [(before - 3 * k, 100, -100) for k in reversed(range(count))]
        samples += [(before + gap + 3 * k, 100, -100) for k in range(frames + 10)]
        words = config_words() + pulse_words(0) + [(close, 1, model.power_report(0, 1000))]
        result = model.run(model.Stimulus(samples, words), iterations)
        update = result.updates[0]
        self.assertEqual(update.accept, close)
        return result.outputs[update.n_star][0] - close

    def test_gap_across_the_swap(self):
        for iterations in (1, 2):
            frames = model.ITERATION_DELAY * iterations - model.A - model.HALF_PULSE
            for gap in (2, 3, 50, 190, 191):
                with self.subTest(iterations=iterations, gap=gap):
                    self.assertEqual(self.loop(iterations, gap), 201 + gap + 3 * frames)

    def test_bound_at_two_iterations(self):
        self.assertEqual(self.loop(2, 3), 453)
        self.assertEqual(self.loop(2, 190), 640)
        self.assertEqual(self.loop(2, 191), 641)

class Datapath(unittest.TestCase):
    def test_samples_pass_without_cancellation(self):
        generator = random.Random(4)
        samples = [(10 + 2 * k, generator.randrange(-32768, 32768), generator.randrange(-32768, 32768))
                   for k in range(400)]
        result = model.run(model.Stimulus(samples, config_words(1000)), 2)
        self.assertEqual(len(result.outputs), 400 - 158)
        for n, (edge, i, q) in enumerate(result.outputs):
            self.assertEqual((i, q), samples[n][1:])
            self.assertEqual(edge, samples[n + 158][0] + 2)

    def test_peak_comes_down_to_the_threshold(self):
        samples = stream(700)
        samples[400] = (samples[400][0], 20000, 12000)
        words = config_words(9830) + pulse_words(0) + [(100, 1, model.power_report(0, 1000))]
        result = model.run(model.Stimulus(samples, words), 1)
        _, i, q = result.outputs[400]
        self.assertLess(abs(math.hypot(i, q) - 9830), 20)


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    outcome = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(outcome.failures) + len(outcome.errors)
    print(f"model: {outcome.testsRun - failed} passed, {failed} failed")
    return 0 if outcome.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(main())
