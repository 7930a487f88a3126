#!/usr/bin/env python3
import gzip
import math
import os
import re
import sys

DESIGN = "fussen_atu"

# PORT GROUPS
# Each data port belongs to exactly one group. The first pattern that matches wins.
GROUPS = [
    ("accelerator", r"acc[0-3]_(req|rsp)_\w+"),
    ("shootdown", r"acc[0-3]_sd_\w+"),
    ("drain", r"acc[0-3]_drain_\w+"),
    ("fabric", r"fab_\w+"),
    ("invalidation", r"inv_\w+"),
    ("ahb", r"ahb_\w+"),
    ("scan", r"scan_(in|out)"),
]
GROUP_TITLES = {
    "accelerator": "accelerator ports (request and response)",
    "shootdown": "shootdowns",
    "drain": "drain acknowledgments",
    "fabric": "fabric read port",
    "invalidation": "invalidation port",
    "ahb": "AHB",
    "scan": "scan chain ends",
}
# The clock that each group's arcs must refer to (scan chain 7 and AHB on clk_fab).
def port_clock(port):
    if port.startswith("ahb_") or port in ("scan_in[7]", "scan_out[7]"):
        return "clk_fab"
    return "clk_core"

# Ports that carry no compared arc.
SKIPPED = {"clk_core", "clk_fab", "rst_core_n", "rst_fab_n", "test_mode", "scan_en", "VDD", "VSS"}

# Edges and layers of the plan (section Bands and pins).
EDGES = [
    (r"acc\w+", "north", {"M5", "M7"}),
    (r"(fab|inv)_\w+|clk_core|rst_core_n", "south", {"M5", "M7"}),
    (r"ahb_\w+|clk_fab|rst_fab_n|scan_\w+|test_mode", "west", {"M4", "M6"}),
]

CORNER_PVT = {}  # filled from the kit's Liberty of each corner


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return name
    return None


class Fault(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# A simple attribute's semicolon is optional in Liberty (write_timing_model leaves it off after area).
SIMPLE = re.compile(r'^([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;"{}]+?)\s*;?$')
COMPLEX = re.compile(r'^([A-Za-z_][\w.]*)\s*\((.*)\)\s*;$')
OPEN = re.compile(r'^([A-Za-z_][\w.]*)\s*\((.*)\)\s*\{$')


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path):
    """Parses the whole file; any line that is not an attribute, a group or its end is a fault."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().split("\n")
    root = Group("file", "", 0)
    stack = [root]
    in_comment = False
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        if in_comment:
            if "*/" in text:
                in_comment = False
                text = text.split("*/", 1)[1].strip()
            else:
                continue
        if text.startswith("/*"):
            if "*/" in text:
                text = text.split("*/", 1)[1].strip()
            else:
                in_comment = True
                continue
        if not text:
            continue
        match = OPEN.match(text)
        if match:
            group = Group(match.group(1), unquote(match.group(2)), number)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        if text == "}":
            if len(stack) == 1:
                raise Fault(f"{path}:{number}: '}}' closes no group")
            stack.pop()
            continue
        match = SIMPLE.match(text)
        if match:
            stack[-1].attrs.setdefault(match.group(1), []).append(unquote(match.group(2)))
            continue
        match = COMPLEX.match(text)
        if match:
            stack[-1].attrs.setdefault(match.group(1), []).append(match.group(2).strip())
            continue
        raise Fault(f"{path}:{number}: unparsed line: {text[:100]}")
    if len(stack) != 1 or in_comment:
        raise Fault(f"{path}: ends inside the group opened at line {stack[-1].line}")
    return root


def numbers(text):
    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", unquote(text))]
    if not values:
        raise Fault(f"no numbers in {text[:60]}")
    return values


def model_pins(path):
    """{pin: {direction, capacitance, arcs: [(related_pin, timing_type, {table: [values]})]}} and the library."""
    root = read_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args != DESIGN:
        raise Fault(f"{path}: the library holds {[cell.args for cell in cells]}, not the one cell {DESIGN}")
    pins = {}

    def add_pin(group, bus_direction=None):
        direction = group.attrs.get("direction", [bus_direction])[0]
        arcs = []
        for timing in group.find("timing"):
            related = timing.attrs.get("related_pin", [None])[0]
            kind = timing.attrs.get("timing_type", ["combinational"])[0]
            tables = {}
            for table in timing.children:
                tables[table.kind] = numbers(table.attrs["values"][0]) if "values" in table.attrs else []
            arcs.append((related, kind, tables))
        if group.args in pins:
            raise Fault(f"{path}:{group.line}: pin {group.args} twice")
        pins[group.args] = {"direction": direction, "arcs": arcs,
                            "capacitance": float(group.attrs.get("capacitance", ["0"])[0])}

    cell = cells[0]
    for child in cell.children:
        if child.kind == "pin":
            add_pin(child)
        elif child.kind == "bus":
            bus_direction = child.attrs.get("direction", [None])[0]
            bits = child.find("pin")
            if not bits:
                raise Fault(f"{path}:{child.line}: bus {child.args} has no pins")
            for bit in bits:
                if not bit.args.startswith(child.args + "["):
                    raise Fault(f"{path}:{bit.line}: pin {bit.args} in bus {child.args}")
                add_pin(bit, bus_direction)
        elif child.kind in ("pg_pin", "leakage_power", "internal_power"):
            continue
        else:
            raise Fault(f"{path}:{child.line}: group {child.kind} in the cell, which the check does not know")
    return library, pins


def kit_pvt(path):
    library = read_liberty_header(path)
    return library


def read_liberty_header(path):
    """nom_voltage and nom_temperature of a kit Liberty, read from its first lines."""
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;", line)
            if match:
                found.setdefault(match.group(1), float(match.group(2)))
            if len(found) == 2 or number > 400:
                break
    if len(found) != 2:
        raise Fault(f"{path}: no nom_voltage and nom_temperature in its header")
    return found


# PREPARE
def prepare(sdc_path, check_sdc_path):
    """The clocks and uncertainties of the functional SDC, and the SDC that the flat side reads: the same
    file without its drivers and port delays, which the check sets itself."""
    clocks = {}
    uncertainty = {}
    derates = {}
    kept = []
    dropped = {"set_driving_cell": 0, "set_input_delay": 0, "set_output_delay": 0}
    with open(sdc_path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            command = text.split()[0] if text else ""
            if command in dropped:
                dropped[command] += 1
                continue
            if text.endswith("\\"):
                raise Fault(f"{sdc_path}:{number}: a continued line, which the check does not read")
            if command == "create_clock":
                match = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports (\w+)\]", text)
                if not match or match.group(1) != match.group(3):
                    raise Fault(f"{sdc_path}:{number}: unparsed create_clock: {text}")
                clocks[match.group(1)] = float(match.group(2))
            if command == "set_timing_derate" and not re.search(r"-cell_delay|-net_delay|-cell_check|\$", text):
                match = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+)", text)
                if not match:
                    raise Fault(f"{sdc_path}:{number}: unparsed set_timing_derate: {text}")
                derates[match.group(1)] = float(match.group(2))
            if command == "set_clock_uncertainty":
                match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[all_clocks\]", text)
                if not match:
                    raise Fault(f"{sdc_path}:{number}: unparsed set_clock_uncertainty: {text}")
                uncertainty[match.group(1)] = float(match.group(2))
            kept.append(line)
    for command, count in dropped.items():
        if not count:
            raise Fault(f"{sdc_path} has no {command}, which the check expects to replace")
    if set(clocks) != {"clk_core", "clk_fab"} or set(uncertainty) != {"setup", "hold"} or set(derates) != {"early", "late"}:
        raise Fault(f"{sdc_path}: clocks {sorted(clocks)}, uncertainties {sorted(uncertainty)}, derates {sorted(derates)}")
    with open(check_sdc_path, "w") as handle:
        handle.write(f"# Written by checks/view_check.py from {sdc_path}, without set_driving_cell,\n"
                     "# set_input_delay and set_output_delay, which the check sets itself.\n")
        handle.writelines(kept)
    print(" ".join(f"{name} {period:g} {uncertainty['setup']:g} {uncertainty['hold']:g}"
                   for name, period in sorted(clocks.items())))
    print(f"{derates['early']:g} {derates['late']:g}")


# WRAPPER
def wrapper(lib_path, out_path):
    library, pins = model_pins(lib_path)
    buses = {}
    scalars = []
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), {"direction": pin["direction"], "bits": []})["bits"].append(int(match.group(2)))
        elif re.fullmatch(r"\w+", name):
            scalars.append((name, pin["direction"]))
        else:
            raise Fault(f"{lib_path}: pin name {name} that the wrapper cannot carry")
    lines = ["// Written by checks/view_check.py: a top that holds the timing model once.", "module view_top ("]
    names = sorted([name for name, _ in scalars] + list(buses))
    lines.append("  " + ",\n  ".join(names))
    lines.append(");")
    for name, direction in sorted(scalars):
        lines.append(f"  {direction} {name};")
    for name, bus in sorted(buses.items()):
        bits = sorted(bus["bits"])
        if bits != list(range(len(bits))):
            raise Fault(f"{lib_path}: bus {name} has bits {bits[:5]}..., not 0 to {len(bits) - 1}")
        lines.append(f"  {bus['direction']} [{len(bits) - 1}:0] {name};")
    lines.append(f"  {DESIGN} u_block (")
    lines.append("    " + ",\n    ".join(f".{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MEASUREMENTS
def read_measurements(path, side, corner):
    """{port: (kind, clock, [four figures or None])} from one side's file; every line must parse."""
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing: the {side} side at {corner} did not run, see its log")
    ports = {}
    header = {}
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if ended is not None:
                raise Fault(f"{path}:{number}: a line after END")
            if not fields:
                raise Fault(f"{path}:{number}: an empty line")
            if fields[0] in ("SIDE", "CORNER") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "CLOCK" and len(fields) == 5:
                header.setdefault("CLOCK", []).append(fields[1:])
            elif fields[0] == "SKIP" and len(fields) >= 3:
                if fields[1] not in SKIPPED:
                    raise Fault(f"{path}:{number}: {fields[1]} is skipped there and not here")
            elif fields[0] in ("IN", "OUT") and len(fields) == 7:
                values = []
                for text in fields[3:]:
                    if text == "none":
                        values.append(None)
                    elif re.fullmatch(r"-?\d+\.\d+", text):
                        values.append(float(text))
                    else:
                        raise Fault(f"{path}:{number}: unparsed figure {text}")
                if fields[1] in ports:
                    raise Fault(f"{path}:{number}: {fields[1]} twice")
                ports[fields[1]] = (fields[0], fields[2], values)
            elif fields[0] == "END" and len(fields) == 2 and fields[1].isdigit():
                ended = int(fields[1])
            else:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
    if ended is None:
        raise Fault(f"{path}: no END line, the session stopped early")
    if ended != len(ports):
        raise Fault(f"{path}: END counts {ended} ports, the file lists {len(ports)}")
    if header.get("SIDE") != side or header.get("CORNER") != corner:
        raise Fault(f"{path}: measured side {header.get('SIDE')} at {header.get('CORNER')}, expected {side} at {corner}")
    return ports, header.get("CLOCK", [])


# LEF
def check_lef(path, lib_pins, faults, notes):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {DESIGN}\n(.*?)^END {DESIGN}\s*$", text, re.S | re.M)
    if not macro:
        faults.append(f"LEF {path}: no MACRO {DESIGN}")
        return
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        faults.append("LEF: no SIZE")
        return
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in pin_body.split("\n"):
            line = line.strip()
            if not line or line in ("PORT", "END") or re.fullmatch(r"(DIRECTION \w+|USE \w+|SHAPE \w+) ;", line):
                continue
            layer_match = re.fullmatch(r"LAYER (\S+) ;", line)
            rect_match = re.fullmatch(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match and layer:
                shapes.append((layer, *map(float, rect_match.groups())))
            else:
                faults.append(f"LEF pin {name}: unparsed line: {line}")
        use = re.search(r"USE (\w+) ;", pin_body)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    obs_layers = set(re.findall(r"LAYER (\S+) ;", obs.group(1))) if obs else set()
    signal = {name: shapes for name, (use, shapes) in pins.items() if use == "SIGNAL"}
    missing = sorted(set(lib_pins) - set(signal))
    extra = sorted(set(signal) - set(lib_pins))
    if missing or extra:
        faults.append(f"LEF: pins differ from the Liberty: missing {missing[:5]}, extra {extra[:5]}")
    wrong = []
    south_x = {}
    for name, shapes in signal.items():
        if not shapes:
            wrong.append(f"{name} (no shape)")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        planned = next(((edge, layers) for pattern, edge, layers in EDGES if re.fullmatch(pattern, base)), None)
        if planned is None:
            wrong.append(f"{name} (no planned edge)")
            continue
        for layer, x0, y0, x1, y1 in shapes:
            edge = ("north" if abs(y1 - height) < 1e-3 else "south" if abs(y0) < 1e-3
                    else "west" if abs(x0) < 1e-3 else "east" if abs(x1 - width) < 1e-3 else "inside")
            if edge != planned[0] or layer not in planned[1]:
                wrong.append(f"{name} ({edge} {layer}, planned {planned[0]} {'/'.join(sorted(planned[1]))})")
            if edge == "south":
                south_x[name] = min(south_x.get(name, x0), x0)
    if wrong:
        faults.append(f"LEF: {len(wrong)} pins off their planned edge or layer, e.g. {', '.join(wrong[:4])}")
    if south_x and min(south_x, key=south_x.get) != "clk_core":
        faults.append(f"LEF: the westmost south pin is {min(south_x, key=south_x.get)}, not clk_core")
    supplies = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        entry = pins.get(net)
        m9 = [shape for shape in (entry[1] if entry else []) if shape[0] == "M9"]
        if not entry or entry[0] != use or not m9:
            faults.append(f"LEF: no {net} pin of use {use} on M9")
        else:
            supplies[net] = len(m9)
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if layer not in obs_layers:
            faults.append(f"LEF: no obstruction on {layer}")
    layers = sorted({layer for shapes in signal.values() for layer, *_ in shapes})
    notes.append(f"LEF {width:g} x {height:g} um, {len(signal)} signal pins on their planned edges and layers "
                 f"({', '.join(layers)}), clk_core westmost on the south edge, "
                 + ", ".join(f"{net} on {count} M9 straps" for net, count in supplies.items())
                 + f", obstructions on {', '.join(sorted(obs_layers, key=lambda l: (len(l), l)))}")


def netlist_ports(path):
    """The port names of module fussen_atu in the netlist, bits expanded."""
    ports = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"\s*module\s+{DESIGN}\b", line):
                    inside = True
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if match:
                for name in match.group(5).split(","):
                    name = name.strip()
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
            elif re.match(r"\s*(wire|assign|[A-Za-z_]\w*\s+[\\A-Za-z_])", line):
                break
    return ports


# COMPARE
def compare(args):
    views, corners, tolerance, work, odb, spef, kit_libs, view_files = (
        args["views"], args["corners"].split(), float(args["tolerance"]), args["work"], args["odb"], args["spef"],
        args["kit_libs"], args["files"].split())
    faults = []
    notes = []
    lines = []

    # FILES
    for name in view_files:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"file {path} is missing or empty")
    gds = os.path.join(views, f"{DESIGN}.gds")
    if os.path.isfile(gds):
        with open(gds, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                faults.append(f"{gds} does not start with a GDSII HEADER record")
    for corner in corners:
        spef_view = os.path.join(views, f"{DESIGN}_{corner}.spef")
        if os.path.isfile(spef_view):
            with open(spef_view) as handle:
                head = handle.read(4096)
            if not re.search(rf'^\*DESIGN\s+"{DESIGN}"', head, re.M):
                faults.append(f"{spef_view} names no design {DESIGN}")

    # LIBERTY AND NETLIST
    libraries = {}
    pins_by_corner = {}
    for corner in corners:
        lib_path = os.path.join(views, f"{DESIGN}_{corner}.lib")
        if not os.path.isfile(lib_path):
            continue
        try:
            library, pins = model_pins(lib_path)
        except Fault as fault:
            faults.append(f"Liberty: {fault}")
            continue
        libraries[corner] = library
        pins_by_corner[corner] = pins
        expected = read_liberty_header(kit_libs[corner])
        for key, value in expected.items():
            stated = library.attrs.get(key, ["none"])[0]
            try:
                same = math.isclose(float(stated), value, abs_tol=1e-6)
            except ValueError:
                same = False
            if not same:
                faults.append(f"{corner} model: {key} is {stated}, the corner's kit Liberty says {value:g}")
        notes.append(f"{corner} model {os.path.basename(lib_path)}: {len(pins)} pins, "
                     f"{library.attrs.get('nom_voltage', ['?'])[0]} V, {library.attrs.get('nom_temperature', ['?'])[0]} C")
    netlist = os.path.join(views, f"{DESIGN}.v")
    lib_port_names = set(next(iter(pins_by_corner.values()))) if pins_by_corner else set()
    if os.path.isfile(netlist) and lib_port_names:
        ports = netlist_ports(netlist)
        if ports != lib_port_names:
            faults.append(f"netlist ports differ from the Liberty's: netlist only {sorted(ports - lib_port_names)[:5]}, "
                          f"Liberty only {sorted(lib_port_names - ports)[:5]}")
        else:
            notes.append(f"netlist {os.path.basename(netlist)}: the same {len(ports)} ports as the Liberty")
    lef = os.path.join(views, f"{DESIGN}.lef")
    if os.path.isfile(lef) and lib_port_names:
        check_lef(lef, lib_port_names, faults, notes)

    # TIMING
    worst_overall = (0.0, "")
    early_notes = []
    for corner in corners:
        try:
            flat, flat_clocks = read_measurements(os.path.join(work, f"{corner}.flat"), "flat", corner)
            model, model_clocks = read_measurements(os.path.join(work, f"{corner}.model"), "model", corner)
        except Fault as fault:
            faults.append(str(fault))
            continue
        if flat_clocks != model_clocks:
            faults.append(f"{corner}: the sides used different clocks: {flat_clocks} and {model_clocks}")
        if set(flat) != set(model):
            faults.append(f"{corner}: ports measured on one side only: flat {sorted(set(flat) - set(model))[:5]}, "
                          f"model {sorted(set(model) - set(flat))[:5]}")
        pins = pins_by_corner.get(corner, {})
        groups = {name: {"ports": 0, "setup": (0.0, ""), "hold": (0.0, ""), "output": (0.0, ""),
                         "early": (0.0, ""), "arcs": 0} for name, _ in GROUPS}
        for port in sorted(set(flat) & set(model)):
            group = group_of(port)
            if group is None:
                faults.append(f"{corner}: port {port} belongs to no group")
                continue
            kind, clock, flat_values = flat[port]
            model_kind, model_clock, model_values = model[port]
            if (kind, clock) != (model_kind, model_clock) or clock != port_clock(port):
                faults.append(f"{corner}: {port} is {kind} on {clock} flat and {model_kind} on {model_clock} in the model")
                continue
            entry = groups[group]
            entry["ports"] += 1
            # The model's arcs must refer to the port's clock.
            for related, timing_type, _ in pins.get(port, {}).get("arcs", []):
                if related != clock:
                    faults.append(f"{corner}: {port} has a {timing_type} arc on {related}, its clock is {clock}")
            labels = (["setup rise", "setup fall", "hold rise", "hold fall"] if kind == "IN"
                      else ["clock-to-output rise", "clock-to-output fall", "earliest clock-to-output rise",
                            "earliest clock-to-output fall"])
            for index, (label, a, b) in enumerate(zip(labels, flat_values, model_values)):
                key = ("output" if index < 2 else "early") if kind == "OUT" else label.split()[0]
                if key == "early":
                    # A Liberty arc has one table, the latest path's, so the earliest arrival is reported, not judged.
                    if a is not None and b is not None and b - a > entry["early"][0]:
                        entry["early"] = (b - a, f"{port} {label.split()[-1]}, block {a:.2f} ps, model {b:.2f} ps")
                    continue
                if a is None and b is None:
                    continue
                if a is None or b is None:
                    faults.append(f"{corner}: {port} {label}: the block has {'no path' if a is None else f'{a:.2f} ps'}, "
                                  f"the model {'no arc' if b is None else f'{b:.2f} ps'}")
                    continue
                entry["arcs"] += 1
                difference = b - a
                if abs(difference) >= abs(entry[key][0]):
                    entry[key] = (difference, f"{port} {label.split()[-1]}, block {a:.2f} ps, model {b:.2f} ps")
        for name, _ in GROUPS:
            entry = groups[name]
            if entry["ports"] == 0 or entry["arcs"] == 0:
                faults.append(f"{corner}: group {name} has {entry['ports']} ports and {entry['arcs']} compared arcs")
                continue
            parts = []
            group_worst = (0.0, "")
            for key, title in (("setup", "setup"), ("hold", "hold"), ("output", "clock-to-output")):
                value, where = entry[key]
                if where:
                    parts.append(f"{title} {value:+.2f}")
                    if abs(value) >= abs(group_worst[0]):
                        group_worst = (value, f"{title} of {where}")
            verdict = "ok" if abs(group_worst[0]) <= tolerance else "FAIL"
            if verdict == "FAIL":
                faults.append(f"{corner} {name}: {group_worst[1]}, off by {group_worst[0]:+.2f} ps")
            if abs(group_worst[0]) >= abs(worst_overall[0]):
                worst_overall = (group_worst[0], f"{corner} {name}, {group_worst[1]}")
            lines.append(f"{corner:<5} {name:<13} {entry['ports']:>5} ports {entry['arcs']:>5} arcs  "
                         f"{'  '.join(parts):<52} worst {abs(group_worst[0]):6.2f} ps  {verdict}")
            lines.append(f"{'':<5} {'':<13} worst at {group_worst[1]}")
            if entry["early"][1]:
                early_notes.append(f"{corner} {name}: up to {entry['early'][0]:.1f} ps ({entry['early'][1]})")

    print(f"View check of {DESIGN}, generated by checks/view_check.sh")
    print()
    print(f"Views      {views}")
    print(f"Database   {odb}")
    print(f"Parasitics {spef}")
    print(f"Tolerance  {tolerance:g} ps on every setup, hold and clock-to-output figure (doc/integration.rst, section View check)")
    print()
    print("Each figure is the model's less the block's, in ps: the setup and hold that an input asks of the top,")
    print("and the latest clock-to-output of an output at 10 fF, all from the block's clock pin. The block is timed")
    print("flat (final database, SPEF, propagated clocks, the functional SDC without its drivers and port delays);")
    print("the model is timed in a top of its own with the same clocks, uncertainties and load, and the SDC's early")
    print("and late derates on its arcs, as the top derates any cell. The worst of each group is named below its line.")
    print()
    print(f"{'corner':<5} {'group':<13} {'':>5}")
    for line in lines:
        print(line)
    print()
    for note in notes:
        print(f"NOTE {note}")
    if early_notes:
        print("NOTE earliest clock-to-output, not judged: a Liberty arc has one table, the latest path's, so with the")
        print("NOTE early derate the top sees an output change later than the block's earliest path makes it; a hold check")
        print("NOTE at the top on a path from the block needs this much margin:")
        for note in early_notes:
            print(f"NOTE   {note}")
    print()
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"VIEW FAIL {len(faults)} faults; worst difference {abs(worst_overall[0]):.2f} ps ({worst_overall[1]})")
        return 1
    print(f"VIEW PASS {len(GROUPS)} groups at {' and '.join(corners)} within {tolerance:g} ps; "
          f"worst difference {abs(worst_overall[0]):.2f} ps ({worst_overall[1]})")
    return 0


def main(argv):
    try:
        if len(argv) == 4 and argv[1] == "prepare":
            prepare(argv[2], argv[3])
            return 0
        if len(argv) == 4 and argv[1] == "wrapper":
            wrapper(argv[2], argv[3])
            return 0
        if len(argv) >= 2 and argv[1] == "compare":
            args = {"kit_libs": {}}
            for item in argv[2:]:
                key, _, value = item.partition("=")
                if key.startswith("kit_lib_"):
                    args["kit_libs"][key[len("kit_lib_"):]] = value
                else:
                    args[key] = value
            return compare(args)
    except Fault as fault:
        print(f"VIEW FAIL {fault}")
        return 1
    print("usage: checks/view_check.py prepare SDC CHECK_SDC, wrapper LIB CORNER KIT_LIB OUT.v, or compare ARGS", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
