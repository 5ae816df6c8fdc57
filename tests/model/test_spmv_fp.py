"""Checks of the lane arithmetic model against hand-worked patterns and host float32 rounding."""

import math
import pathlib
import random
import struct
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from spmv_fp import fadd, fmul  # noqa: E402

NAN = 0x7FC00000


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


class MultiplyPatterns(unittest.TestCase):

    def test_ordinary(self):
        self.assertEqual(fmul(0x3F80, 0x3FC00000), 0x3FC00000)
        self.assertEqual(fmul(0xC000, 0x40400000), 0xC0C00000)

    def test_zero_signs(self):
        self.assertEqual(fmul(0x8000, 0x3F800000), 0x80000000)
        self.assertEqual(fmul(0x8000, 0xBF800000), 0x00000000)
        self.assertEqual(fmul(0x3F80, 0x80000000), 0x80000000)

    def test_subnormal_inputs_read_as_zero(self):
        self.assertEqual(fmul(0x0040, 0x3F800000), 0x00000000)
        self.assertEqual(fmul(0x8040, 0x3F800000), 0x80000000)
        self.assertEqual(fmul(0x3F80, 0x80400000), 0x80000000)

    def test_special_values(self):
        self.assertEqual(fmul(0x7F80, 0x00000000), NAN)
        self.assertEqual(fmul(0x7F80, 0x00400000), NAN)
        self.assertEqual(fmul(0xFF80, 0x3F800000), 0xFF800000)
        self.assertEqual(fmul(0x3F80, 0x7F800001), NAN)
        self.assertEqual(fmul(0xFFC1, 0x3F800000), NAN)

    def test_overflow(self):
        self.assertEqual(fmul(0x7F00, 0x40000000), 0x7F800000)
        self.assertEqual(fmul(0xFF00, 0x40000000), 0xFF800000)

    def test_underflow_boundary(self):
        # 0.5 * 2**-126 is 2**-127, below the normal range
        self.assertEqual(fmul(0x3F00, 0x00800000), 0x00000000)
        self.assertEqual(fmul(0xBF00, 0x00800000), 0x80000000)
        self.assertEqual(fmul(0x3F80, 0x00800000), 0x00800000)

        # 130 * 0xFC0FC0 = 2**31 - 128, exactly 24 ones at 2**-127: no rounding, flushed
        self.assertEqual(fmul(0x3F02, 0x00FC0FC0), 0x00000000)
        self.assertEqual(fmul(0xBF02, 0x00FC0FC0), 0x80000000)

        # 129 * 0xFE03F8 = 2**31 - 8: rounds up to 2**-126, which is kept
        self.assertEqual(fmul(0x3F01, 0x00FE03F8), 0x00800000)

        # 248 * 0x842108 = 2**31 - 64: a tie with odd kept bits, rounds up to 2**-126
        self.assertEqual(fmul(0x3F78, 0x00842108), 0x00800000)
        self.assertEqual(fmul(0xBF78, 0x00842108), 0x80800000)


class AddPatterns(unittest.TestCase):

    def test_ties(self):
        # 1 + 2**-24 is half an ulp: even neighbour 1.0
        self.assertEqual(fadd(0x3F800000, 0x33800000), 0x3F800000)
        # (1 + 2**-23) + 2**-24: odd kept bits, rounds up
        self.assertEqual(fadd(0x3F800001, 0x33800000), 0x3F800002)
        # 1 + 3 * 2**-24: one and a half ulps, even neighbour 1 + 2**-22
        self.assertEqual(fadd(0x3F800000, 0x34400000), 0x3F800002)

    def test_zero_signs(self):
        self.assertEqual(fadd(0x3F800000, 0xBF800000), 0x00000000)
        self.assertEqual(fadd(0xBF800000, 0x3F800000), 0x00000000)
        self.assertEqual(fadd(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(fadd(0x80000000, 0x00000000), 0x00000000)
        self.assertEqual(fadd(0x00000000, 0x80000000), 0x00000000)
        self.assertEqual(fadd(0x80000000, 0x80000001), 0x80000000)
        self.assertEqual(fadd(0x00000001, 0x80000000), 0x00000000)

    def test_cancellation(self):
        self.assertEqual(fadd(0x3F800001, 0xBF800000), 0x34000000)
        self.assertEqual(fadd(0x01000000, 0x80800000), 0x00800000)

    def test_underflow_boundary(self):
        # (2**-126 + 2**-149) - 2**-126 = 2**-149: flushed, with the sign of the exact result
        self.assertEqual(fadd(0x00800001, 0x80800000), 0x00000000)
        self.assertEqual(fadd(0x80800001, 0x00800000), 0x80000000)

    def test_overflow(self):
        # largest finite plus half an ulp is a tie with odd kept bits
        self.assertEqual(fadd(0x7F7FFFFF, 0x73000000), 0x7F800000)
        self.assertEqual(fadd(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
        self.assertEqual(fadd(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000)

    def test_special_values(self):
        self.assertEqual(fadd(0x7F800000, 0xFF800000), NAN)
        self.assertEqual(fadd(0x7F800000, 0x7F800000), 0x7F800000)
        self.assertEqual(fadd(0x7F800000, 0xFF7FFFFF), 0x7F800000)
        self.assertEqual(fadd(0xFF800000, 0x3F800000), 0xFF800000)
        self.assertEqual(fadd(0x7FA00000, 0x3F800000), NAN)
        self.assertEqual(fadd(0x3F800000, 0xFFFFFFFF), NAN)


class HostCrossCheck(unittest.TestCase):
    """Normal operands and results, where host float32 rounding agrees with the lane rules."""

    trials = 20000

    @staticmethod
    def normal_fp32(generator, exponent_low=1, exponent_high=254):
        return (generator.getrandbits(1) << 31) | (generator.randint(exponent_low, exponent_high) << 23) | generator.getrandbits(23)

    @staticmethod
    def host_result(exact):
        if exact != 0 and (abs(exact) < 2.0 ** -126 or math.isinf(exact)):
            return None
        try:
            return bits_of(exact)
        except OverflowError:
            return None

    def test_multiply(self):
        generator = random.Random(1)
        checked = 0
        for _ in range(self.trials):
            bf16 = self.normal_fp32(generator, 64, 190) >> 16
            x = self.normal_fp32(generator, 64, 190)
            # the product of 8 and 24 significant bits is exact in a double
            expected = self.host_result(value_of(bf16 << 16) * value_of(x))
            if expected is None:
                continue
            self.assertEqual(fmul(bf16, x), expected, f"{bf16:04x} * {x:08x}")
            checked += 1
        self.assertGreater(checked, self.trials // 2)

    def test_add(self):
        generator = random.Random(2)
        checked = 0
        for _ in range(self.trials):
            a = self.normal_fp32(generator, 2, 252)
            b_exponent = min(253, max(1, ((a >> 23) & 0xFF) + generator.randint(-30, 30)))
            b = (generator.getrandbits(1) << 31) | (b_exponent << 23) | generator.getrandbits(23)
            if generator.random() < 0.1:
                b = (a ^ 0x80000000) + generator.randint(-3, 3)
            # a double sum rounded once more to float32 is correctly rounded (53 >= 2 * 24 + 2)
            expected = self.host_result(value_of(a) + value_of(b))
            if expected is None:
                continue
            self.assertEqual(fadd(a, b), expected, f"{a:08x} + {b:08x}")
            checked += 1
        self.assertGreater(checked, self.trials // 2)


if __name__ == "__main__":
    unittest.main()
