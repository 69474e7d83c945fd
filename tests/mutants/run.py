#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from operators import apply_row  # noqa: E402
from mutation_table import (CHECKS, TABLE, TableError, is_settings, locate, read_table,  # noqa: E402
                            repository_files, write_table)

MINIMUM_ACTIVE = 3


def load_checks(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)
    except (OSError, json.JSONDecodeError) as failure:
        raise TableError(f"check list {path}: {failure}")
    for name, check in checks.items():
        if not isinstance(check, dict) or not check.get("test") or not isinstance(check.get("timeout"), (int, float)):
            raise TableError(f"check {name}: needs a test command and a timeout in seconds")
        unknown = set(check) - {"build", "test", "timeout", "no_build_pattern"}
        if unknown:
            raise TableError(f"check {name}: unknown keys {', '.join(sorted(unknown))}")
        if check.get("no_build_pattern"):
            try:
                re.compile(check["no_build_pattern"])
            except re.error as failure:
                raise TableError(f"check {name}: bad no_build_pattern: {failure}")
    return checks


def read_lines(path):
    with open(path, newline="") as handle:
        return handle.read().splitlines(keepends=True)


def copy_tree(root, files, destination):
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    for name in files:
        source = os.path.join(root, name)
        target = os.path.join(destination, name)
        if not os.path.lexists(source):
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        elif os.path.isfile(source):
            shutil.copy2(source, target)


def run_command(command, directory, timeout, log):
    # every copy builds into its own folder, whatever BUILD the caller has set
    environment = dict(os.environ, TMPDIR="/tmp", PYTHONDONTWRITEBYTECODE="1", BUILD=os.path.join(directory, "build"))
    log.write(f"$ {command}\n")
    log.flush()
    process = subprocess.Popen(["bash", "-c", command], cwd=directory, stdout=log, stderr=subprocess.STDOUT,
                               env=environment, start_new_session=True)
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        log.write(f"\n-- timed out after {timeout} s\n")
        return "timeout"
    log.write(f"\n-- exit {code}\n")
    return "passed" if code == 0 else "failed"


def expand(command, row):
    if row is None:
        return command
    module = os.path.splitext(os.path.basename(row["file"]))[0]
    return command.replace("{file}", row["file"]).replace("{module}", module)


def run_check(check, directory, log_path, row=None, original=None):
    """Outcome of one check in one copy: build-failed, build-broken, failed, passed or timeout."""
    started = time.monotonic()
    with open(log_path, "w") as log:
        build = check.get("build")
        if build and row is not None:
            outcome = run_command(expand(build, row), directory, check["timeout"], log)
            if outcome == "timeout":
                return "timeout", time.monotonic() - started
            if outcome == "failed":
                # the same build on the unmutated file tells a mutant that does not build from a broken build
                target = os.path.join(directory, row["file"])
                with open(target, newline="") as handle:
                    mutated = handle.read()
                with open(target, "w", newline="") as handle:
                    handle.write(original)
                log.write("\n-- build again on the unmutated file\n")
                again = run_command(expand(build, row), directory, check["timeout"], log)
                with open(target, "w", newline="") as handle:
                    handle.write(mutated)
                return ("build-failed" if again == "passed" else "build-broken"), time.monotonic() - started
        remaining = max(1.0, check["timeout"] - (time.monotonic() - started))
        outcome = run_command(check["test"], directory, remaining, log)
    if outcome == "failed" and check.get("no_build_pattern"):
        with open(log_path, errors="replace") as log:
            if re.search(check["no_build_pattern"], log.read(), re.MULTILINE):
                return "build-failed", time.monotonic() - started
    return outcome, time.monotonic() - started


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="run every active row of the mutation table and expect its check to fail")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(here)))
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--checks", default=CHECKS)
    parser.add_argument("--work", help="scratch folder, build/mutants of the root by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="comma-separated row ids; the set rules are then not judged")
    parser.add_argument("--no-update", action="store_true", help="leave gone and no-build rows unmarked in the table")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    work = os.path.abspath(args.work or os.path.join(root, "build", "mutants"))
    jobs = max(1, min(args.jobs, 4))
    started = time.monotonic()
    failures = []

    try:
        rows = read_table(args.table)
        checks = load_checks(args.checks)
        files = repository_files(root)
    except TableError as failure:
        print(f"mutants: error: {failure}", file=sys.stderr)
        print("0 passed, 1 failed")
        return 1

    only = {identifier for identifier in args.only.split(",") if identifier}
    unknown = only - {row["id"] for row in rows}
    if unknown:
        print(f"mutants: error: no rows {', '.join(sorted(unknown))}", file=sys.stderr)
        print("0 passed, 1 failed")
        return 1

    # locate every active line
    results = {}
    planned = []
    changed = False
    for row in rows:
        if row["status"] != "active" or (only and row["id"] not in only):
            continue
        path = os.path.join(root, row["file"])
        index = -1
        if row["file"] in files and os.path.isfile(path):
            lines = read_lines(path)
            index = locate(lines, row["original"], int(row["line"]))
        if index < 0:
            results[row["id"]] = ("gone", 0.0, "")
            if not args.no_update:
                row["status"] = "gone"
                row["note"] = f"line text no longer in {row['file']}"
                changed = True
            continue
        if row["check"] not in checks:
            results[row["id"]] = ("unknown-check", 0.0, "")
            continue
        planned.append((row, lines, index))

    # copies
    os.makedirs(work, exist_ok=True)
    baselines = sorted({row["check"] for row, _, _ in planned})
    tasks = []
    for check in baselines:
        directory = os.path.join(work, f"baseline-{check}")
        copy_tree(root, files, directory)
        tasks.append(("baseline", check, directory, os.path.join(directory, "check.log"), None, None))
    for row, lines, index in planned:
        directory = os.path.join(work, row["id"])
        copy_tree(root, files, directory)
        mutated = apply_row(lines, index, row["mutated"])
        target = os.path.join(directory, row["file"])
        with open(target, "w", newline="") as handle:
            handle.write("".join(mutated))
        if read_lines(target) == lines:
            results[row["id"]] = ("not-applied", 0.0, "")
            continue
        tasks.append(("mutant", row["id"], directory, os.path.join(directory, "mutant.log"), row, "".join(lines)))

    # checks in parallel
    row_check = {row["id"]: row["check"] for row, _, _ in planned}
    baseline_results = {}
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for kind, name, directory, log, row, original in tasks:
            check = checks[name if kind == "baseline" else row_check[name]]
            futures[pool.submit(run_check, check, directory, log, row, original)] = (kind, name, log)
        print(f"running {len(tasks)} checks, {jobs} at once", flush=True)
        for future in as_completed(futures):
            kind, name, log = futures[future]
            try:
                outcome, seconds = future.result()
            except OSError as failure:
                outcome, seconds = f"error {failure}", 0.0
            print(f"  finished {kind} {name}: {outcome} after {seconds:.0f} s", flush=True)
            if kind == "baseline":
                baseline_results[name] = (outcome, seconds, log)
            else:
                results[name] = (outcome, seconds, log)

    # baselines
    print("baseline (unchanged copy, every check must pass)")
    for check in baselines:
        outcome, seconds, log = baseline_results[check]
        print(f"  {check:<12} {outcome:<12} {seconds:6.1f} s   {os.path.relpath(log, root)}")
        if outcome != "passed":
            failures.append(f"baseline of {check} {outcome}")

    # rows
    print("rows")
    passed = 0
    for row in rows:
        if row["id"] not in results:
            continue
        outcome, seconds, log = results[row["id"]]
        baseline = baseline_results.get(row["check"], ("passed",))[0]
        where = f"{row['file']}:{row['line']}"
        if outcome == "gone":
            verdict = "gone"
        elif outcome == "unknown-check":
            verdict = "FAILED (unknown check)"
            failures.append(f"{row['id']} names unknown check {row['check']}")
        elif outcome == "not-applied":
            verdict = "FAILED (mutation left the file unchanged)"
            failures.append(f"{row['id']} could not be applied")
        elif baseline != "passed":
            verdict = "FAILED (baseline fails)"
            failures.append(f"{row['id']} not judged, its check fails unmutated")
        elif outcome == "build-failed":
            verdict = "no-build"
            if not args.no_update:
                row["status"] = "no-build"
                row["note"] = f"build step of {row['check']} fails on the mutated copy"
                changed = True
        elif outcome == "build-broken":
            verdict = "FAILED (build fails unmutated)"
            failures.append(f"{row['id']} not judged, the build step of {row['check']} fails unmutated")
        elif outcome == "failed":
            verdict = "caught"
            passed += 1
        elif outcome == "passed":
            verdict = "NOT CAUGHT"
            failures.append(f"{row['id']} not caught by {row['check']}")
        else:
            verdict = f"FAILED ({outcome})"
            failures.append(f"{row['id']} check {outcome}")
        detail = f"   {os.path.relpath(log, root)}" if log and verdict != "caught" else ""
        print(f"  {row['id']:<5} {verdict:<12} {where:<40} {row['operator']:<16} {row['check']:<12} {seconds:6.1f} s{detail}")

    if changed:
        write_table(args.table, rows)
        print(f"table updated: {os.path.relpath(args.table, root)}")

    # set rules
    counts = {status: sum(row["status"] == status for row in rows) for status in ("active", "equivalent", "gone", "no-build")}
    print("table: " + ", ".join(f"{counts[status]} {status}" for status in counts))
    if only:
        print("set rules not judged, only some rows were run")
    else:
        active = [row for row in rows if row["status"] == "active"]
        if len(active) < MINIMUM_ACTIVE:
            failures.append(f"{len(active)} active rows, at least {MINIMUM_ACTIVE} are required")
        if not any(is_settings(row) for row in active):
            failures.append("no active row in constraints or flow settings")

    for failure in failures:
        print(f"failed: {failure}")
    print(f"elapsed {time.monotonic() - started:.0f} s")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
