"""Write the wiring of the listed nets of a routed DEF as Tcl commands for
eco/metal1_finish.tcl.

usage: metal1_wires.py ROUTED.def NETS.txt OUT.tcl

Each via that the DEF defines by its shapes becomes
  via_shapes NAME {{LAYER XL YL XH YH} ...}
and each net
  net_wire NAME {STATEMENT ...}
where a statement is {LAYER {POINT ...} VIA RECT}, a point {X Y EXT} with
"-" for the default extension, VIA a via name or "-", and RECT
{DXL DYL DXH DYH} or "-". A listed net without wiring, or wiring that
cannot be read, stops the script.
"""
import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statement(name, text):
    layer, rest = text.split(None, 1)
    points = []
    via = "-"
    rect = "-"
    rect_match = re.search(r"RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)", rest)
    if rect_match:
        rect = "{%s}" % " ".join(rect_match.groups())
        rest = rest[:rect_match.start()] + rest[rect_match.end():]
    for match in POINT.finditer(rest):
        x, y, ext = match.groups()
        last = points[-1] if points else None
        px = last[0] if x == "*" else int(x)
        py = last[1] if y == "*" else int(y)
        points.append((px, py, ext if ext is not None else "-"))
    words = POINT.sub(" ", rest).split()
    if len(words) > 1 or not points or len(points) > 2:
        raise ValueError(f"{name}: cannot read the statement {layer} {rest}")
    if words:
        via = words[0]
    return "{%s {%s} %s %s}" % (layer, " ".join("{%d %d %s}" % point for point in points), via, rect)


def main():
    routed, nets_file, out_file = sys.argv[1:4]
    text = open(routed).read()
    wanted = set(open(nets_file).read().split())
    with open(out_file, "w") as out:
        for chunk in section(text, "VIAS").split(";\n"):
            chunk = chunk.strip()
            if not chunk.startswith("- "):
                continue
            name = chunk[2:].split(None, 1)[0]
            if "VIARULE" in chunk:
                continue
            shapes = re.findall(r"\+ RECT (\S+) \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", chunk)
            out.write("via_shapes {%s} {%s}\n" % (name, " ".join("{%s}" % " ".join(shape) for shape in shapes)))
        found = set()
        for chunk in section(text, "NETS").split(";\n"):
            chunk = chunk.strip()
            if not chunk.startswith("- "):
                continue
            name = chunk[2:].split(None, 1)[0]
            if name not in wanted:
                continue
            position = chunk.find("+ ROUTED")
            if position < 0:
                continue
            wiring = re.split(r"\s\+\s(?!ROUTED)", chunk[position:])[0]
            body = re.sub(r"^\+\s*ROUTED\s+", "", wiring.strip())
            try:
                statements = [statement(name, part.strip()) for part in re.split(r"\s+NEW\s+", body) if part.strip()]
            except ValueError as error:
                print(f"metal1_wires: FAIL {error}")
                return 1
            out.write("net_wire {%s} {%s}\n" % (name, " ".join(statements)))
            found.add(name)
    missing = sorted(wanted - found)
    if missing:
        print(f"metal1_wires: FAIL no wiring for {', '.join(missing)}")
        return 1
    print(f"metal1_wires: {len(found)} nets written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
