#!/usr/bin/env python3
# =============================================================================
# eco_violations.py: the ECO route's violations by the nets that they involve
# =============================================================================

# Reads the router's violation report of an ECO route (-output_drc, written
# when the route ends) and the list of the nets that the ECO route freed
# (reports/<prefix>_unrouted_round<N>.txt of flow/eco_route.tcl), and
# counts the violations by type, by layer, and by what their sources are:
#
#   freed only        every net named is one that the route freed
#   freed and kept    a freed net against a net whose wires were kept
#   freed and fixed   a freed net against a cell, pin, blockage or grid
#                     shape alone
#   kept only         no freed net among the sources
#
# A violation of the second kind can only be cleared by the freed net in
# ripup mode INCR, which never moves a kept wire. A line that the script
# cannot read, a report without violations or a list without nets stops it.

import argparse
import collections
import re
import sys


class Unreadable(Exception):
    pass


def read_freed(path):
    freed = set()
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        freed.add(line.split()[0])
    if not freed:
        raise Unreadable(f"{path} lists no net")
    return freed


VIOLATION = re.compile(r"^violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*?)\s*$")
BOX = re.compile(r"^\s*bbox\s*=\s*\(\s*[-\d.]+,\s*[-\d.]+\s*\)\s*-\s*\(\s*[-\d.]+,\s*[-\d.]+\s*\)\s*on Layer\s+(\S+)\s*$")
IGNORED = re.compile(r"^\s*(comment:|$)")


def read_report(path):
    violations = []
    current = None
    for number, line in enumerate(open(path), 1):
        match = VIOLATION.match(line)
        if match:
            current = dict(type=match.group(1), sources=None, layer=None)
            violations.append(current)
            continue
        if current is None:
            raise Unreadable(f"{path}:{number}: '{line.strip()}' before any violation")
        match = SOURCES.match(line)
        if match:
            current["sources"] = match.group(1).split()
            continue
        match = BOX.match(line)
        if match:
            current["layer"] = match.group(1)
            continue
        if IGNORED.match(line):
            continue
        raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if not violations:
        raise Unreadable(f"{path} holds no violation")
    for index, violation in enumerate(violations, 1):
        if violation["sources"] is None or violation["layer"] is None:
            raise Unreadable(f"{path}: violation {index} ({violation['type']}) lacks its sources or layer")
    return violations


def kind(sources, freed):
    nets = [source.split(":", 1)[1] for source in sources if source.startswith("net:")]
    has_freed = any(net in freed for net in nets)
    has_kept = any(net not in freed for net in nets)
    has_fixed = any(not source.startswith("net:") for source in sources)
    if not has_freed:
        return "kept only"
    if has_kept:
        return "freed and kept"
    if has_fixed:
        return "freed and fixed"
    return "freed only"


def main():
    parser = argparse.ArgumentParser(description="ECO route violations by the nets they involve")
    parser.add_argument("report", help="the router's violation report")
    parser.add_argument("freed", help="the ECO route's list of freed nets")
    arguments = parser.parse_args()
    try:
        freed = read_freed(arguments.freed)
        violations = read_report(arguments.report)
    except (Unreadable, OSError) as error:
        print(f"ERROR: {error}")
        return 1

    print(f"{len(violations)} violations, {len(freed)} freed nets")
    for title, key in (("by sources", lambda v: kind(v["sources"], freed)),
                       ("by type", lambda v: v["type"]),
                       ("by layer", lambda v: v["layer"])):
        print(f"{title}:")
        for name, count in collections.Counter(key(v) for v in violations).most_common():
            print(f"  {name:<40} {count:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
