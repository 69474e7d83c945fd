import csv
import json
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from mutation_table import COLUMNS, read_table  # noqa: E402

LOGIC = "module logic_cell;\n  assign hit = a < b;\n  assign sum = a + b;\nendmodule\n"
CLOCKS = "clock,kind,mhz,source\ncore_clk,net,93.75,core PLL\n"

CHECKS = {
    "see-logic": {"build": "! grep -q BROKEN {file} && test {module} = logic",
                  "test": "grep -q 'hit = a < b' src/logic.sv && grep -q 'sum = a + b' src/logic.sv", "timeout": 20},
    "see-clocks": {"test": "grep -q '^core_clk,net,93.75,' constraints/clocks.csv", "timeout": 20},
    "blind": {"test": "true", "timeout": 20},
    "unbuildable": {"build": "false", "test": "true", "timeout": 20},
    "broken": {"test": "false", "timeout": 20},
    "slow": {"test": "sleep 30", "timeout": 1},
    "see-logic-built": {"test": "if grep -q BROKEN src/logic.sv; then echo 'FAIL build'; exit 1; fi; "
                                "grep -q 'sum = a + b' src/logic.sv",
                        "no_build_pattern": "^FAIL build", "timeout": 20},
}


def row(identifier, file, line, original, operator, mutated, check, status="active"):
    return {"id": identifier, "file": file, "line": str(line), "original": original, "operator": operator,
            "mutated": mutated, "check": check, "status": status, "note": ""}


HIT = row("M001", "src/logic.sv", 2, "  assign hit = a < b;", "lt-to-le", "  assign hit = a <= b;", "see-logic")
SUM = row("M002", "src/logic.sv", 3, "  assign sum = a + b;", "add-to-sub", "  assign sum = a - b;", "see-logic")
CLOCK = row("M003", "constraints/clocks.csv", 2, "core_clk,net,93.75,core PLL", "clock-frequency",
            "core_clk,net,46.875,core PLL", "see-clocks")


@pytest.fixture
def repository(tmp_path):
    root = tmp_path / "repo"
    (root / "src").mkdir(parents=True)
    (root / "constraints").mkdir()
    (root / "src" / "logic.sv").write_text(LOGIC)
    (root / "constraints" / "clocks.csv").write_text(CLOCKS)
    subprocess.run(["git", "init", "-q"], cwd=root, check=True)
    (tmp_path / "checks.json").write_text(json.dumps(CHECKS))
    return tmp_path


def run(tmp_path, rows, *extra):
    table = tmp_path / "table.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for entry in rows:
            writer.writerow([entry[column] for column in COLUMNS])
    result = subprocess.run([sys.executable, os.path.join(HERE, "run.py"), "--root", str(tmp_path / "repo"),
                             "--table", str(table), "--checks", str(tmp_path / "checks.json"),
                             "--work", str(tmp_path / "work"), "--jobs", "2", *extra],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr, read_table(str(table))


def test_all_caught_passes(repository):
    code, output, _ = run(repository, [HIT, SUM, CLOCK])
    assert code == 0, output
    assert output.strip().endswith("3 passed, 0 failed")
    assert output.count(" caught ") == 3


def test_blind_check_fails(repository):
    blind = dict(SUM, check="blind")
    code, output, _ = run(repository, [HIT, blind, CLOCK])
    assert code == 1
    assert "M002  NOT CAUGHT" in output
    assert output.strip().endswith("2 passed, 1 failed")


def test_gone_row_is_marked_and_leaves_too_few(repository):
    gone = dict(SUM, original="  assign sum = a + c;", mutated="  assign sum = a - c;")
    code, output, table = run(repository, [HIT, gone, CLOCK])
    assert code == 1
    assert "M002  gone" in output
    assert [entry["status"] for entry in table] == ["active", "gone", "active"]
    assert "2 active rows, at least 3 are required" in output


def test_line_found_after_moving(repository):
    (repository / "repo" / "src" / "logic.sv").write_text("// moved\n\n" + LOGIC)
    code, output, _ = run(repository, [HIT, SUM, CLOCK])
    assert code == 0, output


def test_no_build_row_is_marked(repository):
    broken = dict(SUM, mutated="  assign sum = a - b; BROKEN")
    code, output, table = run(repository, [HIT, broken, CLOCK])
    assert "M002  no-build" in output
    assert table[1]["status"] == "no-build"
    assert code == 1


def test_failing_baseline_fails(repository):
    code, output, _ = run(repository, [HIT, SUM, dict(CLOCK, check="broken")])
    assert code == 1
    assert "baseline fails" in output


def test_settings_row_required(repository):
    third = row("M003", "src/logic.sv", 1, "module logic_cell;", "const-inc", "module logic_cell2;", "see-logic")
    third["mutated"] = "module logic_cell; // changed"
    code, output, _ = run(repository, [HIT, SUM, third])
    assert code == 1
    assert "no active row in constraints or flow settings" in output


def test_timeout_is_a_failure(repository):
    code, output, _ = run(repository, [HIT, SUM, dict(CLOCK, check="slow")])
    assert code == 1
    assert "timeout" in output


def test_equivalent_rows_stay_and_do_not_count(repository):
    equivalent = dict(SUM, id="M004", status="equivalent")
    equivalent["note"] = "shown equal"
    code, output, table = run(repository, [HIT, SUM, CLOCK, equivalent])
    assert code == 0, output
    assert table[3]["status"] == "equivalent"
    assert "1 equivalent" in output


def test_draw_is_deterministic_and_appends(tmp_path):
    root = tmp_path / "repo"
    (root / "rtl").mkdir(parents=True)
    (root / "rtl" / "cell.sv").write_text(
        "module cell;\n  assign a = b < c;\n  assign d = e + f;\n  assign g = h ? i : j;\n  assign k = m == 4'd3;\nendmodule\n")
    subprocess.run(["git", "init", "-q"], cwd=root, check=True)
    eligible = tmp_path / "eligible.csv"
    eligible.write_text("pattern,group,check\nrtl/*.sv,rtl,see-logic\n")

    tables = []
    for name in ("first.csv", "second.csv"):
        table = tmp_path / name
        table.write_text(",".join(COLUMNS) + "\n")
        command = [sys.executable, os.path.join(HERE, "draw.py"), "--root", str(root), "--table", str(table),
                   "--eligible", str(eligible), "draw", "--count", "3", "--seed", "7"]
        subprocess.run(command, check=True, capture_output=True)
        tables.append(read_table(str(table)))
    assert tables[0] == tables[1]
    assert [entry["id"] for entry in tables[0]] == ["M001", "M002", "M003"]
    assert len({(entry["original"], entry["mutated"]) for entry in tables[0]}) == 3

    subprocess.run(command[:-5] + ["draw", "--count", "2", "--seed", "7"], check=True, capture_output=True)
    grown = read_table(str(tmp_path / "second.csv"))
    assert grown[:3] == tables[1]
    assert len(grown) == 5
    assert len({(entry["original"], entry["mutated"]) for entry in grown}) == 5

    marking = [sys.executable, os.path.join(HERE, "draw.py"), "--table", str(tmp_path / "second.csv"), "equivalent"]
    assert subprocess.run(marking + ["M002", " "], capture_output=True).returncode == 1
    assert subprocess.run(marking + ["M002", "same output"], capture_output=True).returncode == 0
    assert read_table(str(tmp_path / "second.csv"))[1]["status"] == "equivalent"


def test_no_build_pattern(repository):
    broken = dict(SUM, mutated="  assign sum = a - b; BROKEN", check="see-logic-built")
    caught = dict(SUM, id="M004", check="see-logic-built")
    code, output, table = run(repository, [HIT, broken, CLOCK, caught])
    assert "M002  no-build" in output
    assert "M004  caught" in output
    assert [entry["status"] for entry in table] == ["active", "no-build", "active", "active"]
    assert code == 0, output


def test_build_that_fails_unmutated_is_a_failure(repository):
    code, output, table = run(repository, [HIT, dict(SUM, check="unbuildable"), CLOCK])
    assert "M002  FAILED (build fails unmutated)" in output
    assert table[1]["status"] == "active"
    assert code == 1
