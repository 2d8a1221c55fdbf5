#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
SHIFT_PORTS = {"scan_en": 1, "rst_n": 1, "presetn": 1}
CLOCKS = ("clk", "pclk")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


def parse_verilog(paths):
    modules = {}
    for path in paths:
        stream = list(tokens_of(Path(path).read_text()))
        position = 0
        module = None
        while position < len(stream):
            token = stream[position]
            if token == "module":
                module = Module(stream[position + 1])
                modules[module.name] = module
                position += 2
                if stream[position] == "(":
                    end = stream.index(")", position)
                    parse_header(module, stream[position + 1:end])
                    position = end + 1
                position = stream.index(";", position) + 1
                continue
            end = stream.index(";", position) if token != "endmodule" else position
            statement = stream[position:end]
            position = end + 1
            if module is None or not statement:
                continue
            parse_statement(module, statement)
    return modules


def parse_header(module, header):
    direction, width_range = None, None
    index = 0
    while index < len(header):
        token = header[index]
        if token in ("input", "output", "inout"):
            direction = token
            width_range, index = parse_range(header, index + 1)
            continue
        if token != ",":
            module.ports.append(token)
            if direction:
                module.directions[token] = direction
                module.ranges[token] = width_range
        index += 1


def bit_names(name, width_range):
    if width_range is None:
        return [name]
    msb, lsb = width_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_range(statement, index):
    if index < len(statement) and statement[index] == "[":
        msb = int(statement[index + 1])
        lsb = int(statement[index + 3])
        return (msb, lsb), index + 5
    return None, index


# a net, a bit, a constant or a concatenation, as bit names from the MSB down
def parse_reference(statement, index):
    token = statement[index]
    if token == "{":
        names = []
        index += 1
        while statement[index] != "}":
            more, index = parse_reference(statement, index)
            names.extend(more)
            if statement[index] == ",":
                index += 1
        return names, index + 1
    if index + 1 < len(statement) and statement[index + 1] == "[":
        if statement[index + 3] == "]":
            return [f"{token}[{statement[index + 2]}]"], index + 4
        msb, lsb = int(statement[index + 2]), int(statement[index + 4])
        return bit_names(token, (msb, lsb)), index + 6
    return [token], index + 1


def parse_statement(module, statement):
    head = statement[0]
    if head in ("input", "output", "inout", "wire", "reg"):
        width_range, index = parse_range(statement, 1)
        for name in statement[index:]:
            if name == ",":
                continue
            if head in ("wire", "reg"):
                module.ranges.setdefault(name, width_range)
            else:
                module.directions[name] = head
                module.ranges[name] = width_range
        return
    if head == "assign":
        left, index = parse_reference(statement, 1)
        right, _ = parse_reference(statement, index + 1)
        module.aliases.extend(zip(left, right))
        return
    if len(statement) > 2 and statement[2] == "(":
        connections = []
        index = 3
        while index < len(statement) and statement[index] == ".":
            pin = statement[index + 1]
            index += 3
            names = []
            if statement[index] != ")":
                names, index = parse_reference(statement, index)
            connections.append((pin, names))
            index += 1
            if statement[index] == ",":
                index += 1
        module.instances.append((statement[0], statement[1], connections))


class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.drivers = {}
        self.pins = {}
        for master, name, connections in module.instances:
            cell = library.get(master)
            pins = {}
            for pin, short_names in connections:
                names = [bit for net in short_names for bit in bit_names(net, module.ranges.get(net))]
                width_range = cell.ranges.get(pin) if cell else None
                bits = bit_names(pin, width_range) if width_range and len(names) > 1 else [pin]
                if len(bits) != len(names):
                    bits = [f"{pin}[{n}]" for n in range(len(names) - 1, -1, -1)]
                for bit, net in zip(bits, names):
                    pins[bit] = self.find(net)
                    if cell and cell.directions.get(pin) == "output":
                        self.drivers.setdefault(self.find(net), []).append((master, name, bit))
            self.pins[name] = (master, pins)
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in bit_names(port, module.ranges.get(port)):
                    self.drivers.setdefault(self.find(bit), []).append(("port", port, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b


# walk back from scan_out to a scan_in through flops, buffers, inverters and hardened blocks
def trace_chain(netlists, level, chain):
    netlist = netlists[level]
    net = netlist.find(f"scan_out[{chain}]")
    flops, inversions = [], 0
    seen = set()
    while True:
        if net in seen:
            return flops, inversions, None, f"loop at net {net}"
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return flops, inversions, None, f"net {net} has {len(drivers)} drivers"
        master, name, pin = drivers[0]
        if master == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if not match:
                return flops, inversions, None, f"chain starts at input {pin}"
            return flops, inversions, int(match.group(1)), None
        pins = netlist.pins[name][1]
        if master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif re.match(r"(BUF|HB)", master) and pin == "Y":
            net = pins["A"]
        elif master.startswith("INV") and pin == "Y":
            inversions += 1
            net = pins["A"]
        elif master in netlists and (match := re.fullmatch(r"scan_out\[(\d+)\]", pin)):
            inner, inner_inversions, start, fault = trace_chain(netlists, master, int(match.group(1)))
            flops.extend(f"{name}/{flop}" for flop in inner)
            inversions += inner_inversions
            if fault:
                return flops, inversions, None, f"{name}: {fault}"
            net = pins[f"scan_in[{start}]"]
        else:
            return flops, inversions, None, f"net {net} is driven by {name}/{pin} ({master})"


def scan_flops(netlists, level):
    count = 0
    for master, name, _ in netlists[level].module.instances:
        if master.startswith("SDFH"):
            count += 1
        elif master in netlists:
            count += scan_flops(netlists, master)
    return count


def prepare(args):
    library = parse_verilog(args.models)
    design = parse_verilog(args.netlist)
    library.update(design)
    netlists = {name: Netlist(module, library) for name, module in design.items()}
    top = design[args.top]

    used = {master for module in design.values() for master, _, _ in module.instances}
    missing = sorted(master for master in used if master not in library)
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")

    width = len(bit_names("scan_in", top.ranges["scan_in"]))
    chains = []
    for chain in range(width):
        flops, inversions, start, fault = trace_chain(netlists, args.top, chain)
        if fault is None and start != chain:
            fault = f"chain starts at scan_in[{start}]"
        chains.append({"chain": chain, "length": len(flops), "inverted": inversions % 2 == 1,
                       "fault": fault, "flops": flops})

    longest = max(item["length"] for item in chains)
    segment = longest + 8
    cycles = 3 * segment
    generator = random.Random(args.seed)
    streams = []
    for item in chains:
        walking = [1 if t % segment == item["chain"] % 8 else 0 for t in range(segment)]
        noise = [generator.randint(0, 1) for _ in range(segment)]
        streams.append(walking + noise + [0] * segment)

    out = Path(args.out)
    with open(out / "stimulus.hex", "w") as file:
        for t in range(cycles):
            word = sum(streams[c][t] << c for c in range(width))
            file.write(f"{word:x}\n")
    summary = {"top": args.top, "cycles": cycles, "scan_flops": scan_flops(netlists, args.top),
               "chains": chains, "streams": streams}
    (out / "chains.json").write_text(json.dumps(summary))
    write_bench(out / "scan_tb.sv", top, width, cycles)
    for name in args.abstract:
        write_abstract(out / f"{name}_scan.v", netlists, name)
    print(f"{len(chains)} chains, longest {longest} flops, {cycles} shift cycles")


def write_bench(path, top, width, cycles):
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port in CLOCKS:
            connections.append(f"    .{port}(shift_clk)")
        elif port == "scan_in":
            connections.append("    .scan_in(scan_in)")
        elif port == "scan_out":
            connections.append("    .scan_out(scan_out)")
        elif direction == "input":
            connections.append(f"    .{port}('{SHIFT_PORTS.get(port, 0)})")
        else:
            connections.append(f"    .{port}()")
    connect = ",\n".join(connections)
    path.write_text(f"""module scan_tb;

  logic shift_clk = 0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [{cycles}];
  integer file;

  {top.name} dut (
{connect}
  );

  // scan_in changes mid-cycle and scan_out is read just before the rising edge
  initial begin
    $readmemh("stimulus.hex", stimulus);
    file = $fopen("response.hex", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #4.9;
      $fdisplay(file, "%h", scan_out);
      #0.1;
      shift_clk = 1;
      #5;
      shift_clk = 0;
    end
    $fclose(file);
    $finish;
  end

endmodule
""")


# shift-only model of a hardened block, one register of the traced length per chain
def write_abstract(path, netlists, name):
    module = netlists[name].module
    lines = [f"module {name} ("]
    declarations = []
    for port in module.ports:
        width_range = module.ranges.get(port)
        size = f"[{width_range[0]}:{width_range[1]}] " if width_range else ""
        declarations.append(f"  {module.directions[port]} {size}{port}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    width = len(bit_names("scan_in", module.ranges["scan_in"]))
    for chain in range(width):
        flops, inversions, start, fault = trace_chain(netlists, name, chain)
        if fault or start != chain or not flops:
            sys.exit(f"{name} chain {chain}: {fault or 'starts at scan_in[%s]' % start}")
        length = len(flops)
        shifted = f"{{chain{chain}[{length - 2}:0], scan_in[{chain}]}}" if length > 1 else f"scan_in[{chain}]"
        invert = "~" if inversions % 2 else ""
        lines.append(f"  reg [{length - 1}:0] chain{chain};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain{chain} <= {shifted};")
        lines.append(f"  assign scan_out[{chain}] = {invert}chain{chain}[{length - 1}];")
    for port in module.ports:
        if module.directions[port] == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def compare(args):
    out = Path(args.out)
    summary = json.loads((out / "chains.json").read_text())
    response_path = out / "response.hex"
    responses = []
    if response_path.exists():
        responses = [int(line, 16) for line in response_path.read_text().split() if "x" not in line.lower()]
    cycles = summary["cycles"]
    if len(responses) != cycles:
        print(f"simulation gave {len(responses)} of {cycles} cycles")
    segment = cycles // 3

    failed = 0
    in_chains = 0
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  result")
    for item, stream in zip(summary["chains"], summary["streams"]):
        chain, length = item["chain"], item["length"]
        in_chains += length
        output = [(word >> chain) & 1 for word in responses]
        flip = 1 if item["inverted"] else 0
        window = range(length, min(len(output), length + 2 * segment))
        mismatches = sum(output[t] != stream[t - length] ^ flip for t in window)
        if item["fault"]:
            result = f"FAIL, {item['fault']}"
        elif len(window) < 2 * segment:
            result = "FAIL, response too short"
        elif mismatches:
            result = f"FAIL, {mismatches} of {len(window)} bits differ"
        else:
            result = "PASS"
        if result != "PASS":
            failed += 1
            result += found_delay(output, stream, segment)
        print(f"{chain:>5} {length:>6} {'yes' if flip else 'no':>8}  {result}")

    if in_chains != summary["scan_flops"]:
        failed += 1
        print(f"{summary['scan_flops']} scan flops, {in_chains} of them in chains: FAIL")
    else:
        print(f"{summary['scan_flops']} scan flops, every one in a chain")
    print("SCAN CHECK", "FAIL" if failed else "PASS")
    return 1 if failed else 0


def found_delay(output, stream, segment):
    for delay in range(len(output) - 2 * segment + 1):
        for flip in (0, 1):
            if all(output[t] == stream[t - delay] ^ flip for t in range(delay, delay + 2 * segment)):
                return f" (the pattern returns after {delay} cycles, {'inverted' if flip else 'true'})"
    return " (the pattern never returns)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "compare"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--abstract", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
