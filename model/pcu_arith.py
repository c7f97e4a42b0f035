"""Bit-exact function unit of the lane stage."""

from fractions import Fraction
from typing import NamedTuple

# Opcodes
PASS = 0
FMA = 1
FADD = 2
FSUB = 3
IADD = 4
ISUB = 5
FMIN = 6
FMAX = 7
IMIN = 8
IMAX = 9
FEQ = 10
FLT = 11
FLE = 12
IEQ = 13
ILT = 14
ILTU = 15
AND = 16
OR = 17
XOR = 18

OPCODE_NAMES = {
    PASS: "PASS", FMA: "FMA", FADD: "FADD", FSUB: "FSUB", IADD: "IADD", ISUB: "ISUB",
    FMIN: "FMIN", FMAX: "FMAX", IMIN: "IMIN", IMAX: "IMAX", FEQ: "FEQ", FLT: "FLT",
    FLE: "FLE", IEQ: "IEQ", ILT: "ILT", ILTU: "ILTU", AND: "AND", OR: "OR", XOR: "XOR",
}

MASK = 0xFFFFFFFF
SIGN = 0x80000000
CANONICAL_NAN = 0x7FC00000
INFINITY = 0x7F800000
BF16_MASK = 0xFFFF0000


class Operand(NamedTuple):
    sign: int
    kind: str
    magnitude: Fraction


def decode(word):
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0:
        return Operand(sign, "zero", Fraction(0))
    if exponent == 0xFF:
        return Operand(sign, "nan" if fraction else "inf", Fraction(0))
    return Operand(sign, "finite", Fraction(0x800000 | fraction) * Fraction(2) ** (exponent - 150))


def is_nan(word):
    return (word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF != 0


def flush(word):
    if (word >> 23) & 0xFF == 0:
        return word & SIGN
    return word


def encode(sign, magnitude):
    """Round a nonzero exact magnitude once to FP32, with an unbounded exponent."""
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1

    # Fraction rounds half to even
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if exponent >= 128:
        return (sign << 31) | INFINITY
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def add_exact(sign_x, magnitude_x, sign_y, magnitude_y):
    total = (-magnitude_x if sign_x else magnitude_x) + (-magnitude_y if sign_y else magnitude_y)
    if total == 0:
        both_negative_zeros = magnitude_x == 0 and magnitude_y == 0 and sign_x and sign_y
        return SIGN if both_negative_zeros else 0
    return encode(1 if total < 0 else 0, abs(total))


def fused_multiply_add(a, b, c):
    x = decode(a & BF16_MASK)
    y = decode(b & BF16_MASK)
    z = decode(c)
    if "nan" in (x.kind, y.kind, z.kind):
        return CANONICAL_NAN

    product_sign = x.sign ^ y.sign
    if x.kind == "inf" or y.kind == "inf":
        if x.kind == "zero" or y.kind == "zero":
            return CANONICAL_NAN
        if z.kind == "inf" and z.sign != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | INFINITY
    if z.kind == "inf":
        return (z.sign << 31) | INFINITY

    return add_exact(product_sign, x.magnitude * y.magnitude, z.sign, z.magnitude)


def float_add(a, b):
    x = decode(a)
    y = decode(b)
    if x.kind == "nan" or y.kind == "nan":
        return CANONICAL_NAN

    if x.kind == "inf" and y.kind == "inf":
        return (x.sign << 31) | INFINITY if x.sign == y.sign else CANONICAL_NAN
    if x.kind == "inf":
        return (x.sign << 31) | INFINITY
    if y.kind == "inf":
        return (y.sign << 31) | INFINITY

    return add_exact(x.sign, x.magnitude, y.sign, y.magnitude)


def float_subtract(a, b):
    return float_add(a, b ^ SIGN)


def compare_value(word):
    operand = decode(word)
    if operand.kind == "inf":
        return float("-inf") if operand.sign else float("inf")
    return -operand.magnitude if operand.sign else operand.magnitude


def order_key(word):
    """Sort key of a non-NaN word after flushing, with -0 below +0."""
    return (compare_value(word), 0 if word & SIGN else 1)


def float_min(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    return flush(a) if order_key(a) <= order_key(b) else flush(b)


def float_max(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    return flush(a) if order_key(a) >= order_key(b) else flush(b)


def float_compare(a, b, relation):
    if is_nan(a) or is_nan(b):
        return 0
    return int(relation(compare_value(a), compare_value(b)))


def signed(word):
    return word - (1 << 32) if word & SIGN else word


def fu(opcode, a, b, c):
    """Result of the function unit for a 5-bit opcode and 32-bit operands."""
    if opcode == PASS:
        return a
    if opcode == FMA:
        return fused_multiply_add(a, b, c)
    if opcode == FADD:
        return float_add(a, b)
    if opcode == FSUB:
        return float_subtract(a, b)
    if opcode == IADD:
        return (a + b) & MASK
    if opcode == ISUB:
        return (a - b) & MASK
    if opcode == FMIN:
        return float_min(a, b)
    if opcode == FMAX:
        return float_max(a, b)
    if opcode == IMIN:
        return a if signed(a) <= signed(b) else b
    if opcode == IMAX:
        return a if signed(a) >= signed(b) else b
    if opcode == FEQ:
        return float_compare(a, b, lambda x, y: x == y)
    if opcode == FLT:
        return float_compare(a, b, lambda x, y: x < y)
    if opcode == FLE:
        return float_compare(a, b, lambda x, y: x <= y)
    if opcode == IEQ:
        return int(a == b)
    if opcode == ILT:
        return int(signed(a) < signed(b))
    if opcode == ILTU:
        return int(a < b)
    if opcode == AND:
        return a & b
    if opcode == OR:
        return a | b
    if opcode == XOR:
        return a ^ b
    return 0
