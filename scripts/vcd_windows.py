#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"vcd windows: {message}")
    sys.exit(1)


def netlist_pins(paths):
    """{module: [(instance, pin, net)]} for every cell pin tied to a single net, from structural netlists."""
    modules = {}
    statement = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
            pins = modules.setdefault(match.group(1), [])
            for item in match.group(2).split(";"):
                found = statement.match(item.strip() + ";")
                if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                instance = found.group(2).lstrip("\\")
                for pin, net in connection.findall(found.group(3)):
                    pins.append((instance, pin, net.strip().lstrip("\\")))
    return modules


def main():
    parser = argparse.ArgumentParser(description="Cuts one scope of a VCD into one file for each time window")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted hierarchy of the scope kept")
    parser.add_argument("--name", required=True, help="name of the scope in the files written")
    parser.add_argument("--window", action="append", required=True, help="START:END:FILE, times in the VCD's unit")
    parser.add_argument("--child", help="pattern of the scopes one level below that are kept, such as partitions")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlists whose cell pins are written as scopes of their own, named as in the netlist")
    parser.add_argument("--child-module", help="module of the scopes that --child keeps")
    arguments = parser.parse_args()

    windows = []
    for item in arguments.window:
        start, end, path = item.split(":", 2)
        windows.append((int(start), int(end), path))
    target = arguments.scope.split(".")

    try:
        source = open(arguments.vcd)
    except OSError:
        fail(f"no VCD {arguments.vcd}")

    # HEADER
    timescale = None
    declarations = {}
    kept = set()
    scope = []
    pending = ""
    for line in source:
        pending += line
        if "$end" not in line and not line.strip().startswith("$enddefinitions"):
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        if words[0] == "$timescale":
            timescale = " ".join(words[1:-1])
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope[:len(target)] == target:
            below = scope[len(target):]
            if not below or (len(below) == 1 and arguments.child and re.fullmatch(arguments.child, below[0])):
                declarations.setdefault("/".join(below), []).append(" ".join(words))
                kept.add(words[3])
        elif words[0] == "$enddefinitions":
            break
    if timescale is None or "" not in declarations:
        fail(f"{arguments.vcd} has no timescale or no signals in {arguments.scope}")

    # CELL PINS
    # The power analysis reads activity by pin, so every cell pin gets a variable of its own that shares the
    # identifier of its net. A pin on one bit of a port takes a new identifier for that bit.
    instances = {}
    splits = {}
    if arguments.netlist:
        pins_by_module = netlist_pins(arguments.netlist)
        used = set(kept)
        counter = [0]

        def new_identifier():
            while True:
                counter[0] += 1
                number, text = counter[0], ""
                while number:
                    number, digit = divmod(number, 94)
                    text += chr(33 + digit)
                if text not in used:
                    used.add(text)
                    return text

        for key in list(declarations):
            module = arguments.name if key == "" else arguments.child_module
            if module not in pins_by_module:
                fail(f"no module {module} in the netlists")
            nets = {}
            for declaration in declarations[key]:
                words = declaration.split()
                if len(words) == 7:
                    most, least = (int(bound) for bound in words[5].strip("[]").split(":"))
                    nets[words[4]] = (words[3], int(words[2]), most, least)
                else:
                    nets[words[4]] = (words[3], 1, 0, 0)
            bits = {}
            scopes = instances.setdefault(key, {})
            for instance, pin, net in pins_by_module[module]:
                if net in nets and nets[net][1] == 1:
                    identifier = nets[net][0]
                else:
                    found = re.fullmatch(r"(.+)\[(\d+)\]", net)
                    if not found or found.group(1) not in nets or nets[found.group(1)][1] == 1:
                        continue
                    vector, width, most, least = nets[found.group(1)]
                    bit = int(found.group(2))
                    if (vector, bit) not in bits:
                        bits[(vector, bit)] = new_identifier()
                        position = most - bit if most >= least else bit - most
                        splits.setdefault(vector, []).append((width, position, bits[(vector, bit)]))
                    identifier = bits[(vector, bit)]
                scopes.setdefault(instance, []).append(f"$var wire 1 {identifier} {pin} $end")
        if not any(instances.values()):
            fail("no cell pin of the netlists matches a traced net")

    # WINDOWS
    state = {}
    window = 0
    output = None
    origin = 0
    written = 0
    last_time = None

    def close_window():
        nonlocal output, window
        start, end, path = windows[window]
        if end - origin > written:
            output.write(f"#{end - origin}\n")
        output.close()
        print(f"vcd windows: {path} from {origin} to {end}, {end - origin} {timescale}")
        output = None
        window += 1

    def open_window(now):
        nonlocal output, origin, written
        origin = now
        written = 0
        output = open(windows[window][2], "w")
        output.write(f"$timescale {timescale} $end\n$scope module {arguments.name} $end\n")
        for key in [""] + sorted(name for name in declarations if name):
            if key:
                output.write(f"$scope module {key} $end\n")
            output.write("\n".join(declarations[key]) + "\n")
            for instance, variables in instances.get(key, {}).items():
                output.write(f"$scope module {instance} $end\n" + "\n".join(variables) + "\n$upscope $end\n")
            if key:
                output.write("$upscope $end\n")
        output.write("$upscope $end\n$enddefinitions $end\n#0\n$dumpvars\n")
        for identifier in sorted(state):
            value = state[identifier]
            output.write(f"{value} {identifier}\n" if len(value) > 1 else f"{value}{identifier}\n")
        output.write("$end\n")

    changes = []

    def settle(now):
        # Applies the changes of one time step and writes them where a window is open.
        nonlocal changes, written
        while window < len(windows) and output is not None and now > windows[window][1]:
            close_window()
        for identifier, value in changes:
            state[identifier] = value
        if window < len(windows) and output is None and windows[window][0] <= now <= windows[window][1]:
            open_window(now)
        elif output is not None and changes:
            output.write(f"#{now - origin}\n")
            written = now - origin
            for identifier, value in changes:
                output.write(f"{value} {identifier}\n" if len(value) > 1 else f"{value}{identifier}\n")
        changes = []

    for line in source:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            if last_time is not None:
                settle(last_time)
            last_time = int(line[1:])
            continue
        if line[0] in "bBrR":
            value, identifier = line.split()
            value = value.lower()
        else:
            value, identifier = line[0], line[1:]
        if identifier in kept:
            changes.append((identifier, value))
            for width, position, bit_identifier in splits.get(identifier, []):
                digits = value[1:]
                digits = digits.rjust(width, digits[0] if digits[0] in "xz" else "0")
                changes.append((bit_identifier, digits[position]))
    if last_time is not None:
        settle(last_time)
    # The run checks that it reached the end of every window, so the last one closes with the file.
    if output is not None:
        close_window()
    if window != len(windows):
        fail(f"the VCD covers {window} of {len(windows)} windows")


if __name__ == "__main__":
    main()
