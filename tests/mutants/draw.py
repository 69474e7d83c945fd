#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from operators import OPERATORS, OperatorError, Source  # noqa: E402
from mutation_table import (ELIGIBLE, TABLE, TableError, eligible_files, next_id,  # noqa: E402
                            read_eligible, read_table, repository_files, write_table)


def read_lines(path):
    with open(path, newline="") as handle:
        return handle.read().splitlines(keepends=True)


def mutation_sites(root, name):
    lines = read_lines(os.path.join(root, name))
    source = Source(name, lines)
    if source.kind is None:
        raise TableError(f"{name}: no operator handles this kind of file")
    found = []
    for index in range(len(lines)):
        applicable = []
        for operator in OPERATORS.values():
            sites = operator.sites(source, index)
            if sites:
                applicable.append((operator.name, sites))
        if applicable:
            found.append((index, applicable))
    return lines, found


def draw(root, table_path, eligible_path, count, seed, groups):
    rows = read_table(table_path)
    entries = read_eligible(eligible_path)
    candidates = [entry for entry in eligible_files(root, entries, repository_files(root))
                  if not groups or entry[1] in groups]
    if not candidates:
        raise TableError(f"no eligible file in group {','.join(groups) or 'any'}")

    generator = random.Random(f"mutants:{seed}")
    cache = {}
    taken = {(row["file"], row["original"].strip(), row["mutated"].strip()) for row in rows}
    added = []
    for _ in range(count):
        files = list(candidates)
        row = None
        attempts = 0
        while files and row is None and attempts < 1000:
            attempts += 1
            name, group, check = generator.choice(files)
            if name not in cache:
                cache[name] = mutation_sites(root, name)
            lines, found = cache[name]
            if not found:
                files.remove((name, group, check))
                continue
            index, applicable = generator.choice(found)
            operator, sites = generator.choice(applicable)
            mutated = generator.choice(sites)
            original = lines[index].rstrip("\r\n")
            if (name, original.strip(), mutated.strip()) in taken:
                continue
            taken.add((name, original.strip(), mutated.strip()))
            row = {"id": next_id(rows), "file": name, "line": str(index + 1), "original": original,
                   "operator": operator, "mutated": mutated, "check": check, "status": "active", "note": ""}
        if row is None:
            raise TableError("no new mutation left to draw in the eligible files")
        rows.append(row)
        added.append(row)

    write_table(table_path, rows)
    return added


def mark(table_path, identifier, reason):
    rows = read_table(table_path)
    for row in rows:
        if row["id"] == identifier:
            if row["status"] != "active":
                raise TableError(f"{identifier} is already {row['status']}")
            if not reason.strip():
                raise TableError("an equivalent mutant needs its reason")
            row["status"] = "equivalent"
            row["note"] = reason.strip()
            write_table(table_path, rows)
            return row
    raise TableError(f"no row {identifier}")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="draw planted faults into the mutation table")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(here)))
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--eligible", default=ELIGIBLE)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="append new rows")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", required=True)
    drawing.add_argument("--group", default="", help="comma-separated groups of the eligible list")
    marking = commands.add_parser("equivalent", help="mark an active row as an equivalent mutant")
    marking.add_argument("id")
    marking.add_argument("reason")
    args = parser.parse_args()

    try:
        if args.command == "draw":
            if args.count < 1:
                raise TableError("count must be at least 1")
            groups = [group for group in args.group.split(",") if group]
            for row in draw(args.root, args.table, args.eligible, args.count, args.seed, groups):
                print(f"{row['id']} {row['file']}:{row['line']} {row['operator']} -> {row['check']}")
                print(f"    - {row['original'].strip()}")
                print(f"    + {row['mutated'].strip() or '(line deleted)'}")
        else:
            row = mark(args.table, args.id, args.reason)
            print(f"{row['id']} marked equivalent: {row['note']}")
    except (TableError, OperatorError, OSError) as failure:
        print(f"draw: error: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
