"""Self-test of the function unit model."""

import random
import struct
import unittest
from fractions import Fraction

from pcu_arith import (AND, FADD, FEQ, FLE, FLT, FMA, FMAX, FMIN, FSUB, IADD, IEQ, ILT, ILTU,
                       IMAX, IMIN, ISUB, OR, PASS, XOR, encode, fu)

NAN = 0x7FC00000
ONE = 0x3F800000
MAX = 0x7F7FFFFF
INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000


def to_float(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def to_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_normal(rng, low_exponent=1, high_exponent=254):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low_exponent, high_exponent)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def is_normal(word):
    return 0 < (word >> 23) & 0xFF < 0xFF


class FusedMultiplyAdd(unittest.TestCase):

    def check(self, a, b, c, expected):
        result = fu(FMA, a << 16, b << 16, c)
        self.assertEqual(result, expected, f"FMA {a:#06x} {b:#06x} {c:#010x} gave {result:#010x}")

    def test_rounds_below_normal_range_to_zero(self):
        # 2^-75 * -2^-75 + 2^-126 is 2^-126 - 2^-150, which keeps 24 bits below 2^-126
        self.check(0x1A00, 0x9A00, 0x00800000, 0x00000000)

    def test_tie_just_below_normal_range_rounds_up(self):
        # 2^-126 - 2^-151 lies halfway and rounds to the even neighbour 2^-126
        self.check(0x1A00, 0x9980, 0x00800000, 0x00800000)

    def test_exact_result(self):
        self.check(0x3FC0, 0x4000, ONE, 0x40800000)
        self.check(0xC040, 0x3F80, 0x40400000, 0x00000000)

    def test_ties_to_even(self):
        self.check(0x3F80, 0x3F80, 0x33800000, ONE)
        self.check(0x3F80, 0x3F80, 0x34400000, 0x3F800002)

    def test_zero_signs(self):
        self.check(0x0000, 0x0000, 0x00000000, 0x00000000)
        self.check(0x8000, 0x3F80, NEG_ZERO, NEG_ZERO)
        self.check(0x8000, 0x8000, NEG_ZERO, 0x00000000)
        self.check(0x8000, 0x3F80, 0x00000000, 0x00000000)
        self.check(0x3F80, 0xBF80, ONE, 0x00000000)

    def test_subnormal_inputs_flush(self):
        self.check(0x0001, 0xBF80, NEG_ZERO, NEG_ZERO)
        self.check(0x3F80, 0x3F80, 0x00000001, ONE)
        self.check(0x807F, 0x4000, 0x80400000, NEG_ZERO)
        self.check(0x007F, 0x4000, 0x80400000, 0x00000000)

    def test_lower_half_of_bf16_ignored(self):
        self.assertEqual(fu(FMA, 0x3F80FFFF, 0x40001234, ONE), 0x40400000)

    def test_infinities(self):
        self.check(0x7F80, 0x3F80, ONE, INF)
        self.check(0x7F80, 0xBF80, NEG_INF, NEG_INF)
        self.check(0x3F80, 0x3F80, NEG_INF, NEG_INF)
        self.check(0x7F80, 0x3F80, NEG_INF, NAN)
        self.check(0x7F80, 0x0000, ONE, NAN)
        self.check(0x8000, 0xFF80, ONE, NAN)
        self.check(0x0001, 0x7F80, ONE, NAN)

    def test_nans(self):
        self.check(0x7FC1, 0x3F80, ONE, NAN)
        self.check(0x7F81, 0x3F80, ONE, NAN)
        self.check(0x3F80, 0xFFFF, ONE, NAN)
        self.check(0x3F80, 0x3F80, 0xFF800001, NAN)
        self.check(0x0000, 0x0000, 0x7FC00000, NAN)

    def test_overflow(self):
        self.check(0x7F7F, 0x4000, 0x00000000, INF)
        self.check(0x5F80, 0xDF80, 0x00000000, NEG_INF)
        # 2^128 - 2^104 + 2^103 is a tie between the odd maximum and 2^128
        self.check(0x7300, 0x3F80, MAX, INF)
        self.check(0x7280, 0x3F80, MAX, MAX)

    def test_cancellation_below_normal_range(self):
        # 2^-126 - (2^-126 + 2^-149) is -2^-149
        self.check(0x2000, 0x2000, 0x80800001, NEG_ZERO)

    def test_large_exponent_gap(self):
        self.check(0x0D80, 0x3F80, ONE, ONE)
        self.check(0x8D80, 0x3F80, ONE, ONE)
        self.check(0x7000, 0x3F80, ONE, 0x70000000)


class FloatAdd(unittest.TestCase):

    def check(self, opcode, a, b, expected):
        result = fu(opcode, a, b, 0)
        self.assertEqual(result, expected, f"op {opcode} {a:#010x} {b:#010x} gave {result:#010x}")

    def test_zero_signs(self):
        self.check(FADD, 0x00000000, 0x00000000, 0x00000000)
        self.check(FADD, NEG_ZERO, NEG_ZERO, NEG_ZERO)
        self.check(FADD, NEG_ZERO, 0x00000000, 0x00000000)
        self.check(FADD, 0x40490FDB, 0xC0490FDB, 0x00000000)
        self.check(FADD, 0xC0490FDB, 0x40490FDB, 0x00000000)
        self.check(FADD, 0x80000001, 0x80000002, NEG_ZERO)
        self.check(FADD, 0x00000001, NEG_ZERO, 0x00000000)

    def test_subtract_zero_signs(self):
        self.check(FSUB, 0x40490FDB, 0x40490FDB, 0x00000000)
        self.check(FSUB, NEG_ZERO, 0x00000000, NEG_ZERO)
        self.check(FSUB, 0x00000000, NEG_ZERO, 0x00000000)
        self.check(FSUB, NEG_ZERO, NEG_ZERO, 0x00000000)
        self.check(FSUB, 0x807FFFFF, 0x00000001, NEG_ZERO)

    def test_ties_to_even(self):
        self.check(FADD, ONE, 0x33800000, ONE)
        self.check(FADD, ONE, 0x34400000, 0x3F800002)
        self.check(FADD, ONE, 0xB3000000, ONE)
        self.check(FADD, 0x40000000, 0xB3800000, 0x40000000)
        self.check(FSUB, 0x40000000, 0x33800000, 0x40000000)

    def test_cancellation(self):
        self.check(FADD, 0x3F800001, 0xBF800000, 0x34000000)
        self.check(FSUB, 0x3F800001, ONE, 0x34000000)
        self.check(FADD, 0x00800001, 0x80800000, 0x00000000)
        self.check(FADD, 0x80800001, 0x00800000, NEG_ZERO)
        self.check(FSUB, 0x00C00000, 0x00800000, 0x00000000)
        self.check(FADD, 0x00800000, 0x00800000, 0x01000000)

    def test_large_exponent_gap(self):
        self.check(FADD, 0x71800000, ONE, 0x71800000)
        self.check(FADD, ONE, 0x0D800000, ONE)
        self.check(FSUB, ONE, 0x0D800000, ONE)

    def test_overflow(self):
        self.check(FADD, MAX, MAX, INF)
        self.check(FADD, 0xFF7FFFFF, 0xFF7FFFFF, NEG_INF)
        self.check(FADD, MAX, 0x73000000, INF)
        self.check(FADD, MAX, 0x72800000, MAX)
        self.check(FSUB, MAX, 0xF3000000, INF)

    def test_infinities_and_nans(self):
        self.check(FADD, INF, INF, INF)
        self.check(FADD, INF, NEG_INF, NAN)
        self.check(FSUB, INF, INF, NAN)
        self.check(FSUB, INF, NEG_INF, INF)
        self.check(FADD, NEG_INF, ONE, NEG_INF)
        self.check(FSUB, ONE, INF, NEG_INF)
        self.check(FADD, 0x7FC00001, ONE, NAN)
        self.check(FADD, 0x7F800001, 0x00000000, NAN)
        self.check(FSUB, ONE, 0xFFFFFFFF, NAN)
        self.check(FSUB, 0xFFC00000, 0xFFC00000, NAN)


class MinMaxCompare(unittest.TestCase):

    def test_min_max(self):
        self.assertEqual(fu(FMIN, 0x00000000, NEG_ZERO, 0), NEG_ZERO)
        self.assertEqual(fu(FMAX, 0x00000000, NEG_ZERO, 0), 0x00000000)
        self.assertEqual(fu(FMAX, NEG_ZERO, 0x00000000, 0), 0x00000000)
        self.assertEqual(fu(FMIN, 0x00000001, 0x80000000, 0), NEG_ZERO)
        self.assertEqual(fu(FMAX, 0x80000005, 0x00000001, 0), 0x00000000)
        self.assertEqual(fu(FMIN, 0x807FFFFF, 0x00800000, 0), NEG_ZERO)
        self.assertEqual(fu(FMIN, NEG_INF, 0xFF7FFFFF, 0), NEG_INF)
        self.assertEqual(fu(FMAX, INF, MAX, 0), INF)
        self.assertEqual(fu(FMIN, 0xC0000000, ONE, 0), 0xC0000000)
        self.assertEqual(fu(FMAX, 0xC0000000, ONE, 0), ONE)
        self.assertEqual(fu(FMIN, 0x7FC00000, ONE, 0), NAN)
        self.assertEqual(fu(FMAX, ONE, 0xFF800001, 0), NAN)

    def test_compares(self):
        self.assertEqual(fu(FEQ, 0x00000000, NEG_ZERO, 0), 1)
        self.assertEqual(fu(FLT, NEG_ZERO, 0x00000000, 0), 0)
        self.assertEqual(fu(FLE, NEG_ZERO, 0x00000000, 0), 1)
        self.assertEqual(fu(FEQ, 0x00000003, 0x80000001, 0), 1)
        self.assertEqual(fu(FLT, NEG_INF, 0xFF7FFFFF, 0), 1)
        self.assertEqual(fu(FLT, ONE, ONE, 0), 0)
        self.assertEqual(fu(FLE, ONE, ONE, 0), 1)
        self.assertEqual(fu(FLT, 0xBF800000, ONE, 0), 1)
        self.assertEqual(fu(FEQ, NAN, NAN, 0), 0)
        self.assertEqual(fu(FLE, NAN, ONE, 0), 0)
        self.assertEqual(fu(FLT, ONE, 0x7F800001, 0), 0)


class IntegerAndLogic(unittest.TestCase):

    def test_arithmetic(self):
        self.assertEqual(fu(IADD, 0xFFFFFFFF, 1, 0), 0)
        self.assertEqual(fu(IADD, 0x7FFFFFFF, 1, 0), 0x80000000)
        self.assertEqual(fu(ISUB, 0, 1, 0), 0xFFFFFFFF)
        self.assertEqual(fu(ISUB, 0x80000000, 1, 0), 0x7FFFFFFF)

    def test_min_max_and_compares(self):
        self.assertEqual(fu(IMIN, 0x80000000, 0x7FFFFFFF, 0), 0x80000000)
        self.assertEqual(fu(IMAX, 0x80000000, 0x7FFFFFFF, 0), 0x7FFFFFFF)
        self.assertEqual(fu(IMIN, 0xFFFFFFFF, 0, 0), 0xFFFFFFFF)
        self.assertEqual(fu(ILT, 0xFFFFFFFF, 0, 0), 1)
        self.assertEqual(fu(ILTU, 0xFFFFFFFF, 0, 0), 0)
        self.assertEqual(fu(ILTU, 0, 0xFFFFFFFF, 0), 1)
        self.assertEqual(fu(ILT, 5, 5, 0), 0)
        self.assertEqual(fu(IEQ, 5, 5, 0), 1)
        self.assertEqual(fu(IEQ, 0x00000000, 0x80000000, 0), 0)

    def test_logic_pass_and_reserved(self):
        self.assertEqual(fu(AND, 0xF0F0FF00, 0x0FF0F0F0, 0), 0x00F0F000)
        self.assertEqual(fu(OR, 0xF0F0FF00, 0x0FF0F0F0, 0), 0xFFF0FFF0)
        self.assertEqual(fu(XOR, 0xF0F0FF00, 0x0FF0F0F0, 0), 0xFF000FF0)
        self.assertEqual(fu(PASS, 0x7F800001, 1, 2), 0x7F800001)
        for opcode in range(19, 32):
            self.assertEqual(fu(opcode, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF), 0)


class Rounding(unittest.TestCase):

    def test_encode(self):
        self.assertEqual(encode(0, Fraction(1)), ONE)
        self.assertEqual(encode(1, Fraction(2) ** -126), 0x80800000)
        self.assertEqual(encode(0, Fraction(2) ** -126 - Fraction(2) ** -150), 0)
        self.assertEqual(encode(0, Fraction(2) ** 128 - Fraction(2) ** 104), MAX)
        self.assertEqual(encode(0, Fraction(2) ** 128), INF)
        self.assertEqual(encode(0, Fraction(1, 3)), 0x3EAAAAAB)
        self.assertEqual(encode(1, Fraction(1, 10)), 0xBDCCCCCD)


class CrossCheck(unittest.TestCase):
    """Compare with Python floats where the double holds the exact value."""

    def test_bf16_products(self):
        rng = random.Random(11)
        for _ in range(20000):
            a = random_normal(rng, 64, 190) & 0xFFFF0000
            b = random_normal(rng, 64, 190) & 0xFFFF0000
            product = to_float(a) * to_float(b)
            self.assertEqual(Fraction(product), Fraction(to_float(a)) * Fraction(to_float(b)))
            expected = to_word(product)
            if is_normal(expected):
                self.assertEqual(fu(FMA, a | rng.getrandbits(16), b, 0), expected)

    def test_fma_within_double(self):
        rng = random.Random(12)
        checked = 0
        for _ in range(20000):
            a = random_normal(rng, 100, 150) & 0xFFFF0000
            b = random_normal(rng, 100, 150) & 0xFFFF0000
            exponent_c = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-20, 20)
            c = random_normal(rng, exponent_c, exponent_c)
            exact = Fraction(to_float(a)) * Fraction(to_float(b)) + Fraction(to_float(c))
            total = to_float(a) * to_float(b) + to_float(c)
            if Fraction(total) != exact or abs(total) < 2.0 ** -126:
                continue
            expected = to_word(total)
            if is_normal(expected):
                self.assertEqual(fu(FMA, a, b, c), expected, f"{a:#x} {b:#x} {c:#x}")
                checked += 1
        self.assertGreater(checked, 15000)

    def test_add_within_double(self):
        rng = random.Random(13)
        checked = 0
        for _ in range(20000):
            a = random_normal(rng, 2, 252)
            exponent_b = max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-28, 28)))
            b = random_normal(rng, exponent_b, exponent_b)
            total = to_float(a) + to_float(b)
            self.assertEqual(Fraction(total), Fraction(to_float(a)) + Fraction(to_float(b)))
            if total == 0 or abs(total) < 2.0 ** -126 or abs(total) >= 2.0 ** 128:
                continue
            try:
                expected = to_word(total)
            except OverflowError:
                continue
            if is_normal(expected):
                self.assertEqual(fu(FADD, a, b, 0), expected, f"{a:#x} {b:#x}")
                self.assertEqual(fu(FSUB, a, b ^ 0x80000000, 0), expected)
                checked += 1
        self.assertGreater(checked, 15000)

    def test_min_max_and_compares(self):
        rng = random.Random(14)
        for _ in range(5000):
            a = random_normal(rng, 120, 130)
            b = a if rng.random() < 0.1 else random_normal(rng, 120, 130)
            x, y = to_float(a), to_float(b)
            self.assertEqual(fu(FMIN, a, b, 0), to_word(min(x, y)))
            self.assertEqual(fu(FMAX, a, b, 0), to_word(max(x, y)))
            self.assertEqual(fu(FEQ, a, b, 0), int(x == y))
            self.assertEqual(fu(FLT, a, b, 0), int(x < y))
            self.assertEqual(fu(FLE, a, b, 0), int(x <= y))


if __name__ == "__main__":
    unittest.main()
