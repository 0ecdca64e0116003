#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / 'model'))
sys.path.insert(0, str(HERE))
import svr_numerics as nm  # noqa: E402
import svr_numerics_v3 as nv  # noqa: E402

UNIT = 1 << 20
LEVEL = 20


def unit_soft(spectrum, inverse_samples):
    """Soft samples of one input at unit weight."""
    weight = [[UNIT, UNIT if k == 0 else 0] for k in range(32)]
    Y = [nm.apply([weight[k], [0, 0], [0, 0]], [spectrum[k], (0, 0), (0, 0)], k) for k in range(32)]
    return nm.block_outputs(inverse_samples(Y), LEVEL)[0]


def compare(blocks=200, seed=1):
    """Forward bins and soft samples of release 3.0 that differ from release 2.0, for random 8-bit blocks
    at unit weight. The engine-only figure feeds release 2.0's spectra to release 3.0's engine."""
    rng = random.Random(seed)
    counts = {'bins': 0, 'soft': 0, 'soft_engine_only': 0, 'largest': 0, 'per_block': []}
    for _ in range(blocks):
        samples = [rng.randrange(-128, 128) for _ in range(64)]
        old_spectrum = nm.forward_spectrum(samples)
        new_spectrum = nv.forward_spectrum(samples)
        counts['bins'] += sum(old != new for old, new in zip(old_spectrum, new_spectrum))
        old_soft = unit_soft(old_spectrum, nm.inverse_samples)
        new_soft = unit_soft(new_spectrum, nv.inverse_samples)
        engine_soft = unit_soft(old_spectrum, nv.inverse_samples)
        differing = sum(old != new for old, new in zip(old_soft, new_soft))
        counts['soft'] += differing
        counts['per_block'].append(differing)
        counts['soft_engine_only'] += sum(old != new for old, new in zip(old_soft, engine_soft))
        counts['largest'] = max([counts['largest']] + [abs(old - new) for old, new in zip(old_soft, new_soft)])
    return counts


def transform_error(inverse, amplitude, count=2000, seed=23):
    """Largest and RMS distance of each release's 32-point transform from the DFT, mask 0."""
    rng = np.random.default_rng(seed)
    distances = {'2.0': [], '3.0': []}
    for _ in range(count):
        points = [tuple(int(v) for v in p) for p in rng.integers(-amplitude, amplitude, (32, 2))]
        values = np.array([complex(*p) for p in points])
        reference = np.fft.ifft(values) * 32 if inverse else np.fft.fft(values)
        for release, numerics in (('2.0', nm), ('3.0', nv)):
            result = numerics.fft32(points, inverse, 0)
            distances[release].extend(abs(complex(*r) - e) for r, e in zip(result, reference))
    return {release: (max(d), float(np.sqrt(np.mean(np.square(d))))) for release, d in distances.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--blocks', type=int, default=200)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    counts = compare(args.blocks, args.seed)
    total = 32 * args.blocks
    print(f'{args.blocks} random 8-bit blocks (seed {args.seed}) at unit weight, release 3.0 against release 2.0')
    print(f'forward bins that differ: {counts["bins"]} of {total}')
    print(f'soft samples that differ: {counts["soft"]} of {total} ({counts["soft"] / total:.1%}), '
          f'{min(counts["per_block"])} to {max(counts["per_block"])} of 32 a block, by at most {counts["largest"]}')
    print(f'soft samples that differ with release 2.0 spectra into release 3.0 engines: '
          f'{counts["soft_engine_only"]} of {total}')
    print()
    print('32-point transform against the DFT, mask 0, 2000 transforms of random points (seed 23)')
    for inverse in (False, True):
        for amplitude in (128, 500):
            errors = transform_error(inverse, amplitude)
            print(f'{"inverse" if inverse else "forward"}, parts below {amplitude}: ' + ', '.join(
                f'release {release} largest {largest:.2f}, RMS {rms:.3f}' for release, (largest, rms) in errors.items()))


if __name__ == '__main__':
    main()
