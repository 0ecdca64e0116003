#!/usr/bin/env python3
import argparse
import sys
import tomllib

parser = argparse.ArgumentParser(description="Print the SDC files that one mode of a sign-off configuration reads, in order.")
parser.add_argument("config")
parser.add_argument("mode")
arguments = parser.parse_args()

try:
    with open(arguments.config, "rb") as stream:
        configuration = tomllib.load(stream)
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"mode_sdc: cannot read {arguments.config}: {error}")

found = [mode.get("sdc") for mode in configuration.get("mode", []) if mode.get("name") == arguments.mode]
if len(found) != 1:
    sys.exit(f"mode_sdc: {arguments.config} has {len(found)} modes named {arguments.mode}, not one")
files = [found[0]] if isinstance(found[0], str) else found[0]
if not files or not all(isinstance(name, str) for name in files):
    sys.exit(f"mode_sdc: mode {arguments.mode} of {arguments.config} lists no SDC files")
print(" ".join(files))
