import argparse
import math
import random
import sys

import sulafat_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def is_rounded(result, numerator, denominator):
    """result is numerator / denominator rounded to nearest, ties up"""
    twice = 2 * (result * denominator - numerator)
    return -denominator < twice <= denominator


# blend

def test_blend_divide():
    for alpha in range(256):
        for destination in range(256):
            got = model.blend_channel(0, destination, alpha)
            if not check(is_rounded(got, destination * (255 - alpha), 255),
                         f"blend q dst={destination} alpha={alpha}: {got}"):
                return
        # a premultiplied source never reaches the clamp
        check(alpha + model.blend_channel(0, 255, alpha) <= 255, f"blend overflow alpha={alpha}")


def test_blend_examples():
    check(model.blend(0x80404040, 0xFFFFFFFF) == 0xFFBFBFBF, "blend half alpha over white")
    check(model.blend(0, 0x12345678) == 0x12345678, "transparent source passes dst")
    check(model.blend(0xFF102030, 0x12345678) == 0xFF102030, "opaque source replaces dst")


# lerp

LERP_WEIGHTS = sorted(set(range(0, 256, 17)) | {1, 2, 64, 127, 128, 129, 191, 254, 255})


def test_lerp():
    for f in LERP_WEIGHTS:
        for a in range(256):
            for b in range(256):
                got = model.lerp(a, b, f)
                exact = is_rounded(got, 256 * a + (b - a) * f, 256)
                if not check(exact and min(a, b) <= got <= max(a, b) and 0 <= got <= 255,
                             f"lerp a={a} b={b} f={f}: {got}"):
                    return


# reciprocal

def reciprocal_error(q):
    """returns r1 and |r1 * mant - 2**55|, which is 2**55 times its relative error"""
    r1, p = model.reciprocal(q)
    mant = q << (31 - p)
    return r1, abs(r1 * mant - (1 << 55))


def test_reciprocal(stride):
    check(model.SEED[0] == 65408 and model.SEED[255] == 32800, "seed table end entries")
    check(model.reciprocal(1 << 16) == ((1 << 24) - 64, 16), "reciprocal of 1.0")
    limit = 1 << 40
    worst = 0
    worst_q = None
    # mantissas with p = 30, and the low bits that m24 drops both clear and set
    for m24 in range(1 << 23, 1 << 24, stride):
        for q in (m24 << 7, (m24 << 7) | 0x7F):
            r1, error = reciprocal_error(q)
            if error > worst:
                worst, worst_q = error, q
            if not check(r1 < (1 << 24) and error < limit,
                         f"reciprocal q={q:#x}: r1={r1:#x} error {error / (1 << 55):.3g}"):
                return
    # every small q, then every idx at every leading-one position
    samples = list(range(1, 512))
    samples += [(256 | idx) << (p - 8) for p in range(9, 31) for idx in range(256)]
    for q in samples:
        r1, error = reciprocal_error(q)
        check(r1 < (1 << 24) and error < limit, f"reciprocal q={q:#x}")
    worst /= 1 << 55
    print(f"reciprocal: worst relative error {worst:.4g} = 2**{math.log2(worst):.2f} "
          f"at q={worst_q:#x}, m24 stride {stride}")


# span stepping

def direct_span(start, end):
    step = end - start
    return [(32 * start + i * step) >> 5 for i in range(32)]


def test_span(seed):
    generator = random.Random(seed)
    low, high = -(1 << 31), (1 << 31) - 1
    pairs = [(low, high), (high, low), (low, low), (high, high), (0, -1), (-1, 0), (5, -37)]
    pairs += [(generator.randint(low, high), generator.randint(low, high)) for _ in range(20000)]
    pairs += [(value, value + generator.randint(-4096, 4096))
              for value in (generator.randint(low + 4096, high - 4096) for _ in range(20000))]
    for start, end in pairs:
        got = model.span_values(start, end)
        if not check(got == direct_span(start, end), f"span {start} {end}"):
            return
        check(all(low <= value <= high for value in got), f"span range {start} {end}")


# saturation and pose units

def test_saturation():
    check(model.sat32(1 << 31) == (1 << 31) - 1, "sat32 high")
    check(model.sat32(-(1 << 31) - 1) == -(1 << 31), "sat32 low")
    check(model.sat24(1 << 40) == (1 << 23) - 1, "sat24 high")
    check(model.sat24(-(1 << 40)) == -(1 << 23), "sat24 low")
    pose_row = (-(1 << 23), -(1 << 23), (1 << 23) - 1)
    corner = -2048 * 16 * 32
    check(model.apply_pose_row(pose_row, corner, corner) == (1 << 31) - 1, "pose saturates")


# identity example

def identity_mesh():
    vertices = {}
    for grid_row in range(2):
        for column in range(33):
            vertices[(grid_row, column)] = (column * 32 * 16 + 8, grid_row * 32 * 16 + 4)
    even, odd, _, _ = model.pack_mesh(vertices)
    return even, odd


def test_identity():
    config = model.Config()
    even, odd = identity_mesh()
    points = model.line_end_points(config, even, odd, 3)
    check(points[3] == ((96 << 16) + (1 << 15), (3 << 16) + (1 << 14), 1 << 16), "identity end point")
    us = model.span_values(points[3][0], points[4][0])
    vs = model.span_values(points[3][1], points[4][1])
    qs = model.span_values(points[3][2], points[4][2])
    check(us[4] == (100 << 16) + (1 << 15) and qs[4] == 1 << 16, "identity pixel 100 of line 3")
    r1, p = model.reciprocal(qs[4])
    # 1/Q for Q = 1.0 is 2**24 - 64, so an exact half truncates to 127/256
    check(model.texel_coordinate(us[4], r1, p) == (100, 127), "identity texel x")
    check(model.texel_coordinate(vs[4], r1, p) == (3, 63), "identity texel y")


# patterns

def test_patterns():
    check(model.hash32(0) == 0, "hash32 of zero")
    check(model.premul(0x40FFFFFF) == 0x40404040, "premul clamps to alpha")
    check(model.premul(0xFF123456) == 0xFF123456, "premul opaque")
    check(model.texel_pattern(5, 7, 0) == model.premul(model.hash32((7 << 10) | 5)), "texel index")


# row framing

def framed_row(beats):
    return [False] * (beats - 1) + [True]


def test_row_framing():
    check(not model.row_framing([]), "framing of no beats")
    check(not model.row_framing(framed_row(256) * 3), "framing of whole rows")
    check(not model.row_framing(framed_row(256)[40:], first_beat=40), "framing from beat 40")
    check(model.row_framing(framed_row(200) + framed_row(256)), "framing of a short row")
    check(model.row_framing(framed_row(300)), "framing of a long row")
    check(model.row_framing([False] * 256), "framing of beat 255 without last")
    check(model.row_framing(framed_row(256)[1:] + framed_row(256)), "framing of a row one beat ahead")


# deliberate faults, each must make the self-test fail

def wrong_seed():
    model.SEED[100] += 1500


def wrong_blend():
    model.blend_channel = lambda source, destination, alpha: min(
        255, source + (destination * (255 - alpha) + 128) // 255)


def wrong_lerp():
    model.lerp = lambda a, b, f: a + (((b - a) * f + 127) >> 8)


def wrong_span():
    def stepped(start, end):
        step = (end - start) >> 5
        return [start + i * step for i in range(32)]
    model.span_values = stepped


def wrong_framing():
    model.row_framing = lambda lasts, first_beat=0: False


PERTURBATIONS = {"seed": wrong_seed, "blend": wrong_blend, "lerp": wrong_lerp, "span": wrong_span,
                 "framing": wrong_framing}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stride", type=int, default=7,
                        help="m24 stride of the reciprocal sweep (1 is exhaustive)")
    parser.add_argument("--perturb", choices=sorted(PERTURBATIONS),
                        help="break one model step to show that the self-test fails")
    arguments = parser.parse_args()
    if arguments.perturb:
        PERTURBATIONS[arguments.perturb]()

    tests = [test_patterns, test_saturation, test_blend_divide, test_blend_examples, test_lerp,
             lambda: test_span(1), test_identity, test_row_framing,
             lambda: test_reciprocal(arguments.stride)]
    for test in tests:
        test()

    for message in failures[:20]:
        print("FAIL", message)
    if failures:
        print(f"model self-test: {len(failures)} failures")
        return 1
    print("model self-test: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
