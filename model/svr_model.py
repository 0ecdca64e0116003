import pathlib
import sys
from dataclasses import dataclass, field

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import svr_numerics as nm  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]
PACKAGE = ROOT / 'rtl' / 'svr_pkg.sv'


# PACKAGE CONSTANTS

def read_package(path=PACKAGE):
    return nm.parse_pkg(path)


# APB TIMING BOUNDS
# Bounds in clk cycles on the APB crossing as the case files see it. An
# operation starts exactly at its cycle only when every earlier one has surely
# ended, and its request reaches the clk domain between APB_LAND and APB_REACH
# cycles after that start.
APB_MIN = 21                # setup, access and at least one wait state
APB_LAND = 4
APB_REACH = 32
APB_OP = 112                # about ten pclk periods, weight accesses included
CUT_END = 58                # a transfer cut by rst_n has ended this long after the fall
FLAG_SET = 2                # an access started this soon after a reset ends surely gets pslverr
FLAG_CLEAR = 48             # and one started later than this is surely served
REG_MARGIN = 2
COUNTER_LATENCY = 16
RESET_SETTLE = 4

# REGISTER MAP
ID_VALUE = 0x53565231
ID, CTRL, STATUS, SLICER, STEP, MON_CTRL = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
DROP_EARLY, DROP_FULL, DROP_STOPPED = 0x018, 0x01C, 0x020
MON_RESULT = (0x030, 0x034, 0x038, 0x03C)
MON_COUNT = 0x040
WEIGHT_BASE = 0x400
WEIGHT_WORDS = 768
WRITABLE = {CTRL: 0x1, SLICER: 0x7F, STEP: 0xF, MON_CTRL: 0xF01,
            DROP_EARLY: 0, DROP_FULL: 0, DROP_STOPPED: 0}
READ_ONLY = {ID, STATUS, *MON_RESULT, MON_COUNT}
FRAME_SAMPLED = {CTRL, SLICER, STEP, MON_CTRL}

# OPERATION KINDS
END, WRITE, READ, POLL, RESET_CLK, RESET_APB, READ_EITHER = range(7)


def apb_reset_cycles(length):
    """Case cycles from a presetn pulse's start cycle to the cycle in which it has surely ended."""
    return -(-(length + 1) * 10000 // 941)


class Ambiguous(Exception):
    pass


@dataclass
class Sample:
    cycle: int
    start: int
    s1: int
    s2: int
    s3: int


@dataclass
class Op:
    cycle: int
    kind: int
    addr: int = 0
    data: int = 0
    strb: int = 0xF
    length: int = 0
    pslverr: int = 0
    rdata: int = 0
    mask: int = 0
    other: int = 0
    free: int = 0
    cuts: bool = False


@dataclass
class Block:
    samples: list
    start_cycle: int
    done_cycle: int = 0
    ready_frame: int = 0
    f0: int = 0
    spectra: list = None
    y: dict = field(default_factory=dict)
    soft: dict = field(default_factory=dict)
    errors: dict = field(default_factory=dict)
    espec: dict = field(default_factory=dict)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def weight_index(engine, inp, k, part):
    return ((engine * 3 + inp) * 32 + k) * 2 + part


def weight_address(engine, inp, k, part):
    return WEIGHT_BASE + 4 * weight_index(engine, inp, k, part)


class History:
    """Register values over case cycles; each change lands somewhere in [early, late]."""

    def __init__(self, value):
        self.changes = [(-1 << 40, -1 << 40, value)]

    def set(self, early, late, value):
        if value != self.changes[-1][2]:
            self.changes.append((early, late, value))

    def value(self, first, last):
        value = self.changes[0][2]
        for early, late, new in self.changes[1:]:
            if late < first:
                value = new
            elif early <= last:
                raise Ambiguous(f'value changes within cycles {first}..{last}')
        return value

    def settled(self, after, test):
        """First cycle from which test(value) surely holds, and the earliest it may hold."""
        value = self.changes[0][2]
        earliest = None
        for early, late, new in self.changes[1:]:
            if late < after:
                value = new
                continue
            if test(value):
                return after, after
            if test(new) and earliest is None:
                earliest = max(early, after)
            if test(new):
                return earliest, late
            value = new
        if test(value):
            return after, after
        return None


class SliceModel:

    def __init__(self, package=None):
        self.p = read_package() if package is None else package
        self.fc = self.p['FRAME_CYCLES']
        self.weights = [[[[0, 0] for _ in range(32)] for _ in range(3)] for _ in range(4)]
        self.weight_either = {}
        self.outputs = {}
        self.trace = []
        self.updated = []

    # ARITHMETIC

    def forward(self, values):
        p = self.p
        return nm.forward_spectrum(values, p['FWD_SCALE'], p['SPEC_SHIFT'], p['SPEC_W'], p['FFT_W'])

    def apply(self, engine, spectra):
        p = self.p
        weights = self.weights[engine]
        return [nm.apply([weights[i][k] for i in range(3)], [spectra[i][k] for i in range(3)], k,
                         p['Y_SHIFT'], p['FFT_W'], p['WMUL_W'], p['WEIGHT_W']) for k in range(32)]

    def inverse(self, Y):
        p = self.p
        return nm.inverse_samples(Y, p['INV_SCALE'], p['IPRE_SHIFT'], p['FFT_W'])

    def slicer(self, y, level):
        soft, _, errors = nm.block_outputs(y, level, self.p['OUT_SHIFT'])
        return soft, errors

    def error_spectrum(self, errors):
        p = self.p
        return nm.error_spectrum(errors, p['ERR_SCALE'], p['ESPEC_SHIFT'], p['ESPEC_W'], p['FFT_W'])

    def update(self, engine, E, spectra, mu):
        for i in range(3):
            for k in range(32):
                w = self.weights[engine][i][k]
                w[:] = nm.update(w, E[k], spectra[i][k], k, mu, self.p['WEIGHT_W'], self.p['UPD_GAIN'])

    # RUN

    def run(self, samples, ops, end_cycle=None):
        self.samples = sorted(samples, key=lambda s: s.cycle)
        self.sample_index = 0
        self.ops = ops
        self.reset_state(0)
        self.resets = []
        self.now = -1
        self.op_end_early = 0
        self.op_end_late = 0
        self.apb_blocked_until = -1 - self.p['RESET_TO_FRAME']

        for index, op in enumerate(ops):
            self.do_op(op, ops[index + 1:])

        last = max([s.cycle for s in self.samples] + [self.op_end_late, 0])
        if end_cycle is None:
            end_cycle = last + 12 * self.fc
        self.advance(end_cycle)

        outputs = sorted((c, v) for c, v in self.outputs.items()
                         if not any(fall <= c < restart for fall, restart in self.resets))
        return outputs

    def reset_state(self, base):
        self.base = base
        self.frame = -1
        self.in_reset = False
        self.regs = {CTRL: 0, SLICER: 0, STEP: 0, MON_CTRL: 0}
        self.sampled = {}
        self.receiving = None
        self.buffer = []
        self.blocks = {}
        self.mon_window = None
        self.mon_sum = [0, 0, 0, 0]
        if not hasattr(self, 'history'):
            self.history = {reg: History(0) for reg in (DROP_EARLY, DROP_FULL, DROP_STOPPED, MON_COUNT, *MON_RESULT)}
            self.history[STATUS] = History(1)
        self.counts = {DROP_EARLY: 0, DROP_FULL: 0, DROP_STOPPED: 0}
        self.mon_results = [0, 0, 0, 0]
        self.mon_count = 0
        self.run_state = 0
        self.stop_frame = None
        self.stopped = 1
        self.status = 1

    def frame_start(self, f):
        return self.base + f * self.fc

    def frame_of(self, cycle):
        return (cycle - self.base) // self.fc

    def advance(self, until):
        while True:
            next_frame = None if self.in_reset else self.frame_start(self.frame + 1)
            next_sample = self.samples[self.sample_index].cycle if self.sample_index < len(self.samples) else None
            candidates = [t for t in (next_frame, next_sample) if t is not None and t <= until]
            if not candidates:
                break
            t = min(candidates)
            if t == next_frame:
                self.now = t
                self.frame += 1
                self.on_frame(self.frame)
            else:
                sample = self.samples[self.sample_index]
                self.sample_index += 1
                self.now = t
                self.on_sample(sample)
        self.now = max(self.now, until)

    # STATUS AND COUNTERS

    def set_status(self, early, late):
        value = self.stopped | (self.run_state << 1)
        if value != self.status:
            self.status = value
            self.history[STATUS].set(early, late, value)

    def count(self, reg, cycle):
        self.counts[reg] = min(self.counts[reg] + 1, 0xFFFF)
        self.history[reg].set(cycle, cycle + COUNTER_LATENCY, self.counts[reg])

    # FRAMES

    def on_frame(self, f):
        fs = self.frame_start(f)
        run = self.regs[CTRL] & 1
        level = self.regs[SLICER] & 0x7F
        mu = self.regs[STEP] & 0xF
        mon_enable = self.regs[MON_CTRL] & 1
        mon_log2 = (self.regs[MON_CTRL] >> 8) & 0xF
        self.sampled[f] = (run, level, mu)

        # run and stop
        if run and not self.run_state:
            self.buffer = []
            self.receiving = None
            self.stop_frame = None
            self.run_state = 1
            self.stopped = 0
            self.set_status(fs - 2, fs + RESET_SETTLE)
        elif not run and self.run_state:
            self.run_state = 0
            self.stop_frame = f
            settled = self.frame_start(max([f] + [g + 8 for g in self.blocks]))
            self.stop_early = settled - 3
            self.stop_late = settled + 1
            self.set_status(fs - 2, fs + RESET_SETTLE)
        if self.stop_frame is not None and not self.stopped:
            self.stopped = 1
            value = 1
            self.status = value
            self.history[STATUS].set(self.stop_early, self.stop_late, value)

        # F0 entry
        previous_run = self.sampled.get(f - 1, (0,))[0]
        if run and previous_run and self.buffer and self.buffer[0].ready_frame <= f:
            block = self.buffer.pop(0)
            block.f0 = f
            block.spectra = [self.forward([s[i] for s in block.samples]) for i in range(3)]
            self.blocks[f] = block
            self.trace.append(('F0', f, block.start_cycle))

        # F2 apply
        block = self.blocks.get(f - 2)
        if block is not None:
            if self.weight_either:
                raise Ambiguous(f'frame {f} applies a weight left old-or-new by a cut write')
            self.trace.append(('F2', f, block.start_cycle, tuple(self.updated)))
            for t in range(4):
                block.y[t] = self.inverse(self.apply(t, block.spectra))

        # F4 outputs and errors
        block = self.blocks.get(f - 4)
        if block is not None:
            for t in range(4):
                soft, errors = self.slicer(block.y[t], level)
                block.errors[t] = errors
                block.espec[t] = self.error_spectrum(errors)
                block.soft[t] = soft
            for m in range(32):
                word = 0
                for t in range(4):
                    word |= (block.soft[t][m] & 0xFF) << (8 * t)
                self.outputs[fs + self.p['OUT_LATENCY'] + m] = (1 if m == 0 else 0, word)

        # F6 update
        block = self.blocks.get(f - 6)
        if block is not None:
            for t in range(4):
                self.update(t, block.espec[t], block.spectra, mu)
            self.updated.append(block.start_cycle)
            del self.blocks[f - 6]

        self.monitor_frame(f, fs, mon_enable, mon_log2)

    def monitor_frame(self, f, fs, enable, log2):
        if self.mon_window is not None:
            first, length = self.mon_window
            if f > first and (f - first) % length == 0:
                self.mon_results = [min(value, 0xFFFFFFFF) for value in self.mon_sum]
                self.mon_count = (self.mon_count + 1) & 0xFFFF
                published = fs + self.p['OUT_LATENCY'] + 1
                for t in range(4):
                    self.history[MON_RESULT[t]].set(published - 1, published + 2, self.mon_results[t])
                self.history[MON_COUNT].set(published - 1, published + 2, self.mon_count)
                self.mon_sum = [0, 0, 0, 0]
        if not enable:
            self.mon_window = None
            return
        if self.mon_window is None:
            self.mon_window = (f, 1 << log2)
            self.mon_sum = [0, 0, 0, 0]
        block = self.blocks.get(f - 4)
        if block is not None:
            for t in range(4):
                self.mon_sum[t] += sum(e * e for e in block.errors[t])

    # BLOCK INPUT

    def on_sample(self, sample):
        if self.in_reset or self.frame < 0:
            if sample.start:
                raise Ambiguous(f'in_start in cycle {sample.cycle} while the frame counter is held')
            return
        f = self.frame_of(sample.cycle)
        guard = 8
        position = sample.cycle - self.frame_start(f)
        if sample.start:
            near = position < guard and self.sampled.get(f - 1, (0,))[0] != self.sampled[f][0]
            near_next = position >= self.fc - guard and (self.regs[CTRL] & 1) != self.sampled[f][0]
            if near or near_next:
                raise Ambiguous(f'in_start in cycle {sample.cycle} next to a run change')
            if self.receiving is not None:
                self.count(DROP_EARLY, sample.cycle)
                self.receiving = None
            if not self.run_state:
                self.count(DROP_STOPPED, sample.cycle)
                return
            occupancy = len(self.buffer) + (1 if f in self.blocks else 0)
            if occupancy >= 4:
                self.count(DROP_FULL, sample.cycle)
                return
            self.receiving = Block([], sample.cycle)
        if self.receiving is None:
            return
        self.receiving.samples.append((signed(sample.s1, 8), signed(sample.s2, 8), signed(sample.s3, 8)))
        if len(self.receiving.samples) == 64:
            block = self.receiving
            self.receiving = None
            block.done_cycle = sample.cycle
            ready = f + 1 if position <= self.p['BLOCK_READY_CYCLE'] else f + 2
            block.ready_frame = ready
            self.buffer.append(block)

    # APB AND RESETS

    def do_op(self, op, later=()):
        if op.kind in (RESET_CLK, RESET_APB):
            if op.cycle < self.op_end_late and not (op.kind == RESET_CLK and op.cuts):
                raise Ambiguous(f'reset at {op.cycle} meets an APB operation ending by {self.op_end_late}')
            self.advance(op.cycle - 1)
            if op.kind == RESET_CLK:
                self.reset_clk(op.cycle, op.length)
                end = op.cycle + op.length
            else:
                end = op.cycle + apb_reset_cycles(op.length)
            self.apb_blocked_until = max(self.apb_blocked_until, end)
            return
        if op.kind == END:
            return

        start_early = max(op.cycle, self.op_end_early)
        start_late = max(op.cycle, self.op_end_late)
        land_early, land_late = start_early + APB_LAND, start_late + APB_REACH

        # a transfer cut by rst_n
        cut = None
        for other in later:
            if other.kind == RESET_CLK and other.cycle < start_late + APB_OP:
                cut = other
                break
            if other.kind not in (RESET_APB,):
                break
        if cut is not None:
            self.cut_transfer(op, cut, start_early, start_late, land_early)
            return

        self.advance(land_late)

        if start_early <= self.apb_blocked_until + FLAG_CLEAR:
            if start_late > self.apb_blocked_until + FLAG_SET:
                if op.kind != READ:
                    raise Ambiguous(f'access at {op.cycle} may start inside or after the reset flag window')
                op.free = 1
                op.mask = 0
                self.op_end_early = start_early + APB_MIN
                self.op_end_late = start_late + APB_OP
                return
            self.refuse(op)
            self.op_end_early = start_early + APB_MIN
            self.op_end_late = start_late + APB_OP
            return
        for fall, restart in self.resets:
            if land_early <= fall <= land_late:
                raise Ambiguous(f'access at {op.cycle} overlaps the rst_n fall at {fall}')
        if self.in_reset:
            self.refuse(op)
            self.op_end_early = start_early + APB_MIN
            self.op_end_late = start_late + APB_OP
            return

        if op.kind == WRITE:
            self.apb_write(op, land_early, land_late)
        elif op.kind in (READ, READ_EITHER):
            self.apb_read(op, land_early, land_late)
        elif op.kind == POLL:
            found = None
            limit = land_late + 2000 * APB_OP
            while found is None and self.now < limit:
                self.advance(self.now + self.fc)
                history = self.history_for(op.addr)
                found = history.settled(land_early, lambda v: (v & op.mask) == op.rdata)
                if found is not None and found[1] > self.now:
                    found = None
            if found is None:
                raise Ambiguous(f'poll at {op.cycle} never completes')
            self.op_end_early = max(start_early, found[0]) + APB_MIN
            self.op_end_late = max(start_late, found[1]) + 2 * APB_OP
            return
        self.op_end_early = start_early + APB_MIN
        self.op_end_late = start_late + APB_OP

    def cut_transfer(self, op, reset, start_early, start_late, land_early):
        fall = reset.cycle
        reset.cuts = True
        if self.blocks or self.buffer or self.receiving:
            raise Ambiguous(f'transfer at {op.cycle} is cut by rst_n while blocks are in flight')
        self.advance(min(land_early, fall - 1))
        self.refuse(op)
        self.op_end_early = min(start_early + APB_MIN, fall)
        self.op_end_late = fall + CUT_END
        if fall <= land_early or start_early <= self.apb_blocked_until + FLAG_CLEAR:
            return
        op.free = 1
        op.mask = 0
        op.pslverr = 1 if fall < start_early + APB_OP // 2 else 0
        if op.kind == WRITE and self.is_weight(op.addr) and op.strb == 0xF and self.stopped_over(land_early, fall):
            index = (op.addr - WEIGHT_BASE) // 4
            self.weight_either[index] = signed(op.data, self.p['WEIGHT_W'])
        elif op.kind == POLL:
            raise Ambiguous(f'poll at {op.cycle} cut by rst_n')

    def refuse(self, op):
        op.pslverr = 1
        op.rdata = 0
        op.mask = 0xFFFFFFFF if op.kind == READ else 0
        if op.kind == READ_EITHER:
            raise Ambiguous(f'read of either value at {op.cycle} is refused')

    def history_for(self, addr):
        if addr in self.history:
            return self.history[addr]
        raise ValueError(f'no history for address {addr:#x}')

    def is_weight(self, addr):
        return WEIGHT_BASE <= addr < WEIGHT_BASE + 4 * WEIGHT_WORDS and addr % 4 == 0

    def stopped_over(self, first, last):
        return self.history[STATUS].value(first, last) & 1

    def apb_write(self, op, first, last):
        op.mask = 0
        if op.strb != 0xF or op.addr in READ_ONLY or not (op.addr in WRITABLE or self.is_weight(op.addr)):
            op.pslverr = 1
            return
        if self.is_weight(op.addr):
            if not self.stopped_over(first, last):
                op.pslverr = 1
                return
            index = (op.addr - WEIGHT_BASE) // 4
            part = index % 2
            k = (index // 2) % 32
            inp = (index // 64) % 3
            engine = index // 192
            self.weights[engine][inp][k][part] = signed(op.data, self.p['WEIGHT_W'])
            self.weight_either.pop(index, None)
            return
        if op.addr in FRAME_SAMPLED:
            f = self.frame_of(first)
            if self.frame_of(last + REG_MARGIN) != f or first - self.frame_start(f) < REG_MARGIN:
                raise Ambiguous(f'write to {op.addr:#x} at {op.cycle} may land across a frame start')
            self.regs[op.addr] = op.data & WRITABLE[op.addr]
            return
        history = self.history[op.addr]
        history.value(first, last + COUNTER_LATENCY)
        self.counts[op.addr] = 0
        history.set(first, last + COUNTER_LATENCY, 0)

    def apb_read(self, op, first, last):
        op.mask = 0xFFFFFFFF
        addr = op.addr
        if self.is_weight(addr):
            if not self.stopped_over(first, last):
                self.refuse(op)
                return
            index = (addr - WEIGHT_BASE) // 4
            part = index % 2
            k = (index // 2) % 32
            inp = (index // 64) % 3
            engine = index // 192
            op.rdata = self.weights[engine][inp][k][part] & 0xFFFFFFFF
            if index in self.weight_either:
                op.kind = READ_EITHER
                op.other = self.weight_either[index] & 0xFFFFFFFF
            return
        if addr == ID:
            op.rdata = ID_VALUE
        elif addr in FRAME_SAMPLED:
            op.rdata = self.regs[addr]
        elif addr in self.history:
            op.rdata = self.history[addr].value(first, last)
        else:
            op.pslverr = 1
            op.rdata = 0

    def reset_clk(self, cycle, length):
        f = self.frame_of(cycle)
        position = cycle - self.frame_start(f)
        if not self.in_reset:
            for g in self.blocks:
                f6 = g + 6
                if f6 == f or (f6 == f - 1 and position < 16) or (f6 == f + 1 and position > self.fc - 16):
                    raise Ambiguous(f'rst_n at {cycle} cuts the weight update of the block with F0 {g}')
        restart = cycle + length + 1 + self.p['RESET_TO_FRAME']
        self.resets.append((cycle, restart))
        self.outputs = {c: v for c, v in self.outputs.items() if c < cycle}
        for reg, history in self.history.items():
            history.set(cycle, cycle + RESET_SETTLE, 1 if reg == STATUS else 0)
        self.reset_state(restart)
        self.in_reset = True
        self.advance(restart - 1)
        self.in_reset = False
        self.frame = -1
        self.now = restart - 1
