#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import svr_numerics as nm  # noqa: E402

PKG = nm.parse_pkg()
LEVEL = 20
MU = 4                             # at the package's ESPEC_W; kept as the same step for other widths
ISI = (0.18, 1.0, -0.12)
ROTATION = (0.55, -0.35, 0.8)     # Stokes-space rotation of the channel, radians about x, y, z
DELAY = 16                         # equalizer delay in samples, so that its response is causal
MISMATCH = 0.05                    # rotation error of the starting weights, radians


# CHANNEL

def rotation(angles):
    ax, ay, az = angles
    rx = np.array([[1, 0, 0], [0, math.cos(ax), -math.sin(ax)], [0, math.sin(ax), math.cos(ax)]])
    ry = np.array([[math.cos(ay), 0, math.sin(ay)], [0, 1, 0], [-math.sin(ay), 0, math.cos(ay)]])
    rz = np.array([[math.cos(az), -math.sin(az), 0], [math.sin(az), math.cos(az), 0], [0, 0, 1]])
    return rz @ ry @ rx


def channel(seed, blocks, snr_db):
    """Three PAM-4 tributaries through ISI and a Stokes rotation, with noise, as 8-bit samples."""
    rng = np.random.default_rng(seed)
    count = 32 * (blocks + 1) + len(ISI)
    symbols = rng.choice([-3, -1, 1, 3], size=(3, count)) * LEVEL
    filtered = np.array([np.convolve(row, ISI)[1:count + 1] for row in symbols])
    stokes = rotation(ROTATION) @ filtered
    power = np.mean(stokes ** 2)
    stokes = stokes + rng.normal(0, math.sqrt(power / 10 ** (snr_db / 10)), stokes.shape)
    samples = np.clip(np.round(stokes), -128, 127).astype(int)
    return symbols, samples


def start_weights():
    """Zero-forcing weights of a slightly wrong rotation, delayed by DELAY samples, 2^20 for unity."""
    inverse = rotation(np.array(ROTATION) + MISMATCH).T
    response = np.fft.fft(np.roll(np.pad(ISI, (0, 61)), -1), 64)
    weights = []
    for t in range(3):
        rows = []
        for i in range(3):
            bins = []
            for k in range(32):
                if k == 0:
                    value = (inverse[t, i] / response[0].real, inverse[t, i] / response[32].real)
                else:
                    gain = inverse[t, i] * np.exp(-2j * math.pi * k * DELAY / 64) / response[k]
                    value = (gain.real, gain.imag)
                bins.append([int(round(v * (1 << 20))) for v in value])
            rows.append(bins)
        weights.append(rows)
    return weights


# FIXED-POINT SLICE

def run(settings):
    fft_w, wmul_w, espec_w, snr_db, blocks, seed = settings
    weight_w = PKG['WEIGHT_W']
    y_shift = PKG['Y_SHIFT'] + wmul_w - PKG['WMUL_W']
    espec_shift = PKG['ESPEC_SHIFT'] + PKG['ESPEC_W'] - espec_w
    mu = MU - (PKG['ESPEC_W'] - espec_w)
    symbols, samples = channel(seed, blocks, snr_db)
    weights = start_weights()
    pending = {}
    errors = 0
    counted = 0
    noise = 0.0

    for block in range(blocks):
        window = samples[:, 32 * block:32 * block + 64]
        spectra = [nm.forward_spectrum(list(window[i]), PKG['FWD_SCALE'], PKG['SPEC_SHIFT'], PKG['SPEC_W'], fft_w)
                   for i in range(3)]

        # updates of the block five earlier are in place before this apply
        for t, espec, old_spectra in pending.pop(block - 5, []):
            for i in range(3):
                for k in range(32):
                    weights[t][i][k] = list(nm.update(weights[t][i][k], espec[k], old_spectra[i][k], k,
                                                      mu, weight_w))

        updates = []
        for t in range(3):
            Y = [nm.apply([weights[t][i][k] for i in range(3)], [spectra[i][k] for i in range(3)], k,
                          y_shift, fft_w, wmul_w, weight_w) for k in range(32)]
            y = nm.inverse_samples(Y, PKG['INV_SCALE'], PKG['IPRE_SHIFT'], fft_w)
            soft, decisions, slicer_errors = nm.block_outputs(y, LEVEL, PKG['OUT_SHIFT'])
            espec = nm.error_spectrum(slicer_errors, PKG['ERR_SCALE'], espec_shift, espec_w, fft_w)
            updates.append((t, espec, spectra))
            if block >= blocks // 2:
                sent = symbols[t, 32 * block + 32 - DELAY:32 * block + 64 - DELAY]
                errors += int(np.sum(np.array(decisions) != sent))
                noise += float(np.sum((np.array(soft) - sent) ** 2))
                counted += 32
        pending[block] = updates
    signal = 5 * LEVEL ** 2
    return settings, (errors / counted, 10 * math.log10(signal * counted / max(noise, 1e-9)))


# STUDY

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--blocks', type=int, default=600)
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--snr', type=float, nargs='*', default=[18.0, 22.0, 30.0])
    args = parser.parse_args()

    base = (PKG['FFT_W'], PKG['WMUL_W'], PKG['ESPEC_W'])
    sweeps = {
        'FFT_W': [10, 11, 12, 14, 16, 20],
        'WMUL_W': [8, 9, 10, 11, 12, 14, 16],
        'ESPEC_W': [8, 9, 10, 11, 12, 14],
    }
    jobs = []
    for name, values in sweeps.items():
        for value in values:
            widths = list(base)
            widths[list(sweeps).index(name)] = value
            for snr in args.snr:
                jobs.append((*widths, snr, args.blocks, 7))
    jobs = sorted(set(jobs))

    started = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = dict(pool.map(run, jobs))

    print(f'blocks {args.blocks} per point, second half counted, {3 * 32 * (args.blocks // 2)} symbols')
    print(f'package: FFT_W {base[0]}, WMUL_W {base[1]}, ESPEC_W {base[2]}')
    for name, values in sweeps.items():
        print()
        print(f'{name:8s}' + ''.join(f'  SER {snr:2.0f} dB  MER' for snr in args.snr))
        for value in values:
            widths = list(base)
            widths[list(sweeps).index(name)] = value
            points = [results[(*widths, snr, args.blocks, 7)] for snr in args.snr]
            print(f'{value:8d}' + ''.join(f'  {rate:8.1e} {mer:5.1f}' for rate, mer in points))
    print()
    print(f'{len(jobs)} points in {time.time() - started:.0f} s')


if __name__ == '__main__':
    main()
