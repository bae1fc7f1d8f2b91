#!/usr/bin/env python3
"""The standard cells' share of sign-off's power (power_mw less macro_power_mw) of a layout, held to a
reference figure of the same outline.

    cell_share.py table REPORT.json VARIANT            prints a table line from a sign-off report
    cell_share.py check TABLE REPORT.json VARIANT      fails if the share is over the table's figure
"""
import json
import sys
from pathlib import Path


def fail(text):
    print(f"cell_share: FAIL {text}")
    sys.exit(1)


def share(report_path):
    path = Path(report_path)
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    values = []
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{path} has no {name}")
        values.append(float(value))
    if values[1] <= 0 or values[1] >= values[0]:
        fail(f"{path}: macro_power_mw {values[1]} is not a part of power_mw {values[0]}")
    return report.get("name", path.parent.name), values[0], values[1], values[0] - values[1]


def read_table(path):
    table = {}
    if not Path(path).is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number} is not 'variant run power_mw macro_power_mw cell_power_mw': {line}")
        try:
            power, macro, cells = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number} holds a figure that is not a number: {line}")
        if abs(power - macro - cells) > 0.002:
            fail(f"{path}:{number}: {cells} is not {power} less {macro}")
        table[fields[0]] = (fields[1], cells)
    return table


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "table":
        name, power, macro, cells = share(sys.argv[2])
        print(f"{sys.argv[3]} {name} {power:.3f} {macro:.3f} {cells:.3f}")
        return
    if len(sys.argv) != 5 or sys.argv[1] != "check":
        sys.exit(__doc__)
    table = read_table(sys.argv[2])
    variant = sys.argv[4]
    if variant not in table:
        fail(f"{sys.argv[2]} has no line for {variant}")
    reference_name, reference = table[variant]
    name, power, macro, cells = share(sys.argv[3])
    verdict = "pass" if cells <= reference else "FAIL"
    print(f"cell_share: {verdict} {name}: standard cells {cells:.3f} mW ({power:.3f} less {macro:.3f}), "
          f"{reference_name} {reference:.3f} mW, {cells - reference:+.3f} mW")
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
