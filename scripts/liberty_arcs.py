import re
import sys

USAGE = "usage: liberty_arcs.py LIB CELL LOAD_FF PIN:RELATED_PIN:TIMING_TYPE ..."

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\[\]:+\-]+|[(){};,:]|\\\n', re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ValueError("the file ends inside a group")
        token = stream[position]
        position += 1
        return token

    def peek():
        if position >= len(stream):
            raise ValueError("the file ends inside a group")
        return stream[position]

    def statement(parent):
        name = take()
        following = take()
        if following == ":":
            value = take()
            while position < len(stream) and stream[position] not in (";", "}"):
                value += take()
            if position < len(stream) and stream[position] == ";":
                take()
            parent.attributes[name] = value.strip('"')
            return
        if following != "(":
            raise ValueError(f"unexpected '{following}' after '{name}'")
        args = []
        while peek() != ")":
            token = take()
            if token != ",":
                args.append(token.strip('"'))
        take()
        if peek() == "{":
            take()
            group = Group(name, args)
            while peek() != "}":
                statement(group)
            take()
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                take()
            parent.attributes.setdefault(name, args)

    root = Group("file", [])
    while position < len(stream):
        statement(root)
    return root


def numbers(values):
    return [float(item) for value in values for item in value.replace("\\", " ").split(",") if item.strip()]


def read_table(table, load):
    values = numbers(table.attributes["values"])
    if len(values) == 1:
        return values[0]
    index = numbers(table.attributes["index_1"])
    if len(index) != len(values):
        raise ValueError(f"{table.kind}: {len(values)} values for {len(index)} loads, not a table over the load alone")
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    x0, x1 = index[low], index[low + 1]
    y0, y1 = values[low], values[low + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def main():
    if len(sys.argv) < 5:
        sys.exit(USAGE)
    lib_path, cell_name, load = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        with open(lib_path) as file:
            root = parse(file.read())
    except (OSError, ValueError) as error:
        print(f"liberty_arcs: can't read {lib_path}: {error}")
        sys.exit(1)
    libraries = [group for group in root.groups if group.kind == "library"]
    cells = [cell for library in libraries for cell in library.groups if cell.kind == "cell" and cell.args == [cell_name]]
    if len(cells) != 1:
        print(f"liberty_arcs: {lib_path} holds {len(cells)} cells named {cell_name}")
        sys.exit(1)

    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.groups:
                if pin.kind == "pin":
                    pins[pin.args[0]] = pin

    for spec in sys.argv[4:]:
        pin_name, related, timing_type = spec.split(":")
        found = False
        for timing in pins[pin_name].groups if pin_name in pins else []:
            if timing.kind != "timing" or timing.attributes.get("timing_type") != timing_type:
                continue
            if related and timing.attributes.get("related_pin") != related:
                continue
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    continue
                try:
                    value = read_table(table, load)
                except (KeyError, ValueError) as error:
                    print(f"liberty_arcs: {spec} {table.kind} in {lib_path} is not read: {error}")
                    sys.exit(1)
                print(f"arc {pin_name} {related or '-'} {timing_type} {table.kind} {value:.3f}")
                found = True
        if not found:
            print(f"missing {pin_name} {related or '-'} {timing_type}")


if __name__ == "__main__":
    main()
