#!/usr/bin/env python3
# =============================================================================
# endpoint_delta.py: why a stage's slack beats sign-off's, path by path
# =============================================================================

# Reads two lists of scripts/endpoint_paths.tcl, a stage's and sign-off's,
# over the same endpoints. An endpoint is optimistic when its stage slack
# less the stage margin is better than its sign-off slack, the rule of the
# flow target. For the optimistic endpoints and for all listed ones it gives
# the median and the 10th and 90th percentiles of
#   slack    stage slack less sign-off slack,
#   data     sign-off's data path less the stage's (launch clock to D),
#   skew     sign-off's clock skew less the stage's (launch less capture),
# so that a positive data or skew value is time that sign-off sees and the
# stage does not. The optimistic endpoints are then counted by unit, the
# lane submodule or the top-level instance of the pin.
#
# With --reach (the ENDPOINT_REACH list of endpoint_paths.tcl, written on
# sign-off's timing) it also gives, for the optimistic and for all listed
# endpoints, the Manhattan distance from startpoint to endpoint cell and
# the path's length through its cells, and counts the paths that reach
# further than --far um, by the units of their startpoint and endpoint.

import argparse
import collections
import re
import statistics
import sys


class Unreadable(Exception):
    pass


def read(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 2 and words[1] == "untimed":
            rows[words[0]] = None
            continue
        if len(words) != 6:
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        slack, arrival, required, capture, skew = map(float, words[1:])
        launch = capture + skew
        rows[words[0]] = dict(slack=slack, data=arrival - launch, skew=skew)
    if not rows:
        raise Unreadable(f"{path} lists no endpoint")
    return rows


def spread(values):
    ordered = sorted(values)
    if not ordered:
        return "-"
    tenth = ordered[len(ordered) // 10]
    ninetieth = ordered[(9 * len(ordered)) // 10]
    return f"{statistics.median(ordered):7.1f} ({tenth:7.1f} to {ninetieth:7.1f})"


def unit(pin):
    match = re.match(r"^(g_lane\[\d+\]\.lane/[a-z_]+)/", pin)
    return match.group(1) if match else pin.split("/")[0]


def read_reach(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 8:
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        distance, length = map(float, words[6:8])
        rows[words[0]] = dict(start=words[1], distance=distance, length=length)
    if not rows:
        raise Unreadable(f"{path} lists no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser(description="stage against sign-off slack, in parts")
    parser.add_argument("stage", help="endpoint_paths.tcl list of the stage")
    parser.add_argument("signoff", help="endpoint_paths.tcl list of sign-off")
    parser.add_argument("--margin", type=float, required=True, help="the stage's setup margin in ps")
    parser.add_argument("--reach", help="endpoint_paths.tcl reach list (ENDPOINT_REACH) of sign-off")
    parser.add_argument("--far", type=float, default=50.0, help="distance in um that counts as far (50)")
    arguments = parser.parse_args()
    try:
        stage = read(arguments.stage)
        signoff = read(arguments.signoff)
        reach = read_reach(arguments.reach) if arguments.reach else None
    except (Unreadable, OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1
    if set(stage) != set(signoff):
        print(f"ERROR: the two lists name different endpoints ({len(stage)} and {len(signoff)})")
        return 1
    untimed = [pin for pin in signoff if signoff[pin] is None]
    if untimed:
        print(f"ERROR: sign-off does not time {len(untimed)} listed endpoints, {untimed[0]} first")
        return 1

    timed = [pin for pin in signoff if stage[pin] is not None]
    optimistic = [pin for pin in signoff
                  if stage[pin] is None or stage[pin]["slack"] - arguments.margin > signoff[pin]["slack"]]
    print(f"{len(optimistic)} of {len(signoff)} endpoints optimistic with a margin of {arguments.margin:g} ps, "
          f"{len(signoff) - len(timed)} untimed at the stage")
    print(f"{'endpoints':<12} {'count':>6}  {'slack, stage - sign-off':>31}  {'data, sign-off - stage':>31}  "
          f"{'skew, sign-off - stage':>31}")
    for label, pins in (("optimistic", [pin for pin in optimistic if stage[pin] is not None]), ("all timed", timed)):
        print(f"{label:<12} {len(pins):>6}  "
              f"{spread([stage[p]['slack'] - signoff[p]['slack'] for p in pins]):>31}  "
              f"{spread([signoff[p]['data'] - stage[p]['data'] for p in pins]):>31}  "
              f"{spread([signoff[p]['skew'] - stage[p]['skew'] for p in pins]):>31}")
    print("optimistic endpoints by unit:")
    for name, count in collections.Counter(unit(pin) for pin in optimistic).most_common():
        print(f"  {name:<32} {count:>5}")
    if reach is not None:
        missing = [pin for pin in signoff if pin not in reach]
        if missing:
            print(f"ERROR: the reach list lacks {len(missing)} endpoints, {missing[0]} first")
            return 1
        print(f"{'endpoints':<12} {'count':>6}  {'start to end, um':>31}  {'path length, um':>31}  "
              f"{'far':>5}")
        for label, pins in (("optimistic", optimistic), ("all listed", list(signoff))):
            far = [p for p in pins if reach[p]["distance"] >= arguments.far]
            print(f"{label:<12} {len(pins):>6}  {spread([reach[p]['distance'] for p in pins]):>31}  "
                  f"{spread([reach[p]['length'] for p in pins]):>31}  {len(far):>5}")
        print(f"optimistic endpoints by units of startpoint and endpoint (far: at least {arguments.far:g} um apart):")
        pairs = collections.Counter()
        far_pairs = collections.Counter()
        for pin in optimistic:
            pair = f"{unit(reach[pin]['start'])} -> {unit(pin)}"
            pairs[pair] += 1
            if reach[pin]["distance"] >= arguments.far:
                far_pairs[pair] += 1
        for pair, count in pairs.most_common():
            print(f"  {pair:<64} {count:>5} {far_pairs[pair]:>5}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
