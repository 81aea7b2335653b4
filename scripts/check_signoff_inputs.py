#!/usr/bin/env python3
"""Check that a sign-off run read the files as they are now.

Usage: check_signoff_inputs.py --report REPORT.json FILE...

Exits with 1 if a file differs from the one that the run recorded, and with 2 if the report or a file cannot be
read or the run recorded no hash of a file.
"""
import argparse
import hashlib
import json
import sys


def report(text):
    print(f"-- inputs: {text}", flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # Read the recorded hashes
    try:
        with open(arguments.report) as handle:
            recorded = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        report(f"FAIL, cannot read the inputs of {arguments.report}: {error}")
        return 2

    # Compare each file with its recorded hash
    stale = 0
    for path in arguments.files:
        if path not in recorded:
            report(f"FAIL, {arguments.report} records no hash of {path}")
            return 2
        try:
            current = digest(path)
        except OSError as error:
            report(f"FAIL, cannot read {path}: {error}")
            return 2
        if current != recorded[path]:
            report(f"FAIL {path} is not the file that {arguments.report} was run on "
                   f"(recorded {recorded[path][:12]}, now {current[:12]})")
            stale += 1
        else:
            report(f"{path} as recorded in {arguments.report} ({current[:12]})")
    if stale:
        report(f"FAIL, {stale} of {len(arguments.files)} files changed since the run")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
