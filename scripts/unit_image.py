#!/usr/bin/env python3
"""Picture of a routed layout with the standard cells coloured by unit, and a table of the units' geometry."""
import argparse
import collections
import math
import re
import struct
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

# Units: key, legend text, colour, instance prefixes
UNITS = [
    ("lane0", "lane 0 (g_lane[0].u_lane)", 0xe6194b, ["g_lane[0].u_lane"]),
    ("lane1", "lane 1 (g_lane[1].u_lane)", 0x3cb44b, ["g_lane[1].u_lane"]),
    ("solver", "solver and rsqrt (u_solver)", 0x4363d8, ["u_solver"]),
    ("cov_seq", "covariance sequencer (u_cov_seq)", 0xf58231, ["u_cov_seq"]),
    ("operand", "operand network (u_operand)", 0x911eb4, ["u_operand"]),
    ("beam_fit", "beam fit and cosine table (u_beam_fit)", 0x42d4f4, ["u_beam_fit"]),
    ("ingress", "ingress (u_ingress)", 0xf032e6, ["u_ingress"]),
    ("egress", "egress (u_egress)", 0xffd700, ["u_egress"]),
    ("stall", "stall (u_stall)", 0x000075, ["u_stall"]),
    ("regs", "registers and control (u_regs, u_ctrl)", 0x9a6324, ["u_regs", "u_ctrl"]),
    ("other", "memory wrappers and reset synchronizers", 0x808000,
     ["u_cov_sb0", "u_cov_sb1", "u_cov_wb0", "u_cov_wb1", "u_eig0", "u_eig1", "u_eig2", "u_est_buf",
      "u_iter", "u_core_rst_sync", "u_apb_rst_sync", "u_core_rst_apb_sync"]),
]
NEUTRAL = ("neutral", "clock tree and scan buffers", 0xc0c0c0)
UNASSIGNED = ("unassigned", "no unit found", 0x000000)
UNIT_KEYS = [unit[0] for unit in UNITS]
UNIT_ORDER = {key: index for index, key in enumerate(UNIT_KEYS)}

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")
# Scan pins are left out of the walk, so that the chains do not join the units they cross.
SCAN_PINS = {"SE", "SI"}
READ_PINS = re.compile(r"^(rd_out|rdata_out)\[")
LANE_SOURCES = ["u_cov_sb0", "u_cov_sb1", "u_cov_wb0", "u_cov_wb1", "u_iter"]
SOUTH_ROW = ["u_cov_sb0", "u_cov_wb0", "u_cov_wb1", "u_cov_sb1"]

WHITE = 0xffffff
BLACK = 0x000000
PIN_GREY = 0x606060


def unescape(name):
    return name.replace("\\", "")


def read_dump(path):
    layout = {"insts": {}, "mpins": collections.defaultdict(list), "nets": [], "ports": {}}
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "inst":
                inst_id = int(fields[1])
                layout["insts"][inst_id] = {
                    "name": unescape(fields[2]), "master": fields[3], "type": fields[4],
                    "box": tuple(int(value) for value in fields[5:9]), "orient": fields[9]}
            elif kind == "mpin":
                layout["mpins"][int(fields[1])].append((fields[2], tuple(int(value) for value in fields[3:7])))
            elif kind == "net":
                pins = []
                for item in fields[3:]:
                    parts = item.split(":")
                    if parts[0] == "port":
                        pins.append(("port", unescape(parts[1]), parts[2], None))
                    else:
                        pins.append((int(parts[0]), parts[1], parts[2], parts[3]))
                layout["nets"].append((unescape(fields[1]), fields[2], pins))
            elif kind == "port":
                layout["ports"][unescape(fields[1])] = (fields[2], tuple(int(value) for value in fields[3:7]))
            elif kind in ("die", "core"):
                layout[kind] = tuple(int(value) for value in fields[1:5])
            elif kind == "dbu":
                layout["dbu"] = int(fields[1])
            else:
                raise SystemExit(f"unit_image: unknown record {kind!r} in {path}")
    for key in ("dbu", "die", "core"):
        if key not in layout:
            raise SystemExit(f"unit_image: {path} has no {key} record")
    return layout


def named_unit(name):
    for key, _, _, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix + "."):
                return key
    return None


def classify(layout):
    """Kind of every instance: tap, macro, neutral, named (with its unit) or free."""
    clock_drivers = set()
    for _, sig, pins in layout["nets"]:
        if sig == "CLOCK":
            for inst_id, _, io, _ in pins:
                if inst_id != "port" and io == "OUTPUT":
                    clock_drivers.add(inst_id)
    kinds = {}
    units = {}
    for inst_id, inst in layout["insts"].items():
        name = inst["name"]
        sequential = bool(SEQUENTIAL.match(inst["master"]))
        inst["sequential"] = sequential
        if inst["type"] == "CORE_WELLTAP":
            kinds[inst_id] = "tap"
        elif inst["type"] == "BLOCK":
            kinds[inst_id] = "macro"
        elif not sequential and (inst_id in clock_drivers or name.startswith("clkbuf")):
            kinds[inst_id] = "neutral"
        elif name.startswith(("scan_en_tree", "scan_out_buffer")):
            kinds[inst_id] = "neutral"
        elif named_unit(name):
            kinds[inst_id] = "named"
            units[inst_id] = named_unit(name)
        else:
            kinds[inst_id] = "free"
    return kinds, units


def build_graph(layout, kinds):
    """Data fan-out and fan-in between instances, without clock pins, and the fan-in of scan pins apart."""
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    scan_fanin = collections.defaultdict(list)
    port_sinks = collections.defaultdict(list)
    port_drivers = collections.defaultdict(list)
    for _, sig, pins in layout["nets"]:
        if sig == "CLOCK":
            continue
        drivers = []
        sinks = []
        scan_sinks = []
        for inst_id, pin, io, pin_sig in pins:
            if inst_id == "port":
                (drivers if io == "INPUT" else sinks).append(("port", pin))
                continue
            if kinds[inst_id] in ("tap", "neutral"):
                continue
            if io == "OUTPUT":
                drivers.append((inst_id, pin))
            elif io == "INPUT" and pin_sig != "CLOCK":
                if layout["insts"][inst_id]["sequential"] and pin in SCAN_PINS:
                    scan_sinks.append(inst_id)
                else:
                    sinks.append((inst_id, pin))
        for driver, _ in drivers:
            if driver == "port":
                continue
            for sink, _ in sinks:
                if sink != "port":
                    fanout[driver].append(sink)
                    fanin[sink].append(driver)
            for sink in scan_sinks:
                scan_fanin[sink].append(driver)
        for driver, name in drivers:
            if driver == "port":
                port_sinks[name].extend(sink for sink, _ in sinks if sink != "port")
        for sink, name in sinks:
            if sink == "port":
                port_drivers[name].extend(driver for driver, _ in drivers if driver != "port")
    return fanout, fanin, scan_fanin, port_sinks, port_drivers


def vote(labels):
    counts = collections.Counter(labels)
    return min(counts, key=lambda key: (-counts[key], UNIT_ORDER[key]))


def spread(seeds, edges, targets, units):
    """Nearest-first labelling: each target takes the majority unit of its labelled neighbours one level closer."""
    frontier = list(seeds)
    reached = set()
    while frontier:
        votes = collections.defaultdict(list)
        for inst_id in frontier:
            for neighbour in edges.get(inst_id, ()):
                if neighbour in targets and neighbour not in units:
                    votes[neighbour].append(units[inst_id])
        frontier = []
        for inst_id, labels in votes.items():
            units[inst_id] = vote(labels)
            frontier.append(inst_id)
        reached.update(frontier)
    return reached


def assign(layout):
    kinds, units = classify(layout)
    fanout, fanin, scan_fanin, port_sinks, port_drivers = build_graph(layout, kinds)
    insts = layout["insts"]
    free = {inst_id for inst_id, kind in kinds.items() if kind == "free"}

    # Forward: a cell belongs to the nearest registers it drives through logic
    registers = [inst_id for inst_id, unit in units.items() if insts[inst_id]["sequential"] and unit != "other"]
    forward = spread(registers, fanin, free, units)

    # Backward: cells whose logic ends at ports or macro inputs take the nearest labelled cells driving them
    backward = spread(list(units), fanout, free, units)

    # Scan: buffers that only feed scan inputs take the register they feed
    with_scan = {inst_id: fanin.get(inst_id, []) + scan_fanin.get(inst_id, [])
                 for inst_id in set(fanin) | set(scan_fanin)}
    scan = spread(list(units), with_scan, free, units)

    # Leftovers on the scan enable and scan out trees are neutral like the trees
    leftover = free - set(units)
    neighbours = collections.defaultdict(set)
    for _, _, pins in layout["nets"]:
        members = {pin[0] for pin in pins if pin[0] != "port"}
        for inst_id in members & leftover:
            neighbours[inst_id] |= members - {inst_id}
    changed = True
    while changed:
        changed = False
        for inst_id in sorted(leftover):
            if any(kinds[other] == "neutral" for other in neighbours[inst_id]):
                kinds[inst_id] = "neutral"
                leftover.discard(inst_id)
                changed = True

    how = {}
    for inst_id, kind in kinds.items():
        if kind == "named":
            how[inst_id] = "named"
        elif kind == "free":
            how[inst_id] = ("forward" if inst_id in forward else "backward" if inst_id in backward
                            else "scan" if inst_id in scan else "none")
    port_units = {}
    for name in layout["ports"]:
        neighbours = port_sinks.get(name, []) + port_drivers.get(name, [])
        labels = [units[inst_id] for inst_id in neighbours if inst_id in units]
        port_units[name] = vote(labels) if labels else None
    return kinds, units, how, port_units


def unit_geometry(layout, kinds, units):
    dbu = layout["dbu"]
    cells = collections.defaultdict(list)
    for inst_id, kind in kinds.items():
        if kind in ("named", "free") and inst_id in units:
            x0, y0, x1, y1 = layout["insts"][inst_id]["box"]
            centre = ((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu)
            cells[units[inst_id]].append(centre + (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
    geometry = {}
    for key, rows in cells.items():
        points = np.array(rows)
        geometry[key] = {
            "count": len(rows),
            "box": (points[:, 2].min(), points[:, 3].min(), points[:, 4].max(), points[:, 5].max()),
            "middle": tuple(np.percentile(points[:, 0], [10, 90])) + tuple(np.percentile(points[:, 1], [10, 90])),
            "centroid": (points[:, 0].mean(), points[:, 1].mean()),
        }
    missing = [key for key in UNIT_KEYS if key not in geometry]
    if missing:
        raise SystemExit(f"unit_image: no cells found for {', '.join(missing)}")
    return geometry


def macros_by_wrapper(layout):
    found = {}
    for inst_id, inst in layout["insts"].items():
        if inst["type"] == "BLOCK":
            found[inst["name"].split(".")[0]] = inst_id
    return found


def relation(centroid, box, orient, dbu):
    """Where a centroid lies against a macro: direction, clearance to its outline, and the side its pins face."""
    x, y = centroid
    x0, y0, x1, y1 = (value / dbu for value in box)
    north_south = "north" if y > y1 else "south" if y < y0 else ""
    east_west = "east" if x > x1 else "west" if x < x0 else ""
    if not (north_south or east_west):
        return "over it"
    clear_x = max(x0 - x, 0.0, x - x1)
    clear_y = max(y0 - y, 0.0, y - y1)
    pins_east = orient in ("MY", "R180")
    if east_west and not north_south:
        side = "pin side" if (east_west == "east") == pins_east else "back"
        return f"{east_west} of it, {clear_x:.1f} um clear, on its {side}"
    if north_south and not east_west:
        return f"{north_south} of it, {clear_y:.1f} um clear"
    return f"{north_south}-{east_west} of it, {math.hypot(clear_x, clear_y):.1f} um clear"


def table_text(layout, kinds, units, how, geometry):
    dbu = layout["dbu"]
    lines = ["# Unit geometry of the routed layout, written by scripts/unit_image.py", ""]
    lines.append(f"{'unit':<10}{'cells':>7}{'named':>7}{'fwd':>7}{'bwd':>7}{'scan':>6}"
                 f"  {'bounding box (um)':<30}{'middle 80% box (um)':<30}centroid (um)")
    for key in UNIT_KEYS:
        unit = geometry[key]
        counts = collections.Counter(how[inst_id] for inst_id, unit_key in units.items()
                                     if unit_key == key and kinds[inst_id] in ("named", "free"))
        box = "({:.1f}, {:.1f})-({:.1f}, {:.1f})".format(*unit["box"])
        left, right, bottom, top = unit["middle"]
        middle = f"({left:.1f}, {bottom:.1f})-({right:.1f}, {top:.1f})"
        centroid = "({:.1f}, {:.1f})".format(*unit["centroid"])
        lines.append(f"{key:<10}{unit['count']:>7}{counts['named']:>7}{counts['forward']:>7}{counts['backward']:>7}"
                     f"{counts['scan']:>6}  {box:<30}{middle:<30}{centroid}")
    kind_counts = collections.Counter(kinds.values())
    lines.append("")
    lines.append(f"neutral cells (clock tree, scan enable and scan out buffers): {kind_counts['neutral']}, "
                 f"taps: {kind_counts['tap']}, no unit found: {sum(1 for value in how.values() if value == 'none')}")

    # Lanes against the memories they read
    macros = macros_by_wrapper(layout)
    lines.append("")
    lines.append("Lane centroid to the read-data pins (centroid of the pins), in um")
    lines.append(f"{'lane':<8}{'macro':<20}{'read pins at':<18}{'dx':>8}{'dy':>8}{'distance':>10}"
                 "  where the lane centroid lies")
    for lane in ("lane0", "lane1"):
        cx, cy = geometry[lane]["centroid"]
        for wrapper in LANE_SOURCES:
            inst_id = macros[wrapper]
            boxes = [box for pin, box in layout["mpins"][inst_id] if READ_PINS.match(pin)]
            if not boxes:
                raise SystemExit(f"unit_image: {wrapper} has no read-data pins in the dump")
            px = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes) / dbu
            py = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes) / dbu
            inst = layout["insts"][inst_id]
            where = relation((cx, cy), inst["box"], inst["orient"], dbu)
            lines.append(f"{lane:<8}{inst['name']:<20}{'(%.1f, %.1f)' % (px, py):<18}{cx - px:>8.1f}{cy - py:>8.1f}"
                         f"{math.hypot(cx - px, cy - py):>10.1f}  {where}")

    # First loads of the read-data pins
    lines.append("")
    lines.append("First cells on the read-data nets, by unit, with their mean distance from the pin (um, x plus y)")
    wanted = {macros[wrapper] for wrapper in LANE_SOURCES}
    loads = collections.defaultdict(lambda: collections.defaultdict(list))
    for _, _, pins in layout["nets"]:
        read = [(inst_id, pin) for inst_id, pin, _, _ in pins if inst_id in wanted and READ_PINS.match(pin)]
        if not read:
            continue
        macro, pin = read[0]
        box = dict(layout["mpins"][macro])[pin]
        px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for inst_id, _, io, _ in pins:
            if inst_id != "port" and inst_id != macro and io == "INPUT":
                x0, y0, x1, y1 = layout["insts"][inst_id]["box"]
                key = units.get(inst_id, "neutral" if kinds[inst_id] == "neutral" else "unassigned")
                loads[macro][key].append((abs((x0 + x1) / 2 - px) + abs((y0 + y1) / 2 - py)) / dbu)
    for wrapper in LANE_SOURCES:
        macro = macros[wrapper]
        parts = sorted(loads[macro].items(), key=lambda item: -len(item[1]))
        text = ", ".join(f"{key} {len(values)} at {sum(values) / len(values):.1f}" for key, values in parts)
        lines.append(f"{layout['insts'][macro]['name']:<20}{text}")

    # Channels between the south-row macros
    south = sorted((layout["insts"][macros[name]]["box"], name) for name in SOUTH_ROW)
    lines.append("")
    lines.append("Channels between the south-row macros (core bottom to the lower macro top)")
    for (left, left_name), (right, right_name) in zip(south, south[1:]):
        x0, x1 = left[2] / dbu, right[0] / dbu
        y0, y1 = max(left[1], right[1]) / dbu, min(left[3], right[3]) / dbu
        inside = collections.Counter()
        area = collections.Counter()
        for inst_id, kind in kinds.items():
            if kind not in ("named", "free", "neutral"):
                continue
            bx0, by0, bx1, by1 = layout["insts"][inst_id]["box"]
            mx, my = (bx0 + bx1) / 2 / dbu, (by0 + by1) / 2 / dbu
            if x0 <= mx <= x1 and y0 <= my <= y1:
                key = units.get(inst_id, "neutral" if kind == "neutral" else "unassigned")
                inside[key] += 1
                area[key] += (bx1 - bx0) * (by1 - by0) / dbu / dbu
        total = sum(inside.values())
        fill = sum(area.values()) / ((x1 - x0) * (y1 - y0))
        shares = ", ".join(f"{key} {count} ({100 * count / total:.0f}%)" for key, count in inside.most_common(5))
        lines.append(f"{left_name} to {right_name}: x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f}, "
                     f"{total} cells, {100 * fill:.0f}% of the area in cells: {shares}")
    return "\n".join(lines) + "\n"


# Drawing

class Scene:
    """Shapes on one layer per style, rendered by a layout view."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.cell(self.layout.add_cell("pmi_engine_units"))
        self.styles = []

    def layer(self, colour, fill=True, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, fill, colour if frame is None else frame, width))
        return self.top.shapes(index)

    def text(self, shapes, string, height, x, y, halign="left", valign="bottom", rotate=False):
        """Text of the given height in um at (x, y) in um."""
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        text.size = height
        text.halign = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}[halign]
        text.valign = {"bottom": db.Text.VAlignBottom, "centre": db.Text.VAlignCenter, "top": db.Text.VAlignTop}[valign]
        shapes.insert(text)

    def render(self, frame, width_px):
        view = lay.LayoutView()
        # Font 3 is a scalable stroke font with lower case; text sizes then follow the layout.
        for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                              ("text-font", "3"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false"),
                              ("cell-box-visible", "false")):
            view.set_config(option, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, fill, frame_colour, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.fill_color = colour
            node.dither_pattern = 0 if fill else 1
            node.frame_color = frame_colour
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height_px = int(round(width_px * frame.height() / frame.width()))
        return view.get_pixels_with_options(width_px, height_px, 1, 1, 0.0, frame), height_px


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith("s_axis"):
        return "s_axis (ingress)"
    if base.startswith("m_axis"):
        return "m_axis (egress)"
    if base.startswith("apb_p"):
        return "APB"
    if base.startswith("scan"):
        return "scan"
    if base == "hold_in":
        return None
    return "clocks, resets"


def wrap(text, width):
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = (lines[-1] + " " + word).strip()
    return lines


NOTES = ("Registers and the few other cells that keep a hierarchical name give their unit by name. Every other cell, "
         "repair and port buffers included, takes the majority unit of the nearest registers that it drives, walking "
         "forward through logic. Where that walk reaches only ports or macro inputs, the cell takes the unit of the "
         "nearest assigned cells that drive it, and buffers that feed only scan inputs take the register they feed. "
         "Clock pins are never followed. Taps, fill and routing are hidden. Pins (north and west edges) have the colour "
         "of the unit they connect to, and scan and clock pins are grey. L0 and L1 mark the lane centroids.")


def draw(layout, kinds, units, how, port_units, geometry, width_px, out_png):
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    scene = Scene(dbu)
    unit_layers = {key: scene.layer(colour) for key, _, colour, _ in UNITS}
    neutral_layer = scene.layer(NEUTRAL[2])
    unassigned_layer = scene.layer(UNASSIGNED[2])
    macro_layer = scene.layer(0xf2f2f2, frame=BLACK, width=2)
    core_layer = scene.layer(WHITE, fill=False, frame=0xa0a0a0)
    pin_layers = {key: scene.layer(colour) for key, _, colour, _ in UNITS}
    pin_plain = scene.layer(PIN_GREY)
    marker = scene.layer(BLACK)
    text_layer = scene.layer(BLACK)

    # Cells
    for inst_id, kind in kinds.items():
        box = db.Box(*layout["insts"][inst_id]["box"])
        if kind == "neutral":
            neutral_layer.insert(box)
        elif kind in ("named", "free"):
            unit_layers.get(units.get(inst_id), unassigned_layer).insert(box)
    core_layer.insert(db.Box(*layout["core"]))

    # Macros, named by their wrappers
    for wrapper, inst_id in sorted(macros_by_wrapper(layout).items()):
        box = db.Box(*layout["insts"][inst_id]["box"])
        macro_layer.insert(box)
        centre = box.center()
        scene.text(text_layer, wrapper, 3.2, centre.x / dbu, centre.y / dbu, "centre", "centre", rotate=True)

    # Pins as ticks outside the die, and their group names
    tick = 2.0
    groups = {}
    for name, (io, (x0, y0, x1, y1)) in layout["ports"].items():
        unit = None if name.startswith("scan") else port_units.get(name)
        shapes = pin_layers.get(unit, pin_plain)
        x0, y0, x1, y1 = x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu
        edge = "north" if y1 >= die[3] else "west"
        if edge == "north":
            shapes.insert(db.DBox(x0 - 0.06, die[3], x1 + 0.06, die[3] + tick).to_itype(1.0 / dbu))
        else:
            shapes.insert(db.DBox(die[0] - tick, y0 - 0.06, die[0], y1 + 0.06).to_itype(1.0 / dbu))
        group = pin_group(name)
        if group:
            span = groups.setdefault((edge, group), [x0, y0, x1, y1])
            span[:] = [min(span[0], x0), min(span[1], y0), max(span[2], x1), max(span[3], y1)]
    for (edge, group), (x0, y0, x1, y1) in groups.items():
        if edge == "north":
            scene.text(text_layer, group, 2.6, (x0 + x1) / 2, die[3] + tick + 0.6, "centre", "bottom")
        else:
            scene.text(text_layer, group, 2.6, die[0] - tick - 0.6, (y0 + y1) / 2, "centre", "bottom", rotate=True)

    # Lane centroids
    for lane, tag in (("lane0", "L0"), ("lane1", "L1")):
        x, y = geometry[lane]["centroid"]
        marker.insert(db.DBox(x - 2.5, y - 0.35, x + 2.5, y + 0.35).to_itype(1.0 / dbu))
        marker.insert(db.DBox(x - 0.35, y - 2.5, x + 0.35, y + 2.5).to_itype(1.0 / dbu))
        scene.text(text_layer, tag, 2.8, x + 1.0, y + 0.8)

    # Legend under the die, in two columns
    counts = collections.Counter(units[inst_id] for inst_id, kind in kinds.items()
                                 if kind in ("named", "free") and inst_id in units)
    entries = [(unit_layers[key], f"{text}: {counts[key]:,}") for key, text, _, _ in UNITS]
    entries.append((neutral_layer, f"{NEUTRAL[1]}: {sum(1 for kind in kinds.values() if kind == 'neutral'):,}"))
    entries.append((unassigned_layer, f"{UNASSIGNED[1]}: {sum(1 for value in how.values() if value == 'none'):,}"))
    entries.append((macro_layer, "macro, by wrapper (wrapper.u_macro)"))
    half = (len(entries) + 1) // 2
    die_width = die[2] - die[0]
    top_y = die[1] - 4.0
    row = 4.4
    scene.text(text_layer, "Cells by unit (cell counts)", 2.8, die[0], top_y, valign="top")
    top_y -= 5.0
    for index, (shapes, text) in enumerate(entries):
        column, line = divmod(index, half)
        x = die[0] + column * die_width / 2
        y = top_y - line * row
        shapes.insert(db.DBox(x, y - 3.0, x + 3.0, y).to_itype(1.0 / dbu))
        scene.text(text_layer, text, 2.5, x + 4.5, y - 1.5, valign="centre")
    y = top_y - half * row - 1.0
    for line in wrap(NOTES, 104):
        scene.text(text_layer, line, 2.2, die[0], y, valign="top")
        y -= 3.3

    frame = db.DBox(die[0] - tick - 4.5, y - 1.0, die[2] + 2.0, die[3] + tick + 4.5)
    pixels, height_px = scene.render(frame, width_px)
    write_indexed_png(out_png, pixels, width_px, height_px)


def write_indexed_png(path, pixels, width, height):
    """Writes the view as an 8-bit palette PNG, which keeps the file small."""
    # The buffer starts with its width and height, then holds BGRA pixels.
    raw = np.frombuffer(pixels.to_bytes(), dtype=np.uint8, offset=8).reshape(height, width, 4)
    blue, green, red = (raw[:, :, channel].astype(np.uint32) for channel in range(3))
    colours = red << 16 | green << 8 | blue
    palette, indices = np.unique(colours, return_inverse=True)
    if len(palette) > 256:
        raise SystemExit(f"unit_image: {len(palette)} colours in the picture, more than a palette holds")
    indices = indices.reshape(height, width).astype(np.uint8)
    rgb = bytes(channel for colour in palette for channel in ((colour >> 16) & 255, (colour >> 8) & 255, colour & 255))
    rows = b"".join(b"\x00" + indices[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00Generated by scripts/unit_image.py from the routed layout database"))
        out.write(chunk(b"PLTE", rgb))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="text dump written by scripts/unit_image.tcl")
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    layout = read_dump(args.dump)
    kinds, units, how, port_units = assign(layout)
    geometry = unit_geometry(layout, kinds, units)
    table = table_text(layout, kinds, units, how, geometry)
    with open(args.table, "w") as out:
        out.write(table)
    print(table, end="")
    draw(layout, kinds, units, how, port_units, geometry, args.width, args.png)


if __name__ == "__main__":
    main()
