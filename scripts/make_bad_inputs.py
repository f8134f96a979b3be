#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import read_netlist


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"instance {name} not found")
    return start, text.index(";", start)


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()]+)\)", f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"{name} has no single .{pin} connection")
    return text[:start] + changed + text[end:]


def scan_enable(arguments):
    # One flop halfway down chain 3 captures D in shift.
    with open(arguments.chains) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    name = next(row[2] for row in rows if row[0] == "3" and row[1] == "400").replace("\\", "")
    with open(arguments.input) as handle:
        text = handle.read()
    with open(arguments.output, "w") as handle:
        handle.write(reconnect(text, name, "SE", "1'b0"))
    print(f"{name}: SE tied low")


def reset(arguments):
    # The flop behind bist_done feeds its own QN back to D, so reset no longer reaches it.
    netlist = read_netlist(arguments.input, top="sva")
    net = netlist.net("bist_done")
    flop = None
    for _ in range(8):
        driver = next(inst for inst in netlist.instances.values()
                      if any(value == net for pin, value in inst.pins.items() if pin in ("Y", "QN", "Q")))
        if driver.cell.startswith(("DFF", "SDFH")):
            flop = driver
            break
        net = netlist.net(driver.pins["A"])
    if flop is None:
        sys.exit("no flop found behind bist_done")
    with open(arguments.input) as handle:
        text = handle.read()
    with open(arguments.output, "w") as handle:
        handle.write(reconnect(text, flop.name, "D", escape(flop.pins["QN"])))
    print(f"{flop.name}: D fed from its own QN")


def slvt(arguments):
    # Every third standard cell becomes its SLVT twin.
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return match.group(1) + ("SL" if count % 3 == 0 else match.group(2)) + match.group(3)

    with open(arguments.input) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*\w+_ASAP7_75t_)(L|R)(\s)", swap, text, flags=re.M)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"{count // 3} of {count} cells made SLVT")


def sram(arguments):
    # Triple the late delay of the transpose macros.
    with open(arguments.output, "w") as handle:
        handle.write(f"source {arguments.input}\n")
        handle.write("set_timing_derate -late -cell_delay 3.0 [get_lib_cells */fakeram_256x128]\n")
    print(f"{arguments.output}: transpose macros derated by 3")


TREE_DELAY = """read_db {@INPUT@}
set block [ord::get_db_block]
set flop [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_bist.select_q$_*}]
if {$flop eq ""} {
  puts "no BIST select flop in @INPUT@"
  exit 1
}
set flop [$block findInst $flop]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set i 0} {$i < @COUNT@} {incr i} {
  set buffer [odb::dbInst_create $block $master tree_negative_buffer_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block tree_negative_net_$i]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
write_db [file rootname [info script]].odb
puts "[$flop getName]/CLK behind @COUNT@ BUFx2 buffers"
"""


def tree(arguments):
    # The BIST select flop's clock pin goes behind 16 BUFx2, about 370 ps at SS.
    # The buffers overlap the flop and their nets have no parasitics.
    with open(arguments.output, "w") as handle:
        handle.write(TREE_DELAY.replace("@INPUT@", arguments.input).replace("@COUNT@", "16"))
    print(f"{arguments.output}: writes {os.path.splitext(arguments.output)[0]}.odb when run in openroad")


def escape(net):
    return "\\" + net + " " if re.search(r"[^\w]", net) else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("scan", "reset", "slvt", "sram", "tree"))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--chains")
    arguments = parser.parse_args()
    {"scan": scan_enable, "reset": reset, "slvt": slvt, "sram": sram, "tree": tree}[arguments.kind](arguments)


if __name__ == "__main__":
    main()
