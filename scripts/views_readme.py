#!/usr/bin/env python3
import hashlib
import os
import re
import sys
from collections import Counter
from pathlib import Path

views = Path(sys.argv[1])
flow = Path(os.environ.get("FLOW_BUILD", "build/flow"))


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


# LEF
lef = (views / "sva.lef").read_text()
size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef).groups()
pins = re.findall(r"\n  PIN (\S+)\n(?:.*\n)*?    USE (\w+) ;", lef)
signal = [name for name, use in pins if use == "SIGNAL"]
supplies = {name: sorted(set(re.findall(r"LAYER (\w+) ;", re.search(rf"\n  PIN {name}\n(.*?)\n  END {name}\n", lef, re.S).group(1))))
            for name, use in pins if use in ("POWER", "GROUND")}
obstructed = re.findall(r"LAYER (\w+) ;", lef[lef.index("\n  OBS\n"):])

# LIBERTY
corners = []
for corner in ("ss", "tt", "ff"):
    text = (views / f"sva_{corner}.lib").read_text()
    arcs = Counter(re.findall(r"timing_type : (\w+);", text))
    comment = re.search(r'comment : "([^"]*)";', text).group(1)
    corners.append((corner, arcs, comment))

# SCAN CHAINS
chains = [line.split() for line in (views / "sva_scan_chains.txt").read_text().splitlines() if line.startswith("chain ")]
lengths = [int(chain[4]) for chain in chains]
latches = len(re.findall(r"^\d+ - lockup ", (views / "sva_scan_chains.txt").read_text(), re.M))

# SDC
sdcs = sorted(views.glob("sva_*.sdc"))

# TIMES
times = (views / "times.txt").read_text().splitlines() if (views / "times.txt").exists() else []

supply_text = ", ".join(f"{name} on {'/'.join(layers)}" for name, layers in supplies.items())

lines = [
    "# sva hand-off views",
    "",
    f"Built by `make views` from `{flow}/final.odb` (md5 {digest(flow / 'final.odb')}),"
    f" with `final.v`, `final.spef`, `final.gds` and `scan_chains.txt` of the same folder.",
    "",
    "| File | Contents |",
    "|---|---|",
    "| sva.gds | copy of final.gds; the memories are named black boxes |",
    "| sva.v | the scan-inserted final netlist |",
    f"| sva_scan_chains.txt | {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all,"
    f" {latches} lockup latch{'es' if latches != 1 else ''}, walked from the scan_in ports |",
    f"| sva.lef | {size[0]} x {size[1]} um, {len(signal)} signal pins,"
    f" {supply_text},"
    f" obstructions on {', '.join(obstructed)} |",
]
for corner, arcs, comment in corners:
    counts = ", ".join(f"{count} {kind}" for kind, count in sorted(arcs.items()))
    lines.append(f"| sva_{corner}.lib | {counts} |")
lines.append("| sva_ss.spef, sva_tt.spef, sva_ff.spef | one extraction with the kit's only set of rules, under three names |")
lines.append("| reference_ss.txt, reference_tt.txt, reference_ff.txt | the register that sign-off's budgets count from,"
             " and the clock ports' transition under sign-off's driving cell, for each corner |")
for sdc in sdcs:
    lines.append(f"| {sdc.name} | {sdc.read_text().splitlines()[0].lstrip('# ')} |")

lines += ["", "## Timing views", ""]
lines.append("Each Liberty file says in its comment how it was made. The comments of this build:")
lines.append("")
for corner, arcs, comment in corners:
    lines.append(f"- {corner.upper()}: {comment}")

if times:
    lines += ["", "## Steps", "", "| Step | Wall time |", "|---|---|"]
    lines += [f"| {step} | {' '.join(rest)} |" for step, *rest in (line.split() for line in times)]

(views / "README.md").write_text("\n".join(lines) + "\n")
print(f"{views / 'README.md'} written")
