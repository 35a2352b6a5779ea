#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

from physical_cells import write_stubs

MARGIN_CYCLES = 512      # shifted beyond the longest chain
WINDOW_MIN = 256         # bits compared at the longest delay searched


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# CHAIN LISTS
def read_chain_list(path):
    """Returns {chain: length} from a list of lines 'index length flop...'."""
    if not os.path.isfile(path):
        fail(f"chain list {path} is missing")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path} line {number} cannot be read")
            index, length = int(fields[0]), int(fields[1])
            if length != len(fields) - 2 or length == 0:
                fail(f"{path} line {number}: chain {index} lists {len(fields) - 2} flops against a count of {length}")
            if index in chains:
                fail(f"{path} lists chain {index} twice")
            chains[index] = length
    if not chains:
        fail(f"chain list {path} is empty")
    return chains


def expected_chains(arguments, partition_chains):
    expected = dict(read_chain_list(arguments.chains))
    # A chain through the partitions runs through the same chain of each copy in turn.
    for index, length in partition_chains.items():
        if index in expected:
            fail(f"chain {index} is in both lists")
        expected[index] = length * arguments.partition_count
    return expected


# NETLIST PORTS
def module_ports(path, module):
    """Returns [(direction, name, width)] of a module in a structural netlist."""
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\s*[(;]", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
            if match:
                width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                ports.append((match.group(1), match.group(5), width))
    if not inside:
        fail(f"module {module} not found in {path}")
    if not ports:
        fail(f"no ports read for {module} in {path}")
    return ports


def count_instances(path, module):
    """Counts the instances of a module in a structural netlist that must not define it."""
    count = 0
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(module)}\s*[(;]", line):
                fail(f"{path} defines {module}, which the shift model replaces")
            if re.match(rf"\s*{re.escape(module)}\s+(\\\S+|\w+)\s*\(", line):
                count += 1
    return count


# PARTITION SHIFT MODEL
def swapped_lengths(lengths, pair):
    """The chain lengths with two of them exchanged, so that the model no longer matches the chain list."""
    first, _, second = pair.partition(",")
    if not (first.isdigit() and second.isdigit()):
        fail(f"cannot swap chains {pair}")
    first, second = int(first), int(second)
    if first not in lengths or second not in lengths or lengths[first] == lengths[second]:
        fail(f"chains {pair} are not two chains of different lengths")
    swapped = dict(lengths)
    swapped[first], swapped[second] = lengths[second], lengths[first]
    return swapped


def write_partition_model(path, module, ports, clock, lengths):
    declarations = []
    for direction, name, width in ports:
        kind = "input  wire" if direction == "input" else "output wire"
        declarations.append(f"  {kind} {f'[{width - 1}:0] ' if width > 1 else ''}{name}")
    lines = [f"module {module} ("]
    lines.append(",\n".join(declarations))
    lines += [");", ""]

    # Each link of the layout's chain leaves a flop at QN, so an odd chain inverts at its output.
    for chain, length in sorted(lengths.items()):
        lines += [f"  reg [{length - 1}:0] chain_{chain};", "",
                  f"  always @(posedge {clock}) begin",
                  "    if (scan_en)"]
        if length == 1:
            lines.append(f"      chain_{chain} <= scan_in[{chain}];")
        else:
            lines.append(f"      chain_{chain} <= {{chain_{chain}[{length - 2}:0], scan_in[{chain}]}};")
        lines += ["  end", "",
                  f"  assign scan_out[{chain}] = {'~' if length % 2 else ''}chain_{chain}[{length - 1}];", ""]

    for direction, name, width in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = {width}'d0;")
    lines += ["", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# BENCH
def write_bench(path, module, ports, clocks, held, chain_count, cycles, trace):
    lines = [
        "module scan_shift_bench;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{chain_count - 1}:0] pattern = '0;",
        f"  wire  [{chain_count - 1}:0] observed;",
        "  logic [63:0] state = 64'h9E3779B97F4A7C15;",
        "",
        "  // Shift mode runs at 100 MHz.",
        "  always #5 clock = ~clock;",
        "",
    ]
    connections = []
    for direction, name, width in ports:
        if direction == "output":
            connections.append(f".{name}(observed)" if name == "scan_out" else f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(f".{name}(pattern)")
        elif name in held:
            connections.append(f".{name}({width}'d{held[name]})")
        else:
            connections.append(f".{name}({width}'d0)")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += [
        "",
        "  // Each line holds the pattern applied before a rising edge and the scan outputs after it.",
        "  initial begin",
        f"    int trace = $fopen(\"{trace}\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      state ^= state << 13;",
        "      state ^= state >> 7;",
        "      state ^= state << 17;",
        f"      pattern = state[{chain_count - 1}:0];",
        "      @(posedge clock);",
        "      #1;",
        "      $fwrite(trace, \"%b %b\\n\", pattern, observed);",
        "      @(negedge clock);",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# COMPARISON
def read_trace(path, chain_count, cycles):
    if not os.path.isfile(path):
        fail(f"simulation wrote no trace {path}")
    applied = [[] for _ in range(chain_count)]
    observed = [[] for _ in range(chain_count)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or any(len(field) != chain_count for field in fields):
                fail(f"trace line {number} cannot be read")
            if re.search(r"[^01]", fields[1]):
                fail(f"scan outputs unknown at cycle {number - 1}: {fields[1]}")
            for chain in range(chain_count):
                bit = chain_count - 1 - chain
                applied[chain].append(fields[0][bit])
                observed[chain].append(fields[1][bit])
    if len(applied[0]) != cycles:
        fail(f"trace holds {len(applied[0])} cycles of {cycles}")
    return ["".join(bits) for bits in applied], ["".join(bits) for bits in observed]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def shifted_match(applied, observed, delay, inverted):
    source = invert(applied) if inverted else applied
    return observed[delay:] == source[:len(source) - delay]


def measure(applied, observed):
    """The delays and polarities at which the output repeats the input exactly."""
    found = []
    for delay in range(len(applied) - WINDOW_MIN):
        for inverted in (False, True):
            if shifted_match(applied, observed, delay, inverted):
                found.append((delay + 1, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist through every chain")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True, help="structural netlists")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--partition", help="partition module, replaced in every copy by a shift model of its chains")
    parser.add_argument("--partition-ports", help="netlist whose header gives the partition's ports")
    parser.add_argument("--partition-chains", help="chain list of the partition, for the chains that run through it")
    parser.add_argument("--partition-count", type=int, default=8)
    parser.add_argument("--partition-clock", default="clk", help="clock port of the partition")
    parser.add_argument("--swap-model-chains", metavar="A,B",
                        help="exchange the lengths of two chains in the shift model only, so that the check fails")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, all driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.time()
    partition_options = [arguments.partition, arguments.partition_ports, arguments.partition_chains]
    if any(partition_options) and not all(partition_options):
        fail("--partition, --partition-ports and --partition-chains go together")
    if arguments.swap_model_chains and not arguments.partition:
        fail("--swap-model-chains needs a partition model")
    partition_chains = read_chain_list(arguments.partition_chains) if arguments.partition else {}
    expected = expected_chains(arguments, partition_chains)
    for path in arguments.netlist + arguments.models:
        if not os.path.isfile(path):
            fail(f"input {path} is missing")
    ports = module_ports(arguments.netlist[0], arguments.top)
    widths = {name: width for _, name, width in ports}
    for name in ["scan_en", "scan_in", "scan_out"] + arguments.clock:
        if name not in widths:
            fail(f"{arguments.top} has no port {name}")
    chain_count = widths["scan_out"]
    if widths["scan_in"] != chain_count:
        fail(f"scan_in has {widths['scan_in']} bits and scan_out {chain_count}")
    if sorted(expected) != list(range(chain_count)):
        fail(f"the chain lists give chains {sorted(expected)} for {chain_count} scan outputs")
    held = {"scan_en": 1}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        if name not in widths or not value.isdigit():
            fail(f"cannot hold {item}")
        held[name] = int(value)

    # PARTITION MODEL
    # The partition's own netlist is proven by its own check. Its copies stand here as shift registers of its
    # chain lengths, because the netlist in all eight copies takes the top's build past half an hour.
    os.makedirs(arguments.build, exist_ok=True)
    sources = arguments.models + arguments.netlist
    if arguments.partition:
        copies = sum(count_instances(path, arguments.partition) for path in arguments.netlist)
        if copies != arguments.partition_count:
            fail(f"{arguments.top} holds {copies} copies of {arguments.partition}, not {arguments.partition_count}")
        partition_ports = module_ports(arguments.partition_ports, arguments.partition)
        partition_widths = {name: width for _, name, width in partition_ports}
        for name in ["scan_en", "scan_in", "scan_out", arguments.partition_clock]:
            if name not in partition_widths:
                fail(f"{arguments.partition} has no port {name}")
        if partition_widths["scan_in"] != partition_widths["scan_out"] or \
                sorted(partition_chains) != list(range(partition_widths["scan_out"])):
            fail(f"{arguments.partition_chains} lists chains {sorted(partition_chains)} for "
                 f"{partition_widths['scan_in']} scan inputs and {partition_widths['scan_out']} scan outputs")
        model_lengths = partition_chains
        if arguments.swap_model_chains:
            model_lengths = swapped_lengths(partition_chains, arguments.swap_model_chains)
            print(f"scan {arguments.partition} model: chains {arguments.swap_model_chains} swapped")
        model_path = os.path.join(arguments.build, f"{arguments.partition}_shift_model.v")
        write_partition_model(model_path, arguments.partition, partition_ports, arguments.partition_clock,
                              model_lengths)
        sources.append(model_path)
        print(f"scan {arguments.top}: {copies} copies of {arguments.partition} as a shift model of "
              f"{', '.join(str(model_lengths[chain]) for chain in sorted(model_lengths))} flops")

    # MODELS AND BENCH
    stub_path = os.path.join(arguments.build, "physical_cells.v")
    write_stubs(stub_path, arguments.netlist, arguments.models)
    cycles = max(expected.values()) + MARGIN_CYCLES
    bench_path = os.path.join(arguments.build, "scan_shift_bench.sv")
    trace_path = os.path.abspath(os.path.join(arguments.build, "shift_trace.txt"))
    write_bench(bench_path, arguments.top, ports, set(arguments.clock), held, chain_count, cycles, trace_path)

    # BUILD AND RUN
    objects = os.path.join(arguments.build, "obj")
    log_path = os.path.join(arguments.build, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_bench", "-Mdir", objects, "-o", "shift",
               # A shift run is short, so the C++ is compiled without optimization to keep the build short.
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [stub_path] + sources + [bench_path]
    with open(log_path, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            built = f"the netlist with the {arguments.partition} model" if arguments.partition else "the netlist"
            fail(f"{built} did not build, see {log_path}")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    run_log = os.path.join(arguments.build, "run.log")
    with open(run_log, "w") as log:
        # Every flop starts from a random value, so no chain can pass on a constant.
        code = subprocess.run([os.path.join(objects, "shift"), "+verilator+rand+reset+2",
                               f"+verilator+seed+{arguments.seed}"], stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0:
        fail(f"the simulation ended with exit {code}, see {run_log}")

    # CHAINS
    # Every link leaves a flop at QN, so a chain of odd length inverts.
    applied, observed = read_trace(trace_path, chain_count, cycles)
    failures = []
    for chain in range(chain_count):
        length = expected[chain]
        if shifted_match(applied[chain], observed[chain], length - 1, length % 2 == 1):
            print(f"scan {arguments.top} chain {chain}: {length} flops, pass")
            continue
        found = measure(applied[chain], observed[chain])
        if not found:
            result = "the output repeats the input at no delay"
        else:
            result = ", ".join(f"{flops} flops{' inverted' if inverted else ''}" for flops, inverted in found)
            result = f"the output repeats the input at {result}"
        print(f"scan {arguments.top} chain {chain}: expected {length} flops"
              f"{' inverted' if length % 2 else ''}, {result}, FAIL")
        failures.append(chain)

    seconds = time.time() - start
    summary = (f"{arguments.top}: {chain_count} chains of {min(expected.values())} to {max(expected.values())} flops, "
               f"{sum(expected.values())} flops, {cycles} shift cycles, {seconds:.0f} s")
    if failures:
        fail(f"{summary}; chains {', '.join(map(str, failures))} differ")
    print(f"SCAN PASS {summary}")


if __name__ == "__main__":
    main()
