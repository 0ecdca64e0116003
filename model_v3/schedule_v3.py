#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'model'))
import svr_numerics as nm  # noqa: E402

BINS = 32
INPUTS = 3
READ_LATENCY = 3
XFORM_PAIRS = 17

# Latencies of release 3.0 at the engine (svr_fft32, svr_ifft_pre, svr_fft_split) and in the
# transform partition (svr_fft32, svr_fft_split), used while rtl_v3/ does not hold the units.
RELEASE_3 = {'FFT_LATENCY': 43, 'PRE_LATENCY': 6, 'SPLIT_LATENCY': 7}


# LATENCIES FROM THE RTL

def localparams(path, names):
    text = pathlib.Path(path).read_text()
    values = {}
    for name in names:
        found = re.findall(rf'^\s*localparam\s+int\s+{name}\s*=\s*(\d+)\s*;', text, re.M)
        if len(found) != 1:
            raise SystemExit(f'{path}: expected one integer localparam {name}, found {len(found)}')
        values[name] = int(found[0])
    return values


# PACKAGE FUNCTIONS

class Package:

    def __init__(self, constants):
        self.c = constants
        self.M = constants['M']
        self.F = constants['FRAME_CYCLES']
        self.T = constants['SLOT_CYCLES']
        self.APPLY_CYCLE = constants['APPLY_CYCLE']

    def product_phase(self, q):
        return q // self.M

    def update_lead(self, i):
        if self.M == 3:
            return 4
        return 2 if i == 0 else 3

    def update_cycle(self, i):
        return self.APPLY_CYCLE - self.T * self.update_lead(i) + self.product_phase(INPUTS + i)

    def first_update_cycle(self):
        return min(self.update_cycle(i) for i in range(INPUTS))

    def update_skew(self, i):
        return i if self.M == 2 else 0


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


def bitrev4(value):
    return ((value & 1) << 3) | ((value & 2) << 1) | ((value & 4) >> 1) | ((value & 8) >> 3)


def reverse5(value):
    return int(f'{value:05b}'[::-1], 2)


# ENGINE (svr_engine_xform, svr_engine_weights)

def engine_schedule(p, fft_latency, pre_latency, split_latency):
    F, T = p.F, p.T
    y_base = p.APPLY_CYCLE + p.product_phase(2) + 4
    call_base = y_base + T

    inv_start = 0
    for word in range(16):
        last = 0
        for slot in range(BINS):
            if slot_bin(slot) >> 1 == word:
                last = max(last, call_base + T * slot + pre_latency)
        inv_start = max(inv_start, last + 6 - 2 * word)
    inv_out = inv_start + fft_latency

    lag = max(fft_latency + 7, 2 * F + 2 - 14 - inv_start)
    while lag % F < 32 or lag % F > F - 32:
        lag += 1
    err_start = inv_start + lag
    err_out = err_start + fft_latency

    soft_start = 2 * F + p.c['SOFT_CYCLE']
    soft_pick = soft_start - 2
    error_pick = err_start + 16 - 2

    store_delay = 1
    for entry in range(16):
        store_delay = max(store_delay, error_pick + entry - inv_out - F - 2 * bitrev4(entry) - 1)
        store_delay = max(store_delay, soft_pick + 2 * entry + 1 - inv_out - F - 2 * bitrev4(entry) - 1)

    update_start = 4 * F + p.first_update_cycle()
    split_call = update_start - 1 - split_latency
    espec_read = split_call - READ_LATENCY - T

    def error_word(slot):
        return slot // 2 if slot % 2 == 0 else (16 - (slot - 1) // 2) % 16

    # Each margin is the slack of one rule of schedule_ok(), 0 where it is met exactly.
    margins = {'soft_after_write': [], 'soft_before_next': [], 'error_after_write': [],
               'error_before_next': [], 'espec_after_write': [], 'espec_kept': []}
    ok = True
    for entry in range(16):
        store_write = inv_out + 2 * bitrev4(entry) + 1 + store_delay
        margins['error_after_write'].append(error_pick + entry - store_write - 1)
        margins['error_before_next'].append(store_write + F - (error_pick + entry))
        margins['soft_after_write'].append(soft_pick + 2 * entry - store_write - 1)
        margins['soft_before_next'].append(store_write + F - (soft_pick + 2 * entry + 1))
    ok &= 2 * F + 2 <= error_pick < 3 * F
    ok &= 2 * F + 2 <= soft_pick < 3 * F and p.c['SOFT_CYCLE'] + 32 <= F
    z_free = call_base + 2 * F + pre_latency - (inv_start + 30) - 1
    for word in range(16):
        last_read = 0
        for slot in range(BINS):
            if error_word(slot) == word:
                margins['espec_after_write'].append(espec_read + T * slot - (err_out + 2 * bitrev4(word) + 2))
                last_read = max(last_read, espec_read + T * slot)
        margins['espec_kept'].append(err_out + 2 * F + 2 * bitrev4(word) + 1 - last_read - 1)
    ok &= (update_start - 2 + T * BINS) // F < p.c['JOB_STAGES']
    figures = {name: min(values) for name, values in margins.items()}
    figures['z_free'] = z_free
    ok &= all(value >= 0 for value in figures.values())

    loops = []
    for i in range(INPUTS):
        apply_read = p.APPLY_CYCLE + p.product_phase(i) - READ_LATENCY
        update_read = 4 * F + p.update_cycle(i) + 1 + p.update_skew(i)
        update_write = update_read + READ_LATENCY + 1
        loops.append(update_write + T * (BINS - 1) - (p.APPLY_CYCLE - READ_LATENCY))
        ok &= update_write - 4 * F - apply_read > 0

    figures.update({
        'STORE_DELAY': store_delay, 'INV_START': inv_start, 'INV_OUT': inv_out, 'ERR_LAG': lag,
        'ERR_START': err_start, 'ERR_OUT': err_out, 'SPLIT_CALL': split_call, 'ESPEC_READ': espec_read,
        'LOOP': max(loops), 'LOOP_BOUND': 5 * F, 'SCHEDULE_OK': ok,
    })
    return figures


# TRANSFORM PARTITION (svr_transform)

def transform_schedule(p, fft_latency, split_latency):
    F, T = p.F, p.T
    feed_time = 1
    fft_in_time = feed_time + 4
    store_a_time = fft_in_time + fft_latency
    store_b_time = store_a_time + 32
    wait = max(0, max(reverse5(pair_bin(pair, second)) - (3 * pair + second)
                      for pair in range(XFORM_PAIRS) for second in range(2)))
    split_time = store_b_time + 1 + wait
    split_write = 4 + split_latency + 2
    split_cycles = 3 * XFORM_PAIRS + split_write - 1
    cur_read_time = 2 * F + p.c['SPEC_CUR_CYCLE'] - p.c['SPEC_TOP_STAGES'] - 4

    margins = []
    for pair in range(XFORM_PAIRS):
        for second in range(2):
            if pair < 2 and second == 1:
                continue
            slot = pair if pair < 2 else 2 * pair - 2 + second
            write_time = split_time + 3 * pair + split_write + second
            margins.append((cur_read_time + T * slot - write_time, slot))
    store_overrun = 2 * F + store_a_time - (split_time + 3 * XFORM_PAIRS)
    ok = min(margins)[0] >= 1 and store_overrun >= 0 and split_cycles < F
    ok &= all(time % F >= 2 for time in (store_a_time, store_b_time, split_time))
    return {
        'STORE_A_TIME': store_a_time, 'STORE_B_TIME': store_b_time, 'SPLIT_TIME': split_time,
        'SPLIT_WRITE': split_write, 'SPLIT_CYCLES': split_cycles, 'write_margin': min(margins)[0],
        'closest_slot': min(margins)[1], 'store_overrun_margin': store_overrun,
        'split_spare': F - 1 - split_cycles, 'OK': ok,
    }


def frame_cycle(p, time):
    return f'F{time // p.F}:{time % p.F}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--package', type=pathlib.Path, required=True, help='generated package, M = 3 or 2')
    parser.add_argument('--fft', type=int, help='svr_fft32 latency of release 3.0')
    parser.add_argument('--split', type=int, help='svr_fft_split latency of release 3.0')
    parser.add_argument('--pre', type=int, help='svr_ifft_pre latency of release 3.0')
    args = parser.parse_args()

    p = Package(nm.parse_pkg(args.package))
    released = localparams(ROOT / 'rtl' / 'svr_engine_xform.sv', ('FFT_LATENCY', 'PRE_LATENCY', 'SPLIT_LATENCY'))
    released_xform = localparams(ROOT / 'rtl' / 'svr_transform.sv', ('FFT_LATENCY', 'SPLIT_LATENCY'))
    lean = dict(RELEASE_3)
    lean_xform = {name: RELEASE_3[name] for name in ('FFT_LATENCY', 'SPLIT_LATENCY')}
    source = 'release 3.0 latencies as specified'
    if (ROOT / 'rtl_v3' / 'svr_engine_xform.sv').exists() and (ROOT / 'rtl_v3' / 'svr_transform.sv').exists():
        lean = localparams(ROOT / 'rtl_v3' / 'svr_engine_xform.sv', ('FFT_LATENCY', 'PRE_LATENCY', 'SPLIT_LATENCY'))
        lean_xform = localparams(ROOT / 'rtl_v3' / 'svr_transform.sv', ('FFT_LATENCY', 'SPLIT_LATENCY'))
        source = 'release 3.0 latencies from rtl_v3/'
    for name, value in (('FFT_LATENCY', args.fft), ('SPLIT_LATENCY', args.split), ('PRE_LATENCY', args.pre)):
        if value is not None:
            lean[name] = value
            lean_xform[name] = value if name != 'PRE_LATENCY' else None
            source = 'release 3.0 latencies from the command line'
    lean_xform.pop('PRE_LATENCY', None)

    print(f'package {args.package}: M = {p.M}, FRAME_CYCLES {p.F}, SLOT_CYCLES {p.T}')
    print(f'release 2.0 latencies from rtl/: engine {released}, transform {released_xform}')
    print(f'{source}: engine {lean}, transform {lean_xform}')
    rows = [('release 2.0', engine_schedule(p, released['FFT_LATENCY'], released['PRE_LATENCY'],
                                            released['SPLIT_LATENCY']),
             transform_schedule(p, released_xform['FFT_LATENCY'], released_xform['SPLIT_LATENCY'])),
            ('release 3.0', engine_schedule(p, lean['FFT_LATENCY'], lean['PRE_LATENCY'], lean['SPLIT_LATENCY']),
             transform_schedule(p, lean_xform['FFT_LATENCY'], lean_xform['SPLIT_LATENCY']))]

    print()
    print(f'{"engine":44s}' + ''.join(f'{name:>14s}' for name, _, _ in rows))
    labels = [
        ('STORE_DELAY', 'STORE_DELAY'),
        ('soft_after_write', 'soft store slack (read after write)'),
        ('soft_before_next', 'soft read before next store write'),
        ('error_after_write', 'error transform read after write'),
        ('error_before_next', 'error transform read before next write'),
        ('espec_after_write', 'error spectrum read after write'),
        ('espec_kept', 'error spectrum kept until last read'),
        ('z_free', 'Z region free before next block'),
        ('INV_START', 'INV_START'), ('INV_OUT', 'INV_OUT'), ('ERR_LAG', 'ERR_LAG'),
        ('ERR_START', 'ERR_START'), ('ERR_OUT', 'ERR_OUT'), ('SPLIT_CALL', 'SPLIT_CALL'),
        ('ESPEC_READ', 'ESPEC_READ'), ('LOOP', 'weight loop'), ('LOOP_BOUND', 'loop bound (five frames)'),
        ('SCHEDULE_OK', 'SCHEDULE_OK'),
    ]
    for key, label in labels:
        print(f'{label:44s}' + ''.join(f'{str(engine[key]):>14s}' for _, engine, _ in rows))
    print()
    print(f'{"transform partition":44s}' + ''.join(f'{name:>14s}' for name, _, _ in rows))
    for key in ('STORE_A_TIME', 'STORE_B_TIME', 'SPLIT_TIME', 'SPLIT_WRITE', 'SPLIT_CYCLES', 'split_spare',
                'write_margin', 'closest_slot', 'store_overrun_margin', 'OK'):
        print(f'{key:44s}' + ''.join(f'{str(xform[key]):>14s}' for _, _, xform in rows))
    for name, _, xform in rows:
        print(f'{name}: store A from {frame_cycle(p, xform["STORE_A_TIME"])}, store B from '
              f'{frame_cycle(p, xform["STORE_B_TIME"])}, split reads from {frame_cycle(p, xform["SPLIT_TIME"])}')

    if not all(engine['SCHEDULE_OK'] and xform['OK'] for _, engine, xform in rows):
        print('FAIL: a schedule rule is broken')
        sys.exit(1)


if __name__ == '__main__':
    main()
