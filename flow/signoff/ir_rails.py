#!/usr/bin/env python3
"""Static IR drop of each rail through both levels, against the requirements' limit at peak power.

The partition's drop from its pins to its cells adds to the top's drop from the bumps to the
partition pins, so VDD_SW and VSS are the sums of both levels' figures; VDD_AON is the top's alone.
"""
import argparse
import json
import re
import sys

DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$")
# Rail of the block: the top's net and the partition's net that add to it
RAILS = {"VDD_SW": ("VDD_SW", "VDD"), "VDD_AON": ("VDD_AON", None), "VSS": ("VSS", "VSS")}


def drops(path):
    try:
        report = json.load(open(path))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL cannot check: no IR items in {path} ({error})")
    found = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            sys.exit(f"FAIL cannot check: unread IR item in {path}: {item}")
        found[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), float(match.group(3)),
                                     match.group(4), item.get("status"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on each rail at 1.25 times peak power")
    parser.add_argument("--scale", type=float, default=1.25, help="peak power over the signed-off workload's")
    args = parser.parse_args()

    top = drops(args.top)
    partition = drops(args.partition)
    limit = args.limit_pct / args.scale
    failures = 0
    print(f"{'rail':8s} {'top %':>7s} {'partition %':>12s} {'sum %':>7s} {'at peak x1.25 %':>16s} {'limit %':>8s}")
    for rail, (top_net, partition_net) in RAILS.items():
        if top_net not in top:
            print(f"FAIL no drop of {top_net} in {args.top}")
            failures += 1
            continue
        if partition_net and partition_net not in partition:
            print(f"FAIL no drop of {partition_net} in {args.partition}")
            failures += 1
            continue
        top_pct = top[top_net][0]
        partition_pct = partition[partition_net][0] if partition_net else 0.0
        total = top_pct + partition_pct
        print(f"{rail:8s} {top_pct:7.3f} {partition_pct:12.3f} {total:7.3f} {total * args.scale:16.3f} {args.limit_pct:8.2f}")
        for level, net, figures in (("top", top_net, top.get(top_net)), ("partition", partition_net, partition.get(partition_net))):
            if figures and figures[4] != "pass":
                print(f"FAIL {level} {net}: {figures[0]} % is over its share of {figures[1]} %")
                failures += 1
        if total > limit:
            print(f"FAIL {rail} drops {total:.3f} % at the workload, over {limit:.2f} % ({args.limit_pct} % at {args.scale} times)")
            failures += 1
    if failures:
        sys.exit(1)
    print(f"ir_rails: every rail within {args.limit_pct} % at {args.scale} times the workload's power")


if __name__ == "__main__":
    main()
