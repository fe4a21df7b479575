import re
import sys

USAGE = "usage: view_arc_change.py scale PIN TIMING_TYPE FACTOR LIB OUT, or drop PIN TIMING_TYPE LIB OUT"


def scaled(line, factor):
    match = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
    if not match:
        return line
    numbers = [float(value) * factor for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3)


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "scale":
        mode, pin, timing_type, factor, source, target = sys.argv[1:]
        factor = float(factor)
    elif len(sys.argv) == 6 and sys.argv[1] == "drop":
        mode, pin, timing_type, source, target = sys.argv[1:]
        factor = None
    else:
        sys.exit(USAGE)
    with open(source) as file:
        lines = file.readlines()

    # timing groups of the pin, by their first and last line
    output = []
    changed = 0
    in_pin = False
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
            in_pin = True
            depth = 0
        if in_pin and re.match(r"\s*timing\(\)\s*\{", line):
            end = index
            level = 0
            for end in range(index, len(lines)):
                level += lines[end].count("{") - lines[end].count("}")
                if level == 0:
                    break
            group = lines[index:end + 1]
            if any(re.match(rf"\s*timing_type\s*:\s*{re.escape(timing_type)}\s*;", item) for item in group):
                changed += 1
                if mode == "scale":
                    output.extend(scaled(item, factor) for item in group)
            else:
                output.extend(group)
            index = end + 1
            continue
        if in_pin:
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                in_pin = False
        output.append(line)
        index += 1

    if changed == 0:
        sys.exit(f"view_arc_change: no {timing_type} arc on pin {pin} in {source}")
    with open(target, "w") as file:
        file.writelines(output)
    print(f"view_arc_change: {mode} {changed} {timing_type} arcs of {pin} into {target}")


if __name__ == "__main__":
    main()
