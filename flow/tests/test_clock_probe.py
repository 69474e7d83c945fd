import csv
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PROBE = Path(__file__).resolve().parent / "clock_probe.sv"
REPORTS = ROOT / "flow" / "reports.py"
HOLD = ROOT / "flow" / "floorplan" / "hold.py"
SETUP = ROOT / "flow" / "floorplan" / "setup.py"
CLOCKS = ROOT / "constraints" / "clocks.csv"
CROSSINGS = ROOT / "constraints" / "crossings.csv"
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]


def tool(name):
    found = shutil.which(name)
    assert found, f"{name} is not on PATH, so the probe cannot be routed"
    return found


# the probe is synthesized and routed once, with the project's LPF and nextpnr's report, SDF and clock nets
@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("clock_probe")
    library = Path(subprocess.run([tool("yosys-config"), "--datdir"], capture_output=True, text=True,
                                  check=True).stdout.strip()) / "ecp5" / "cells_bb.v"
    sources = sorted(str(path) for path in (ROOT / "rtl").rglob("*.sv"))
    script = (f"read_slang {library} {ROOT / 'flow' / 'ecp5_carry.v'} {' '.join(sources)} {PROBE} --top clock_probe; "
              "synth_ecp5 -nowidelut -top clock_probe -json probe.json")
    environment = dict(os.environ, TMPDIR="/tmp")
    subprocess.run([tool("yosys"), "-q", "-l", "synth.log", "-p", script], cwd=folder, env=environment,
                   capture_output=True, text=True, check=True, timeout=300)

    # the static placer stops on an assertion with this netlist, so the probe uses HeAP
    subprocess.run([tool("nextpnr-ecp5"), *DEVICE, "--json", "probe.json", "--lpf", str(ROOT / "constraints" / "l1calo.lpf"),
                    "--placer", "heap", "--seed", "1", "--threads", "2", "--report", "report.json", "--sdf", "probe.sdf",
                    "--pre-route", str(ROOT / "flow" / "placement.py"), "-l", "pnr.log", "-q"],
                   cwd=folder, capture_output=True, text=True, check=True, timeout=300)
    return folder


def check(folder, script, *arguments):
    return subprocess.run([sys.executable, str(script), *map(str, arguments)], cwd=folder, capture_output=True,
                          text=True, timeout=120)


def pairs(stdout):
    found = {}
    for line in stdout.splitlines():
        match = re.match(r"\s+(\S+)\s+(\S+)\s+(\d+\.\d\d)\s+\d+\.\d\d\s+(\d+\.\d\d)\s+[+-]\d+\.\d\d\s+(.+?);", line)
        if match:
            found[match.group(1, 2)] = (float(match.group(3)), float(match.group(4)), match.group(5))
    return found


def test_reference_is_timed_and_met(routed):
    result = check(routed, REPORTS, "clocks", "report.json", CLOCKS)
    assert result.returncode == 0, result.stderr
    with open(CLOCKS, newline="") as handle:
        timed = sum(row["timed"] == "yes" for row in csv.DictReader(handle))
    assert f"{timed} clocks meet their constraints" in result.stdout


def test_crossings_of_the_clock_network(routed):
    result = check(routed, REPORTS, "crossings", "report.json", CLOCKS, CROSSINGS)
    assert result.returncode == 0, result.stdout + result.stderr
    found = pairs(result.stdout)
    for pair in [("eth_clk", "u_clocks.ref_global"), ("rx_left_clk", "u_clocks.ref_global"), ("<async>", "eth_clk"),
                 ("eth_clk", "core_clk"), ("eth_clk", "rgmii_rx_clk"), ("rgmii_rx_clk", "eth_clk"), ("eth_clk", "tx_clk")]:
        assert pair in found, pair
    assert found[("eth_clk", "u_clocks.ref_global")][1] == 4.0
    assert found[("u_clocks.ref_global", "eth_clk")][1:] == (32.0, "crossing table")


def test_crossing_over_a_tightened_bound(routed, tmp_path):
    # with a 1 GHz reference every crossing into it is over its bound
    tight = tmp_path / "clocks.csv"
    tight.write_text(CLOCKS.read_text().replace("u_clocks.ref_global,net,250,", "u_clocks.ref_global,net,1000,"))
    result = check(routed, REPORTS, "crossings", "report.json", tight, CROSSINGS)
    assert result.returncode == 1
    assert re.search(r"eth_clk -> u_clocks\.ref_global \d+\.\d\d ns against 1\.00 ns", result.stderr), result.stderr


def test_hold_of_every_timed_clock(routed):
    result = check(routed, HOLD, "probe.sdf", "--clocks", "clock_nets.csv", "--timed", CLOCKS, "--strict")
    assert result.returncode == 0, result.stderr
    clocks = {line.split()[1] for line in result.stdout.splitlines()}
    assert {"u_clocks.ref_global", "rgmii_rx_clk"} <= clocks

    result = check(routed, REPORTS, "hold", "pnr.log", CLOCKS)
    assert result.returncode == 0, result.stderr
    assert re.search(r"hold: u_clocks\.ref_global\s+timed after routing", result.stdout)


def test_hold_of_a_clock_the_probe_lacks(routed, tmp_path):
    extra = tmp_path / "clocks.csv"
    extra.write_text(CLOCKS.read_text() + "spare_clk,net,100,yes,not in the probe\n")
    result = check(routed, HOLD, "probe.sdf", "--clocks", "clock_nets.csv", "--timed", extra, "--strict")
    assert result.returncode == 1
    assert "no hold result: spare_clk" in result.stderr
    result = check(routed, REPORTS, "hold", "pnr.log", extra)
    assert result.returncode == 1
    assert "spare_clk" in result.stderr


def test_setup_matches_nextpnr(routed):
    result = check(routed, SETUP, "probe.sdf", "--clocks", "clock_nets.csv", "--timed", CLOCKS, "--report", "report.json",
                   "--out", "setup_units.csv")
    assert result.returncode == 0, result.stderr
    with open(CLOCKS, newline="") as handle:
        timed = [row["clock"] for row in csv.DictReader(handle) if row["timed"] == "yes"]
    for clock in timed:
        assert re.search(rf"setup: {re.escape(clock)}\s+matches nextpnr's critical path", result.stdout), clock
    assert "eth_clk,u_eth.u_parser," in (routed / "setup_units.csv").read_text()


def test_setup_steps_match_nextpnr(routed):
    # every step of nextpnr's critical paths has the same delay in the delay file, clock nets included at zero
    sys.path.insert(0, str(ROOT / "flow" / "floorplan"))
    import sdf

    delays = sdf.read(routed / "probe.sdf")
    launch = {output: high for _, output, _, high in delays.launches}
    setup = {data: value for data, _, _, value, _ in delays.checks}
    data = json.loads((routed / "report.json").read_text())
    compared = 0
    for entry in data["critical_paths"]:
        if entry["from"] != entry["to"] or not entry["from"].startswith("posedge"):
            continue
        for step in entry["path"]:
            start, end = (step["from"]["cell"], step["from"]["port"]), (step["to"]["cell"], step["to"]["port"])
            if step["type"] == "clk-to-q":
                expected = launch[end]
            elif step["type"] == "setup":
                expected = setup[end]
            else:
                expected = max(high for sink, _, high in delays.edges[start] if sink == end)
            assert step["delay"] * 1000 == pytest.approx(expected, abs=0.5), step
            compared += 1
    assert compared > 50
    capturing = {clock_pin for _, clock_pin, _, _, _ in delays.checks}
    assert all(high == 0 for sinks in delays.edges.values() for sink, _, high in sinks if sink in capturing)


def test_setup_against_a_changed_report(routed, tmp_path):
    data = json.loads((routed / "report.json").read_text())
    for entry in data["critical_paths"]:
        if entry["from"] == "posedge eth_clk" and entry["to"] == "posedge eth_clk":
            entry["path"][0]["delay"] += 0.1
    changed = tmp_path / "report.json"
    changed.write_text(json.dumps(data))
    result = check(routed, SETUP, "probe.sdf", "--clocks", "clock_nets.csv", "--report", changed)
    assert result.returncode == 1
    assert re.search(r"clock eth_clk: worst path (\d+\.\d+) ns here, nextpnr's critical path (\d+\.\d+) ns", result.stderr)
