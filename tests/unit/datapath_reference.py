#!/usr/bin/env python3
"""Bit-exact reference for the key rotation and the FP8 block quantizer."""

import random
import sys
from fractions import Fraction

BF16_MAX = 0x7F7F


def bf16_value(bits):
    exponent = (bits >> 7) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction(128 + (bits & 0x7F)) * Fraction(2) ** (exponent - 134)
    return -value if bits >> 15 else value


def floor_log2(value):
    # value is a positive Fraction
    estimate = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** estimate > value:
        estimate -= 1
    while Fraction(2) ** (estimate + 1) <= value:
        estimate += 1
    return estimate


def round_bf16(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    significand = round(magnitude / Fraction(2) ** (exponent - 7))
    if significand == 256:
        significand = 128
        exponent += 1
    biased = exponent + 127
    if biased < 1:
        return 0
    if biased > 254:
        return (sign << 15) | BF16_MAX
    return (sign << 15) | (biased << 7) | (significand - 128)


def rotate(x, y, cos, sin):
    vx, vy, vc, vs = (bf16_value(v) for v in (x, y, cos, sin))
    return round_bf16(vx * vc - vy * vs), round_bf16(vx * vs + vy * vc)


def e4m3(bits, scale):
    exponent = (bits >> 7) & 0xFF
    if exponent == 0:
        return 0
    sign = bits >> 15
    value = abs(bf16_value(bits)) * Fraction(2) ** (127 - scale)
    if value >= Fraction(1, 64):
        power = floor_log2(value)
        steps = round(value / Fraction(2) ** (power - 3))
        if steps == 16:
            steps = 8
            power += 1
        code = ((power + 7) << 3) | (steps - 8)
        if power + 7 > 15 or code > 0x7E:
            code = 0x7E
    else:
        code = round(value / Fraction(2) ** -9)
    return (sign << 7) | code


def block_scale(beats):
    largest = max((element >> 7) & 0xFF for beat in beats for element in beat)
    return largest - 8 if largest >= 8 else 0


# stimulus

def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def random_bf16(rng, low=1, high=254):
    return bf16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(7))


def tie_pair(rng, low, high):
    # a product whose 16-bit significand lies exactly halfway between two bf16 values
    while True:
        a = rng.getrandbits(7)
        b = rng.getrandbits(7)
        product = (128 + a) * (128 + b)
        drop = 8 if product >= 1 << 15 else 7
        if product & ((1 << drop) - 1) == 1 << (drop - 1):
            return (bf16(rng.getrandbits(1), rng.randint(low, high), a),
                    bf16(rng.getrandbits(1), rng.randint(low, high), b))


def rotation_pairs(rng):
    pairs = []

    # random over the whole range and over a typical range
    for _ in range(1500):
        pairs.append(tuple(random_bf16(rng) for _ in range(4)))
    for _ in range(1500):
        pairs.append((random_bf16(rng, 110, 140), random_bf16(rng, 110, 140),
                      random_bf16(rng, 115, 127), random_bf16(rng, 115, 127)))

    # one product a tie, the other far below it, so only the sticky bit breaks the tie
    for _ in range(600):
        x, cos = tie_pair(rng, 100, 150)
        distance = rng.randint(3, 60)
        y = random_bf16(rng)
        total = ((x >> 7) & 0xFF) + ((cos >> 7) & 0xFF) - distance - ((y >> 7) & 0xFF)
        if 1 <= total <= 254:
            pairs.append((x, y, cos, bf16(rng.getrandbits(1), total, rng.getrandbits(7))))
    # ties with the other product exactly zero
    for _ in range(100):
        x, cos = tie_pair(rng, 100, 150)
        pairs.append((x, random_bf16(rng), cos, rng.choice([0x0000, 0x8000, 0x0001])))

    # exact and near cancellation
    for _ in range(300):
        x = random_bf16(rng, 60, 190)
        cos = random_bf16(rng, 60, 190)
        pairs.append((x, x, cos, cos))
        pairs.append((cos, x, x, cos))
        near = cos ^ rng.choice([1, 2, 4, 0x80])
        pairs.append((x, x, cos, near))
        pairs.append((x, x ^ 1, cos, cos ^ 0x8000))

    # overflow to saturation, and results close to the largest finite value
    for _ in range(300):
        pairs.append(tuple(random_bf16(rng, 190, 254) for _ in range(4)))
        pairs.append((bf16(rng.getrandbits(1), 254, rng.randint(120, 127)), random_bf16(rng),
                      bf16(0, 127, rng.randint(0, 3)), 0))

    # underflow to zero and rounding up to the smallest normal
    for _ in range(300):
        pairs.append(tuple(random_bf16(rng, 1, 70) for _ in range(4)))
        pairs.append((bf16(rng.getrandbits(1), 1, 127), random_bf16(rng, 1, 20),
                      bf16(0, 126, 127), random_bf16(rng, 1, 20)))

    # subnormal and signed zero inputs
    for _ in range(300):
        values = [random_bf16(rng) for _ in range(4)]
        index = rng.randrange(4)
        values[index] = bf16(rng.getrandbits(1), 0, rng.getrandbits(7))
        if rng.random() < 0.3:
            values[(index + 1) % 4] = bf16(rng.getrandbits(1), 0, rng.getrandbits(7))
        pairs.append(tuple(values))

    # the smaller product 3 to 18 binades down, where one step less in its aligned value
    # would change the rounded sum
    sensitive = 0
    while sensitive < 400:
        values = [random_bf16(rng, 100, 150) for _ in range(4)]
        values[1] = bf16(values[1] >> 15, rng.randint(80, 150), values[1] & 0x7F)
        if lost_step_matters(*values):
            pairs.append(tuple(values))
            sensitive += 1

    rng.shuffle(pairs)
    return pairs


def lost_step_matters(x, y, cos, sin):
    terms = [(x, cos, 1, y, sin, -1), (x, sin, 1, y, cos, 1)]
    for a, b, sign_first, c, d, sign_second in terms:
        first_exponent = ((a >> 7) & 0xFF) + ((b >> 7) & 0xFF)
        second_exponent = ((c >> 7) & 0xFF) + ((d >> 7) & 0xFF)
        first = sign_first * bf16_value(a) * bf16_value(b)
        second = sign_second * bf16_value(c) * bf16_value(d)
        if first_exponent >= second_exponent:
            large, small, distance = first, second, first_exponent - second_exponent
            step = Fraction(2) ** (first_exponent - 270)
        else:
            large, small, distance = second, first, second_exponent - first_exponent
            step = Fraction(2) ** (second_exponent - 270)
        if not 3 <= distance <= 18 or small == 0:
            continue
        steps = abs(small) / step
        below = Fraction(int(steps) - 1)
        if steps.denominator != 1:
            below += Fraction(1, 2)
        moved = below * step if small > 0 else -below * step
        if round_bf16(large + moved) != round_bf16(large + small):
            return True
    return False


def rotation_vectors(rng):
    pairs = rotation_pairs(rng)
    lines = []
    index = 0
    while index + 4 <= len(pairs):
        key = 1 if rng.random() < 0.75 else 0
        data = rope = expected = 0
        for i, (x, y, cos, sin) in enumerate(pairs[index:index + 4]):
            data |= (y << 16 | x) << (32 * i)
            rope |= (sin << 16 | cos) << (32 * i)
            rotated_x, rotated_y = rotate(x, y, cos, sin)
            expected |= (rotated_y << 16 | rotated_x) << (32 * i)
        if not key:
            expected = data
        lines.append("%01x%032x%032x%032x" % (key, data, rope, expected))
        index += 4
    return lines


def block(rng, kind):
    if kind == "random":
        top = rng.randint(20, 254)
        return [[random_bf16(rng, max(1, top - 12), top) for _ in range(8)] for _ in range(4)]
    if kind == "wide":
        top = rng.randint(8, 254)
        return [[random_bf16(rng, 1, top) for _ in range(8)] for _ in range(4)]
    if kind == "tiny":
        # block maximum below 2^-119, the scale is clamped at zero
        top = rng.randint(1, 9)
        return [[random_bf16(rng, 1, top) for _ in range(8)] for _ in range(4)]
    if kind == "zero":
        return [[bf16(rng.getrandbits(1), 0, rng.choice([0, rng.getrandbits(7)])) for _ in range(8)]
                for _ in range(4)]
    if kind == "edge":
        # E4M3 subnormals, rounding to zero, ties and saturation at 448
        top = rng.randint(12, 254)
        beats = []
        for _ in range(4):
            beat = []
            for _ in range(8):
                choice = rng.random()
                if choice < 0.25:
                    beat.append(bf16(rng.getrandbits(1), top, rng.choice([0x60, 0x68, 0x69, 0x6F, 0x70, 0x77, 0x7F, rng.getrandbits(7)])))
                elif choice < 0.6:
                    beat.append(bf16(rng.getrandbits(1), max(1, top - rng.randint(14, 19)), rng.getrandbits(7)))
                elif choice < 0.8:
                    beat.append(bf16(rng.getrandbits(1), max(1, top - rng.randint(7, 13)),
                                     rng.choice([0x08, 0x10, 0x18, 0x40, 0x48, rng.getrandbits(7)])))
                else:
                    beat.append(bf16(rng.getrandbits(1), rng.choice([0, 1, max(1, top - 30)]), rng.getrandbits(7)))
            beats.append(beat)
        beats[rng.randrange(4)][rng.randrange(8)] = bf16(rng.getrandbits(1), top, rng.getrandbits(7))
        return beats
    raise ValueError(kind)


def quantizer_vectors(rng):
    kinds = ["random"] * 200 + ["wide"] * 150 + ["tiny"] * 80 + ["zero"] * 30 + ["edge"] * 300
    rng.shuffle(kinds)
    lines = []
    for number, kind in enumerate(kinds):
        beats = block(rng, kind)
        scale = block_scale(beats)
        for word, beat in enumerate(beats):
            data = 0
            codes = 0
            for j, element in enumerate(beat):
                data |= element << (16 * j)
                codes |= e4m3(element, scale) << (8 * j)
            half_beat = (number % 4) * 4 + word
            lines.append("%02x%032x%016x%02x" % (half_beat, data, codes, scale))
    return lines


def main():
    out = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    with open(out + "/rotator.hex", "w") as handle:
        handle.write("\n".join(rotation_vectors(rng)) + "\n")
    with open(out + "/quantizer.hex", "w") as handle:
        handle.write("\n".join(quantizer_vectors(rng)) + "\n")


if __name__ == "__main__":
    main()
