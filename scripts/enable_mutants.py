#!/usr/bin/env python3
"""Clock gate enable mutants: each must make its bench run fail on its own assertion"""

import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import shutil
import subprocess
import sys

COLUMNS = ("file", "original", "mutated", "label", "top", "run")


def read_rows(table_name):
    rows = []
    with open(table_name, newline="") as table:
        for number, fields in enumerate(csv.reader(table, delimiter="\t", quoting=csv.QUOTE_NONE), 1):
            if not fields or not "".join(fields).strip() or fields[0].startswith("#"):
                continue
            if fields[0].strip() == "file" and not rows:
                continue
            rows.append((number, fields))
    return rows


def file_list(template, source, top):
    lines = []
    for line in open(template):
        line = line.rstrip("\n").replace("build/grade_153/src", source)
        if line.startswith("tb/"):
            line = os.path.join(source, line)
        lines.append(line.replace("pimd_grade_tb.sv", f"{top}.sv"))
    return "\n".join(lines) + "\n"


def run_bench(args, source, top, run, folder):
    bench = os.path.join(source, "tb", f"{top}.sv")
    if not os.path.isfile(bench):
        return None, f"no bench {bench}"
    list_name = os.path.join(folder, f"{top}.f")
    with open(list_name, "w") as listing:
        listing.write(file_list(args.file_list, source, top))
    plusargs = run.split() if run.startswith("+") else [f"+test={run}"]
    command = shlex.split(os.environ["SIMULATE"]) + [
        "-f", list_name, "--top", top, "--seed", "1", "--timescale", "1ns/1ps",
        *plusargs, f"+period_ns={args.period}"]
    log_name = os.path.join(folder, "run.log")
    with open(log_name, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"run timed out after {args.timeout} s ({log_name})"
    return status, log_name


# Lines that start an assertion with this label, as (file name, first line, last line)
def assertion_places(source, label):
    places = []
    start = re.compile(rf"^\s*{re.escape(label)}\s*:\s*assert\b")
    for root, _, names in os.walk(os.path.join(source, "rtl")):
        for name in sorted(names):
            lines = open(os.path.join(root, name), errors="replace").read().split("\n")
            for index, line in enumerate(lines):
                if start.match(line):
                    last = index
                    while last < len(lines) - 1 and ";" not in lines[last]:
                        last += 1
                    places.append((name, index + 1, last + 1))
    return places


def mutate(path, file_name, original, mutated):
    text = open(path).read().split("\n")
    wanted = original.rstrip()
    indented = wanted != wanted.lstrip()
    matches = [index for index, line in enumerate(text)
               if (line.rstrip() if indented else line.strip()) == wanted]
    if len(matches) != 1:
        return f"the original line matches {len(matches)} times in {file_name}"
    line = text[matches[0]]
    indent = "" if mutated != mutated.lstrip() else line[:len(line) - len(line.lstrip())]
    text[matches[0]] = indent + mutated.rstrip()
    with open(path, "w") as out:
        out.write("\n".join(text))
    return None


def check_row(args, index, fields, clean):
    if len(fields) != len(COLUMNS):
        return f"{len(fields)} columns, expected {len(COLUMNS)}"
    file_name, original, mutated, label, top, run = (field.strip("\r") for field in fields)
    label, top, run = label.strip(), top.strip(), run.strip()
    if original.strip() == mutated.strip():
        return "the mutation changes nothing"
    if os.path.isabs(file_name) or ".." in file_name.split("/"):
        return f"file {file_name} is not inside the sources"
    if clean.get((top, run)) is not None:
        return f"the clean run {top} {run} fails too: {clean[(top, run)]}"

    folder = os.path.join(args.scratch, f"{index:02d}_{label}")
    source = os.path.join(folder, "src")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.source, source)
    target = os.path.join(source, file_name)
    if not os.path.isfile(target):
        return f"no file {file_name}"
    problem = mutate(target, file_name, original, mutated)
    if problem:
        return problem
    places = assertion_places(source, label)
    if not places:
        return f"no assertion labelled {label} in the RTL"

    # A label that several modules use counts only in the mutated file, if it is there
    own = [place for place in places if place[0] == os.path.basename(file_name)]
    places = own or places

    status, log_name = run_bench(args, source, top, run, folder)
    if status is None:
        return log_name
    if status == 0:
        return f"the run passes ({log_name})"
    log = open(log_name, errors="replace").read()
    named = re.search(rf"\b{re.escape(label)}\b", log)
    located = any(re.search(rf"\b{re.escape(name)}:{line}\b", log)
                  for name, first, last in places for line in range(first, last + 1))
    if not (named and located):
        return f"the run fails, but not on {label} ({log_name})"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="mutant table: file, original line, mutated line, label, top, run")
    parser.add_argument("source", help="patched sources (rtl/ and tb/)")
    parser.add_argument("scratch", help="folder for the mutated copies and their logs")
    parser.add_argument("--file-list", default="tb/pimd_grade_tb.f", help="file list of the grade bench")
    parser.add_argument("--period", default="6.510", help="clk_core period in ns")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
    args = parser.parse_args()
    if not os.environ.get("SIMULATE"):
        sys.exit("SIMULATE names the simulator command (see tools/tools.mk)")
    if not os.path.isdir(os.path.join(args.source, "rtl")):
        sys.exit(f"MUTANTS FAIL: no sources in {args.source}")
    if not os.path.isfile(args.table):
        sys.exit(f"MUTANTS FAIL: no table {args.table}")
    rows = read_rows(args.table)
    if not rows:
        sys.exit(f"MUTANTS FAIL: no rows in {args.table}")
    os.makedirs(args.scratch, exist_ok=True)

    # Clean runs first, since a row means nothing if its run fails without the mutation
    runs = sorted({(fields[4].strip(), fields[5].strip()) for _, fields in rows if len(fields) == len(COLUMNS)})

    def clean_run(key):
        folder = os.path.join(args.scratch, f"clean_{key[0]}_{re.sub(r'[^A-Za-z0-9_]+', '_', key[1])}")
        os.makedirs(folder, exist_ok=True)
        status, log_name = run_bench(args, args.source, *key, folder)
        if status is None:
            return log_name
        return None if status == 0 else f"exit {status} ({log_name})"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = dict(zip(runs, pool.map(clean_run, runs)))
        results = pool.map(lambda item: check_row(args, item[0], item[1][1], clean), enumerate(rows, 1))
        failed = 0
        for (index, (number, fields)), problem in zip(enumerate(rows, 1), results):
            what = " ".join(field.strip() for field in fields[3:6]) or "(empty)"
            where = f"{index:02d} line {number} {fields[0]}"
            if problem:
                failed += 1
                print(f"MUTANT FAIL {where} {what}: {problem}", flush=True)
            else:
                print(f"MUTANT PASS {where} {what}", flush=True)

    print(f"enable mutants: {len(rows) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
