import os
import pathlib
import random
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import make_cases  # noqa: E402
import svr_model as sm  # noqa: E402
from svr_model import Op, Sample  # noqa: E402

# The derivative's package and cases are chosen by SVR_PACKAGE and SVR_CASES, both
# relative to the root, as flow/m3.mk gives them.
CASES = os.environ.get('SVR_CASES', 'tests/cases')
if 'SVR_PACKAGE' in os.environ:
    make_cases.use_package(os.environ['SVR_PACKAGE'], CASES)
PACKAGE = sm.read_package(ROOT / os.environ.get('SVR_PACKAGE', sm.PACKAGE))
FC = PACKAGE['FRAME_CYCLES']
READY = PACKAGE['BLOCK_READY_CYCLE']


def unit_model():
    model = sm.SliceModel(PACKAGE)
    for t in range(4):
        for i in range(3):
            for k in range(32):
                unit = 1 << 20 if i == t % 3 else 0
                model.weights[t][i][k] = [unit, unit if k == 0 else 0]
    return model


def block_samples(cycles, seed=0, start=True):
    rng = random.Random(seed)
    return [Sample(c, 1 if n == 0 and start else 0, *[rng.randrange(-60, 60) & 0xFF for _ in range(3)])
            for n, c in enumerate(cycles)]


def running(*later):
    return [Op(FC + 2, sm.WRITE, sm.SLICER, 20), Op(3 * FC + 2, sm.WRITE, sm.STEP, 1),
            Op(5 * FC + 2, sm.WRITE, sm.CTRL, 1), *later]


def f0_frames(model):
    return {start: frame for kind, frame, start, *rest in model.trace if kind == 'F0'}


# FRAMING

@pytest.mark.parametrize('late, expected', [(0, 1), (1, 2)])
def test_ready_cycle_rule(late, expected):
    frame = 8
    last = frame * FC + READY + late
    cycles = list(range(last - 70, last - 70 + 63)) + [last]
    model = unit_model()
    model.run(block_samples(cycles), running())
    assert f0_frames(model)[cycles[0]] == frame + expected


def test_one_block_enters_per_frame():
    model = unit_model()
    first = 8 * FC + 5
    samples = block_samples(range(first, first + 64)) + block_samples(range(first + 64, first + 128), 1)
    model.run(samples, running())
    frames = f0_frames(model)
    assert frames[first + 64] == frames[first] + 1


def test_early_start_and_stray_samples():
    model = unit_model()
    first = 8 * FC + 10
    samples = block_samples(range(first, first + 30), 1)
    samples += block_samples(range(first + 30, first + 94), 2)
    samples += block_samples(range(first + 94, first + 110), 3, start=False)
    model.run(samples, running(Op(20 * FC, sm.READ, sm.DROP_EARLY)))
    assert model.ops[-1].rdata == 1
    assert list(f0_frames(model)) == [first + 30]


def test_blocks_dropped_while_stopped():
    model = unit_model()
    first = FC + 30
    samples = block_samples(range(first, first + 64)) + block_samples(range(10 * FC + 30, 10 * FC + 94), 1)
    model.run(samples, running(Op(20 * FC, sm.READ, sm.DROP_STOPPED)))
    assert model.ops[-1].rdata == 1
    assert list(f0_frames(model)) == [10 * FC + 30]


def test_back_to_back_blocks_fill_the_buffer():
    model = unit_model()
    first = 8 * FC + 20
    samples = []
    for n in range(12):
        samples += block_samples(range(first + 64 * n, first + 64 * n + 64), n)
    model.run(samples, running(Op(40 * FC, sm.READ, sm.DROP_FULL)))
    dropped = model.ops[-1].rdata
    assert dropped + len(f0_frames(model)) == 12
    if FC == 64:
        assert dropped == 0
    else:
        assert dropped > 0
        kept = sorted(f0_frames(model))
        assert kept[:5] == [first + 64 * n for n in range(5)]


def test_outputs_follow_f4():
    model = unit_model()
    first = 8 * FC + 30
    outputs = model.run(block_samples(range(first, first + 64)), running())
    f0 = f0_frames(model)[first]
    assert [c for c, _ in outputs] == [(f0 + 4) * FC + PACKAGE['OUT_LATENCY'] + m for m in range(32)]
    assert outputs[0][1][0] == 1 and all(start == 0 for _, (start, _) in outputs[1:])


# UPDATE RULE

def test_update_counted_in_frames_with_an_idle_frame():
    model = unit_model()
    cycle = 8 * FC + 30
    samples = []
    for n in range(12):
        if n == 5:
            cycle += FC
        samples += block_samples(range(cycle, cycle + 64), n)
        cycle += FC
    model.run(samples, running())
    f0 = f0_frames(model)
    assert len(set(f0.values())) == 12
    assert max(f0.values()) - min(f0.values()) == 12
    for kind, frame, start, updated in (entry for entry in model.trace if entry[0] == 'F2'):
        used = {f0[s] + 2 for s in updated}
        assert used == {f0[s] + 2 for s in f0 if f0[s] + 2 <= frame - 5}


def test_update_moves_weights():
    model = unit_model()
    before = [list(w) for w in model.weights[0][0]]
    first = 8 * FC + 30
    model.run(block_samples(range(first, first + 64)), running())
    assert any(before[k] != model.weights[0][0][k] for k in range(32))


# APB

def test_reset_values_and_id():
    addresses = [sm.ID, sm.CTRL, sm.STATUS, sm.SLICER, sm.STEP, sm.MON_CTRL, sm.DROP_EARLY, sm.MON_COUNT]
    ops = [Op((n + 1) * 2 * FC, sm.READ, addr) for n, addr in enumerate(addresses)]
    sm.SliceModel(PACKAGE).run([], ops)
    assert [op.rdata for op in ops] == [0x53565231, 0, 1, 0, 0, 0, 0, 0]
    assert not any(op.pslverr for op in ops)


@pytest.mark.parametrize('op, error', [
    (Op(0, sm.READ, 0x024), 1),
    (Op(0, sm.READ, 0x3FC), 1),
    (Op(0, sm.WRITE, sm.ID, 5), 1),
    (Op(0, sm.WRITE, sm.MON_RESULT[1], 5), 1),
    (Op(0, sm.WRITE, sm.SLICER, 5, strb=0x3), 1),
    (Op(0, sm.WRITE, sm.weight_address(3, 2, 31, 1), 5, strb=0xE), 1),
    (Op(0, sm.WRITE, sm.weight_address(3, 2, 31, 1), 5), 0),
    (Op(0, sm.READ, sm.weight_address(0, 0, 0, 0)), 0),
])
def test_pslverr_cases(op, error):
    op.cycle = 2 * FC
    sm.SliceModel(PACKAGE).run([], [op])
    assert op.pslverr == error


def test_weight_access_only_while_stopped():
    address = sm.weight_address(1, 2, 3, 0)
    ops = running(Op(8 * FC, sm.WRITE, address, 77), Op(10 * FC, sm.READ, address),
                  Op(12 * FC + 2, sm.WRITE, sm.CTRL, 0), Op(30 * FC, sm.READ, address))
    model = unit_model()
    model.run([], ops)
    assert (ops[-4].pslverr, ops[-3].pslverr, ops[-1].pslverr) == (1, 1, 0)
    assert ops[-1].rdata == 0


def test_write_outside_the_frame_window_is_refused():
    with pytest.raises(sm.Ambiguous):
        sm.SliceModel(PACKAGE).run([], [Op(3 * FC - 20, sm.WRITE, sm.CTRL, 1)])


def test_access_soon_after_the_first_reset_is_not_placed():
    with pytest.raises(sm.Ambiguous):
        sm.SliceModel(PACKAGE).run([], [Op(0, sm.WRITE, sm.SLICER, 1)])
    read = Op(0, sm.READ, sm.ID)
    sm.SliceModel(PACKAGE).run([], [read])
    assert (read.free, read.mask) == (1, 0)


def test_access_after_reset_gets_pslverr():
    ops = [Op(2 * FC, sm.RESET_CLK, length=48), Op(2 * FC + 48, sm.READ, sm.STATUS),
           Op(5 * FC, sm.READ, sm.STATUS)]
    sm.SliceModel(PACKAGE).run([], ops)
    assert (ops[1].pslverr, ops[2].pslverr, ops[2].rdata) == (1, 0, 1)


# ARITHMETIC

def test_forward_transform_against_numpy():
    rng = np.random.default_rng(3)
    values = [int(v) for v in rng.integers(-100, 100, 64)]
    spectrum = sm.SliceModel(PACKAGE).forward(values)
    reference = np.fft.fft(values) / (1 << PACKAGE['SPEC_SHIFT'])
    assert PACKAGE['FWD_SCALE'] == 0
    for k in range(1, 32):
        assert abs(spectrum[k][0] - reference[k].real) <= 2
        assert abs(spectrum[k][1] - reference[k].imag) <= 2
    assert abs(spectrum[0][0] - reference[0].real) <= 2
    assert abs(spectrum[0][1] - reference[32].real) <= 2


def test_identity_weight_returns_the_input():
    model = unit_model()
    values = [int(v) for v in np.random.default_rng(4).integers(-90, 90, 64)]
    spectra = [model.forward(values)] * 3
    soft, _ = model.slicer(model.inverse(model.apply(0, spectra)), 20)
    assert max(abs(a - b) for a, b in zip(soft, values[32:])) <= 3


# GENERATED CASES

def test_committed_cases_are_current(tmp_path):
    for name, build in make_cases.BUILDERS.items():
        build().finish(tmp_path)
        for suffix in ('in', 'ctl', 'out'):
            committed = ROOT / CASES / f'{name}.{suffix}.hex'
            assert (tmp_path / f'{name}.{suffix}.hex').read_text() == committed.read_text(), committed.name
