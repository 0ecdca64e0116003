import cmath
import math
import os
import pathlib
import random
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(ROOT / 'model_v3'))

import compare_releases  # noqa: E402
import make_cases_v3  # noqa: E402
import svr_model_v3 as sv  # noqa: E402
import svr_numerics as nm  # noqa: E402
import svr_numerics_v3 as nv  # noqa: E402

# The package and cases are chosen by SVR_PACKAGE and SVR_CASES, both relative to the root.
# Without SVR_PACKAGE the model derives the M = 3 package itself.
CASES = os.environ.get('SVR_CASES', 'tests/cases_v3')
PACKAGE = sv.read_package()
if 'SVR_PACKAGE' in os.environ:
    make_cases_v3.use_package(os.environ['SVR_PACKAGE'], CASES)

MAX = (1 << 15) - 1
MIN = -MAX - 1
EXTREMES = [MIN, MIN + 1, -(1 << 14), -1024, -1, 0, 1, 1023, 1 << 14, MAX - 1, MAX]
WIDE = EXTREMES + [-(1 << 16), -(1 << 16) + 1, (1 << 16) - 1, -65535, 65534]


def operands(rng, count, bits):
    low = -(1 << (bits - 1))
    points = [(a, b) for a in EXTREMES + WIDE for b in EXTREMES + WIDE
              if low <= a < -low and low <= b < -low]
    points += [(rng.randrange(low, -low), rng.randrange(low, -low)) for _ in range(count)]
    return points


# THREE-MULTIPLICATION PRODUCTS

def test_table_holds_cosine_and_the_two_sums():
    for k in range(64):
        c, difference, total = nv.TABLE[k]
        assert (c, difference, total) == (nm.TW_COS[k], nm.TW_COS[k] - nm.TW_SIN[k], nm.TW_COS[k] + nm.TW_SIN[k])
        assert max(abs(value) for value in nv.TABLE[k]) <= 1448 < (1 << (nv.TWIDDLE_W - 1))


@pytest.mark.parametrize('inverse', [False, True])
def test_product3_is_exact_at_every_index(inverse):
    rng = random.Random(5 + inverse)
    for k in range(64):
        c = nm.TW_COS[k]
        s = -nm.TW_SIN[k] if inverse else nm.TW_SIN[k]
        for a, b in operands(rng, 3000, 18):
            assert nv.product3((a, b), k, inverse) == (a * c + b * s, b * c - a * s), (k, a, b)


@pytest.mark.parametrize('inverse', [False, True])
def test_twiddle3_is_bit_exact_with_twiddle(inverse):
    rng = random.Random(7 + inverse)
    for m in range(32):
        for p in operands(rng, 3000, 16):
            assert nv.twiddle3(p, m, inverse) == nm.twiddle(p, m, inverse), (m, p)


def test_split_and_pre_processing_keep_release_2_results():
    rng = random.Random(9)
    points = operands(rng, 400, 16)
    for k in range(33):
        for _ in range(300):
            zk, zm = rng.choice(points), rng.choice(points)
            assert nv.split_pair(zk, zm, k) == nm.split_pair(zk, zm, k)
            if k < 32:
                assert nv.ifft_pre_pair(zk, zm, k) == nm.ifft_pre_pair(zk, zm, k)


def test_weight_product3_is_exact():
    rng = random.Random(11)
    weights = [-2048, -2047, -1, 0, 1, 2047] + [rng.randrange(-2048, 2048) for _ in range(200)]
    spectra = [-512, -511, -1, 0, 1, 511] + [rng.randrange(-512, 512) for _ in range(200)]
    for wr in weights[:60]:
        for wi in weights[-60:]:
            for xr, xi in zip(spectra[:40], spectra[-40:]):
                assert nv.weight_product3((wr, wi), (xr, xi)) == (wr * xr - wi * xi, wr * xi + wi * xr)


# RADIX-2^2 ROTATIONS

def test_quarter_turn_saturates_the_negation():
    assert nv.quarter_turn((MIN, 5)) == (5, MAX)
    assert nv.quarter_turn((5, MIN), inverse=True) == (MAX, 5)
    for p in operands(random.Random(13), 500, 16):
        for inverse in (False, True):
            assert nv.quarter_turn(p, inverse) == nm.twiddle(p, 8, inverse)


def test_stage1_exponents():
    assert [nv.stage1_exponent(i) for i in range(32)] == \
        [0] * 8 + [2 * m for m in range(8)] + list(range(8)) + [3 * m for m in range(8)]


def exact_flow(points, inverse):
    """The new order with exact rotations and no rounding, which must be the DFT."""
    sign = 1 if inverse else -1
    a = [complex(*p) for p in points]
    for stage in range(5):
        half = 16 >> stage
        for base in range(0, 32, 2 * half):
            for j in range(base, base + half):
                a[j], a[j + half] = a[j] + a[j + half], a[j] - a[j + half]
                if stage == 0 and j >= 8:
                    a[j + half] *= sign * 1j
                elif stage == 1:
                    a[j] *= cmath.exp(sign * 2j * math.pi * nv.stage1_exponent(j) / 32)
                    a[j + half] *= cmath.exp(sign * 2j * math.pi * nv.stage1_exponent(j + half) / 32)
                elif stage > 1:
                    a[j + half] *= cmath.exp(sign * 2j * math.pi * ((j % half) << stage) / 32)
    return a


@pytest.mark.parametrize('inverse', [False, True])
def test_new_order_is_the_dft(inverse):
    rng = np.random.default_rng(17)
    for _ in range(20):
        points = [tuple(p) for p in rng.integers(-1000, 1000, (32, 2))]
        values = np.array([complex(*p) for p in points])
        reference = np.fft.ifft(values) * 32 if inverse else np.fft.fft(values)
        flow = exact_flow(points, inverse)
        assert max(abs(flow[nv.bitrev5(k)] - reference[k]) for k in range(32)) < 1e-6


# ROUNDING BOUND

def quantized(k64, inverse):
    c, s = nm.TW_COS[k64], nm.TW_SIN[k64]
    return complex(c, s if inverse else -s) / 1024


def rounding_bound(points, inverse, mask):
    """Exact values of the new order at the scale mask, and a bound on the distance of the fixed-point
    result from them, carried point by point: a butterfly adds the bounds of its inputs, a halving
    halves them and adds up to half an LSB a part, and a product by the rounded twiddle w' in place
    of w gives |w'| E + |w' - w| |x| + half an LSB a part."""
    sign = 1 if inverse else -1
    half_lsb = math.sqrt(0.5)
    a = [complex(*p) for p in points]
    e = [0.0] * 32

    def rotate(position, k64):
        exact = cmath.exp(sign * 2j * math.pi * k64 / 64)
        rounded = quantized(k64, inverse)
        if rounded == exact or (nm.TW_COS[k64] % 1024 == 0 and nm.TW_SIN[k64] % 1024 == 0):
            a[position] *= rounded
            return
        e[position] = abs(rounded) * e[position] + abs(rounded - exact) * abs(a[position]) + half_lsb
        a[position] *= exact

    for stage in range(5):
        half = 16 >> stage
        halve = (mask >> stage) & 1
        for base in range(0, 32, 2 * half):
            for j in range(base, base + half):
                total, diff = a[j] + a[j + half], a[j] - a[j + half]
                bound = e[j] + e[j + half]
                if halve:
                    total, diff, bound = total / 2, diff / 2, bound / 2 + half_lsb
                a[j], a[j + half] = total, diff
                e[j] = e[j + half] = bound
                if stage == 0 and j >= 8:
                    a[j + half] *= sign * 1j
                elif stage == 1:
                    rotate(j, 2 * nv.stage1_exponent(j))
                    rotate(j + half, 2 * nv.stage1_exponent(j + half))
                elif stage > 1:
                    rotate(j + half, 2 * ((j % half) << stage))
    return a, e


@pytest.mark.parametrize('inverse', [False, True])
@pytest.mark.parametrize('mask', range(32))
def test_transform_within_its_rounding_bound(mask, inverse):
    rng = np.random.default_rng(100 + mask + 32 * inverse)
    sets = [[tuple(p) for p in rng.integers(-600, 600, (32, 2))] for _ in range(12)]
    sets.append([(600, 600)] * 32)
    sets.append([(-600, 600) if n % 2 else (600, -600) for n in range(32)])
    for points in sets:
        result = nv.fft32_bitrev(points, inverse, mask)
        exact, bound = rounding_bound(points, inverse, mask)
        values = np.array([complex(*p) for p in points])
        reference = (np.fft.ifft(values) * 32 if inverse else np.fft.fft(values)) / (1 << bin(mask).count('1'))
        for k in range(32):
            assert abs(exact[nv.bitrev5(k)] - reference[k]) < 1e-6
        for position in range(32):
            assert abs(complex(*result[position]) - exact[position]) <= bound[position] + 1e-9, (position, points)


def test_inverse_inverts():
    rng = np.random.default_rng(19)
    for mask in (0, 0b10001, 0b11111):
        points = [tuple(p) for p in rng.integers(-300, 300, (32, 2))]
        spectrum = nv.fft32(points, False, mask)
        back = nv.fft32(spectrum, True, 0)
        scale = 32 / (1 << bin(mask).count('1'))
        _, bound = rounding_bound(spectrum, True, 0)
        forward_error = max(rounding_bound(points, False, mask)[1]) * 32
        for n in range(32):
            assert abs(complex(*back[n]) - scale * complex(*points[n])) <= max(bound) + forward_error


def unit_model():
    model = sv.SliceModel(PACKAGE)
    for t in range(4):
        for i in range(3):
            for k in range(32):
                unit = 1 << 20 if i == t % 3 else 0
                model.weights[t][i][k] = [unit, unit if k == 0 else 0]
    return model


# The 10-bit spectrum leaves up to about 8 LSB of error per soft sample.
def test_identity_weight_returns_the_input():
    model = unit_model()
    for seed in range(20):
        values = [int(v) for v in np.random.default_rng(seed).integers(-90, 90, 64)]
        spectra = [model.forward(values)] * 3
        soft, _ = model.slicer(model.inverse(model.apply(0, spectra)), 20)
        assert max(abs(a - b) for a, b in zip(soft, values[32:])) <= 8


def test_forward_spectrum_against_numpy():
    rng = np.random.default_rng(3)
    for _ in range(20):
        values = [int(v) for v in rng.integers(-128, 128, 64)]
        spectrum = sv.SliceModel(PACKAGE).forward(values)
        reference = np.fft.fft(values) / (1 << PACKAGE['SPEC_SHIFT'])
        for k in range(1, 32):
            assert abs(complex(*spectrum[k]) - reference[k]) <= 2
        assert abs(spectrum[0][0] - reference[0].real) <= 2
        assert abs(spectrum[0][1] - reference[32].real) <= 2


# RELEASE 2.0 AGAINST RELEASE 3.0

def test_soft_samples_that_differ_from_release_2():
    counts = compare_releases.compare(200, 1)
    print(f"bins {counts['bins']}, soft {counts['soft']}, engine only {counts['soft_engine_only']} of 6400, "
          f"{min(counts['per_block'])} to {max(counts['per_block'])} a block, at most {counts['largest']}")
    assert (counts['bins'], counts['soft'], counts['soft_engine_only']) == (437, 3487, 1608)
    assert counts['largest'] == 4


# SLICE MODEL AND CASES

def test_model_runs_on_the_m3_package():
    assert PACKAGE['M'] == 3 and PACKAGE['FRAME_CYCLES'] == 64
    with pytest.raises(ValueError):
        sv.read_package(ROOT / 'rtl' / 'svr_pkg.sv')


def test_committed_cases_are_current(tmp_path):
    for name in make_cases_v3.make_cases.BUILDERS:
        make_cases_v3.build(name, tmp_path)
        for suffix in ('in', 'ctl', 'out'):
            committed = (ROOT / CASES / f'{name}.{suffix}.hex').read_text().splitlines()
            written = (tmp_path / f'{name}.{suffix}.hex').read_text().splitlines()
            assert committed[0].startswith('// generated by model_v3/make_cases_v3.py'), name
            assert written[1:] == committed[1:], f'{name}.{suffix}.hex'


def test_cases_keep_the_stimulus_of_release_2():
    changed = 0
    for name in make_cases_v3.make_cases.BUILDERS:
        new = (ROOT / CASES / f'{name}.in.hex').read_text().splitlines()[1:]
        old = (ROOT / 'tests' / 'cases_m3' / f'{name}.in.hex').read_text().splitlines()[1:]
        assert new == old, name
        new = (ROOT / CASES / f'{name}.out.hex').read_text().splitlines()[1:]
        old = (ROOT / 'tests' / 'cases_m3' / f'{name}.out.hex').read_text().splitlines()[1:]
        assert [line[:16] for line in new] == [line[:16] for line in old], name
        changed += new != old
    assert changed
