#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def swap_pins(source, target, first, second):
    text = Path(source).read_text()
    ports = {}
    for name in (first, second):
        found = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n    PORT\n(.*?)\n    END\n", text, re.S)
        if not found:
            sys.exit(f"{source}: no pin {name}")
        ports[name] = found
    # Replace the later one first, so that the earlier offsets still hold
    a, b = sorted(ports.values(), key=lambda match: match.start(1))
    text = text[:b.start(1)] + a.group(1) + text[b.end(1):]
    text = text[:a.start(1)] + b.group(1) + text[a.end(1):]
    Path(target).write_text(text)
    print(f"{target}: shapes of {first} and {second} exchanged")


def raise_setup(source, target, pin, amount):
    text = Path(source).read_text()
    block = re.search(rf'pin\("{re.escape(pin)}"\) \{{.*?timing_type : setup_rising;(.*?)\n      \}}', text, re.S)
    if not block:
        sys.exit(f"{source}: no setup arc on {pin}")

    def shifted(match):
        return f'values("{float(match.group(1)) + amount:.5f}")'

    body = re.sub(r'values\("([-0-9.]+)"\)', shifted, block.group(1))
    Path(target).write_text(text[:block.start(1)] + body + text[block.end(1):])
    print(f"{target}: setup of {pin} raised by {amount} ps")


kind = sys.argv[1]
if kind == "pins":
    swap_pins(*sys.argv[2:6])
elif kind == "setup":
    raise_setup(*sys.argv[2:5], float(sys.argv[5]))
else:
    sys.exit(f"unknown bad input {kind}")
