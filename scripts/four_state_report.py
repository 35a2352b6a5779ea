#!/usr/bin/env python3
import argparse
import re
import sys

MINIMUM_CYCLES = 300


def finish(passed, message):
    print(f"XCHECK {'PASS' if passed else 'FAIL'} {message}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser(description="Judges the four-state run of the control outputs")
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit-code", type=int, required=True, help="the simulator's exit code")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError:
        finish(False, f"no log {arguments.log}")

    # Unknown outputs are reported even when the bench or the simulator failed as well.
    unknown = [line for line in lines if line.startswith("XCHECK unknown")]
    for line in unknown[:5]:
        print(line)
    summaries = [line for line in lines if line.startswith("XCHECK bits")]
    if len(summaries) != 1:
        finish(False, f"{len(summaries)} summary lines in {arguments.log}, the run did not finish")
    match = re.fullmatch(r"XCHECK bits (\d+) cycles (\d+) unknown_cycles (\d+) transfers (\d+) departures (\d+)",
                         summaries[0])
    if not match:
        finish(False, f"summary line cannot be read: {summaries[0]}")
    bits, cycles, unknown_cycles, transfers, departures = map(int, match.groups())

    figure = f"{bits} control outputs over {cycles} cycles after reset, {transfers} descriptors in and {departures} out"
    if unknown_cycles:
        finish(False, f"unknown or floating in {unknown_cycles} cycles: {figure}, see {arguments.log}")
    if arguments.exit_code != 0:
        finish(False, f"the simulator exited with {arguments.exit_code}, see {arguments.log}")
    if "BENCH PASS" not in lines:
        finish(False, f"the bench did not pass, see {arguments.log}")
    if cycles < MINIMUM_CYCLES or transfers == 0 or departures == 0:
        finish(False, f"too short a run or no traffic: {figure}")
    finish(True, f"no unknown: {figure}")


if __name__ == "__main__":
    main()
