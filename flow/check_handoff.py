import argparse
import collections
import os
import re
import sys

import klayout.db as kdb

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def finish(name):
    if misses:
        print(f"{name}: {len(misses)} misses")
        sys.exit(1)
    print(f"{name}: pass")


def read_text(path):
    if not os.path.isfile(path):
        miss(f"{path} is missing")
        return None
    if os.path.getsize(path) == 0:
        miss(f"{path} is empty")
        return None
    with open(path, errors="replace") as file:
        return file.read()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.S | re.M)
    return match.group(1) if match else None


# GDS
KNOWN_KLAYOUT_WARNINGS = [
    # The kit's technology file reads layouts at 0.25 nm, and DEF units are 1 nm.
    re.compile(r"^Warning: DEF UNITS does not match reader DBU"),
]


def def_contents(path, tech_lef):
    text = read_text(path)
    tech = read_text(tech_lef)
    if text is None or tech is None:
        return None, None
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")
    special = section(text, "SPECIALNETS")
    if components is None or nets is None or special is None:
        miss(f"{path} lacks a COMPONENTS, NETS or SPECIALNETS section")
        return None, None
    masters = collections.Counter()
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", components, re.M):
        masters[match.group(1)] += 1

    # Vias are the DEF's own and the technology LEF's. Outside parentheses, a route
    # names nothing else that could be taken for one.
    names = set(re.findall(r"^VIA (\S+)", tech, re.M))
    names |= set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS") or "", re.M))
    use = re.compile(r"(?<!\S)(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")(?=[\s;])")
    vias = collections.Counter()
    for body in (nets, special):
        for match in use.finditer(re.sub(r"\([^()]*\)", " ", body)):
            vias[match.group(1)] += 1
    return masters, vias


def check_gds(args):
    log = read_text(args.log)
    if log is not None:
        for line in log.splitlines():
            if line.startswith("Warning") and not any(known.match(line) for known in KNOWN_KLAYOUT_WARNINGS):
                miss(f"KLayout: {line}")
            if line.startswith("[ERROR]"):
                miss(f"KLayout: {line}")

    masters, vias = def_contents(args.def_file, args.tech_lef)
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        miss(f"{args.gds} is missing or empty")
        finish("gds")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        miss(f"top cells are {tops}, not [{args.top}]")
        finish("gds")
    top = layout.cell(args.top)

    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()

    # Every cell is drawn, except the SRAMs, for which the kit has no layout.
    allowed = set(args.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        if name not in allowed:
            miss(f"cell {name} is empty in the GDS")

    if masters is not None:
        for master, count in sorted(masters.items()):
            if placed[master] != count:
                miss(f"{master}: {count} in the DEF, {placed[master]} in the GDS")
        for name in placed:
            if not name.startswith("VIA_") and name not in masters:
                miss(f"{name} is placed in the GDS but not in the DEF")

    # A via that KLayout could not find in the LEFs is dropped with only a warning.
    if vias is not None:
        if not vias:
            miss("the DEF has no vias")
        for via, count in sorted(vias.items()):
            cell = f"VIA_{via}"
            if placed[cell] != count:
                miss(f"via {via}: {count} in the DEF, {placed[cell]} in the GDS")
            elif layout.cell(cell) is None or layout.cell(cell).is_empty():
                miss(f"via {via} has no shapes in the GDS")

    cells = sum(count for name, count in placed.items() if not name.startswith("VIA_"))
    via_count = sum(count for name, count in placed.items() if name.startswith("VIA_"))
    print(f"gds: {os.path.getsize(args.gds)} bytes, {layout.cells()} cells, {cells} placed cells, {via_count} vias, empty: {' '.join(empty) or 'none'}")
    finish("gds")


# VIEWS
def lef_macro(path):
    text = read_text(path)
    if text is None:
        return None
    macro = {"name": None, "size": None, "pins": {}, "obs": collections.defaultdict(list)}
    target = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and target is None:
            target = macro["pins"].setdefault(words[1], collections.defaultdict(list))
        elif keyword == "OBS":
            target = macro["obs"]
        elif keyword == "END" and len(words) > 1 and words[1] in macro["pins"]:
            target = None
        elif keyword == "END" and target is macro["obs"]:
            target = None
        elif keyword == "LAYER" and target is not None:
            layer = words[1]
        elif keyword == "RECT" and target is not None:
            values = [float(word) for word in words[1:5]]
            target[layer].append(kdb.Box(*[round(value * 1000) for value in values]))
        elif keyword in ("POLYGON", "VIA") and target is not None:
            miss(f"{path}:{number}: {keyword} is not read by this check")
    return macro


def check_lef(path, outline):
    macro = lef_macro(path)
    if macro is None:
        return None
    die = outline["die"]
    notch = outline["notch"]
    scale = 1000 / outline["dbu"]
    die_box = kdb.Box(*[round(value * scale) for value in die])
    notch_box = kdb.Box(*[round(value * scale) for value in notch])
    shape = kdb.Region(die_box) - kdb.Region(notch_box)

    if macro["name"] != "timd":
        miss(f"the LEF's macro is {macro['name']}, not timd")
    if macro["size"] is None:
        miss("the LEF has no SIZE")
        return None
    elif (round(macro["size"][0] * 1000), round(macro["size"][1] * 1000)) != (die_box.width(), die_box.height()):
        miss(f"LEF SIZE {macro['size']} is not the die box {die_box}")

    if notch_box.right != die_box.right or notch_box.top != die_box.top:
        miss(f"the notch {notch_box} is not in the northeast corner of {die_box}")
    for name, share, value, full in (("width", 0.4, notch_box.width(), die_box.width()), ("height", 0.5, notch_box.height(), die_box.height())):
        if abs(value / full - share) > 0.01:
            miss(f"the notch's {name} is {value / full:.3f} of the box, not {share}")

    # Every layer that the abstract blocks is blocked exactly over the L.
    required = [f"M{index}" for index in range(1, 10)]
    for layer in required:
        if layer not in macro["obs"]:
            miss(f"LEF OBS has no {layer}")
    for layer, boxes in sorted(macro["obs"].items()):
        region = kdb.Region()
        for box in boxes:
            region.insert(box)
        if not (region ^ shape).is_empty():
            area = region.merged().area() / 1e6
            notch_area = (region & kdb.Region(notch_box)).area() / 1e6
            miss(f"LEF OBS on {layer} is not the L: {area:.1f} um2 against {shape.area() / 1e6:.1f}, {notch_area:.1f} um2 in the notch")

    for pin, layers in sorted(macro["pins"].items()):
        for layer, boxes in layers.items():
            for box in boxes:
                if not (kdb.Region(box) - shape).is_empty():
                    miss(f"pin {pin} on {layer} lies outside the L: {box}")
    if not macro["pins"]:
        miss("the LEF has no pins")

    print(f"lef: SIZE {macro['size'][0]} x {macro['size'][1]} um, notch {notch_box.width() / 1000:.3f} x {notch_box.height() / 1000:.3f} um, {len(macro['pins'])} pins, OBS on {len(macro['obs'])} layers")
    return set(macro["pins"])


def check_lib(path, corner, pins):
    text = read_text(path)
    if text is None:
        return None
    figures = {}
    library = re.search(r"^library \((\S+)\)", text, re.M)
    if not library or library.group(1) != f"timd_{corner}":
        miss(f"{path}: library is not timd_{corner}")
    if not re.search(r'^\s*cell \("?timd"?\)', text, re.M):
        miss(f"{path}: no cell timd")
    voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text)
    figures["voltage"] = float(voltage.group(1)) if voltage else None
    figures["arcs"] = len(re.findall(r"^\s*timing\s*\(\)", text, re.M))
    if figures["arcs"] == 0:
        miss(f"{path}: no timing arcs")
    lib_pins = set(re.findall(r'^\s*pin\s*\("([^"]+)"\)', text, re.M))
    if pins is not None and lib_pins != pins:
        miss(f"{path}: pins differ from the LEF ({len(lib_pins)} against {len(pins)}; {sorted(lib_pins ^ pins)[:4]})")
    # Clock to output: the first entry of each rising_edge arc's cell_rise table.
    delays = [float(value) for value in re.findall(r'timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-\d.]+)', text)]
    if not delays:
        miss(f"{path}: no clock-to-output arc")
    figures["clock_to_output"] = sum(delays) / len(delays) if delays else None
    mean = f"{figures['clock_to_output']:.1f}" if delays else "none"
    print(f"lib {corner}: {figures['arcs']} arcs, {len(lib_pins)} pins, nominal {figures['voltage']} V, mean clock to output {mean} ps over {len(delays)} arcs")
    return figures


def verilog_module(path):
    text = read_text(path)
    if text is None:
        return None, None
    header = re.search(r"^module timd\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        miss(f"{path}: no module timd")
        return None, None
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add(f"{name}[{bit}]")
    cells = collections.Counter(match.group(1) for match in re.finditer(r"^ (\w+) +\\?\S+\s*\(", text, re.M))
    return ports, cells


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def check_netlists(logical, power, pins):
    ports, cells = verilog_module(logical)
    power_ports, power_cells = verilog_module(power)
    if ports is None or power_ports is None:
        return
    supplies = {"VDD", "VSS"}
    if pins is not None and ports != pins - supplies:
        miss(f"{logical}: ports differ from the LEF's signal pins ({sorted(ports ^ (pins - supplies))[:4]})")
    if pins is not None and power_ports != pins:
        miss(f"{power}: ports differ from the LEF's pins ({sorted(power_ports ^ pins)[:4]})")
    physical = sum(count for name, count in cells.items() if PHYSICAL.match(name))
    if physical:
        miss(f"{logical}: {physical} physical cells")
    power_physical = sum(count for name, count in power_cells.items() if PHYSICAL.match(name))
    if power_physical == 0:
        miss(f"{power}: no tap or fill cells")
    logical_cells = {name: count for name, count in power_cells.items() if not PHYSICAL.match(name)}
    if logical_cells != dict(cells):
        miss(f"{logical} and {power} differ in their logical cells")
    if not cells:
        miss(f"{logical}: no cells")
    print(f"netlists: {sum(cells.values())} cells in timd.v, {sum(power_cells.values())} in timd_pg.v ({power_physical} physical)")


def check_spef(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        miss(f"{path} is missing or empty")
        return
    design = False
    nets = 0
    with open(path, errors="replace") as file:
        for line in file:
            if line.startswith("*D_NET "):
                nets += 1
            elif line.startswith('*DESIGN "timd"'):
                design = True
    if not design:
        miss(f"{path}: no *DESIGN timd")
    if nets == 0:
        miss(f"{path}: no *D_NET")
    print(f"spef {os.path.basename(path)}: {nets} nets")


def check_sdc(path, committed, case_value):
    """case_value: the value at which the mode holds scan_en, or None where the mode times it from the port."""
    text = read_text(path)
    source = read_text(committed)
    if text is None or source is None:
        return
    written = re.search(r"create_clock -name clk -period (\S+)", text)
    wanted = re.search(r"create_clock -name clk -period (\S+)", source)
    if not written or not wanted or float(written.group(1)) != float(wanted.group(1)):
        miss(f"{path}: clock clk not as in {committed}")
    if "set_propagated_clock" not in text:
        miss(f"{path}: clock not propagated")
    held = re.search(r"set_case_analysis (\S+) \[get_ports {?scan_en}?\]", text)
    if case_value is not None:
        if not held or held.group(1) != str(case_value):
            miss(f"{path}: scan_en not held at {case_value}")
    else:
        if held:
            miss(f"{path}: scan_en held at {held.group(1)}, where this mode times it")
        for bound in ("max", "min"):
            if not re.search(rf"set_input_delay \S+ -clock \[get_clocks {{?clk}}?\] -{bound} .*\[get_ports {{?scan_en}}?\]",
                             text):
                miss(f"{path}: scan_en has no -{bound} input delay, so it is not timed")
    if "at_mean_arrival" in text or re.search(r"^\s*source\s", text, re.M):
        miss(f"{path}: the port budgets' reference is not resolved")
    print(f"sdc {os.path.basename(path)}: period {written.group(1) if written else None}, {len(text.splitlines())} lines")


def check_views(args):
    outline = {}
    text = read_text(args.outline)
    if text is not None:
        for line in text.splitlines():
            words = line.split()
            outline[words[0]] = [int(word) for word in words[1:]]
        outline["dbu"] = outline["dbu"][0]
    if set(outline) != {"die", "notch", "dbu"}:
        miss(f"{args.outline} does not give the die, notch and dbu")
        finish("views")

    directory = args.views
    pins = check_lef(os.path.join(directory, "timd.lef"), outline)
    figures = {}
    for corner in ("slow", "typical", "fast"):
        figures[corner] = check_lib(os.path.join(directory, f"timd_{corner}.lib"), corner, pins)
        check_spef(os.path.join(directory, f"timd_{corner}.spef"))
    # Each corner's model comes from its own session, so clock to output and voltage
    # rise or fall in order. Equal figures point to corners mixed in one session.
    if all(figures[corner] and figures[corner]["clock_to_output"] is not None for corner in figures):
        slow, typical, fast = (figures[corner]["clock_to_output"] for corner in ("slow", "typical", "fast"))
        if not slow > typical > fast:
            miss(f"clock to output is not slow > typical > fast: {slow:.1f}, {typical:.1f}, {fast:.1f} ps")
        volts = [figures[corner]["voltage"] for corner in ("slow", "typical", "fast")]
        if None in volts or not volts[0] < volts[1] < volts[2]:
            miss(f"nominal voltages are not slow < typical < fast: {volts}")
    check_netlists(os.path.join(directory, "timd.v"), os.path.join(directory, "timd_pg.v"), pins)
    check_sdc(os.path.join(directory, "timd_func.sdc"), "constraints/timd_func.sdc", 0)
    # Shift mode times the scan enable's tree from the port.
    check_sdc(os.path.join(directory, "timd_shift.sdc"), "constraints/timd_shift.sdc", None)
    finish("views")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
gds = commands.add_parser("gds")
gds.add_argument("--gds", required=True)
gds.add_argument("--def", dest="def_file", required=True)
gds.add_argument("--log", required=True)
gds.add_argument("--tech-lef", required=True)
gds.add_argument("--top", default="timd")
gds.add_argument("--allow-empty", nargs="*", default=[])
views = commands.add_parser("views")
views.add_argument("--views", required=True)
views.add_argument("--outline", required=True)
args = parser.parse_args()
if args.command == "gds":
    check_gds(args)
else:
    check_views(args)
