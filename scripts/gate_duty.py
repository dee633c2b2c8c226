#!/usr/bin/env python3
"""Clock gate enable duty from a simulation log: gate_duty.py LOG TABLE"""

import re
import sys

LINE = re.compile(r"GATE DUTY (\S+) enable_cycles=(\d+) cycles=(\d+)\s*$")


def natural_order(path):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", path)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_duty.py LOG TABLE")
    log_name, table_name = sys.argv[1:]

    gates = {}
    errors = []
    with open(log_name, errors="replace") as log:
        for number, line in enumerate(log, 1):
            start = line.find("GATE DUTY")
            if start < 0:
                continue
            match = LINE.match(line[start:])
            if not match:
                errors.append(f"line {number} does not parse: {line.strip()}")
                continue
            path, enable_cycles, cycles = match[1], int(match[2]), int(match[3])
            if path in gates:
                errors.append(f"line {number}: {path} is reported twice")
            elif cycles == 0:
                errors.append(f"line {number}: {path} saw no clock cycle")
            elif enable_cycles > cycles:
                errors.append(f"line {number}: {path} has more enable cycles than cycles")
            gates[path] = (enable_cycles, cycles)

    if not gates and not errors:
        errors.append("no gate lines in the log")
    if errors:
        for error in errors:
            print(f"GATE DUTY FAIL: {log_name}: {error}", file=sys.stderr)
        sys.exit(1)

    with open(table_name, "w") as table:
        table.write("path\tenable_cycles\tcycles\tduty_percent\n")
        for path in sorted(gates, key=natural_order):
            enable_cycles, cycles = gates[path]
            table.write(f"{path}\t{enable_cycles}\t{cycles}\t{100.0 * enable_cycles / cycles:.2f}\n")
    print(f"{len(gates)} clock gates, duty in {table_name}")


if __name__ == "__main__":
    main()
