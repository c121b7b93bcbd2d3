#!/usr/bin/env python3
"""Flow gate"""

import argparse
import json
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        keys.add(line.split()[0])
    return keys


def listed(keys, level, check):
    # a row for the check or for any of its items lists the miss
    if f"{level}:{check}" in keys or f"*:{check}" in keys:
        return True
    return any(key.startswith(f"{level}:{check}:") for key in keys)


def main():
    parser = argparse.ArgumentParser(description="hold a flow stage report to the pending list")
    parser.add_argument("report", help="JSON written by flow/scripts/flow_report.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--drc", type=int, help="router violations of the routed stage")
    args = parser.parse_args()

    # read the figures; a missing field fails
    report = json.loads(Path(args.report).read_text())
    required = ["stage", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps",
                "placement_ok", "grid_ok", "unrouted_nets"]
    missing = [name for name in required if name not in report]
    if missing:
        print(f"check-flow: FAIL {args.report} lacks {', '.join(missing)}")
        return 1
    keys = pending_keys(args.pending)
    stage = report["stage"]
    print(f"check-flow: {args.level} at {stage}: setup {report['setup_wns_ps']} ps, "
          f"TNS {report['setup_tns_ps']} ps, hold {report['hold_wns_ps']} ps")

    # compare each figure with its limit and the pending list
    failures = []
    if report["setup_wns_ps"] < 0 and not listed(keys, args.level, "slack"):
        failures.append(f"setup slack {report['setup_wns_ps']} ps is not listed")
    if stage == "route" and report["hold_wns_ps"] < 0 and not listed(keys, args.level, "slack"):
        failures.append(f"hold slack {report['hold_wns_ps']} ps is not listed")
    if not report["placement_ok"]:
        failures.append("placement is not legal")
    if not report["grid_ok"]:
        failures.append("a supply net is not connected")
    if report["unrouted_nets"]:
        failures.append(f"{report['unrouted_nets']} signal nets are unrouted")
    if stage == "route":
        if args.drc is None:
            failures.append("no router violation count was given for the routed stage")
        elif args.drc > 0 and not (listed(keys, args.level, "routing") or f"{args.level}_router_markers" in keys):
            failures.append(f"{args.drc} router violations are not listed")

    # report
    for failure in failures:
        print(f"check-flow: FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"check-flow: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
