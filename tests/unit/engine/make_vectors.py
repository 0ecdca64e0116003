import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import svr_numerics as sn  # noqa: E402


def slot_bin(slot):
    if slot == 1:
        return 16
    if slot % 2:
        return (32 - slot // 2) % 32
    return slot // 2


def mask(value, width):
    return value & ((1 << width) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pkg", default=str(sn.PKG_PATH))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected soft sample")
    args = parser.parse_args()

    pkg = sn.parse_pkg(Path(args.pkg))
    frame = pkg["FRAME_CYCLES"]
    slot_cycles = pkg["SLOT_CYCLES"]
    cur_cycle = pkg["SPEC_CUR_CYCLE"]
    del_cycle = pkg["SPEC_DEL_CYCLE"]
    soft_cycle = pkg["SOFT_CYCLE"]
    wacc_latency = pkg["WACC_LATENCY"]
    weight_w = pkg["WEIGHT_W"]
    rng = random.Random(args.seed)

    # STIMULUS FIELDS
    stim = []

    def idle():
        return {"rst_n": 1, "start": 0, "valid": 0, "level": 0, "mu": 0, "spec": 0,
                "req": 0, "write": 0, "input": 0, "bin": 0, "part": 0, "wdata": 0}

    expect = []

    def new_cycle():
        stim.append(idle())
        expect.append({"soft": None, "ack": None})
        return len(stim) - 1

    for _ in range(4):
        stim.append(dict(idle(), rst_n=0))
        expect.append({"soft": None, "ack": None})

    # The engine registers its reset port, so it leaves reset one cycle after the port.
    new_cycle()

    # WEIGHT LOAD
    # Input 0 is near identity and input 1 a small cross term, input 2 large enough to saturate.
    spread = [1 << 16, 1 << 17, 1 << 20]
    weights = [[(rng.randint(-spread[i], spread[i] - 1), rng.randint(-spread[i], spread[i] - 1))
                for _ in range(32)] for i in range(3)]
    for k in range(32):
        weights[0][k] = (weights[0][k][0] + (1 << 20), weights[0][k][1])
    for i in range(3):
        weights[i][0] = (rng.choice([1 << 20, (1 << 21) - 1, -(1 << 21)]), 1 << 19)
    for k in range(4, 28, 3):
        weights[2][k] = ((1 << 21) - 40, 40 - (1 << 21))
    acks = {}

    def access(write, i, k, part, data, expected):
        start = new_cycle()
        stim[start].update(req=1, write=write, input=i, bin=k, part=part, wdata=mask(data, weight_w))
        for _ in range(wacc_latency):
            new_cycle()
        acks[start + wacc_latency] = expected

    for i in range(3):
        for k in range(32):
            for part in range(2):
                access(1, i, k, part, weights[i][k][part], None)
    for k in (0, 5, 31):
        access(0, 1, k, 1, 0, weights[1][k][1])

    # FRAMES
    frames = 20
    valid = [1 if 0 <= g <= 11 and g != 6 else 0 for g in range(frames)]
    level = [40 if g < 7 else 25 for g in range(frames + 8)]
    mu = [9 if g < 9 else 11 for g in range(frames + 8)]
    # The full-scale block 3 updates at mu 0, so that a few steps overflow the gradient register
    # and must be clamped.
    mu[7] = 0
    mu[14] = 0
    mu[15] = 15
    spectra = {}
    # Spectra of random PAM-4 sample blocks, and one block of full-scale random bins.
    for g in range(-4, frames + 1):
        if g == 3:
            spectra[g] = [[(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(32)]
                          for _ in range(3)]
        else:
            spectra[g] = [sn.forward_spectrum([rng.choice([-90, -30, 30, 90]) + rng.randint(-8, 8)
                                               for _ in range(64)]) for _ in range(3)]

    first = len(stim) + 3
    while len(stim) < first + frames * frame + frame:
        new_cycle()

    def bus_word(g, slot):
        word = 0
        k = slot_bin(slot)
        for i in range(3):
            re, im = spectra[g][i][k]
            word |= (mask(re, 10) | (mask(im, 10) << 10)) << (20 * i)
        return word

    for g in range(frames):
        base = first + g * frame
        stim[base].update(start=1, valid=valid[g], level=level[g], mu=mu[g])
        for s in range(32):
            stim[base + slot_cycles * s + del_cycle]["spec"] = bus_word(g - 4, s)
            stim[base + slot_cycles * s + cur_cycle]["spec"] = bus_word(g, s)

    # MODEL
    loaded = [row[:] for row in weights]
    errors = {}
    for g in range(frames):
        if valid[g]:
            y_bins = [sn.apply([weights[i][k] for i in range(3)], [spectra[g][i][k] for i in range(3)], k)
                      for k in range(32)]
            y = sn.inverse_samples(y_bins)
            soft, _, err = sn.block_outputs(y, level[g + 2])
            errors[g] = sn.error_spectrum(err)
            start = first + (g + 2) * frame + soft_cycle
            for m in range(32):
                expect[start + m]["soft"] = (m == 0, soft[m], err[m])
        if g >= 4 and valid[g - 4]:
            for i in range(3):
                for k in range(32):
                    weights[i][k] = sn.update(weights[i][k], errors[g - 4][k], spectra[g - 4][i][k],
                                              k, mu[g])

    # READ BACK
    for i in range(3):
        for k in range(32):
            for part in range(2):
                access(0, i, k, part, 0, weights[i][k][part])

    if args.corrupt:
        for line in expect:
            if line["soft"] is not None:
                first_sample, value, err = line["soft"]
                line["soft"] = (first_sample, value ^ 1, err)
                break

    # FILES
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stim.hex", "w") as handle:
        for line in stim:
            word = line["rst_n"]
            word = (word << 1) | line["start"]
            word = (word << 1) | line["valid"]
            word = (word << 7) | line["level"]
            word = (word << 4) | line["mu"]
            word = (word << 60) | line["spec"]
            word = (word << 1) | line["req"]
            word = (word << 1) | line["write"]
            word = (word << 2) | line["input"]
            word = (word << 5) | line["bin"]
            word = (word << 1) | line["part"]
            word = (word << 22) | line["wdata"]
            handle.write(f"{word:028x}\n")
    with open(out / "expect.hex", "w") as handle:
        for index, line in enumerate(expect):
            word = 0
            if line["soft"] is not None:
                first_sample, value, err = line["soft"]
                word = (1 << 20) | (int(first_sample) << 19) | (mask(value, 8) << 10) | mask(err, 10)
            ack = acks.get(index, "none")
            word <<= 24
            if ack != "none":
                word |= 1 << 23
                if ack is not None:
                    word |= (1 << 22) | mask(ack, 22)
            handle.write(f"{word:012x}\n")
    with open(out / "length.txt", "w") as handle:
        handle.write(f"{len(stim)}\n")
    changed = sum(weights[i][k] != loaded[i][k] for i in range(3) for k in range(32))
    limits = (-(1 << (weight_w - 1)), (1 << (weight_w - 1)) - 1)
    saturated = sum(part in limits for i in range(3) for k in range(32) for part in weights[i][k])
    print(f"{len(stim)} cycles, {sum(valid)} blocks, {changed} of 96 weights changed by updates, "
          f"{saturated} of 192 parts at a limit")


if __name__ == "__main__":
    main()
