import csv
import fnmatch
import os
import subprocess

COLUMNS = ["id", "file", "line", "original", "operator", "mutated", "check", "status", "note"]
STATUSES = ("active", "equivalent", "gone", "no-build")
SETTINGS_PREFIXES = ("constraints/", "flow/")

HERE = os.path.dirname(os.path.abspath(__file__))
TABLE = os.path.join(HERE, "table.csv")
ELIGIBLE = os.path.join(HERE, "eligible.csv")
CHECKS = os.path.join(HERE, "checks.json")


class TableError(Exception):
    pass


def read_table(path):
    if not os.path.exists(path):
        raise TableError(f"{path}: no mutation table")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise TableError(f"{path}: header is {header}, expected {COLUMNS}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["status"] not in STATUSES:
                raise TableError(f"{path}:{number}: unknown status '{row['status']}'")
            if not row["line"].isdigit():
                raise TableError(f"{path}:{number}: line '{row['line']}' is not a number")
            rows.append(row)
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise TableError(f"{path}: repeated row id")
    return rows


def write_table(path, rows):
    temporary = path + ".tmp"
    with open(temporary, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row[column] for column in COLUMNS])
    os.replace(temporary, path)


def next_id(rows):
    numbers = [int(row["id"][1:]) for row in rows if row["id"][1:].isdigit()]
    return f"M{(max(numbers) + 1 if numbers else 1):03d}"


def read_eligible(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["pattern", "group", "check"]:
            raise TableError(f"{path}: header is {reader.fieldnames}, expected pattern,group,check")
        return [row for row in reader if row["pattern"] and not row["pattern"].startswith("#")]


def eligible_files(root, entries, tracked):
    """(file, group, check) for every tracked file that an entry names, first entry winning."""
    chosen = {}
    for entry in entries:
        for name in sorted(tracked):
            if name not in chosen and fnmatch.fnmatchcase(name, entry["pattern"]):
                if os.path.isfile(os.path.join(root, name)):
                    chosen[name] = (entry["group"], entry["check"])
    return [(name, group, check) for name, (group, check) in sorted(chosen.items())]


def locate(lines, original, number):
    """Index of the line whose text matches, nearest the recorded line number, or -1."""
    wanted = original.strip()
    matches = [index for index, line in enumerate(lines) if line.strip() == wanted]
    if not wanted or not matches:
        return -1
    return min(matches, key=lambda index: (abs(index + 1 - number), index))


def is_settings(row):
    return row["file"].startswith(SETTINGS_PREFIXES)


def repository_files(root):
    try:
        listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                                 cwd=root, check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as failure:
        raise TableError(f"cannot list the files of {root}: {failure}")
    return [name for name in listing.split("\0") if name and not name.startswith("build/")]
