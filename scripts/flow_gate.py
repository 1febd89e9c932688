#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# metric, stage file, the row key that may hold a miss open, and the test of a pass
# Slack is judged on the final database only: placement and global routing run with estimated wires.
CHECKS = [
    ("global route antenna nets", "5_1_grt", "globalroute__antenna__violating__nets", "flow_grt_antenna", lambda v: v == 0),
    ("router violations", "5_2_route", "detailedroute__route__drc_errors", "flow_route_markers", lambda v: v == 0),
    ("router antenna nets", "5_2_route", "detailedroute__antenna__violating__nets", "flow_route_antenna", lambda v: v == 0),
    ("final setup slack", "6_report", "finish__timing__setup__ws", "flow_final_setup", lambda v: v >= 0),
    ("final hold slack", "6_report", "finish__timing__hold__ws", "flow_final_hold", lambda v: v >= 0),
    ("final slew violations", "6_report", "finish__timing__drv__max_slew", "flow_final_slew", lambda v: v == 0),
    ("final capacitance violations", "6_report", "finish__timing__drv__max_cap", "flow_final_capacitance", lambda v: v == 0),
    ("final fanout violations", "6_report", "finish__timing__drv__max_fanout", "flow_final_fanout", lambda v: v == 0),
]

STAGE_ORDER = ["grt", "route", "final"]
STAGE_OF_FILE = {"5_1_grt": "grt", "5_2_route": "route", "6_report": "final"}


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def listed(key, rows):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in rows)


def eco_route(log, rows):
    """the router's last count of violations in the log of an ECO on the routed database"""
    counts = re.findall(r"Number of violations = (\d+)", Path(log).read_text()) if Path(log).exists() else []
    key = "flow_eco_route_markers"
    if not counts:
        print(f"FAIL ECO router violations: no count in {log}")
        return 1
    value = int(counts[-1])
    if value == 0:
        print(f"pass ECO router violations: {value}")
        return 0
    if listed(key, rows):
        print(f"open ECO router violations: {value} (listed as {key})")
        return 0
    print(f"FAIL ECO router violations: {value}, and {key} is not listed")
    return 1


def main():
    parser = argparse.ArgumentParser(description="hold the flow's results to the pending list")
    parser.add_argument("logs", help="the flow's log folder with the stage metrics (*.json)")
    parser.add_argument("--until", choices=STAGE_ORDER, required=True, help="last stage that must have run")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--eco-log", help="log of an ECO on the final database, which has no route stages of its own")
    args = parser.parse_args()

    rows = pending_rows(args.pending) if Path(args.pending).exists() else {}
    last = STAGE_ORDER.index(args.until)
    failures = 0
    for label, stage_file, metric, key, passes in CHECKS:
        if STAGE_ORDER.index(STAGE_OF_FILE[stage_file]) > last:
            continue
        if args.eco_log and STAGE_OF_FILE[stage_file] != "final":
            continue
        path = Path(args.logs) / f"{stage_file}.json"
        if not path.exists():
            print(f"FAIL {label}: {path} is missing")
            failures += 1
            continue
        metrics = json.loads(path.read_text())
        if metric not in metrics:
            print(f"FAIL {label}: {metric} is not in {path}")
            failures += 1
            continue
        value = metrics[metric]
        if passes(value):
            print(f"pass {label}: {value}")
        elif listed(key, rows):
            print(f"open {label}: {value} (listed as {key})")
        else:
            print(f"FAIL {label}: {value}, and {key} is not listed in {args.pending}")
            failures += 1

        errors = metrics.get(metric.split("__")[0] + "__flow__errors__count")
        if errors:
            print(f"FAIL {stage_file}: {errors} flow errors")
            failures += 1

    if args.eco_log:
        failures += eco_route(args.eco_log, rows)

    print(f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
