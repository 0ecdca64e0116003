#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import sys

PARTITIONS = {
    "u_engine_0": "svr_bin_engine",
    "u_engine_1": "svr_bin_engine",
    "u_engine_2": "svr_bin_engine",
    "u_engine_3": "svr_bin_engine",
    "u_transform": "svr_transform",
}
RAILS = ("VDD", "VSS")


class CannotJudge(Exception):
    pass


def supply_volts(folder):
    """The supply that the level's ir check measured against, from its figures."""
    path = folder / "report.json"
    if not path.is_file():
        raise CannotJudge(f"no {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotJudge(f"{path} has no ir check (a run with --only or --early?)")
    for rail in RAILS:
        item = next((item for item in check.get("items", []) if item.get("name") == f"drop/{rail}"), None)
        if item is None or item.get("status") not in ("pass", "fail"):
            raise CannotJudge(f"{path} has no measured drop for {rail}")
    figures = report.get("figures", {})
    percent, millivolts = figures.get("ir_drop_pct"), figures.get("ir_drop_mv")
    if not percent or not millivolts:
        raise CannotJudge(f"{path} lacks the figures ir_drop_pct and ir_drop_mv")
    return millivolts / percent / 10.0


def drops(folder, rail, supply):
    """{instance: worst drop in % of the supply} from one rail's voltage file."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise CannotJudge(f"no {path}")
    worst = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                voltage = float(row["Voltage"])
                instance = row["Instance"].replace("\\", "")
            except (KeyError, TypeError, ValueError):
                raise CannotJudge(f"{path} has a row that cannot be read: {row}")
            drop = supply - voltage if rail == "VDD" else voltage
            worst[instance] = max(worst.get(instance, drop), drop)
    if not worst:
        raise CannotJudge(f"{path} holds no voltages")
    return {instance: 100.0 * drop / supply for instance, drop in worst.items()}


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each level against its share of the budget.")
    parser.add_argument("level", choices=["svr_bin_engine", "svr_transform", "svr_slice"])
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--revision", choices=["a", "b", "m3"], default="a",
                        help="revision whose runs are read, b and m3 from the folders named LEVEL_b and LEVEL_m3")
    parser.add_argument("--partition-limit", type=float, default=1.0, help="share inside a partition, %%")
    parser.add_argument("--top-limit", type=float, default=2.0, help="share in the top, %%")
    parser.add_argument("--total-limit", type=float, default=3.0, help="specification's limit, %%")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.signoff)
    suffix = {"a": "", "b": "_b", "m3": "_m3"}[arguments.revision]
    if arguments.revision == "b":
        print(f"stepping B: the sign-off runs in {root}/LEVEL_b")
    elif arguments.revision == "m3":
        print(f"derivative at M = 3: the sign-off runs in {root}/LEVEL_m3")
    failures = 0

    def judge(label, value, limit, where):
        nonlocal failures
        ok = value <= limit
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} ir_split {label}: {value:.3f}%, limit {limit:g}% ({where})")

    # PARTITIONS
    # A partition's drop runs from its own supply pins to its worst cell.
    if arguments.level == "svr_slice":
        partitions = sorted(set(PARTITIONS.values()))
    else:
        partitions = [arguments.level]
    inside = {}
    for partition in partitions:
        folder = root / (partition + suffix)
        supply = supply_volts(folder)
        for rail in RAILS:
            instance, worst = max(drops(folder, rail, supply).items(), key=lambda entry: entry[1])
            inside[partition, rail] = worst
            judge(f"{partition} {rail}", worst, arguments.partition_limit, f"at {instance}, {supply:.3f} V supply")

    # TOP AND SUM
    # The top's drop is read at each partition's supply connection, and the
    # partition's worst drop adds to it.
    if arguments.level == "svr_slice":
        folder = root / ("svr_slice" + suffix)
        supply = supply_volts(folder)
        for rail in RAILS:
            top = drops(folder, rail, supply)
            for instance, partition in PARTITIONS.items():
                if instance not in top:
                    raise CannotJudge(f"{folder}/ir/{rail}.voltage.csv has no voltage at {instance}")
                judge(f"top {rail} at {instance}", top[instance], arguments.top_limit, f"{supply:.3f} V supply")
                judge(f"sum {rail} through {instance}", top[instance] + inside[partition, rail],
                      arguments.total_limit, f"top {top[instance]:.3f}% and {partition} {inside[partition, rail]:.3f}%")

    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotJudge as error:
        print(f"FAIL ir_split: {error}")
        sys.exit(1)
