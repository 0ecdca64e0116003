#!/usr/bin/env python3
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model_v3"))
sys.path.insert(0, str(ROOT / "tests" / "coverage"))

import saturation_bounds as sb  # noqa: E402
import svr_numerics_v3 as nv  # noqa: E402

# FILE LAYOUT
# Word addresses of engine_saturation_tb.sv.
FRAMES = 10
WEIGHT_BASE = 0
FRAME_BASE = 96
SPECTRUM_BASE = 128                  # block g at (g + 4) * 32, g from -4
SOFT_BASE = SPECTRUM_BASE + (FRAMES + 4) * 32
READBACK_BASE = SOFT_BASE + FRAMES * 32
LEVEL = 48
MU = 14

# Weight corners of the multiplier, in 12-bit units.
CORNERS = [(-2048, -2048), (2047, -2048), (2047, 2047), (-2048, 2047)]


def mask(value, width):
    return value & ((1 << width) - 1)


def cos_sin(index):
    c, difference, total = nv.TABLE[index]
    return c, (total - difference) // 2


def rotate(point, index):
    """Inverse twiddle at a table index, as an affine form: rnd(p_re c - p_im s, 10) and rnd(p_im c + p_re s, 10)."""
    c, s = cos_sin(index)
    return sb.rotate(point, c, -s)


def pre_sum(yk, ym, k):
    """a + t of svr_ifft_pre, before its rounding. At k = 0 yk is the packed bin and ym unused."""
    if k == 0:
        ym = (yk[1], sb.zero(len(yk[0].coef)))
        yk = (yk[0], sb.zero(len(yk[0].coef)))
    a = (yk[0] + ym[0], yk[1] - ym[1])
    t = rotate((-(yk[1] + ym[1]), yk[0] - ym[0]), k)
    return a[0] + t[0], a[1] + t[1]


def stage2_functional(position, part):
    """Stage 2 product of the inverse transform in radix-2^2 order, as a linear function of the 32
    apply results, without saturation."""
    y = sb.inputs(64)
    bins = [(y[2 * k], y[2 * k + 1]) for k in range(32)]
    data = [tuple(p.rounded(nv.IPRE_SHIFT) for p in pre_sum(bins[k], bins[(32 - k) % 32], k)) for k in range(32)]
    for stage in range(3):
        half = 16 >> stage
        halve = (nv.INV_SCALE >> stage) & 1
        for base in range(0, 32, 2 * half):
            for j in range(base, base + half):
                u, v = data[j], data[j + half]
                total = (u[0] + v[0], u[1] + v[1])
                diff = (u[0] - v[0], u[1] - v[1])
                if halve:
                    total = tuple(p.rounded(1) for p in total)
                    diff = tuple(p.rounded(1) for p in diff)
                if stage == 0:
                    data[j] = total
                    data[j + half] = (-diff[1], diff[0]) if j >= 8 else diff
                elif stage == 1:
                    data[j] = rotate(total, 2 * nv.stage1_exponent(j))
                    data[j + half] = rotate(diff, 2 * nv.stage1_exponent(j + half))
                else:
                    data[j] = total
                    data[j + half] = rotate(diff, (((j % half) << stage) << 1) % 64)
    return data[position][part].coef


def block_spectra(coef, sign, weights):
    """Spectra of the three inputs that turn every apply result of the block towards sign * coef."""
    spectra = [[None] * 32 for _ in range(3)]
    for k in range(32):
        want = complex(coef[2 * k], coef[2 * k + 1]) * sign
        for i in range(3):
            w_re, w_im = (part >> 10 for part in weights[i][k])
            if k == 0:
                # bin 0 takes two real products
                spectra[i][k] = (511 if (want.real > 0) == (w_re > 0) else -512,
                                 511 if (want.imag > 0) == (w_im > 0) else -512)
                continue
            if want == 0:
                spectra[i][k] = (0, 0)
                continue
            x = want / complex(w_re, w_im)
            scale = 511 / max(abs(x.real), abs(x.imag))
            spectra[i][k] = (round(x.real * scale), round(x.imag * scale))
    return spectra


def eighth_arms(y_bins):
    """Saturation arms of the stage 2 products, from the model's transform taken stage by stage."""
    arms = set()
    data = [nv.ifft_pre(y_bins, k) for k in range(32)]
    for stage in range(5):
        half = 16 >> stage
        shift = (nv.INV_SCALE >> stage) & 1
        for base in range(0, 32, 2 * half):
            for j in range(base, base + half):
                u, v = data[j], data[j + half]
                total = (nv.sat(nv.rnd(u[0] + v[0], shift), nv.FFT_W), nv.sat(nv.rnd(u[1] + v[1], shift), nv.FFT_W))
                diff = (nv.sat(nv.rnd(u[0] - v[0], shift), nv.FFT_W), nv.sat(nv.rnd(u[1] - v[1], shift), nv.FFT_W))
                if stage == 0:
                    data[j] = total
                    data[j + half] = nv.quarter_turn(diff, True) if j >= 8 else diff
                elif stage == 1:
                    data[j] = nv.twiddle3(total, nv.stage1_exponent(j), True)
                    data[j + half] = nv.twiddle3(diff, nv.stage1_exponent(j + half), True)
                else:
                    m = (j % half) << stage
                    data[j] = total
                    data[j + half] = nv.twiddle(diff, m, True)
                    if stage == 2:
                        wide = (nv.rnd(diff[0] * nv.TW_COS[2 * m] - diff[1] * nv.TW_SIN[2 * m], 10),
                                nv.rnd(diff[1] * nv.TW_COS[2 * m] + diff[0] * nv.TW_SIN[2 * m], 10))
                        for name, value in zip(("re", "im"), wide):
                            if value > nv.sat(value, nv.FFT_W):
                                arms.add(f"{name} > MAX")
                            if value < nv.sat(value, nv.FFT_W):
                                arms.add(f"{name} < MIN")
    y = []
    for point in (data[nv.bitrev5(k)] for k in range(32)):
        y.extend(point)
    if y != nv.inverse_samples(y_bins):
        raise SystemExit("stage by stage transform differs from the model")
    return arms


def main():
    rng = random.Random(7)

    # WEIGHTS
    # Every weight sits on a corner of the multiplier's range, with random low bits that only the
    # update and the read back see.
    weights = [[tuple(corner << 10 | rng.randrange(1 << 10)
                      for corner in CORNERS[(i + k) % 4]) for k in range(32)] for i in range(3)]
    loaded = [row[:] for row in weights]

    # BLOCKS
    # Stage 2 output 5 of the inverse transform, pushed up and down in each part.
    spectra = {g: [[(0, 0)] * 32 for _ in range(3)] for g in range(-4, FRAMES)}
    valid = [0] * FRAMES
    arms = set()
    for g, (part, sign) in enumerate(((0, 1), (0, -1), (1, 1), (1, -1))):
        spectra[g] = block_spectra(stage2_functional(5, part), sign, weights)
        valid[g] = 1
    level = [LEVEL] * (FRAMES + 2)
    mu = [MU] * FRAMES

    # MODEL
    soft_words = {}
    errors = {}
    for g in range(FRAMES):
        if valid[g]:
            y_bins = [nv.apply([weights[i][k] for i in range(3)], [spectra[g][i][k] for i in range(3)], k)
                      for k in range(32)]
            arms |= eighth_arms(y_bins)
            soft, _, err = nv.block_outputs(nv.inverse_samples(y_bins), level[g + 2])
            errors[g] = nv.error_spectrum(err)
            for m in range(32):
                soft_words[SOFT_BASE + 32 * g + m] = mask(soft[m], 8) << 10 | mask(err[m], 10)
        if g >= 4 and valid[g - 4]:
            for i in range(3):
                for k in range(32):
                    weights[i][k] = nv.update(weights[i][k], errors[g - 4][k], spectra[g - 4][i][k], k, mu[g])
    if len(arms) != 4:
        raise SystemExit(f"blocks reach only {sorted(arms)}")

    # FILE
    words = {}
    for i in range(3):
        for k in range(32):
            words[WEIGHT_BASE + 32 * i + k] = mask(loaded[i][k][1], 22) << 22 | mask(loaded[i][k][0], 22)
            words[READBACK_BASE + 32 * i + k] = mask(weights[i][k][1], 22) << 22 | mask(weights[i][k][0], 22)
    for g in range(FRAMES):
        words[FRAME_BASE + g] = valid[g] << 11 | level[g] << 4 | mu[g]
    for g in range(-4, FRAMES):
        for k in range(32):
            word = 0
            for i in range(3):
                re_part, im_part = spectra[g][i][k]
                word |= (mask(re_part, 10) | mask(im_part, 10) << 10) << (20 * i)
            words[SPECTRUM_BASE + 32 * (g + 4) + k] = word
    words.update(soft_words)

    out = ROOT / "tests" / "cases_v3" / "engine_saturation.hex"
    with open(out, "w") as handle:
        handle.write("// generated by tests/coverage_v3/make_engine_saturation_v3.py\n")
        for address in range(READBACK_BASE + 96):
            handle.write(f"{words.get(address, 0):016x}\n")
    changed = sum(weights[i][k] != loaded[i][k] for i in range(3) for k in range(32))
    print(f"{out.relative_to(ROOT)}: {sum(valid)} blocks, arms {sorted(arms)}, {changed} of 96 weights updated")


if __name__ == "__main__":
    main()
