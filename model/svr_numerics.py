import math
import re
from pathlib import Path

PKG_PATH = Path(__file__).resolve().parent.parent / "rtl" / "svr_pkg.sv"


# PACKAGE CONSTANTS

_TOKEN = re.compile(r"\s*(\d*'[bdhBDH][0-9a-fA-F_]+|\d+|\w+|==|!=|<=|>=|&&|\|\||<<|>>|[-+*/%()?:<>!~&|^])")
_BINARY = [("||",), ("&&",), ("|",), ("^",), ("&",), ("==", "!="), ("<", "<=", ">", ">="),
           ("<<", ">>"), ("+", "-"), ("*", "/", "%")]


def _sv_value(token):
    match = re.fullmatch(r"(\d+)?'([bdhBDH])([0-9a-fA-F_]+)", token)
    if match:
        base = {"b": 2, "d": 10, "h": 16}[match.group(2).lower()]
        return int(match.group(3).replace("_", ""), base)
    return int(token)


def _eval_sv(expr, names):
    """Integer value of a constant SystemVerilog expression."""
    tokens = []
    position = 0
    while position < len(expr.rstrip()):
        match = _TOKEN.match(expr, position)
        if match is None:
            raise ValueError(f"svr_pkg: cannot parse {expr!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            value = ternary()
            if take() != ")":
                raise ValueError(f"svr_pkg: unbalanced {expr!r}")
            return value
        if token in ("-", "+", "!", "~"):
            value = primary()
            return {"-": -value, "+": value, "!": int(not value), "~": ~value}[token]
        if token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise ValueError(f"svr_pkg: unknown name {token} in {expr!r}")
            return names[token]
        if token is None:
            raise ValueError(f"svr_pkg: truncated {expr!r}")
        return _sv_value(token)

    def binary(level):
        if level == len(_BINARY):
            return primary()
        value = binary(level + 1)
        while peek() in _BINARY[level]:
            operator = take()
            right = binary(level + 1)
            value = {
                "||": lambda a, b: int(bool(a) or bool(b)), "&&": lambda a, b: int(bool(a) and bool(b)),
                "|": lambda a, b: a | b, "^": lambda a, b: a ^ b, "&": lambda a, b: a & b,
                "==": lambda a, b: int(a == b), "!=": lambda a, b: int(a != b),
                "<": lambda a, b: int(a < b), "<=": lambda a, b: int(a <= b),
                ">": lambda a, b: int(a > b), ">=": lambda a, b: int(a >= b),
                "<<": lambda a, b: a << b, ">>": lambda a, b: a >> b,
                "+": lambda a, b: a + b, "-": lambda a, b: a - b, "*": lambda a, b: a * b,
                "/": lambda a, b: int(a / b), "%": lambda a, b: a - b * int(a / b),
            }[operator](value, right)
        return value

    def ternary():
        condition = binary(0)
        if peek() != "?":
            return condition
        take()
        if_true = ternary()
        if take() != ":":
            raise ValueError(f"svr_pkg: bad conditional in {expr!r}")
        if_false = ternary()
        return if_true if condition else if_false

    value = ternary()
    if peek() is not None:
        raise ValueError(f"svr_pkg: trailing text in {expr!r}")
    return value


def parse_pkg(path=PKG_PATH):
    """Return the package's localparams as a dict of ints."""
    constants = {}
    pattern = re.compile(r"^\s*localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", re.M)
    for name, expr in pattern.findall(Path(path).read_text()):
        constants[name] = _eval_sv(expr, constants)
    for name in ("FFT_W", "SPEC_W", "ESPEC_W", "WEIGHT_W", "WMUL_W", "SAMPLE_W", "FWD_SCALE",
                 "INV_SCALE", "ERR_SCALE", "SPEC_SHIFT", "ESPEC_SHIFT", "Y_SHIFT", "IPRE_SHIFT",
                 "OUT_SHIFT", "TWIDDLE_W", "ERR_W", "UPD_GAIN"):
        if name not in constants:
            raise ValueError(f"svr_pkg: {name} not found in {path}")
    return constants


PKG = parse_pkg()
FFT_W = PKG["FFT_W"]
SPEC_W = PKG["SPEC_W"]
ESPEC_W = PKG["ESPEC_W"]
WEIGHT_W = PKG["WEIGHT_W"]
WMUL_W = PKG["WMUL_W"]
SAMPLE_W = PKG["SAMPLE_W"]
ERR_W = PKG["ERR_W"]
TWIDDLE_W = PKG["TWIDDLE_W"]
FWD_SCALE = PKG["FWD_SCALE"]
INV_SCALE = PKG["INV_SCALE"]
ERR_SCALE = PKG["ERR_SCALE"]
SPEC_SHIFT = PKG["SPEC_SHIFT"]
ESPEC_SHIFT = PKG["ESPEC_SHIFT"]
Y_SHIFT = PKG["Y_SHIFT"]
IPRE_SHIFT = PKG["IPRE_SHIFT"]
OUT_SHIFT = PKG["OUT_SHIFT"]
UPD_GAIN = PKG["UPD_GAIN"]

TWIDDLE_FRAC = 10


# ROUNDING AND SATURATION

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def csat(value, width):
    return (sat(value[0], width), sat(value[1], width))


# TWIDDLES

def twiddle_cs(k64):
    """Cosine and sine of 2 pi k64 / 64 in Q1.10, as the ROM holds them."""
    theta = 2.0 * math.pi * k64 / 64.0
    scale = 1 << TWIDDLE_FRAC
    return (math.floor(scale * math.cos(theta) + 0.5), math.floor(scale * math.sin(theta) + 0.5))


TW_COS = [twiddle_cs(k)[0] for k in range(64)]
TW_SIN = [twiddle_cs(k)[1] for k in range(64)]


def twiddle(p, m, inverse=False, width=FFT_W):
    """p times exp(-j 2 pi m / 32), or exp(+j ...) when inverse, rounded and saturated."""
    c = TW_COS[2 * m]
    s = -TW_SIN[2 * m] if inverse else TW_SIN[2 * m]
    return (sat(rnd(p[0] * c + p[1] * s, TWIDDLE_FRAC), width),
            sat(rnd(p[1] * c - p[0] * s, TWIDDLE_FRAC), width))


# 32-POINT TRANSFORM

def bitrev5(index):
    return int(f"{index:05b}"[::-1], 2)


def fft32_bitrev(points, inverse=False, scale_mask=FWD_SCALE, width=FFT_W):
    """Radix-2 DIF transform; returns the array in its output (bit-reversed) order."""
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
                a[j] = (sat(rnd(u[0] + v[0], shift), width), sat(rnd(u[1] + v[1], shift), width))
                diff = (sat(rnd(u[0] - v[0], shift), width), sat(rnd(u[1] - v[1], shift), width))
                a[j + half] = twiddle(diff, (j % half) << stage, inverse, width)
    return a


def fft32(points, inverse=False, scale_mask=FWD_SCALE, width=FFT_W):
    """Same transform, results in natural order (index k holds bin k)."""
    out = fft32_bitrev(points, inverse, scale_mask, width)
    return [out[bitrev5(k)] for k in range(32)]


# FORWARD REAL SPLIT

def split_pair(zk, zm, k, shift=SPEC_SHIFT, out_w=SPEC_W):
    """X[k] from Z[k] and Z[32-k], k = 0..32."""
    a = (zk[0] + zm[0], zk[1] - zm[1])
    b = (zk[0] - zm[0], zk[1] + zm[1])
    q = (b[1], -b[0])
    c = TW_COS[k]
    s = TW_SIN[k]
    t = (rnd(q[0] * c + q[1] * s, TWIDDLE_FRAC), rnd(q[1] * c - q[0] * s, TWIDDLE_FRAC))
    return (sat(rnd(a[0] + t[0], 1 + shift), out_w), sat(rnd(a[1] + t[1], 1 + shift), out_w))


def split(Z, k, shift=SPEC_SHIFT, out_w=SPEC_W):
    """X[k] of a natural-order 32-point spectrum Z, with Z[32] = Z[0]."""
    return split_pair(Z[k % 32], Z[(32 - k) % 32], k, shift, out_w)


def split_all(Z, shift=SPEC_SHIFT, out_w=SPEC_W):
    """32 bins, bin 0 packing (X[0].re, X[32].re)."""
    bins = [split(Z, k, shift, out_w) for k in range(32)]
    bins[0] = (bins[0][0], split(Z, 32, shift, out_w)[0])
    return bins


def pack_points(samples):
    """z[n] = x[2n] + j x[2n+1]."""
    return [(int(samples[2 * n]), int(samples[2 * n + 1])) for n in range(len(samples) // 2)]


def forward_spectrum(samples, scale_mask=FWD_SCALE, shift=SPEC_SHIFT, out_w=SPEC_W, width=FFT_W):
    """64 real samples to 32 packed bins, as the transform partition computes them."""
    return split_all(fft32(pack_points(samples), False, scale_mask, width), shift, out_w)


# APPLY

def weight_mul(w, wmul_w=WMUL_W, weight_w=WEIGHT_W):
    return (w[0] >> (weight_w - wmul_w), w[1] >> (weight_w - wmul_w))


def apply(weights, spectra, k, shift=Y_SHIFT, width=FFT_W, wmul_w=WMUL_W, weight_w=WEIGHT_W):
    """Y[k] = sum over inputs of W_i[k] X_i[k]; bin 0 is two real products."""
    total_re = 0
    total_im = 0
    for w, x in zip(weights, spectra):
        wq = weight_mul(w, wmul_w, weight_w)
        if k == 0:
            total_re += wq[0] * x[0]
            total_im += wq[1] * x[1]
        else:
            total_re += wq[0] * x[0] - wq[1] * x[1]
            total_im += wq[0] * x[1] + wq[1] * x[0]
    return (sat(rnd(total_re, shift), width), sat(rnd(total_im, shift), width))


# INVERSE PRE-PROCESSING AND TRANSFORM

def ifft_pre_pair(yk, ym, k, shift=IPRE_SHIFT, width=FFT_W):
    """Z[k] from Y[k] and Y[32-k], k = 0..31; at k = 0 yk is the packed bin 0 and ym is unused."""
    if k == 0:
        ym = (yk[1], 0)
        yk = (yk[0], 0)
    a = (yk[0] + ym[0], yk[1] - ym[1])
    b = (yk[0] - ym[0], yk[1] + ym[1])
    p = (-b[1], b[0])
    c = TW_COS[k]
    s = TW_SIN[k]
    t = (rnd(p[0] * c - p[1] * s, TWIDDLE_FRAC), rnd(p[1] * c + p[0] * s, TWIDDLE_FRAC))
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


# OUTPUT AND SLICER

def soft_output(y, shift=OUT_SHIFT, width=SAMPLE_W):
    return sat(rnd(y, shift), width)


def slicer(soft, level):
    """Decision d and error e = d - soft for level A."""
    if soft >= 2 * level:
        decision = 3 * level
    elif soft >= 0:
        decision = level
    elif soft >= -2 * level:
        decision = -level
    else:
        decision = -3 * level
    return decision, decision - soft


def block_outputs(y, level, shift=OUT_SHIFT):
    """Soft samples, decisions and errors of the last 32 samples of y."""
    soft = [soft_output(value, shift) for value in y[32:64]]
    decisions = []
    errors = []
    for value in soft:
        decision, error = slicer(value, level)
        decisions.append(decision)
        errors.append(error)
    return soft, decisions, errors


# ERROR TRANSFORM

def error_points(errors):
    """ze[n] = 0 for n < 16, e[2n-32] + j e[2n-31] for n = 16..31."""
    if len(errors) != 32:
        raise ValueError("error block takes 32 errors")
    return [(0, 0)] * 16 + pack_points(errors)


def error_spectrum(errors, scale_mask=ERR_SCALE, shift=ESPEC_SHIFT, out_w=ESPEC_W, width=FFT_W):
    return split_all(fft32(error_points(errors), False, scale_mask, width), shift, out_w)


# UPDATE

def gradient(e, x, k):
    """E times conj(X); bin 0 is two real products."""
    if k == 0:
        return (e[0] * x[0], e[1] * x[1])
    return (e[0] * x[0] + e[1] * x[1], e[1] * x[0] - e[0] * x[1])


def update(w, e, x, k, mu, weight_w=WEIGHT_W, gain=UPD_GAIN):
    """W + rnd(G * 2^gain, mu), saturated."""
    g = gradient(e, x, k)
    return (sat(w[0] + rnd(g[0] << gain, mu), weight_w), sat(w[1] + rnd(g[1] << gain, mu), weight_w))
