#!/usr/bin/env python3
import argparse
import re


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([\w$]+)", handle.read(), re.MULTILINE))
    return names


def physical_only_masters(netlists, models):
    """Masters placed with no connection and without a model, such as tap cells."""
    defined = defined_modules(netlists + models)
    masters = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*([A-Za-z_]\w*)\s+\S+\s*\(\s*\)\s*;", line)
                if match and match.group(1) not in defined:
                    masters.add(match.group(1))
    return sorted(masters)


def write_stubs(path, netlists, models):
    with open(path, "w") as handle:
        for master in physical_only_masters(netlists, models):
            handle.write(f"module {master};\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Empty modules for the physical-only cells of netlists")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    write_stubs(arguments.output, arguments.netlist, arguments.models)


if __name__ == "__main__":
    main()
