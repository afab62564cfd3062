#!/usr/bin/env python3
"""Group the failing setup endpoints of flow/endpoint_slack.tcl by kind and stage.

usage: endpoint_groups.py ENDPOINTS.tsv
"""
import re
import sys
from collections import defaultdict

KINDS = [
    ("SRAM read", lambda start, end: "u_macro/" in start),
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("walks", lambda start, end: "u_walker." in end or "u_optwalk." in end),
    ("slot extraction", lambda start, end: "u_optslot." in end),
    ("compares", lambda start, end: "u_srctable." in end or "u_pfxtable." in end),
    ("policy", lambda start, end: "u_policy." in end or "u_classify." in end),
    ("fragments", lambda start, end: "u_fragtrack." in end or "u_pending." in end),
    ("counters", lambda start, end: "u_counters." in end),
    ("APB", lambda start, end: "u_apb." in end or "u_config." in end),
]


def kind_of(start, end):
    for name, test in KINDS:
        if test(start, end):
            return name
    return "other"


def stage_of(end):
    match = re.search(r"\b[sp](\d+)_", end)
    if match:
        return ("S" if re.search(r"\bs\d+_", end) else "P") + match.group(1)
    return "-"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    groups = defaultdict(list)
    count = 0
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack_ns", "startpoint", "endpoint"]:
            sys.exit(f"{sys.argv[1]}: not an endpoint table (header {header})")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{sys.argv[1]}:{number}: cannot parse '{line.rstrip()}'")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            source = start.split("/")[0] if "u_macro/" in start else ""
            groups[(kind_of(start, end), stage_of(end), source)].append((slack, start, end))
            count += 1
    print(f"{count} failing endpoints")
    print(f"{'kind':16} {'stage':5} {'count':>5} {'worst ns':>8}  source or worst path")
    for key in sorted(groups, key=lambda key: min(item[0] for item in groups[key])):
        kind, stage, source = key
        worst = min(groups[key])
        where = source if source else f"{worst[1]} -> {worst[2]}"
        print(f"{kind:16} {stage:5} {len(groups[key]):5d} {worst[0]:8.3f}  {where}")


if __name__ == "__main__":
    main()
