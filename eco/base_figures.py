#!/usr/bin/env python3
"""Figures of a base build that must repeat exactly: the stage reports and the final layout's digests."""
import hashlib
import re
import sys
from pathlib import Path

REPORTS = [
    "2_floorplan.rpt", "3_scan.rpt", "5_place.rpt", "6_stitch.rpt",
    "7_cts.rpt", "7_cts_tree.rpt", "8_global_route.rpt", "8_global_route_memory_leads.rpt",
    "8_route.rpt", "9_eco_pass1.rpt", "9_eco_pass2.rpt", "9_eco.rpt",
]
DIGESTS = ["final.def", "final.v", "scan_chains.txt"]

# Stage times differ from run to run
TIME = re.compile(r"\b\d+(\.\d+)? min\b")


def figures(flow_dir):
    lines = []
    for name in REPORTS:
        path = flow_dir / "reports" / name
        if not path.is_file():
            sys.exit(f"base_figures: {path} is missing")
        for line in path.read_text().splitlines():
            lines.append(f"{name}: {TIME.sub('<time>', line)}")
    for name in DIGESTS:
        path = flow_dir / name
        if not path.is_file():
            sys.exit(f"base_figures: {path} is missing")
        lines.append(f"{name}: sha256 {hashlib.sha256(path.read_bytes()).hexdigest()}")
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: base_figures.py FLOW_DIR")
    print("\n".join(figures(Path(sys.argv[1]))))


if __name__ == "__main__":
    main()
