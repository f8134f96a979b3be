#!/usr/bin/env python3
import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()

start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
pins = text[start:end]

place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
blocks = re.split(r"(?=\n\s*- )", pins)
found = {}
for number, block in enumerate(blocks):
    head = re.match(r"\n\s*- (\S+)", block)
    if head and head.group(1).replace("\\", "") in (first, second):
        found[head.group(1).replace("\\", "")] = number

if len(found) != 2:
    sys.exit(f"pins not found in {source}: {first} {second}")

a, b = found[first], found[second]
place_a = place.search(blocks[a]).group(0)
place_b = place.search(blocks[b]).group(0)
blocks[a] = blocks[a].replace(place_a, place_b)
blocks[b] = blocks[b].replace(place_b, place_a)

open(target, "w").write(text[:start] + "".join(blocks) + text[end:])
print(f"{target}: {first} and {second} exchanged")
