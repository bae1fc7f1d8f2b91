#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# comments, strings, numbers, directives and escaped identifiers are passed over whole, so that
# only identifiers are renamed
TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\\n])*\"|'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\\\S+|\d[\w.]*"
    r"|`(?:timescale|default_nettype|include|undef|ifdef|ifndef|elsif|line|pragma)\b[^\n]*|`define\b(?:[^\n\\]|\\.)*"
    r"|[`$]?[A-Za-z_][A-Za-z0-9_$]*|[()#;,]",
    re.S,
)
OPENING = {"module": "endmodule", "macromodule": "endmodule", "package": "endpackage",
           "interface": "endinterface", "program": "endprogram"}
CLOSING = set(OPENING.values())


def fail(text):
    sys.exit(f"lockstep: {text}")


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0] in "/\"'\\`$0123456789":
            continue
        yield match


def declarations(path, text):
    names = []
    depth = 0
    expect_name = False
    in_import = False
    for match in tokens(text):
        word = match.group()
        if expect_name:
            if word not in ("static", "automatic"):
                names.append(word)
                expect_name = False
        elif word in OPENING:
            expect_name = depth == 0
            depth += 1
        elif word in CLOSING:
            depth -= 1
        elif depth == 0 and word == "import":
            in_import = True
        elif depth == 0 and word == ";":
            in_import = False
        elif depth == 0 and not in_import and re.match(r"[A-Za-z_]", word):
            # an item outside every module and package lands in the compilation unit that both
            # copies share
            fail(f"{path} has '{word}' outside every module and package")
    if depth != 0:
        fail(f"{path}: unbalanced module or package")
    return names


def rename(text, names, prefix):
    parts = []
    last = 0
    for match in tokens(text):
        if match.group() in names:
            parts.append(text[last:match.start()])
            parts.append(prefix + match.group())
            last = match.end()
    parts.append(text[last:])
    return "".join(parts)


def copy(files, folder, prefix, top):
    folder.mkdir(parents=True, exist_ok=True)
    texts = []
    declared = {}
    for name in files:
        path = Path(name)
        if not path.is_file():
            fail(f"missing source {name}")
        text = path.read_text()
        if re.search(r"^\s*`include\b", text, re.M):
            fail(f"{name} includes a file, which would not be renamed")
        for module in declarations(name, text):
            if module in declared:
                fail(f"{module} is declared in both {declared[module]} and {name}")
            declared[module] = name
        texts.append((path, text))
    if top not in declared:
        fail(f"no module {top} in {' '.join(files)}")

    written = []
    seen = set()
    for path, text in texts:
        if path.name in seen:
            fail(f"two sources named {path.name}")
        seen.add(path.name)
        target = folder / path.name
        target.write_text(rename(text, set(declared), prefix))
        written.append(target)

    # every declaration of the copy must carry the prefix, since the compile allows a module to be
    # declared twice and would silently take one copy for both
    for target in written:
        for module in declarations(target, target.read_text()):
            if not module.startswith(prefix):
                fail(f"{module} in {target} kept its name")
    return written, sorted(declared)


def header(path, module):
    text = path.read_text()
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if not start:
        fail(f"no module {module} in {path}")
    position = start.end()
    parameters = ""
    if text[position:].lstrip().startswith("#"):
        position = text.index("#", position) + 1
        parameters, position = parenthesized(text, position, path)
    ports, position = parenthesized(text, position, path)
    return split(parameters), split(ports)


def parenthesized(text, position, path):
    position = text.index("(", position)
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[position + 1:index], index + 1
    fail(f"unbalanced header in {path}")


def split(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    items = []
    depth = 0
    current = ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(" ".join(current.split()))
            current = ""
        else:
            current += character
    if current.strip():
        items.append(" ".join(current.split()))
    return items


def ports(items, path):
    result = []
    direction = None
    for item in items:
        words = item.split()
        if words and words[0] in ("input", "output", "inout"):
            direction = words[0]
            words = words[1:]
        name = re.fullmatch(r"(.*?)\s*\b([A-Za-z_]\w*)", " ".join(words))
        if not direction or not name:
            fail(f"cannot read port '{item}' of {path}; only ANSI ports are read")
        kind = name.group(1) or "logic"
        if kind.startswith("["):
            kind = "logic " + kind
        result.append((direction, kind, name.group(2)))
    return result


def parameter_names(items, path):
    names = []
    for item in items:
        name = re.match(r"(?:parameter\s+)?(?:[\w:]+\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*=", item)
        if not name:
            fail(f"cannot read parameter '{item}' of {path}")
        names.append(name.group(1))
    return names


def wrapper(top, reference_path, candidate_path, clocks):
    parameter_items, port_items = header(reference_path, "reference_" + top)
    candidate_parameters, candidate_items = header(candidate_path, "candidate_" + top)
    reference_ports = ports(port_items, reference_path)
    parameters = parameter_names(parameter_items, reference_path)
    candidate_ports = [(direction, kind.replace("candidate_", "reference_"), name)
                       for direction, kind, name in ports(candidate_items, candidate_path)]
    if candidate_ports != reference_ports:
        fail("the candidate's ports differ from the reference's")
    if parameter_names(candidate_parameters, candidate_path) != parameters:
        fail("the candidate's parameters differ from the reference's")
    names = [name for _, _, name in reference_ports]
    for clock in clocks:
        if ("input", clock) not in [(d, n) for d, _, n in reference_ports]:
            fail(f"{clock} is not an input of {top}")
    outputs = [(kind, name) for direction, kind, name in reference_ports if direction == "output"]
    if not outputs:
        fail(f"{top} has no output")
    if any(direction == "inout" for direction, _, _ in reference_ports):
        fail(f"{top} has an inout port, which the wrapper cannot share")

    lines = [f"// generated by tests/lockstep/lockstep.py from {reference_path} and {candidate_path}",
             "`timescale 1ns/1ps", ""]
    lines.append(f"module {top}" + (" #(" if parameter_items else " ("))
    if parameter_items:
        lines += [f"  {item}," for item in parameter_items[:-1]] + [f"  {parameter_items[-1]}", ") ("]
    items = [f"{direction} {kind} {name}" for direction, kind, name in reference_ports]
    lines += [f"  {item}," for item in items[:-1]] + [f"  {items[-1]}", ");", ""]

    lines.append("  // candidate outputs")
    lines += [f"  {kind} candidate_{name};" for kind, name in outputs]
    lines.append("")

    # the reference drives the bench
    overrides = ", ".join(f".{name}({name})" for name in parameters)
    output_names = {name for _, name in outputs}
    for copy in ("reference", "candidate"):
        lines.append(f"  {copy}_{top}" + (f" #({overrides})" if overrides else "") + f" {copy} (")
        connections = [f"    .{name}(candidate_{name})" if copy == "candidate" and name in output_names
                       else f"    .{name}({name})" for name in names]
        lines += [line + "," for line in connections[:-1]] + [connections[-1], "  );", ""]

    fast = clocks[0]
    lines += [
        "  // comparison points",
        "  longint comparisons;",
        "  longint missed;",
        "  bit mismatch;",
        "  realtime last_fall;",
        "  realtime last_check;",
        "  realtime low_time;",
        "",
        "  task automatic report(string port, string point, string reference_value, string candidate_value);",
        "    mismatch = 1;",
        "    $display(\"LOCKSTEP FAIL %s at %0.3f ns, %s: reference %s, candidate %s\",",
        "             port, $realtime, point, reference_value, candidate_value);",
        "    $fatal(1, \"the candidate's %s differs from the reference's\", port);",
        "  endtask",
        "",
        "  task automatic compare(string point);",
        "    comparisons++;",
    ]
    for _, name in outputs:
        lines.append(f"    if ({name} !== candidate_{name}) "
                     f"report(\"{name}\", point, $sformatf(\"%h\", {name}), $sformatf(\"%h\", candidate_{name}));")
    lines += ["  endtask", ""]

    lines += [f"  longint {clock}_cycles;" for clock in clocks] + [""]
    lines += [
        f"  always @(negedge {fast}) last_fall = $realtime;",
        "",
    ]
    # the points follow the first clock, and a rise of any clock without a point 1 ps before it
    # counts as missed
    for clock in clocks:
        lines += [
            f"  always @(posedge {clock}) begin",
            f"    {clock}_cycles++;",
            f"    if ({clock}_cycles > 1 && $realtime - last_check > 0.0015) missed++;",
        ]
        if clock == fast:
            lines.append("    low_time = $realtime - last_fall;")
        lines += ["  end", ""]

    # the inputs change 20 ps after a fall at the earliest, so a point 1 ps after the fall sees the
    # outputs of the rise before, and one 1 ps before the rise sees what the bench samples
    lines += [
        "  initial begin",
        "    #0.001;",
        "    compare(\"at start\");",
        "    forever begin",
        f"      @(negedge {fast});",
        "      #0.001;",
        f"      compare(\"1 ps after a {fast} fall\");",
        "      if (low_time > 0.003) begin",
        "        #(low_time - 0.002);",
        "        last_check = $realtime;",
        f"        compare(\"1 ps before a {fast} rise\");",
        "      end",
        "    end",
        "  end",
        "",
    ]

    cycles = " and ".join(f"%0d {clock}" for clock in clocks)
    counts = ", ".join(f"{clock}_cycles" for clock in clocks)
    none = " || ".join(f"{clock}_cycles == 0" for clock in clocks)
    lines += [
        "  final begin",
        "    if (!mismatch) begin",
        f"      if (comparisons == 0 || {none})",
        f"        $display(\"LOCKSTEP FAIL nothing compared: %0d comparisons, {cycles} cycles\", comparisons, {counts});",
        "      else if (missed != 0)",
        "        $display(\"LOCKSTEP FAIL %0d clock rises without a comparison just before\", missed);",
        "      else",
        f"        $display(\"LOCKSTEP PASS {cycles} cycles, %0d comparisons of {len(outputs)} outputs\",",
        f"                 {counts}, comparisons);",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--candidate", nargs="+", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)

    reference, reference_names = copy(arguments.reference, folder / "reference", "reference_", arguments.top)
    candidate, candidate_names = copy(arguments.candidate, folder / "candidate", "candidate_", arguments.top)
    reference_top = next(path for path in reference if re.search(rf"\bmodule\s+reference_{arguments.top}\b", path.read_text()))
    candidate_top = next(path for path in candidate if re.search(rf"\bmodule\s+candidate_{arguments.top}\b", path.read_text()))

    source = folder / "lockstep.sv"
    source.write_text(wrapper(arguments.top, reference_top, candidate_top, arguments.clocks))
    (folder / "sources.txt").write_text("\n".join(str(path) for path in reference + candidate + [source]) + "\n")
    print(f"lockstep: reference {len(reference_names)} and candidate {len(candidate_names)} modules and packages renamed")


if __name__ == "__main__":
    main()
