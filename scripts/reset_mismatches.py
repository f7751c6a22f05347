#!/usr/bin/env python3
"""Lockstep logs whose every mismatch is on given signals and within a bound after an rst_n fall."""

import argparse
import re
import sys

CLK_PERIOD_NS = 12.5

CORE_RESET = re.compile(r"^rst_n falls at (\d+\.\d+) ns$")
PORT_RESET = re.compile(r"^reg_rst_n falls at (\d+\.\d+) ns$")
MISMATCH = re.compile(r"^MISMATCH at (\d+\.\d+) ns, cycle (\d+): (\w+) release ([0-9a-fxz]+), head ([0-9a-fxz]+)$")
SUMMARY = re.compile(r"^lockstep seed \d+: ")
VERDICT = re.compile(r"^lockstep: FAIL, (\d+) mismatches, (\d+) errors$")

# The simulator's report of the bench's $fatal after the verdict
FATAL = re.compile(r"^\[\d+\] %Fatal: \S*lockstep_tb\.sv:\d+: Assertion failed in \S+: lockstep mismatch$"
                   r"|^%Error: \S*lockstep_tb\.sv:\d+: Verilog \$stop$|^Aborting\.\.\.$")

# The bench prints only the first 20 mismatches of a run.
PRINTED = 20


def check(path, signals, bound):
    """Problems found in one log, and the number of mismatches it holds."""
    problems = []
    falls = []
    mismatches = []
    verdict = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if match := CORE_RESET.match(line):
            falls.append(float(match.group(1)))
        elif match := MISMATCH.match(line):
            mismatches.append((number, float(match.group(1)), match.group(3)))
        elif match := VERDICT.match(line):
            if verdict is not None:
                problems.append(f"line {number}: a second verdict")
            verdict = (int(match.group(1)), int(match.group(2)))
        elif not (PORT_RESET.match(line) or SUMMARY.match(line) or (verdict and FATAL.match(line))):
            problems.append(f"line {number}: not understood: {line}")

    if verdict is None:
        return problems + ["no FAIL verdict"], 0
    count, errors = verdict
    if errors:
        problems.append(f"{errors} errors")
    if count == 0:
        problems.append("no mismatch")
    elif count > PRINTED or count != len(mismatches):
        problems.append(f"{count} mismatches counted, {len(mismatches)} printed")

    for number, time, signal in mismatches:
        if signal not in signals:
            problems.append(f"line {number}: mismatch on {signal}")
        earlier = [fall for fall in falls if fall <= time]
        if not earlier:
            problems.append(f"line {number}: mismatch at {time:.3f} ns before any rst_n fall")
        elif (time - earlier[-1]) / CLK_PERIOD_NS > bound:
            cycles = (time - earlier[-1]) / CLK_PERIOD_NS
            problems.append(f"line {number}: mismatch {cycles:.0f} clk cycles after rst_n fell at {earlier[-1]:.3f} ns")
    return problems, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of tools/lockstep.sh, one for each seed")
    parser.add_argument("--signals", required=True, help="comma-separated outputs that may differ")
    parser.add_argument("--bound", type=int, required=True, help="most clk cycles from an rst_n fall to a mismatch")
    args = parser.parse_args()
    signals = set(args.signals.split(","))
    failed = False
    for path in args.logs:
        try:
            problems, count = check(path, signals, args.bound)
        except OSError as error:
            problems, count = [str(error)], 0
        for problem in problems:
            print(f"{path}: {problem}")
        if problems:
            failed = True
        else:
            print(f"{path}: {count} mismatches, all on {args.signals} within {args.bound} clk cycles of an rst_n fall")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
