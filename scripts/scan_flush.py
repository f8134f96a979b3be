#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import (CheckError, cell_ports, finish, read_netlist, run, write_cell_models,
                         write_memory_models, write_physical_stubs)

CHAINS = 16
SPREAD = 0.10
ALTERNATING = 256            # shift cycles of 0101... after the chains are full
RANDOM = 256                 # then seeded random bits
SEED = 7
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


# CHAIN TRACE
def sink_map(netlist, ports):
    sinks = {}
    for inst in netlist.instances.values():
        directions = ports.get(inst.cell)
        if directions is None:
            continue
        for pin, net in inst.pins.items():
            if directions.get(pin) == "input" and isinstance(net, str):
                sinks.setdefault(netlist.net(net), []).append((inst, pin))
    return sinks


def output_pin(inst, ports):
    outputs = [pin for pin, way in ports[inst.cell].items() if way == "output"]
    if len(outputs) != 1 or outputs[0] not in inst.pins:
        raise CheckError(f"{inst.name} ({inst.cell}) has no single connected output")
    return inst.pins[outputs[0]]


def next_element(net, parity, sinks, ports, netlist, port_net):
    found = []
    reached_port = False
    frontier = [(netlist.net(net), parity)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port_net:
            reached_port = True
        for inst, pin in sinks.get(net, []):
            if SCAN_FLOP.match(inst.cell) and pin == "SI":
                found.append((inst, parity))
            elif LATCH.match(inst.cell) and pin == "D":
                found.append((inst, parity))
            elif BUFFER.match(inst.cell):
                frontier.append((netlist.net(output_pin(inst, ports)), parity))
            elif INVERTER.match(inst.cell):
                frontier.append((netlist.net(output_pin(inst, ports)), 1 - parity))
    return found, reached_port


def trace_chains(netlist, ports):
    sinks = sink_map(netlist, ports)
    chains = []
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        port_out = netlist.net(f"scan_out[{chain}]")
        if port_in not in netlist.inputs or f"scan_out[{chain}]" not in netlist.outputs:
            raise CheckError(f"netlist has no port {port_in} or scan_out[{chain}]")
        elements = []
        visited = set()
        net, parity = port_in, 0
        while True:
            found, reached_port = next_element(net, parity, sinks, ports, netlist, port_out)
            if len(found) > 1 or (found and reached_port):
                names = [inst.name for inst, _ in found] + (["scan_out"] if reached_port else [])
                raise CheckError(f"chain {chain} forks after {len(elements)} cells: {names[:4]}")
            if not found:
                if not reached_port:
                    raise CheckError(f"chain {chain} ends after {len(elements)} cells without reaching scan_out")
                break
            inst, parity = found[0]
            if inst.name in visited:
                raise CheckError(f"chain {chain} loops at {inst.name}")
            visited.add(inst.name)
            elements.append((inst, parity))
            if SCAN_FLOP.match(inst.cell):
                net, parity = inst.pins["QN"], 1 - parity
            else:
                net = inst.pins["Q"]

        # Parity at scan_out, with any inverters after the last cell
        parity = last_parity(net, parity, sinks, ports, netlist, port_out)
        chains.append({"elements": elements, "out_parity": parity,
                       "length": sum(1 for inst, _ in elements if SCAN_FLOP.match(inst.cell))})
    return chains


def last_parity(net, parity, sinks, ports, netlist, port_out):
    frontier = [(netlist.net(net), parity)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net == port_out:
            return parity
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in sinks.get(net, []):
            if BUFFER.match(inst.cell):
                frontier.append((netlist.net(output_pin(inst, ports)), parity))
            elif INVERTER.match(inst.cell):
                frontier.append((netlist.net(output_pin(inst, ports)), 1 - parity))
    raise CheckError("lost the path to scan_out")


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[4] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: unread line")
            chain, position = int(fields[0]), int(fields[1])
            name = fields[2].replace("\\", "")
            chains.setdefault(chain, []).append((position, name, fields[3], int(fields[4])))
    return {chain: sorted(rows) for chain, rows in chains.items()}


def compare_with_list(chains, listed, failures):
    if sorted(listed) != list(range(CHAINS)):
        failures.append(f"chain list holds chains {sorted(listed)}, not 0 to {CHAINS - 1}")
        return
    for chain, traced in enumerate(chains):
        rows = listed[chain]
        if [row[0] for row in rows] != list(range(len(rows))):
            failures.append(f"chain list: chain {chain} positions are not 0 to {len(rows) - 1}")
            continue
        names = [inst.name for inst, _ in traced["elements"]]
        if len(names) != len(rows):
            failures.append(f"chain {chain}: {len(names)} cells in the netlist, {len(rows)} in the list")
            continue
        for (inst, parity), (position, name, clock, inverted) in zip(traced["elements"], rows):
            if inst.name != name:
                failures.append(f"chain {chain} position {position}: netlist has {inst.name}, list has {name}")
                break
            if parity != inverted:
                failures.append(f"chain {chain} position {position}: inversion {parity} in the netlist, {inverted} in the list")
                break


# SIMULATION
def write_testbench(work, netlist, cycles):
    inputs = sorted(set(name.split("[")[0] for name in netlist.inputs))
    outputs = sorted(set(name.split("[")[0] for name in netlist.outputs))
    driven = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "1'b1", "ring_rst_n": "1'b1",
              "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in"}
    connections = [f"    .{name}({driven.get(name, chr(39) + '0')})" for name in inputs]
    connections += [f"    .{name}({'scan_out' if name == 'scan_out' else ''})" for name in outputs]
    text = f"""`timescale 1ns/1ps
module scan_flush_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;
  reg [15:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  // Both clocks at 10 ns and in phase, as the tester drives them in shift
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  {netlist.module} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("patterns.mem", pattern);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      @(posedge clk);
      #1 $fdisplay(log, "%b", scan_out);
    end
    $fclose(log);
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "scan_flush_tb.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def make_patterns(cycles):
    generator = random.Random(SEED)
    rows = []
    for cycle in range(cycles):
        word = 0
        for chain in range(CHAINS):
            if cycle < cycles - RANDOM:
                bit = (cycle + chain) % 2
            else:
                bit = generator.getrandbits(1)
            word |= bit << chain
        rows.append(word)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list: chain position instance clock inverted")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    failures = []
    arguments.work = os.path.abspath(arguments.work)
    try:
        os.makedirs(arguments.work, exist_ok=True)
        for path in (arguments.netlist, arguments.chains):
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        cells = write_cell_models(arguments.work)
        memories = write_memory_models(arguments.work)
        ports = cell_ports(cells)
        for path in memories:
            ports.update(cell_ports(path))
        netlist = read_netlist(arguments.netlist, top="sva")
        stubs = write_physical_stubs(arguments.work, netlist, ports)

        # Count and balance from the netlist
        chains = trace_chains(netlist, ports)
        lengths = [chain["length"] for chain in chains]
        flops = sum(1 for inst in netlist.instances.values() if SCAN_FLOP.match(inst.cell))
        latches = [inst.name for chain in chains for inst, _ in chain["elements"] if LATCH.match(inst.cell)]
        print(f"chains {len(chains)}, lengths {min(lengths)} to {max(lengths)}: {' '.join(map(str, lengths))}")
        print(f"scan flops in the netlist {flops}, on the chains {sum(lengths)}, lockup latches {len(latches)} {latches}")
        if sum(lengths) != flops:
            failures.append(f"{sum(lengths)} of {flops} scan flops lie on the {CHAINS} chains")
        if max(lengths) > (1 + SPREAD) * min(lengths):
            failures.append(f"chains run from {min(lengths)} to {max(lengths)} flops, over {SPREAD:.0%} apart")
        compare_with_list(chains, read_chain_list(arguments.chains), failures)

        # Shift
        cycles = max(lengths) + ALTERNATING + RANDOM
        patterns = make_patterns(cycles)
        with open(os.path.join(arguments.work, "patterns.mem"), "w") as handle:
            for word in patterns:
                handle.write(f"{word:016b}\n")
        bench = write_testbench(arguments.work, netlist, cycles)
        image = os.path.join(arguments.work, "scan_flush.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb", bench,
             os.path.abspath(arguments.netlist), cells, stubs, *memories],
            stdout=open(os.path.join(arguments.work, "iverilog.log"), "w"), stderr=subprocess.STDOUT)
        run(["vvp", "-n", image], cwd=arguments.work,
            stdout=open(os.path.join(arguments.work, "vvp.log"), "w"), stderr=subprocess.STDOUT)
        with open(os.path.join(arguments.work, "scan_out.txt")) as handle:
            samples = [line.strip() for line in handle if line.strip()]
        if len(samples) != cycles:
            raise CheckError(f"simulation wrote {len(samples)} of {cycles} samples")

        # After edge j the last flop of a chain of length L holds the bit
        # applied before edge j - L + 1. The lockup latch is open while
        # ring_clk is low, so with the clocks in phase it adds no cycle.
        for chain, traced in enumerate(chains):
            length = traced["length"]
            wrong = 0
            first = None
            for cycle in range(length - 1, cycles):
                expected = ((patterns[cycle - length + 1] >> chain) & 1) ^ traced["out_parity"]
                seen = samples[cycle][CHAINS - 1 - chain]
                if seen != str(expected):
                    wrong += 1
                    if first is None:
                        first = (cycle, seen, expected)
            checked = cycles - length + 1
            if wrong:
                failures.append(f"chain {chain}: {wrong} of {checked} bits wrong at scan_out, "
                                f"first at shift {first[0]} ({first[1]}, expected {first[2]})")
            else:
                print(f"chain {chain}: {length} flops, scan_out {'inverted' if traced['out_parity'] else 'true'}, "
                      f"{checked} bits out as shifted in")
    except CheckError as error:
        failures.append(str(error))
        finish("scan_flush", failures, "")
    finish("scan_flush", failures,
           f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops flushed, {ALTERNATING} alternating and {RANDOM} random bits each")


if __name__ == "__main__":
    main()
