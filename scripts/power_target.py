#!/usr/bin/env python3
"""Power target of a part"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare a sign-off run's power at the workload with a target")
    parser.add_argument("report", help="report.json of the part's whole sign-off run")
    parser.add_argument("target_mw", type=float)
    args = parser.parse_args()

    # Read the power check's figure; a run without it fails
    try:
        report = json.load(open(args.report))
        check = report["checks"]["power"]
        power_mw = float(check["figures"]["power_mw"]["value"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"-- power target: FAIL, no power figure in {args.report} ({error})")
        return 1
    if check.get("status") != "pass":
        print(f"-- power target: FAIL, the power check of {args.report} did not pass")
        return 1

    # Judge the figure against the target
    verdict = "PASS" if power_mw <= args.target_mw else "FAIL"
    print(f"-- power target: {verdict}, {power_mw:.3f} mW at the workload against {args.target_mw:.3f} mW "
          f"({args.report})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
