#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_VTS = ("LVT", "RVT", "SLVT")
TESTBENCH = ROOT / "tests/scan/scan_shift_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tests/scan/clock_gate_model.v"
ARRAY_MODELS = sorted((ROOT / "rtl/macros").glob("fakeregfile_*.sv"))

PARTITIONS = ("svr_transform", "svr_bin_engine")
LEVELS = PARTITIONS + ("svr_slice",)
PARTITION_CHAINS = 4
ENGINES = 4
TOP_CHAINS = (20, 21)

# Flops that may stay off the chains: the reset synchronizers, which have an asynchronous reset.
UNCHAINED_FLOPS = r"DFFASRHQNx\d_ASAP7_75t_(L|R|SL)$"

HELD_HIGH = ("rst_n", "presetn", "scan_en", "test_mode")
CLOCKS = ("clk", "pclk")


class ScanError(Exception):
    pass


def results_dir(flow_build, level, variant="base"):
    return flow_build / level / "results/asap7" / level / variant


def count(value):
    return f"{value:,}"


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = set()
        self.top = None
        self.ports = []
        self.masters = {}
        self.scan_flops = set()
        self.other_flops = {}
        self.read()

    def read(self):
        instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
        port = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
        keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
        module = None
        with open(self.path) as text:
            for line in text:
                words = line.split(None, 2)
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1].split("(")[0]
                    self.modules.add(module)
                    if self.top is None:
                        self.top = module
                    continue
                if words[0] == "endmodule":
                    module = None
                    continue
                if module != self.top:
                    continue
                match = port.match(line)
                if match:
                    direction, msb, lsb, names = match.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
                    for name in names.split(","):
                        self.ports.append((name.strip(), direction, width))
                    continue
                match = instance.match(line)
                if not match or match.group(1) in keywords:
                    continue
                master, name, rest = match.groups()
                name = name.lstrip("\\")
                has_pins = not rest.lstrip().startswith(")")
                self.masters[master] = self.masters.get(master, False) or has_pins
                if re.match(r"SDF[HL]x", master):
                    self.scan_flops.add(name)
                elif re.match(r"(DFF|DHL|DLL)", master):
                    self.other_flops[master] = self.other_flops.get(master, 0) + 1
        if self.top is None:
            raise ScanError(f"{self.path}: no module")

    def port(self, name):
        for port_name, direction, width in self.ports:
            if port_name == name:
                return direction, width
        return None, None


def netlist_from_database(database, level, work, timeout):
    netlist = work / f"{level}_{database.stem}.v"
    if netlist.exists():
        netlist.unlink()
    script = work / f"{level}_write_verilog.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    log = work / f"{level}_write_verilog.log"
    run(["openroad", "-no_init", "-exit", str(script)], log, "openroad write_verilog", timeout)
    if not netlist.exists():
        raise ScanError(f"openroad wrote no netlist from {database}, see {log}")
    return netlist


def load_netlist(path, level, work, timeout):
    if not path.exists():
        raise ScanError(f"missing netlist {path}")
    if path.suffix == ".odb":
        path = netlist_from_database(path.resolve(), level, work, timeout)
    netlist = Netlist(path)
    if netlist.top != level:
        raise ScanError(f"{path} holds module {netlist.top}, not {level}")
    for master, number in netlist.other_flops.items():
        if not re.match(UNCHAINED_FLOPS, master):
            raise ScanError(f"{path} has {number} {master}, which have no scan input")
    return netlist


# CHAIN LISTS
def read_chains(path):
    if not path.exists():
        raise ScanError(f"missing chain list {path}")
    chains = {}
    with open(path, newline="") as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header != ["chain", "position", "instance", "qn_inverted"]:
            raise ScanError(f"{path}: header {header} is not chain,position,instance,qn_inverted")
        for line_number, row in enumerate(rows, start=2):
            if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit() or row[3] not in ("0", "1"):
                raise ScanError(f"{path}:{line_number}: cannot read {row}")
            chains.setdefault(int(row[0]), []).append((int(row[1]), row[2].replace("\\", ""), row[3] == "1"))

    # Every chain must list positions 0 to N-1 in order, and each flop's QN is
    # the complement of the scan input bit exactly when its position is even.
    for chain, flops in chains.items():
        for index, (position, name, inverted) in enumerate(flops):
            if position != index:
                raise ScanError(f"{path}: chain {chain} lists position {position} where {index} belongs")
            if inverted != (position % 2 == 0):
                raise ScanError(f"{path}: chain {chain} position {position} ({name}) lists qn_inverted {int(inverted)}, "
                                f"but {position + 1} inverting scan flops give {int(position % 2 == 0)}")
    return chains


def check_flops(netlist, chains, chains_path):
    listed = {}
    for chain, flops in chains.items():
        for position, name, inverted in flops:
            if name in listed:
                raise ScanError(f"{chains_path}: {name} is on chain {listed[name]} and chain {chain}")
            listed[name] = chain
    missing = sorted(set(listed) - netlist.scan_flops)
    if missing:
        raise ScanError(f"{chains_path} lists {len(missing)} flops that are not scan flops in {netlist.path}, "
                        f"such as {missing[0]}")
    unlisted = sorted(netlist.scan_flops - set(listed))
    if unlisted:
        raise ScanError(f"{netlist.path} has {len(unlisted)} scan flops on no chain of {chains_path}, "
                        f"such as {unlisted[0]}")


class Chain:
    def __init__(self, index, flops, source):
        self.index = index
        self.length = len(flops)
        self.inverted = flops[-1][2]
        self.source = source


def expect_chains(chains, numbers, chains_path):
    if sorted(chains) != sorted(numbers):
        raise ScanError(f"{chains_path} lists chains {sorted(chains)}, expected {sorted(numbers)}")


# CELL MODELS
def liberty_files():
    files = []
    for family in LIBERTY_FAMILIES:
        for vt in LIBERTY_VTS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise ScanError(f"no {family} {vt} TT Liberty file in {LIBERTY_DIR}")
            files.append(found[-1])
    return files


def write_cell_models(work, netlists):
    # Yosys turns every Liberty cell with a function into a Verilog model. The
    # clock gates have a state table instead, which yosys leaves out, so they
    # get the project's own model.
    cells = work / "cells.v"
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files())
    run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {cells}"], work / "yosys.log", "yosys read_liberty", 300)
    defined = set(re.findall(r"^module (\S+?)\(", cells.read_text(), re.MULTILINE))
    for path in ARRAY_MODELS:
        defined.update(re.findall(r"^module (\w+)", path.read_text(), re.MULTILINE))
    for netlist in netlists:
        defined.update(netlist.modules)

    masters = {}
    for netlist in netlists:
        for master, has_pins in netlist.masters.items():
            masters[master] = masters.get(master, False) or has_pins

    # Physical cells (taps, fillers, decaps) have no signal pins and get empty modules.
    template = CLOCK_GATE_MODEL.read_text()
    models = []
    for master in sorted(set(masters) - defined):
        if re.match(r"ICGx\w+_ASAP7_75t_(L|R|SL)$", master):
            models.append(template.replace("{{cell}}", master))
        elif not masters[master]:
            models.append(f"module {master};\nendmodule\n")
        else:
            raise ScanError(f"no model for cell {master}")
    extra = work / "models.v"
    extra.write_text("\n".join(models))
    return [cells, extra] + ARRAY_MODELS


# TESTBENCH
def write_testbench(work, netlist, chain_count, cycles):
    direction, width = netlist.port("scan_in")
    if direction != "input" or width != chain_count:
        raise ScanError(f"{netlist.path}: scan_in is {direction} [{width}], expected input [{chain_count}]")
    direction, width = netlist.port("scan_out")
    if direction != "output" or width != chain_count:
        raise ScanError(f"{netlist.path}: scan_out is {direction} [{width}], expected output [{chain_count}]")
    for name in ("clk", "scan_en"):
        if netlist.port(name)[0] != "input":
            raise ScanError(f"{netlist.path}: no input {name}")

    # Shift mode: scan_en and test_mode high, resets inactive, every other input low.
    connections = []
    for name, direction, width in netlist.ports:
        if name in CLOCKS or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    dut = f"  {netlist.top} dut (\n    " + ",\n    ".join(connections) + "\n  );"

    text = TESTBENCH.read_text()
    fields = {
        "chains": str(chain_count),
        "cycles": str(cycles),
        "dut": dut,
        "pattern_file": str(work / "pattern.txt"),
        "record_file": str(work / "record.txt"),
    }
    for key, value in fields.items():
        text = text.replace("{{" + key + "}}", value)
    unfilled = re.search(r"\{\{\w*\}\}", text)
    if unfilled:
        raise ScanError(f"{TESTBENCH}: unfilled field {unfilled.group(0)}")
    testbench = work / "scan_shift_tb.sv"
    testbench.write_text(text)
    return testbench


def write_pattern(work, chain_count, cycles, seed):
    generator = random.Random(seed)
    bits = [[generator.getrandbits(1) for cycle in range(cycles)] for chain in range(chain_count)]
    with open(work / "pattern.txt", "w") as text:
        for cycle in range(cycles):
            text.write("".join(str(bits[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    return bits


# TOOLS
def run(command, log, what, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise ScanError(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{what}: no result after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "".join(open(log, errors="replace").readlines()[-15:])
        raise ScanError(f"{what} failed (exit {result.returncode}), see {log}:\n{tail}")


def simulate(work, sources, testbench, hierarchy, seed, jobs, timeout):
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    record = work / "record.txt"
    if record.exists():
        record.unlink()

    # Flops start from random values, so that a broken chain cannot show a
    # pattern left over from reset.
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--top-module", "scan_shift_tb",
               "--Mdir", str(build), "-o", "scan_shift_sim", "-j", str(jobs),
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP"]

    # Each partition is verilated once as a block of its own, so that the four
    # engines share one model and the two partitions are verilated in parallel.
    if hierarchy:
        config = work / "hierarchy.vlt"
        config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in hierarchy))
        command += ["--hierarchical", str(config)]
    command += [str(path) for path in sources] + [str(testbench)]
    started = time.time()
    run(command, work / "verilator.log", "verilator", timeout)

    # One make of our own compiles the model. With Verilator's --build, the
    # top's make and the block make compiled the transform at the same time,
    # and gcc stopped with a bus error on their shared precompiled header.
    # The simulation is a few thousand cycles, so -O0 is enough.
    run(["make", "-j", str(jobs), "-C", str(build), "-f", "Vscan_shift_tb.mk", "OPT_FAST=-O0", "OPT_SLOW=-O0"],
        work / "build.log", "make", timeout)
    built = time.time()
    run([str(build / "scan_shift_sim"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
        work / "simulation.log", "simulation", timeout)
    finished = time.time()
    if not record.exists():
        raise ScanError(f"the simulation wrote no {record}")
    return record.read_text().split(), built - started, finished - built


# COMPARISON
def as_integer(bits):
    value = 0
    for cycle, bit in enumerate(bits):
        if bit == 1:
            value |= 1 << cycle
    return value


def explain(observed, known, patterns, cycles):
    # Search every chain's pattern at every length and both polarities for one
    # that matches the output over at least 64 cycles.
    full = (1 << cycles) - 1
    for delay in range(cycles - 64):
        window = known & (full >> delay << delay)
        for source, pattern in enumerate(patterns):
            expected = (pattern << delay) & full
            for inverted in (False, True):
                difference = (observed ^ expected ^ (full if inverted else 0)) & window
                if difference == 0:
                    polarity = "inverted" if inverted else "not inverted"
                    return f"the output is chain {source}'s input after {delay + 1} flops, {polarity}"
    return "the output matches no chain's input at any length"


def compare(record, chains, bits, cycles):
    if len(record) != cycles:
        raise ScanError(f"the simulation recorded {len(record)} cycles of {cycles}")
    chain_count = len(bits)
    patterns = [as_integer(chain_bits) for chain_bits in bits]
    failures = 0
    rows = []
    for chain in chains:
        observed = 0
        known = 0
        for cycle, line in enumerate(record):
            if len(line) != chain_count:
                raise ScanError(f"record line {cycle} has {len(line)} bits for {chain_count} chains")
            value = line[chain_count - 1 - chain.index]
            if value in "01":
                known |= 1 << cycle
                if value == "1":
                    observed |= 1 << cycle

        # Bit k enters on rising edge k and shows at scan_out after edge k + length - 1.
        delay = chain.length - 1
        full = (1 << cycles) - 1
        window = full >> delay << delay
        expected = (patterns[chain.index] << delay) & full
        if chain.inverted:
            expected ^= full
        checked = bin(window).count("1")
        wrong = bin(((observed ^ expected) & known | (window & ~known)) & window).count("1")
        if wrong:
            failures += 1
            first = next(cycle for cycle in range(delay, cycles)
                         if not (known >> cycle) & 1 or ((observed ^ expected) >> cycle) & 1)
            note = f"FAIL, {count(wrong)} bits wrong, first at cycle {first}, " + explain(observed, known, patterns, cycles)
        else:
            note = "pass"
        rows.append((chain.index, chain.length, "yes" if chain.inverted else "no", chain.source, checked, note))
    return rows, failures


# LEVELS
# Stepping B's netlist is the ECO's. The ECO keeps every flop and chain, so the
# chain lists are the base's, and a chain that it broke fails the flush. The
# derivative at M = 3 is a build of its own, whose results are in build/m3.
def gather(arguments, work):
    level = arguments.level
    variant = "eco" if arguments.revision == "b" else "base"
    netlist_path = arguments.netlist or results_dir(arguments.flow_build, level, variant) / "6_final.v"
    chains_path = arguments.chains or results_dir(arguments.flow_build, level) / "scan_chains.csv"
    top = load_netlist(netlist_path, level, work, arguments.timeout)
    top_chains = read_chains(chains_path)
    check_flops(top, top_chains, chains_path)

    if level in PARTITIONS:
        expect_chains(top_chains, range(PARTITION_CHAINS), chains_path)
        chains = [Chain(index, flops, f"{level} chain {index}") for index, flops in sorted(top_chains.items())]
        return top, [top], chains

    # The slice reads each partition's own netlist and chain list, because the
    # partitions are hardened blocks in the top netlist.
    expect_chains(top_chains, TOP_CHAINS, chains_path)
    chains = [Chain(index, flops, f"svr_slice chain {index}") for index, flops in sorted(top_chains.items())]
    netlists = [top]
    for partition in PARTITIONS:
        name = partition.split("_")[-1]
        results = results_dir(arguments.flow_build, partition)
        partition_netlist = (getattr(arguments, name + "_netlist")
                             or results_dir(arguments.flow_build, partition, variant) / "6_final.v")
        partition_chains_path = getattr(arguments, name + "_chains") or results / "scan_chains.csv"
        netlist = load_netlist(partition_netlist, partition, work, arguments.timeout)
        partition_chains = read_chains(partition_chains_path)
        check_flops(netlist, partition_chains, partition_chains_path)
        expect_chains(partition_chains, range(PARTITION_CHAINS), partition_chains_path)
        netlists.append(netlist)
        if partition == "svr_transform":
            for index in range(PARTITION_CHAINS):
                chains.append(Chain(index, partition_chains[index], f"u_transform chain {index}"))
        else:
            for engine in range(ENGINES):
                for index in range(PARTITION_CHAINS):
                    chains.append(Chain(4 * engine + 4 + index, partition_chains[index],
                                        f"u_engine_{engine} chain {index}"))
    chains.sort(key=lambda chain: chain.index)
    return top, netlists, chains


def main():
    parser = argparse.ArgumentParser(
        description="Shift a random pattern through every scan chain of a level's netlist in Verilator "
                    "and compare each scan output with its chain list.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--revision", choices=["a", "b", "m3"], default="a",
                        help="revision whose netlists are shifted, b from the ECO results, m3 from the derivative's")
    parser.add_argument("--flow-build", type=Path,
                        help="folder that holds each level's flow results, by default build (build/m3 for m3)")
    parser.add_argument("--netlist", type=Path, help="netlist (.v) or database (.odb) of the level, "
                        "by default its 6_final.v")
    parser.add_argument("--chains", type=Path, help="the level's scan_chains.csv")
    parser.add_argument("--transform-netlist", type=Path, help="svr_transform's netlist or database (slice only)")
    parser.add_argument("--transform-chains", type=Path, help="svr_transform's scan_chains.csv (slice only)")
    parser.add_argument("--engine-netlist", type=Path, help="svr_bin_engine's netlist or database (slice only)")
    parser.add_argument("--engine-chains", type=Path, help="svr_bin_engine's scan_chains.csv (slice only)")
    parser.add_argument("--work", type=Path, help="build folder, by default build/scan/<level>, "
                        "build/scan_b/<level> or build/scan_m3/<level>")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()

    if arguments.flow_build is None:
        arguments.flow_build = ROOT / ("build/m3" if arguments.revision == "m3" else "build")
    scan_build = {"a": "build/scan", "b": "build/scan_b", "m3": "build/scan_m3"}[arguments.revision]
    work = (arguments.work or ROOT / scan_build / arguments.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        for path in [TESTBENCH, CLOCK_GATE_MODEL] + ARRAY_MODELS:
            if not path.exists():
                raise ScanError(f"missing {path}")
        if not ARRAY_MODELS:
            raise ScanError("no array models in rtl/macros")
        top, netlists, chains = gather(arguments, work)
        sources = write_cell_models(work, netlists)

        # The pattern fills the longest chain and then shifts all of it out.
        longest = max(chain.length for chain in chains)
        cycles = 2 * longest + 16
        bits = write_pattern(work, len(chains), cycles, arguments.seed)
        testbench = write_testbench(work, top, len(chains), cycles)
        hierarchy = [netlist.top for netlist in netlists if netlist is not top]
        record, build_time, run_time = simulate(work, sources + [netlist.path for netlist in netlists], testbench,
                                                hierarchy, arguments.seed, arguments.jobs, arguments.timeout)
        rows, failures = compare(record, chains, bits, cycles)
    except ScanError as error:
        print(f"scan_shift {arguments.level}: FAIL, {error}")
        return 1

    stepping = {"a": "", "b": " (stepping B)", "m3": " (derivative at M = 3)"}[arguments.revision]
    print(f"scan_shift {arguments.level}{stepping}: {len(chains)} chains, {count(cycles)} shift cycles, "
          f"seed {arguments.seed}")
    for netlist in netlists:
        print(f"  netlist {netlist.path}")
    print(f"  {'chain':>5}  {'flops':>6}  {'inverted':>8}  {'source':<22}  {'bits checked':>12}  result")
    for index, length, inverted, source, checked, note in rows:
        print(f"  {index:>5}  {count(length):>6}  {inverted:>8}  {source:<22}  {count(checked):>12}  {note}")
    flops = sum(chain.length for chain in chains)
    print(f"  {count(flops)} flops on the chains, Verilator build {build_time:.0f} s, "
          f"simulation {run_time:.0f} s, total {time.time() - started:.0f} s")
    if failures:
        print(f"scan_shift {arguments.level}: FAIL, {failures} of {len(chains)} chains wrong")
        return 1
    print(f"scan_shift {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
