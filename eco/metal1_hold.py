"""Write the routed wiring of every net of a DEF as Tcl commands, for
eco/metal1_change.tcl to hold the nets that it leaves alone as special
wires while it routes the others.

usage: metal1_hold.py ROUTED.def OUT.tcl

Each line is: hold_net NAME {SEGMENTS} {VIAS} {RECTS}, where a segment is
{LAYER X1 Y1 X2 Y2 EXT1 EXT2} with "-" for the default extension of half
the wire's width, a via {VIA X Y} and a rectangle {LAYER XL YL XH YH}, all
in database units. A net with wiring that cannot be read stops the script.
"""
import re
import sys

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")


def statements(wiring):
    # "+ ROUTED M2 ( ... ) ... NEW M3 ( ... ) ..." into one list per layer statement
    body = re.sub(r"^\+\s*(ROUTED|FIXED|COVER)\s+", "", wiring.strip())
    return [part.strip() for part in re.split(r"\s+NEW\s+", body) if part.strip()]


def parse(name, statement):
    segments, vias, rects = [], [], []
    layer, rest = statement.split(None, 1)
    points = []
    for match in TOKEN.finditer(rest):
        x, y, ext, rx1, ry1, rx2, ry2, word = match.groups()
        if x is not None:
            last = points[-1] if points else None
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            points.append((px, py, ext if ext is not None else "-"))
        elif rx1 is not None:
            if not points:
                raise ValueError(f"{name}: RECT before a point")
            cx, cy = points[-1][0], points[-1][1]
            rects.append((layer, cx + int(rx1), cy + int(ry1), cx + int(rx2), cy + int(ry2)))
        elif word in ("TAPER", "VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
            raise ValueError(f"{name}: {word} is not read")
        else:
            if not points:
                raise ValueError(f"{name}: via {word} before a point")
            vias.append((word, points[-1][0], points[-1][1]))
    for first, second in zip(points, points[1:]):
        segments.append((layer, first[0], first[1], second[0], second[1], first[2], second[2]))
    if len(points) > 2:
        raise ValueError(f"{name}: a statement with {len(points)} points")
    return segments, vias, rects


def main():
    routed, out_file = sys.argv[1:3]
    text = open(routed).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        print("metal1_hold: FAIL no NETS section")
        return 1
    held = 0
    with open(out_file, "w") as out:
        for chunk in match.group(1).split(";\n"):
            chunk = chunk.strip()
            if not chunk.startswith("- "):
                continue
            name = chunk[2:].split(None, 1)[0]
            position = chunk.find("+ ROUTED")
            if position < 0:
                continue
            wiring = chunk[position:]
            # other net attributes after the wiring end it
            wiring = re.split(r"\s\+\s(?!ROUTED)", wiring)[0]
            segments, vias, rects = [], [], []
            try:
                for statement in statements(wiring):
                    found = parse(name, statement)
                    segments += found[0]
                    vias += found[1]
                    rects += found[2]
            except ValueError as error:
                print(f"metal1_hold: FAIL {error}")
                return 1
            if "{" in name or "}" in name or name.endswith("\\"):
                print(f"metal1_hold: FAIL net name {name} cannot be quoted")
                return 1
            tcl_name = name
            out.write("hold_net {%s} {%s} {%s} {%s}\n" % (
                tcl_name,
                " ".join("{%s %d %d %d %d %s %s}" % item for item in segments),
                " ".join("{%s %d %d}" % item for item in vias),
                " ".join("{%s %d %d %d %d}" % item for item in rects)))
            held += 1
    print(f"metal1_hold: {held} routed nets written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
