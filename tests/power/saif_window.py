import argparse
import json
import re
import sys

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)")
CELL = re.compile(r"^\s*(\S+) (\\\S+ |\S+) \(")
PIN = re.compile(r"\.(\w+)\(((?:\\\S+ )|[^)]*)\)")


def plain(name):
    return name.replace("\\", "").strip()


def read_scopes(path, scopes):
    """Duration and the nets directly under each scope, as {scope: {net: (T1, TC)}}."""
    duration = None
    nets = {scope: {} for scope in scopes}
    stack = []
    open_lists = []
    current = None
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                stack.append(plain(text.split(None, 1)[1]))
                open_lists.append("instance")
                current = nets.get("/".join(stack))
            elif text == "(NET" or text == "(PORT":
                open_lists.append("net")
            elif text == ")":
                if open_lists and open_lists.pop() == "instance":
                    stack.pop()
                    current = nets.get("/".join(stack))
            elif text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif current is not None and open_lists[-1] == "net":
                match = NET_LINE.match(line)
                if match:
                    current[plain(match.group(1))] = (int(match.group(3)), int(match.group(5)))
    return duration, nets


def read_netlist(path, module):
    """Cells of one module as (cell type, instance, {pin: net})."""
    cells = []
    ports = []
    inside = False
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if line.startswith("module " + module + " "):
                    inside = True
                continue
            if line.startswith("endmodule"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            text = " ".join(statement.split())
            statement = ""
            words = text.split()
            if words[0] in ("input", "output", "inout"):
                width = re.match(r"(input|output|inout) \[(\d+):(\d+)\] (\S+);", text)
                if width:
                    high, low, name = int(width.group(2)), int(width.group(3)), width.group(4)
                    ports += ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    ports.append(plain(words[1].rstrip(";")))
                continue
            if words[0] == "wire":
                continue
            match = CELL.match(text)
            if not match:
                continue
            pins = {}
            for pin, net in PIN.findall(text):
                net = net.strip()
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                elif net:
                    pins[pin] = plain(net)
            cells.append((match.group(1), plain(match.group(2)), pins))
    return cells, ports


# OpenSTA finds an instance whose brackets are escaped and whose dots and dollars are not
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_level(path, scope, duration, window, cells, ports):
    def entry(name, activity):
        high, toggles = activity
        return "(%s (T0 %d) (T1 %d) (TX 0) (TC %d))" % (escape(name), duration - high, high, toggles)

    levels = scope.split("/")
    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        saif.write("(TIMESCALE 1 ps)\n(DURATION %d)\n" % duration)
        for level in levels:
            saif.write("(INSTANCE %s\n" % escape(level))
        saif.write(" (NET\n")
        for port in ports:
            if port in window:
                saif.write("  %s\n" % entry(port, window[port]))
        saif.write(" )\n")
        for _, instance, pins in cells:
            known = [(pin, net) for pin, net in pins.items() if net in window]
            if known:
                saif.write(" (INSTANCE %s\n  (NET\n" % escape(instance))
                for pin, net in known:
                    saif.write("   %s\n" % entry(pin, window[net]))
                saif.write("  )\n )\n")
        saif.write(")\n" * (len(levels) + 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="cumulative SAIF that ends where the window starts")
    parser.add_argument("--end", required=True, help="cumulative SAIF that ends where the window ends")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--scopes", required=True, nargs="+", help="instance paths, e.g. kv_power_tb/bench/dut/u_slice0")
    parser.add_argument("--period-ps", type=float, default=1176.0)
    parser.add_argument("--prefix", required=True, help="OUT/WINDOW: writes OUT/WINDOW.INSTANCE.saif and .json")
    args = parser.parse_args()

    start_duration, start_nets = read_scopes(args.start, args.scopes)
    end_duration, end_nets = read_scopes(args.end, args.scopes)
    duration = end_duration - start_duration
    if duration <= 0:
        sys.exit("the window has no length")
    cells, ports = read_netlist(args.netlist, args.module)
    netlist_nets = set(ports)
    for _, _, pins in cells:
        netlist_nets.update(pins.values())

    for scope in args.scopes:
        if not end_nets[scope]:
            sys.exit("no nets under %s in %s" % (scope, args.end))
        window = {}
        for net, (high, toggles) in end_nets[scope].items():
            before = start_nets[scope].get(net, (0, 0))
            window[net] = (high - before[0], toggles - before[1])
        missing = sorted(net for net in netlist_nets if net not in window)
        name = scope.split("/")[-1]
        write_level("%s.%s.saif" % (args.prefix, name), scope, duration, window, cells, ports)

        macros = {}
        for cell_type, instance, pins in cells:
            if cell_type.startswith("fakeram"):
                high, toggles = window.get(pins.get("ce_in"), (0, 0))
                macros[instance] = {"cell": cell_type, "enabled_cycles": round(high / args.period_ps),
                                    "ce_in_toggles": toggles, "simulated": pins.get("ce_in") in window}
        summary = {
            "scope": scope,
            "duration_ps": duration,
            "cycles": round(duration / args.period_ps),
            "nets": len(netlist_nets),
            "nets_simulated": len(netlist_nets) - len(missing),
            "missing_examples": missing[:20],
            "macros": macros,
        }
        with open("%s.%s.json" % (args.prefix, name), "w") as file:
            json.dump(summary, file, indent=1)
        print("%s %s: %d of %d nets from simulation, %d cycles" % (args.prefix, name, summary["nets_simulated"],
                                                                  summary["nets"], summary["cycles"]))


if __name__ == "__main__":
    main()
