#!/usr/bin/env python3
import hashlib
import os
import sys

# run as: python3 scripts/check_sums.py LIST ROOT
# Every file of LIST must stand under ROOT with its sum, and the folders that LIST names must hold no
# other file. A file at ROOT's top is checked alone, since its folder holds the whole project.
listing, root = sys.argv[1], sys.argv[2]
failures = []


def fail(message):
    print(f"check_sums: FAIL {message}")
    failures.append(message)


# the list, in sha256sum's text format; lines that begin with # are comments
listed = {}
try:
    lines = open(listing).read().splitlines()
except OSError as error:
    lines = []
    fail(f"{listing} unreadable ({error.strerror})")
for number, line in enumerate(lines, 1):
    if line.startswith("#"):
        continue
    digest, separator, name = line.partition("  ")
    if len(digest) != 64 or not separator or not name or name.startswith("/") or ".." in name.split("/"):
        fail(f"{listing} line {number} unread: {line!r}")
    elif name in listed:
        fail(f"{listing} lists {name} twice")
    else:
        listed[name] = digest.lower()
if not listed:
    fail(f"{listing} lists no file")

# listed files
for name, digest in sorted(listed.items()):
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        fail(f"{name} missing")
        continue
    with open(path, "rb") as file:
        found = hashlib.sha256(file.read()).hexdigest()
    if found != digest:
        fail(f"{name} changed: sha256 {found}, listed {digest}")

# files that the list lacks
folders = sorted({name.split("/")[0] for name in listed if "/" in name})
for folder in folders:
    for directory, _, names in os.walk(os.path.join(root, folder)):
        for name in names:
            relative = os.path.relpath(os.path.join(directory, name), root)
            if relative not in listed:
                fail(f"{relative} not listed")

if failures:
    findings = f"{len(failures)} finding" if len(failures) == 1 else f"{len(failures)} findings"
    print(f"check_sums: FAIL {findings} in {root} against {listing}")
    sys.exit(1)
print(f"check_sums: pass, {len(listed)} files in {root} match {listing}")
