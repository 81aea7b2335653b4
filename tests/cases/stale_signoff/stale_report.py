#!/usr/bin/env python3
"""Copy of a sign-off report that records another hash for one file, for the input check's bad case.

Usage: stale_report.py REPORT.json FILE OUT.json
"""
import hashlib
import json
import sys


def main():
    source, path, target = sys.argv[1:4]
    with open(source) as handle:
        run = json.load(handle)

    # Record the hash of another content, as a run on another layout would
    recorded = run["inputs"][path]
    run["inputs"][path] = hashlib.sha256(f"another layout than {recorded}".encode()).hexdigest()
    with open(target, "w") as handle:
        json.dump(run, handle, indent=1)
    print(f"-- inputs: {target} records {run['inputs'][path][:12]} for {path} in place of {recorded[:12]}")


if __name__ == "__main__":
    main()
