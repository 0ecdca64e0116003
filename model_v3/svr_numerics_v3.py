import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))
import svr_numerics as nm  # noqa: E402
from svr_numerics import (  # noqa: E402,F401
    ERR_SCALE, ERR_W, ESPEC_SHIFT, ESPEC_W, FFT_W, FWD_SCALE, INV_SCALE, IPRE_SHIFT, OUT_SHIFT, PKG,
    SAMPLE_W, SPEC_SHIFT, SPEC_W, TW_COS, TW_SIN, TWIDDLE_FRAC, TWIDDLE_W, UPD_GAIN, WEIGHT_W, WMUL_W,
    Y_SHIFT, apply, bitrev5, block_outputs, csat, error_points, gradient, pack_points, parse_pkg, rnd, sat,
    slicer, soft_output, twiddle, update, weight_mul,
)


# THREE-MULTIPLICATION TABLE

def table_entry(k64):
    """c, c - s and c + s of 2 pi k64 / 64, as the release 3.0 table holds them."""
    c = TW_COS[k64]
    s = TW_SIN[k64]
    return c, c - s, c + s


TABLE = [table_entry(k) for k in range(64)]


def product3(p, k64, inverse=False):
    """p times (c - j s), or (c + j s) when inverse, from three products, before rounding.

    re = a c + b s and im = b c - a s for p = (a, b), formed as k = c (a + b),
    re = k - b (c - s) and im = k - a (c + s). The inverse swaps the two sums.
    """
    a, b = p
    c, difference, total = TABLE[k64]
    if inverse:
        difference, total = total, difference
    common = c * (a + b)
    return common - b * difference, common - a * total


def twiddle3(p, m, inverse=False, width=FFT_W):
    """twiddle() of release 2.0 in three multiplications, m in W32 units."""
    re_part, im_part = product3(p, 2 * m, inverse)
    return sat(rnd(re_part, TWIDDLE_FRAC), width), sat(rnd(im_part, TWIDDLE_FRAC), width)


# RADIX-2^2 ROTATIONS

def quarter_turn(p, inverse=False, width=FFT_W):
    """-j p forward, +j p inverse. The negation saturates, so -2^(width-1) becomes 2^(width-1) - 1."""
    if inverse:
        return sat(-p[1], width), p[0]
    return p[1], sat(-p[0], width)


def stage1_exponent(index):
    """W32 exponent of stage 1's output at array index 0 to 31: m (g + 2 b)."""
    m = index % 8
    b = (index >> 3) & 1
    g = index >> 4
    return m * (g + 2 * b)


# 32-POINT TRANSFORM

def fft32_bitrev(points, inverse=False, scale_mask=FWD_SCALE, width=FFT_W):
    """Radix-2^2 DIF transform; returns the array in its output (bit-reversed) order."""
    if len(points) != 32:
        raise ValueError("fft32 takes 32 points")
    a = [(int(p[0]), int(p[1])) for p in points]
    for stage in range(5):
        half = 16 >> stage
        shift = (scale_mask >> stage) & 1
        for base in range(0, 32, 2 * half):
            for j in range(base, base + half):
                u = a[j]
                v = a[j + half]
                total = (sat(rnd(u[0] + v[0], shift), width), sat(rnd(u[1] + v[1], shift), width))
                diff = (sat(rnd(u[0] - v[0], shift), width), sat(rnd(u[1] - v[1], shift), width))
                if stage == 0:
                    a[j] = total
                    a[j + half] = quarter_turn(diff, inverse, width) if j >= 8 else diff
                elif stage == 1:
                    a[j] = twiddle3(total, stage1_exponent(j), inverse, width)
                    a[j + half] = twiddle3(diff, stage1_exponent(j + half), inverse, width)
                else:
                    a[j] = total
                    a[j + half] = twiddle(diff, (j % half) << stage, inverse, width)
    return a


def fft32(points, inverse=False, scale_mask=FWD_SCALE, width=FFT_W):
    """Same transform, results in natural order (index k holds bin k)."""
    out = fft32_bitrev(points, inverse, scale_mask, width)
    return [out[bitrev5(k)] for k in range(32)]


# FORWARD REAL SPLIT

def split_pair(zk, zm, k, shift=SPEC_SHIFT, out_w=SPEC_W):
    """X[k] from Z[k] and Z[32-k], k = 0..32, with T = W64^k (-j B) in three multiplications."""
    a = (zk[0] + zm[0], zk[1] - zm[1])
    b = (zk[0] - zm[0], zk[1] + zm[1])
    product = product3((b[1], -b[0]), k)
    t = (rnd(product[0], TWIDDLE_FRAC), rnd(product[1], TWIDDLE_FRAC))
    return (sat(rnd(a[0] + t[0], 1 + shift), out_w), sat(rnd(a[1] + t[1], 1 + shift), out_w))


def split(Z, k, shift=SPEC_SHIFT, out_w=SPEC_W):
    """X[k] of a natural-order 32-point spectrum Z, with Z[32] = Z[0]."""
    return split_pair(Z[k % 32], Z[(32 - k) % 32], k, shift, out_w)


def split_all(Z, shift=SPEC_SHIFT, out_w=SPEC_W):
    """32 bins, bin 0 packing (X[0].re, X[32].re)."""
    bins = [split(Z, k, shift, out_w) for k in range(32)]
    bins[0] = (bins[0][0], split(Z, 32, shift, out_w)[0])
    return bins


def forward_spectrum(samples, scale_mask=FWD_SCALE, shift=SPEC_SHIFT, out_w=SPEC_W, width=FFT_W):
    """64 real samples to 32 packed bins, as the transform partition computes them."""
    return split_all(fft32(pack_points(samples), False, scale_mask, width), shift, out_w)


# INVERSE PRE-PROCESSING AND TRANSFORM

def ifft_pre_pair(yk, ym, k, shift=IPRE_SHIFT, width=FFT_W):
    """Z[k] from Y[k] and Y[32-k], k = 0..31, with T = W64^-k (j B) in three multiplications;
    at k = 0 yk is the packed bin 0 and ym is unused."""
    if k == 0:
        ym = (yk[1], 0)
        yk = (yk[0], 0)
    a = (yk[0] + ym[0], yk[1] - ym[1])
    b = (yk[0] - ym[0], yk[1] + ym[1])
    product = product3((-b[1], b[0]), k, inverse=True)
    t = (rnd(product[0], TWIDDLE_FRAC), rnd(product[1], TWIDDLE_FRAC))
    return (sat(rnd(a[0] + t[0], shift), width), sat(rnd(a[1] + t[1], shift), width))


def ifft_pre(Y, k, shift=IPRE_SHIFT, width=FFT_W):
    """Z[k] of a list of 32 packed bins."""
    return ifft_pre_pair(Y[k], Y[(32 - k) % 32], k, shift, width)


def inverse_samples(Y, scale_mask=INV_SCALE, shift=IPRE_SHIFT, width=FFT_W):
    """64 time samples y[0..63] (FFT_W each) of 32 packed bins."""
    z = fft32([ifft_pre(Y, k, shift, width) for k in range(32)], True, scale_mask, width)
    y = []
    for point in z:
        y.extend(point)
    return y


# ERROR TRANSFORM

def error_spectrum(errors, scale_mask=ERR_SCALE, shift=ESPEC_SHIFT, out_w=ESPEC_W, width=FFT_W):
    return split_all(fft32(error_points(errors), False, scale_mask, width), shift, out_w)


# COMPLEX WEIGHT PRODUCT

def weight_product3(w, x):
    """wq x of svr_engine_cmul in three multiplications, exact: k = xr (wr + wi),
    re = k - wi (xr + xi), im = k + wr (xi - xr). The weight sum is one bit wider than wq
    and the spectrum sums one bit wider than X."""
    common = x[0] * (w[0] + w[1])
    return common - w[1] * (x[0] + x[1]), common + w[0] * (x[1] - x[0])
