import argparse
import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import svr_numerics as sn  # noqa: E402

START_CYCLE = 24          # first frame_start after the initial reset
RESET_CYCLES = 6
RESET_TO_FRAME = 10       # rst_n high to the next frame_start after a later reset
RESET_LENGTH = 48


def slot_bin(slot):
    if slot == 1:
        return 16
    if slot & 1:
        return (32 - (slot >> 1)) % 32
    return slot >> 1


def signed8(value):
    return value - 256 if value & 0x80 else value


# STIMULUS
# A run is one or two segments. Each has its own frame_start phase and frame_run list; a second
# segment follows a reset of RESET_LENGTH cycles in the middle of a frame.

def make_traffic(rng, stream, begin, end, frame_cycles, profile):
    t = begin
    while t < end:
        gap = rng.choice(profile["gaps"])
        length = rng.randint(1, 63) if rng.random() < profile["early"] else 64
        for index in range(length):
            while rng.random() < gap:
                t += 1
            if t >= end:
                break
            data = rng.getrandbits(24)
            if rng.random() < profile["full_scale"]:
                data = rng.choice([0x808080, 0x7F7F7F, 0x7F807F, 0x807F80])
            stream[t] = (1, 1 if index == 0 else 0, data)
            t += 1
        if rng.random() < profile["idle"]:
            idle = rng.randint(1, 3 * frame_cycles)
            for _ in range(idle):
                if t >= end:
                    break
                if rng.random() < 0.05:
                    stream[t] = (1, 0, rng.getrandbits(24))    # stray sample
                elif rng.random() < 0.02:
                    stream[t] = (0, 1, rng.getrandbits(24))    # start without valid
                t += 1


def make_run(frames, stop):
    return [0 if frame < 2 or stop[0] <= frame < stop[1] else 1 for frame in range(frames)]


def make_stimulus(rng, frames, frame_cycles, profile):
    cycles = START_CYCLE + frames * frame_cycles
    stream = [(0, 0, 0)] * cycles
    reset_frame = profile.get("reset_frame")
    if reset_frame is None:
        segments = [{"begin": 0, "start": START_CYCLE, "end": cycles,
                     "run": make_run(frames, profile["stop"])}]
        make_traffic(rng, stream, RESET_CYCLES + 2, cycles - 8 * frame_cycles, frame_cycles, profile)
        return stream, segments

    # The second segment starts with samples in the first cycles after the reset: the first is
    # lost to the partition's own reset register, the second is dropped as stopped.
    reset_at = START_CYCLE + reset_frame * frame_cycles + frame_cycles // 2
    release = reset_at + RESET_LENGTH
    restart = release + RESET_TO_FRAME
    segments = [
        {"begin": 0, "start": START_CYCLE, "end": reset_at,
         "run": make_run(reset_frame + 1, profile["stop"])},
        {"begin": release + 1, "start": restart, "end": cycles,
         "run": make_run((cycles - restart) // frame_cycles + 1, (0, 0))},
    ]
    make_traffic(rng, stream, RESET_CYCLES + 2, reset_at - 4, frame_cycles, profile)
    stream[release] = (1, 1, 0x010203)
    stream[release + 1] = (1, 1, 0x040506)
    make_traffic(rng, stream, restart + 2 * frame_cycles, cycles - 8 * frame_cycles, frame_cycles,
                 profile)
    return stream, segments


def reset_low(t, segments):
    if t < RESET_CYCLES:
        return True
    return any(seg["begin"] - 1 - RESET_LENGTH <= t < seg["begin"] - 1 for seg in segments[1:])


# PORT-LEVEL MODEL

def expected_segment(stream, segment, frame_cycles, pkg):
    """Frame entries, drop pulses and broadcast words of one segment."""
    slot_cycles = pkg["SLOT_CYCLES"]
    ready_cycle = pkg["XFORM_READY_CYCLE"]
    begin, base, end, run = segment["begin"], segment["start"], segment["end"], segment["run"]

    def frame_of(t):
        if t < base:
            return -1, 0
        return (t - base) // frame_cycles, (t - base) % frame_cycles

    def run_of(frame):
        return run[frame] if 0 <= frame < len(run) else 0

    blocks = []            # complete blocks: samples, last cycle, eligible frame, F0 frame
    filling = None
    drops = {}
    entries = {}
    waiting = []           # complete blocks not yet in F0, oldest first

    for t in range(begin, end):
        frame, cycle = frame_of(t)

        # frame boundary: entry, then the restart flush
        if frame >= 0 and cycle == 0:
            if run_of(frame) and run_of(frame - 1) and waiting:
                head = blocks[waiting[0]]
                if head["eligible"] <= frame:
                    head["f0"] = frame
                    entries[frame] = waiting.pop(0)
            if run_of(frame) and not run_of(frame - 1):
                waiting = []
                filling = None
                for block in blocks:
                    if block["f0"] is None:
                        block["flushed"] = True

        valid, start, data = stream[t]
        if not valid:
            continue
        if start:
            pulses = drops.setdefault(t + 2, set())
            if filling is not None:
                pulses.add("early")
            filling = None
            busy = 0
            for block in blocks:
                if block.get("flushed"):
                    continue
                if block["f0"] is None or t <= base + (block["f0"] + 1) * frame_cycles + 1:
                    busy += 1
            if not run_of(frame):
                pulses.add("stopped")
            elif busy >= 4:
                pulses.add("full")
            else:
                filling = [data]
            continue
        if filling is None:
            continue
        filling.append(data)
        if len(filling) == 64:
            eligible = frame + 1 if cycle <= ready_cycle else frame + 2
            blocks.append({"samples": filling, "last": t, "eligible": eligible, "f0": None})
            waiting.append(len(blocks) - 1)
            filling = None

    frame_block = [base + f * frame_cycles + 1 for f in entries]

    # broadcast words of every block that entered F0, as far as the segment lasts
    spec = {}
    cur_offset = pkg["SPEC_CUR_CYCLE"] - pkg["SPEC_TOP_STAGES"]
    del_offset = pkg["SPEC_DEL_CYCLE"] - pkg["SPEC_TOP_STAGES"]
    for f0, index in entries.items():
        samples = blocks[index]["samples"]
        spectra = []
        for comp in range(3):
            x = [signed8((word >> (8 * comp)) & 0xFF) for word in samples]
            spectra.append(sn.forward_spectrum(x))
        for slot in range(32):
            k = slot_bin(slot)
            word = 0
            for comp in range(3):
                re, im = spectra[comp][k]
                word |= ((re & 0x3FF) | ((im & 0x3FF) << 10)) << (20 * comp)
            for delay, offset in ((2, cur_offset), (6, del_offset)):
                cycle = base + (f0 + delay) * frame_cycles + slot_cycles * slot + offset
                if cycle < end:
                    spec[cycle] = word

    # cycles that carry no read at all must be zero
    read_cycles = set()
    for frame in range(-1, len(run) + 2):
        for slot in range(32):
            read_cycles.add(base + frame * frame_cycles + slot_cycles * slot + cur_offset)
            read_cycles.add(base + frame * frame_cycles + slot_cycles * slot + del_offset)
    quiet = [t for t in range(base + 8 * frame_cycles, end) if t not in read_cycles]
    return frame_block, drops, spec, quiet, len(blocks), len(entries)


def expected_ports(stream, segments, frame_cycles, pkg):
    result = {"frame_block": [], "drops": {}, "spec": {}, "quiet": [], "entries": 0, "blocks": 0}
    for segment in segments:
        frame_block, drops, spec, quiet, blocks, entries = expected_segment(
            stream, segment, frame_cycles, pkg)
        result["frame_block"] += frame_block
        result["drops"].update({str(t): sorted(kinds) for t, kinds in drops.items() if kinds})
        result["spec"].update({str(t): word for t, word in spec.items()})
        result["quiet"] += quiet
        result["blocks"] += blocks
        result["entries"] += entries
    return result


def write_stimulus(path, stream, segments, frame_cycles):
    with open(path, "w") as handle:
        for t, (valid, start, data) in enumerate(stream):
            reset_n = 0 if reset_low(t, segments) else 1
            frame_start = 0
            frame_run = 0
            for segment in segments:
                if segment["start"] <= t < segment["end"]:
                    frame = (t - segment["start"]) // frame_cycles
                    frame_start = 1 if (t - segment["start"]) % frame_cycles == 0 else 0
                    frame_run = segment["run"][frame] if frame < len(segment["run"]) else 0
            word = (reset_n << 28) | (frame_start << 27) | (frame_run << 26) | (valid << 25) \
                | (start << 24) | data
            handle.write(f"{word:08x}\n")


# COMPARE

def check(expect_path, dump_path):
    expect = json.loads(Path(expect_path).read_text())
    lines = Path(dump_path).read_text().split()
    dump = {}
    errors = []
    for line in lines:
        cycle, flags, word = line.split(",")
        # A four-state run shows unread array words as x, which only matters where it is compared.
        try:
            value = int(word, 16)
        except ValueError:
            value = None
        try:
            dump[int(cycle)] = (int(flags, 16), value)
        except ValueError:
            errors.append(f"cycle {cycle}: control outputs {flags}")
            dump[int(cycle)] = (0, value)

    block_cycles = set(expect["frame_block"])
    pulse_cycles = {int(t): set(kinds) for t, kinds in expect["drops"].items()}
    names = {1: "early", 2: "full", 4: "stopped"}
    for cycle, (flags, word) in sorted(dump.items()):
        if bool(flags & 8) != (cycle in block_cycles):
            errors.append(f"cycle {cycle}: frame_block {flags >> 3 & 1}")
        seen = {names[bit] for bit in names if flags & bit}
        if seen != pulse_cycles.get(cycle, set()):
            errors.append(f"cycle {cycle}: drops {sorted(seen)} expected "
                          f"{sorted(pulse_cycles.get(cycle, set()))}")
    compared = 0
    for cycle, word in expect["spec"].items():
        cycle = int(cycle)
        if cycle not in dump:
            errors.append(f"cycle {cycle}: no dump line")
            continue
        compared += 1
        if dump[cycle][1] != word:
            errors.append(f"cycle {cycle}: spec_data {dump[cycle][1]} expected {word:015x}")
    for cycle in expect["quiet"]:
        if cycle in dump and dump[cycle][1] != 0:
            errors.append(f"cycle {cycle}: spec_data {dump[cycle][1]} on a quiet cycle")

    for line in errors[:20]:
        print("MISMATCH", line)
    if errors:
        print(f"FAIL: {len(errors)} mismatches")
        return 1
    print(f"PASS: {expect['blocks']} blocks, {expect['entries']} in F0, {compared} spectrum words, "
          f"{len(block_cycles)} frame_block pulses, {len(pulse_cycles)} drop pulses")
    return 0


PROFILES = {
    "random": {"gaps": [0.0, 0.0, 0.05, 0.3], "early": 0.08, "idle": 0.3, "full_scale": 0.02,
               "stop": (40, 44)},
    "full_rate": {"gaps": [0.0], "early": 0.0, "idle": 0.0, "full_scale": 0.05,
                  "stop": (30, 33)},
    "reset": {"gaps": [0.0, 0.0, 0.05], "early": 0.05, "idle": 0.2, "full_scale": 0.02,
              "stop": (0, 0), "reset_frame": 40},
}


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("folder")
    gen.add_argument("--pkg", required=True)
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--frames", type=int, default=120)
    gen.add_argument("--profile", choices=sorted(PROFILES), default="random")
    chk = sub.add_parser("check")
    chk.add_argument("folder")
    args = parser.parse_args()

    if args.command == "check":
        folder = Path(args.folder)
        return check(folder / "expect.json", folder / "dump.txt")

    pkg = sn.parse_pkg(args.pkg)
    frame_cycles = pkg["FRAME_CYCLES"]
    rng = random.Random(args.seed)
    stream, segments = make_stimulus(rng, args.frames, frame_cycles, PROFILES[args.profile])
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_stimulus(folder / "stim.hex", stream, segments, frame_cycles)
    expect = expected_ports(stream, segments, frame_cycles, pkg)
    (folder / "expect.json").write_text(json.dumps(expect))
    print(f"{args.profile}: {len(stream)} cycles, {expect['blocks']} blocks, "
          f"{expect['entries']} enter F0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
