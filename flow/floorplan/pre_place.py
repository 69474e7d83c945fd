# run by nextpnr before placement: binds the locked shell cells, then puts every other logic cell in its region
# environment: FLOORPLAN_DIR, FLOORPLAN_ASSIGNMENT (from classify.py), FLOORPLAN_LOCK (optional placement file)
import collections
import os
import sys

sys.path.insert(0, os.environ["FLOORPLAN_DIR"])

import floorplan  # noqa: E402
import hooks  # noqa: E402


def apply_lock(context, names, resolved, path):
    lock = hooks.read_lock(path)
    by_key = {}
    for name, cell in context.cells:
        by_key[names[str(name)]] = cell
    shell = {names[name] for name, (_, part) in resolved.items() if part == "shell"}
    missing = sorted(key for key in lock if key not in by_key)
    unmatched = sorted(key for key in shell if key not in lock)
    problems = []
    if missing:
        problems.append(f"{len(missing)} locked cells are not in this netlist, first {missing[:5]}")
    if unmatched:
        problems.append(f"{len(unmatched)} shell cells have no locked placement, first {unmatched[:5]}")
    bound = 0
    already = 0
    for key, (kind, bel) in sorted(lock.items()):
        cell = by_key.get(key)
        if cell is None:
            continue
        if str(cell.type) != kind:
            problems.append(f"{key} is a {cell.type} here and a {kind} in the lock")
            continue
        if cell.bel is not None and str(cell.bel) == bel:
            already += 1
            continue
        if cell.bel is not None:
            problems.append(f"{key} is already at {cell.bel}, the lock puts it at {bel}")
            continue
        if not context.checkBelAvail(bel):
            problems.append(f"bel {bel} of {key} is taken")
            continue
        context.bindBel(bel, cell, STRENGTH_USER)  # noqa: F821
        bound += 1
    if problems:
        for problem in problems[:20]:
            print(f"floorplan: error: {problem}")
        raise hooks.FloorplanError(f"the shell lock {path} does not fit this netlist ({len(problems)} problems); "
                                   "regenerate it with 'make shell-lock' if the shell changed")
    print(f"floorplan: shell lock bound {bound} cells, {already} were already placed")
    return {bel for _, bel in lock.values()}


def main(context):
    table = hooks.read_assignment(os.environ["FLOORPLAN_ASSIGNMENT"])
    names = hooks.canonical_names(context)
    resolved = hooks.resolve(context, table, names)
    moved = hooks.unify_clusters(context, resolved)
    print(f"floorplan: {moved} cells moved to the region of their carry chain or LUT")

    # cells the table does not cover must be the packer's own; its constant drivers go outside too,
    # because a cell without a region that shares the die with the outside region hangs the annealer
    strays = []
    for name, cell in context.cells:
        name = str(name)
        if name in hooks.CONSTANT_DRIVERS:
            resolved[name] = ("outside", "top")
        elif str(cell.type) in hooks.LOGIC_BELS and name not in resolved:
            strays.append(name)
    if strays:
        raise hooks.FloorplanError(f"{len(strays)} logic cells are not in the assignment, first {strays[:5]}")

    lock_path = os.environ.get("FLOORPLAN_LOCK", "")
    locked_bels = apply_lock(context, names, resolved, lock_path) if lock_path else set()

    # processor copies of the stores on their block RAM in the store row
    bels = hooks.bel_table(context)
    ebr = {}
    for bel, x, y, kind in bels:
        if kind == "DP16KD" and y == floorplan.STORE_ROW:
            ebr[x] = bel
    sites = floorplan.store_sites()
    pinned = 0
    for name, cell in context.cells:
        name = str(name)
        region = resolved.get(name, ("", ""))[0]
        if str(cell.type) != "DP16KD" or not region.startswith("store"):
            continue
        site = ebr[sites[int(region[len("store"):])]]
        if cell.bel is not None:
            if str(cell.bel) != str(site):
                raise hooks.FloorplanError(f"store RAM {name} is locked at {cell.bel}, its site is {site}")
            continue
        if not context.checkBelAvail(site):
            raise hooks.FloorplanError(f"block RAM {site} for {name} is taken")
        context.bindBel(site, cell, STRENGTH_USER)  # noqa: F821
        pinned += 1
    print(f"floorplan: {pinned} store RAMs placed in row {floorplan.STORE_ROW}")

    # regions; the shell and the top level keep out of the core rectangle
    for region, rectangle in floorplan.regions().items():
        context.createRectangularRegion(region, *rectangle)
    context.createRectangularRegion("top", *floorplan.TOP_BAND)
    context.createRectangularRegion("outside", 0, 0, -1, -1)
    for bel, x, y, kind in bels:
        if not floorplan.inside(floorplan.CORE, x, y):
            context.addBelToRegion("outside", bel)

    demand = collections.defaultdict(collections.Counter)
    constrained = 0
    for name, cell in context.cells:
        name = str(name)
        if name not in resolved or cell.bel is not None:
            continue
        region, _ = resolved[name]
        context.constrainCellToRegion(name, region)
        demand[region][str(cell.type)] += 1
        constrained += 1

    # nextpnr's map iterators work in plain loops only, not in comprehensions
    bound = set()
    for _, cell in context.cells:
        if cell.bel is not None:
            bound.add(str(cell.bel))
    hooks.write_assignment("regions.csv", resolved)
    lines, failures = hooks.capacity_report([(str(bel), x, y, kind) for bel, x, y, kind in bels], demand, bound)
    with open("floorplan.txt", "w") as handle:
        handle.write(f"constrained {constrained} cells, locked {len(locked_bels)} bels\n")
        handle.write("\n".join(lines) + "\n")
        for failure in failures:
            handle.write(f"error: {failure}\n")
    print(f"floorplan: {constrained} cells constrained to {len(demand)} regions, report in floorplan.txt")
    if failures:
        for failure in failures[:20]:
            print(f"floorplan: error: {failure}")
        raise hooks.FloorplanError(f"{len(failures)} regions are over their fill limit, see floorplan.txt")


main(ctx)  # noqa: F821
