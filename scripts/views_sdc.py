#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

# A source of a file beside the SDC is inlined. Other sources (the sign-off
# file for the mean clock arrival) stay as they are.
LOCAL_SOURCE = re.compile(r"^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
KEPT_SOURCES = {"/opt/signoff/sdc.tcl"}


def flatten(path, seen):
    if path in seen:
        sys.exit(f"{path} sources itself")
    lines = [f"# FROM {path}"]
    for line in path.read_text().splitlines():
        local = LOCAL_SOURCE.match(line)
        if local:
            lines += flatten(path.parent / local.group(1), seen | {path})
            lines.append(f"# BACK IN {path}")
        elif re.match(r"^\s*source\b", line) and line.split()[1] not in KEPT_SOURCES:
            sys.exit(f"{path}: cannot inline '{line.strip()}'")
        elif "[info script]" in line:
            sys.exit(f"{path}: '{line.strip()}' needs the file's own folder")
        else:
            lines.append(line)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("out_dir")
args = parser.parse_args()

config = tomllib.loads(Path(args.config).read_text())
modes = config.get("mode", [])
if not modes:
    sys.exit(f"{args.config} names no [[mode]]")

for mode in modes:
    sources = [Path(sdc) for sdc in mode["sdc"]]
    lines = [f"# Mode {mode['name']} as signed off ({', '.join(map(str, sources))}),"
             f" flattened by scripts/views_sdc.py (make views)."]
    for sdc in sources:
        lines += flatten(sdc, set())
    target = Path(args.out_dir) / f"sva_{mode['name']}.sdc"
    target.write_text("\n".join(lines) + "\n")
    print(f"{target}: {len(lines)} lines from {len(sources)} files")
