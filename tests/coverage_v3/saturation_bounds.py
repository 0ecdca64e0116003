#!/usr/bin/env python3
# Proves the twiddle table and saturation exclusions of release 3.0's coverage files on the radix-2^2 order, at every scale mask.
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model_v3"))
sys.path.insert(0, str(ROOT / "tests" / "coverage"))

import svr_numerics_v3 as nv  # noqa: E402
from saturation_bounds import (  # noqa: E402
    FFT_MAX, FFT_MIN, Box, Disks, Form, Report, apply_limits, inputs, pair_bin, rounded_range, slicer_error_limit,
    slot_bin, zero,
)

LEVELS = ("svr_bin_engine", "svr_transform", "svr_slice")
MASKS = range(32)
TWIDDLE_MAX = (1 << (nv.TWIDDLE_W - 1)) - 1


# TWIDDLE TABLE
# Each entry is c, c - s and c + s. The table is read from rtl_v3/svr_twiddle_rom.sv when that
# file exists, and from the model otherwise.

def rom_table(path):
    text = path.read_text()
    table = {}
    for index, fields in re.findall(r"6'd(\d+)\s*:\s*entry\s*=\s*\{([^}]*)\}", text):
        values = re.findall(r"(\d+)'h([0-9a-fA-F]+)", fields)
        if len(values) != 3 or any(int(width) != nv.TWIDDLE_W for width, _ in values):
            raise SystemExit(f"{path}: entry {index} is not three {nv.TWIDDLE_W}-bit fields")
        table[int(index)] = tuple(int(digits, 16) - (1 << nv.TWIDDLE_W) if int(digits, 16) > TWIDDLE_MAX
                                  else int(digits, 16) for _, digits in values)
    if sorted(table) != list(range(64)):
        raise SystemExit(f"{path}: expected 64 table entries, found {len(table)}")
    return table


def load_table(path):
    if path is None:
        return {k: nv.TABLE[k] for k in range(64)}, "the model (model_v3/svr_numerics_v3.py)"
    return rom_table(path), str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path)


def check_table(table):
    """Every entry must be the model's, and c - s and c + s must fit the twiddle width."""
    for index, entry in table.items():
        if entry != nv.TABLE[index]:
            raise SystemExit(f"twiddle table entry {index} is {entry}, the model's is {nv.TABLE[index]}")
        if any(abs(value) > TWIDDLE_MAX for value in entry):
            raise SystemExit(f"twiddle table entry {index} does not fit {nv.TWIDDLE_W} bits")


def cos_sin(table, index):
    c, difference, total = table[index]
    return c, (total - difference) // 2


def rom_indices():
    """Every index that a table instance can see, over the full range of what drives it."""
    stage1 = {2 * m * (g + 2 * b) for m in range(8) for g in range(2) for b in range(2)}
    stage2 = {((count << 1) << 2) % 64 for count in range(16)}    # 4-bit flush_count, as release 2.0
    inverse_pre = set(range(32))
    engine_split = {slot_bin(slot) for slot in range(32)} | {32}
    transform_split = {0, 32}
    for pair in range(1, 32):
        transform_split |= {pair_bin(pair, 0), 33 - pair}
    return stage1 | stage2 | {0} | inverse_pre | engine_split | transform_split


# AFFINE FORMS OF THE NEW ORDER

def rotate(point, cos_value, sin_value):
    """rnd(p_re c + p_im s, 10) and rnd(p_im c - p_re s, 10), exact on the axes. The three-product
    form gives the same sums before rounding."""
    exact = cos_value % 1024 == 0 and sin_value % 1024 == 0
    re_part = (point[0].times(cos_value) + point[1].times(sin_value)).rounded(10, exact)
    im_part = (point[1].times(cos_value) - point[0].times(sin_value)).rounded(10, exact)
    return re_part, im_part


def record(sites, site, low, high):
    if sites is not None:
        sites[site] = (min(sites.get(site, (0, 0))[0], low), max(sites.get(site, (0, 0))[1], high))


def clip(domain, form, sites=None, site=None):
    """A 16-bit saturating result: its own form if it cannot saturate, else an interval."""
    low, high = domain.extent(form)
    record(sites, site, low, high)
    if FFT_MIN <= low and high <= FFT_MAX:
        return form
    low, high = max(low, FFT_MIN), min(high, FFT_MAX)
    return Form(np.zeros_like(form.coef), (low + high) / 2, (high - low) / 2)


def negate(domain, form, sites, site):
    """The saturating negation of a quarter turn. Only -2^15 saturates, which the recorded range shows."""
    low, high = domain.extent(form)
    record(sites, site, low, high)
    return clip(domain, -form)


def quarter(domain, point, inverse, sites, site):
    if inverse:
        return negate(domain, point[1], sites, site), point[0]
    return point[1], negate(domain, point[0], sites, site)


def butterfly(domain, u, v, halve, sites, stage):
    def part(form):
        return clip(domain, form.rounded(1, False) if halve else form, sites, (stage, "svr_fft_stage", "butterfly"))
    return (part(u[0] + v[0]), part(u[1] + v[1])), (part(u[0] - v[0]), part(u[1] - v[1]))


def fft32(points, inverse, mask, domain, sites, table):
    """svr_fft32 of release 3.0 on one whole transform: stage 0 turns differences 8 to 15 by a
    quarter, stage 1's outputs take W32^(m (g + 2 b)) in svr_twiddle_mult, stage 2's differences
    the eighth turns of svr_twiddle_eighth and stage 3's odd differences a quarter turn."""
    data = list(points)
    for stage in range(5):
        half = 16 >> stage
        halve = (mask >> stage) & 1
        for base in range(0, 32, 2 * half):
            for j in range(base, base + half):
                total, diff = butterfly(domain, data[j], data[j + half], halve, sites, stage)
                data[j], data[j + half] = total, diff
                if stage == 0 and j >= 8:
                    data[j + half] = quarter(domain, diff, inverse, sites, (0, "svr_fft_stage", "quarter turn"))
                elif stage == 1:
                    for position in (j, j + half):
                        c, s = cos_sin(table, 2 * nv.stage1_exponent(position))
                        if inverse:
                            s = -s
                        product = rotate(data[position], c, s)
                        data[position] = tuple(clip(domain, part, sites, (1, "svr_twiddle_mult", "product"))
                                               for part in product)
                elif stage == 2:
                    c, s = cos_sin(table, (((j % half) << stage) << 1) % 64)
                    if inverse:
                        s = -s
                    product = rotate(diff, c, s)
                    data[j + half] = tuple(clip(domain, part, sites, (2, "svr_twiddle_eighth", "product"))
                                           for part in product)
                elif stage == 3 and j % 2:
                    data[j + half] = quarter(domain, diff, inverse, sites, (3, "svr_fft_stage", "quarter turn"))
    return [data[nv.bitrev5(k)] for k in range(32)]


def split_sum(zk, zm, k, table):
    """a + t of svr_fft_split, before its rounding."""
    a = (zk[0] + zm[0], zk[1] - zm[1])
    t = rotate((zk[1] + zm[1], zm[0] - zk[0]), *cos_sin(table, k))
    return a[0] + t[0], a[1] + t[1]


def pre_sum(yk, ym, k, table):
    """a + t of svr_ifft_pre, before its rounding. At k = 0 yk is the packed bin and ym unused."""
    if k == 0:
        ym = (yk[1], zero(len(yk[0].coef)))
        yk = (yk[0], zero(len(yk[0].coef)))
    a = (yk[0] + ym[0], yk[1] - ym[1])
    c, s = cos_sin(table, k)
    t = rotate((-(yk[1] + ym[1]), yk[0] - ym[0]), c, -s)
    return a[0] + t[0], a[1] + t[1]


def any_pair_range(points, domain, shift, indices, table):
    """Split result for any two of the given points, from one block or from two, at any index."""
    low = high = 0
    none = (zero(len(points[0][0].coef)),) * 2
    for k in indices:
        for part in range(2):
            first = [domain.extent(split_sum(z, none, k, table)[part]) for z in points]
            second = [domain.extent(split_sum(none, z, k, table)[part]) for z in points]
            total = (min(e[0] for e in first) + min(e[0] for e in second),
                     max(e[1] for e in first) + max(e[1] for e in second))
            result = rounded_range(*total, shift)
            low, high = min(low, result[0]), max(high, result[1])
    return low, high


# ANY DATA
# Between transforms a stage can combine points of two transforms with different masks, so
# these bounds take the larger of the halved and the plain butterfly at every stage.

def stage_moduli(points_modulus, gain):
    """Modulus bound at the stage 1 and stage 2 products of any data."""
    modulus = points_modulus
    bounds = {}
    for stage in range(3):
        modulus = max(2 * modulus, modulus + math.sqrt(0.5))
        if stage > 0:
            modulus = modulus * gain + math.sqrt(0.5)
            bounds[stage] = modulus
    return bounds


def product_module(stage):
    return "svr_twiddle_mult" if stage == 1 else "svr_twiddle_eighth"


def add_sites(report, level, what, sites, mask_sites):
    """One row per product site over every mask, and the masks at which it reaches its extremes."""
    for site, (low, high) in sorted(sites.items()):
        stage, module, kind = site
        if kind == "butterfly":
            continue
        if kind == "quarter turn":
            report.add(level, f"{module} s{stage}", f"{what} stage {stage} negation input, every mask",
                       low, high, FFT_MIN + 1, FFT_MAX)
            continue
        worst = max(mask_sites, key=lambda item: max(-item[1][site][0], item[1][site][1]))[0]
        report.add(level, module, f"{what} stage {stage} product, every mask (mask {worst:05b} widest)",
                   low, high, FFT_MIN, FFT_MAX)


def merge(total, sites):
    for site, (low, high) in sites.items():
        record(total, site, low, high)


def transform_bounds(report, table, gain):
    sample = 1 << (nv.SAMPLE_W - 1)
    for stage, modulus in stage_moduli(math.hypot(sample, sample), gain).items():
        report.add("svr_transform", product_module(stage), f"forward stage {stage} product, any data",
                   -modulus, modulus, FFT_MIN, FFT_MAX)

    samples = Box(np.full(64, -sample), np.full(64, sample - 1))
    x = inputs(64)
    limit = 1 << (nv.SPEC_W - 1)
    total = {}
    split_low = split_high = 0
    for mask in MASKS:
        sites = {}
        spectra = fft32([(x[2 * n], x[2 * n + 1]) for n in range(32)], False, mask, samples, sites, table)
        merge(total, sites)
        low, high = any_pair_range(spectra, samples, 1 + nv.SPEC_SHIFT, range(33), table)
        split_low, split_high = min(split_low, low), max(split_high, high)
        if mask == nv.FWD_SCALE:
            package_split = (low, high)
    report.add("svr_transform", "svr_fft_stage s0", "forward stage 0 negation input, whole transform, every mask",
               *total[(0, "svr_fft_stage", "quarter turn")], FFT_MIN + 1, FFT_MAX)
    report.add("svr_transform", "svr_fft_split", "spectrum split, any two stored points, every mask",
               split_low, split_high, -limit, limit - 1)
    print(f"spectrum split at the package's mask {nv.FWD_SCALE:05b}: {package_split[0]} to {package_split[1]}")


def engine_bounds(report, table, gain):
    radius, part0 = apply_limits()
    print(f"apply result: |Y| <= {radius:.2f} in bins 1 to 31, |Y.re| and |Y.im| <= {part0} in bin 0")

    assert math.hypot(part0, part0) <= radius
    pair = Disks(radius)
    y = inputs(4)
    low = high = 0
    for k in range(32):
        sums = pre_sum((y[0], y[1]), (y[2], y[3]), k, table)
        for part in range(2):
            result = rounded_range(*pair.extent(sums[part]), nv.IPRE_SHIFT)
            low, high = min(low, result[0]), max(high, result[1])
    report.add("svr_bin_engine", "svr_ifft_pre", "inverse pre-processing, any two results", low, high,
               FFT_MIN, FFT_MAX)

    # The inverse transform takes the 32 Z of one frame, a function of that frame's 32 apply results.
    frame = Disks(radius, part0)
    y = inputs(64)
    bins = [(y[2 * k], y[2 * k + 1]) for k in range(32)]
    z = []
    for k in range(32):
        sums = pre_sum(bins[k], bins[(32 - k) % 32], k, table)
        z.append(tuple(clip(frame, part.rounded(nv.IPRE_SHIFT)) for part in sums))
    total = {}
    per_mask = []
    for mask in MASKS:
        sites = {}
        fft32(z, True, mask, frame, sites, table)
        merge(total, sites)
        per_mask.append((mask, sites))
        if mask == nv.INV_SCALE:
            package_sites = sites
    add_sites(report, "svr_bin_engine", "inverse", total, per_mask)
    for site, (low, high) in sorted(package_sites.items()):
        if site[2] == "product":
            print(f"inverse stage {site[0]} product at the package's mask {nv.INV_SCALE:05b}: {low:.1f} to {high:.1f}")

    # The error transform takes 16 zero points and 16 points of two slicer errors each.
    error = slicer_error_limit()
    print(f"slicer error: |e| <= {error} over every sample and level")
    for stage, modulus in stage_moduli(math.hypot(error, error), gain).items():
        report.add("svr_bin_engine", product_module(stage), f"error stage {stage} product, any data",
                   -modulus, modulus, FFT_MIN, FFT_MAX)
    errors = Box(np.full(32, -error), np.full(32, error))
    e = inputs(32)
    points = [(zero(32), zero(32))] * 16 + [(e[2 * n], e[2 * n + 1]) for n in range(16)]
    limit = 1 << (nv.ESPEC_W - 1)
    split_low = split_high = 0
    total = {}
    for mask in MASKS:
        sites = {}
        spectra = fft32(points, False, mask, errors, sites, table)
        merge(total, sites)
        low, high = any_pair_range(spectra, errors, 1 + nv.ESPEC_SHIFT, range(33), table)
        split_low, split_high = min(split_low, low), max(split_high, high)
    report.add("svr_bin_engine", "svr_fft_stage s0", "error stage 0 negation input, whole transform, every mask",
               *total[(0, "svr_fft_stage", "quarter turn")], FFT_MIN + 1, FFT_MAX)
    report.add("svr_bin_engine", "svr_fft_split", "error split, any two stored points, every mask",
               split_low, split_high, -limit, limit - 1)


# EXCLUSIONS

def check_exclusions(report, configs):
    reached = rom_indices()
    print(f"twiddle table entries that no instance reaches: {sorted(set(range(64)) - reached)}")
    failures = 0
    for config in configs:
        level = Path(config).name.split(".")[0].removesuffix("_v3").removesuffix("_m3")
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
            elif module == "svr_fft_stage":
                stages = sorted({int(stage) for stage in re.findall(r"STAGE == (\d)", exclusion.get("reason", ""))})
                if not stages or not all(report.proved(level, f"svr_fft_stage s{stage}") for stage in stages):
                    print(f"{config}: svr_fft_stage exclusion not proved in {level} (its reason must name "
                          f"STAGE == s of a proved negation)")
                    failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("configs", nargs="*",
                        default=[str(ROOT / "signoff" / f"{level}_v3.coverage.toml") for level in LEVELS])
    parser.add_argument("--rom", type=Path, help="twiddle table to read, default rtl_v3/svr_twiddle_rom.sv if it exists")
    args = parser.parse_args()

    for config in args.configs:
        if not Path(config).exists():
            raise SystemExit(f"{config}: no such coverage file")
    rom = args.rom
    if rom is None and (ROOT / "rtl_v3" / "svr_twiddle_rom.sv").exists():
        rom = ROOT / "rtl_v3" / "svr_twiddle_rom.sv"
    table, source = load_table(rom)
    check_table(table)
    gain = max(math.hypot(*cos_sin(table, k)) for k in range(64)) / 1024
    print(f"twiddle table from {source}, largest modulus {gain:.6f}")

    report = Report()
    transform_bounds(report, table, gain)
    engine_bounds(report, table, gain)
    failures = check_exclusions(report, args.configs)
    if failures:
        print(f"FAIL: {failures} exclusions not proved")
        sys.exit(1)
    print("PASS: every exclusion proved")


if __name__ == "__main__":
    main()
