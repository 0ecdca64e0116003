#!/usr/bin/env python3
import argparse
import dataclasses
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import svr_model as sm  # noqa: E402
from svr_model import Op, Sample  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases'

# The package that the cases are built for, and the options that chose it, which
# the case files name. Release 1.0's cases use rtl/svr_pkg.sv.
package_path = sm.PACKAGE
generator_options = ''

CLK_NS = 0.941
PCLK_NS = 10.0
RST_CLK_CYCLES = 48
RST_APB_CYCLES = 2
REG_WINDOW = 16
FIRST_ACCESS = 64           # rst_n rose RESET_TO_FRAME + 1 cycles before cycle 0
LEVEL = 20
MU = 4                      # about 0.06 of the weight error removed per block at LEVEL

# The bench's clocks in tenths of a picosecond. clk rises half a period after time 0 and pclk
# at 3 ns, and case cycle 0 begins at clk edge RELEASE_EDGE + 1 + RESET_TO_FRAME.
CLK_TENTHS = round(CLK_NS * 10000)
PCLK_TENTHS = round(PCLK_NS * 10000)
PCLK_FIRST_TENTHS = 30000
RELEASE_EDGE = 96
SWEEP_WAIT = 64             # frames a round may wait for its cycle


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
                    main = (0.9, 0.1, 0.0)[i]       # S1 with a gain error and some S2, to adapt away
                gain = main * (1 + tilt * math.cos(2 * math.pi * k / 64))
                cross_term = 0.0 if main else cross * rng.uniform(-1, 1)
                re_part = int(round(unit * (gain + cross_term)))
                im_part = int(round(unit * (cross * rng.uniform(-1, 1) if k else gain + cross_term)))
                weights[t][i][k] = [re_part, im_part]
    return weights


# EXACT ACCESS TIMING
# The model bounds the cycle in which an access lands, and a STATUS change within the bounds
# leaves the outcome open. An access that starts with the bus idle is taken in an exact cycle of
# the bench's clocks, which these give, so that accesses next to a change can be checked too.

@dataclasses.dataclass
class TimedOp(Op):
    taken: int = 0


def taken_cycle(start, package):
    """Cycle in which the register bank takes an access that the bench starts in cycle start
    with the bus idle: the one that ends at the third clk edge after the third pclk edge that
    follows the start of the setup cycle."""
    first_edge = RELEASE_EDGE + 1 + package['RESET_TO_FRAME']
    edge_time = CLK_TENTHS // 2 + (start + first_edge - 1) * CLK_TENTHS
    setup = PCLK_FIRST_TENTHS + PCLK_TENTHS * ((edge_time - PCLK_FIRST_TENTHS) // PCLK_TENTHS + 1)
    request = setup + 3 * PCLK_TENTHS
    next_edge = (request - CLK_TENTHS // 2) // CLK_TENTHS + 2
    return next_edge + 1 - first_edge


class TimedModel(sm.SliceModel):
    """The slice model, which reads STATUS in the exact cycle that takes a timed access."""

    def do_op(self, op, later=()):
        self.taken = None
        if isinstance(op, TimedOp):
            assert op.cycle >= self.op_end_late, f'timed access at {op.cycle} meets the one before'
            self.taken = op.taken
            self.advance(op.taken)
        super().do_op(op, later)

    def stopped_over(self, first, last):
        if self.taken is None:
            return super().stopped_over(first, last)
        return self.status_at(self.taken) & 1

    def status_changes(self):
        """STATUS changes at a frame's sampling point, so each reads new from frame cycle FC - 1."""
        changes = []
        for early, late, value in self.history[sm.STATUS].changes[1:]:
            cycles = [c for c in range(early, late + 1) if (c - self.base) % self.fc == self.fc - 1]
            assert len(cycles) == 1, f'STATUS change in {early}..{late} is not at a sampling point'
            changes.append((cycles[0], value))
        return changes

    def status_at(self, cycle):
        value = self.history[sm.STATUS].changes[0][2]
        for change, new in self.status_changes():
            if change <= cycle:
                value = new
        return value


# CASE BUILDER

class Case:

    def __init__(self, name, seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.package = sm.read_package(ROOT / package_path)
        self.fc = self.package['FRAME_CYCLES']
        self.samples = []
        self.ops = []
        self.cursor = FIRST_ACCESS
        self.apb_end = FIRST_ACCESS
        self.base = 0
        self.weights = None
        self.stream_position = 0
        self.stream = []

    def frame_start(self, frame):
        return self.base + frame * self.fc

    def frame_at(self, cycle):
        return (cycle - self.base) // self.fc

    def add(self, op):
        self.ops.append(op)
        if op.kind == sm.RESET_APB:
            assert op.cycle >= self.apb_end, f'{self.name}: presetn at {op.cycle} meets an access'
            self.cursor = max(self.cursor, op.cycle + self.apb_reset_cycles(op.length))
            return op
        if op.kind == sm.RESET_CLK:
            self.cursor = max(self.cursor, op.cycle + op.length)
            return op
        start = max(op.cycle, self.apb_end)
        self.apb_end = start + (2 * sm.APB_OP if op.kind == sm.POLL else sm.APB_OP)
        self.cursor = max(self.cursor, self.apb_end)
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

    def stop(self):
        op = self.write_framed(sm.CTRL, 0)
        stop_frame = self.frame_at(op.cycle) + 1
        self.poll(sm.STATUS, 1, 1, self.frame_start(stop_frame + 9))
        return stop_frame

    def read_weights(self, words):
        for t, i, k, part in words:
            self.read(sm.weight_address(t, i, k, part))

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

    def full_rate(self, first_cycle, count, quiet=(), spacing=None, **channel):
        """One block a frame, or every spacing cycles; a block whose in_start falls in a quiet span
        is sent without it."""
        cycle = first_cycle
        for _ in range(count):
            start = not any(first <= cycle <= last for first, last in quiet)
            self.send(list(range(cycle, cycle + 64)), self.next_block(**channel), start)
            cycle += spacing or self.fc
        return cycle

    def quiet_span(self, fall, length):
        return (fall, fall + length + 1 + self.package['RESET_TO_FRAME'] + 16)

    # output

    def predict(self):
        """The model run on a copy of the case so far."""
        model = TimedModel(self.package)
        ops = [dataclasses.replace(op) for op in self.ops]
        model.run(list(self.samples), ops + [Op(self.cursor, sm.END)])
        return model, ops

    def stopped_from(self):
        """First cycle of STATUS.STOPPED after the last stop."""
        model, _ = self.predict()
        change, value = model.status_changes()[-1]
        assert value & 1, f'{self.name}: STATUS.STOPPED does not rise after cycle {self.cursor}'
        return change

    def finish(self, out_dir=CASES):
        model = TimedModel(self.package)
        last_input = max([s.cycle for s in self.samples], default=0)
        self.ops.append(Op(max(self.cursor, last_input + 8 * self.fc), sm.END))
        outputs = model.run(self.samples, self.ops)
        self.model = model
        self.outputs = outputs
        header = f'// generated by model/make_cases.py{generator_options} ({self.name}); do not edit\n'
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
    case.setup()
    window = 8
    op = case.write_framed(sm.MON_CTRL, (3 << 8) | 1)
    first_window = case.frame_at(op.cycle) + 1
    run_frame = case.start_run()
    first = case.frame_start(run_frame + 1) + 3
    end = case.full_rate(first, 40)

    # error power of every window falls as the weights adapt
    # The four reads start just after a window's results are published and end before the next.
    for count in range(1, 6):
        published = case.frame_start(first_window + count * window) + case.package['OUT_LATENCY'] + 1
        case.cursor = max(case.cursor, published + 8)
        for reg in sm.MON_RESULT:
            case.read(reg)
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


def case_framing():
    case = Case('framing', seed=13)
    case.load_weights(identity_weights(case.rng))
    case.setup()

    # blocks while stopped
    frame = case.frame_at(case.cursor) + 2
    cycle = case.full_rate(case.frame_start(frame) + 30, 2)
    case.cursor = max(case.cursor, cycle + case.fc)
    run_frame = case.start_run()
    cycle = max(cycle, case.frame_start(run_frame + 1) + 30)

    # stray samples, then a full block
    block = case.next_block()
    case.send(list(range(cycle, cycle + 20)), block[:20], start=False)
    cycle = case.full_rate(cycle + 40, 1)

    # early in_start after 30 samples, then after 63
    for kept in (30, 63):
        case.send(list(range(cycle, cycle + kept)), case.next_block()[:kept])
        cycle = case.full_rate(cycle + kept, 1)
        stray = case.next_block()[:5]
        case.send(list(range(cycle + 3, cycle + 8)), stray, start=False)
        cycle += 20

    # two early starts in a row, the second block complete
    case.send([cycle], case.next_block()[:1])
    case.send([cycle + 1, cycle + 2], case.next_block()[:2])
    cycle = case.full_rate(cycle + 3, 2)

    # blocks back to back on every cycle, faster than one a frame at M = 2, fill the buffer
    cycle = case.frame_start(case.frame_at(cycle) + 2) + 20
    cycle = case.full_rate(cycle, 12, spacing=64)
    cycle = case.full_rate(cycle + 2 * case.fc, 2)

    # stop while a block fills, then an early in_start while stopped counts in both counters
    case.cursor = max(case.cursor, cycle + case.fc)
    stop_frame = case.stop()
    boundary = case.frame_start(stop_frame)
    block = case.next_block()
    case.send(list(range(boundary - 30, boundary + 30)), block[:60])
    case.full_rate(boundary + 30, 1)

    case.cursor = max(case.cursor, cycle + 8 * case.fc)
    for reg in (sm.DROP_EARLY, sm.DROP_FULL, sm.DROP_STOPPED):
        case.read(reg)
    case.write(sm.DROP_EARLY, 0x1234, strb=0x3)
    case.read(sm.DROP_EARLY)
    case.write(sm.DROP_EARLY, 0xFFFF)
    case.write(sm.DROP_FULL, 0)
    case.write(sm.DROP_STOPPED, 0)
    for reg in (sm.DROP_EARLY, sm.DROP_FULL, sm.DROP_STOPPED):
        case.read(reg)
    return case


def case_saturation():
    case = Case('saturation', seed=14)
    weights = identity_weights(case.rng)
    top = (1 << 21) - 1
    for t in range(4):
        for i in range(3):
            for k in range(0, 32, 3):
                weights[t][i][k] = [top if (k + i) % 2 else -top - 1, top if k % 4 else -top - 1]
            weights[t][i][1] = [top - 300, -top + 300]
    case.load_weights(weights)
    case.setup(level=127, mu=0)
    run_frame = case.start_run()
    cycle = case.frame_start(run_frame + 1) + 30
    cycle = case.full_rate(cycle, 8, level=60, noise=20, full_scale=True)
    case.cursor = max(case.cursor, cycle + 2 * case.fc)
    case.stop()
    case.read_weights([(t, i, k, part) for t in range(4) for i in range(3) for k in (0, 1, 3, 17) for part in (0, 1)])
    return case


def case_stop_restart():
    case = Case('stop_restart', seed=15)
    case.load_weights(identity_weights(case.rng))
    case.setup()
    run_frame = case.start_run()
    cycle = case.frame_start(run_frame + 1) + 30
    traffic_start = cycle

    # stop after ten blocks while the input keeps coming
    case.cursor = max(case.cursor, cycle + 10 * case.fc)
    stop_frame = case.stop()

    # new weights for one bin of every engine and input, read back
    words = [(t, i, 5 + t, part) for t in range(4) for i in range(3) for part in (0, 1)]
    for t, i, k, part in words:
        value = (1 << 20) + 4096 * (t + 1) if part == 0 else -4096 * (i + 1)
        case.write(sm.weight_address(t, i, k, part), value & 0xFFFFFFFF)
    case.read_weights(words)
    run_frame = case.start_run()

    # input runs through the stop and the restart
    count = (case.frame_start(run_frame + 10) - traffic_start) // case.fc
    cycle = case.full_rate(traffic_start, count)
    case.cursor = max(case.cursor, cycle + 8 * case.fc)
    case.read(sm.DROP_STOPPED)
    case.read(sm.STATUS)
    return case


def case_weight_access():
    case = Case('weight_access', seed=16)

    # reset values
    for reg in (sm.ID, sm.CTRL, sm.STATUS, sm.SLICER, sm.STEP, sm.MON_CTRL, sm.DROP_EARLY, sm.DROP_FULL,
                sm.DROP_STOPPED, *sm.MON_RESULT, sm.MON_COUNT):
        case.read(reg)

    case.load_weights(identity_weights(case.rng))
    words = [(0, 0, 0, 0), (1, 2, 31, 1), (3, 1, 16, 0), (2, 0, 7, 1)]
    for n, (t, i, k, part) in enumerate(words):
        case.write(sm.weight_address(t, i, k, part), ((-1) ** n * (1 << 20) + 77 * n) & 0xFFFFFFFF)
    case.read_weights(words)
    case.write(sm.weight_address(0, 1, 2, 0), 0x3FFFFF)
    case.read(sm.weight_address(0, 1, 2, 0))
    case.write(sm.weight_address(0, 1, 2, 0), 0x12345678)
    case.read(sm.weight_address(0, 1, 2, 0))
    case.write(sm.weight_address(0, 1, 2, 0), 1 << 20)

    # other errors while stopped
    case.write(sm.weight_address(1, 1, 1, 1), 0, strb=0x7)
    case.read(sm.weight_address(1, 1, 1, 1))
    for addr in (sm.ID, sm.STATUS, sm.MON_RESULT[2], sm.MON_COUNT):
        case.write(addr, 0xFFFFFFFF)
    for addr in (0x024, 0x028, 0x02C, 0x044, 0x100, 0x3FC, 0x005, 0x402):
        case.read(addr)
        case.write(addr, 0x5A5A5A5A)
    case.write_framed(sm.SLICER, 0x55)
    case.write(sm.SLICER, 0x7F, strb=0xE)
    case.read(sm.SLICER)
    case.write_framed(sm.STEP, 0xFFFFFFF1)
    case.read(sm.STEP)
    case.write_framed(sm.MON_CTRL, 0xFFFFFFFE)
    case.read(sm.MON_CTRL)
    case.write_framed(sm.SLICER, LEVEL)
    case.write_framed(sm.STEP, MU)
    case.write_framed(sm.MON_CTRL, 0)

    # weight access while running is refused
    run_frame = case.start_run()
    cycle = case.frame_start(run_frame + 1) + 30
    case.cursor = max(case.cursor, case.frame_start(run_frame + 2))
    case.read(sm.STATUS)
    case.write(sm.weight_address(0, 0, 0, 0), 0x155555)
    case.write(sm.weight_address(3, 2, 31, 1), 0x0AAAAA)
    case.read(sm.weight_address(0, 0, 0, 0))
    case.read(sm.CTRL)
    cycle = case.full_rate(cycle, 8)
    case.cursor = max(case.cursor, cycle)
    case.stop()
    case.read_weights([(0, 0, 0, 0), (3, 2, 31, 1)])
    return case


def stop_round(case, count):
    """Run, count blocks at full rate, then stop."""
    run_frame = case.start_run()
    cycle = case.full_rate(case.frame_start(run_frame + 1) + 30, count)
    case.write_framed(sm.CTRL, 0, cycle + case.fc)
    return run_frame


def case_stop_access():
    case = Case('stop_access', seed=22)
    case.load_weights(identity_weights(case.rng))
    case.setup()

    # rise of STATUS.STOPPED after a round's run frame, for each block count
    rise_after = {}
    for count in (2, 3, 4):
        trial = Case('stop_access', seed=count)
        run_frame = stop_round(trial, count)
        rise_after[count] = trial.stopped_from() - trial.frame_start(run_frame)

    # Every cycle of one pclk period around the rise takes a write and a read in some round.
    # An access can be taken only in a cycle that a pclk edge allows, so each round waits whole
    # frames, which move the rise against pclk, until a pair still wanted is allowed.
    pclk_cycles = math.ceil(PCLK_NS / CLK_NS)
    half = pclk_cycles // 2
    wanted = [(offset, kind) for offset in range(-half, half + 1) for kind in (sm.WRITE, sm.READ)]
    timed = []
    step = 0
    while wanted:
        count = 2 + step % 3
        first_frame = case.frame_at(case.framed()) + 1
        for wait in range(SWEEP_WAIT):
            rise = case.frame_start(first_frame + wait) + rise_after[count]
            starts = range(rise - half - 5 * pclk_cycles, rise + half)
            allowed = {taken_cycle(start, case.package) - rise: start for start in starts}
            choice = next((pair for pair in wanted if pair[0] in allowed), None)
            if choice is not None:
                break
        assert choice is not None, f'round {step}: no wanted cycle within {SWEEP_WAIT} frames'
        wanted.remove(choice)
        offset, kind = choice
        start = allowed[offset]
        if wait:
            case.cursor = max(case.cursor, case.frame_start(first_frame + wait - 1))
        stop_round(case, count)

        # refused while the last blocks finish
        early = (step % 4, (step + 1) % 3, (5 * step + 9) % 32, (step + 1) % 2)
        case.write(sm.weight_address(*early), 0x0F0F0)
        case.read(sm.weight_address(*early))

        # one access near the rise, at a cycle that the bench's clocks give exactly
        assert case.stopped_from() == rise, f'round {step}: STATUS.STOPPED rises off the expected cycle'
        assert start >= case.apb_end, f'round {step}: access at {start} meets the one before'
        word = ((step + 2) % 4, step % 3, (7 * step + 3) % 32, step % 2)
        address = sm.weight_address(*word)
        timed.append((offset, len(case.ops)))
        if kind == sm.WRITE:
            t, i, k, part = word
            value = case.weights[t][i][k][part] + (-1) ** step * 1024 * (step + 1)
            case.add(TimedOp(start, sm.WRITE, address, value & 0xFFFFFFFF, taken=rise + offset))
        else:
            case.add(TimedOp(start, sm.READ, address, taken=rise + offset))

        # served once stopped, then every word read back
        later = ((step + 1) % 4, (step + 2) % 3, (11 * step + 30) % 32, step % 2)
        t, i, k, part = later
        case.write(sm.weight_address(*later), (case.weights[t][i][k][part] - 512 * (step + 1)) & 0xFFFFFFFF)
        case.read_weights([early, word, later])
        step += 1

    # A write and a read taken in the first cycle of STATUS.STOPPED must be served, and every
    # access taken before it refused.
    _, ops = case.predict()
    outcomes = {(offset, ops[index].kind, ops[index].pslverr) for offset, index in timed}
    assert all(error == (offset < 0) for offset, kind, error in outcomes), 'an access is judged off the rise'
    assert {(0, sm.WRITE, 0), (0, sm.READ, 0)} <= outcomes, 'no access is served in the first stopped cycle'

    run_frame = case.start_run()
    cycle = case.full_rate(case.frame_start(run_frame + 1) + 30, 4)
    case.cursor = max(case.cursor, cycle + 8 * case.fc)
    case.read(sm.DROP_STOPPED)
    case.read(sm.STATUS)
    return case


def traffic_around_reset(case, fall_frame, length, after=6):
    """Blocks that leave no F6 write near the fall, then blocks through it and after the restart."""
    cycle = case.frame_start(fall_frame - 16) + 30
    case.full_rate(cycle, 6)
    fall = case.frame_start(fall_frame) + 24
    quiet = [case.quiet_span(fall, length)]
    cycle = case.full_rate(case.frame_start(fall_frame - 6) + 30, 7, quiet)
    return fall, quiet


def case_reset_clk():
    case = Case('reset_clk', seed=17)
    case.load_weights(identity_weights(case.rng))
    case.setup(monitor=0x201)
    run_frame = case.start_run()
    fall_frame = run_frame + 18
    fall, quiet = traffic_around_reset(case, fall_frame, RST_CLK_CYCLES)
    case.cursor = max(case.cursor, case.frame_start(fall_frame - 3))
    case.read(sm.SLICER)
    case.reset_clk(fall)
    case.read(sm.STATUS, fall + RST_CLK_CYCLES)
    case.cursor += 2 * case.fc
    for reg in (sm.CTRL, sm.STATUS, sm.SLICER, sm.STEP, sm.MON_CTRL, sm.DROP_EARLY, sm.MON_RESULT[0], sm.MON_COUNT):
        case.read(reg)

    # weights survive the reset
    case.setup()
    run_frame = case.start_run()
    cycle = case.full_rate(case.frame_start(run_frame + 1) + 30, 6)
    case.cursor = max(case.cursor, cycle + 8 * case.fc)
    case.read(sm.DROP_EARLY)
    return case


def case_reset_apb():
    case = Case('reset_apb', seed=18)
    case.load_weights(identity_weights(case.rng))
    case.setup(monitor=0x201)
    run_frame = case.start_run()
    cycle = case.frame_start(run_frame + 1) + 30
    case.cursor = max(case.cursor, cycle + 6 * case.fc)
    pulse = case.reset_apb(case.cursor)
    case.read(sm.CTRL, pulse.cycle + case.apb_reset_cycles(RST_APB_CYCLES))
    case.cursor += case.fc
    for reg in (sm.ID, sm.CTRL, sm.STATUS, sm.SLICER, sm.STEP, sm.MON_CTRL):
        case.read(reg)
    case.write_framed(sm.STEP, MU + 1)
    case.read(sm.STEP)
    end = case.full_rate(cycle, (case.cursor + 6 * case.fc - cycle) // case.fc)
    case.cursor = max(case.cursor, end + 5 * case.fc)
    case.read_monitors()
    return case


def case_reset_both():
    case = Case('reset_both', seed=19)
    case.load_weights(identity_weights(case.rng))
    case.setup(monitor=0x201)
    run_frame = case.start_run()
    fall_frame = run_frame + 18
    fall, quiet = traffic_around_reset(case, fall_frame, RST_CLK_CYCLES)
    case.cursor = max(case.cursor, case.frame_start(fall_frame - 3))
    case.read(sm.MON_CTRL)
    case.add(Op(fall, sm.RESET_APB, length=RST_APB_CYCLES))
    case.reset_clk(fall)
    first_after = fall + max(RST_CLK_CYCLES, case.apb_reset_cycles(RST_APB_CYCLES))
    case.cursor = first_after
    case.write(sm.SLICER, 0x33, first_after)
    case.cursor += case.fc
    for reg in (sm.CTRL, sm.STATUS, sm.SLICER, sm.MON_CTRL, sm.DROP_EARLY, sm.MON_COUNT):
        case.read(reg)
    case.setup()
    run_frame = case.start_run()
    cycle = case.full_rate(case.frame_start(run_frame + 1) + 30, 5)
    case.cursor = max(case.cursor, cycle + 8 * case.fc)
    case.read(sm.STATUS)
    return case


def case_reset_in_transfer():
    case = Case('reset_in_transfer', seed=20)
    case.load_weights(identity_weights(case.rng))
    pclk = sm.apb_reset_cycles(0)
    cut_words = []
    for step in range(-1, 10):
        start = case.cursor + 8
        word = (step % 4, step % 3, (7 * step) % 32, step % 2)
        if step % 3 == 2:
            case.write(sm.SLICER, 0x40 + step, start)
        else:
            case.write(sm.weight_address(*word), (0x2AAAA + 1000 * step) & 0xFFFFFFFF, start)
            cut_words.append(word)
        fall = start + step * pclk + 3
        case.reset_clk(fall)
        case.cursor = max(case.cursor, fall + sm.CUT_END)
        case.read(sm.STATUS, fall + RST_CLK_CYCLES)
        case.cursor += sm.FLAG_CLEAR
        case.read(sm.SLICER)
        if cut_words[-1:] == [word]:
            case.read(sm.weight_address(*word))

    # rewrite the cut weights, then run a few blocks
    for word in cut_words:
        t, i, k, part = word
        case.write(sm.weight_address(*word), case.weights[t][i][k][part] & 0xFFFFFFFF)
    case.setup()
    run_frame = case.start_run()
    cycle = case.full_rate(case.frame_start(run_frame + 1) + 30, 3)
    case.cursor = max(case.cursor, cycle + 8 * case.fc)
    return case


def case_monitor():
    case = Case('monitor', seed=21)
    case.load_weights(identity_weights(case.rng))
    case.setup()
    run_frame = case.start_run()
    traffic = case.frame_start(run_frame + 1) + 30
    log2 = 4
    op = case.write_framed(sm.MON_CTRL, (log2 << 8) | 1, case.frame_start(run_frame + 2))
    first = case.frame_at(op.cycle) + 1
    length = 1 << log2

    # two windows read while running
    for window in (2, 3):
        case.cursor = max(case.cursor, case.frame_start(first + window * length) + 2 * case.fc + 40)
        for reg in (*sm.MON_RESULT, sm.MON_COUNT):
            case.read(reg)

    # gate closed: results hold while traffic goes on
    op = case.write_framed(sm.MON_CTRL, (log2 << 8), case.frame_start(first + 4 * length + 1))
    case.cursor = max(case.cursor, case.frame_start(case.frame_at(op.cycle) + 8))
    for reg in (*sm.MON_RESULT, sm.MON_COUNT):
        case.read(reg)
    case.cursor = max(case.cursor, case.frame_start(case.frame_at(case.cursor) + 6))
    case.read(sm.MON_RESULT[3])
    stop_at = case.cursor

    # reset with the gate closed, then traffic again with the monitors on
    fall_frame = case.frame_at(stop_at) + 12
    case.full_rate(traffic, (case.frame_start(fall_frame - 10) - traffic) // case.fc)
    fall = case.frame_start(fall_frame) + 24
    case.reset_clk(fall)
    case.cursor = fall + RST_CLK_CYCLES + 2 * case.fc
    for reg in (*sm.MON_RESULT, sm.MON_COUNT):
        case.read(reg)
    case.setup(monitor=0x101)
    run_frame = case.start_run()
    cycle = case.full_rate(case.frame_start(run_frame + 1) + 30, 6)
    case.cursor = max(case.cursor, cycle + 5 * case.fc)
    case.read_monitors()

    # one-frame windows until the window count passes 2^11
    op = case.write_framed(sm.MON_CTRL, 1)
    case.cursor = case.frame_start(case.frame_at(op.cycle) + 2060)
    case.write_framed(sm.MON_CTRL, 0)
    case.cursor += 3 * case.fc
    case.read(sm.MON_COUNT)
    return case


BUILDERS = {
    'workload': case_workload,
    'gaps': case_gaps,
    'framing': case_framing,
    'saturation': case_saturation,
    'stop_restart': case_stop_restart,
    'weight_access': case_weight_access,
    'stop_access': case_stop_access,
    'reset_clk': case_reset_clk,
    'reset_apb': case_reset_apb,
    'reset_both': case_reset_both,
    'reset_in_transfer': case_reset_in_transfer,
    'monitor': case_monitor,
}


def use_package(path, out):
    """Build the cases for another package, such as the derivative's, into out."""
    global package_path, generator_options
    package_path = pathlib.Path(path)
    generator_options = f' --package {path} --out {out}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*')
    parser.add_argument('--out', type=pathlib.Path, default=CASES)
    parser.add_argument('--package', type=pathlib.Path, help='package to build for, default rtl/svr_pkg.sv')
    args = parser.parse_args()
    if args.package is not None:
        use_package(args.package, args.out)
    for name in args.names or BUILDERS:
        case = BUILDERS[name]().finish(args.out)
        blocks = sum(1 for s in case.samples if s.start)
        print(f'{name}: {len(case.samples)} samples, {blocks} starts, {len(case.ops)} operations, '
              f'{len(case.outputs)} outputs, end cycle {case.ops[-1].cycle}')


if __name__ == '__main__':
    main()
