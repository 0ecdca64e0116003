#!/usr/bin/env python3
# Proves every twiddle table and saturation exclusion in signoff/*.coverage.toml, and fails on one it cannot prove.
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import svr_numerics as sn  # noqa: E402

FFT_MAX = (1 << (sn.FFT_W - 1)) - 1
FFT_MIN = -FFT_MAX - 1
LEVELS = ("svr_bin_engine", "svr_transform", "svr_slice")


# TWIDDLE TABLE

def rom_table():
    text = (ROOT / "rtl" / "svr_twiddle_rom.sv").read_text()
    table = {}
    for index, cos_hex, sin_hex in re.findall(r"6'd(\d+): entry = \{12'h([0-9a-f]+), 12'h([0-9a-f]+)\}", text):
        table[int(index)] = tuple(value - 4096 if value >= 2048 else value
                                  for value in (int(cos_hex, 16), int(sin_hex, 16)))
    if sorted(table) != list(range(64)):
        raise SystemExit("svr_twiddle_rom.sv: expected 64 table entries")
    return table


ROM = rom_table()
GAIN = max(math.hypot(*entry) for entry in ROM.values()) / 1024   # largest twiddle modulus


def slot_bin(slot):
    if slot == 1:
        return 16
    return (-(slot >> 1)) % 32 if slot & 1 else slot >> 1


def pair_bin(pair, second):
    if pair == 0:
        return 0
    if pair == 1:
        return 16
    return (1 - pair) % 32 if second else pair - 1


def rom_indices():
    """Every index that some svr_twiddle_rom instance can see, over the full range of what drives it."""
    stages = {((count << 1) << stage) % 64 for stage in range(3) for count in range(16)}  # 4-bit flush_count
    unity = {0}
    inverse_pre = set(range(32))                                  # {1'b0, k_in}
    engine_split = {slot_bin(slot) for slot in range(32)} | {32}  # {1'b0, slot_bin(slot)} or 32
    transform_split = {0, 32}                                     # 5-bit op_pair
    for pair in range(1, 32):
        transform_split |= {pair_bin(pair, 0), 33 - pair}
    return stages | unity | inverse_pre | engine_split | transform_split


# AFFINE BOUNDS
# A value is c0 + coef . x + e with |e| <= err, for x in the input set of the level. Rounding with
# floor((v + half) / 2^n) adds an error in (-0.5, 0.5].

class Form:
    def __init__(self, coef, c0=0.0, err=0.0):
        self.coef = coef
        self.c0 = c0
        self.err = err

    def __add__(self, other):
        return Form(self.coef + other.coef, self.c0 + other.c0, self.err + other.err)

    def __sub__(self, other):
        return Form(self.coef - other.coef, self.c0 - other.c0, self.err + other.err)

    def __neg__(self):
        return Form(-self.coef, -self.c0, self.err)

    def times(self, factor):
        return Form(self.coef * factor, self.c0 * factor, self.err * abs(factor))

    def rounded(self, shift, exact=False):
        scale = 1 << shift
        return Form(self.coef / scale, self.c0 / scale, self.err / scale + (0.0 if exact else 0.5))


def inputs(count):
    return [Form(row) for row in np.eye(count)]


def zero(count):
    return Form(np.zeros(count))


class Box:
    def __init__(self, low, high):
        self.low = low
        self.high = high

    def extent(self, form):
        c = form.coef
        high = np.where(c > 0, c * self.high, c * self.low).sum()
        low = np.where(c > 0, c * self.low, c * self.high).sum()
        return form.c0 + low - form.err, form.c0 + high + form.err


class Disks:
    """Inputs in (re, im) pairs, each pair in a disk, except pair 0 when a box is given for it."""

    def __init__(self, radius, box0=None):
        self.radius = radius
        self.box0 = box0

    def extent(self, form):
        c = form.coef
        moduli = np.hypot(c[0::2], c[1::2])
        spread = self.radius * moduli.sum()
        if self.box0 is not None:
            spread += self.box0 * (abs(c[0]) + abs(c[1])) - self.radius * moduli[0]
        return form.c0 - spread - form.err, form.c0 + spread + form.err


def rotate(point, cos_value, sin_value):
    """rnd(p_re c + p_im s, 10) and rnd(p_im c - p_re s, 10), exact on the axes."""
    exact = cos_value % 1024 == 0 and sin_value % 1024 == 0
    re_part = (point[0].times(cos_value) + point[1].times(sin_value)).rounded(10, exact)
    im_part = (point[1].times(cos_value) - point[0].times(sin_value)).rounded(10, exact)
    return re_part, im_part


def clip(domain, form, sites=None, site=None):
    """A 16-bit saturating result: its own form if it cannot saturate, else an interval."""
    low, high = domain.extent(form)
    if sites is not None:
        sites[site] = (min(sites.get(site, (0, 0))[0], low), max(sites.get(site, (0, 0))[1], high))
    if FFT_MIN <= low and high <= FFT_MAX:
        return form
    low, high = max(low, FFT_MIN), min(high, FFT_MAX)
    return Form(np.zeros_like(form.coef), (low + high) / 2, (high - low) / 2)


def fft32(points, inverse, domain, sites):
    """svr_fft32 on one whole transform. Stage 0 and 1 products are svr_twiddle_mult, stage 2
    products svr_twiddle_eighth, and stage 3 turns by a quarter exactly."""
    data = list(points)
    for stage in range(5):
        half = 16 >> stage
        for base in range(0, 32, 2 * half):
            for j in range(base, base + half):
                u, v = data[j], data[j + half]
                data[j] = (clip(domain, u[0] + v[0]), clip(domain, u[1] + v[1]))
                diff = (clip(domain, u[0] - v[0]), clip(domain, u[1] - v[1]))
                index = (((j % half) << stage) << 1) % 64
                cos_value, sin_value = ROM[index]
                if inverse:
                    sin_value = -sin_value
                if stage < 3:
                    module = "svr_twiddle_mult" if stage < 2 else "svr_twiddle_eighth"
                    product = rotate(diff, cos_value, sin_value)
                    data[j + half] = tuple(clip(domain, part, sites, (stage, module)) for part in product)
                elif stage == 3 and index:
                    data[j + half] = (-diff[1], diff[0]) if inverse else (diff[1], -diff[0])
                else:
                    data[j + half] = diff
    return [data[sn.bitrev5(k)] for k in range(32)]


def split_sum(zk, zm, k):
    """a + t of svr_fft_split, before its rounding."""
    a = (zk[0] + zm[0], zk[1] - zm[1])
    t = rotate((zk[1] + zm[1], zm[0] - zk[0]), *ROM[k])
    return a[0] + t[0], a[1] + t[1]


def pre_sum(yk, ym, k):
    """a + t of svr_ifft_pre, before its rounding. At k = 0 yk is the packed bin and ym unused."""
    if k == 0:
        ym = (yk[1], zero(len(yk[0].coef)))
        yk = (yk[0], zero(len(yk[0].coef)))
    a = (yk[0] + ym[0], yk[1] - ym[1])
    t = rotate((-(yk[1] + ym[1]), yk[0] - ym[0]), ROM[k][0], -ROM[k][1])
    return a[0] + t[0], a[1] + t[1]


def rounded_range(low, high, shift):
    """Range of floor((v + half) / 2^shift) for an integer v in [low, high]."""
    half = 1 << (shift - 1)
    return (math.ceil(low) + half) >> shift, (math.floor(high) + half) >> shift


def any_pair_range(points, domain, shift, indices):
    """Split result for any two of the given points, from one block or from two, at any index.
    The sum is a part in Z[k] plus a part in Z[32-k], so each part takes its own extreme."""
    low = high = 0
    none = (zero(len(points[0][0].coef)),) * 2
    for k in indices:
        for part in range(2):
            first = [domain.extent(split_sum(z, none, k)[part]) for z in points]
            second = [domain.extent(split_sum(none, z, k)[part]) for z in points]
            total = (min(e[0] for e in first) + min(e[0] for e in second),
                     max(e[1] for e in first) + max(e[1] for e in second))
            result = rounded_range(*total, shift)
            low, high = min(low, result[0]), max(high, result[1])
    return low, high


# LEVEL INPUTS

def slicer_error_limit():
    """Largest slicer error over every soft sample and level, by exhaustive search."""
    largest = 0
    for level in range(1 << sn.PKG["LEVEL_W"]):
        for soft in range(-(1 << (sn.SAMPLE_W - 1)), 1 << (sn.SAMPLE_W - 1)):
            largest = max(largest, abs(sn.slicer(soft, level)[1]))
    return largest


def apply_limits():
    """Apply result Y of one bin: |Y| within a radius for bins 1 to 31, each part within a limit for bin 0."""
    weight = 1 << (sn.WMUL_W - 1)
    spectrum = 1 << (sn.SPEC_W - 1)
    radius = 3 * (2 * weight * spectrum) / (1 << sn.Y_SHIFT) + math.sqrt(0.5)
    part0 = (3 * weight * spectrum + (1 << (sn.Y_SHIFT - 1))) >> sn.Y_SHIFT
    return radius, part0


class Report:
    def __init__(self):
        self.rows = []

    def add(self, level, module, what, low, high, low_limit, high_limit):
        safe = low_limit <= low and high <= high_limit
        self.rows.append((level, module, safe))
        verdict = "never saturates" if safe else "can saturate"
        print(f"{level:15s} {module:19s} {what:44s} {low:9.1f} {high:9.1f}   [{low_limit}, {high_limit}]  {verdict}")

    def proved(self, level, module):
        levels = ("svr_bin_engine", "svr_transform") if level == "svr_slice" else (level,)
        rows = [row for row in self.rows if row[0] in levels and row[1] == module]
        return bool(rows) and all(row[2] for row in rows)


def stage_moduli(points_modulus):
    """Modulus bound of any value at the stage 0 to 2 products, whole transform or not: each is an
    input, a sum or difference of two earlier values, or a rotation of one."""
    bounds = []
    modulus = points_modulus
    for _ in range(3):
        modulus = 2 * modulus * GAIN + math.sqrt(0.5)
        bounds.append(modulus)
    return bounds


def transform_bounds(report):
    sample = 1 << (sn.SAMPLE_W - 1)
    for stage, modulus in enumerate(stage_moduli(math.hypot(sample, sample))):
        module = "svr_twiddle_mult" if stage < 2 else "svr_twiddle_eighth"
        report.add("svr_transform", module, f"forward stage {stage} product, any data", -modulus, modulus,
                   FFT_MIN, FFT_MAX)

    samples = Box(np.full(64, -sample), np.full(64, sample - 1))
    x = inputs(64)
    spectra = fft32([(x[2 * n], x[2 * n + 1]) for n in range(32)], False, samples, {})
    low, high = any_pair_range(spectra, samples, 1 + sn.SPEC_SHIFT, range(33))
    limit = 1 << (sn.SPEC_W - 1)
    report.add("svr_transform", "svr_fft_split", "spectrum split, any two stored points", low, high,
               -limit, limit - 1)


def engine_bounds(report):
    radius, part0 = apply_limits()
    print(f"apply result: |Y| <= {radius:.2f} in bins 1 to 31, |Y.re| and |Y.im| <= {part0} in bin 0")

    # Any two apply results at any index. The bin 0 box lies inside the disk.
    assert math.hypot(part0, part0) <= radius
    pair = Disks(radius)
    y = inputs(4)
    low = high = 0
    for k in range(32):
        sums = pre_sum((y[0], y[1]), (y[2], y[3]), k)
        for part in range(2):
            result = rounded_range(*pair.extent(sums[part]), sn.IPRE_SHIFT)
            low, high = min(low, result[0]), max(high, result[1])
    report.add("svr_bin_engine", "svr_ifft_pre", "inverse pre-processing, any two results", low, high,
               FFT_MIN, FFT_MAX)

    # The inverse transform takes the 32 Z of one frame, a function of that frame's 32 apply results.
    frame = Disks(radius, part0)
    y = inputs(64)
    bins = [(y[2 * k], y[2 * k + 1]) for k in range(32)]
    z = []
    for k in range(32):
        sums = pre_sum(bins[k], bins[(32 - k) % 32], k)
        z.append(tuple(clip(frame, part.rounded(sn.IPRE_SHIFT)) for part in sums))
    sites = {}
    fft32(z, True, frame, sites)
    for (stage, module), (low, high) in sorted(sites.items()):
        report.add("svr_bin_engine", module, f"inverse stage {stage} product, whole transform", low, high,
                   FFT_MIN, FFT_MAX)

    # The error transform takes 16 zero points and 16 points of two slicer errors each.
    error = slicer_error_limit()
    print(f"slicer error: |e| <= {error} over every sample and level")
    for stage, modulus in enumerate(stage_moduli(math.hypot(error, error))):
        module = "svr_twiddle_mult" if stage < 2 else "svr_twiddle_eighth"
        report.add("svr_bin_engine", module, f"error stage {stage} product, any data", -modulus, modulus,
                   FFT_MIN, FFT_MAX)
    errors = Box(np.full(32, -error), np.full(32, error))
    e = inputs(32)
    points = [(zero(32), zero(32))] * 16 + [(e[2 * n], e[2 * n + 1]) for n in range(16)]
    spectra = fft32(points, False, errors, {})
    low, high = any_pair_range(spectra, errors, 1 + sn.ESPEC_SHIFT, range(33))
    limit = 1 << (sn.ESPEC_W - 1)
    report.add("svr_bin_engine", "svr_fft_split", "error split, any two stored points", low, high,
               -limit, limit - 1)


# EXCLUSIONS

def check_exclusions(report, configs):
    reached = rom_indices()
    print(f"twiddle table entries that no instance reaches: {sorted(set(range(64)) - reached)}")
    failures = 0
    for config in configs:
        # The derivative's files (NAME_m3) hold the same bounds, since only M differs and
        # no bound depends on it.
        level = Path(config).name.split(".")[0].removesuffix("_m3")
        if level not in LEVELS:
            raise SystemExit(f"{config}: not the coverage file of a level")
        with open(config, "rb") as handle:
            exclusions = tomllib.load(handle).get("coverage", {}).get("exclude", [])
        for exclusion in exclusions:
            module = exclusion["module"]
            if module == "svr_twiddle_rom":
                for text in exclusion.get("text", []):
                    match = re.fullmatch(r"6'd(\d+):", text)
                    if match is None or int(match.group(1)) in reached:
                        print(f"{config}: twiddle table entry {text!r} can be reached")
                        failures += 1
            elif module in ("svr_fft_split", "svr_ifft_pre", "svr_twiddle_mult", "svr_twiddle_eighth"):
                if not report.proved(level, module):
                    print(f"{config}: saturation of {module} can be reached in {level}")
                    failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("configs", nargs="*",
                        default=[str(ROOT / "signoff" / f"{level}.coverage.toml") for level in LEVELS])
    args = parser.parse_args()

    for index, entry in ROM.items():
        if entry != (sn.TW_COS[index], sn.TW_SIN[index]):
            raise SystemExit(f"svr_twiddle_rom.sv entry {index} differs from the model's table")

    report = Report()
    transform_bounds(report)
    engine_bounds(report)
    failures = check_exclusions(report, args.configs)
    if failures:
        print(f"FAIL: {failures} exclusions not proved")
        sys.exit(1)
    print("PASS: every exclusion proved")


if __name__ == "__main__":
    main()
