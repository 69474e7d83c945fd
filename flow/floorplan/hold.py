#!/usr/bin/env python3
# hold slack from the delays that nextpnr writes with --sdf: the minimum arrival at every register input
# against its hold time, for paths launched and captured on the same clock net
import argparse
import csv
import heapq
import sys

from sdf import SdfError, clock_names, read, timed_clocks


def hold_slack(path):
    edges, clock_source, launches, checks = read(path)
    if not checks:
        raise SdfError(f"{path} has no setup and hold checks")
    arrival = {}
    queue = []
    for clock_pin, output, delay, _ in launches:
        source = clock_source.get(clock_pin)
        if source is None:
            continue
        key = (output, source)
        if delay < arrival.get(key, float("inf")):
            arrival[key] = delay
            heapq.heappush(queue, (delay, output, source))
    while queue:
        time, pin, source = heapq.heappop(queue)
        if time > arrival.get((pin, source), float("inf")):
            continue
        for sink, delay, _ in edges.get(pin, ()):
            total = time + delay
            if total < arrival.get((sink, source), float("inf")):
                arrival[(sink, source)] = total
                heapq.heappush(queue, (total, sink, source))
    worst = {}
    for data_pin, clock_pin, _, _, hold in checks:
        source = clock_source.get(clock_pin)
        if source is None:
            continue
        time = arrival.get((data_pin, source))
        if time is None:
            continue
        slack = time - hold
        entry = worst.setdefault(source, [float("inf"), 0, 0, None])
        entry[2] += 1
        if slack < 0:
            entry[1] += 1
        if slack < entry[0]:
            entry[0], entry[3] = slack, data_pin
    return worst


def main():
    parser = argparse.ArgumentParser(description="hold slack per clock from a nextpnr SDF file")
    parser.add_argument("sdf")
    parser.add_argument("--clocks", help="net, driver, port table of the clock nets, to name the clocks")
    parser.add_argument("--timed", help="clock table whose timed clocks must each have a result")
    parser.add_argument("--out", help="csv of clock, worst slack (ns), violations, endpoints")
    parser.add_argument("--strict", action="store_true", help="exit 1 when any clock has a violation")
    args = parser.parse_args()
    try:
        worst = hold_slack(args.sdf)
        names = clock_names(args.clocks) if args.clocks else {}
        timed = timed_clocks(args.timed) if args.timed else []
    except (OSError, ValueError, KeyError, SdfError) as failure:
        print(f"hold: error: {failure}", file=sys.stderr)
        return 1
    rows = []
    for source, (slack, violations, endpoints, pin) in sorted(worst.items(), key=lambda item: item[1][0]):
        clock = names.get(source, f"{source[0]}/{source[1]}")
        rows.append((clock, slack / 1000.0, violations, endpoints, f"{pin[0]}/{pin[1]}"))
        print(f"hold: {clock:24s} worst {slack / 1000.0:7.3f} ns, {violations} violations in {endpoints} endpoints")
    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["clock", "worst_ns", "violations", "endpoints", "worst_endpoint"])
            writer.writerows(rows)
    if not rows:
        print("hold: error: no register path was timed", file=sys.stderr)
        return 1
    status = 0

    # a clock with no register path of its own in the delay file would otherwise pass unseen
    missing = [clock for clock in timed if clock not in {row[0] for row in rows}]
    if missing:
        print(f"hold: error: {len(missing)} timed clocks have no hold result: {', '.join(missing)}", file=sys.stderr)
        status = 1
    failing = sum(row[2] for row in rows)
    if args.strict and failing:
        print(f"hold: error: {failing} hold violations", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
