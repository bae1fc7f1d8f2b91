#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
REPORT = re.compile(r"^scan: chain (\d+) has (\d+) flops, ends on (\S+)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    loads = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule", "assign")):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"chains: unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    return instances, loads


# from one net through buffers and inverters to the scan inputs or scan_out ports it feeds
def successors(net, instances, loads, chain):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("port", inversions))
        for name, pin in loads.get(current, []):
            master, connections = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inversions))
            elif BUFFER.match(master) and pin == "A":
                frontier.append((connections["Y"], inversions))
            elif INVERTER.match(master) and pin == "A":
                frontier.append((connections["Y"], inversions + 1))
    return found


def trace(chain, instances, loads):
    net = f"scan_in[{chain}]"
    order = []
    inversions = 0
    visited = set()
    while True:
        found = successors(net, instances, loads, chain)
        if len(found) != 1:
            where = order[-1] if order else f"scan_in[{chain}]"
            raise ValueError(f"chain {chain}: {len(found)} successors after {where}")
        name, path_inversions = found[0]
        inversions += path_inversions
        if name == "port":
            return order, inversions
        if name in visited:
            raise ValueError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        order.append(name)
        # the scan flop drives only QN
        inversions += 1
        net = instances[name][1].get("QN")
        if not net:
            raise ValueError(f"chain {chain}: {name} has no QN net")


def read_report(path):
    chains = {}
    for line in open(path):
        match = REPORT.match(line.strip())
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="placement log holding the chain lines")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--svh", help="expected lengths and polarities for the bench")
    parser.add_argument("--table", help="readable chain table")
    args = parser.parse_args()

    planned = read_report(args.report)
    if sorted(planned) != list(range(args.chains)):
        print(f"chains: the report holds chains {sorted(planned)}, not 0 to {args.chains - 1}")
        return 1

    instances, loads = read_netlist(args.netlist)
    # an unused spare flop drives nothing and stays off the chains
    spares = sum(1 for name, (master, connections) in instances.items()
                 if SCAN_FLOP.match(master) and name.startswith("spare_")
                 and len(loads.get(connections.get("QN", ""), [])) <= 1)
    flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master)) - spares
    errors = []
    lengths = []
    inverted = []
    rows = []
    covered = 0
    for chain in range(args.chains):
        length, last = planned[chain]
        try:
            order, inversions = trace(chain, instances, loads)
        except ValueError as error:
            errors.append(str(error))
            continue
        covered += len(order)
        if len(order) != length:
            errors.append(f"chain {chain}: {len(order)} flops in the netlist, {length} in the report")
        if order and order[-1].replace("\\", "") != last:
            errors.append(f"chain {chain}: ends on {order[-1]}, the report says {last}")
        lengths.append(length)
        inverted.append(inversions % 2)
        rows.append(f"{chain:5d} {length:6d} {inversions - len(order):9d} {'inverted' if inversions % 2 else 'true':>8s}  {order[-1] if order else '-'}")

    if not errors and covered != flops:
        errors.append(f"the chains hold {covered} of {flops} scan flops, {spares} unused spare flops aside")
    for error in errors:
        print(f"chains: {error}")
    if errors:
        return 1

    table = ["chain length inverters polarity  last flop"] + rows
    print("\n".join(table))
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join(table) + "\n")
    if args.svh:
        with open(args.svh, "w") as out:
            out.write("// written by tests/scan/chains.py from the netlist and the placement log\n")
            out.write(f"localparam int CHAINS = {args.chains};\n")
            out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
            out.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
