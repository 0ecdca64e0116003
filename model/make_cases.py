#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import svr_model as sm  # noqa: E402
from svr_model import Op, Sample  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases'

CLK_NS = 0.941
PCLK_NS = 10.0
RST_CLK_CYCLES = 48
RST_APB_CYCLES = 2
REG_WINDOW = 16
LEVEL = 20
MU = 1


# CHANNEL

def pam4(rng, count):
    return [rng.choice((-3, -1, 1, 3)) for _ in range(count)]


def stokes_stream(rng, count, level=LEVEL, noise=1.5, crosstalk=0.08, isi=0.12, full_scale=False):
    symbols = [pam4(rng, count + 2) for _ in range(3)]
    stream = []
    for n in range(count):
        triple = []
        for i in range(3):
            value = symbols[i][n + 1] + isi * (symbols[i][n] + symbols[i][n + 2]) / 2
            value += crosstalk * (symbols[(i + 1) % 3][n + 1] - symbols[(i + 2) % 3][n + 1])
            value = value * level + rng.gauss(0, noise)
            if full_scale:
                value = rng.choice((-128, 127)) if rng.random() < 0.5 else value * 2
            triple.append(max(-128, min(127, int(round(value)))))
        stream.append(tuple(triple))
    return stream


def identity_weights(rng, cross=0.04, tilt=0.05):
    unit = 1 << 20
    weights = [[[[0, 0] for _ in range(32)] for _ in range(3)] for _ in range(4)]
    for t in range(4):
        for i in range(3):
            for k in range(32):
                if t < 3:
                    main = 1.0 if i == t else 0.0
                else:
                    main = 0.5 if i != 2 else 0.0
                gain = main * (1 + tilt * math.cos(2 * math.pi * k / 64))
                cross_term = 0.0 if main else cross * rng.uniform(-1, 1)
                re_part = int(round(unit * (gain + cross_term)))
                im_part = int(round(unit * (cross * rng.uniform(-1, 1) if k else gain + cross_term)))
                weights[t][i][k] = [re_part, im_part]
    return weights


# CASE BUILDER

class Case:

    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.package = sm.read_package()
        self.fc = self.package['FRAME_CYCLES']
        self.samples = []
        self.ops = []
        self.cursor = 0
        self.base = 0
        self.weights = None
        self.stream_position = 0
        self.stream = []

    def frame_start(self, frame):
        return self.base + frame * self.fc

    def frame_at(self, cycle):
        return (cycle - self.base) // self.fc

    def add(self, op):
        if op.kind in (sm.RESET_CLK, sm.RESET_APB):
            assert op.cycle >= self.cursor, f'{self.name}: reset at {op.cycle} before {self.cursor}'
        self.ops.append(op)
        start = max(op.cycle, self.cursor)
        if op.kind == sm.POLL:
            self.cursor = start + 2 * sm.APB_OP
        elif op.kind == sm.RESET_CLK:
            self.cursor = op.cycle + op.length
        elif op.kind == sm.RESET_APB:
            self.cursor = op.cycle + self.apb_reset_cycles(op.length)
        else:
            self.cursor = start + sm.APB_OP
        return op

    def apb_reset_cycles(self, length):
        return sm.apb_reset_cycles(length)

    def write(self, addr, data, cycle=None, strb=0xF):
        return self.add(Op(self.cursor if cycle is None else cycle, sm.WRITE, addr, data, strb))

    def read(self, addr, cycle=None):
        return self.add(Op(self.cursor if cycle is None else cycle, sm.READ, addr))

    def poll(self, addr, value, mask, cycle=None):
        return self.add(Op(self.cursor if cycle is None else cycle, sm.POLL, addr, rdata=value, mask=mask))

    def framed(self, earliest=None):
        """First cycle at or after earliest in frame cycles 0 to REG_WINDOW - 1."""
        cycle = max(self.cursor, earliest or 0)
        frame = self.frame_at(cycle)
        if cycle - self.frame_start(frame) >= REG_WINDOW:
            frame += 1
            cycle = self.frame_start(frame)
        return cycle

    def write_framed(self, addr, data, earliest=None):
        return self.write(addr, data, self.framed(earliest))

    def reset_clk(self, cycle, length=RST_CLK_CYCLES):
        op = self.add(Op(cycle, sm.RESET_CLK, length=length))
        self.base = cycle + length + 1 + self.package['RESET_TO_FRAME']
        return op

    def reset_apb(self, cycle, length=RST_APB_CYCLES):
        return self.add(Op(cycle, sm.RESET_APB, length=length))

    def load_weights(self, weights):
        self.weights = weights
        start = self.cursor
        for t in range(4):
            for i in range(3):
                for k in range(32):
                    for part in range(2):
                        self.write(sm.weight_address(t, i, k, part), weights[t][i][k][part] & 0xFFFFFFFF, start)

    def setup(self, level=LEVEL, mu=MU, monitor=None):
        self.write_framed(sm.SLICER, level)
        self.write_framed(sm.STEP, mu)
        if monitor is not None:
            self.write_framed(sm.MON_CTRL, monitor)

    def start_run(self):
        op = self.write_framed(sm.CTRL, 1)
        return self.frame_at(op.cycle) + 1

    def read_monitors(self):
        op = self.write_framed(sm.MON_CTRL, 0)
        self.cursor = max(self.cursor, self.frame_start(self.frame_at(op.cycle) + 4))
        for reg in sm.MON_RESULT:
            self.read(reg)
        self.read(sm.MON_COUNT)

    # traffic

    def more_stream(self, count, **channel):
        while len(self.stream) < self.stream_position + count + 32:
            self.stream += stokes_stream(self.rng, 256, **channel)

    def next_block(self, **channel):
        self.more_stream(64, **channel)
        block = self.stream[self.stream_position:self.stream_position + 64]
        self.stream_position += 32
        return block

    def send(self, cycles, block, start=True):
        assert len(cycles) == len(block)
        for n, (cycle, triple) in enumerate(zip(cycles, block)):
            self.samples.append(Sample(cycle, 1 if n == 0 and start else 0, *[v & 0xFF for v in triple]))
        return cycles[-1]

    def full_rate(self, first_cycle, count, **channel):
        cycle = first_cycle
        for _ in range(count):
            self.send(list(range(cycle, cycle + 64)), self.next_block(**channel))
            cycle += 64
        return cycle

    # output

    def finish(self, out_dir=CASES):
        model = sm.SliceModel(self.package)
        last_input = max([s.cycle for s in self.samples], default=0)
        self.ops.append(Op(max(self.cursor, last_input + 8 * self.fc), sm.END))
        outputs = model.run(self.samples, self.ops)
        self.model = model
        self.outputs = outputs
        header = f'// generated by model/make_cases.py ({self.name}); do not edit\n'
        out_dir.mkdir(parents=True, exist_ok=True)

        lines = [header]
        for s in sorted(self.samples, key=lambda s: s.cycle):
            lines.append(f'{(s.cycle << 32) | (s.start << 24) | (s.s3 << 16) | (s.s2 << 8) | s.s1:016X}\n')
        lines.append('F' * 16 + '\n')
        (out_dir / f'{self.name}.in.hex').write_text(''.join(lines))

        lines = [header]
        for op in self.ops:
            word = (op.cycle << 96) | (op.kind << 92) | ((op.addr & 0xFFF) << 80) | ((op.strb & 0xF) << 76)
            if op.kind in (sm.WRITE, sm.READ):
                word |= (op.free << 73) | (op.pslverr << 72)
            if op.kind == sm.WRITE:
                word |= (op.data & 0xFFFFFFFF) << 32
            elif op.kind in (sm.READ, sm.POLL):
                word |= ((op.rdata & 0xFFFFFFFF) << 32) | (op.mask & 0xFFFFFFFF)
            elif op.kind == sm.READ_EITHER:
                word |= ((op.rdata & 0xFFFFFFFF) << 32) | (op.other & 0xFFFFFFFF)
            elif op.kind in (sm.RESET_CLK, sm.RESET_APB):
                word |= op.length
            lines.append(f'{word:032X}\n')
        (out_dir / f'{self.name}.ctl.hex').write_text(''.join(lines))

        lines = [header]
        for cycle, (start, data) in outputs:
            lines.append(f'{(cycle << 64) | (start << 32) | data:024X}\n')
        lines.append('F' * 24 + '\n')
        (out_dir / f'{self.name}.out.hex').write_text(''.join(lines))
        return self


# CASES

def case_workload():
    case = Case('workload', seed=11)
    case.load_weights(identity_weights(case.rng))
    case.setup(monitor=0x301)
    run_frame = case.start_run()
    first = case.frame_start(run_frame + 1) + 3
    end = case.full_rate(first, 40)
    case.cursor = max(case.cursor, end + 5 * case.fc)
    case.read_monitors()
    for reg in (sm.DROP_EARLY, sm.DROP_FULL, sm.DROP_STOPPED, sm.STATUS):
        case.read(reg)
    return case


def case_gaps():
    case = Case('gaps', seed=12)
    case.load_weights(identity_weights(case.rng))
    case.setup()
    run_frame = case.start_run()
    cycle = case.frame_start(run_frame + 1)

    # five blocks back to back, then one sample late makes an idle frame
    cycle = case.full_rate(cycle + 5, 5)
    block = case.next_block()
    frame = case.frame_at(cycle)
    ready = case.package['BLOCK_READY_CYCLE']
    last = case.frame_start(frame + 1) + ready + 1
    cycles = list(range(cycle, cycle + 63)) + [last]
    case.send(cycles, block)

    # last sample exactly at the ready cycle, then one cycle past it
    for late in (0, 1):
        frame = case.frame_at(cycles[-1]) + 1
        last = case.frame_start(frame + 1) + ready + late
        first = last - 63 - 9
        cycles = sorted(case.rng.sample(range(first, last), 63)) + [last]
        case.send(cycles, case.next_block())

    # whole frames without input, then random gaps
    cycle = case.frame_start(case.frame_at(cycles[-1]) + 3) + 20
    for _ in range(8):
        span = case.rng.randint(64, 100)
        cycles = sorted(case.rng.sample(range(cycle + 1, cycle + span), 63))
        cycles = [cycle] + cycles
        case.send(cycles, case.next_block())
        cycle = cycles[-1] + 1 + case.rng.choice((0, 0, 3, 40, 70))

    # back to full rate
    cycle = case.full_rate(cycle + 2, 6)
    case.cursor = max(case.cursor, cycle + 8 * case.fc)
    case.read(sm.DROP_EARLY)
    case.read(sm.STATUS)
    return case


BUILDERS = {
    'workload': case_workload,
    'gaps': case_gaps,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*')
    parser.add_argument('--out', type=pathlib.Path, default=CASES)
    args = parser.parse_args()
    for name in args.names or BUILDERS:
        case = BUILDERS[name]().finish(args.out)
        blocks = sum(1 for s in case.samples if s.start)
        print(f'{name}: {len(case.samples)} samples, {blocks} starts, {len(case.ops)} operations, '
              f'{len(case.outputs)} outputs, end cycle {case.ops[-1].cycle}')


if __name__ == '__main__':
    main()
