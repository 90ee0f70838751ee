#!/usr/bin/env python3
"""Sign-off reports for the hand-off"""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a whole sign-off run")
    parser.add_argument("out", type=Path)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    faults = []

    # Read the run's record
    record_path = args.run / "report.json"
    if not record_path.is_file():
        print(f"reports: {record_path} is missing; run the whole sign-off of this level first")
        return 1
    record = json.loads(record_path.read_text())
    verdict = record.get("verdict", "")
    print(f"reports: {record_path}: {record.get('name')} {verdict}")
    if verdict not in ("PASS", "OPEN", "FAIL"):
        faults.append(f"verdict {verdict or 'missing'}: the reports must come from a whole run")

    # Match the run to the handed-off layout
    inputs = {Path(name).resolve(): digest for name, digest in record.get("inputs", {}).items()}
    for view in (args.layout, args.gds):
        if not view.is_file():
            faults.append(f"{view} is missing")
            continue
        key = view.resolve()
        if key not in inputs:
            faults.append(f"the run did not read {view}")
        elif inputs[key] != sha256(view):
            faults.append(f"the run read another {view} than the one handed off")
        else:
            print(f"reports: the run read this {view}")

    # Check that every mode and corner was timed
    for mode in args.modes:
        for corner in args.corners:
            folder = args.run / "timing" / mode / corner
            for name in ("setup.rpt", "hold.rpt"):
                if not (folder / name).is_file():
                    faults.append(f"{folder / name} is missing")
            print(f"reports: timing {mode} {corner} "
                  f"{'found' if (folder / 'setup.rpt').is_file() else 'missing'}")

    # Check that both rails were analysed
    for rail in ("VDD", "VSS"):
        for name in (f"{rail}.log", f"{rail}.voltage.csv"):
            if not (args.run / "ir" / name).is_file():
                faults.append(f"{args.run / 'ir' / name} is missing")
        print(f"reports: drop of {rail} "
              f"{'found' if (args.run / 'ir' / f'{rail}.log').is_file() else 'missing'}")

    if faults:
        for fault in faults:
            print(f"reports: {fault}")
        print(f"reports: {len(faults)} faults, nothing copied")
        return 1

    # Copy the record and the reports
    copied = args.out / "report.json"
    if copied.is_file() and copied.read_bytes() == record_path.read_bytes():
        print(f"reports: {args.out} holds this run already")
        return 0
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    shutil.copy2(record_path, args.out / "report.json")
    for folder in ("timing", "ir"):
        shutil.copytree(args.run / folder, args.out / folder)
    print(f"reports: copied report.json, timing/ and ir/ to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
