import os
import shutil
import sys
import tomllib

# run as: python3 flow/handoff_config.py copy|check VARIANT DIR
# copy takes the outline's sign-off configuration (HANDOFF_CONFIG) from the tree, with every file that it includes,
# into DIR/signoff and lists the includes in DIR/signoff/includes.txt; check reads the copy back.
command, variant, out_dir = sys.argv[1:4]
roots = [os.environ.get("HANDOFF_CONFIG", "signoff/liskeard_vd.toml"), "signoff/liskeard_vd.limits.toml",
         f"signoff/outline_{variant}.toml"]
listing = "signoff/includes.txt"
failures = []


def fail(message):
    print(f"handoff_config: FAIL {message}")
    failures.append(message)


# the files that one configuration includes, with [vars] and the outline's variant filled in
def includes(base, path):
    with open(os.path.join(base, path), "rb") as file:
        data = tomllib.load(file)
    names = data.get("include", [])
    if isinstance(names, str):
        names = [names]
    values = dict(data.get("vars", {}))
    values["variant"] = variant
    found = []
    for name in names:
        for key, value in values.items():
            name = name.replace(f"${key}", str(value))
        found.append(name)
    return found


# every configuration reached from the roots; a root that the tree does not hold is left out
def closure(base, required):
    tree = {}
    waiting = [path for path in roots if os.path.exists(os.path.join(base, path)) or path in required]
    while waiting:
        path = waiting.pop(0)
        if path in tree:
            continue
        if not os.path.exists(os.path.join(base, path)):
            fail(f"{path} is missing")
            tree[path] = []
            continue
        try:
            tree[path] = includes(base, path)
        except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
            fail(f"{path} does not read: {error}")
            tree[path] = []
        waiting += tree[path]
    return tree


def listed(tree):
    return "".join(f"{path}: {' '.join(tree[path]) or '-'}\n" for path in sorted(tree))


if command == "copy":
    tree = closure(".", [])
    for path in tree:
        os.makedirs(os.path.join(out_dir, os.path.dirname(path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(out_dir, path))
    with open(os.path.join(out_dir, listing), "w") as file:
        file.write(listed(tree))
    for path in roots:
        if path not in tree:
            print(f"handoff_config: {path} is not in the tree")
elif command == "check":
    with open(os.path.join(out_dir, listing)) as file:
        recorded = file.read()
    required = [line.split(":")[0] for line in recorded.splitlines()]
    tree = closure(out_dir, required)
    if listed(tree) != recorded:
        fail(f"{listing} does not match the includes of the copied files")
    copied = []
    for folder, _, names in os.walk(os.path.join(out_dir, "signoff")):
        copied += [os.path.relpath(os.path.join(folder, name), out_dir) for name in names]
    extra = sorted(set(copied) - set(tree) - {listing})
    if extra:
        fail(f"{', '.join(extra)} copied but not included")
else:
    sys.exit(f"handoff_config: no command {command}")

for path in sorted(tree):
    print(f"handoff_config: {path} includes {' '.join(tree[path]) or 'nothing'}")
if failures:
    print("handoff_config: FAIL")
    sys.exit(1)
print(f"handoff_config: pass {command}")
