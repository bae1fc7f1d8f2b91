#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import (FILE_KINDS, PART_LABELS, Netlist, AnalysisError, named_unit, platform_lefs,
                             read_cell_libraries, read_def, read_lef, read_macro_liberty, standard_cell_libraries,
                             unit_label)

# run as: python3 scripts/hold_buffers.py DEF OUT
# Counts the hold buffers of a routed layout by the endpoints they serve and writes OUT.txt,
# OUT.tsv (one line a buffer) and OUT.summary.tsv. Hold buffers are the instances that the router's
# hold repair names hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")

# a buffer that reaches pins of several classes counts in the first of them
CLASSES = ["register-file inputs", "scan paths", "other"]


def endpoint_kind(netlist, instance, pin):
    if instance == "PIN":
        return ("scan paths", "scan_out port") if pin.startswith("scan_out") else ("other", "output port")
    cell = netlist.cell(instance)
    base = re.sub(r"\[\d+\]$", "", pin)
    if netlist.is_block(instance):
        if base in cell["clocks"]:
            return ("other", "register-file clock pin")
        kind = FILE_KINDS.get(netlist.layout.components[instance]["cell"])
        if kind is None:
            raise AnalysisError(f"{instance} is no register file of the design")
        return ("register-file inputs", f"{kind} {base}")
    if pin in cell["clocks"]:
        return ("other", "clock pin")
    if cell["gate"]:
        return ("other", f"clock gate {pin}")
    if cell["sequential"]:
        if pin == "SI":
            return ("scan paths", "flop SI")
        return ("other", f"flop {pin}")
    return ("other", "logic input")


def trace_forward(netlist, buffer):
    # endpoints reached through buffers and inverters, and the hold buffers passed on the way
    endpoints = []
    passed = []
    pending = [net for _, net in netlist.outputs[buffer]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads[net]:
            if instance != "PIN" and netlist.is_repeater(instance):
                if HOLD_NAME.match(instance):
                    passed.append(instance)
                pending += [output for _, output in netlist.outputs[instance]]
            else:
                endpoints.append((instance, pin))
    return endpoints, passed


def trace_source(netlist, buffer):
    # the cell that drives the buffer's input, behind buffers and inverters
    instance = buffer
    for _ in range(1000):
        (_, net), = netlist.inputs[instance]
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN" or not netlist.is_repeater(driver[0]):
            return driver
        instance = driver[0]
    raise AnalysisError(f"the input of {buffer} runs through a loop of buffers")


def source_kind(netlist, source):
    if source is None:
        return "nothing"
    if source[0] == "PIN":
        return "port " + source[1].split("[")[0]
    if not netlist.cell(source[0])["sequential"]:
        return "logic"
    unit = named_unit(source[0])
    if unit is None:
        return "other flops"
    if unit[0] == "decoder":
        return f"flops of the decoders' {PART_LABELS[unit[2]]}"
    return f"flops of the {unit_label(unit)}"


def clock_net(netlist, instance):
    clocks = netlist.cell(instance)["clocks"]
    for pin, net in netlist.inputs[instance]:
        if pin in clocks:
            return net
    return None


def analyse(def_path, flow_home):
    cells = read_cell_libraries(standard_cell_libraries(flow_home))
    macro_views = {}
    macro_paths = sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/fakeregfile_*.lib"))
    if not macro_paths:
        raise AnalysisError(f"no register-file Liberty view under {flow_home}")
    for path in macro_paths:
        macro_views.update(read_macro_liberty(path))
    cells.update(macro_views)
    masters = read_lef(platform_lefs(flow_home))
    if not os.path.isfile(def_path):
        raise AnalysisError(f"{def_path} missing")
    layout = read_def(def_path)
    netlist = Netlist(layout, cells, masters)

    buffers = sorted((name for name in layout.components if HOLD_NAME.match(name)),
                     key=lambda name: int(name[4:]))
    if not buffers:
        raise AnalysisError(f"{def_path} holds no hold buffer")
    records = []
    served = collections.defaultdict(list)
    for buffer in buffers:
        if not netlist.is_repeater(buffer):
            raise AnalysisError(f"{buffer} is a {layout.components[buffer]['cell']}, not a buffer")
        endpoints, passed = trace_forward(netlist, buffer)
        if not endpoints:
            raise AnalysisError(f"{buffer} reaches no endpoint")
        kinds = [endpoint_kind(netlist, instance, pin) for instance, pin in endpoints]
        classes = {kind for kind, _ in kinds}
        records.append({"buffer": buffer, "cell": layout.components[buffer]["cell"],
                        "area": netlist.area(buffer), "endpoints": endpoints, "kinds": kinds,
                        "class": next(name for name in CLASSES if name in classes),
                        "shared": len(classes) > 1,
                        "after": len(passed), "source": trace_source(netlist, buffer)})
        for endpoint in endpoints:
            served[endpoint].append(buffer)
    return netlist, macro_views, records, served


def summarise(netlist, macro_views, records, served, def_path):
    layout = netlist.layout
    text = [f"hold buffers of {def_path}: {len(records)} instances named hold<N>, "
            f"{sum(record['area'] for record in records):.1f} um2", ""]
    rows = []

    # by class
    text.append("class                        buffers    area um2  endpoints  with other loads")
    for name in CLASSES:
        chosen = [record for record in records if record["class"] == name]
        endpoints = {endpoint for record in chosen for endpoint in record["endpoints"]}
        area = sum(record["area"] for record in chosen)
        shared = sum(1 for record in chosen if record["shared"])
        text.append(f"{name:<28s}{len(chosen):8d}{area:12.1f}{len(endpoints):11d}{shared:18d}")
        rows += [("class", name, "buffers", len(chosen)), ("class", name, "area_um2", round(area, 3)),
                 ("class", name, "endpoints", len(endpoints)), ("class", name, "with_other_loads", shared)]
    text.append(f"{'total':<28s}{len(records):8d}{sum(record['area'] for record in records):12.1f}")
    text.append("")

    # by endpoint pin
    text.append("endpoint pins                 pins  with hold  buffers  a pin (mean, most)")
    groups = collections.defaultdict(list)
    for endpoint, buffers in served.items():
        kind, detail = endpoint_kind(netlist, *endpoint)
        groups[(kind, detail)].append(len(buffers))
    # every pin of the register files, so that the share with hold buffers shows
    totals = collections.Counter()
    for instance in layout.components:
        if netlist.is_block(instance):
            for pin, net in netlist.inputs[instance]:
                kind, detail = endpoint_kind(netlist, instance, pin)
                if kind == "register-file inputs" and netlist.driver.get(net) is not None:
                    totals[detail] += 1
    for kind in CLASSES:
        text.append(kind)
        for (group_kind, detail), counts in sorted(groups.items()):
            if group_kind != kind:
                continue
            total_pins = totals.get(detail, "")
            text.append(f"  {detail:<26s}{total_pins!s:>6s}{len(counts):11d}{sum(counts):9d}"
                        f"{sum(counts) / len(counts):10.2f}{max(counts):6d}")
            rows += [("endpoint", detail, "pins_with_hold", len(counts)),
                     ("endpoint", detail, "buffer_visits", sum(counts))]
            if total_pins != "":
                rows.append(("endpoint", detail, "pins", total_pins))
    text.append("Buffers a pin counts every hold buffer whose output reaches the pin through buffers, so a "
                "buffer in front of several pins counts for each.")
    text.append("")

    # causes
    values = sorted({value for view in macro_views.values() for value in view["hold_ns"].values()})
    if not values:
        raise AnalysisError("the register files' Liberty views hold no pin after the clock edge")
    drivers = collections.defaultdict(set)
    for instance in layout.components:
        if netlist.is_block(instance):
            clocks = netlist.cell(instance)["clocks"]
            for pin, net in netlist.inputs[instance]:
                if pin in clocks:
                    driver = netlist.driver.get(net)
                    kind = "nothing" if driver is None else "a port" if driver[0] == "PIN" \
                        else layout.components[driver[0]]["cell"]
                    drivers[kind].add((instance, pin, driver))
    text.append("register-file inputs: the Liberty views hold every data, address, enable and mask pin "
                f"{', '.join(f'{value * 1000:.0f} ps' for value in values)} after the clock edge. The files' "
                "clock pins are driven by "
                + ", ".join(f"{kind} ({len(pins)} pins from {len({driver for _, _, driver in pins})} cells)"
                            for kind, pins in sorted(drivers.items())) + ".")
    for name in CLASSES:
        sources = collections.Counter(source_kind(netlist, record["source"])
                                      for record in records if record["class"] == name)
        text.append(f"  {name} buffers are driven (behind buffers) by: "
                    + ", ".join(f"{kind} {count}" for kind, count in sources.most_common()))
        for kind, count in sources.items():
            rows.append(("source", f"{name} from {kind}", "buffers", count))

    scan_records = [record for record in records if record["class"] == "scan paths"]
    links = {}
    for record in scan_records:
        source = record["source"]
        for (instance, _), (_, detail) in zip(record["endpoints"], record["kinds"]):
            if detail == "flop SI":
                links[(source, instance)] = None
    same_leaf = 0
    from_flop = 0
    distances = []
    for source, sink in links:
        if source is None or source[0] == "PIN" or not netlist.cell(source[0])["sequential"]:
            continue
        from_flop += 1
        for instance in (source[0], sink):
            if layout.components[instance]["location"] is None:
                raise AnalysisError(f"{instance} is not placed")
        if clock_net(netlist, source[0]) == clock_net(netlist, sink):
            same_leaf += 1
        (x0, y0), (x1, y1) = layout.components[source[0]]["location"], layout.components[sink]["location"]
        distances.append((abs(x0 - x1) + abs(y0 - y1)) / layout.units)
    distances.sort()
    text.append(f"scan paths: {len(links)} shift links carry hold buffers; {from_flop} of them run from the "
                f"previous flop's output straight to SI with no logic, {same_leaf} of those with both flops on "
                f"one clock leaf net.")
    if distances:
        text.append(f"  flop-to-flop distance of those links: median {distances[len(distances) // 2]:.1f} um, "
                    f"90% under {distances[int(len(distances) * 0.9)]:.1f} um, largest {distances[-1]:.1f} um")
        rows += [("cause", "scan links", "links", len(links)), ("cause", "scan links from a flop", "links", from_flop),
                 ("cause", "scan links on one leaf", "links", same_leaf),
                 ("cause", "scan link distance", "median_um", round(distances[len(distances) // 2], 2))]
    other = collections.Counter(" + ".join(sorted({detail for _, detail in record["kinds"]}))
                                for record in records if record["class"] == "other")
    text.append("other buffers by what they reach: "
                + (", ".join(f"{detail} {count}" for detail, count in other.most_common()) or "none"))
    shared = collections.Counter(" + ".join(sorted({detail for kind, detail in record["kinds"] if kind == "other"}))
                                 for record in records if record["shared"])
    text.append("other loads of buffers counted in an earlier class: "
                + ", ".join(f"{combination} {count}" for combination, count in shared.most_common()))
    chained = sum(1 for record in records if record["after"] > 0)
    text.append(f"{chained} buffers drive further hold buffers before their endpoints.")
    cells = collections.Counter(record["cell"] for record in records)
    text.append("cells: " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common()))
    for cell, count in cells.items():
        rows.append(("cell", cell, "buffers", count))
    return text, rows


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a routed layout by endpoint class")
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("out")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    try:
        if not flow_home:
            raise AnalysisError("FLOW_HOME is not set")
        netlist, macro_views, records, served = analyse(arguments.def_path, flow_home)
        text, rows = summarise(netlist, macro_views, records, served, arguments.def_path)
    except AnalysisError as error:
        print(f"hold_buffers: FAIL {error}")
        sys.exit(1)
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out + ".txt", "w") as file:
        file.write("\n".join(text) + "\n")
    with open(arguments.out + ".tsv", "w") as file:
        file.write("buffer\tcell\tarea_um2\tclass\tsource\tendpoints\tendpoint_kinds\thold_buffers_after\n")
        for record in records:
            source = "/".join(record["source"]) if record["source"] else "undriven"
            endpoints = " ".join(f"{instance}/{pin}" for instance, pin in record["endpoints"])
            kinds = " ".join(sorted({detail.replace(" ", "_") for _, detail in record["kinds"]}))
            file.write(f"{record['buffer']}\t{record['cell']}\t{record['area']:.4f}\t{record['class']}\t"
                       f"{source}\t{endpoints}\t{kinds}\t{record['after']}\n")
    with open(arguments.out + ".summary.tsv", "w") as file:
        file.write("table\tline\tquantity\tvalue\n")
        for table, line, quantity, value in rows:
            file.write(f"{table}\t{line}\t{quantity}\t{value}\n")
    print("\n".join(text))
    print(f"hold_buffers: wrote {arguments.out}.txt, {arguments.out}.tsv and {arguments.out}.summary.tsv")


if __name__ == "__main__":
    main()
