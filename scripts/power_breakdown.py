#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib

# run as: python3 scripts/power_breakdown.py RUN DEF OUT [--limits FILE]
# RUN is a sign-off run folder (report.json, power/instances.tsv, power/macro*.lib,
# activity/activity.tcl), DEF the routed layout that run signed off; OUT.txt and OUT.tsv are written.
# The standard-cell Liberty and LEF views come from $FLOW_HOME/platforms/asap7.


class AnalysisError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# liberty views of the standard cells
# A line scanner keeps the compressed libraries quick to read. It takes each cell's pins with their
# direction and clock flag, and whether the cell is a flop, latch or clock gate.
CELL_LINE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
PIN_LINE = re.compile(r"^\s*(pin|bus|pg_pin)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{")
DIRECTION_LINE = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
CLOCK_LINE = re.compile(r"^\s*clock\s*:\s*true\s*;")
STATE_LINE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")


def read_cell_libraries(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as file:
                depth = 0
                cell = pin = None
                cell_depth = pin_depth = -1
                for line in file:
                    match = CELL_LINE.match(line)
                    if match:
                        cell = {"pins": {}, "clocks": set(), "sequential": False,
                                "gate": False}
                        cells[match.group(1)] = cell
                        cell_depth = depth
                        pin = None
                    elif cell is not None:
                        match = PIN_LINE.match(line)
                        if match:
                            pin = match.group(2) if match.group(1) != "pg_pin" else None
                            pin_depth = depth
                        elif pin is not None and depth == pin_depth + 1:
                            match = DIRECTION_LINE.match(line)
                            if match:
                                cell["pins"][pin] = match.group(1)
                            elif CLOCK_LINE.match(line):
                                cell["clocks"].add(pin)
                        if depth == cell_depth + 1:
                            if STATE_LINE.match(line):
                                cell["sequential"] = True
                            elif "clock_gating_integrated_cell" in line:
                                cell["gate"] = True
                    depth += line.count("{") - line.count("}")
                    if pin is not None and depth <= pin_depth:
                        pin = None
                    if cell is not None and depth <= cell_depth:
                        cell = None
        except (OSError, EOFError) as error:
            raise AnalysisError(f"{path} unreadable ({error})")
        if depth != 0:
            raise AnalysisError(f"{path} ends inside a group")
    return cells


# liberty view of a register file
# The files are small, so they are read as groups and attributes, and anything else fails.
LIBERTY_TOKEN = re.compile(r"""
    (?P<open>\w+)\s*\((?P<open_args>[^()]*)\)\s*\{ |
    (?P<close>\}) |
    (?P<complex>\w+)\s*\((?P<complex_args>[^()]*)\)\s*;? |
    (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n{}]*?)\s*(?:;|(?=\n))
    """, re.VERBOSE)


def parse_liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\s*\n", " ", text)
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise AnalysisError(f"{path} line {line} unparsed: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = {"kind": match.group("open"), "name": match.group("open_args").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise AnalysisError(f"{path}: a group closes that never opened")
            stack.pop()
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("simple")] = match.group("value").strip().strip('"')
        else:
            stack[-1]["attributes"][match.group("complex")] = match.group("complex_args")
    if len(stack) != 1:
        raise AnalysisError(f"{path} ends inside a group")
    return root


def table_values(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def read_macro_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise AnalysisError(f"{path} unreadable ({error.strerror})")
    root = parse_liberty_groups(text, path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise AnalysisError(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]
    units = library["attributes"]
    if units.get("voltage_unit") != "1V" or units.get("leakage_power_unit") != "1uW" \
            or units.get("capacitive_load_unit", "").replace(" ", "") != "1,pf":
        raise AnalysisError(f"{path}: units other than 1V, 1pF and 1uW are not read")
    macros = {}
    for cell in library["groups"]:
        if cell["kind"] != "cell":
            continue
        macro = {"pins": {}, "clocks": set(), "energy_pj": {}, "bus_energy_pj": {}, "hold_ns": {},
                 "leakage_mw": float(cell["attributes"].get("cell_leakage_power", "nan")) / 1000,
                 "sequential": False, "gate": False}
        if macro["leakage_mw"] != macro["leakage_mw"]:
            raise AnalysisError(f"{path}: {cell['name']} has no cell_leakage_power")
        for pin in cell["groups"]:
            if pin["kind"] not in ("pin", "bus"):
                continue
            direction = pin["attributes"].get("direction")
            if direction is None:
                raise AnalysisError(f"{path}: {cell['name']} pin {pin['name']} has no direction")
            macro["pins"][pin["name"]] = direction
            if pin["attributes"].get("clock") == "true":
                macro["clocks"].add(pin["name"])
            # energy in pJ (1 V times 1 pF); every table of a pin must hold one value, since
            # neither the slews nor the when-states are known here
            energies = set()
            for power in pin["groups"]:
                if power["kind"] != "internal_power":
                    continue
                for edge in power["groups"]:
                    if edge["kind"] in ("rise_power", "fall_power"):
                        energies.update(table_values(edge["attributes"].get("values", "")))
            if len(energies) > 1:
                raise AnalysisError(f"{path}: {cell['name']} pin {pin['name']} has energies "
                                    f"{sorted(energies)} that depend on slew or state")
            if energies:
                macro["energy_pj" if pin["kind"] == "pin" else "bus_energy_pj"][pin["name"]] = energies.pop()
            for timing in pin["groups"]:
                if timing["kind"] == "timing" and timing["attributes"].get("timing_type") == "hold_rising":
                    values = []
                    for constraint in timing["groups"]:
                        values += table_values(constraint["attributes"].get("values", ""))
                    if values:
                        macro["hold_ns"][pin["name"]] = max(values)
        macros[cell["name"]] = macro
    if not macros:
        raise AnalysisError(f"{path} holds no cell")
    return macros


def standard_cell_libraries(flow_home):
    paths = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavor in ("RVT", "LVT", "SLVT"):
            found = glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{family}_{flavor}_TT_nldm_*.lib*")
            if len(found) != 1:
                raise AnalysisError(f"{len(found)} {family} {flavor} typical libraries under {flow_home}")
            paths += found
    return paths


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise AnalysisError(f"{path} unreadable ({error.strerror})")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "width": None, "height": None}
            elif name and words[:1] == ["CLASS"] and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words == ["END", name]:
                if None in masters[name].values():
                    raise AnalysisError(f"{path}: macro {name} lacks its class or size")
                name = None
    return masters


def platform_lefs(flow_home):
    paths = sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/fakeregfile_*.lef"))
    if len(paths) < 4:
        raise AnalysisError(f"the ASAP7 cell and register-file LEF views are missing under {flow_home}")
    return paths


# routed layout
class Layout:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.ports = {}
        self.units = None


def read_def(path):
    layout = Layout()
    try:
        file = open(path)
    except OSError as error:
        raise AnalysisError(f"{path} unreadable ({error.strerror})")
    section = None
    declared = {}
    current = None
    collecting = False
    with file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                if not words:
                    continue
                if section is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        layout.units = int(words[3])
                    if words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) == 3:
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if words[0] == "END" and words[1:] == [section]:
                    section = None
                    current = None
                    continue

                # components and ports: "- NAME ..." and then "+ KEYWORD ..." on the same or later lines
                if section in ("COMPONENTS", "PINS"):
                    if words[0] == "-":
                        name = unescape(words[1])
                        table = layout.components if section == "COMPONENTS" else layout.ports
                        if name in table:
                            raise AnalysisError(f"{path} line {number}: {name} listed twice")
                        if section == "COMPONENTS":
                            current = {"cell": words[2], "source": "NETLIST", "location": None}
                        else:
                            current = {"net": None, "direction": None}
                        table[name] = current
                        words = words[3 if section == "COMPONENTS" else 2:]
                    elif current is None or not (words[0].startswith("+") or words[0] in (";", "(", "NEW")):
                        raise AnalysisError(f"{path} line {number} unparsed: {line.strip()}")
                    for at, word in enumerate(words[:-1]):
                        if section == "COMPONENTS" and word == "SOURCE":
                            current["source"] = words[at + 1]
                        elif section == "COMPONENTS" and word in ("PLACED", "FIXED"):
                            current["location"] = (int(words[at + 2]), int(words[at + 3]))
                        elif section == "PINS" and word == "NET":
                            current["net"] = unescape(words[at + 1])
                        elif section == "PINS" and word == "DIRECTION":
                            current["direction"] = words[at + 1]
                    continue

                # nets: "- NAME ( INSTANCE PIN ) ..." up to the first "+" or ";"
                if words[0] == "-":
                    current = unescape(words[1])
                    if current in layout.nets:
                        raise AnalysisError(f"{path} line {number}: net {current} listed twice")
                    layout.nets[current] = []
                    collecting = True
                    words = words[2:]
                if not collecting:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == ";" or word.startswith("+"):
                        collecting = False
                        break
                    if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        raise AnalysisError(f"{path} line {number} unparsed connection: {line.strip()}")
                    instance, pin = words[index + 1], words[index + 2]
                    if instance != "*":
                        layout.nets[current].append((unescape(instance), unescape(pin)))
                    index += 4
            except (IndexError, ValueError):
                raise AnalysisError(f"{path} line {number} unparsed: {line.strip()}")
    if section is not None:
        raise AnalysisError(f"{path} ends inside {section}")
    for section in ("COMPONENTS", "NETS", "PINS"):
        if section not in declared:
            raise AnalysisError(f"{path} has no {section} section")
    if not layout.units:
        raise AnalysisError(f"{path} has no distance units")
    for section, table in (("COMPONENTS", layout.components), ("NETS", layout.nets), ("PINS", layout.ports)):
        if len(table) != declared[section]:
            raise AnalysisError(f"{path} declares {declared[section]} {section.lower()} and lists {len(table)}")
    for name, port in layout.ports.items():
        if port["net"] is None or port["direction"] is None:
            raise AnalysisError(f"{path}: port {name} without net or direction")
    return layout


# connectivity
# Each pin gets its direction from Liberty; a pin that Liberty lacks fails, and so does a net with
# two drivers.
class Netlist:
    def __init__(self, layout, cells, masters):
        self.layout = layout
        self.cells = cells
        self.masters = masters
        self.inputs = {name: [] for name in layout.components}
        self.outputs = {name: [] for name in layout.components}
        self.driver = {}
        self.loads = {}
        for name, component in layout.components.items():
            if component["cell"] not in masters:
                raise AnalysisError(f"{name}: no LEF view of {component['cell']}")
        for net, connections in layout.nets.items():
            drivers = []
            loads = []
            for instance, pin in connections:
                if instance == "PIN":
                    port = layout.ports.get(pin)
                    if port is None:
                        raise AnalysisError(f"net {net} names an unknown port {pin}")
                    (drivers if port["direction"] == "INPUT" else loads).append(("PIN", pin))
                    continue
                component = layout.components.get(instance)
                if component is None:
                    raise AnalysisError(f"net {net} names an unknown instance {instance}")
                cell = cells.get(component["cell"])
                if cell is None:
                    raise AnalysisError(f"{instance}: no Liberty view of {component['cell']}")
                direction = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction == "input":
                    loads.append((instance, pin))
                    self.inputs[instance].append((pin, net))
                elif direction == "output":
                    drivers.append((instance, pin))
                    self.outputs[instance].append((pin, net))
                elif not (pin in ("VDD", "VSS") and net in ("VDD", "VSS")):
                    raise AnalysisError(f"{instance} pin {pin} of {component['cell']} has direction {direction}")
            if len(drivers) > 1:
                raise AnalysisError(f"net {net} has {len(drivers)} drivers")
            self.driver[net] = drivers[0] if drivers else None
            self.loads[net] = loads

    def cell(self, instance):
        return self.cells[self.layout.components[instance]["cell"]]

    def master(self, instance):
        return self.masters[self.layout.components[instance]["cell"]]

    def is_block(self, instance):
        return self.master(instance)["class"] == "BLOCK"

    def is_state(self, instance):
        cell = self.cell(instance)
        return cell["sequential"] or cell["gate"] or self.is_block(instance)

    def is_repeater(self, instance):
        cell = self.cell(instance)
        if cell["sequential"] or cell["gate"] or self.is_block(instance):
            return False
        return len(self.inputs[instance]) == 1 and len(self.outputs[instance]) == 1 \
            and len(cell["pins"]) == 2

    def area(self, instance):
        master = self.master(instance)
        return master["width"] * master["height"]

    def clock_tree(self):
        # every cell that reaches a clock pin of a flop, clock gate or register file backwards,
        # through buffers, inverters and the gates' clock inputs
        tree = set()
        pending = []
        for instance, pins in self.inputs.items():
            if not pins:
                continue
            clocks = self.cell(instance)["clocks"]
            pending += [net for pin, net in pins if pin in clocks]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            instance = driver[0]
            cell = self.cell(instance)
            if cell["sequential"] or self.is_block(instance):
                raise AnalysisError(f"clock net {net} is driven by register {instance}")
            tree.add(instance)
            for pin, source in self.inputs[instance]:
                if not cell["gate"] or pin in cell["clocks"]:
                    pending.append(source)
        return tree


# units by hierarchy
DECODER_PARTS = ["metrics", "acs", "traceback", "reslice", "monitor", "ring", "survivors", "reverse",
                 "control"]
PART_LABELS = {"metrics": "branch metrics", "acs": "ACS", "traceback": "traceback",
               "reslice": "re-slice", "monitor": "margin monitor", "ring": "ring file",
               "survivors": "survivor file", "reverse": "reverse file", "control": "control"}
UNIT_PATTERNS = [
    (re.compile(r"^g_column\[(\d+)\]\.u_decoder\.(metrics|acs|traceback|reslice|monitor|ring|survivors|reverse)\."),
     lambda match: ("decoder", int(match.group(1)), match.group(2))),
    (re.compile(r"^g_column\[(\d+)\]\."), lambda match: ("decoder", int(match.group(1)), "control")),
    (re.compile(r"^u_distributor\."), lambda match: ("distributor",)),
    (re.compile(r"^u_merge\."), lambda match: ("merge",)),
    (re.compile(r"^u_regs\."), lambda match: ("regs",)),
    (re.compile(r"^u_(core|axi)_reset_sync\."), lambda match: ("top",)),
    (re.compile(r"^[A-Za-z]\w*(\[\d+\])*\$_\w+_$"), lambda match: ("top",)),
]

# cells that the layout flow adds carry names of their own, without hierarchy
TOOL_PATTERNS = [
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"^macro_clock_buffer_\d+$"), "register-file clock buffers"),
    (re.compile(r"^(core|axi)_clk_delay_\d+$"), "clock root delay buffers"),
    (re.compile(r"^(rebuffer|load_slew)\d+$"), "repair buffers"),
    (re.compile(r"^remap\d+$"), "repair logic"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^scan_(in|out)_buffer_\d+$"), "scan port buffers"),
    (re.compile(r"^spare_"), "spare cells"),
    (re.compile(r"^eco_\d+_\d+_tie_"), "metal-ECO tie cells"),
]
ANONYMOUS = re.compile(r"^_\d+_$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
CLOCK_TOOL_LINES = {"clock tree buffers", "register-file clock buffers", "clock root delay buffers"}


def tool_line(name):
    for pattern, line in TOOL_PATTERNS:
        if pattern.match(name):
            return line
    return None


def named_unit(name):
    flat = name.replace("/", ".")
    for pattern, make in UNIT_PATTERNS:
        match = pattern.match(flat)
        if match:
            return make(match)
    return None


def unit_label(unit):
    if unit[0] == "decoder":
        return f"decoder {unit[1]} {PART_LABELS[unit[2]]}"
    return {"distributor": "distributor", "merge": "merge", "regs": "register port",
            "top": "top level"}[unit[0]]


def trace_units(netlist, units):
    # Logic that synthesis left without a name joins the unit whose registers, clock gates and
    # register files its output reaches through logic. Where that reach spans units, it joins the one
    # of them whose registers feed it, else the single unit that feeds it; failing both, it stays
    # between units.
    index = {}
    for unit in units.values():
        index.setdefault(unit, len(index))
    logic = [name for name in netlist.layout.components
             if netlist.inputs[name] + netlist.outputs[name] and not netlist.is_state(name)]
    logic_set = set(logic)
    fanout = {name: set() for name in logic}
    indegree = {name: 0 for name in logic}
    for name in logic:
        for _, net in netlist.outputs[name]:
            for load, _ in netlist.loads[net]:
                if load in logic_set and load not in fanout[name]:
                    fanout[name].add(load)
                    indegree[load] += 1
    order = [name for name in logic if indegree[name] == 0]
    for name in order:
        for load in fanout[name]:
            indegree[load] -= 1
            if indegree[load] == 0:
                order.append(load)
    if len(order) != len(logic):
        raise AnalysisError(f"{len(logic) - len(order)} logic cells lie on combinational loops")

    def bit(instance):
        unit = units.get(instance)
        return 1 << index[unit] if unit is not None else 0

    forward = {}
    for name in reversed(order):
        mask = 0
        for _, net in netlist.outputs[name]:
            for load, pin in netlist.loads[net]:
                if load == "PIN":
                    continue
                if load in logic_set:
                    mask |= forward[load]
                elif pin not in netlist.cell(load)["clocks"]:
                    mask |= bit(load)
        forward[name] = mask
    backward = {}
    for name in order:
        mask = 0
        for _, net in netlist.inputs[name]:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            mask |= backward[driver[0]] if driver[0] in logic_set else bit(driver[0])
        backward[name] = mask
    units_by_bit = {position: unit for unit, position in index.items()}
    traced = {}
    for name in logic:
        if not ANONYMOUS.match(name):
            continue
        traced[name] = None
        for mask in (forward[name], backward[name] & forward[name], backward[name]):
            if mask and mask & (mask - 1) == 0:
                traced[name] = units_by_bit[mask.bit_length() - 1]
                break
    return traced


# sign-off run
def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise AnalysisError(f"{path} unreadable ({error})")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "period_core_clk_ns",
              "workload_ns"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise AnalysisError(f"{path} lacks {', '.join(missing)}")
    return report


def read_instances(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise AnalysisError(f"{path} unreadable ({error.strerror})")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise AnalysisError(f"{path} header is {lines[0]!r}, not {header!r}")
    if lines[-1] != "":
        raise AnalysisError(f"{path} ends without a newline, so its last line may be cut")
    power = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise AnalysisError(f"{path} line {number} unparsed: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise AnalysisError(f"{path} line {number}: the parts do not add up to total_w")
        if fields[0] in power:
            raise AnalysisError(f"{path} line {number}: {fields[0]} listed twice")
        power[fields[0]] = {"cell": fields[1], "internal": internal * 1e3, "switching": switching * 1e3,
                            "leakage": leakage * 1e3, "total": total * 1e3}
    if not power:
        raise AnalysisError(f"{path} lists no instance")
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_macro_activity(path, macros):
    # transitions per second and duty of each pin of the register files
    activity = {}
    prefixes = tuple(name + sep for name in macros for sep in ("/", "."))
    try:
        file = open(path)
    except OSError as error:
        raise AnalysisError(f"{path} unreadable ({error.strerror})")
    with file:
        for number, line in enumerate(file, 1):
            if "regfile" not in line:
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise AnalysisError(f"{path} line {number} unparsed: {line.strip()}")
            name = unescape(match.group(1))
            if name.startswith(prefixes):
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_macro_power_limits(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise AnalysisError(f"{path} unreadable ({error})")
    fixed = limits.get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict) or not fixed:
        raise AnalysisError(f"{path} has no [power] macro_mw table")
    return {cell: float(value) for cell, value in fixed.items()}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# plan's accesses of each file per window of 96 cycles at eight decoders (write, read)
WINDOW_CYCLES = 96
ACCESSES = {"ring": (36, 48), "survivors": (72, 12), "reverse": (6, 6)}
FILE_KINDS = {"fakeregfile_128x64": "ring", "fakeregfile_64x64": "survivors", "fakeregfile_32x46": "reverse"}


def file_order(cell):
    if cell not in FILE_KINDS:
        raise AnalysisError(f"{cell} is no register file of the design")
    return list(FILE_KINDS).index(cell)


def analyse(run, def_path, limits_path, flow_home):
    report = read_report(run)
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    fixed_by_cell = read_macro_power_limits(limits_path)

    # the layout must be the one the run signed off
    if not os.path.isfile(def_path):
        raise AnalysisError(f"{def_path} missing")
    digest = sha256(def_path)
    if digest not in report.get("inputs", {}).values():
        raise AnalysisError(f"{def_path} (sha256 {digest[:12]}) is not among the inputs of {run}")

    macro_libraries = sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    if not macro_libraries:
        raise AnalysisError(f"{run}/power holds no register-file Liberty view")
    macro_views = {}
    for path in macro_libraries:
        macro_views.update(read_macro_liberty(path))
    cells = read_cell_libraries(standard_cell_libraries(flow_home))
    cells.update(macro_views)
    masters = read_lef(platform_lefs(flow_home))
    layout = read_def(def_path)
    netlist = Netlist(layout, cells, masters)

    # instances.tsv and the layout must list the same instances
    extra = sorted(set(power) - set(layout.components))
    absent = sorted(set(layout.components) - set(power))
    if extra or absent:
        raise AnalysisError(f"instances.tsv lists {len(extra)} instances the layout lacks (first {extra[:3]}) "
                            f"and lacks {len(absent)} of its instances (first {absent[:3]})")
    for name, entry in power.items():
        if entry["cell"] != layout.components[name]["cell"]:
            raise AnalysisError(f"{name} is {entry['cell']} in instances.tsv and "
                                f"{layout.components[name]['cell']} in the layout")

    # fixed register-file power, which instances.tsv does not hold
    blocks = [name for name in layout.components if netlist.is_block(name)]
    for name in blocks:
        if layout.components[name]["cell"] not in fixed_by_cell:
            raise AnalysisError(f"{name}: no power.macro_mw for {layout.components[name]['cell']} in {limits_path}")
        power[name]["fixed"] = fixed_by_cell[layout.components[name]["cell"]]
    for entry in power.values():
        entry.setdefault("fixed", 0.0)
        entry["total"] += entry["fixed"]

    # classes
    clock_tree = netlist.clock_tree()
    classes = {}
    for name, component in layout.components.items():
        master = netlist.master(name)
        cell = netlist.cell(name) if component["cell"] in cells else None
        line = tool_line(name)
        if master["class"] == "BLOCK":
            kind = "register files"
        elif master["class"] in PHYSICAL_CLASSES:
            kind = "fill, decap and tap cells"
        elif cell is None:
            raise AnalysisError(f"{name}: no Liberty view of {component['cell']}")
        elif line == "spare cells":
            kind = "spare cells"
        elif master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
            kind = "tie cells"
        elif line == "hold buffers":
            if not netlist.is_repeater(name):
                raise AnalysisError(f"{name} carries a hold buffer's name but is a {component['cell']}")
            kind = "hold buffers"
        elif name in clock_tree:
            if cell["gate"]:
                kind = "clock gates"
            elif line in CLOCK_TOOL_LINES:
                kind = line
            elif netlist.is_repeater(name):
                kind = "other clock repeaters"
            else:
                raise AnalysisError(f"{name} ({component['cell']}) lies on a clock path and is no buffer")
        elif line in CLOCK_TOOL_LINES:
            raise AnalysisError(f"{name} is named as a clock buffer but drives no clock pin")
        elif cell["gate"]:
            kind = "clock gates"
        elif cell["sequential"]:
            kind = "flops"
        elif line in ("repair buffers", "repair logic", "port buffers", "scan port buffers"):
            kind = line
        elif line == "metal-ECO tie cells":
            kind = "tie cells"
        elif ANONYMOUS.match(name) or named_unit(name):
            kind = "synthesized logic"
        else:
            raise AnalysisError(f"{name} ({component['cell']}) fits no class")
        classes[name] = kind

    # units
    units = {}
    for name in layout.components:
        if netlist.master(name)["class"] in PHYSICAL_CLASSES:
            continue
        if tool_line(name) is None and not ANONYMOUS.match(name):
            unit = named_unit(name)
            if unit is None:
                raise AnalysisError(f"{name} ({layout.components[name]['cell']}) fits no unit")
            units[name] = unit
    traced = trace_units(netlist, units)
    placement = {}
    for name in layout.components:
        if netlist.master(name)["class"] in PHYSICAL_CLASSES:
            placement[name] = ("listed", "fill, decap and tap cells")
        elif tool_line(name):
            placement[name] = ("listed", tool_line(name))
        elif name in units:
            placement[name] = ("named", units[name])
        elif traced.get(name):
            placement[name] = ("traced", traced[name])
        elif name in traced:
            placement[name] = ("traced", "synthesized logic between units")
        else:
            raise AnalysisError(f"{name} ({layout.components[name]['cell']}) fits no unit")

    return {"report": report, "power": power, "netlist": netlist, "classes": classes,
            "placement": placement, "macro_views": macro_views, "fixed_by_cell": fixed_by_cell,
            "activity_path": os.path.join(run, "activity", "activity.tcl"), "blocks": blocks}


def summarise(result, run, def_path):
    report = result["report"]
    figures = report["figures"]
    power = result["power"]
    netlist = result["netlist"]
    layout = netlist.layout
    rows = []
    text = []

    def add(table, line, quantity, value):
        rows.append((table, line, quantity, value))

    def total(names, part="total"):
        return sum(power[name][part] for name in names)

    all_names = list(layout.components)
    measured = total(all_names)
    liberty_sum = {part: total(all_names, part) for part in ("internal", "switching", "leakage")}
    fixed = total(all_names, "fixed")
    power_mw = figures["power_mw"]
    period = figures["period_core_clk_ns"]

    # checks against the report
    def near(value, reference, what):
        if abs(value - reference) > 1e-3 * abs(reference):
            raise AnalysisError(f"{what}: {value:.4f} mW against the report's {reference:.4f} mW (over 0.1%)")

    near(measured, power_mw, "instances.tsv plus the fixed register-file power")
    near(liberty_sum["internal"], figures["internal_power_mw"], "internal power of instances.tsv")
    near(liberty_sum["switching"], figures["switching_power_mw"], "switching power of instances.tsv")
    near(liberty_sum["leakage"], figures["leakage_power_mw"], "leakage power of instances.tsv")
    near(total(result["blocks"]), figures["macro_power_mw"], "register files with their fixed power")

    text.append(f"power breakdown of {report.get('name', run)} ({run}), layout {def_path}")
    text.append(f"workload {figures['workload_ns']:.1f} ns at a core clock of {period * 1000:.0f} ps, "
                f"{len(all_names)} instances")
    text.append("")

    # report's parts
    text.append("report.json                                   mW")
    parts = [("power_mw", power_mw),
             ("  internal_power_mw", figures["internal_power_mw"]),
             ("  switching_power_mw", figures["switching_power_mw"]),
             ("  leakage_power_mw", figures["leakage_power_mw"]),
             ("  fixed register-file power (power_mw less the three)",
              power_mw - figures["internal_power_mw"] - figures["switching_power_mw"] - figures["leakage_power_mw"]),
             ("  macro_power_mw", figures["macro_power_mw"]),
             ("  clock_power_mw", figures["clock_power_mw"]),
             ("  sequential_power_mw", figures["sequential_power_mw"]),
             ("  combinational_power_mw", figures["combinational_power_mw"]),
             ("  pad_power_mw", figures.get("pad_power_mw", 0.0)),
             ("standard cells (power_mw less macro_power_mw)", power_mw - figures["macro_power_mw"])]
    for label, value in parts:
        text.append(f"{label:<54s}{value:9.3f}")
        add("report", label.strip(), "mw", value)
    text.append(f"fixed register-file power from the limits: {fixed:.3f} mW over {len(result['blocks'])} files")
    text.append("")

    # units
    placement = result["placement"]
    lines = {}
    for name, (how, key) in placement.items():
        entry = lines.setdefault(key, {"cells": 0, "named": 0.0, "traced": 0.0, "total": 0.0})
        entry["cells"] += 1
        entry["total"] += power[name]["total"]
        if how == "traced":
            entry["traced"] += power[name]["total"]
        else:
            entry["named"] += power[name]["total"]
    decoders = sorted({key[1] for key in lines if isinstance(key, tuple) and key[0] == "decoder"})
    unit_order = [("distributor",)]
    unit_order += [("decoder", d, part) for d in decoders for part in DECODER_PARTS]
    unit_order += [("merge",), ("regs",), ("top",)]
    tool_order = ["synthesized logic between units", "clock tree buffers", "register-file clock buffers",
                  "clock root delay buffers", "hold buffers", "repair buffers", "repair logic",
                  "port buffers", "scan port buffers", "spare cells", "metal-ECO tie cells",
                  "fill, decap and tap cells"]
    unknown = [key for key in lines if key not in unit_order and key not in tool_order]
    if unknown:
        raise AnalysisError(f"unit lines without a place in the table: {unknown}")
    text.append("power by unit                        cells    named mW   traced mW    total mW")
    unit_sum = 0.0
    for key in unit_order + tool_order:
        entry = lines.get(key, {"cells": 0, "named": 0.0, "traced": 0.0, "total": 0.0})
        if key in tool_order and entry["cells"] == 0:
            continue
        label = unit_label(key) if isinstance(key, tuple) else key
        if key == tool_order[1]:
            text.append("cells the layout flow added")
        text.append(f"{label:<34s}{entry['cells']:8d}{entry['named']:12.3f}{entry['traced']:12.3f}"
                    f"{entry['total']:12.3f}")
        add("unit", label, "cells", entry["cells"])
        add("unit", label, "named_mw", entry["named"])
        add("unit", label, "traced_mw", entry["traced"])
        add("unit", label, "total_mw", entry["total"])
        unit_sum += entry["total"]
    text.append(f"{'total':<34s}{len(placement):8d}{'':24s}{unit_sum:12.3f}")
    near(unit_sum, power_mw, "sum of the unit lines")
    text.append("Named cells join a unit by their hierarchy. Traced cells are logic that synthesis left "
                "without a name (_N_), joined to the unit whose registers and files it feeds. The flow's "
                "cells go by name: " + ", ".join(f"{pattern.pattern} {line}" for pattern, line in TOOL_PATTERNS)
                + ", and fill, decap and tap cells by their LEF class.")
    text.append("")
    text.append(f"decoder units summed over {len(decoders)} decoders        cells    total mW  per decoder")
    for part in DECODER_PARTS:
        cells_count = sum(lines.get(("decoder", d, part), {"cells": 0})["cells"] for d in decoders)
        value = sum(lines.get(("decoder", d, part), {"total": 0.0})["total"] for d in decoders)
        label = PART_LABELS[part]
        text.append(f"{label:<44s}{cells_count:8d}{value:12.3f}{value / len(decoders):12.3f}")
        add("unit_sum", label, "total_mw", value)
    text.append("")

    # classes
    classes = result["classes"]
    class_order = [("register files", "register files"),
                   ("clock tree", "clock tree buffers"), ("clock tree", "register-file clock buffers"),
                   ("clock tree", "clock root delay buffers"), ("clock tree", "other clock repeaters"),
                   ("clock tree", "clock gates"),
                   ("flops", "flops"), ("hold buffers", "hold buffers"),
                   ("other logic", "synthesized logic"), ("other logic", "repair buffers"),
                   ("other logic", "repair logic"), ("other logic", "port buffers"),
                   ("other logic", "scan port buffers"),
                   ("spares, ties and fill", "spare cells"), ("spares, ties and fill", "tie cells"),
                   ("spares, ties and fill", "fill, decap and tap cells")]
    known = {line for _, line in class_order}
    unknown = sorted(set(classes.values()) - known)
    if unknown:
        raise AnalysisError(f"class lines without a place in the table: {unknown}")
    text.append("power by class                      cells    area um2  internal  switching  leakage"
                "     fixed     total")
    class_sum = 0.0
    group_sums = {}
    current_group = None
    for group, line in class_order:
        names = [name for name, kind in classes.items() if kind == line]
        if group != current_group:
            text.append(group)
            current_group = group
        values = [len(names), sum(netlist.area(name) for name in names)] + \
                 [total(names, part) for part in ("internal", "switching", "leakage", "fixed", "total")]
        text.append(f"  {line:<32s}{values[0]:7d}{values[1]:12.1f}{values[2]:10.3f}{values[3]:11.3f}"
                    f"{values[4]:9.3f}{values[5]:10.3f}{values[6]:10.3f}")
        for quantity, value in zip(("cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw",
                                    "fixed_mw", "total_mw"), values):
            add("class", line, quantity, value)
        group_sums[group] = group_sums.get(group, 0.0) + values[6]
        class_sum += values[6]
    text.append(f"  {'total':<32s}{len(classes):7d}{'':62s}{class_sum:10.3f}")
    near(class_sum, power_mw, "sum of the class lines")
    for group, value in group_sums.items():
        add("class_group", group, "total_mw", value)
    logic_sum = class_sum - group_sums["register files"] - group_sums["clock tree"] - group_sums["flops"]
    text.append(f"The report's groups against these: clock {figures['clock_power_mw']:.3f} and clock tree "
                f"{group_sums['clock tree']:.3f}, sequential {figures['sequential_power_mw']:.3f} and flops "
                f"{group_sums['flops']:.3f}, combinational {figures['combinational_power_mw']:.3f} and the "
                f"other lines {logic_sum:.3f} mW.")
    text.append("")

    # register files
    activity = read_macro_activity(result["activity_path"], result["blocks"])
    views = result["macro_views"]
    kinds = {}
    for name in result["blocks"]:
        cell = layout.components[name]["cell"]
        view = views[cell]
        clock_pins = 0.0
        other_pins = 0.0
        bus_pins = 0.0
        clock_rate = {}
        enables = {}
        for pin, _ in netlist.inputs[name]:
            found = activity.get(f"{name}.{pin}", activity.get(f"{name}/{pin}"))
            if found is None:
                raise AnalysisError(f"{result['activity_path']} has no activity for {name} pin {pin}")
            rate, duty = found
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in ("wen_in", "ren_in"):
                enables[base] = duty
            # transitions per second times pJ per transition, in mW
            if base in view["clocks"]:
                clock_pins += rate * view["energy_pj"][base] * 1e-9
                clock_rate[base] = rate
            elif base in view["energy_pj"]:
                other_pins += rate * view["energy_pj"][base] * 1e-9
            else:
                bus_pins += rate * view["bus_energy_pj"].get(base, 0.0) * 1e-9
        if set(enables) != {"wen_in", "ren_in"}:
            raise AnalysisError(f"{name}: wen_in or ren_in is not connected")
        entry = kinds.setdefault(cell, {"count": 0, "clock": 0.0, "other": 0.0, "bus": 0.0, "internal": 0.0,
                                        "switching": 0.0, "leakage": 0.0, "fixed": 0.0, "total": 0.0,
                                        "rates": [], "write_duty": 0.0, "read_duty": 0.0})
        entry["write_duty"] += enables["wen_in"]
        entry["read_duty"] += enables["ren_in"]
        entry["count"] += 1
        entry["clock"] += clock_pins
        entry["other"] += other_pins
        entry["bus"] += bus_pins
        for part in ("internal", "switching", "leakage", "fixed", "total"):
            entry[part] += power[name][part]
        entry["rates"] += list(clock_rate.values())
        if abs(clock_pins + other_pins - power[name]["internal"]) > 1e-3 * power[name]["internal"]:
            raise AnalysisError(f"{name}: Liberty pin energies times activity give {clock_pins + other_pins:.5f} "
                                f"mW internal power, instances.tsv {power[name]['internal']:.5f} mW")
    text.append("register files              files  clock pins  enables  out nets  leakage     fixed     total"
                "   buses")
    sums = [0.0] * 7
    for cell in sorted(kinds, key=file_order):
        entry = kinds[cell]
        values = [entry["clock"], entry["internal"] - entry["clock"], entry["switching"], entry["leakage"],
                  entry["fixed"], entry["total"], entry["bus"]]
        sums = [a + b for a, b in zip(sums, values)]
        text.append(f"{cell:<26s}{entry['count']:7d}{values[0]:12.3f}"
                    + "".join(f"{value:10.3f}" for value in values[1:]))
        for quantity, value in zip(("clock_pins_mw", "enable_pins_mw", "output_nets_mw", "leakage_mw",
                                    "fixed_mw", "total_mw", "bus_pins_uncounted_mw"), values):
            add("register_files", cell, quantity, value)
    text.append(f"{'total':<26s}{len(result['blocks']):7d}{sums[0]:12.3f}"
                + "".join(f"{value:10.3f}" for value in sums[1:]))
    energies = sorted({f"{pin} {energy} pJ" for view in views.values()
                       for pin, energy in view["energy_pj"].items()})
    bus_energies = sorted({f"{pin} {energy} pJ" for view in views.values()
                           for pin, energy in view["bus_energy_pj"].items()})
    rates = [rate for entry in kinds.values() for rate in entry["rates"]]
    leakages = sorted({f"{view['leakage_mw'] * 1000:.1f} uW" for view in views.values()})
    text.append(f"Liberty energy per transition of the pins: {', '.join(energies)}; of the buses: "
                f"{', '.join(bus_energies)}. Cell leakage {', '.join(leakages)}. "
                f"The clock pins toggle at {min(rates) / 1e9:.4f} to {max(rates) / 1e9:.4f} G transitions/s "
                f"in the workload's activity.")
    text.append("instances.tsv holds one internal figure per file. Split with these energies and the pin "
                "activity of activity/activity.tcl, it is the clock pins and the two enables within 0.1% for "
                "every file; the bus entries (buses: address, data and mask, at their activity) are not in "
                "the sign-off figure. Out nets is the switching power of the read-data nets. The fixed "
                "power is not in instances.tsv: it is power_mw less the sum of instances.tsv, taken per "
                "instance from the limits' power.macro_mw.")
    text.append("")

    # access gating
    add_gating(text, add, kinds, views, period, figures)
    return text, rows


def add_gating(text, add, kinds, views, period, figures):
    # ungated, each clock pin takes two edges a cycle; gated, two in each cycle with an access
    text.append(f"register-file clocks at {period * 1000:.0f} ps      files  ungated mW  measured mW")
    predictions = []
    ungated_sum = 0.0
    for cell in sorted(kinds, key=file_order):
        entry = kinds[cell]
        view = views[cell]
        per_pin = {pin: 2 * view["energy_pj"][pin] / period for pin in view["clocks"]}
        if set(per_pin) != {"rclk", "wclk"}:
            raise AnalysisError(f"{cell} has clock pins {sorted(per_pin)}, not rclk and wclk")
        count = entry["count"]
        rest = entry["leakage"] + entry["fixed"]
        ungated = count * (per_pin["rclk"] + per_pin["wclk"]) + rest
        ungated_sum += ungated
        writes, reads = ACCESSES[FILE_KINDS[cell]]
        workload = (WINDOW_CYCLES * entry["write_duty"] / count, WINDOW_CYCLES * entry["read_duty"] / count)
        for source, (write_count, read_count) in (("plan", (writes, reads)), ("workload", workload)):
            gated = count * (per_pin["wclk"] * write_count + per_pin["rclk"] * read_count) / WINDOW_CYCLES + rest
            predictions.append((FILE_KINDS[cell], source, write_count, read_count, gated, ungated - gated))
        text.append(f"{FILE_KINDS[cell] + ' (' + cell + ')':<34s}{count:5d}{ungated:12.3f}{entry['total']:13.3f}")
        add("gating", FILE_KINDS[cell], "ungated_mw", ungated)
        add("gating", FILE_KINDS[cell], "measured_mw", entry["total"])
    measured_sum = sum(entry["total"] for entry in kinds.values())
    text.append(f"{'all files':<34s}{sum(entry['count'] for entry in kinds.values()):5d}{ungated_sum:12.3f}"
                f"{measured_sum:13.3f}")
    difference = measured_sum - ungated_sum
    text.append(f"The ungated prediction (clock pins, leakage and fixed power) differs from the measured file "
                f"power by {difference:+.3f} mW ({100 * difference / measured_sum:+.2f}%), the enables and "
                f"read-data nets that it leaves out.")
    add("gating", "all files", "ungated_mw", ungated_sum)
    add("gating", "all files", "measured_mw", measured_sum)
    text.append("")
    text.append(f"gated by access          accesses per {WINDOW_CYCLES} cycles   gated mW   saving mW")
    text.append("                             writes      reads")
    for file_kind, source, write_count, read_count, gated, saving in predictions:
        text.append(f"{file_kind + ', ' + source:<26s}{write_count:9.1f}{read_count:11.1f}{gated:11.3f}{saving:12.3f}")
        add("gating", f"{file_kind} {source}", "writes", write_count)
        add("gating", f"{file_kind} {source}", "reads", read_count)
        add("gating", f"{file_kind} {source}", "gated_mw", gated)
        add("gating", f"{file_kind} {source}", "saving_mw", saving)
    for source in ("plan", "workload"):
        gated = sum(row[4] for row in predictions if row[1] == source)
        saving = sum(row[5] for row in predictions if row[1] == source)
        text.append(f"{'all files, ' + source:<46s}{gated:11.3f}{saving:12.3f}")
        text.append(f"  power_mw {figures['power_mw']:.3f} less the saving: {figures['power_mw'] - saving:.3f} mW")
        add("gating", f"all files {source}", "gated_mw", gated)
        add("gating", f"all files {source}", "saving_mw", saving)
        add("gating", f"power_mw less saving {source}", "mw", figures["power_mw"] - saving)
    text.append("The plan's accesses are those of a window at full rate; the workload's are the mean duty of "
                "each file's wen_in and ren_in in activity/activity.tcl times the window. Neither counts the "
                "gates' own power or any change to the standard cells.")


def main():
    parser = argparse.ArgumentParser(description="power of a signed-off layout by unit and by class")
    parser.add_argument("run")
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("out")
    parser.add_argument("--limits", default="signoff/liskeard_vd.limits.toml")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    try:
        if not flow_home:
            raise AnalysisError("FLOW_HOME is not set")
        if not os.path.isdir(arguments.run):
            raise AnalysisError(f"run folder {arguments.run} missing")
        result = analyse(arguments.run, arguments.def_path, arguments.limits, flow_home)
        text, rows = summarise(result, arguments.run, arguments.def_path)
    except AnalysisError as error:
        print(f"power_breakdown: FAIL {error}")
        sys.exit(1)
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out + ".txt", "w") as file:
        file.write("\n".join(text) + "\n")
    with open(arguments.out + ".tsv", "w") as file:
        file.write("table\tline\tquantity\tvalue\n")
        for table, line, quantity, value in rows:
            file.write(f"{table}\t{line}\t{quantity}\t{value:.6g}\n" if isinstance(value, float)
                       else f"{table}\t{line}\t{quantity}\t{value}\n")
    print("\n".join(text))
    print(f"power_breakdown: wrote {arguments.out}.txt and {arguments.out}.tsv")


if __name__ == "__main__":
    main()
