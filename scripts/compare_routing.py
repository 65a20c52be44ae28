#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files, against the list an ECO routed."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def read_nets(path):
    """Each regular net's routing statements, from its ROUTED keyword on."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            match = NET_START.match(line)
            if match:
                name = match[1]
                lines = []
                nets[name] = lines
            routing = line.split("+ ROUTED", 1)
            if len(routing) == 2:
                lines.append("ROUTED" + routing[1].strip())
            elif lines:
                lines.append(line.strip())
    if not inside:
        raise SystemExit(f"compare_routing: {path} has no NETS section")
    return {net: "\n".join(text) for net, text in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF of the ECO's database")
    parser.add_argument("routed", help="nets the ECO routed, one a line")
    args = parser.parse_args()

    with open(args.routed) as stream:
        routed = {line.strip() for line in stream if line.strip()}
    start = read_nets(args.start)
    final = read_nets(args.final)

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    changed = sorted(net for net in set(start) & set(final) if start[net] != final[net])
    unexpected = [net for net in changed + added if net not in routed]

    print(f"nets: {len(start)} before, {len(final)} after")
    print(f"added: {len(added)}, removed: {len(removed)}, routing changed: {len(changed)}")
    print(f"rerouted (added or changed): {len(added) + len(changed)}, of which outside the ECO's list: {len(unexpected)}")
    for net in unexpected[:20]:
        print(f"  outside the list: {net}")
    for net in removed[:20]:
        print(f"  removed: {net}")
    if unexpected or removed:
        print("compare_routing: FAIL")
        return 1
    print("compare_routing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
