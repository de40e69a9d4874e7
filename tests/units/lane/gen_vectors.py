#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_vectors.py
# Reference vectors for the cre_lane unit testbench
#------------------------------------------------------------------------------

import argparse
import random
import sys

import numpy

CANONICAL_NAN = 0x7FC00000
MIN_NORMAL = 1 << 23            # 2^-126 in units of 2^-149


#------------------------------------------------------------------------------
# Exact reference arithmetic
#------------------------------------------------------------------------------

# Values are ("nan",), ("inf", sign) or ("num", sign, magnitude), with the
# magnitude an integer count of 2^-149.

def decode_fp32(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        return ("num", sign, 0)
    return ("num", sign, ((1 << 23) | fraction) << (exponent - 1))


def widen_bf16(bits):
    return bits << 16


def round_magnitude(magnitude, width):
    # Round to nearest even at the given significand width, return (q, shift)
    shift = max(magnitude.bit_length() - width, 0)
    if shift == 0:
        return magnitude, 0
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    if quotient >> width:
        quotient >>= 1
        shift += 1
    return quotient, shift


def encode_fp32(value):
    if value[0] == "nan":
        return CANONICAL_NAN
    sign = value[1]
    if value[0] == "inf":
        return (sign << 31) | 0x7F800000
    magnitude = value[2]
    if magnitude < MIN_NORMAL:
        return sign << 31
    quotient, shift = round_magnitude(magnitude, 24)
    exponent = shift + 1
    if exponent >= 0xFF:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (exponent << 23) | (quotient & 0x7FFFFF)


def add_fp32(a_bits, b_bits):
    a = decode_fp32(a_bits)
    b = decode_fp32(b_bits)
    if a[0] == "nan" or b[0] == "nan":
        return CANONICAL_NAN
    if a[0] == "inf" and b[0] == "inf":
        return CANONICAL_NAN if a[1] != b[1] else encode_fp32(a)
    if a[0] == "inf":
        return encode_fp32(a)
    if b[0] == "inf":
        return encode_fp32(b)
    total = (-a[2] if a[1] else a[2]) + (-b[2] if b[1] else b[2])
    if total == 0:
        return (a[1] & b[1]) << 31
    # Exact sums below 2^-126 are representable, so flushing before or after
    # rounding is the same
    return encode_fp32(("num", int(total < 0), abs(total)))


def canonical_fp32(bits):
    return encode_fp32(decode_fp32(bits))


def round_bf16(bits):
    value = decode_fp32(bits)
    if value[0] == "nan":
        return 0x7FC0
    sign = value[1]
    if value[0] == "inf":
        return (sign << 15) | 0x7F80
    if value[2] == 0:
        return sign << 15
    quotient, shift = round_magnitude(value[2], 8)
    exponent = shift - 15
    if exponent >= 0xFF:
        return (sign << 15) | 0x7F80
    return (sign << 15) | (exponent << 7) | (quotient & 0x7F)


def expected(psum, element, first):
    widened = widen_bf16(element)
    if first:
        total = canonical_fp32(widened)
    else:
        total = add_fp32(psum, widened)
    return total, round_bf16(total)


#------------------------------------------------------------------------------
# Cross-check of the reference against the host's float32
#------------------------------------------------------------------------------

def is_plain(bits):
    exponent = (bits >> 23) & 0xFF
    return exponent not in (0, 0xFF)


def cross_check(pairs):
    failures = 0
    with numpy.errstate(all="ignore"):
        for psum, element in pairs:
            widened = widen_bf16(element)
            if not (is_plain(psum) and is_plain(widened)):
                continue
            host = numpy.uint32(psum).view(numpy.float32) + numpy.uint32(widened).view(numpy.float32)
            host_bits = int(host.view(numpy.uint32))
            # A subnormal host result is exact, so flushing keeps its sign
            if (host_bits & 0x7F800000) == 0:
                host_bits &= 0x80000000
            ours = add_fp32(psum, widened)
            if host_bits != ours:
                failures += 1
                if failures < 10:
                    print(f"reference mismatch {psum:08x} + {widened:08x}: "
                          f"host {host_bits:08x} ours {ours:08x}", file=sys.stderr)
    # BF16 rounding against the usual integer form
    for psum, _ in pairs:
        total = canonical_fp32(psum)
        if (total & 0x7FFFFFFF) > 0x7F800000:
            continue
        integer = ((total + 0x7FFF + ((total >> 16) & 1)) >> 16) & 0xFFFF
        if integer != round_bf16(total):
            failures += 1
            if failures < 10:
                print(f"bf16 mismatch {total:08x}: {integer:04x} {round_bf16(total):04x}",
                      file=sys.stderr)
    return failures


#------------------------------------------------------------------------------
# Operand generators
#------------------------------------------------------------------------------

def random_fp32(rng, exponent=None):
    sign = rng.getrandbits(1)
    if exponent is None:
        exponent = rng.randrange(1, 255)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def random_bf16(rng, exponent=None):
    sign = rng.getrandbits(1)
    if exponent is None:
        exponent = rng.randrange(1, 255)
    return (sign << 15) | (exponent << 7) | rng.getrandbits(7)


def special_fp32(rng):
    return rng.choice([
        0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
        0x7F800001, 0xFFFFFFFF, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000,
        0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
    ])


def special_bf16(rng):
    return rng.choice([
        0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0xFFFF, 0x0001,
        0x807F, 0x0040, 0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x3F80, 0xBF80,
    ])


def near_pair(rng):
    # Exponents within two of each other, opposite signs: cancellation
    element = random_bf16(rng, rng.randrange(1, 255))
    element_exponent = (element >> 7) & 0xFF
    exponent = min(max(element_exponent + rng.randrange(-2, 3), 1), 254)
    psum = random_fp32(rng, exponent)
    psum = (psum & 0x7FFFFFFF) | ((~element << 16) & 0x80000000)
    if rng.random() < 0.3:
        low = rng.choice([0, 1, 0x7FFF, 0xFFFF, rng.getrandbits(16)])
        psum = (widen_bf16(element) ^ 0x80000000) & 0xFFFF0000 | low
    return psum, element


def tie_pair(rng):
    # The contribution lands on half an ulp of the partial sum, or close to it
    psum = random_fp32(rng, rng.randrange(30, 254))
    psum_exponent = (psum >> 23) & 0xFF
    gap = rng.choice([24, 24, 25, 23, 8, 16, 31])
    exponent = max(psum_exponent - gap, 1)
    element = (rng.getrandbits(1) << 15) | (exponent << 7) | rng.choice([0, 0, 0x40, 1, 0x7F])
    return psum, element


def tiny_pair(rng):
    # Results at and below the smallest normal
    element = (rng.getrandbits(1) << 15) | (rng.randrange(1, 4) << 7) | rng.getrandbits(7)
    psum = ((~element << 16) & 0x80000000) | (rng.randrange(1, 4) << 23) | rng.getrandbits(23)
    return psum, element


def huge_pair(rng):
    # Sums near the largest finite value
    psum = (rng.getrandbits(1) << 31) | (rng.randrange(0xFC, 0xFF) << 23) | rng.getrandbits(23)
    element = ((psum >> 16) & 0x8000) | (rng.randrange(0xF0, 0xFF) << 7) | rng.getrandbits(7)
    return psum, element


def shift_pair(rng):
    # Every alignment distance in both directions
    psum = random_fp32(rng, rng.randrange(40, 215))
    psum_exponent = (psum >> 23) & 0xFF
    exponent = psum_exponent + rng.randrange(-34, 35)
    return psum, random_bf16(rng, exponent)


def make_pairs(rng, count):
    pairs = []
    makers = [
        (0.25, lambda: (rng.getrandbits(32), rng.getrandbits(16))),
        (0.15, lambda: (random_fp32(rng), random_bf16(rng))),
        (0.15, lambda: near_pair(rng)),
        (0.15, lambda: tie_pair(rng)),
        (0.10, lambda: shift_pair(rng)),
        (0.05, lambda: tiny_pair(rng)),
        (0.05, lambda: huge_pair(rng)),
        (0.05, lambda: (special_fp32(rng), special_bf16(rng))),
        (0.05, lambda: (special_fp32(rng), random_bf16(rng))),
    ]
    weights = [weight for weight, _ in makers]
    for a in [0x00000000, 0x80000000, 0x00000001, 0x80400000, 0x7F800000, 0xFF800000,
              0x7FC00000, 0x7F800001, 0x3F800000, 0x7F7FFFFF]:
        for b in [0x0000, 0x8000, 0x0001, 0x8040, 0x7F80, 0xFF80, 0x7FC0, 0x7F81,
                  0x3F80, 0xBF80, 0x7F7F]:
            pairs.append((a, b))
    pairs.append((0x3F800000, 0x3380))      # 1 + 2^-24, tie to even
    pairs.append((0x3F800001, 0x3380))      # tie rounds up
    pairs.append((0x7F7FFFFF, 0x7380))      # rounds up to overflow
    pairs.append((0x00800001, 0x8080))      # difference below 2^-126
    pairs.append((0x80800001, 0x0080))
    while len(pairs) < count:
        maker = rng.choices(makers, weights)[0][1]
        pairs.append(maker())
    return pairs


#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    pairs = make_pairs(rng, arguments.count)

    failures = cross_check(pairs)
    if failures:
        print(f"gen_vectors: reference disagrees with float32 in {failures} cases", file=sys.stderr)
        return 1

    # One line a vector: psum, element, first, FP32 sum, BF16 result
    with open(arguments.output, "w") as output:
        for index, (psum, element) in enumerate(pairs):
            first = int(rng.random() < 0.1)
            total, result = expected(psum, element, first)
            assert 0 <= psum < 1 << 32 and 0 <= element < 1 << 16
            output.write(f"{psum:08x} {element:04x} {first:x} {total:08x} {result:04x}\n")
    print(f"gen_vectors: {len(pairs)} vectors in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
