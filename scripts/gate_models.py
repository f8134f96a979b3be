import glob
import os
import re
import subprocess
import sys

VT_FLAVOURS = ("LVT", "RVT", "SLVT")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MEMORIES = ("fakeram_256x64", "fakeram_256x128")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    path = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isdir(path):
        raise CheckError(f"no ASAP7 platform at {path}")
    return path


def liberty_files():
    lib_dir = os.path.join(platform_dir(), "lib", "NLDM")
    files = []
    for vt in VT_FLAVOURS:
        for group in LIB_GROUPS:
            found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {vt} TT Liberty file, found {len(found)}")
            files.append(found[0])
    return files


def clock_gate_names(files):
    names = []
    for path in files:
        if "_SEQ_" not in path:
            continue
        with open(path) as handle:
            names += re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", handle.read(), re.M)
    if not names:
        raise CheckError("no ICG cell found in the SEQ Liberty files")
    return names


# CELL MODELS
def write_cell_models(work):
    files = liberty_files()
    script = os.path.join(work, "cells.ys")
    out = os.path.join(work, "cells.v")
    with open(script, "w") as handle:
        for path in files:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {out}\n")
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-s", script])

    # read_liberty leaves out the ICGs, whose behaviour is a statetable. The
    # enable latch is open while CLK is low.
    with open(out, "a") as handle:
        for name in clock_gate_names(files):
            handle.write(f"""
module {name}(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""")
    return out


def write_memory_models(work):
    paths = []
    for name in MEMORIES:
        source = os.path.join(platform_dir(), "verilog", f"{name}.v")
        with open(source) as handle:
            text = handle.read()

        # The kit's model ORs the write data into the old word.
        fixed, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                               "mem[addr_in] <= wd_in;", text)
        if count != 1:
            raise CheckError(f"{source}: the OR-write line was not found once")

        # Icarus does not read the edge-sensitive path in the timing block.
        fixed = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "", fixed, flags=re.S)
        path = os.path.join(work, f"{name}.v")
        with open(path, "w") as handle:
            handle.write(fixed)
        paths.append(path)
    return paths


def cell_ports(models):
    ports = {}
    module = None
    with open(models) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\\?[\w$]+)", line)
            if match:
                module = match.group(1)
                ports[module] = {}
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", line)
            if match and module:
                for name in match.group(2).split(","):
                    ports[module][name.strip()] = match.group(1)
    return ports


def write_physical_stubs(work, netlist, models):
    # Physical-only cells get empty modules, and any other unknown cell is an error.
    unknown = sorted(set(inst.cell for inst in netlist.instances.values()) - set(models))
    stubs = []
    for name in unknown:
        if not PHYSICAL_CELLS.match(name):
            raise CheckError(f"no model for cell {name}")
        used = [inst for inst in netlist.instances.values() if inst.cell == name and inst.pins]
        if used:
            raise CheckError(f"physical cell {name} has connections in the netlist")
        stubs.append(f"module {name}();\nendmodule\n")
    path = os.path.join(work, "physical.v")
    with open(path, "w") as handle:
        handle.write("\n".join(stubs))
    return path


# NETLIST
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S)", re.S)


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"cannot read netlist at: {text[position:position + 60]!r}")
            return
        token = match.group(1)
        position = match.end()
        if token.startswith("/*") or token.startswith("//"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_netlist(path, top=None):
    # One flat module with named connections is read, and anything else stops the check.
    with open(path) as handle:
        text = handle.read()
    statements = []
    current = []
    for token in tokens(text):
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements.append(["endmodule"])
        else:
            current.append(token)

    netlist = Netlist()
    modules = 0
    for words in statements:
        head = words[0]
        if head == "endmodule":
            continue
        if head == "module":
            modules += 1
            netlist.module = words[1]
            continue
        if head in ("input", "output", "inout", "wire"):
            names = expand_declaration(words)
            if head == "input":
                netlist.inputs += names
            elif head == "output":
                netlist.outputs += names
            continue
        if head == "assign":
            target, rest = bit_reference(words[1:])
            if not rest or rest[0] != "=":
                raise CheckError(f"unread assign: {' '.join(words)}")
            source, rest = bit_reference(rest[1:])
            if rest:
                raise CheckError(f"unread assign: {' '.join(words)}")
            netlist.aliases[target] = source
            continue
        netlist.instances[words[1]] = Instance(words[1], head, read_connections(words))
    if modules != 1:
        raise CheckError(f"{path} holds {modules} modules, not one flat module")
    if top and netlist.module != top:
        raise CheckError(f"{path} defines {netlist.module}, not {top}")
    return netlist


def expand_declaration(words):
    rest = [word for word in words[1:] if word not in ("wire", "reg")]
    width = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        msb, lsb = int(rest[1]), int(rest[3])
        width = (msb, lsb)
        rest = rest[close + 1:]
    names = [word for word in rest if word != ","]
    if width is None:
        return names
    step = -1 if width[0] >= width[1] else 1
    return [f"{name}[{bit}]" for name in names for bit in range(width[0], width[1] + step, step)]


def bit_reference(words):
    if not words:
        raise CheckError("missing net name")
    name = words[0]
    if len(words) >= 4 and words[1] == "[" and words[3] == "]":
        return f"{name}[{words[2]}]", words[4:]
    return name, words[1:]


def read_connections(words):
    if len(words) < 3 or words[2] != "(" or words[-1] != ")":
        raise CheckError(f"unread statement: {' '.join(words[:12])}")
    pins = {}
    body = words[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise CheckError(f"instance {words[1]}: only named connections are read")
        pin = body[index + 1]
        close = body.index(")", index + 3)
        inside = body[index + 3:close]
        if inside and inside[0] == "{" and inside[-1] == "}":
            nets = []
            part = inside[1:-1]
            while part:
                net, part = bit_reference(part)
                nets.append(net)
                if part and part[0] == ",":
                    part = part[1:]
                elif part:
                    raise CheckError(f"instance {words[1]} pin {pin}: unread connection {' '.join(inside[:12])}")
            pins[pin] = tuple(nets)
        elif inside:
            net, rest = bit_reference(inside)
            if rest:
                raise CheckError(f"instance {words[1]} pin {pin}: unread connection {' '.join(inside[:12])}")
            pins[pin] = net
        index = close + 1
    return pins


def run(command, **options):
    result = subprocess.run(command, **options)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}")
    return result


def finish(name, failures, summary):
    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"{name}: FAIL ({len(failures)} failures)")
        sys.exit(1)
    print(f"{name}: PASS {summary}")
    sys.exit(0)
