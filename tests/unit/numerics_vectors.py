import argparse
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import svr_numerics as sn  # noqa: E402


def rtl_latency(module, settings):
    text = (ROOT / "rtl" / f"{module}.sv").read_text()
    match = re.search(r"localparam\s+int\s+LATENCY\s*=\s*([^;]+);", text)
    if match is None:
        raise SystemExit(f"no LATENCY in rtl/{module}.sv")
    expr = match.group(1)
    # A parameter in the expression takes the bench's setting, or else its default.
    for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", text):
        expr = re.sub(rf"\b{name}\b", str(settings.get(name, value)), expr)
    if not re.fullmatch(r"[\d\s+\-*()]+", expr):
        raise SystemExit(f"cannot evaluate LATENCY of {module}: {expr}")
    return eval(expr, {"__builtins__": {}})


def hexw(value, width):
    return f"{value & ((1 << width) - 1):x}"


def limits(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


# STIMULUS KINDS

def random_points(rng, count, width):
    low, high = limits(width)
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(count)]


def sample_points(rng, count):
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(count)]


def extreme_points(rng, count, width):
    low, high = limits(width)
    return [(rng.choice((low, high, low + 1, high - 1, 0)), rng.choice((low, high, 0, -1)))
            for _ in range(count)]


def constant_points(value, count):
    return [value] * count


def sign_matched_samples(k, component, sign):
    samples = []
    for n in range(64):
        angle = 2 * math.pi * k * n / 64
        weight = math.cos(angle) if component == 0 else -math.sin(angle)
        weight *= sign
        samples.append(127 if weight > 1e-9 else (-128 if weight < -1e-9 else 0))
    return sn.pack_points(samples)


# 32-POINT TRANSFORM

def fft32_vectors(rng, directory, count, settings):
    latency = rtl_latency("svr_fft32", settings)
    width = sn.FFT_W
    transforms = []
    for k in (0, 1, 5, 13, 16, 31, 32):
        for component in (0, 1):
            for sign in (1, -1):
                transforms.append((sign_matched_samples(k, component, sign), 0, sn.FWD_SCALE))
    low, high = limits(width)
    for value in ((high, high), (low, low), (low, high), (0, 0)):
        for inverse in (0, 1):
            for scale in (0, 0b11111):
                transforms.append((constant_points(value, 32), inverse, scale))
    while len(transforms) < count:
        kind = rng.randrange(4)
        if kind == 0:
            points = random_points(rng, 32, width)
        elif kind == 1:
            points = sample_points(rng, 32)
        elif kind == 2:
            points = extreme_points(rng, 32, width)
        else:
            points = random_points(rng, 32, rng.randint(4, width))
        transforms.append((points, rng.randrange(2), rng.randrange(32)))

    inputs = []
    starts = []
    for points, inverse, scale in transforms:
        gap = rng.choice((0, 0, 0, 1, 2, 3, 7, 15, 16, 17, 31, 33, 60))
        for _ in range(gap):
            inputs.append((0, 0, rng.randrange(2), rng.randrange(32), rng.getrandbits(width), rng.getrandbits(width)))
        starts.append(len(inputs))
        for n, point in enumerate(points):
            if n == 0:
                inputs.append((1, 1, inverse, scale, point[0], point[1]))
            else:
                inputs.append((1, 0, rng.randrange(2), rng.randrange(32), point[0], point[1]))
    cycles = len(inputs) + latency + 40
    inputs += [(0, 0, 0, 0, 0, 0)] * (cycles - len(inputs))

    expected = [(0, 0, 0, 0)] * cycles
    for start, (points, inverse, scale) in zip(starts, transforms):
        result = sn.fft32_bitrev(points, bool(inverse), scale, width)
        for n, value in enumerate(result):
            expected[start + latency + n] = (1, int(n == 0), value[0], value[1])

    with open(directory / "fft32_in.txt", "w") as handle:
        for valid, first, inverse, scale, re_value, im_value in inputs:
            handle.write(f"{valid} {first} {inverse} {scale:x} {hexw(re_value, width)} {hexw(im_value, width)}\n")
    with open(directory / "fft32_exp.txt", "w") as handle:
        for valid, first, re_value, im_value in expected:
            handle.write(f"{valid} {first} {hexw(re_value, width)} {hexw(im_value, width)}\n")
    return len(transforms), cycles


# PAIR UNITS

def pair_inputs(rng, count, k_max):
    width = sn.FFT_W
    pairs = []
    for k in range(k_max + 1):
        for value in extreme_points(rng, 4, width):
            pairs.append((k, value, (value[0], sn.sat(-value[1], width))))
            pairs.append((k, value, value))
    while len(pairs) < count:
        kind = rng.randrange(3)
        if kind == 0:
            zk, zm = random_points(rng, 2, width)
        elif kind == 1:
            zk, zm = extreme_points(rng, 2, width)
        else:
            zk, zm = random_points(rng, 2, rng.randint(4, width))
        pairs.append((rng.randint(0, k_max), zk, zm))
    return pairs


def pair_vectors(directory, name, pairs, latency, function, out_w, rng):
    width = sn.FFT_W
    inputs = []
    results = []
    for k, zk, zm in pairs:
        if rng.randrange(8) == 0:
            inputs.append((0, rng.randrange(32), 0, 0, 0, 0))
            results.append(None)
        inputs.append((1, k, zk[0], zk[1], zm[0], zm[1]))
        results.append(function(zk, zm, k))
    cycles = len(inputs) + latency + 8
    inputs += [(0, 0, 0, 0, 0, 0)] * (cycles - len(inputs))
    expected = [None] * cycles
    for cycle, result in enumerate(results):
        expected[cycle + latency] = result
    with open(directory / f"{name}_in.txt", "w") as handle:
        for valid, k, a, b, c, d in inputs:
            handle.write(f"{valid} {k:x} {hexw(a, width)} {hexw(b, width)} {hexw(c, width)} {hexw(d, width)}\n")
    with open(directory / f"{name}_exp.txt", "w") as handle:
        for result in expected:
            if result is None:
                handle.write("0 0 0\n")
            else:
                handle.write(f"1 {hexw(result[0], out_w)} {hexw(result[1], out_w)}\n")
    return len(pairs), cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--transforms", type=int, default=400)
    parser.add_argument("--pairs", type=int, default=20000)
    parser.add_argument("--mult-stages", type=int, help="MULT_STAGES of the units, else their default")
    args = parser.parse_args()
    settings = {} if args.mult_stages is None else {"MULT_STAGES": args.mult_stages}
    args.directory.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    print("fft32: %d transforms, %d cycles" % fft32_vectors(rng, args.directory, args.transforms, settings))

    latency = rtl_latency("svr_fft_split", settings)
    for name, out_w, shift in (("split_spec", sn.SPEC_W, sn.SPEC_SHIFT), ("split_espec", sn.ESPEC_W, sn.ESPEC_SHIFT)):
        def function(zk, zm, k, out_w=out_w, shift=shift):
            return sn.split_pair(zk, zm, k, shift, out_w)
        count, cycles = pair_vectors(args.directory, name, pair_inputs(rng, args.pairs, 32), latency, function, out_w, rng)
        print(f"{name}: {count} bins, {cycles} cycles, OUT_W {out_w}, SHIFT {shift}")

    latency = rtl_latency("svr_ifft_pre", settings)

    def pre_function(yk, ym, k):
        return sn.ifft_pre_pair(yk, ym, k, sn.IPRE_SHIFT, sn.FFT_W)
    count, cycles = pair_vectors(args.directory, "ifft_pre", pair_inputs(rng, args.pairs, 31), latency, pre_function, sn.FFT_W, rng)
    print(f"ifft_pre: {count} bins, {cycles} cycles, SHIFT {sn.IPRE_SHIFT}")


if __name__ == "__main__":
    main()
