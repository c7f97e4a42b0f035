#!/usr/bin/env python3
"""Write the function unit test vectors, with expected results from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pcu_arith as arith  # noqa: E402

RANDOM_VECTORS = 20000
END_MARKER = 0xFF
SEED = 0x46550001

ONE = 0x3F800000
TWO = 0x40000000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
INFINITY = 0x7F800000
NAN = 0x7FC00000
NEGATIVE = 0x80000000


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def bf16(sign, exponent, fraction):
    return fp32(sign, exponent, fraction << 16)


def directed():
    """Corner cases as (opcode, a, b, c)."""
    cases = []
    fma = arith.FMA
    fadd = arith.FADD
    fsub = arith.FSUB

    # Zeros of both signs
    for a in (0, NEGATIVE):
        for b in (0, NEGATIVE):
            cases.append((fadd, a, b, 0))
            cases.append((fsub, a, b, 0))
            for c in (0, NEGATIVE):
                cases.append((fma, a, b, c))
                cases.append((fma, a | ONE, b, c))
                cases.append((fma, a, b | ONE, c))

    # Subnormal inputs act as zeros with their sign
    subnormals = (0x00000001, 0x007FFFFF, 0x80400000, 0x0000FFFF, 0x00010000, 0x807F0000)
    for s in subnormals:
        cases.append((fadd, s, s, 0))
        cases.append((fadd, s, ONE, 0))
        cases.append((fsub, ONE, s, 0))
        cases.append((fma, s, ONE, s))
        cases.append((fma, ONE, s, NEGATIVE | 0x00000005))
        cases.append((fma, s, s, ONE))
        for opcode in (arith.FMIN, arith.FMAX, arith.FEQ, arith.FLT, arith.FLE):
            cases.append((opcode, s, 0, 0))
            cases.append((opcode, s, NEGATIVE, 0))
            cases.append((opcode, NEGATIVE, s, 0))

    # Infinities and NaNs in every position
    specials = (INFINITY, NEGATIVE | INFINITY, NAN, 0x7F800001, 0xFFC00000, 0x7F810000, 0x7F80FFFF)
    ordinary = (0, NEGATIVE, ONE, NEGATIVE | TWO, MAX_NORMAL, 0x00000003)
    for special in specials:
        for value in ordinary + specials:
            for opcode in (fma, fadd, fsub, arith.FMIN, arith.FMAX, arith.FEQ, arith.FLT, arith.FLE):
                cases.append((opcode, special, value, ONE))
                cases.append((opcode, value, special, ONE))
            cases.append((fma, value, ONE, special))
            cases.append((fma, special, value, value))

    # Overflow to infinity, also by rounding
    cases.append((fma, bf16(0, 254, 0x7F), bf16(0, 254, 0x7F), 0))
    cases.append((fma, bf16(0, 200, 0), bf16(1, 100, 0), ONE))
    cases.append((fma, bf16(0, 127, 0), bf16(0, 254, 0x7F), MAX_NORMAL))
    cases.append((fadd, MAX_NORMAL, MAX_NORMAL, 0))
    cases.append((fsub, NEGATIVE | MAX_NORMAL, MAX_NORMAL, 0))
    cases.append((fadd, MAX_NORMAL, fp32(0, 103, 0), 0))
    cases.append((fadd, MAX_NORMAL, fp32(0, 103, 1), 0))
    cases.append((fadd, MAX_NORMAL, fp32(0, 102, 0x7FFFFF), 0))

    # Results just below and at 2^-126
    cases.append((fma, 0x1A000000, 0x9A000000, MIN_NORMAL))
    cases.append((fma, 0x1A000000, bf16(1, 51, 0), MIN_NORMAL))
    cases.append((fma, 0x1A000000, 0x1A000000, NEGATIVE | MIN_NORMAL))
    cases.append((fma, 0x1A000000, 0x1A000000, 0))
    cases.append((fma, bf16(0, 64, 0), bf16(0, 64, 0), 0))
    cases.append((fma, bf16(0, 63, 0x7F), bf16(0, 63, 0x7F), 0))
    cases.append((fma, bf16(0, 64, 0), bf16(0, 63, 0x7F), 0))
    cases.append((fsub, fp32(0, 1, 1), MIN_NORMAL, 0))
    cases.append((fsub, fp32(0, 2, 0), fp32(0, 1, 0x7FFFFF), 0))
    cases.append((fsub, fp32(0, 2, 1), MIN_NORMAL, 0))
    cases.append((fadd, fp32(1, 1, 5), fp32(0, 1, 4), 0))

    # Exact cancellation
    for value in (ONE, MAX_NORMAL, MIN_NORMAL, 0x12345678, 0xC0490FDB):
        cases.append((fadd, value, value ^ NEGATIVE, 0))
        cases.append((fsub, value, value, 0))
        cases.append((fsub, value ^ NEGATIVE, value ^ NEGATIVE, 0))
    for a, b in ((ONE, ONE), (0x40490000, 0x3F350000), (0xC2F70000, 0x42AB0000)):
        product = arith.fu(fma, a, b, 0)
        cases.append((fma, a, b, product ^ NEGATIVE))
        cases.append((fma, a ^ NEGATIVE, b, product))

    # Ties to even in both directions
    cases.append((fadd, ONE, fp32(0, 103, 0), 0))
    cases.append((fadd, ONE | 1, fp32(0, 103, 0), 0))
    cases.append((fsub, ONE, fp32(0, 102, 0), 0))
    cases.append((fsub, ONE | 1, fp32(0, 103, 0), 0))
    cases.append((fadd, TWO | 3, fp32(0, 104, 0), 0))
    cases.append((fma, bf16(0, 127, 0x7F), bf16(0, 127, 0x7F), fp32(0, 118, 0)))
    cases.append((fma, bf16(0, 127, 1), bf16(0, 127, 1), fp32(0, 150, 1)))
    cases.append((fma, bf16(0, 127, 1), bf16(0, 127, 1), fp32(0, 150, 0)))

    # Sticky bits far below the result
    for distance in (30, 40, 60, 100, 126):
        tiny = fp32(0, 127 - distance, 0)
        cases.append((fadd, ONE, tiny, 0))
        cases.append((fsub, ONE, tiny, 0))
        cases.append((fadd, ONE | 1, tiny, 0))
        cases.append((fsub, ONE | 1, tiny, 0))
        cases.append((fadd, fp32(0, 103, 0) | ONE, tiny, 0))
        cases.append((fma, ONE, ONE, tiny))
        cases.append((fma, ONE, ONE, tiny | NEGATIVE))
        cases.append((fma, tiny & 0xFFFF0000, ONE, ONE))
        cases.append((fma, tiny & 0xFFFF0000, NEGATIVE | ONE, ONE))
    cases.append((fsub, fp32(0, 127, 0), fp32(0, 100, 1), 0))
    cases.append((fsub, fp32(0, 127, 1), fp32(0, 103, 1), 0))

    # Large exponent differences both ways, across the alignment limits
    for distance in list(range(-40, 41)) + [-150, -100, 100, 150, 250]:
        for effective_subtraction in (0, 1):
            a = bf16(0, 127, 0x5B)
            b = bf16(0, 127, 0x11)
            c_exponent = 127 + distance
            if 1 <= c_exponent <= 254:
                cases.append((fma, a, b, fp32(effective_subtraction, c_exponent, 0x1ABCDE)))
                cases.append((fma, a, b, fp32(effective_subtraction, c_exponent, 0)))
                cases.append((fma, a, b, fp32(effective_subtraction, c_exponent, 0x7FFFFF)))
                cases.append((fadd, fp32(0, 127, 0x000001), fp32(effective_subtraction, c_exponent, 0x654321), 0))
                cases.append((fadd, fp32(0, 127, 0), fp32(effective_subtraction, c_exponent, 0x7FFFFF), 0))
                cases.append((fsub, fp32(1, c_exponent, 0x000F00), fp32(effective_subtraction, 127, 0x7FFFFF), 0))

    # Carries out of rounding
    cases.append((fadd, 0x3FFFFFFF, fp32(0, 104, 0), 0))
    cases.append((fadd, 0x3F7FFFFF, fp32(0, 103, 0), 0))
    cases.append((fadd, 0x3F7FFFFF, fp32(0, 102, 0), 0))
    cases.append((fsub, 0x3F800000, fp32(0, 80, 0), 0))
    cases.append((fma, bf16(0, 127, 0x7F), bf16(0, 127, 0x7F), fp32(0, 128, 0x7F00FF)))
    cases.append((fma, ONE, ONE, 0x3FFFFFFF))
    cases.append((fma, ONE, fp32(0, 103, 0), 0x3F7FFFFF))

    # Single-cycle operations at their edges
    words = (0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x12345678, 0xFEDCBA98, ONE, NEGATIVE | ONE)
    for opcode in range(32):
        if opcode in (fma, fadd, fsub):
            continue
        for a in words:
            for b in words:
                cases.append((opcode, a, b, 0x5A5A5A5A))

    return cases


def random_float(rng, exponent_centre, bf16_only):
    choice = rng.random()
    sign = rng.getrandbits(1)
    if choice < 0.03:
        exponent = 0
    elif choice < 0.06:
        exponent = 255
    elif choice < 0.10:
        exponent = rng.randint(1, 254)
    else:
        exponent = min(254, max(1, exponent_centre + rng.randint(-30, 30)))
    fraction = rng.getrandbits(23)
    if rng.random() < 0.2:
        fraction &= rng.choice((0x7F0000, 0x7FFF00, 0x400000, 0x000001, 0x7FFFFF))
    if exponent == 255 and rng.random() < 0.5:
        fraction = 0
    word = fp32(sign, exponent, fraction)
    if bf16_only and rng.random() < 0.5:
        word &= 0xFFFF0000
    return word


def random_vectors(rng, count):
    """Runs of one opcode, so the pipeline is also exercised back to back."""
    cases = []
    while len(cases) < count:
        roll = rng.random()
        if roll < 0.35:
            opcode = arith.FMA
        elif roll < 0.65:
            opcode = rng.choice((arith.FADD, arith.FSUB))
        else:
            opcode = rng.randrange(32)
        for _ in range(rng.randint(1, 40)):
            if opcode == arith.FMA:
                a = random_float(rng, rng.randint(60, 194), True)
                b = random_float(rng, rng.randint(60, 194), True)
                product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
                c = random_float(rng, min(254, max(1, product_exponent)), False)
            elif opcode in (arith.FADD, arith.FSUB, arith.FMIN, arith.FMAX, arith.FEQ, arith.FLT, arith.FLE):
                a = random_float(rng, rng.randint(1, 254), False)
                b = random_float(rng, (a >> 23) & 0xFF, False)
                if rng.random() < 0.05:
                    b = a ^ (rng.getrandbits(1) << 31)
                c = rng.getrandbits(32)
            else:
                a = rng.getrandbits(32)
                b = rng.getrandbits(32)
                if rng.random() < 0.1:
                    b = a
                elif rng.random() < 0.2:
                    b = (a ^ (1 << rng.randrange(32))) & arith.MASK
                c = rng.getrandbits(32)
            cases.append((opcode, a, b, c))
    return cases[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="tests/cases/fu/vectors.hex")
    parser.add_argument("--random", type=int, default=RANDOM_VECTORS)
    arguments = parser.parse_args()

    rng = random.Random(SEED)
    cases = directed() + random_vectors(rng, arguments.random)

    lines = ["// generated by model/gen_fu_vectors.py, do not edit"]
    lines.append("// opcode, operand A, operand B, operand C, expected result")
    for opcode, a, b, c in cases:
        assert 0 <= opcode < 32 and all(0 <= word <= arith.MASK for word in (a, b, c))
        expected = arith.fu(opcode, a, b, c)
        lines.append(f"{opcode:02x}{a:08x}{b:08x}{c:08x}{expected:08x}")
    lines.append(f"{END_MARKER:02x}" + "0" * 32)

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"{output}: {len(cases)} vectors")


if __name__ == "__main__":
    main()
