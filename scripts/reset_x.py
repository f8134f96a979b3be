#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import (CheckError, cell_ports, finish, read_netlist, run, write_cell_models,
                         write_memory_models, write_physical_stubs)

CORE_OUTPUTS = ("in_ready", "out_valid", "out_eol", "out_eot", "bist_done", "bist_fail")
RING_OUTPUTS = ("ring_out_valid", "ring_out_frame")
LOW_IN_RESET = ("in_ready", "out_valid")

CLK_PERIOD = 0.889           # ns
RING_PERIOD = 10.0
RING_OFFSET = 1.3            # ns, first ring_clk rise after the first clk rise
RESET_EDGES = 4              # minimum reset length in edges of its own clock

# The synchronizer asserts the domain reset after two edges and the
# registers take it at the third. It releases two edges after the pin.
FIRST_KNOWN = 3
LAST_IN_RESET = RESET_EDGES + 2
CORE_CYCLES = 2000


def write_testbench(work, netlist):
    inputs = sorted(set(name.split("[")[0] for name in netlist.inputs))
    outputs = sorted(set(name.split("[")[0] for name in netlist.outputs))
    missing = [name for name in CORE_OUTPUTS + RING_OUTPUTS + ("clk", "ring_clk", "rst_n", "ring_rst_n")
               if name not in inputs + outputs]
    if missing:
        raise CheckError(f"netlist lacks ports {missing}")
    driven = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "rst_n", "ring_rst_n": "ring_rst_n",
              "out_ready": "1'b1"}
    connections = [f"    .{name}({driven.get(name, chr(39) + '0')})" for name in inputs]
    connections += [f"    .{name}({name if name in CORE_OUTPUTS + RING_OUTPUTS else ''})" for name in outputs]
    wires = "\n".join(f"  wire {name};" for name in CORE_OUTPUTS + RING_OUTPUTS)
    ring_cycles = int(CORE_CYCLES * CLK_PERIOD / RING_PERIOD)
    text = f"""`timescale 1ns/100fs
module reset_x_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  integer clk_edges = 0;
  integer ring_edges = 0;
  integer log;
{wires}

  always #{CLK_PERIOD / 2:.4f} clk = ~clk;
  initial begin
    #{RING_OFFSET};
    forever begin
      ring_clk = 1'b1;
      #{RING_PERIOD / 2};
      ring_clk = 1'b0;
      #{RING_PERIOD / 2};
    end
  end

  {netlist.module} dut (
{("," + chr(10)).join(connections)}
  );

  // RESETS
  // Both pins fall together at time 0 and each rises at the falling edge
  // after its own clock's fourth rising edge.
  always @(posedge clk) clk_edges = clk_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;
  always @(negedge clk) if (clk_edges == {RESET_EDGES}) rst_n = 1'b1;
  always @(negedge ring_clk) if (ring_edges == {RESET_EDGES}) ring_rst_n = 1'b1;

  // SAMPLES
  // Taken at falling edges, where zero-delay logic has settled
  always @(negedge clk)
    $fdisplay(log, "core %0d %b%b%b%b%b%b", clk_edges, {", ".join(CORE_OUTPUTS)});
  always @(negedge ring_clk)
    $fdisplay(log, "ring %0d %b%b", ring_edges, {", ".join(RING_OUTPUTS)});

  initial begin
    log = $fopen("reset_x.txt", "w");
    $dumpfile("reset_x.vcd");
    $dumpvars(1, dut);
    wait (clk_edges == {CORE_CYCLES} && ring_edges >= {ring_cycles});
    @(negedge clk);
    $fclose(log);
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "reset_x_tb.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)

    failures = []
    try:
        os.makedirs(arguments.work, exist_ok=True)
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"{arguments.netlist} does not exist")
        cells = write_cell_models(arguments.work)
        memories = write_memory_models(arguments.work)
        ports = cell_ports(cells)
        for path in memories:
            ports.update(cell_ports(path))
        netlist = read_netlist(arguments.netlist, top="sva")
        stubs = write_physical_stubs(arguments.work, netlist, ports)
        bench = write_testbench(arguments.work, netlist)

        image = os.path.join(arguments.work, "reset_x.vvp")
        with open(os.path.join(arguments.work, "iverilog.log"), "w") as log:
            run(["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", bench,
                 os.path.abspath(arguments.netlist), cells, stubs, *memories], stdout=log, stderr=subprocess.STDOUT)
        with open(os.path.join(arguments.work, "vvp.log"), "w") as log:
            run(["vvp", "-n", image], cwd=arguments.work, stdout=log, stderr=subprocess.STDOUT)

        samples = {"core": [], "ring": []}
        with open(os.path.join(arguments.work, "reset_x.txt")) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 3 or fields[0] not in samples:
                    raise CheckError(f"unread sample line: {line.strip()}")
                samples[fields[0]].append((int(fields[1]), fields[2]))
        unknown = judge(samples, failures)
        if unknown:
            waves = read_waves(os.path.join(arguments.work, "reset_x.vcd"))
            for name, time in unknown:
                roots = x_sources(netlist, ports, waves, name, time)
                print(f"{name}: X cone holds {len(roots)} registers or pins never known since time 0, "
                      f"{', '.join(f'{group} ({count})' for group, count in group_names(roots)[:8])}")
    except CheckError as error:
        failures.append(str(error))
    finish("reset_x", failures,
           f"control outputs known from edge {FIRST_KNOWN} of each clock after reset to clk edge {CORE_CYCLES}")


def judge(samples, failures):
    traced = []
    for domain, names in (("core", CORE_OUTPUTS), ("ring", RING_OUTPUTS)):
        rows = samples[domain]
        if not rows or rows[-1][0] < LAST_IN_RESET + 10:
            failures.append(f"{domain}: the simulation stopped at edge {rows[-1][0] if rows else 0}")
            continue
        for index, name in enumerate(names):
            edges = [edge for edge, values in rows if edge >= FIRST_KNOWN and values[index] not in "01"]
            if edges:
                failures.append(f"{name} unknown after {len(edges)} {domain} edges, "
                                f"from edge {edges[0]} (value {dict(rows)[edges[0]][index]}) to {edges[-1]}")
                traced.append((name, sample_time(domain, edges[0])))
            if name in LOW_IN_RESET:
                high = [edge for edge, values in rows if FIRST_KNOWN <= edge <= LAST_IN_RESET and values[index] != "0"]
                if high:
                    failures.append(f"{name} not 0 in reset at clk edges {high}")
            final = rows[-1][1][index]
            print(f"{name}: value at {domain} edge {rows[-1][0]} is {final}, first known at edge "
                  f"{next((edge for edge, values in rows if values[index] in '01'), 'never')}")
    return traced


# X SOURCES
TICKS = 10000                # VCD ticks of 100 fs in a ns


def sample_time(domain, edge):
    if domain == "core":
        return round(edge * CLK_PERIOD * TICKS)
    return round((RING_OFFSET + (edge - 1) * RING_PERIOD + RING_PERIOD / 2) * TICKS)


def read_waves(path):
    codes = {}
    changes = {}
    time = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("$var"):
                fields = line.split()
                codes[fields[4].lstrip("\\")] = (fields[3], int(fields[2]))
            elif line.startswith("#"):
                time = int(line[1:])
            elif line[0] in "01xz":
                changes.setdefault(line[1:].strip(), []).append((time, line[0]))
            elif line[0] == "b":
                value, code = line[1:].split()
                changes.setdefault(code, []).append((time, value))
    return codes, changes


def value_at(waves, net, time):
    codes, changes = waves
    bit = None
    if net not in codes and net.endswith("]"):
        net, bit = net[:-1].rsplit("[", 1)
        bit = int(bit)
    if net not in codes:
        return None
    code, width = codes[net]
    value = "x"
    for when, seen in changes.get(code, []):
        if when > time:
            break
        value = seen
    if bit is None:
        return value[-1]
    value = value.rjust(width, value[0] if value[0] in "xz" else "0")
    return value[width - 1 - bit]


def x_sources(netlist, ports, waves, output, time):
    # Registers never known by then, and memories and ports, in the X cone of an output
    drivers = {}
    for inst in netlist.instances.values():
        for pin, net in inst.pins.items():
            if ports.get(inst.cell, {}).get(pin) == "output":
                for bit in (net if isinstance(net, tuple) else (net,)):
                    drivers[netlist.net(bit)] = inst
    roots = set()
    seen = set()
    stack = [(netlist.net(output), time)]
    while stack:
        net, time = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        inst = drivers.get(net)
        if inst is None:
            roots.add(net)
            continue
        if inst.cell.startswith("fakeram"):
            roots.add(inst.name)
        elif "CLK" in inst.pins and "D" in inst.pins and not inst.cell.startswith("ICG"):
            went_x = last_change_to_x(waves, net, time)
            if went_x is None:
                roots.add(inst.name)
                stack.append((netlist.net(inst.pins["D"]), time))
            else:
                stack.append((netlist.net(inst.pins["D"]), went_x - 1))
        else:
            for pin, source in inst.pins.items():
                if ports[inst.cell].get(pin) == "input" and isinstance(source, str):
                    if value_at(waves, netlist.net(source), time) in ("x", "z"):
                        stack.append((netlist.net(source), time))
    return roots


def last_change_to_x(waves, net, time):
    codes, changes = waves
    if net not in codes:
        return None
    went_x = None
    for when, value in changes.get(codes[net][0], []):
        if when > time:
            break
        if value in ("x", "z") and when > 0:
            went_x = when
    return went_x


def group_names(names):
    groups = {}
    for name in names:
        group = re.sub(r"\[\d+\]", "", name.split("$")[0])
        groups[group] = groups.get(group, 0) + 1
    return sorted(groups.items(), key=lambda item: -item[1])


if __name__ == "__main__":
    main()
