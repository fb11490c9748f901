#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan plan.

Reads the placed DEF, the synthesized netlist and the flow's config.mk, and
checks the starting utilization, the outline, macro places and orientations,
halos, pin edges, routing layers, the reserved M7 tracks, the register-file
fence, the lanes beside it and the scan chains. Each check prints PASS or
FAIL with its figure; the script fails if any check fails or an input can't
be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# The kit's platform, from the flow's variables
PLATFORM = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7")
TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
SRAM_LEF = PLATFORM / "lef/fakeram7_256x32.lef"

UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
FLUSH_UM = 0.1
REGION_SHARE = 1 / 3
CHAINS = 16
ROUTING_LAYERS = ("M2", "M7")

# Reserved M7 tracks: every third from the die's west edge, starting with the
# first. Nothing of the block may come nearer to a track's centre than half a
# wire plus the spacing, so that the SoC's wire there is legal.
M7_FIRST_UM = 0.016
M7_PERIOD_UM = 0.192
M7_KEEPOUT_UM = 0.016 + 0.032

PIN_EDGES = [
    ("in_", "west"),
    ("pkt_", "west"),
    ("out_", "east"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("scan_", "south"),
]
PULSE_PREFIX = "u_store."
REGION_PREFIX = "u_rf."
REGION_NAME = "rf_fence"
LANE_REGION_PREFIX = "lane_fence_"
KEPT_PREFIX = "u_reset_sync."

# Each lane must have this share of its cells within reach of the fence, the
# depth of the strip that one side's lanes fill at the placement density.
LANE_NAME = re.compile(r"^g_iter\[(\d+)\]\.u_iteration\.g_lane\[(\d+)\]\.")
OPERAND_NAME = re.compile(r"\.u_lane\.word\[\d+\]")
LANES_PER_ITERATION = 3
LANE_SHARE = 0.5


class Failure(Exception):
    pass


# Reading LEF and DEF

def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pin_side(path):
    """The edge (west or east, unrotated) on which a macro's signal pins lie."""
    text = path.read_text()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))
    xs = []
    for block in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        name, body = block
        if "USE SIGNAL" not in body:
            continue
        for rect in re.findall(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+", body):
            xs.append((float(rect[0]) + float(rect[1])) / 2)
    if xs and max(xs) < width / 2:
        return "west"
    if xs and min(xs) > width / 2:
        return "east"
    return "both"


def read_tech_vias(path):
    """M7 rectangles of the technology LEF's fixed vias, in microns."""
    vias = {}
    text = path.read_text()
    for name, body in re.findall(r"^VIA\s+(\S+)\s+Default(.*?)^END\s+\1", text, re.S | re.M):
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M7":
                rects.append(tuple(float(word) for word in words[1:5]))
        vias[name] = rects
    return vias


def def_sections(text):
    """Split a DEF into named sections of statements that end in ';'."""
    sections = defaultdict(list)
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS",
                            "VIAS", "BLOCKAGES"):
                current = words[0]
                buffer = []
            elif words[0] in ("DIEAREA", "TRACKS", "UNITS"):
                sections[words[0]].append(line.strip())
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            sections[current].append(" ".join(buffer))
            buffer = []
    return sections


class Design:
    def __init__(self, path):
        text = path.read_text()
        sections = def_sections(text)
        if "DIEAREA" not in sections or not sections["COMPONENTS"]:
            raise Failure(f"{path} has no die area or no components")
        self.dbu = float(re.search(r"DISTANCE MICRONS\s+(\d+)", sections["UNITS"][0]).group(1))
        numbers = [float(value) for value in re.findall(r"-?\d+", sections["DIEAREA"][0])]
        self.die = tuple(value / self.dbu for value in numbers[:4])
        self.tracks = []
        for line in sections["TRACKS"]:
            found = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", line)
            if found:
                axis, start, count, step, layer = found.groups()
                self.tracks.append((axis, int(start) / self.dbu, int(count), int(step) / self.dbu, layer))

        self.components = {}
        for statement in sections["COMPONENTS"]:
            found = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not found:
                continue
            name = unescape(found.group(1))
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[name] = (found.group(2), location)

        self.pins = {}
        for statement in sections["PINS"]:
            found = re.match(r"-\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            if found:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None
                self.pins[unescape(found.group(1))] = (location, layers, "USE SIGNAL" in statement)

        self.regions = {}
        for statement in sections["REGIONS"]:
            found = re.match(r"-\s+(\S+)", statement)
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.regions[found.group(1)] = [tuple(int(value) / self.dbu for value in box) for box in boxes]
        self.groups = {}
        for statement in sections["GROUPS"]:
            words = statement.rstrip(";").split()
            members = []
            region = None
            for index, word in enumerate(words[2:], start=2):
                if word == "+":
                    if words[index + 1] == "REGION":
                        region = words[index + 2]
                    break
                members.append(unescape(word))
            self.groups[words[1]] = (members, region)

        self.nets = {}
        for statement in sections["NETS"]:
            found = re.match(r"-\s+(\S+)", statement)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[unescape(found.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in pins]
        self.net_wires = [statement for statement in sections["NETS"] if "ROUTED" in statement]
        self.special = sections["SPECIALNETS"]
        self.vias = {}
        for statement in sections["VIAS"]:
            found = re.match(r"-\s+(\S+)", statement)
            self.vias[found.group(1)] = statement

    def um(self, value):
        return int(value) / self.dbu


# Geometry

def box_of(design, name, sizes):
    master, location = design.components[name]
    width, height = sizes[master]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box, slack=0.0):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance_to(point, boxes):
    """Manhattan distance from a point to the nearest of some boxes, 0 inside."""
    return min(max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])
               for box in boxes)


def via_m7_rects(statement, dbu):
    """M7 rectangles of one via definition from the DEF's VIAS section."""
    rects = []
    for layer, x0, y0, x1, y1 in re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                            statement):
        if layer == "M7":
            rects.append(tuple(int(value) / dbu for value in (x0, y0, x1, y1)))
    rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
    if rule and "M7" in (rule.group(1), rule.group(3)):
        cut = [int(value) for value in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", statement).groups()]
        spacing = [int(value) for value in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", statement).groups()]
        enclosure = [int(value) for value in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement).groups()]
        rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", statement)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        ex, ey = enclosure[0:2] if rule.group(1) == "M7" else enclosure[2:4]
        offset = re.search(r"OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        dx, dy = (0, 0)
        if offset:
            values = [int(value) for value in offset.groups()]
            dx, dy = values[0:2] if rule.group(1) == "M7" else values[2:4]
        origin = re.search(r"ORIGIN\s+(-?\d+)\s+(-?\d+)", statement)
        ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
        rects.append(tuple(value / dbu for value in (
            -width / 2 - ex + dx + ox, -height / 2 - ey + dy + oy, width / 2 + ex + dx + ox, height / 2 + ey + dy + oy)))
    return rects


def m7_shapes(design, tech_vias):
    """Every M7 rectangle that the DEF draws: special and signal wires, vias, pins."""
    shapes = []
    via_rects = {name: via_m7_rects(statement, design.dbu) for name, statement in design.vias.items()}
    via_rects.update({name: rects for name, rects in tech_vias.items() if name not in via_rects})
    for statement in design.special + design.net_wires:
        for segment in re.split(r"\bNEW\b|\bROUTED\b", statement)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)", segment)
            tail = re.sub(r"\(.*\)", " ", segment).split()
            via = tail[-1].rstrip(";") if tail else ""
            coordinates = []
            last = (0, 0)
            for x, y, _ in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                coordinates.append((x / design.dbu, y / design.dbu))
                last = (x, y)
            if layer == "M7" and len(coordinates) >= 2 and not segment.split("+")[0].strip().startswith("M7 0 "):
                width = float(words[1]) / design.dbu if words[1].isdigit() else 0.032
                (x0, y0), (x1, y1) = coordinates[0], coordinates[1]
                half = width / 2
                shapes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            if via in via_rects and coordinates:
                x, y = coordinates[-1]
                for rect in via_rects[via]:
                    shapes.append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    for name, (location, layers, _) in design.pins.items():
        if "M7" in layers and location:
            shapes.append((location[0], location[1], location[0], location[1]))
    return shapes


# Checks

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{name:28} {'PASS' if passed else 'FAIL'}  {detail}")
        if not passed:
            self.failed += 1


def read_config(path):
    settings = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def netlist_area(path, sizes):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    total = 0.0
    for line in path.read_text().splitlines():
        found = pattern.match(line)
        if not found or found.group(1) in keywords:
            continue
        cell, name = found.group(1), found.group(2).lstrip("\\")
        twin = re.match(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$", cell)
        if twin and not name.startswith(KEPT_PREFIX):
            cell = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        if cell not in sizes:
            raise Failure(f"no size for {cell}")
        total += sizes[cell][0] * sizes[cell][1]
    if total == 0:
        raise Failure(f"no cells in {path}")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--outline", type=Path, help="accepted for reference; the DEF is what counts")
    args = parser.parse_args()

    report = Report()
    try:
        for path in (args.def_file, args.netlist, args.config):
            if not path.is_file():
                raise Failure(f"can't read {path}")
        sizes = read_lef_sizes(CELL_LEFS + [SRAM_LEF])
        pin_side = read_lef_pin_side(SRAM_LEF)
        tech_vias = read_tech_vias(TECH_LEF)
        design = Design(args.def_file)
        config = read_config(args.config)
        synthesized = netlist_area(args.netlist, sizes)
    except (Failure, OSError, AttributeError, KeyError, ValueError) as error:
        print(f"floorplan check: FAIL, {error}")
        return 1

    die = design.die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    rows = [box_of(design, name, sizes) for name, (master, location) in design.components.items()
            if master.startswith("TAPCELL") and location]
    macros = {name: box_of(design, name, sizes) for name, (master, location) in design.components.items()
              if master.startswith("fakeram") and location}
    cells = {name: box_of(design, name, sizes) for name, (master, location) in design.components.items()
             if not master.startswith("fakeram") and location and master in sizes}
    unplaced = [name for name, (master, location) in design.components.items() if not location]
    report.result("placed", not unplaced, f"{len(unplaced)} components without a place")

    # Core: the rows' extent, as taps sit at both ends of every row
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros.values())
    start = (synthesized + 0) / core_area
    report.result("start utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{100 * start:.1f}% of the core (synthesized cells with scan flops and SRAMs; "
                  f"{UTILIZATION:.0%} planned)")
    placed_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells.values())
    print(f"{'placed utilization':28} info  {100 * (placed_area + macro_area) / core_area:.1f}% "
          f"(cells, taps and SRAMs over the core)")

    aspect = die_width / die_height
    report.result("outline ratio", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                  f"{die_width:.2f} x {die_height:.2f} um, {aspect:.3f}:1 ({ASPECT}:1 within "
                  f"{ASPECT_TOLERANCE:.0%})")
    report.result("long side east-west", die_width > die_height, f"{die_width:.2f} um wide")

    # Macros: pulse SRAMs flush north in mirrored pairs with pins outwards,
    # delay lines flush south in the corners with pins inwards.
    pulse = sorted((name for name in macros if name.startswith(PULSE_PREFIX)), key=lambda n: macros[n][0])
    delay = sorted((name for name in macros if not name.startswith(PULSE_PREFIX)),
                   key=lambda n: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", n)])
    report.result("macro count", len(pulse) == 8 and 1 <= len(delay) <= 3,
                  f"{len(pulse)} pulse SRAMs, {len(delay)} delay lines (one for each iteration)")

    def facing(name):
        orient = design.components[name][1][2]
        mirrored = orient in ("FN", "S")
        if pin_side == "west":
            return "east" if mirrored else "west"
        return "west" if mirrored else "east"

    north = [name for name in pulse if abs(macros[name][3] - core[3]) > FLUSH_UM]
    report.result("pulse SRAMs flush north", not north, f"{len(north)} away from the north core edge")
    pairs_bad = []
    for west, east in zip(pulse[0::2], pulse[1::2]):
        if abs(macros[west][2] - macros[east][0]) > FLUSH_UM or facing(west) != "west" or facing(east) != "east":
            pairs_bad.append(f"{west}/{east}")
    report.result("pulse SRAMs mirrored pairs", not pairs_bad and len(pulse) == 8,
                  "back to back, pins facing outwards" if not pairs_bad else f"not so: {pairs_bad}")
    if 1 <= len(delay) <= 3:
        first, last = delay[0], delay[-1]
        south = all(abs(macros[name][1] - core[1]) <= FLUSH_UM for name in delay)
        report.result("delay lines flush south", south, ", ".join(delay))
        ends = abs(macros[first][0] - core[0]) <= FLUSH_UM
        if len(delay) > 1:
            ends = ends and abs(macros[last][2] - core[2]) <= FLUSH_UM
        report.result("delay lines at the ends", ends,
                      f"iteration 1 west ({first})" + (f", last iteration east ({last})" if len(delay) > 1 else ""))
        inward = facing(first) == "east" and (len(delay) == 1 or facing(last) == "west")
        report.result("delay lines face inwards", inward,
                      "pins " + " and ".join(facing(name) for name in delay))

    # Halos: no standard cell within the halo of a macro, but taps and end caps
    near = []
    for name, box in cells.items():
        master = design.components[name][0]
        if master.startswith("TAPCELL"):
            continue
        for macro in macros.values():
            grown = (macro[0] - HALO_UM + 1e-3, macro[1] - HALO_UM + 1e-3, macro[2] + HALO_UM - 1e-3,
                     macro[3] + HALO_UM - 1e-3)
            if overlap(box, grown):
                near.append(name)
                break
    report.result("macro halos", not near, f"{len(near)} cells within {HALO_UM} um of an SRAM"
                  + (f", such as {near[0]}" if near else ""))

    # Pin edges by prefix
    middle = (die[1] + die[3]) / 2
    wrong = []
    for name, (location, layers, signal) in design.pins.items():
        if not signal:
            continue
        if not location:
            wrong.append(f"{name} unplaced")
            continue
        edges = {"west": abs(location[0] - die[0]) < 0.5, "east": abs(location[0] - die[2]) < 0.5,
                 "south": abs(location[1] - die[1]) < 0.5, "north": abs(location[1] - die[3]) < 0.5}
        expected = next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), None)
        if expected is None or not edges[expected]:
            wrong.append(f"{name} not {expected}")
        elif name.startswith("in_") and location[1] > middle:
            wrong.append(f"{name} above the middle")
        elif name.startswith("pkt_") and location[1] < middle:
            wrong.append(f"{name} below the middle")
    report.result("pin edges", not wrong, "in_ west low, pkt_ west high, out_ east, clk rst_n scan_ south"
                  + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))

    # Routing layers: the flow's settings, and the pins' layers
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    pin_layers = {layer for location, layers, signal in design.pins.values() if signal for layer in layers}
    levels = {f"M{level}" for level in range(2, 8)}
    report.result("routing layers", (low, high) == ROUTING_LAYERS and pin_layers <= levels,
                  f"signals on {low} to {high}, pins on {' '.join(sorted(pin_layers))}")

    # Reserved M7 tracks: no track grid there, and nothing drawn near them
    def reserved(x):
        phase = (x - die[0] - M7_FIRST_UM) % M7_PERIOD_UM
        return min(phase, M7_PERIOD_UM - phase)

    track_hits = []
    for axis, start, count, step, layer in design.tracks:
        if layer == "M7" and axis == "X":
            for index in range(count):
                if reserved(start + index * step) < 1e-4:
                    track_hits.append(start + index * step)
                    break
    m7_grids = [track for track in design.tracks if track[4] == "M7" and track[0] == "X"]
    report.result("reserved M7 track grid", not track_hits and bool(m7_grids),
                  f"{len(m7_grids)} M7 grids" + (f", one at x = {track_hits[0]:.3f}" if track_hits else
                                                 ", none on a reserved track"))
    shapes = m7_shapes(design, tech_vias)
    intruders = []
    for shape in shapes:
        first = int((shape[0] - die[0] - M7_FIRST_UM - M7_KEEPOUT_UM) // M7_PERIOD_UM)
        last = int((shape[2] - die[0] - M7_FIRST_UM + M7_KEEPOUT_UM) // M7_PERIOD_UM) + 1
        for index in range(max(first, 0), last + 1):
            centre = die[0] + M7_FIRST_UM + index * M7_PERIOD_UM
            if shape[0] < centre + M7_KEEPOUT_UM - 1e-4 and shape[2] > centre - M7_KEEPOUT_UM + 1e-4:
                intruders.append((shape, centre))
                break
    report.result("reserved M7 tracks empty", not intruders,
                  f"{len(shapes)} M7 shapes, {len(intruders)} within {M7_KEEPOUT_UM * 1000:.0f} nm of a reserved track"
                  + (f", such as x {intruders[0][0][0]:.3f}..{intruders[0][0][2]:.3f} by {intruders[0][1]:.3f}"
                     if intruders else ""))

    # Register-file fence, and the lanes' fences beside it
    fence = [(name, boxes) for name, boxes in design.regions.items() if name == REGION_NAME]
    lane_fences = {name: boxes for name, boxes in design.regions.items() if name.startswith(LANE_REGION_PREFIX)}
    others = sorted(set(design.regions) - {REGION_NAME} - set(lane_fences))
    if len(fence) != 1 or not fence[0][1] or others:
        report.result("register-file fence", False,
                      f"{len(fence)} regions named {REGION_NAME}" + (f", unknown regions {others}" if others else ""))
    else:
        name, boxes = fence[0]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        share = area / core_area
        report.result("fence share of the core", share < REGION_SHARE, f"{100 * share:.1f}% (under 33.3%)")
        members = next((group[0] for group in design.groups.values() if group[1] == name), [])
        outside = [member for member in members if member in cells and
                   not any(inside(((cells[member][0] + cells[member][2]) / 2, (cells[member][1] + cells[member][3]) / 2),
                                  box) for box in boxes)]
        missing = [comp for comp in design.components if comp.startswith(REGION_PREFIX) and comp not in members]
        filled = sum((cells[member][2] - cells[member][0]) * (cells[member][3] - cells[member][1])
                     for member in members if member in cells)
        print(f"{'fence fill':28} info  {100 * filled / area:.1f}% of the fence ({len(members)} cells, "
              f"50% planned at the floorplan)")
        report.result("fence members inside", bool(members) and not outside and not missing,
                      f"{len(members)} cells in its group, {len(outside)} outside it, "
                      f"{len(missing)} register-file cells not in it")
    for name, boxes in sorted(lane_fences.items()):
        members = next((group[0] for group in design.groups.values() if group[1] == name), [])
        outside = [member for member in members if member in cells and
                   not any(inside(((cells[member][0] + cells[member][2]) / 2, (cells[member][1] + cells[member][3]) / 2),
                                  box) for box in boxes)]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        filled = sum((cells[member][2] - cells[member][0]) * (cells[member][3] - cells[member][1])
                     for member in members if member in cells)
        print(f"{name + ' fill':28} info  {100 * filled / area:.1f}% ({len(members)} cells, "
              f"58% planned at the floorplan)")
        report.result(f"{name} inside", bool(members) and not outside,
                      f"{len(members)} cells in its group, {len(outside)} outside it")

    # Lanes beside the fence
    check_lanes(report, cells, fence[0][1] if len(fence) == 1 else [], config, len(delay))

    # Scan chains: from each scan_in port through SI and QN to a scan_out port
    scan_flops = {name for name, (master, location) in design.components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, location) in design.components.items()
             if master.startswith(("DFF", "DHL", "DLL")) and not name.startswith(KEPT_PREFIX)]
    report.result("scan swap", not plain and bool(scan_flops),
                  f"{len(scan_flops)} scan flops, {len(plain)} other flops outside {KEPT_PREFIX[:-1]}")
    lengths, broken, seen = trace_chains(design, scan_flops)
    report.result("scan chains", not broken, f"{CHAINS - len(broken)} of {CHAINS} run from scan_in to scan_out"
                  + (f"; {broken[0]}" if broken else ""))
    report.result("chain lengths", max(lengths) - min(lengths) <= 1 and len(seen) == len(scan_flops),
                  f"{min(lengths)} to {max(lengths)} flops, {len(seen)} of {len(scan_flops)} scan flops on a chain")

    print(f"floorplan check: {'FAIL' if report.failed else 'PASS'}, {report.failed} checks failed")
    return 1 if report.failed else 0


def check_lanes(report, cells, fence_boxes, config, iterations):
    lanes = defaultdict(list)
    for name in cells:
        found = LANE_NAME.match(name)
        if found:
            lanes[(int(found.group(1)), int(found.group(2)))].append(name)
    expected = {(iteration, lane) for iteration in range(iterations) for lane in range(LANES_PER_ITERATION)}
    density = config.get("PLACE_DENSITY", "")
    problem = None
    if not fence_boxes:
        problem = "no register-file fence"
    elif not lanes:
        problem = "no lane cells (g_iter[i].u_iteration.g_lane[l]) in the DEF"
    elif set(lanes) != expected:
        problem = (f"lanes {sorted(set(lanes) ^ expected)} missing or extra for {iterations} iterations "
                   f"(one delay line each)")
    elif not re.fullmatch(r"\d*\.?\d+", density):
        problem = "no PLACE_DENSITY in the config"
    if problem:
        report.result("lanes beside the fence", False, problem)
        return

    # One iteration keeps its three lanes on one side of the fence, and more
    # iterations share the west and east sides.
    def area(name):
        box = cells[name]
        return (box[2] - box[0]) * (box[3] - box[1])

    sides = 1 if iterations == 1 else 2
    per_side = -(-len(lanes) // sides)
    lane_area = sum(area(name) for names in lanes.values() for name in names) / len(lanes)
    height = max(box[3] for box in fence_boxes) - min(box[1] for box in fence_boxes)
    reach = per_side * lane_area / float(density) / height
    print(f"{'lane reach':28} info  {reach:.1f} um ({per_side} lanes of {lane_area:.0f} um2 at density "
          f"{float(density):.2f} along the fence's {height:.1f} um side)")

    for (iteration, lane), names in sorted(lanes.items()):
        away = {name: distance_to(centre(cells[name]), fence_boxes) for name in names}
        distances = sorted(away.values())
        share = sum(distance <= reach for distance in distances) / len(distances)
        operands = [distance for name, distance in away.items() if OPERAND_NAME.search(name)]
        detail = (f"{100 * share:.0f}% of {len(names)} cells within {reach:.1f} um of the fence "
                  f"({100 * LANE_SHARE:.0f}% needed), median {distances[len(distances) // 2]:.1f} um")
        if operands:
            detail += f", operand register at most {max(operands):.1f} um"
        report.result(f"lane g_iter[{iteration}].g_lane[{lane}]", share >= LANE_SHARE, detail)


def trace_chains(design, scan_flops):
    """Follow each chain from its scan_in port. Between a QN and the next SI the
    search passes buffers and inverters, which hold repair may have put in."""
    passers = {name for name, (master, location) in design.components.items()
               if re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master)}
    loads = defaultdict(list)
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
            net_of[(inst, pin)] = net

    def next_stage(net):
        found = set()
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in loads[current]:
                if pin == "SI" and inst in scan_flops:
                    found.add(inst)
                elif inst == "PIN" and pin.startswith("scan_out"):
                    found.add(pin)
                elif inst in passers and pin == "A":
                    frontier.append(net_of.get((inst, "Y")))
        return found

    lengths, broken, seen = [], [], set()
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while True:
            found = next_stage(net)
            if len(found) != 1:
                broken.append(f"chain {chain} forks or stops after {length} flops")
                break
            stage = found.pop()
            if stage.startswith("scan_out"):
                break
            if stage in seen:
                broken.append(f"chain {chain} meets {stage} twice")
                break
            seen.add(stage)
            length += 1
            net = net_of.get((stage, "QN"))
        lengths.append(length)
    return lengths, broken, seen


if __name__ == "__main__":
    sys.exit(main())
