#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

WINDOW_FIGURES = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
STANDARD_CELL_GROUPS = ("Sequential", "Combinational", "Clock")
REPORT_GROUPS = STANDARD_CELL_GROUPS + ("Macro", "Pad")
WINDOW_TOLERANCE_NS = 0.2
ANNOTATION_MINIMUM = 0.95


def fail(level, message):
    print(f"IDLE POWER FAIL {level}: {message}")
    sys.exit(1)


def read_lines(level, path, what):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError:
        fail(level, f"no {what} {path}")


def bench_windows(level, path):
    """The FIGURE lines of a workload run, which must have passed."""
    lines = read_lines(level, path, "workload log")
    if "BENCH PASS" not in lines:
        fail(level, f"the workload run in {path} did not pass")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) ([0-9.]+)", line.strip())
        if match and match.group(1) in WINDOW_FIGURES:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        fail(level, f"{path} gives no {', '.join(missing)}")
    if not figures["full_start_ns"] < figures["full_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        fail(level, f"windows out of order in {path}: {figures}")
    return figures


def power_table(level, lines, path):
    """Internal, switching, leakage and total power of each group in one window's report."""
    table = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0] in REPORT_GROUPS + ("Total",) and len(fields) >= 5:
            try:
                table[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                fail(level, f"power report line cannot be read in {path}: {line}")
    missing = [group for group in REPORT_GROUPS + ("Total",) if group not in table]
    if missing:
        fail(level, f"power report in {path} has no {', '.join(missing)} row")
    groups_total = sum(table[group][3] for group in REPORT_GROUPS)
    if abs(groups_total - table["Total"][3]) > 1e-3 * max(table["Total"][3], 1e-12):
        fail(level, f"power report groups add to {groups_total:.6e} W against a total of {table['Total'][3]:.6e} W")
    return table


def annotation(level, lines, path):
    """Share of pins annotated, from the counts by source that report_activity_annotation prints."""
    counts = {}
    for line in lines:
        match = re.fullmatch(r"(\w+) +(\d+)", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
        if line.startswith("Group"):
            break
    if "unannotated" not in counts or sum(counts.values()) == 0:
        fail(level, f"no annotation counts in {path}")
    return 1 - counts["unannotated"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description="Idle share of standard-cell power from the workload run")
    parser.add_argument("--level", required=True, help="name in the result line")
    parser.add_argument("--top", required=True, help="netlist module of the level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", action="append", default=[], help="INSTANCE=FILE, '.' for the level itself")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--rtl-log", required=True, help="RTL workload run that gives the windows")
    parser.add_argument("--gate-bench", required=True, help="testbench built with the level's netlist")
    parser.add_argument("--trace-scope", required=True, help="the level's instance in the bench, from TOP")
    parser.add_argument("--trace-child", help="pattern of the partition instances below the level, traced too")
    parser.add_argument("--child-module", default="sched_part", help="module of those instances")
    parser.add_argument("--limit", type=float, required=True, help="idle share limit in percent")
    parser.add_argument("--build", required=True)
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    level = arguments.level
    start = time.time()
    for path in arguments.netlist + arguments.liberty + [arguments.sdc, arguments.gate_bench]:
        if not os.path.isfile(path):
            fail(level, f"not available: {path} is missing")
    spef_pairs = []
    for item in arguments.spef:
        instance, _, path = item.partition("=")
        if not os.path.isfile(path):
            fail(level, f"not available: {path} is missing")
        spef_pairs += [instance, os.path.abspath(path)]
    if not spef_pairs:
        fail(level, "no parasitics given")
    os.makedirs(arguments.build, exist_ok=True)

    # WINDOWS
    # The gate-level run must see the same windows as the RTL run, since the bench is cycle-based.
    windows = bench_windows(level, arguments.rtl_log)
    picoseconds = {name: int(round(value * 1000)) for name, value in windows.items()}
    vcd = os.path.join(arguments.build, "workload.vcd")
    gate_log = os.path.join(arguments.build, "gate_workload.log")
    if os.path.exists(vcd):
        os.remove(vcd)
    command = [arguments.gate_bench, "+test=workload", "+period_ns=1.111", f"+trace_file={vcd}",
               f"+trace_scope={arguments.trace_scope}", f"+trace_levels={2 if arguments.trace_child else 1}",
               f"+trace_windows={picoseconds['full_start_ns']}:{picoseconds['full_end_ns']},"
               f"{picoseconds['idle_start_ns']}:{picoseconds['idle_end_ns']}"]
    with open(gate_log, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0:
        fail(level, f"the gate-level workload run exited with {code}, see {gate_log}")
    gate_windows = bench_windows(level, gate_log)
    for name in WINDOW_FIGURES:
        if abs(gate_windows[name] - windows[name]) > WINDOW_TOLERANCE_NS:
            fail(level, f"{name} is {gate_windows[name]} at gate level against {windows[name]} in RTL")

    window_files = {name: os.path.join(arguments.build, f"{name}.vcd") for name in ("full", "idle")}
    split = subprocess.run(["python3", os.path.join(os.path.dirname(__file__), "vcd_windows.py"), "--vcd", vcd,
                            "--scope", arguments.trace_scope, "--name", arguments.top,
                            "--window", f"{picoseconds['full_start_ns']}:{picoseconds['full_end_ns']}:{window_files['full']}",
                            "--window", f"{picoseconds['idle_start_ns']}:{picoseconds['idle_end_ns']}:{window_files['idle']}"]
                           + [item for netlist in arguments.netlist for item in ("--netlist", netlist)]
                           + (["--child", arguments.trace_child, "--child-module", arguments.child_module]
                              if arguments.trace_child else []),
                           capture_output=True, text=True)
    if split.returncode != 0:
        fail(level, f"the VCD could not be cut into windows: {split.stdout.strip()} {split.stderr.strip()}")

    # POWER
    sta_log = os.path.join(arguments.build, "power.log")
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(arguments.liberty),
                       POWER_NETLISTS=" ".join(arguments.netlist),
                       POWER_TOP=arguments.top,
                       POWER_SDC=arguments.sdc,
                       POWER_SPEF=" ".join(spef_pairs),
                       POWER_SCOPE=arguments.top,
                       POWER_VCDS=f"full {window_files['full']} idle {window_files['idle']}")
    script = os.path.join(os.path.dirname(__file__), "idle_power.tcl")
    with open(sta_log, "w") as log:
        code = subprocess.run([arguments.sta, "-no_splash", "-threads", "1", "-exit", script], env=environment,
                              stdout=log, stderr=subprocess.STDOUT).returncode
    lines = read_lines(level, sta_log, "power log")
    if code != 0 or any(line.startswith("Error") for line in lines):
        fail(level, f"the power analysis failed, see {sta_log}")
    sections = {}
    current = None
    for line in lines:
        match = re.fullmatch(r"POWER WINDOW (\w+)", line.strip())
        if match:
            current = match.group(1)
            sections[current] = []
        elif current:
            sections[current].append(line)
    if sorted(sections) != ["full", "idle"]:
        fail(level, f"the power log has windows {sorted(sections)}, see {sta_log}")

    totals = {}
    for window in ("full", "idle"):
        share = annotation(level, sections[window], sta_log)
        if share < ANNOTATION_MINIMUM:
            fail(level, f"only {100 * share:.1f}% of pins annotated from the {window} window, see {sta_log}")
        table = power_table(level, sections[window], sta_log)
        totals[window] = sum(table[group][3] for group in STANDARD_CELL_GROUPS)
        print(f"idle power {level} {window}: standard cells {1e3 * totals[window]:.3f} mW "
              f"(sequential {1e3 * table['Sequential'][3]:.3f}, combinational {1e3 * table['Combinational'][3]:.3f}, "
              f"clock {1e3 * table['Clock'][3]:.3f}), macros {1e3 * table['Macro'][3]:.3f} mW, "
              f"{100 * share:.1f}% of pins annotated")
    if totals["full"] <= 0:
        fail(level, "full-load standard-cell power is not positive")

    percent = 100 * totals["idle"] / totals["full"]
    figure = (f"idle {1e3 * totals['idle']:.3f} mW of full load {1e3 * totals['full']:.3f} mW is {percent:.2f}% "
              f"(limit {arguments.limit:g}%), {time.time() - start:.0f} s")
    if percent > arguments.limit:
        fail(level, figure)
    print(f"IDLE POWER PASS {level}: {figure}")


if __name__ == "__main__":
    main()
