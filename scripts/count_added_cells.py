"""Cells that the layout adds to the synthesized netlist, by cause and stage.

Run in OpenROAD's Python: openroad -no_splash -threads 4 -python -exit scripts/count_added_cells.py [BUILD]
"""
import collections
import os
import re
import sys

import odb

STAGES = [
    ("floorplan", "floorplan/2_floorplan.def", "floorplan/floorplan.log"),
    ("placement", "place/3_place.def", "place/place.log"),
    ("clock tree", "cts/4_cts.def", "cts/cts.log"),
    ("global route", "grt/5_1_grt.def", "grt/grt.log"),
    ("detailed route", "route/pmi_engine.def", "route/drt.log"),
    ("ECO shift", "eco/shift/pmi_engine.def", "eco/eco_shift.log"),
    ("ECO func", "eco/pmi_engine.def", "eco/eco_func.log"),
]
FINAL_DEF = "final/pmi_engine.def"
SYNTH_NETLIST = "synth/pmi_engine.v"
MACRO_MASTERS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]

# Added cells by instance name, first match wins
ADDED_BY_NAME = [
    ("taps", r"^(TAP_|PHY_EDGE_ROW_)"),
    ("port buffers", r"^(input|output)\d+$"),
    ("scan enable tree", r"^scan_en_tree_"),
    ("scan out buffers", r"^scan_out_buffer_"),
    ("macro clock buffers", r"(_u_macro_clk|_core_clk_sram)\d*$"),
    ("clock tree buffers", r"^clkbuf_"),
    ("gated clock leaf buffers", r"_icg_leaf\d*$"),
    ("hold buffers", r"^hold\d+$"),
    ("rebuffering, added", r"^rebuffer\d+$"),
    ("remapping, added", r"^remap\d+$"),
    ("cloning", r"^clone\d+$"),
    ("slew, capacitance, fanout and wire", r"^(load_slew|wire|fanout|max_length|split|cap)\d+$"),
]

ROWS = [
    ("Taps", [("taps", "taps and end caps")]),
    ("Ports", [("port buffers", "input and output buffers")]),
    ("Design repair", [("slew, capacitance, fanout and wire", "slew, capacitance, fanout, wire"),
                       ("tie cells", "tie cells, one per load")]),
    ("Clock tree", [("clock tree buffers", "tree buffers"),
                    ("macro clock buffers", "macro clock buffers"),
                    ("gated clock leaf buffers", "gated clock leaf buffers")]),
    ("Hold repair", [("hold buffers", "hold buffers")]),
    ("Setup repair", [("placement rebuffering, added", "rebuffering in global placement, added"),
                      ("placement buffers removed", "rebuffering in global placement, removed"),
                      ("rebuffering, added", "rebuffering, added"),
                      ("buffers removed", "buffers and inverters removed"),
                      ("remapping, added", "remapping, cells added"),
                      ("logic removed", "remapping, cells removed"),
                      ("cloning", "cloning")]),
    ("Scan", [("scan enable tree", "scan_en tree"),
              ("scan out buffers", "scan out buffers"),
              ("scan buffers removed", "earlier scan_en buffers removed")]),
    ("Other", [("other", "anything else")]),
]

HOLD_KINDS = [
    "SI, straight from QN",
    "SI, other driver",
    "D, from an input port",
    "D, from a register or logic",
    "macro write data",
    "macro address and control",
    "reset pin",
    "output port",
    "ahead of a gate",
    "several kinds",
]


def fail(text):
    sys.exit("count_added_cells: " + text)


def plain(name):
    return name.replace("\\", "")


def is_buffer(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def is_tie(master):
    return master.startswith("TIE")


def synth_cells(path):
    cells = {}
    pattern = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def read_layout(def_path, lefs):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        fail("cannot read " + def_path)
    return db, chip.getBlock()


# Instances of a layout without fill, and the buffers hanging on scan_en
def census(block):
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        cells[plain(inst.getName())] = master.getName()
    scan_buffers = set()
    port = block.findBTerm("scan_en")
    nets = [port.getNet()] if port and port.getNet() else []
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not is_buffer(inst.getMaster().getName()):
                continue
            name = plain(inst.getName())
            if name in scan_buffers:
                continue
            scan_buffers.add(name)
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet():
                    nets.append(other.getNet())
    return cells, scan_buffers


# Timing-driven global placement keeps the buffering of its last timing pass.
def added_cause(name, master, stage):
    for cause, pattern in ADDED_BY_NAME:
        if re.search(pattern, name):
            return "placement " + cause if stage == "placement" and cause == "rebuffering, added" else cause
    if is_tie(master):
        return "tie cells"
    return "other"


def removed_cause(name, master, scan_buffers, stage):
    if name in scan_buffers:
        return "scan buffers removed"
    if is_buffer(master):
        return "placement buffers removed" if stage == "placement" else "buffers removed"
    if is_tie(master):
        return "other"
    return "logic removed"


def resize_kind(before, after):
    if before.startswith("DFFHQN") and after.startswith("SDFH"):
        return "scan swap (DFFHQN to SDFH)"
    base_before, vt_before = before.rsplit("_", 1)
    base_after, vt_after = after.rsplit("_", 1)
    if base_before == base_after and vt_before != vt_after:
        return "threshold swap"
    return "drive or function"


# Figures that the stage logs print, to set beside the databases
def log_figures(path):
    figures = collections.Counter()
    in_setup = False
    with open(path) as log:
        for line in log:
            if "| Removed |" in line:
                in_setup = True
            if re.search(r"repair_timing: wall", line):
                in_setup = False
            patterns = [
                (r"TAP-0004\] Inserted (\d+) endcaps", "end caps"),
                (r"TAP-0005\] Inserted (\d+) tapcells", "taps"),
                (r"RSZ-0027\] Inserted (\d+) .*input buffers", "port buffers"),
                (r"RSZ-0028\] Inserted (\d+) .*output buffers", "port buffers"),
                (r"CTS-0018\]\s+Created (\d+) clock buffers", "clock tree buffers"),
                (r"RSZ-0038\] Inserted (\d+) buffers", "design repair buffers"),
                (r"RSZ-9912\].*added (\d+)", "tie cells"),
                (r"RSZ-0040\] Inserted (\d+) buffers", "setup buffers inserted"),
                (r"RSZ-0059\] Removed (\d+) buffers", "setup buffers removed"),
                (r"RSZ-9903\] Rebuilt (\d+) cones", "setup cones rebuilt"),
                (r"^scan swap: (\d+) flops", "scan swap"),
                (r"^scan_en tree: (\d+) buffers", "scan_en tree"),
                (r"^scan_en: .*, (\d+) earlier buffers removed", "scan_en buffers removed"),
                (r"RSZ-0039\] Resized (\d+) instances", "resized, design repair"),
                (r"RSZ-0051\] Resized (\d+) instances", "resized, setup repair"),
                (r"RSZ-0132\] Resized (\d+) instances", "resized, hold repair"),
            ]
            for pattern, key in patterns:
                match = re.search(pattern, line)
                if match:
                    figures[key] += int(match.group(1))
            match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
            if match:
                key = "hold buffers, in setup repair" if in_setup else "hold buffers, in hold repair"
                figures[key] += int(match.group(1))
    return figures


# Hold buffers of the final layout by the pins that their chains end on
def hold_endpoints(block):
    hold_name = re.compile(r"^hold\d+$")

    def is_hold(inst):
        return hold_name.match(plain(inst.getName())) is not None

    def pin_net(inst, output):
        for iterm in inst.getITerms():
            if (iterm.isOutputSignal() if output else iterm.isInputSignal()) and iterm.getNet():
                return iterm.getNet()
        return None

    def chain_root(inst):
        net = pin_net(inst, False)
        while net is not None:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return "port", "", ""
            driver = drivers[0].getInst()
            if is_hold(driver):
                net = pin_net(driver, False)
                continue
            return driver.getMaster().getName(), drivers[0].getMTerm().getName(), plain(driver.getName())
        return "", "", ""

    def chain_sinks(inst):
        sinks = []
        pending = [inst]
        while pending:
            net = pin_net(pending.pop(), True)
            if net is None:
                continue
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                if is_hold(load):
                    pending.append(load)
                else:
                    sinks.append((load.getMaster().getName(), iterm.getMTerm().getName(), plain(load.getName())))
            for bterm in net.getBTerms():
                sinks.append(("port", "", bterm.getName()))
        return sinks

    def kind(root, sink):
        master, pin, name = sink
        root_master, root_pin, root_name = root
        if master == "port" or name.startswith("output"):
            return "output port"
        if master in MACRO_MASTERS:
            return "macro write data" if re.match(r"(wd_in|wdata_in)", pin) else "macro address and control"
        if re.match(r"(SDF|DFF)", master):
            if pin == "SI":
                return "SI, straight from QN" if root_pin == "QN" and root_master.startswith("SDF") else "SI, other driver"
            if pin == "D":
                from_port = root_master == "port" or root_name.startswith("input")
                return "D, from an input port" if from_port else "D, from a register or logic"
            return "reset pin"
        return "ahead of a gate"

    buffers = {}
    endpoints = collections.defaultdict(set)
    for inst in block.getInsts():
        if not is_hold(inst):
            continue
        root = chain_root(inst)
        kinds = set()
        for sink in chain_sinks(inst):
            sink_kind = kind(root, sink)
            kinds.add(sink_kind)
            endpoints[sink_kind].add((sink[2], sink[1]))
        buffers[plain(inst.getName())] = kinds.pop() if len(kinds) == 1 else "several kinds"
    return buffers, {key: len(value) for key, value in endpoints.items()}


def table(title, columns, rows):
    widths = [max(len(str(row[0])) for row in rows + [[title]])]
    for index, column in enumerate(columns):
        widths.append(max(len(column), *(len(str(row[index + 1])) for row in rows)))
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join([title.ljust(widths[0])] + [column.rjust(width) for column, width in zip(columns, widths[1:])]))
    print(line)
    for row in rows:
        print("  ".join([str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]))
    print(line)
    print()


def number(value):
    return f"{value:,}" if value else ""


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build"
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(platform, name) for name in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    for macro in MACRO_MASTERS:
        copy = os.path.join(build, "macros", macro + ".lef")
        lefs.append(copy if os.path.exists(copy) else os.path.join(platform, macro + ".lef"))
    needed = lefs + [os.path.join(build, path) for path in [SYNTH_NETLIST, FINAL_DEF]]
    needed += [os.path.join(build, path) for _, layout, log in STAGES for path in (layout, log)]
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        fail("missing " + ", ".join(missing))

    previous = synth_cells(os.path.join(build, SYNTH_NETLIST))
    synth_count = sum(1 for master in previous.values() if master not in MACRO_MASTERS)
    previous_scan = set()
    born = {name: "synthesis" for name in previous}
    stage_names = [stage for stage, _, _ in STAGES]
    net = {stage: collections.Counter() for stage in stage_names}
    resized = {stage: collections.Counter() for stage in stage_names}
    logs = {}
    after = {}
    others = []

    # Differences between consecutive stages
    for stage, layout, log in STAGES:
        db, block = read_layout(os.path.join(build, layout), lefs)
        cells, scan_buffers = census(block)
        odb.dbDatabase.destroy(db)
        for name, master in cells.items():
            if name not in previous:
                cause = added_cause(name, master, stage)
                net[stage][cause] += 1
                born[name] = stage
                if cause == "other":
                    others.append(f"{stage}: + {name} ({master})")
            elif previous[name] != master:
                resized[stage][resize_kind(previous[name], master)] += 1
        for name, master in previous.items():
            if name not in cells:
                cause = removed_cause(name, master, previous_scan, stage)
                net[stage][cause] -= 1
                if cause == "other":
                    others.append(f"{stage}: - {name} ({master})")
        logs[stage] = log_figures(os.path.join(build, log))
        after[stage] = sum(1 for master in cells.values() if master not in MACRO_MASTERS)
        previous, previous_scan = cells, scan_buffers

    db, block = read_layout(os.path.join(build, FINAL_DEF), lefs)
    final_cells, _ = census(block)
    hold_kinds, hold_endpoint_counts = hold_endpoints(block)
    odb.dbDatabase.destroy(db)
    if final_cells != previous:
        fail(f"{FINAL_DEF} differs from the last ECO layout")
    final_count = sum(1 for master in final_cells.values() if master not in MACRO_MASTERS)

    # Cells by cause
    columns = stage_names + ["total"]
    rows = []
    for group, causes in ROWS:
        for cause, label in causes:
            values = [net[stage][cause] for stage in stage_names]
            rows.append([f"{group}: {label}"] + [number(value) for value in values] + [number(sum(values))])
    totals = [sum(net[stage].values()) for stage in stage_names]
    rows.append(["Net change"] + [number(value) for value in totals] + [number(sum(totals))])
    rows.append(["Standard cells after the stage"] + [f"{after[stage]:,}" for stage in stage_names] + [f"{final_count:,}"])
    print(f"Synthesized standard cells: {synth_count:,}; final layout without fill: {final_count:,} "
          f"standard cells and {len(final_cells) - final_count} macros\n")
    table("Cells added (+) and removed (-)", columns, rows)
    if synth_count + sum(totals) != final_count:
        fail(f"counts do not add up: {synth_count} + {sum(totals)} != {final_count}")
    print(f"{synth_count:,} + {sum(totals):,} = {final_count:,} standard cells\n")
    for line in others:
        print("unclassified", line)

    # Cells resized in place
    kinds = ["scan swap (DFFHQN to SDFH)", "threshold swap", "drive or function"]
    rows = [[kind] + [number(resized[stage][kind]) for stage in stage_names]
            + [number(sum(resized[stage][kind] for stage in stage_names))] for kind in kinds]
    table("Cells resized (same name)", columns, rows)

    # Stage logs beside the databases
    keys = sorted({key for figures in logs.values() for key in figures})
    rows = [[key] + [number(logs[stage][key]) for stage in stage_names]
            + [number(sum(logs[stage][key] for stage in stage_names))] for key in keys]
    table("Stage logs", columns, rows)

    # Hold buffers of the final layout by endpoint
    by_kind = collections.Counter((kind, born[name]) for name, kind in hold_kinds.items())
    hold_stages = [stage for stage in stage_names if any(by_kind[(kind, stage)] for kind in HOLD_KINDS)]
    rows = []
    for kind in HOLD_KINDS:
        values = [by_kind[(kind, stage)] for stage in hold_stages]
        rows.append([kind] + [number(value) for value in values] + [number(sum(values)),
                                                                     number(hold_endpoint_counts.get(kind, 0))])
    values = [sum(by_kind[(kind, stage)] for kind in HOLD_KINDS) for stage in hold_stages]
    rows.append(["all"] + [number(value) for value in values] + [number(sum(values)), ""])
    table("Hold buffers by the pins they feed", hold_stages + ["total", "pins"], rows)


main()
