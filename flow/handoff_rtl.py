import hashlib
import json
import os
import sys

# run as: python3 flow/handoff_rtl.py DESIGN LIST
# The design file names RTL that make writes into the build. LIST holds the hand-off's copy of it, one file
# of the same name each. The design file must name exactly the files of LIST, and each file where the design
# file names it must match its listed sum.
design_path, listing = sys.argv[1:3]
failures = []


def fail(message):
    print(f"handoff_check: FAIL {message}")
    failures.append(message)


def sha256(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


# the copy, by file name
listed = {}
with open(listing) as file:
    for number, line in enumerate(file.read().splitlines(), 1):
        if line.startswith("#"):
            continue
        digest, separator, name = line.partition("  ")
        if len(digest) != 64 or not separator or not name:
            fail(f"{listing} line {number} unread: {line!r}")
        elif os.path.basename(name) in listed:
            fail(f"{listing} lists {os.path.basename(name)} twice")
        else:
            listed[os.path.basename(name)] = digest.lower()
if not listed:
    fail(f"{listing} lists no file")

# the design file's sources
try:
    with open(design_path) as file:
        sources = json.load(file)["files"]
except (OSError, ValueError, KeyError) as error:
    fail(f"{design_path} gives no file list ({error})")
    sources = []
named = {}
for path in sources:
    name = os.path.basename(path)
    if name in named:
        fail(f"{design_path} names {name} twice ({named[name]} and {path})")
        continue
    named[name] = path
    if name not in listed:
        fail(f"{design_path} names {path}, which {listing} does not list")
    elif not os.path.isfile(path):
        fail(f"{path} of {design_path} is missing")
    elif sha256(path) != listed[name]:
        fail(f"{path} of {design_path} differs from the handed copy: sha256 {sha256(path)}, listed {listed[name]}")
for name in sorted(set(listed) - set(named)):
    fail(f"{listing} lists {name}, which {design_path} does not name")

folders = sorted({os.path.dirname(path) for path in named.values()})
print(f"handoff_check: {design_path} names {len(named)} files in {', '.join(folders) or 'no folder'},"
      f" {listing} lists {len(listed)}")
if failures:
    findings = f"{len(failures)} finding" if len(failures) == 1 else f"{len(failures)} findings"
    print(f"handoff_check: FAIL {findings} for {design_path} against {listing}")
    sys.exit(1)
print("handoff_check: pass rtl")
