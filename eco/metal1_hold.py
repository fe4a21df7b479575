"""Write the DEF that eco/metal1_route.tcl routes the change in.

usage: metal1_hold.py PATCHED.def NETS.txt RELEASED.txt OUT.def

Every routed net of PATCHED.def that neither NETS.txt nor RELEASED.txt
names keeps its wiring as FIXED, which the detailed route neither takes up
nor writes back, while checking the new wires against it. A net that
RELEASED.txt names (a name and a reason a line; the file may be missing)
loses its wiring, to be routed with the changed nets.
"""
import os
import re
import sys


def main():
    patched, nets_file, released_file, out_file = sys.argv[1:5]
    text = open(patched).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        print("metal1_hold: FAIL no NETS section")
        return 1
    touched = set(open(nets_file).read().split())
    released = set()
    if os.path.exists(released_file):
        released = {line.split("\t")[0] for line in open(released_file).read().splitlines() if line.strip()}

    chunks = []
    held = 0
    cleared = 0
    for chunk in match.group(1).split(";\n"):
        name = chunk.strip()[2:].split(None, 1)[0] if chunk.strip().startswith("- ") else None
        if name is None or "+ ROUTED" not in chunk:
            chunks.append(chunk)
            continue
        if name in released:
            head, _, wiring = chunk.partition("+ ROUTED")
            # attributes that follow the wiring stay
            rest = re.search(r"\s\+\s(?!ROUTED)\S.*$", wiring, re.S)
            chunks.append(head.rstrip() + (rest.group(0).rstrip() if rest else "") + " ")
            cleared += 1
        elif name in touched:
            print(f"metal1_hold: FAIL the changed net {name} still has wiring")
            return 1
        else:
            chunks.append(chunk.replace("+ ROUTED", "+ FIXED", 1))
            held += 1
    missing = sorted(released - {chunk.strip()[2:].split(None, 1)[0] for chunk in chunks if chunk.strip().startswith("- ")})
    if missing:
        print(f"metal1_hold: FAIL no net {', '.join(missing)} to release")
        return 1
    with open(out_file, "w") as out:
        out.write(text[:match.start(1)] + ";\n".join(chunks) + text[match.end(1):])
    print(f"metal1_hold: {held} routed nets held as FIXED, {cleared} released, {len(touched)} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
