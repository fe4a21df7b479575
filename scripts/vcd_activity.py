# usage: vcd_activity.py VCD LOG FROM_FIGURE TO_FIGURE PERIOD_NS OUT [--while SIGNAL]
# The window runs between two FIGURE lines of the bench's log, narrowed with
# --while to the first stretch in it where SIGNAL is 1. Each line of OUT gives
# a bit below the design, its transitions per clock period and its duty.

import argparse
import re
import sys

SCOPE = ["bench_trace", "bench", "dut"]


def fail(message):
    print(f"vcd_activity: FAIL {message}")
    sys.exit(1)


def figures(log_path):
    found = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def header(vcd):
    """Variables below the design scope: id -> list of (name, width, lsb, step)."""
    scope = []
    variables = {}
    unit = None
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail(f"timescale not read: {text}")
            unit = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if scope[: len(SCOPE)] != SCOPE:
                continue
            width = int(words[2])
            code = words[3]
            name = ".".join(scope[len(SCOPE):] + [words[4]])
            lsb, step = 0, -1
            if len(words) > 6 and words[5].startswith("["):
                range_match = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                if not range_match:
                    fail(f"range not read: {line.strip()}")
                msb = int(range_match.group(1))
                lsb = int(range_match.group(2)) if range_match.group(2) is not None else msb
                step = -1 if msb >= lsb else 1
                lsb = msb
            variables.setdefault(code, []).append((name, width, lsb, step))
        elif words[0] == "$enddefinitions":
            break
    if unit is None:
        fail("no timescale")
    if not variables:
        fail("nothing below " + ".".join(SCOPE))
    return variables, unit


def changes(vcd):
    """Yields (time, code, value string) for every change after the header."""
    time = 0
    for line in vcd:
        if not line or line[0] == "$":
            continue
        first = line[0]
        if first == "#":
            time = int(line[1:])
        elif first in "bBrR":
            value, code = line[1:].split()
            yield time, code, value
        elif first in "01xzXZ":
            yield time, line[1:].strip(), first


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    pad = value[0] if value[0] in "xzXZ" else "0"
    return pad * (width - len(value)) + value


def stretch(vcd_path, code, width, start, stop):
    """First stretch in [start, stop] where the one-bit variable is 1."""
    with open(vcd_path) as vcd:
        header(vcd)
        level = "0"
        begin = None
        for time, changed, value in changes(vcd):
            if changed != code:
                continue
            value = widen(value, width)[-1]
            if time > stop:
                break
            if value == "1" and level != "1":
                begin = max(time, start)
            elif value != "1" and level == "1" and begin is not None and time > start:
                return begin, time
            level = value
        if level == "1" and begin is not None:
            return begin, stop
    fail("the --while signal is never 1 in the window")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("log")
    parser.add_argument("from_figure")
    parser.add_argument("to_figure")
    parser.add_argument("period_ns", type=float)
    parser.add_argument("out")
    parser.add_argument("--while", dest="while_signal")
    options = parser.parse_args()

    found = figures(options.log)
    for name in (options.from_figure, options.to_figure):
        if name not in found:
            fail(f"FIGURE {name} not in {options.log}")

    with open(options.vcd) as vcd:
        variables, unit = header(vcd)
    start = round(found[options.from_figure] / unit)
    stop = round(found[options.to_figure] / unit)
    if stop <= start:
        fail(f"empty window {found[options.from_figure]} to {found[options.to_figure]} ns")
    if options.while_signal:
        codes = [code for code, names in variables.items() if any(n[0] == options.while_signal for n in names)]
        if not codes:
            fail(f"{options.while_signal} not in the VCD")
        start, stop = stretch(options.vcd, codes[0], variables[codes[0]][0][1], start, stop)

    # per bit: value, time of the last change, transitions, time high
    state = {code: [["x", start, 0, 0] for _ in range(names[0][1])] for code, names in variables.items()}
    with open(options.vcd) as vcd:
        header(vcd)
        for time, code, value in changes(vcd):
            bits = state.get(code)
            if bits is None:
                continue
            if time > stop:
                break
            value = widen(value, len(bits))
            for index, bit in enumerate(bits):
                new = value[index]
                if new == bit[0]:
                    continue
                if time > start:
                    if bit[0] == "1":
                        bit[3] += time - max(bit[1], start)
                    if bit[0] in "01" and new in "01":
                        bit[2] += 1
                bit[0] = new
                bit[1] = time
    length = stop - start
    cycles = length * unit / options.period_ns

    # Names as synthesis gives its registers: a vector bit as name[index]. A
    # bit of an unpacked array of N words goes by name[element][offset] and by
    # its flat index, with the offset counted from the word's lowest bit and
    # element 0 holding the top word.
    elements = {}
    for names in variables.values():
        for name, width, lsb, step in names:
            match = re.match(r"(.*)\[(\d+)\]$", name)
            if match:
                base = match.group(1)
                elements[base] = max(elements.get(base, 0), int(match.group(2)) + 1)

    written = 0
    with open(options.out, "w") as out:
        out.write(f"# window {start * unit:.1f} to {stop * unit:.1f} ns, {cycles:.1f} cycles of {options.period_ns} ns\n")
        for code, names in variables.items():
            bits = state[code]
            for name, width, lsb, step in names:
                for index, bit in enumerate(bits):
                    high = bit[3] + (stop - max(bit[1], start) if bit[0] == "1" else 0)
                    activity = bit[2] / cycles
                    duty = high / length
                    number = lsb + step * index
                    offset = width - 1 - index
                    match = re.match(r"(.*)\[(\d+)\]$", name)
                    if match and match.group(1) in elements:
                        element = int(match.group(2))
                        flat = (elements[match.group(1)] - 1 - element) * width + offset
                        keys = [name if width == 1 else f"{name}[{offset}]", f"{match.group(1)}[{flat}]"]
                    else:
                        keys = [name if width == 1 and step == -1 and lsb == 0 else f"{name}[{number}]"]
                    for key in keys:
                        out.write(f"{key} {activity:.5f} {duty:.4f}\n")
                        written += 1
    print(f"vcd_activity: {written} bits over {cycles:.0f} cycles ({start * unit:.1f} to {stop * unit:.1f} ns) in {options.out}")


if __name__ == "__main__":
    main()
