#!/usr/bin/env python3
# Bad inputs for the scan checks, written from a good netlist:
#   skip          one SI rewired past a flop, which then shifts into itself
#   scan-enable   one chain flop's SE tied low
import re
import sys


def name(match):
    return match.group(2).strip().lstrip("\\")


mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

statement = re.compile(r"^ (SDF[HL]x\d_ASAP7_75t_\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
flops = []
for match in statement.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()]*?)\)", match.group(3)))
    flops.append((match, pins))

if mode == "skip":
    by_output = {pins["QN"]: (match, pins) for match, pins in flops}
    for match, pins in flops:
        if pins["SI"] in by_output and by_output[pins["SI"]][0] is not match:
            skipped, skipped_pins = by_output[pins["SI"]]
            break
    else:
        sys.exit("scan_rewire: no flop drives another flop's SI directly")
    edits = [
        (match, "SI", pins["SI"], skipped_pins["SI"]),
        (skipped, "SI", skipped_pins["SI"], skipped_pins["QN"]),
    ]
    print(f"scan_rewire: {name(match)} takes SI from {skipped_pins['SI'].strip()}, "
          f"so {name(skipped)} leaves its chain")
elif mode == "scan-enable":
    match, pins = flops[len(flops) // 2]
    edits = [(match, "SE", pins["SE"], "1'b0")]
    print(f"scan_rewire: SE of {name(match)} tied low")
else:
    sys.exit(f"scan_rewire: unknown mode {mode}")

# edit from the end so that earlier offsets stay valid
for match, pin, old, new in sorted(edits, key=lambda edit: -edit[0].start()):
    body = match.group(0).replace(f".{pin}({old})", f".{pin}({new})", 1)
    if body == match.group(0):
        sys.exit(f"scan_rewire: {pin} of {name(match)} not found")
    text = text[:match.start()] + body + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
