#!/usr/bin/env python3
import argparse
import csv
import hashlib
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


def final_database(level, revision):
    if revision == "m3":
        return pathlib.Path("build", "m3", level, "results", "asap7", level, "base", "6_final.odb")
    variant = "eco" if revision == "b" else "base"
    return pathlib.Path("build", level, "results", "asap7", level, variant, "6_final.odb")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_report(folder, level, database):
    """The level's sign-off report, once it is known to judge database as it is now."""
    path = folder / "report.json"
    if not path.is_file():
        raise CannotJudge(f"no {path}")
    report = json.loads(path.read_text())

    # A run records the sha256 of every file it read. The report is stale when
    # the database has been rebuilt since, or when it judged another one.
    if not database.is_file():
        raise CannotJudge(f"{level}: no database {database}")
    named = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    recorded = next(((name, digest) for name, digest in named.items()
                     if pathlib.Path(name).resolve() == database.resolve()), None)
    if recorded is None:
        raise CannotJudge(f"{level}: {path} was made on {', '.join(named) or 'no database'}, not on {database}")
    name, digest = recorded
    current = sha256(database)
    if digest != current:
        raise CannotJudge(f"{level}: {path} was made on {name} with sha256 {digest}, "
                          f"but {database} now has sha256 {current}")
    print(f"{level}: {path} was made on {database} as it is now (sha256 {current[:16]})")
    return report


def supply_volts(report, path):
    """The supply that the level's ir check measured against, from its figures."""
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
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=ODB",
                        help="database that LEVEL's report must have judged, by default its final one")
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
    databases = {level: final_database(level, arguments.revision) for level in set(PARTITIONS.values()) | {"svr_slice"}}
    for entry in arguments.database:
        level, _, database = entry.partition("=")
        if level not in databases or not database:
            parser.error(f"--database {entry} is not LEVEL=ODB")
        databases[level] = pathlib.Path(database)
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
        supply = supply_volts(read_report(folder, partition, databases[partition]), folder / "report.json")
        for rail in RAILS:
            instance, worst = max(drops(folder, rail, supply).items(), key=lambda entry: entry[1])
            inside[partition, rail] = worst
            judge(f"{partition} {rail}", worst, arguments.partition_limit, f"at {instance}, {supply:.3f} V supply")

    # TOP AND SUM
    # The top's drop is read at each partition's supply connection, and the
    # partition's worst drop adds to it.
    if arguments.level == "svr_slice":
        folder = root / ("svr_slice" + suffix)
        supply = supply_volts(read_report(folder, "svr_slice", databases["svr_slice"]), folder / "report.json")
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
