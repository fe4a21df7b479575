"""Compare the components, special nets and nets of two DEF files of the block.

usage: def_nets.py BEFORE.def AFTER.def --touched NETS.txt

Every component must stand as before, with its master, place and orientation,
and the special nets must be equal. A net whose wiring or connections differ
is listed. Exit status 1 on a changed component, special net or pin, on a
rerouted net that NETS.txt does not name, or on a file that cannot be read.
"""
import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path} has no {name} section")
        found[name] = match.group(1)
    return found


def items(section):
    table = {}
    for chunk in section.split(";\n"):
        chunk = chunk.strip()
        if not chunk.startswith("- "):
            continue
        name = chunk[2:].split(None, 1)[0]
        table[name] = chunk
    return table


def split_net(text):
    # connections before the first + keyword, attributes and wiring after it
    parts = re.split(r"\s\+\s", text, maxsplit=1)
    return " ".join(parts[0].split()), " ".join(parts[1].split()) if len(parts) > 1 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", required=True)
    args = parser.parse_args()

    try:
        before = sections(args.before)
        after = sections(args.after)
    except (OSError, ValueError) as error:
        print(f"def_nets: FAIL {error}")
        return 1
    touched = set(open(args.touched).read().split())

    status = 0
    components_before = items(before["COMPONENTS"])
    components_after = items(after["COMPONENTS"])
    changed = sorted(name for name in set(components_before) | set(components_after)
                     if components_before.get(name) != components_after.get(name))
    print(f"def_nets: {len(components_before)} components before, {len(components_after)} after, {len(changed)} changed")
    for name in changed[:20]:
        print(f"  component {name}: {components_before.get(name, 'absent')} -> {components_after.get(name, 'absent')}")
    if changed:
        status = 1

    for name in ("SPECIALNETS", "PINS"):
        same = before[name] == after[name]
        print(f"def_nets: {name} {'equal' if same else 'DIFFER'}")
        if not same:
            status = 1

    nets_before = items(before["NETS"])
    nets_after = items(after["NETS"])
    rerouted = []
    reconnected = []
    for name in sorted(set(nets_before) | set(nets_after)):
        if name not in nets_before or name not in nets_after:
            reconnected.append(name)
            rerouted.append(name)
            continue
        pins_before, wires_before = split_net(nets_before[name])
        pins_after, wires_after = split_net(nets_after[name])
        if pins_before != pins_after:
            reconnected.append(name)
        if wires_before != wires_after:
            rerouted.append(name)
    new = sorted(set(nets_after) - set(nets_before))
    forced = sorted(set(rerouted) - touched)
    print(f"def_nets: {len(new)} new nets, {len(reconnected)} nets with changed connections, {len(rerouted)} nets rerouted")
    for name in rerouted:
        origin = "named" if name in touched else "not named"
        print(f"  rerouted {name} ({origin})")
    unrouted = sorted(set(touched) - set(rerouted))
    if unrouted:
        print(f"def_nets: touched but with unchanged wiring: {', '.join(unrouted)}")
    print(f"def_nets: {len(forced)} nets rerouted that NETS.txt does not name")
    if forced:
        status = 1
    print("def_nets: PASS" if status == 0 else "def_nets: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
