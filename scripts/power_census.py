#!/usr/bin/env python3
"""Power and cell census of a routed block.

Reads sign-off's power table (power/instances.tsv, one line per instance at
TT on the workload), the routed DEF and the synthesized netlist, and prints:
power by module and cell class, flip-flops by clocking (behind a gate,
clocked every cycle with an enable, or without one), the clock tree's power
by the module it clocks, and the cells that layout added to the netlist by
class and cause.
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB\d)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAP)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

# Cells that layout adds, by the prefix that the layout tool gives their names
ADDED = [
    ("clock tree", re.compile(r"^clk(buf|load)_")),
    ("hold", re.compile(r"^hold\d")),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|gate_clone|clone)\d")),
    ("fanout and slew", re.compile(r"^(load_slew|max_length|fanout|wire)\d")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("ports", re.compile(r"^(input|output|scan_out_buffer_)\d")),
    ("functional ECO", re.compile(r"^eco\d")),
]


def module_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_iter"):
        depth += 1
    return ".".join(parts[: min(depth, len(parts) - 1)])


def cell_class(name, cell):
    if MACRO.match(cell):
        return "SRAM"
    if GATE.match(cell):
        return "clock gate"
    if SEQUENTIAL.match(cell):
        return "flip-flop"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock-tree buffer"
    if name.startswith("hold") and name[4:5].isdigit():
        return "hold cell"
    if BUFFER.match(cell):
        return "other buffer"
    return "logic"


def read_power(path):
    table = {}
    with open(path) as stream:
        head = stream.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or head[-1] != "total_w":
            sys.exit(f"{path}: unexpected head {head}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                sys.exit(f"{path}: cannot read line {line!r}")
            table[fields[0]] = (fields[1], *map(float, fields[2:]))
    return table


def read_def_nets(path):
    """Pins of every signal net: {net: [(instance, pin)]}, ports as ('PIN', name)."""
    nets = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"{path}: no NETS section")
        name = None
        pins = []
        header = False
        for line in stream:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    nets[name] = pins
                words = stripped[2:].split(None, 1)
                name = words[0].replace("\\", "")
                pins = []
                header = True
                rest = words[1] if len(words) > 1 else ""
            elif header:
                rest = stripped
            else:
                continue
            if header:
                body = rest.split(" + ")[0] if " + " in rest or rest.startswith("+") else rest
                if rest.startswith("+"):
                    body = ""
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                    pins.append((instance.replace("\\", ""), pin))
                if "+" in rest or rest.endswith(";"):
                    header = False
        if name is not None:
            nets[name] = pins
    return nets


def synthesized_instances(path):
    names = set()
    pattern = re.compile(r"^\s*(\S+)\s+(\\?\S+)\s*\($")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                names.add(match.group(2).lstrip("\\").replace("\\", "").replace("/", "."))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy in a module's name")
    args = parser.parse_args()

    power = read_power(args.power)
    nets = read_def_nets(args.def_file)

    # Power by module and class, in mW
    by_module = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(lambda: collections.Counter())
    totals = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in power.items():
        if PHYSICAL.match(cell):
            continue
        group = cell_class(name, cell)
        module = module_of(name, args.depth) or "(top level)"
        by_module[module][group] += total * 1e3
        counts[module][group] += 1
        totals["internal"] += internal * 1e3
        totals["switching"] += switching * 1e3
        totals["leakage"] += leakage * 1e3
        totals[group] += total * 1e3

    classes = ["flip-flop", "clock gate", "clock-tree buffer", "hold cell", "other buffer", "logic", "SRAM"]
    print("Power by module and cell class (mW, TT, workload)")
    print(f"{'module':<34}" + "".join(f"{c:>18}" for c in classes) + f"{'total':>10}")
    for module in sorted(by_module, key=lambda m: -sum(by_module[m].values())):
        row = by_module[module]
        print(f"{module:<34}" + "".join(f"{row[c]:>18.3f}" for c in classes) + f"{sum(row.values()):>10.3f}")
    print(f"{'all':<34}" + "".join(f"{totals[c]:>18.3f}" for c in classes)
          + f"{sum(totals[c] for c in classes):>10.3f}")
    print(f"internal {totals['internal']:.3f}  switching {totals['switching']:.3f}  leakage {totals['leakage']:.3f} mW")
    logic = sum(totals[c] for c in classes if c != "SRAM")
    print(f"logic (all but the SRAMs) {logic:.3f} mW")
    print()

    # Drivers of nets, to walk clock pins back to a gate or the clock port
    driver = {}
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if net == "clk" or pin == "clk":
                    driver[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                driver[net] = (instance, pin)

    def clock_root(instance):
        net = pin_net.get((instance, "CLK"))
        seen = 0
        while net is not None and seen < 64:
            source = driver.get(net)
            if source is None:
                return "undriven", None
            if source[0] == "PIN":
                return "port", None
            cell = power.get(source[0], ("?",))[0]
            if GATE.match(cell):
                return "gate", source[0]
            if BUFFER.match(cell):
                net = pin_net.get((source[0], "A"))
                seen += 1
                continue
            return "other", source[0]
        return "unknown", None

    # Flip-flops by clocking; a register with an enable has E in its type
    # suffix ($_DFFE_PP_, $_SDFFE_PP0P_, $_SDFFCE_...)
    flops = collections.defaultdict(collections.Counter)
    flop_power = collections.defaultdict(collections.Counter)
    gate_sinks = collections.Counter()
    for name, (cell, *_, total) in power.items():
        if not SEQUENTIAL.match(cell):
            continue
        root, gate = clock_root(name)
        if root == "gate":
            kind = "behind a gate"
            gate_sinks[gate] += 1
        elif root == "port":
            kind = "every cycle, enable" if re.search(r"\$_S?DFF(C)?E_", name) else "every cycle, no enable"
        else:
            kind = f"clock {root}"
        module = module_of(name, args.depth) or "(top level)"
        flops[module][kind] += 1
        flop_power[module][kind] += total * 1e6
    kinds = ["behind a gate", "every cycle, enable", "every cycle, no enable"]
    extra = sorted({k for row in flops.values() for k in row} - set(kinds))
    print("Flip-flops by clocking (count, mean uW)")
    print(f"{'module':<34}" + "".join(f"{k:>30}" for k in kinds + extra))
    for module in sorted(flops):
        row = flops[module]
        cells = []
        for kind in kinds + extra:
            mean = flop_power[module][kind] / row[kind] if row[kind] else 0.0
            cells.append(f"{row[kind]:>20} {mean:>8.2f} ")
        print(f"{module:<34}" + "".join(cells))
    overall = collections.Counter()
    overall_power = collections.Counter()
    for module in flops:
        overall.update(flops[module])
        overall_power.update(flop_power[module])
    print(f"{'all':<34}" + "".join(
        f"{overall[k]:>20} {(overall_power[k] / overall[k] if overall[k] else 0):>8.2f} " for k in kinds + extra))
    print(f"clock gates with sinks: {len(gate_sinks)}")
    print()

    # Clock-tree buffers by the module of the flip-flops that each drives
    clock_power = collections.Counter()
    clock_count = collections.Counter()
    sinks_of = collections.defaultdict(list)
    for net, pins in nets.items():
        source = driver.get(net)
        if source and source[0].startswith("clkbuf_"):
            sinks_of[source[0]].extend(instance for instance, pin in pins if instance != source[0])
    for name, (cell, *_, total) in power.items():
        if not name.startswith("clkbuf_"):
            continue
        modules = collections.Counter(module_of(s, args.depth) or "(top level)" for s in sinks_of[name]
                                      if not s.startswith("clkbuf_"))
        if name.startswith("clkbuf_leaf") and modules:
            owner = modules.most_common(1)[0][0]
        else:
            owner = "(trunk)"
        clock_power[owner] += total * 1e3
        clock_count[owner] += 1
    print("Clock-tree buffers by the module that their sinks belong to (count, mW)")
    for owner in sorted(clock_power, key=lambda o: -clock_power[o]):
        print(f"{owner:<34}{clock_count[owner]:>8}{clock_power[owner]:>10.3f}")
    print(f"{'all':<34}{sum(clock_count.values()):>8}{sum(clock_power.values()):>10.3f}")
    print()

    # Cells that layout added to the synthesized netlist
    synthesized = synthesized_instances(args.netlist)
    placed = [name for name, (cell, *_rest) in power.items() if not PHYSICAL.match(cell)]
    added = collections.Counter()
    added_power = collections.Counter()
    for name in placed:
        if name in synthesized:
            continue
        kind = next((label for label, pattern in ADDED if pattern.match(name)), "other")
        added[kind] += 1
        added_power[kind] += power[name][-1] * 1e3
    kept = sum(1 for name in placed if name in synthesized)
    print(f"Cells: {len(synthesized)} synthesized, {len(placed)} placed (fill, tap and decap left out), "
          f"{kept} of them from the netlist, {len(placed) - kept} added by layout")
    for kind, count in added.most_common():
        print(f"{kind:<34}{count:>8}{added_power[kind]:>10.3f} mW")
    others = [name for name in placed if name not in synthesized
              and not any(pattern.match(name) for _, pattern in ADDED)]
    if others:
        print("other added cells, first ten:", " ".join(others[:10]))


if __name__ == "__main__":
    main()
