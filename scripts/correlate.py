#!/usr/bin/env python3
# =============================================================================
# correlate.py : flow and sign-off slack on the worst endpoints
# =============================================================================
"""Compares the layout flow's endpoint slacks with sign-off's at one corner,
on the worst endpoints of either, for setup and hold."""

import argparse
import itertools
import sys

SIDES = {"max": "setup", "min": "hold"}
CHECKS = ("setup", "hold", "recovery", "removal", "output setup", "output hold")


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] not in slacks:
                sys.exit(f"correlate: unparsed line in {path}: {line!r}")
            slacks[fields[0]][fields[2]] = float(fields[1])
    return slacks


# Sign-off's slack rows: slack, side, check, port flag, slack in ns, endpoint, startpoint
def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6 or fields[1] not in slacks:
                sys.exit(f"correlate: unparsed slack row in {path}: {line!r}")
            if fields[2] not in CHECKS:
                sys.exit(f"correlate: unknown check {fields[2]!r} in {path}")
            value = float(fields[4]) * 1000.0
            endpoint = fields[5]
            previous = slacks[fields[1]].get(endpoint)
            if previous is None or value < previous:
                slacks[fields[1]][endpoint] = value
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    signoff = read_signoff(arguments.signoff)
    lines = []
    # Register endpoints apart, since the ports' windows lead both lists
    for (side, check), kind in itertools.product(SIDES.items(), ("all", "register")):
        keep = (lambda name: True) if kind == "all" else (lambda name: "/" in name)
        ours_all = {name: value for name, value in flow[side].items() if keep(name)}
        theirs_all = {name: value for name, value in signoff[side].items() if keep(name)}
        if not ours_all or not theirs_all:
            sys.exit(f"correlate: no {kind} {check} endpoints in one of the reports")
        worst = sorted(theirs_all, key=theirs_all.get)[:arguments.count]
        worst += [name for name in sorted(ours_all, key=ours_all.get)[:arguments.count]
                  if name not in worst]
        differences = []
        lines.append(f"{arguments.label} {check}: worst {arguments.count} {kind} endpoints of each timer")
        lines.append(f"  {'sign-off ps':>12} {'flow ps':>10} {'flow - sign-off':>16}  endpoint")
        for name in worst:
            theirs = signoff[side].get(name)
            ours = flow[side].get(name)
            if theirs is None or ours is None:
                sys.exit(f"correlate: {check} endpoint {name} is missing from one report")
            differences.append(ours - theirs)
            lines.append(f"  {theirs:12.2f} {ours:10.2f} {ours - theirs:16.2f}  {name}")
        lines.append(f"  difference from {min(differences):.2f} to {max(differences):.2f} ps")
        lines.append("")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(line for line in lines if "difference" in line or line.endswith("timer")))


if __name__ == "__main__":
    main()
