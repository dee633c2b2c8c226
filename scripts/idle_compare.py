#!/usr/bin/env python3
"""Idle power of a new release against a reference, from the TSVs of idle_power.sh."""

import argparse
import sys
from pathlib import Path


def idle_power(path):
    try:
        header, values = (line.split("\t") for line in Path(path).read_text().splitlines()[:2])
        row = dict(zip(header, values))
        return row["name"], float(row["total_mw"])
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"IDLE CHECK FAIL: cannot read the idle power in {path} ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="idle_power.tsv of the reference release")
    parser.add_argument("candidate", help="idle_power.tsv of the new release")
    parser.add_argument("--max-ratio", type=float, required=True, help="highest candidate/reference ratio")
    args = parser.parse_args()

    reference_name, reference = idle_power(args.reference)
    candidate_name, candidate = idle_power(args.candidate)
    if reference <= 0:
        sys.exit(f"IDLE CHECK FAIL: {reference_name} idles at {reference} mW")
    ratio = candidate / reference
    text = (f"{candidate_name} idles at {candidate:.3f} mW, {100 * ratio:.1f}% of {reference:.3f} mW "
            f"for {reference_name} (at most {100 * args.max_ratio:.0f}%)")
    if ratio > args.max_ratio:
        sys.exit(f"IDLE CHECK FAIL: {text}")
    print(f"IDLE CHECK PASS: {text}")


if __name__ == "__main__":
    main()
