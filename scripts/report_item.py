#!/usr/bin/env python3
import json
import sys

# report_item.py REPORT.json CHECK ITEM STATUS: prints the item and exits 0 only if the check and the item
# both have that status
if len(sys.argv) != 5:
    sys.exit("usage: report_item.py REPORT.json CHECK ITEM STATUS")
path, check, item, status = sys.argv[1:]
try:
    checks = json.load(open(path))["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"report_item: {path} unread: {error}")
if check not in checks:
    sys.exit(f"report_item: {path} has no check {check}")
found = [entry for entry in checks[check].get("items", []) if entry.get("name") == item]
if len(found) != 1:
    sys.exit(f"report_item: {path} has no single item {check}:{item}")
print(f"{check} {checks[check]['status']}, {item} {found[0]['status']}: {found[0].get('text', '')}")
sys.exit(0 if checks[check]["status"] == status and found[0]["status"] == status else 1)
