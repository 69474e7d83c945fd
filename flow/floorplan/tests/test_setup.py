import json

import pytest

import setup
from sdf import SdfError

ROUTES = [
    r"(INTERCONNECT \$gbuf\$clk/CLKO u_a.u_x.first/CLK (0:0:0) (0:0:0))",
    r"(INTERCONNECT \$gbuf\$clk/CLKO u_a.u_x.second/CLK (0:0:0) (0:0:0))",
    r"(INTERCONNECT \$gbuf\$clk/CLKO u_a.u_x.last\[0\]/CLK (0:0:0) (0:0:0))",
    r"(INTERCONNECT \$gbuf\$clk/CLKO u_b.near/CLK (0:0:0) (0:0:0))",
    "(INTERCONNECT u_a.u_x.first/Q u_a.u_x.gate/A (20:30:40) (20:30:40))",
    "(INTERCONNECT u_a.u_x.second/Q u_a.u_x.gate/B (SLOW_ROUTE) (SLOW_ROUTE))",
    r"(INTERCONNECT u_a.u_x.gate/F u_a.u_x.last\[0\]/DI (50:60:70) (50:60:70))",
    "(INTERCONNECT u_a.u_x.first/Q u_b.near/DI (10:10:10) (10:10:10))",
]
SETUP = "(SETUPHOLD ({}edge DI) ({} CLK) (10:15:20) (0:0:0))"


def cell(kind, instance, paths=(), checks=()):
    lines = ["  (CELL", f'    (CELLTYPE "{kind}")', f"    (INSTANCE {instance})"]
    if paths:
        lines += ["    (DELAY", "      (ABSOLUTE", *(f"        {path}" for path in paths), "      )", "    )"]
    if checks:
        lines += ["    (TIMINGCHECK", *(f"      {check}" for check in checks), "    )"]
    return lines + ["  )"]


# first and second reach last[0] through gate, and first reaches near directly
def design(extra="", edge="posedge", slow_route="500:550:600"):
    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (PROGRAM "nextpnr")', "  (DIVIDER /)", "  (TIMESCALE 1ps)"]
    lines += cell("top", "", [route.replace("SLOW_ROUTE", slow_route) for route in ROUTES] + ([extra] if extra else []))
    lines += cell("TRELLIS_FF", "u_a.u_x.first", ["(IOPATH CLK Q (300:350:400) (300:350:400))"])
    lines += cell("TRELLIS_FF", "u_a.u_x.second", ["(IOPATH CLK Q (200:250:300) (200:250:300))"])
    lines += cell("TRELLIS_COMB", "u_a.u_x.gate", ["(IOPATH A F (100:120:140) (110:130:150))", "(IOPATH B F (50:60:70) (50:60:70))"])
    lines += cell("TRELLIS_FF", r"u_a.u_x.last\[0\]", checks=[SETUP.format("pos", "posedge"), SETUP.format("neg", "posedge")])
    lines += cell("TRELLIS_FF", "u_b.near", checks=[SETUP.format("pos", edge).replace("(10:15:20)", "(30:30:30)")])
    return "\n".join(lines + [")", ""])


CLOCK = ("$gbuf$clk", "CLKO")


def write(tmp_path, extra="", edge="posedge", name="design.sdf", **options):
    path = tmp_path / name
    path.write_text(design(extra, edge, **options))
    return str(path)


def test_worst_path_takes_the_largest_delays(tmp_path):
    found = setup.endpoints(write(tmp_path))[CLOCK]
    # 300 clock to Q, 600 route, 70 logic, 70 route and a 20 setup beat the path from first
    # (400 + 40 + 150 + 70 + 20 = 680)
    last = found["u_a.u_x.last[0]"]
    assert last.delay == pytest.approx(300 + 600 + 70 + 70 + 20)
    assert last.start == ("u_a.u_x.second", "Q") and last.pin == ("u_a.u_x.last[0]", "DI")
    assert found["u_b.near"].delay == pytest.approx(400 + 10 + 30)


def test_units_and_near_endpoints(tmp_path):
    worst, units, ranked = setup.summarize(setup.endpoints(write(tmp_path)), 2)[CLOCK]
    assert worst == pytest.approx(1060)
    assert set(units) == {"u_a.u_x", "u_b"}
    assert units["u_a.u_x"]["near"] == 1 and units["u_b"]["near"] == 0
    assert [entry.pin[0] for entry in ranked] == ["u_a.u_x.last[0]", "u_b.near"]
    assert set(setup.summarize(setup.endpoints(write(tmp_path)), 1)[CLOCK][1]) == {"u_a", "u_b"}

    # near is within 10 % of the worst 1060 at 1030 ps, and not at 930 ps
    for route, count in (("600", 1), ("500", 0)):
        path = tmp_path / f"near{route}.sdf"
        path.write_text(design().replace("(10:10:10) (10:10:10)", f"({route}:{route}:{route}) ({route}:{route}:{route})"))
        assert setup.summarize(setup.endpoints(str(path)), 2)[CLOCK][1]["u_b"]["near"] == count


def test_unit_names(tmp_path):
    assert setup.unit_of("u_shell.u_shell_core.g_lane[3].u_map.gain_TRELLIS_FF_Q", 2) == "u_shell.u_shell_core"
    assert setup.unit_of("u_shell.g_lane[1.5].cell", 2) == "u_shell.g_lane[1.5]"
    assert setup.unit_of("u_eth.u_echo_buffer.memory.0.0", 3) == "u_eth.u_echo_buffer.memory"
    assert setup.unit_of("led_TRELLIS_FF_Q", 2) == "<top>"


def test_loop_fails(tmp_path):
    feedback = r"(INTERCONNECT u_a.u_x.gate/F u_a.u_x.gate/A (1:1:1) (1:1:1))"
    with pytest.raises(SdfError, match=r"loop: u_a\.u_x\.gate/A -> u_a\.u_x\.gate/F -> u_a\.u_x\.gate/A, with 3 pins"):
        setup.endpoints(write(tmp_path, feedback))


def test_unparsed_line_fails(tmp_path):
    with pytest.raises(SdfError, match=r"line 19: cannot read \(INCREMENT"):
        setup.endpoints(write(tmp_path, "(INCREMENT u_a.u_x.gate/F u_a.u_x.gate/A (1:1:1))"))


def test_falling_edge_capture_fails(tmp_path):
    with pytest.raises(SdfError, match="u_b.near/DI captures on the falling edge"):
        setup.endpoints(write(tmp_path, edge="negedge"))


def run_main(monkeypatch, *arguments):
    monkeypatch.setattr("sys.argv", ["setup.py", *map(str, arguments)])
    return setup.main()


def nextpnr_report(tmp_path, delay):
    steps = [{"delay": delay, "type": "logic", "from": {"cell": "u_a.u_x.second", "port": "Q"},
              "to": {"cell": "u_a.u_x.last[0]", "port": "DI"}}]
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"critical_paths": [{"from": "posedge $glbnet$clk", "to": "posedge $glbnet$clk", "path": steps}]}))
    return path


def clock_table(tmp_path):
    path = tmp_path / "clock_nets.csv"
    path.write_text("net,driver,port\n$glbnet$clk,$gbuf$clk,CLKO\n")
    return path


def test_report_matches(tmp_path, monkeypatch, capsys):
    out = tmp_path / "units.csv"
    assert run_main(monkeypatch, write(tmp_path), "--clocks", clock_table(tmp_path), "--report",
                    nextpnr_report(tmp_path, 1.060), "--out", out) == 0
    text = capsys.readouterr().out
    assert "setup: clk                      worst   1.060 ns ( 943.40 MHz), 2 endpoints" in text
    assert "matches nextpnr's critical path, 1.060 ns against 1.060 ns" in text
    rows = out.read_text().splitlines()
    assert rows[0].split(",") == setup.COLUMNS
    assert rows[1] == "clk,u_a.u_x,1.060,1.060,943.40,1,1,u_a.u_x.second,u_a.u_x.last[0]/DI"


def test_report_mismatch_fails(tmp_path, monkeypatch, capsys):
    assert run_main(monkeypatch, write(tmp_path), "--clocks", clock_table(tmp_path), "--report",
                    nextpnr_report(tmp_path, 1.070)) == 1
    assert "clock clk: worst path 1.060 ns here, nextpnr's critical path 1.070 ns" in capsys.readouterr().err


def test_report_clock_without_a_path_fails(tmp_path, monkeypatch, capsys):
    # without the clock table the clock keeps its driver's name, so nextpnr's clk finds no path
    assert run_main(monkeypatch, write(tmp_path), "--report", nextpnr_report(tmp_path, 1.060)) == 1
    assert "clock clk: nextpnr's critical path 1.060 ns" in capsys.readouterr().err


def test_timed_clock_without_a_result_fails(tmp_path, monkeypatch, capsys):
    clocks = tmp_path / "clocks.csv"
    clocks.write_text("clock,kind,mhz,timed,source\nclk,net,100,yes,test\nspare,net,100,yes,test\n")
    assert run_main(monkeypatch, write(tmp_path), "--clocks", clock_table(tmp_path), "--timed", clocks) == 1
    assert "1 timed clocks have no setup result: spare" in capsys.readouterr().err


def test_comparison_from_runs(tmp_path, monkeypatch, capsys):
    before, after = tmp_path / "a.csv", tmp_path / "b.csv"
    assert run_main(monkeypatch, write(tmp_path), "--clocks", clock_table(tmp_path), "--out", before) == 0
    (tmp_path / "slower.sdf").write_text(design(slow_route="700:750:800").replace("u_b.near", "u_c.near"))
    assert run_main(monkeypatch, tmp_path / "slower.sdf", "--clocks", clock_table(tmp_path), "--out", after) == 0
    capsys.readouterr()

    assert run_main(monkeypatch, "--compare", before, after) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[0] == "clk: worst 1.060 ns (943.40 MHz) in A, 1.260 ns (793.65 MHz) in B"
    assert lines[2].split()[:4] == ["u_a.u_x", "1.060", "1.260", "+0.200"]
    assert lines[3].split() == ["u_b", "0.440", "only", "in", "A"]
    assert lines[4].split() == ["u_c", "0.440", "only", "in", "B"]


def table(path, rows):
    path.write_text(",".join(setup.COLUMNS) + "\n" + "".join(f"{row},2.000,500.00,1,1,start,end/DI\n" for row in rows))
    return path


def test_comparison_sorted_by_loss(tmp_path, monkeypatch, capsys):
    before = table(tmp_path / "a.csv", ["core_clk,u_gain,1.500", "core_clk,u_small,1.000", "core_clk,u_large,1.200",
                                        "eth_clk,u_eth,0.500"])
    after = table(tmp_path / "b.csv", ["core_clk,u_gain,1.400", "core_clk,u_small,1.050", "core_clk,u_large,1.900"])
    assert run_main(monkeypatch, "--compare", before, after) == 0
    lines = capsys.readouterr().out.splitlines()
    assert [line.split()[0] for line in lines[2:5]] == ["u_large", "u_small", "u_gain"]
    assert [line.split()[3] for line in lines[2:5]] == ["+0.700", "+0.050", "-0.100"]
    assert lines[5] == "eth_clk: worst 2.000 ns (500.00 MHz) in A, absent in B"
    assert lines[7].split() == ["u_eth", "0.500", "only", "in", "A"]


def test_comparison_of_another_table_fails(tmp_path, monkeypatch, capsys):
    other = tmp_path / "hold.csv"
    other.write_text("clock,worst_ns,violations,endpoints,worst_endpoint\nclk,0.1,0,1,a/DI\n")
    assert run_main(monkeypatch, "--compare", other, other) == 1
    assert "is not a unit table" in capsys.readouterr().err
