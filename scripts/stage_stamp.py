#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys
import time
from pathlib import Path

# ORFS RESULTS BY STAGE
# Listed in the order that ORFS writes them, which is the order its date rules expect.
OUTPUTS = {
    "synth": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc"],
    "floorplan": ["1_synth.odb", "1_synth.sdc", "2_1_floorplan.odb", "2_1_floorplan.sdc",
                  "2_2_floorplan_macro.odb", "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb",
                  "2_floorplan.odb", "2_floorplan.sdc"],
    "global_place": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb"],
    "resize": ["3_4_place_resized.odb"],
    "detail_place": ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
    "cts": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
    "route": ["5_1_grt.odb", "5_1_grt.sdc", "5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
    "repair": ["5_4_repaired.odb", "5_4_repaired.sdc", "5_4_repaired.tcl", "6_1_fill.odb", "6_1_fill.sdc",
               "6_final.sdc"],
    "final": ["logs/6_report.log", "6_final.odb", "6_final.def", "6_final.v", "6_final.spef",
              "objects/klayout_tech.lef", "objects/klayout.lyt", "6_1_merged.gds", "6_final.gds"],
}

# GDS records that carry the time of writing (BGNLIB, BGNSTR)
GDS_DATED = (0x0102, 0x0502)


class MissingInput(Exception):
    pass


def gds_digest(path, digest):
    # A view GDS is written again with new dates whenever the views are, so the
    # dates are left out and only the layout is compared.
    data = Path(path).read_bytes()
    view = memoryview(data)
    start = 0
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        if length < 4:
            break
        if (data[position + 2] << 8) | data[position + 3] in GDS_DATED:
            digest.update(view[start:position + 4])
            start = position + length
        position += length
    digest.update(view[start:])


def file_digest(path):
    digest = hashlib.sha256()
    if path.suffix == ".gds":
        gds_digest(path, digest)
    else:
        with open(path, "rb") as handle:
            while chunk := handle.read(1 << 20):
                digest.update(chunk)
    return digest.hexdigest()


def input_entries(item):
    # NAME=VALUE is a setting, a folder stands for every file under it.
    if "=" in item:
        return [(item, hashlib.sha256(item.encode()).hexdigest(), 0)]
    path = Path(item)
    if path.is_file():
        return [(item, file_digest(path), path.stat().st_mtime_ns)]
    if path.is_dir():
        files = sorted(file for file in path.rglob("*")
                       if file.is_file() and "__pycache__" not in file.parts)
        if files:
            return [(str(file), file_digest(file), file.stat().st_mtime_ns) for file in files]
    raise MissingInput(item)


class Level:
    def __init__(self, work, name):
        self.name = name
        self.stamps = work / "stamps"
        self.folders = {kind: work / kind / "asap7" / name / "base" for kind in ("results", "logs", "objects")}

    def outputs(self, stage):
        paths = []
        for name in OUTPUTS[stage]:
            kind, _, file = name.rpartition("/")
            paths.append(self.folders[kind or "results"] / file)
        return paths

    def read_stamp(self, stage):
        path = self.stamps / stage
        if not path.exists():
            return None
        lines = path.read_text().splitlines()
        return lines[0], dict(line.split("  ", 1)[::-1] for line in lines[1:])

    def write_stamp(self, stage, stage_digest, entries):
        self.stamps.mkdir(parents=True, exist_ok=True)
        text = stage_digest + "\n" + "".join(f"{digest}  {name}\n" for name, digest, _ in entries)
        temporary = self.stamps / f".{stage}.new"
        temporary.write_text(text)
        temporary.replace(self.stamps / stage)

    def drop_stamp(self, stage):
        (self.stamps / stage).unlink(missing_ok=True)


def main():
    parser = argparse.ArgumentParser(description="Keep or drop a level's ORFS results by the content of their inputs.")
    parser.add_argument("work", type=Path, help="the level's WORK_HOME")
    parser.add_argument("level")
    parser.add_argument("--upto", required=True, help="last stage that the caller will build")
    parser.add_argument("--stage", nargs="+", action="append", required=True, metavar=("NAME", "INPUT"),
                        help="a stage and its inputs, in flow order")
    parser.add_argument("--digest", action="store_true",
                        help="print the digest of the stages up to --upto, and leave the work folder alone")
    arguments = parser.parse_args()

    level = Level(arguments.work, arguments.level)
    stages = [stage[0] for stage in arguments.stage]
    for stage in stages:
        if stage not in OUTPUTS:
            sys.exit(f"stage_stamp: {stage} is not a stage ({', '.join(OUTPUTS)})")
    if arguments.upto not in stages:
        sys.exit(f"stage_stamp: --upto {arguments.upto} is not among the stages given")
    last = stages.index(arguments.upto)

    chain = ""
    previous_outputs = []
    first_rerun = None
    kept = []
    rerun = False
    for index, (stage, *inputs) in enumerate(arguments.stage):
        if index > last:
            # The caller does not build these now. Once an earlier stage runs
            # again their stamps go, so that their old results are not kept.
            if rerun:
                level.drop_stamp(stage)
            continue

        entries = []
        for item in inputs:
            try:
                entries += input_entries(item)
            except MissingInput:
                sys.exit(f"stage_stamp: {level.name} {stage}: input {item} is missing")
        stage_hash = hashlib.sha256(f"{chain}\n{stage}\n".encode())
        for name, digest, _ in entries:
            stage_hash.update(f"{digest}  {name}\n".encode())
        stage_digest = stage_hash.hexdigest()

        # Each stage's digest holds the one before it, so the last one stands for them all.
        if arguments.digest:
            if index == last:
                print(stage_digest)
                return
            chain = stage_digest
            continue

        outputs = level.outputs(stage)
        complete = all(path.exists() for path in outputs)
        stamp = level.read_stamp(stage)
        reason = None
        if rerun:
            reason = "an earlier stage runs again"
        elif not complete:
            reason = "results are missing"
        elif stamp is None:
            # Results from before the stamps are kept when the stage's first result
            # is newer than its inputs and than the last result of the stage
            # before, as ORFS would judge them. A stamp is written for them.
            newest_input = max([mtime for _, _, mtime in entries]
                               + [path.stat().st_mtime_ns for path in previous_outputs[-1:]], default=0)
            if outputs[0].stat().st_mtime_ns < newest_input:
                reason = "no stamp, and results are older than their inputs"
            else:
                print(f"{level.name}: {stage} has no stamp, and its results are newer than its inputs, so they are kept")
        elif stamp[0] != stage_digest:
            names = {name for name, _, _ in entries}
            changed = [name for name, digest, _ in entries if stamp[1].get(name) != digest]
            changed += [name for name in stamp[1] if name not in names]
            changed = [name.split("=")[0] for name in changed]
            reason = (", ".join(changed[:4]) + (" and more" if len(changed) > 4 else "") + " changed"
                      if changed else "an earlier stage changed")

        if reason:
            if not rerun:
                first_rerun = f"{level.name}: {reason}, so ORFS runs again from {stage}"
            rerun = True
            for path in outputs:
                path.unlink(missing_ok=True)
        else:
            kept += outputs
        level.write_stamp(stage, stage_digest, entries)
        chain = stage_digest
        previous_outputs = outputs

    # Results that are kept get new dates in flow order, so that ORFS's date
    # rules see them newer than a checkout laid out after them.
    start = time.time_ns() - 1000 * len(kept)
    for offset, path in enumerate(kept):
        moment = start + 1000 * offset
        os.utime(path, ns=(moment, moment))
    kept_stages = [stage for stage in stages[:last + 1] if level.outputs(stage)[0] in kept]
    if kept_stages:
        print(f"{level.name}: {', '.join(kept_stages)} up to date by content")
    if first_rerun:
        print(first_rerun)


if __name__ == "__main__":
    main()
