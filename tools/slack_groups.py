#!/usr/bin/env python3
"""Setup slack by path group from the lines of tools/endpoint_slack.tcl.

usage: tools/slack_groups.py ENDPOINTS
"""
import collections
import re
import sys


def group(launch, capture, start, end):
    if end.startswith("u_clock_gen.div_sync"):
        return "div_sync"
    if re.match(r"(scan_in|ingress|div_sync)", start) or re.match(r"(scan_out|egress)", end):
        return "ports"
    if launch != capture:
        return f"crossing {launch} to {capture}"
    if "u_lane" in end:
        return "lanes: word" if re.search(r"word_[iq]", end) else "lanes: accumulate"
    if "u_macro" in start:
        return "memory read"
    if "u_macro" in end:
        return "memory address and write"
    if end.startswith("u_correlator"):
        return "correlator control and broadcast"
    if end.startswith("u_peak"):
        return "peak search"
    if end.startswith(("u_tracker", "u_tagger")):
        return "tracker and tagger"
    match = re.match(r"(u_\w+)", end)
    return match.group(1) if match else "other"


def main():
    slacks = collections.defaultdict(list)
    with open(sys.argv[1]) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f"slack_groups: unparsed line: {line.strip()}")
            slack, _, _, launch, capture, start, end, _ = fields
            slacks[group(launch, capture, start, end)].append(float(slack))
    if not slacks:
        sys.exit("slack_groups: no endpoints")
    print(f"{'path group':36} {'failing':>7} {'worst ps':>9} {'TNS ps':>10} {'listed':>7}")
    for name, values in sorted(slacks.items(), key=lambda item: min(item[1])):
        failing = [value for value in values if value < 0]
        print(f"{name:36} {len(failing):7d} {min(values):9.1f} {sum(failing):10.1f} {len(values):7d}")


if __name__ == "__main__":
    main()
