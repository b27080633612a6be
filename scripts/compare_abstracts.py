#!/usr/bin/env python3
"""Two abstracts of one block compared for pins, outline and obstructions.

    compare_abstracts.py BEFORE.lef AFTER.lef

Each PIN block and the OBS block are compared as sets of their lines (a
writer may order pins and shapes differently); the lines outside them
(class, origin, size, symmetry) in order. Exits 1 on any difference, with
the first few listed.
"""
import re
import sys


def blocks(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"compare_abstracts: no MACRO in {path}")
    body = macro.group(2)
    parts = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        parts[f"PIN {match.group(1)}"] = sorted(line.strip() for line in match.group(2).splitlines() if line.strip())
    obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    parts["OBS"] = sorted(line.strip() for line in obs.group(1).splitlines() if line.strip()) if obs else []
    rest = re.sub(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$", "", body, flags=re.M | re.S)
    rest = re.sub(r"^\s*OBS.*?^\s*END\s*$", "", rest, flags=re.M | re.S)
    parts["MACRO"] = [line.strip() for line in rest.splitlines() if line.strip()]
    return macro.group(1), parts


def main():
    name_a, a = blocks(sys.argv[1])
    name_b, b = blocks(sys.argv[2])
    faults = []
    if name_a != name_b:
        faults.append(f"macro {name_a} against {name_b}")
    for key in sorted(set(a) | set(b)):
        if key not in a or key not in b:
            faults.append(f"{key} only in {'the first' if key in a else 'the second'}")
        elif a[key] != b[key]:
            faults.append(f"{key} differs ({len(set(a[key]) ^ set(b[key]))} lines)")
    pins = sum(1 for key in a if key.startswith("PIN "))
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    print(f"abstracts: {pins} pins, {len(a['OBS'])} obstruction lines; {len(faults)} differences")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
