#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def listing(folder):
    files = set()
    for root, _, names in os.walk(folder):
        for name in names:
            files.add(os.path.relpath(os.path.join(root, name), folder))
    return files


def first_difference(committed, fresh):
    with open(committed, "rb") as handle:
        old = handle.read().split(b"\n")
    with open(fresh, "rb") as handle:
        new = handle.read().split(b"\n")
    for number, (a, b) in enumerate(zip(old, new), start=1):
        if a != b:
            return f"line {number}: {a.decode(errors='replace')!r} committed, {b.decode(errors='replace')!r} generated"
    return f"{len(old)} lines committed, {len(new)} generated"


def main():
    parser = argparse.ArgumentParser(
        description="Regenerates the test cases into a temporary folder and compares them byte for byte "
                    "with the committed ones. Exits with 1 on any difference.")
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "tests", "cases"),
                        help="folder of committed cases (default: tests/cases)")
    arguments = parser.parse_args()
    cases = os.path.abspath(arguments.cases)
    if not os.path.isdir(cases):
        print(f"check_model: FAIL, no folder {cases}")
        return 1

    with tempfile.TemporaryDirectory() as fresh:
        generator = [sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", fresh, "--quiet"]
        if subprocess.run(generator).returncode != 0:
            print("check_model: FAIL, the generator stopped with an error")
            return 1

        # only the runs' folders are the generator's; other cases under tests/cases belong to other checks
        runs = {name for name in os.listdir(fresh) if os.path.isdir(os.path.join(fresh, name))}
        committed_files = {name for name in listing(cases) if name.split(os.sep)[0] in runs}
        fresh_files = listing(fresh)
        faults = []
        for name in sorted(committed_files - fresh_files):
            faults.append(f"{name}: committed but not generated")
        for name in sorted(fresh_files - committed_files):
            faults.append(f"{name}: generated but not committed")
        for name in sorted(committed_files & fresh_files):
            with open(os.path.join(cases, name), "rb") as old, open(os.path.join(fresh, name), "rb") as new:
                if old.read() != new.read():
                    faults.append(f"{name}: {first_difference(os.path.join(cases, name), os.path.join(fresh, name))}")

    for fault in faults:
        print(f"check_model: {fault}")
    if faults or not fresh_files:
        print(f"check_model: FAIL, {len(faults)} differences")
        return 1
    print(f"check_model: PASS, {len(fresh_files)} files equal to a fresh copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
