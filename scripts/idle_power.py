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


def activity_duration(level, path):
    """Length of a SAIF file's run in picoseconds."""
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    scale = None
    duration = None
    for line in read_lines(level, path, "activity file")[:40]:
        match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line.strip())
        if match:
            scale = int(match.group(1)) * units[match.group(2)]
        match = re.fullmatch(r"\(DURATION\s+(\d+)\)", line.strip())
        if match:
            duration = int(match.group(1))
    if scale is None or duration is None:
        fail(level, f"{path} gives no timescale or duration")
    return duration * scale


def main():
    parser = argparse.ArgumentParser(description="Idle share of standard-cell power from the workload run")
    parser.add_argument("--level", required=True, help="name in the result line")
    parser.add_argument("--top", required=True, help="netlist module of the level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--spef", action="append", default=[], help="INSTANCE=FILE, '.' for the level itself")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--rtl-log", required=True, help="RTL workload run that gives the windows")
    parser.add_argument("--gate-log", required=True, help="the same run with the level's netlist")
    parser.add_argument("--activity", action="append", required=True,
                        help="WINDOW=FILE, the SAIF of the gate-level run over the full or idle window")
    parser.add_argument("--activity-scope", required=True, help="the level's instance in the SAIF files")
    parser.add_argument("--limit", type=float, required=True, help="idle share limit in percent")
    parser.add_argument("--build", required=True)
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    level = arguments.level
    start = time.time()
    activity = dict(item.partition("=")[::2] for item in arguments.activity)
    if sorted(activity) != ["full", "idle"]:
        fail(level, f"activity given for {sorted(activity)}, not for the full and idle windows")
    for path in arguments.netlist + arguments.liberty + [arguments.sdc, arguments.gate_log] + list(activity.values()):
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
    # The gate-level run must pass and see the same windows as the RTL run, since the bench is cycle-based,
    # and each activity file must span its window.
    windows = bench_windows(level, arguments.rtl_log)
    gate_windows = bench_windows(level, arguments.gate_log)
    for name in WINDOW_FIGURES:
        if abs(gate_windows[name] - windows[name]) > WINDOW_TOLERANCE_NS:
            fail(level, f"{name} is {gate_windows[name]} at gate level against {windows[name]} in RTL")
    for window in ("full", "idle"):
        length = 1000 * (windows[f"{window}_end_ns"] - windows[f"{window}_start_ns"])
        spanned = activity_duration(level, activity[window])
        if abs(spanned - length) > 1000 * WINDOW_TOLERANCE_NS:
            fail(level, f"{activity[window]} spans {spanned:.0f} ps against a {window} window of {length:.0f} ps")

    # NAMES
    # The simulator's SAIF escapes '.' and '$' inside names, and OpenSTA then reads the backslash as part of
    # the name, so that every register's pins (named after the RTL's registers) go unannotated. Escaped
    # brackets stay, since OpenSTA reads those.
    readable = {}
    for window in ("full", "idle"):
        readable[window] = os.path.join(arguments.build, f"{window}.saif")
        with open(activity[window]) as source, open(readable[window], "w") as target:
            for line in source:
                target.write(line.replace("\\$", "$").replace("\\.", "."))

    # POWER
    sta_log = os.path.join(arguments.build, "power.log")
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(arguments.liberty),
                       POWER_NETLISTS=" ".join(arguments.netlist),
                       POWER_TOP=arguments.top,
                       POWER_SDC=arguments.sdc,
                       POWER_SPEF=" ".join(spef_pairs),
                       POWER_SCOPE=arguments.activity_scope,
                       POWER_ACTIVITY=f"full {os.path.abspath(readable['full'])} idle {os.path.abspath(readable['idle'])}")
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
