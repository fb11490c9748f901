#!/usr/bin/env python3
"""Hold the block's LEF abstract to the reserved M7 tracks, and its pins to the
netlist and the Liberty models.

The top routes the SoC's buses over the block on every third M7 track, counted
from the block's west edge and starting with the first, so no M7 shape of the
abstract (obstruction or pin) may come nearer to such a track's centre than
half a wire plus the spacing. The abstract and each Liberty model must have
every port of the netlist, bit by bit, with its direction, and no other signal
pin. The abstract must also carry VDD and VSS as power pins on M9, where the
top's grid lands on them.
"""

import argparse
import re
import sys
from pathlib import Path

M7_FIRST_UM = 0.016
M7_PERIOD_UM = 0.192
M7_KEEPOUT_UM = 0.016 + 0.032
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
POWER_LAYER = "M9"


class Failure(Exception):
    pass


def read_abstract(path):
    """Name, size, M7 rectangles and pins of the one MACRO in the file.

    Each pin maps to its direction, use and the number of shapes on each layer.
    """
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        raise Failure(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise Failure(f"no SIZE in {path}")
    rects = []
    pins = {}
    pin = None
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and pin is None:
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
            pins[words[1]] = pin
            layer = None
        elif words[0] == "END" and pin is not None and len(words) > 1 and pins.get(words[1]) is pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1].upper()
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if pin is not None:
                pin["shapes"][layer] = pin["shapes"].get(layer, 0) + 1
            if words[0] == "RECT" and layer == "M7":
                values = [float(word) for word in words[1:5]]
                rects.append((min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
    return macro.group(1), (float(size.group(1)), float(size.group(2))), rects, pins


def netlist_ports(path, module):
    """Direction of each port bit that the module of the netlist declares."""
    text = path.read_text()
    found = re.search(rf"^\s*module\s+\\?{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        raise Failure(f"no module {module} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(1), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
            else:
                ports[name] = direction
    if not ports:
        raise Failure(f"no ports in {path}")
    return ports


def liberty_groups(text):
    """Groups of a Liberty file as nested (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = ("", "", {}, [])
    stack = [root]
    start = 0
    quoted = False
    for index, char in enumerate(text):
        if char == '"':
            quoted = not quoted
        if quoted or char not in "{};":
            continue
        statement = text[start:index].strip()
        start = index + 1
        if char == "{":
            header = re.fullmatch(r"(\w+)\s*\((.*)\)", statement, re.S)
            if not header:
                raise Failure(f"bad group header '{statement[:40]}'")
            group = (header.group(1), header.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif char == "}":
            if statement or len(stack) == 1:
                raise Failure("unbalanced braces")
            stack.pop()
        elif ":" in statement:
            name, value = statement.split(":", 1)
            stack[-1][2][name.strip()] = value.strip().strip('"')
    if quoted or len(stack) != 1:
        raise Failure("unbalanced braces or quotes")
    return root[3]


def liberty_pins(path, cell_name):
    """Direction of each pin bit of the cell in a Liberty model, and its bus count."""
    groups = liberty_groups(path.read_text())
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1:
        raise Failure(f"{len(libraries)} library groups in {path}")
    library = libraries[0]
    types = {}
    for kind, name, attributes, _ in library[3]:
        if kind == "type":
            try:
                types[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                raise Failure(f"type {name} without bit_from and bit_to in {path}")
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise Failure(f"{len(cells)} cells named {cell_name} in {path}")

    pins = {}
    buses = 0
    for kind, name, attributes, children in cells[0][3]:
        if kind == "pin":
            pins[name] = attributes.get("direction")
        elif kind == "bus":
            buses += 1
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise Failure(f"bus {name} has no known bus_type in {path}")
            low, high = sorted(types[bus_type])
            bits = {f"{name}[{bit}]": attributes.get("direction") for bit in range(low, high + 1)}
            for child_kind, child_name, child_attributes, _ in children:
                if child_kind != "pin":
                    continue
                if re.fullmatch(r"\d+", child_name):
                    child_name = f"{name}[{child_name}]"
                if child_name not in bits:
                    raise Failure(f"pin {child_name} outside bus {name}[{high}:{low}] in {path}")
                bits[child_name] = child_attributes.get("direction", bits[child_name])
            pins.update(bits)
    if not pins:
        raise Failure(f"no pins in cell {cell_name} of {path}")
    return pins, buses


def compare_pins(ports, pins):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    detail = ""
    if missing:
        detail = f", such as {missing[0]} missing"
    elif extra:
        detail = f", such as {extra[0]} extra"
    elif turned:
        detail = f", such as {turned[0]} ({pins[turned[0]]}, {ports[turned[0]]} in the netlist)"
    return bool(missing or extra or turned), (f"{len(missing)} missing, {len(extra)} extra, "
                                               f"{len(turned)} of another direction{detail}")


def intruders(rects):
    found = []
    for rect in rects:
        first = int((rect[0] - M7_FIRST_UM - M7_KEEPOUT_UM) // M7_PERIOD_UM)
        last = int((rect[2] - M7_FIRST_UM + M7_KEEPOUT_UM) // M7_PERIOD_UM) + 1
        for index in range(max(first, 0), last + 1):
            centre = M7_FIRST_UM + index * M7_PERIOD_UM
            if rect[0] < centre + M7_KEEPOUT_UM - 1e-4 and rect[2] > centre - M7_KEEPOUT_UM + 1e-4:
                found.append((rect, centre))
                break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--netlist", type=Path, required=True, help="netlist whose ports the pins must match")
    parser.add_argument("--liberty", type=Path, action="append", default=[],
                        help="Liberty model whose pins must match too; may be given more than once")
    parser.add_argument("--cell", help="name that the abstract's MACRO must have")
    args = parser.parse_args()

    try:
        for path in (args.lef, args.netlist):
            if not path.is_file():
                raise Failure(f"can't read {path}")
        name, size, rects, pins = read_abstract(args.lef)
        if args.cell and name != args.cell:
            raise Failure(f"the abstract is MACRO {name}, not {args.cell}")
        ports = netlist_ports(args.netlist, name)
    except (Failure, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"abstract check: FAIL, {error}")
        return 1

    failed = 0
    bad = intruders(rects)
    verdict = "FAIL" if bad else "PASS"
    failed += bool(bad)
    detail = f", such as x {bad[0][0][0]:.3f}..{bad[0][0][2]:.3f} by {bad[0][1]:.3f}" if bad else ""
    print(f"{'reserved M7 tracks open':28} {verdict}  {len(rects)} M7 shapes in {name}, "
          f"{len(bad)} within {M7_KEEPOUT_UM * 1000:.0f} nm of a reserved track{detail}")

    signals = {pin: fields["direction"] for pin, fields in pins.items() if fields["use"] not in ("POWER", "GROUND")}
    bad, figures = compare_pins(ports, signals)
    failed += bad
    print(f"{'pins':28} {'FAIL' if bad else 'PASS'}  {len(signals)} signal pins for {len(ports)} ports, "
          f"{figures}; {size[0]:.2f} x {size[1]:.2f} um")

    supplies = []
    bad = False
    for supply, use in POWER_PINS.items():
        fields = pins.get(supply)
        shapes = fields["shapes"].get(POWER_LAYER, 0) if fields else 0
        if not fields:
            supplies.append(f"{supply} missing")
        else:
            supplies.append(f"{supply} {fields['use']} with {shapes} {POWER_LAYER} shapes")
        bad |= not fields or fields["use"] != use or shapes == 0
    failed += bad
    print(f"{'power pins':28} {'FAIL' if bad else 'PASS'}  " + ", ".join(supplies))

    for path in args.liberty:
        label = f"pins of {path.name}"
        try:
            if not path.is_file():
                raise Failure(f"can't read {path}")
            model, buses = liberty_pins(path, name)
        except (Failure, OSError, UnicodeDecodeError) as error:
            failed += 1
            print(f"{label:28} FAIL  {error}")
            continue
        bad, figures = compare_pins(ports, model)
        failed += bad
        print(f"{label:28} {'FAIL' if bad else 'PASS'}  {len(model)} pins ({buses} buses) for {len(ports)} ports, "
              f"{figures}")

    print(f"abstract check: {'FAIL' if failed else 'PASS'}, {failed} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
