import argparse
import math
import random
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model_v3"))

import svr_numerics_v3 as nv  # noqa: E402
import svr_numerics as nm  # noqa: E402

# LATENCIES
# Cycles from an operand to its result at the units' pipeline setting (MULT_STAGES = 3), as
# the specification states them. The twiddle product takes one cycle per register stage.
LATENCY = {
    "svr_fft32": 43,
    "svr_fft_split": 7,
    "svr_ifft_pre": 6,
    "svr_engine_cmul": 3,
}
MULT_STAGES = 3

# Operand widths of the engine's weight product (svr_engine_mac).
CMUL_A_W = max(nv.WMUL_W, nv.ESPEC_W)
CMUL_B_W = nv.SPEC_W
CMUL_P_W = 24

# Twiddle product widths: stage 1 of the transform, the split and the pre-processing.
TWIDDLE_CONFIGS = {
    "fft": (nv.FFT_W, nv.FFT_W),
    "split": (nv.FFT_W + 1, nv.FFT_W + 4),
    "pre": (nv.FFT_W + 2, nv.FFT_W + 5),
}


def write_parameters(directory, name, **values):
    """The bench's parameter overrides, which the runner passes to the simulator as they stand."""
    (directory / f"{name}.params").write_text(" ".join(f"-G{key}={value}" for key, value in values.items()) + "\n")


def hexw(value, width):
    return f"{value & ((1 << width) - 1):x}"


def limits(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def extremes(width):
    low, high = limits(width)
    return [low, low + 1, -1, 0, 1, high - 1, high]


def check_package(path):
    """The model reads release 2.0's package; its word lengths must be those of the built one."""
    built = nv.parse_pkg(path)
    if built["M"] != 3:
        raise SystemExit(f"unit_vectors: {path} has M = {built['M']}, release 3.0 is built at M = 3")
    for name in ("FFT_W", "SPEC_W", "ESPEC_W", "WMUL_W", "TWIDDLE_W", "SPEC_SHIFT", "ESPEC_SHIFT", "IPRE_SHIFT"):
        if built[name] != nv.PKG[name]:
            raise SystemExit(f"unit_vectors: {name} is {built[name]} in {path} but {nv.PKG[name]} in the model")


# STIMULUS

def random_points(rng, count, width):
    low, high = limits(width)
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(count)]


def extreme_points(rng, count, width):
    values = extremes(width)
    return [(rng.choice(values), rng.choice(values)) for _ in range(count)]


def full_scale_sets(width):
    """Constant, alternating and impulse inputs at full scale."""
    low, high = limits(width)
    sets = [[value] * 32 for value in ((high, high), (low, low), (low, high), (high, low))]
    for span in (16, 8, 4, 2, 1):
        sets.append([(high, low) if (n // span) % 2 == 0 else (low, high) for n in range(32)])
        sets.append([(high, high) if (n // span) % 2 == 0 else (low, low) for n in range(32)])
    sets.append([(low, low)] + [(0, 0)] * 31)
    sets.append([(0, 0)] * 31 + [(high, low)])
    return sets


def sign_matched_points(k, component, sign):
    """Samples at plus or minus full scale that follow the sign of bin k's cosine or sine."""
    samples = []
    for n in range(64):
        angle = 2 * math.pi * k * n / 64
        weight = sign * (math.cos(angle) if component == 0 else -math.sin(angle))
        samples.append(127 if weight > 1e-9 else (-128 if weight < -1e-9 else 0))
    return nm.pack_points(samples)


# SATURATION TRACE
# The transform is run a second time stage by stage from the model's own steps, to count where
# it saturates. Its result must equal fft32_bitrev, or the trace is wrong.

def rounded_product(p, k64, inverse):
    product = nv.product3(p, k64, inverse)
    return nv.rnd(product[0], nv.TWIDDLE_FRAC), nv.rnd(product[1], nv.TWIDDLE_FRAC)


def note(events, kind, stage, raw, clipped):
    for wide, narrow in zip(raw, clipped):
        if wide > narrow:
            events[(kind, stage, "high")] += 1
        elif wide < narrow:
            events[(kind, stage, "low")] += 1


def traced_fft32(points, inverse, scale_mask, events, width=nv.FFT_W):
    a = list(points)
    for stage in range(5):
        half = 16 >> stage
        shift = (scale_mask >> stage) & 1
        for base in range(0, 32, 2 * half):
            for j in range(base, base + half):
                u = a[j]
                v = a[j + half]
                raw_total = (nv.rnd(u[0] + v[0], shift), nv.rnd(u[1] + v[1], shift))
                raw_diff = (nv.rnd(u[0] - v[0], shift), nv.rnd(u[1] - v[1], shift))
                total = nv.csat(raw_total, width)
                diff = nv.csat(raw_diff, width)
                note(events, "sum", stage, raw_total, total)
                note(events, "difference", stage, raw_diff, diff)
                if stage == 0:
                    a[j] = total
                    a[j + half] = diff
                    if j >= 8:
                        raw_turn = (-diff[1], diff[0]) if inverse else (diff[1], -diff[0])
                        a[j + half] = nv.quarter_turn(diff, inverse, width)
                        note(events, "negation", 0, raw_turn, a[j + half])
                elif stage == 1:
                    for index, value in ((j, total), (j + half, diff)):
                        k64 = 2 * nv.stage1_exponent(index)
                        raw = rounded_product(value, k64, inverse)
                        a[index] = nv.csat(raw, width)
                        note(events, "rotation", 1, raw, a[index])
                else:
                    a[j] = total
                    k64 = 2 * ((j % half) << stage)
                    raw = rounded_product(diff, k64, inverse)
                    a[j + half] = nv.csat(raw, width)
                    note(events, "rotation", stage, raw, a[j + half])
    return a


# Every saturation that an input can reach, in both directions. A butterfly saturates only with
# its scale bit clear. The quarter turns of stages 0 and 3 saturate only upward, on the negation of
# -2^15, and stage 4 has no rotation.
def required_events():
    required = []
    for direction in ("forward", "inverse"):
        for stage in range(5):
            for kind in ("sum", "difference"):
                for side in ("high", "low"):
                    required.append((direction, kind, stage, side))
        required.append((direction, "negation", 0, "high"))
        for stage in (1, 2):
            for side in ("high", "low"):
                required.append((direction, "rotation", stage, side))
        required.append((direction, "rotation", 3, "high"))
    return required


# 32-POINT TRANSFORM

def fft32_vectors(rng, directory, width=nv.FFT_W):
    latency = LATENCY["svr_fft32"]
    transforms = []
    for scale_mask in range(32):
        for inverse in (0, 1):
            transforms.append((random_points(rng, 32, width), inverse, scale_mask))
            transforms.append((extreme_points(rng, 32, width), inverse, scale_mask))
            transforms.append((random_points(rng, 32, rng.randint(4, width - 1)), inverse, scale_mask))
            transforms.append((random_points(rng, 32, nv.SAMPLE_W), inverse, scale_mask))
    for scale_mask in (0, 0b11111, rng.randrange(1, 31)):
        for inverse in (0, 1):
            for points in full_scale_sets(width):
                transforms.append((points, inverse, scale_mask))
    for k in (0, 1, 5, 13, 16, 31, 32):
        for component in (0, 1):
            for sign in (1, -1):
                transforms.append((sign_matched_points(k, component, sign), 0, nv.FWD_SCALE))
    for _ in range(200):
        transforms.append((extreme_points(rng, 32, width), rng.randrange(2), rng.choice((0, 0, rng.randrange(32)))))
    rng.shuffle(transforms)

    events = Counter()
    inputs = []
    starts = []
    results = []
    gaps = Counter()
    for points, inverse, scale_mask in transforms:
        gap = rng.choice((0, 0, 0, 0, 1, 2, 3, 7, 15, 16, 17, 31, 33, 60))
        gaps[gap] += 1
        for _ in range(gap):
            inputs.append((0, rng.randrange(2), rng.randrange(2), rng.randrange(32),
                           rng.getrandbits(width), rng.getrandbits(width)))
        starts.append(len(inputs))
        for n, point in enumerate(points):
            if n == 0:
                inputs.append((1, 1, inverse, scale_mask, point[0], point[1]))
            else:
                inputs.append((1, 0, rng.randrange(2), rng.randrange(32), point[0], point[1]))
        result = nv.fft32_bitrev(points, bool(inverse), scale_mask, width)
        direction = Counter()
        if traced_fft32(points, bool(inverse), scale_mask, direction, width) != result:
            raise SystemExit("unit_vectors: the saturation trace departs from fft32_bitrev")
        for (kind, stage, side), count in direction.items():
            events[("inverse" if inverse else "forward", kind, stage, side)] += count
        results.append(result)

    missing = [event for event in required_events() if events[event] == 0]
    if missing:
        raise SystemExit(f"unit_vectors: no transform saturates at {missing}")

    cycles = len(inputs) + latency + 40
    inputs += [(0, 0, 0, 0, 0, 0)] * (cycles - len(inputs))
    expected = [(0, 0, 0, 0)] * cycles
    for start, result in zip(starts, results):
        for n, value in enumerate(result):
            expected[start + latency + n] = (1, int(n == 0), value[0], value[1])

    with open(directory / "fft32_in.txt", "w") as handle:
        for valid, first, inverse, scale_mask, re_value, im_value in inputs:
            handle.write(f"{valid} {first} {inverse} {scale_mask:x} {hexw(re_value, width)} "
                         f"{hexw(im_value, width)}\n")
    with open(directory / "fft32_exp.txt", "w") as handle:
        for valid, first, re_value, im_value in expected:
            handle.write(f"{valid} {first} {hexw(re_value, width)} {hexw(im_value, width)}\n")
    write_parameters(directory, "fft32", MULT_STAGES=MULT_STAGES)
    masks = len({(inverse, scale_mask) for _, inverse, scale_mask in transforms})
    return (f"{len(transforms)} transforms, {masks} mask and direction settings, {cycles} cycles, "
            f"{sum(events[event] for event in required_events())} saturations at "
            f"{len(required_events())} points, back to back {gaps[0]}")


# PAIR UNITS

def pair_inputs(rng, k_max, random_count, width=nv.FFT_W):
    low, high = limits(width)
    values = (low, low + 1, -1, 0, 1, high)
    pairs = []
    for k in range(k_max + 1):
        for zk_re in values:
            for zk_im in values:
                for zm_re in values:
                    for zm_im in values:
                        pairs.append((k, (zk_re, zk_im), (zm_re, zm_im)))
    for _ in range(random_count):
        kind = rng.randrange(3)
        if kind == 0:
            zk, zm = random_points(rng, 2, width)
        elif kind == 1:
            zk, zm = extreme_points(rng, 2, width)
        else:
            zk, zm = random_points(rng, 2, rng.randint(4, width - 1))
        pairs.append((rng.randint(0, k_max), zk, zm))
    rng.shuffle(pairs)
    return pairs


def pair_vectors(rng, directory, name, pairs, latency, function, out_w, k_bits, width=nv.FFT_W):
    inputs = []
    results = []
    saturated = Counter()
    for k, zk, zm in pairs:
        if rng.randrange(8) == 0:
            inputs.append((0, rng.randrange(1 << k_bits), *random_points(rng, 2, width)))
            results.append(None)
        inputs.append((1, k, zk, zm))
        result = function(zk, zm, k, out_w)
        note(saturated, "output", 0, function(zk, zm, k, 64), result)
        results.append(result)
    if not (saturated[("output", 0, "high")] and saturated[("output", 0, "low")]):
        raise SystemExit(f"unit_vectors: {name} never saturates both ways")
    cycles = len(inputs) + latency + 8
    inputs += [(0, 0, (0, 0), (0, 0))] * (cycles - len(inputs))
    expected = [None] * cycles
    for cycle, result in enumerate(results):
        expected[cycle + latency] = result
    with open(directory / f"{name}_in.txt", "w") as handle:
        for valid, k, zk, zm in inputs:
            handle.write(f"{valid} {k:x} {hexw(zk[0], width)} {hexw(zk[1], width)} "
                         f"{hexw(zm[0], width)} {hexw(zm[1], width)}\n")
    with open(directory / f"{name}_exp.txt", "w") as handle:
        for result in expected:
            if result is None:
                handle.write("0 0 0\n")
            else:
                handle.write(f"1 {hexw(result[0], out_w)} {hexw(result[1], out_w)}\n")
    return (f"{len(pairs)} bins, k 0 to {max(k for k, _, _ in pairs)}, {cycles} cycles, "
            f"{saturated[('output', 0, 'high')] + saturated[('output', 0, 'low')]} saturated parts")


# TWIDDLE PRODUCT

def twiddle_vectors(rng, directory, name, in_w, out_w, stages, random_count):
    operands = []
    for k64 in range(64):
        for inverse in (0, 1):
            for re_value in extremes(in_w):
                for im_value in extremes(in_w):
                    operands.append((k64, inverse, (re_value, im_value)))
    for _ in range(random_count):
        width = rng.choice((in_w, in_w, rng.randint(4, in_w)))
        operands.append((rng.randrange(64), rng.randrange(2), random_points(rng, 1, width)[0]))
    rng.shuffle(operands)

    saturated = Counter()
    results = []
    for k64, inverse, p in operands:
        raw = rounded_product(p, k64, bool(inverse))
        result = nv.csat(raw, out_w)
        note(saturated, "output", 0, raw, result)
        four = nm.twiddle(p, k64 // 2, bool(inverse), out_w) if k64 % 2 == 0 else None
        if four is not None and four != result:
            raise SystemExit(f"unit_vectors: product3 and twiddle() differ at {k64} {p}")
        results.append(result)
    cycles = len(operands) + stages + 8
    with open(directory / f"{name}_in.txt", "w") as handle:
        for k64, inverse, p in operands:
            handle.write(f"{k64:x} {inverse} {hexw(p[0], in_w)} {hexw(p[1], in_w)}\n")
        for _ in range(cycles - len(operands)):
            handle.write("0 0 0 0\n")
    with open(directory / f"{name}_exp.txt", "w") as handle:
        for _ in range(stages):
            handle.write("0 0 0\n")
        for result in results:
            handle.write(f"1 {hexw(result[0], out_w)} {hexw(result[1], out_w)}\n")
        for _ in range(cycles - len(operands) - stages):
            handle.write("0 0 0\n")
    write_parameters(directory, name, IN_W=in_w, OUT_W=out_w, STAGES=stages)
    sides = saturated[("output", 0, "high")] + saturated[("output", 0, "low")]
    return (f"{len(operands)} products, 64 indices, both directions, IN_W {in_w}, OUT_W {out_w}, "
            f"STAGES {stages}, {sides} saturated parts")


# WEIGHT PRODUCT

def four_product(a, b, conjugate, real_pair):
    """Release 2.0's product: two real products for bin 0, a b for the apply, a conj(b) for the update."""
    if real_pair:
        return nm.gradient(a, b, 0)
    if conjugate:
        return nm.gradient(a, b, 1)
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def model_product(a, b, conjugate, real_pair):
    if real_pair:
        return nm.gradient(a, b, 0)
    if conjugate:
        return nm.gradient(a, b, 1)
    return nv.weight_product3(a, b)


def cmul_vectors(rng, directory, random_count):
    latency = LATENCY["svr_engine_cmul"]
    operands = []
    for conjugate in (0, 1):
        for real_pair in (0, 1):
            for a_re in extremes(CMUL_A_W):
                for a_im in extremes(CMUL_A_W):
                    for b_re in extremes(CMUL_B_W):
                        for b_im in extremes(CMUL_B_W):
                            operands.append((conjugate, real_pair, (a_re, a_im), (b_re, b_im)))
    for _ in range(random_count):
        a_w = rng.choice((CMUL_A_W, nv.WMUL_W, nv.ESPEC_W, rng.randint(2, CMUL_A_W)))
        b_w = rng.choice((CMUL_B_W, rng.randint(2, CMUL_B_W)))
        operands.append((rng.randrange(2), int(rng.randrange(16) == 0),
                         random_points(rng, 1, a_w)[0], random_points(rng, 1, b_w)[0]))
    rng.shuffle(operands)

    results = []
    for conjugate, real_pair, a, b in operands:
        result = model_product(a, b, conjugate, real_pair)
        if result != four_product(a, b, conjugate, real_pair):
            raise SystemExit(f"unit_vectors: weight_product3 and the four products differ at {a} {b}")
        if max(abs(part) for part in result) >= 1 << (CMUL_P_W - 1):
            raise SystemExit(f"unit_vectors: product {result} does not fit P_W {CMUL_P_W}")
        results.append(result)
    cycles = len(operands) + latency + 8
    with open(directory / "engine_cmul_in.txt", "w") as handle:
        for conjugate, real_pair, a, b in operands:
            handle.write(f"{conjugate} {real_pair} {hexw(a[0], CMUL_A_W)} {hexw(a[1], CMUL_A_W)} "
                         f"{hexw(b[0], CMUL_B_W)} {hexw(b[1], CMUL_B_W)}\n")
        for _ in range(cycles - len(operands)):
            handle.write("0 0 0 0 0 0\n")
    with open(directory / "engine_cmul_exp.txt", "w") as handle:
        for _ in range(latency):
            handle.write("0 0 0\n")
        for result in results:
            handle.write(f"1 {hexw(result[0], CMUL_P_W)} {hexw(result[1], CMUL_P_W)}\n")
        for _ in range(cycles - len(operands) - latency):
            handle.write("0 0 0\n")
    write_parameters(directory, "engine_cmul", A_W=CMUL_A_W, B_W=CMUL_B_W, P_W=CMUL_P_W)
    modes = Counter((conjugate, real_pair) for conjugate, real_pair, _, _ in operands)
    return (f"{len(operands)} products (apply {modes[(0, 0)]}, update {modes[(1, 0)]}, bin 0 "
            f"{modes[(0, 1)] + modes[(1, 1)]}), A_W {CMUL_A_W}, B_W {CMUL_B_W}, P_W {CMUL_P_W}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=Path)
    parser.add_argument("--pkg", type=Path, required=True, help="the generated M = 3 package")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=20000, help="random bins of each pair unit")
    parser.add_argument("--products", type=int, default=20000, help="random products of each product unit")
    args = parser.parse_args()
    check_package(args.pkg)
    args.directory.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    print(f"fft32: {fft32_vectors(rng, args.directory)}")

    for name, out_w, shift in (("split_spec", nv.SPEC_W, nv.SPEC_SHIFT), ("split_espec", nv.ESPEC_W, nv.ESPEC_SHIFT)):
        def split_function(zk, zm, k, width, shift=shift):
            return nv.split_pair(zk, zm, k, shift, width)
        summary = pair_vectors(rng, args.directory, name, pair_inputs(rng, 32, args.pairs),
                               LATENCY["svr_fft_split"], split_function, out_w, 6)
        write_parameters(args.directory, name, ERROR=int(name == "split_espec"), MULT_STAGES=MULT_STAGES)
        print(f"{name}: {summary}, OUT_W {out_w}, SHIFT {shift}")

    def pre_function(yk, ym, k, width):
        return nv.ifft_pre_pair(yk, ym, k, nv.IPRE_SHIFT, width)
    summary = pair_vectors(rng, args.directory, "ifft_pre", pair_inputs(rng, 31, args.pairs),
                           LATENCY["svr_ifft_pre"], pre_function, nv.FFT_W, 5)
    write_parameters(args.directory, "ifft_pre", MULT_STAGES=MULT_STAGES)
    print(f"ifft_pre: {summary}, SHIFT {nv.IPRE_SHIFT}")

    for name, (in_w, out_w) in TWIDDLE_CONFIGS.items():
        print(f"twiddle_{name}: {twiddle_vectors(rng, args.directory, f'twiddle_{name}', in_w, out_w, MULT_STAGES, args.products)}")
    in_w, out_w = TWIDDLE_CONFIGS["fft"]
    print(f"twiddle_fft_two: {twiddle_vectors(rng, args.directory, 'twiddle_fft_two', in_w, out_w, 2, args.products)}")

    print(f"engine_cmul: {cmul_vectors(rng, args.directory, args.products)}")


if __name__ == "__main__":
    main()
