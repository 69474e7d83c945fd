#!/usr/bin/env python3
# worst setup path of every unit in every clock, from the delays that nextpnr writes with --sdf: the
# maximum arrival at every register input plus its setup time, for paths launched and captured on the
# same clock net
import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import reports  # noqa: E402
from sdf import SdfError, clock_names, read, timed_clocks  # noqa: E402

COLUMNS = ["clock", "unit", "worst_ns", "clock_worst_ns", "clock_fmax_mhz", "near_endpoints", "endpoints",
           "startpoint", "endpoint"]
NEAR = 0.10

# nextpnr's report and the delay file hold the same whole-picosecond delays, and their sums agreed to
# within 0.001 ps on the probe and on variant N, so a picosecond apart is already another path
TOLERANCE_NS = 0.001

Endpoint = collections.namedtuple("Endpoint", "delay pin start")


def topological_order(edges):
    pending = collections.Counter()
    for sinks in edges.values():
        for sink, _, _ in sinks:
            pending[sink] += 1
    ready = [pin for pin in edges if not pending[pin]]
    order = []
    while ready:
        pin = ready.pop()
        order.append(pin)
        for sink, _, _ in edges.get(pin, ()):
            pending[sink] -= 1
            if not pending[sink]:
                ready.append(sink)
    left = {pin for pin, count in pending.items() if count}
    if left:
        cycle = " -> ".join(describe(pin) for pin in loop(edges, left))
        raise SdfError(f"combinational loop: {cycle}, with {len(left)} pins on or behind loops")
    return order


def loop(edges, left):
    # drop the pins that only hang below a loop, then walk the rest until a pin repeats
    inside = set(left)
    while True:
        ends = {pin for pin in inside if not any(sink in inside for sink, _, _ in edges.get(pin, ()))}
        if not ends:
            break
        inside -= ends
    pin = min(inside)
    seen = {}
    path = []
    while pin not in seen:
        seen[pin] = len(path)
        path.append(pin)
        pin = next(sink for sink, _, _ in edges.get(pin, ()) if sink in inside)
    return path[seen[pin]:] + [pin]


def describe(pin):
    return f"{pin[0]}/{pin[1]}"


def arrivals(delays, order):
    # latest arrival and its startpoint at every pin, separately for each launching clock net
    launched = collections.defaultdict(dict)
    for clock_pin, output, _, delay in delays.launches:
        source = delays.clock_source.get(clock_pin)
        if source is None:
            continue
        if delay > launched[source].get(output, (float("-inf"),))[0]:
            launched[source][output] = (delay, output)
    result = {}
    for source, arrival in launched.items():
        for pin in order:
            here = arrival.get(pin)
            if here is None:
                continue
            for sink, _, delay in delays.edges.get(pin, ()):
                total = here[0] + delay
                if total > arrival.get(sink, (float("-inf"),))[0]:
                    arrival[sink] = (total, here[1])
        result[source] = arrival
    return result


def endpoints(path):
    delays = read(path)
    if not delays.checks:
        raise SdfError(f"{path} has no setup and hold checks")
    latest = arrivals(delays, topological_order(delays.edges))

    # the worst input of every capturing cell
    found = collections.defaultdict(dict)
    for data_pin, clock_pin, edge, setup, _ in delays.checks:
        source = delays.clock_source.get(clock_pin)
        here = latest.get(source, {}).get(data_pin)
        if here is None:
            continue
        if edge != "posedge":
            raise SdfError(f"{describe(data_pin)} captures on the falling edge, and the delay file gives no launch edge")
        cell = data_pin[0]
        entry = Endpoint(here[0] + setup, data_pin, here[1])
        if entry.delay > found[source].get(cell, Endpoint(float("-inf"), None, None)).delay:
            found[source][cell] = entry
    return found


def unit_of(cell, depth):
    levels = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", cell)
    return ".".join(levels[:min(depth, len(levels) - 1)]) or "<top>"


def summarize(found, depth):
    # per clock: worst endpoint, units by worst path, endpoints by delay
    clocks = {}
    for source, cells in found.items():
        ranked = sorted(cells.values(), key=lambda entry: -entry.delay)
        worst = ranked[0].delay
        units = {}
        for entry in ranked:
            unit = units.setdefault(unit_of(entry.pin[0], depth), {"worst": entry, "near": 0, "endpoints": 0})
            unit["endpoints"] += 1
            if entry.delay >= (1 - NEAR) * worst:
                unit["near"] += 1
        clocks[source] = (worst, units, ranked)
    return clocks


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)


def report(args):
    found = endpoints(args.sdf)
    names = clock_names(args.clocks) if args.clocks else {}
    timed = timed_clocks(args.timed) if args.timed else []
    if not found:
        raise SdfError("no register path was timed")
    clocks = {names.get(source, describe(source)): value for source, value in summarize(found, args.depth).items()}

    rows = []
    for clock, (worst, units, ranked) in sorted(clocks.items(), key=lambda item: -item[1][0]):
        print(f"setup: {clock:24s} worst {worst / 1000:7.3f} ns ({1e6 / worst:7.2f} MHz), {len(ranked)} endpoints")
        for unit, figures in sorted(units.items(), key=lambda item: -item[1]["worst"].delay):
            entry = figures["worst"]
            rows.append([clock, unit, f"{entry.delay / 1000:.3f}", f"{worst / 1000:.3f}", f"{1e6 / worst:.2f}",
                         figures["near"], figures["endpoints"], entry.start[0], describe(entry.pin)])
            if entry.delay >= (1 - args.within / 100) * worst:
                print(f"  unit {unit:40s} {entry.delay / 1000:7.3f} ns, {figures['near']:5d} of {figures['endpoints']:6d} "
                      f"endpoints within {NEAR:.0%}, {entry.start[0]} -> {describe(entry.pin)}")
        for entry in ranked[:args.top]:
            print(f"  path {entry.delay / 1000:7.3f} ns  {entry.start[0]} -> {describe(entry.pin)}")
    if args.out:
        write_csv(args.out, rows)

    failures = []
    missing = [clock for clock in timed if clock not in clocks]
    if missing:
        failures.append(f"{len(missing)} timed clocks have no setup result: {', '.join(missing)}")
    if args.report:
        failures += against_nextpnr(args.report, {clock: value[0] for clock, value in clocks.items()})
    for failure in failures:
        print(f"setup: error: {failure}", file=sys.stderr)
    return 1 if failures else 0


def against_nextpnr(path, worst):
    # nextpnr's critical path of each clock against the worst path found here
    with open(path) as handle:
        paths = reports.section(json.load(handle), "critical_paths")
    failures = []
    compared = 0
    for entry in paths:
        start, end = reports.section(entry, "from"), reports.section(entry, "to")
        clock = reports.clock_of(start)
        if clock is None or clock != reports.clock_of(end):
            continue
        total, _, first, last = reports.path_figures(start, end, reports.section(entry, "path"))
        compared += 1
        if clock not in worst:
            failures.append(f"clock {clock}: nextpnr's critical path {total:.3f} ns ({first} -> {last}) has no path here")
            continue
        mine = worst[clock] / 1000
        if abs(mine - total) > TOLERANCE_NS:
            failures.append(f"clock {clock}: worst path {mine:.3f} ns here, nextpnr's critical path {total:.3f} ns "
                            f"({first} -> {last})")
        else:
            print(f"setup: {clock:24s} matches nextpnr's critical path, {mine:.3f} ns against {total:.3f} ns")
    if not compared:
        failures.append(f"{path} has no critical path within one clock")
    return failures


def read_units(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or list(rows[0]) != COLUMNS:
        raise SdfError(f"{path} is not a unit table of this script")
    return {(row["clock"], row["unit"]): row for row in rows}


def compare(before_path, after_path):
    before, after = read_units(before_path), read_units(after_path)
    for clock in sorted({key[0] for key in before} | {key[0] for key in after}):
        first = next((row for key, row in before.items() if key[0] == clock), None)
        second = next((row for key, row in after.items() if key[0] == clock), None)
        figures = [f"{row['clock_worst_ns']} ns ({row['clock_fmax_mhz']} MHz)" if row else "absent" for row in (first, second)]
        print(f"{clock}: worst {figures[0]} in A, {figures[1]} in B")

        lines = []
        for unit in {key[1] for key in before if key[0] == clock} | {key[1] for key in after if key[0] == clock}:
            old, new = before.get((clock, unit)), after.get((clock, unit))
            if old and new:
                change = float(new["worst_ns"]) - float(old["worst_ns"])
                lines.append((-change, f"  {unit:40s} {old['worst_ns']:>8s} {new['worst_ns']:>8s} {change:+8.3f}  "
                                       f"{new['startpoint']} -> {new['endpoint']}"))
            else:
                row, side = (old, "A") if old else (new, "B")
                lines.append((float("inf"), f"  {unit:40s} {row['worst_ns'] if old else '':>8s} "
                                            f"{row['worst_ns'] if new else '':>8s} {'':>8s}  only in {side}"))
        print(f"  {'unit':40s} {'A ns':>8s} {'B ns':>8s} {'change':>8s}  worst path in B")
        for _, line in sorted(lines):
            print(line)


def main():
    parser = argparse.ArgumentParser(description="worst setup path per clock and unit from a nextpnr SDF file")
    parser.add_argument("sdf", nargs="?")
    parser.add_argument("--clocks", help="net, driver, port table of the clock nets, to name the clocks")
    parser.add_argument("--timed", help="clock table whose timed clocks must each have a result")
    parser.add_argument("--report", help="nextpnr report whose critical path of each clock must match")
    parser.add_argument("--out", help="csv with one row per clock and unit")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--top", type=int, default=20, help="worst endpoints listed per clock")
    parser.add_argument("--within", type=float, default=100.0, help="list units within this percentage of the clock's worst")
    parser.add_argument("--compare", nargs=2, metavar=("A", "B"), help="two csv outputs to compare, unit by unit")
    args = parser.parse_args()
    if bool(args.sdf) == bool(args.compare):
        parser.error("give either a delay file or --compare with two tables")
    if args.depth < 1:
        parser.error("--depth must be at least 1")
    try:
        if args.compare:
            compare(*args.compare)
            return 0
        return report(args)
    except (OSError, ValueError, KeyError, SdfError, reports.ReportError) as failure:
        print(f"setup: error: {failure}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
