#!/usr/bin/env python3
import argparse
import multiprocessing
import pathlib
import statistics
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / 'model'))
sys.path.insert(0, str(HERE))
import svr_model_v3  # noqa: E402
import svr_numerics as nm  # noqa: E402
import svr_numerics_v3 as nv  # noqa: E402
import wordlength_study as study  # noqa: E402

NUMERICS = {'2.0': nm, '3.0': nv}
SWEEPS = {
    'FFT_W': [10, 11, 12, 14, 16, 20],
    'WMUL_W': [8, 9, 10, 11, 12, 14, 16],
    'ESPEC_W': [8, 9, 10, 11, 12, 14],
}
SEED = 7


# Release 2.0's study run on either arithmetic. The study reads its functions through its
# module's nm, so each job sets it before the run.
def run(job):
    release, settings = job
    study.nm = NUMERICS[release]
    return job, study.run(settings)[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--package', type=pathlib.Path, help='generated M = 3 package')
    parser.add_argument('--blocks', type=int, default=600)
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--snr', type=float, nargs='*', default=[18.0, 22.0, 30.0])
    parser.add_argument('--seeds', type=int, default=8, help='channel seeds at the package widths, from 7')
    args = parser.parse_args()

    study.PKG = svr_model_v3.read_package(args.package)
    base = (study.PKG['FFT_W'], study.PKG['WMUL_W'], study.PKG['ESPEC_W'])
    settings = set()
    for name, values in SWEEPS.items():
        for value in values:
            widths = list(base)
            widths[list(SWEEPS).index(name)] = value
            settings |= {(*widths, snr, args.blocks, SEED) for snr in args.snr}
    settings |= {(*base, snr, args.blocks, SEED + seed) for snr in args.snr for seed in range(args.seeds)}
    jobs = sorted((release, setting) for release in NUMERICS for setting in settings)

    started = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = dict(pool.map(run, jobs))

    print(f'package M = {study.PKG["M"]}: FFT_W {base[0]}, WMUL_W {base[1]}, ESPEC_W {base[2]}')
    print(f'blocks {args.blocks} per point, second half counted, {3 * 32 * (args.blocks // 2)} symbols')
    for name, values in SWEEPS.items():
        print()
        print(f'{name:8s} release' + ''.join(f'  SER {snr:2.0f} dB  MER' for snr in args.snr))
        for value in values:
            widths = list(base)
            widths[list(SWEEPS).index(name)] = value
            for release in NUMERICS:
                points = [results[(release, (*widths, snr, args.blocks, SEED))] for snr in args.snr]
                print(f'{value:8d} {release:7s}' + ''.join(f'  {rate:8.1e} {mer:5.2f}' for rate, mer in points))

    print()
    print(f'package widths, seeds {SEED} to {SEED + args.seeds - 1}: mean (standard deviation over seeds)')
    worse = []
    for snr in args.snr:
        per_release = {}
        for release in NUMERICS:
            points = [results[(release, (*base, snr, args.blocks, SEED + seed))] for seed in range(args.seeds)]
            per_release[release] = points
            rates = [rate for rate, _ in points]
            mers = [mer for _, mer in points]
            print(f'{snr:4.0f} dB  {release}  SER {statistics.mean(rates):8.2e} ({statistics.stdev(rates):7.1e})'
                  f'  MER {statistics.mean(mers):6.2f} ({statistics.stdev(mers):4.2f}) dB')
        rate_change = [new[0] - old[0] for old, new in zip(per_release['2.0'], per_release['3.0'])]
        mer_change = [new[1] - old[1] for old, new in zip(per_release['2.0'], per_release['3.0'])]
        rate_spread = statistics.stdev([rate for rate, _ in per_release['2.0']])
        mer_spread = statistics.stdev([mer for _, mer in per_release['2.0']])
        print(f'{snr:4.0f} dB  3.0 - 2.0 on the same channels: SER {statistics.mean(rate_change):+8.2e} '
              f'(from {min(rate_change):+.1e} to {max(rate_change):+.1e}), MER {statistics.mean(mer_change):+6.3f} dB '
              f'(from {min(mer_change):+.3f} to {max(mer_change):+.3f})')
        if statistics.mean(rate_change) > rate_spread or statistics.mean(mer_change) < -mer_spread:
            worse.append(snr)
    print()
    print(f'{len(jobs)} points in {time.time() - started:.0f} s')
    if worse:
        print(f'FAIL: release 3.0 is worse than release 2.0 beyond the spread over seeds at {worse} dB')
        sys.exit(1)
    print('PASS: release 3.0 is no worse than release 2.0 within the spread over seeds')


if __name__ == '__main__':
    main()
