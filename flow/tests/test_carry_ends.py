import copy
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

# CARRY_ENDS_SCRIPT points the tests at another copy of the step, to see them catch a broken one
SCRIPT = Path(os.environ.get("CARRY_ENDS_SCRIPT", Path(__file__).resolve().parents[1] / "carry_ends.py"))
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
CARRY_INPUTS = ("CIN", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")


# netlist builders

def carry(cin, cout, operands, sums):
    a0, b0, a1, b1 = operands
    directions = {port: "input" for port in CARRY_INPUTS}
    directions.update(S0="output", S1="output", COUT="output")
    return {
        "hide_name": 0,
        "type": "CCU2C",
        "parameters": {"INIT0": "1001011010101010", "INIT1": "1001011010101010", "INJECT1_0": "NO", "INJECT1_1": "NO"},
        "attributes": {"src": "adder.v:7.12-7.17|arith_map_ccu2c.v:74.7-80.4"},
        "port_directions": directions,
        "connections": {
            "CIN": [cin], "A0": [a0], "B0": [b0], "C0": ["0"], "D0": ["1"],
            "A1": [a1], "B1": [b1], "C1": ["0"], "D1": ["1"],
            "S0": [sums[0]], "S1": [sums[1]], "COUT": [cout],
        },
    }


def lut(inputs, output, init="1010101010101010"):
    return {
        "hide_name": 0,
        "type": "LUT4",
        "parameters": {"INIT": init},
        "attributes": {"module_not_derived": "00000000000000000000000000000001", "src": "adder.v:9.10-9.21"},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": [inputs[0]], "B": [inputs[1]], "C": [inputs[2]], "D": [inputs[3]], "Z": [output]},
    }


def flip_flop(clock, data, output):
    return {
        "hide_name": 0,
        "type": "TRELLIS_FF",
        "parameters": {"CEMUX": "1 ", "CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": "RESET"},
        "attributes": {"src": "adder.v:11.5-11.30"},
        "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
        "connections": {"CLK": [clock], "DI": [data], "LSR": ["0"], "Q": [output]},
    }


def net(bits, hidden=0):
    return {"hide_name": hidden, "bits": bits, "attributes": {"src": "adder.v:4.17-4.20"}}


# a 4-bit adder as one chain of two carry cells: net 14 joins them, net 15 is the chain's carry out
def adder_module():
    return {
        "attributes": {"top": "00000000000000000000000000000001", "src": "adder.v:1.1-13.10"},
        "parameter_default_values": {"WIDTH": "00000000000000000000000000000100"},
        "ports": {
            "a": {"direction": "input", "bits": [2, 3, 4, 5]},
            "b": {"direction": "input", "bits": [6, 7, 8, 9]},
            "sum": {"direction": "output", "bits": [10, 11, 12, 13]},
        },
        "cells": {
            "sum_CCU2C_S0": carry("0", 14, [2, 6, 3, 7], [10, 11]),
            "sum_CCU2C_S0_1": carry(14, 15, [4, 8, 5, 9], [12, 13]),
        },
        "netnames": {
            "a": net([2, 3, 4, 5]),
            "b": net([6, 7, 8, 9]),
            "sum": net([10, 11, 12, 13]),
            "sum_CCU2C_S0_COUT": net([14], hidden=1),
            "sum_CCU2C_S0_1_COUT": net([15], hidden=1),
        },
    }


def netlist(**modules):
    return {"creator": "Yosys 0.69+post (git sha1 v0.69)", "modules": modules}


# running the step

def run_file(given):
    text = given.read_bytes()
    output = given.with_name(given.stem + "_ends.json")
    result = subprocess.run([sys.executable, str(SCRIPT), str(given), str(output)],
                            capture_output=True, text=True, timeout=120)
    assert given.read_bytes() == text, "the step changed its input file"
    return result, output


def run_step(tmp_path, source):
    given = tmp_path / "netlist.json"
    given.write_text(json.dumps(source, indent=1))
    return run_file(given)


def opened_ends(before, after):
    restored = copy.deepcopy(after)
    opened = {"COUT": set(), "CIN": set()}
    for module_name, module in restored.get("modules", {}).items():
        for cell_name, cell in module.get("cells", {}).items():
            original = before["modules"].get(module_name, {}).get("cells", {}).get(cell_name)
            if original is None or cell.get("type") != "CCU2C":
                continue
            for port in opened:
                if cell["connections"].get(port) == ["x"] and original["connections"][port] != ["x"]:
                    cell["connections"][port] = original["connections"][port]
                    opened[port].add((module_name, cell_name))

    # key order is compared too, which parsed-object equality alone would not catch
    assert json.dumps(restored) == json.dumps(before), "the step changed more than carry ends"
    return opened["COUT"], opened["CIN"]


def opened_carry_outs(before, after):
    carry_outs, carry_ins = opened_ends(before, after)
    assert not carry_ins, f"carry ins opened: {carry_ins}"
    return carry_outs


def carry_ends(tmp_path, source):
    result, output = run_step(tmp_path, source)
    assert result.returncode == 0, result.stderr
    assert output.is_file()
    return opened_carry_outs(source, json.loads(output.read_text()))


def both_ends(tmp_path, source):
    result, output = run_step(tmp_path, source)
    assert result.returncode == 0, result.stderr
    return opened_ends(source, json.loads(output.read_text()))


# hand-made netlists

def test_unread_chain_end_is_opened_and_link_kept(tmp_path):
    assert carry_ends(tmp_path, netlist(adder=adder_module())) == {("adder", "sum_CCU2C_S0_1")}


def with_reader(kind):
    module = adder_module()
    if kind == "lut":
        module["cells"]["carry_LUT4_Z"] = lut(["0", "0", "0", 15], 16)
        module["ports"]["overflow"] = {"direction": "output", "bits": [16]}
    elif kind == "output port":
        module["ports"]["carry"] = {"direction": "output", "bits": [15]}
    elif kind == "inout port":
        module["ports"]["carry"] = {"direction": "inout", "bits": [15]}
    elif kind == "flip-flop":
        module["ports"]["clk"] = {"direction": "input", "bits": [16]}
        module["ports"]["carry_q"] = {"direction": "output", "bits": [17]}
        module["cells"]["carry_q_TRELLIS_FF_Q"] = flip_flop(16, 15, 17)
    elif kind == "inout cell port":
        module["cells"]["pad_BB"] = {
            "hide_name": 0,
            "type": "BB",
            "parameters": {},
            "attributes": {},
            "port_directions": {"I": "input", "T": "input", "O": "output", "B": "inout"},
            "connections": {"I": ["0"], "T": ["1"], "O": [16], "B": [15]},
        }
    elif kind == "instance":
        module["cells"]["checker"] = {
            "hide_name": 0,
            "type": "carry_checker",
            "parameters": {},
            "attributes": {"module_not_derived": "00000000000000000000000000000001"},
            "port_directions": {"carry": "input", "flag": "output"},
            "connections": {"carry": [15], "flag": [16]},
        }
    else:
        raise ValueError(kind)
    return module


@pytest.mark.parametrize("kind", ["lut", "output port", "flip-flop", "inout port", "inout cell port", "instance"])
def test_read_chain_end_is_kept(tmp_path, kind):
    assert carry_ends(tmp_path, netlist(adder=with_reader(kind))) == set()


def test_carry_out_read_by_the_next_chain_is_kept(tmp_path):
    module = adder_module()
    module["cells"]["upper_CCU2C_S0"] = carry(15, 18, [2, 6, 3, 7], [16, 17])
    module["ports"]["upper"] = {"direction": "output", "bits": [16, 17]}
    opened = carry_ends(tmp_path, netlist(adder=module))
    assert opened == {("adder", "upper_CCU2C_S0")}


def test_carry_out_already_open_is_left_alone(tmp_path):
    module = adder_module()
    module["cells"]["sum_CCU2C_S0_1"]["connections"]["COUT"] = ["x"]
    del module["netnames"]["sum_CCU2C_S0_1_COUT"]
    assert carry_ends(tmp_path, netlist(adder=module)) == set()


def test_each_module_uses_its_own_nets(tmp_path):
    # net 15 is read in "checker" and net 20 in "adder", which must not keep the other module's carry outs
    adder = adder_module()
    adder["ports"]["flag"] = {"direction": "output", "bits": [21]}
    adder["cells"]["flag_LUT4_Z"] = lut([20, "0", "0", "0"], 21)
    checker = adder_module()
    checker["attributes"] = {"src": "checker.v:1.1-20.10"}
    checker["cells"]["sum_CCU2C_S0_1"]["connections"]["COUT"] = [20]
    checker["netnames"]["sum_CCU2C_S0_1_COUT"] = net([20], hidden=1)
    checker["ports"]["flag"] = {"direction": "output", "bits": [21]}
    checker["cells"]["flag_LUT4_Z"] = lut([15, "0", "0", "0"], 21)
    checker["cells"]["guard_CCU2C_S0"] = carry("0", 22, [2, 6, 3, 7], [23, 24])
    checker["ports"]["guard"] = {"direction": "output", "bits": [22, 23, 24]}
    opened = carry_ends(tmp_path, netlist(adder=adder, checker=checker))
    assert opened == {("adder", "sum_CCU2C_S0_1"), ("checker", "sum_CCU2C_S0_1")}


def test_everything_else_is_unchanged(tmp_path):
    module = with_reader("flip-flop")
    module["cells"]["spare_CCU2C_S0"] = carry("1", 30, ["0", 2, "1", 3], [31, 32])
    module["cells"]["spare_CCU2C_S0"]["parameters"]["INIT1"] = "0110100110011001"
    module["cells"]["spare_LUT4_Z"] = lut([31, 32, "x", "1"], 33, init="0110100101101001")
    module["ports"]["spare"] = {"direction": "output", "bits": [33, "0", "x", 2]}
    module["netnames"]["spare"] = {"hide_name": 0, "bits": [33, "0", "x", 2],
                                   "attributes": {"keep": "00000000000000000000000000000001", "note": "μ"}}
    leaf = {"attributes": {"blackbox": "00000000000000000000000000000001"},
            "ports": {"carry": {"direction": "input", "bits": [2]}},
            "cells": {},
            "netnames": {"carry": net([2])}}
    opened = carry_ends(tmp_path, netlist(adder=module, carry_checker=leaf))
    assert opened == {("adder", "spare_CCU2C_S0")}


# chain heads

# a 3-bit adder whose chain starts with a zero half: carry_in enters on A0 and the half passes it
# on, bit i sits in half i + 1, net 12 is the head's own sum and net 14 the chain's carry out
HEAD_INIT = "0000000000001010"


def headed_module(init0=HEAD_INIT, first_half=("1", "1", "1"), cin="0"):
    head = carry(cin, 13, [8, first_half[0], 2, 5], [12, 9])
    head["parameters"]["INIT0"] = init0
    head["connections"].update(C0=[first_half[1]], D0=[first_half[2]])
    return {
        "attributes": {"top": "00000000000000000000000000000001", "src": "adder.v:1.1-13.10"},
        "ports": {
            "a": {"direction": "input", "bits": [2, 3, 4]},
            "b": {"direction": "input", "bits": [5, 6, 7]},
            "carry_in": {"direction": "input", "bits": [8]},
            "select": {"direction": "input", "bits": [15, 16, 17]},
            "sum": {"direction": "output", "bits": [9, 10, 11]},
        },
        "cells": {
            "sum_CCU2C_S1": head,
            "sum_CCU2C_S1_1": carry(13, 14, [3, 6, 4, 7], [10, 11]),
        },
        "netnames": {
            "a": net([2, 3, 4]),
            "b": net([5, 6, 7]),
            "carry_in": net([8]),
            "select": net([15, 16, 17]),
            "sum": net([9, 10, 11]),
            "sum_CCU2C_S1_S0": net([12], hidden=1),
            "sum_CCU2C_S1_COUT": net([13], hidden=1),
            "sum_CCU2C_S1_1_COUT": net([14], hidden=1),
        },
    }


HEAD = ("adder", "sum_CCU2C_S1")
TOP = ("adder", "sum_CCU2C_S1_1")


@pytest.mark.parametrize("constant", ["0", "1"])
def test_head_of_zero_lut_is_opened(tmp_path, constant):
    module = headed_module(init0="0000000000000000", first_half=(15, 16, 17), cin=constant)
    assert both_ends(tmp_path, netlist(adder=module)) == ({TOP}, {HEAD})


def with_head_sum_reader(kind):
    module = headed_module()
    if kind == "output port":
        module["ports"]["sum"]["bits"] = [12, 9, 10, 11]
    elif kind == "lut":
        module["cells"]["even_LUT4_Z"] = lut([12, 9, "0", "0"], 18, init="0110011001100110")
        module["ports"]["even"] = {"direction": "output", "bits": [18]}
    else:
        raise ValueError(kind)
    return module


@pytest.mark.parametrize("kind", ["output port", "lut"])
def test_head_with_read_sum_is_kept(tmp_path, kind):
    assert both_ends(tmp_path, netlist(adder=with_head_sum_reader(kind))) == ({TOP}, set())


# bit 15 is A = B = C = D = 1, bit 14 is A = 0 and B = C = D = 1, bit 12 is A = B = 0 and C = D = 1
@pytest.mark.parametrize("init0, first_half", [
    ("1000000000001010", ("1", "1", "1")),
    ("0001000000001010", (15, "1", "1")),
    ("0001000000001010", ("x", "1", "1")),
    ("0100000000001010", ("x", "1", "1")),
    ("0000000010101010", ("1", "1", 17)),
    ("0000000010101010", ("1", "1", "0")),
], ids=["through a", "through a free b", "through an undefined b low", "through an undefined b high",
        "through a free d", "through a constant d"])
def test_head_lut_reachable_nonzero_is_kept(tmp_path, init0, first_half):
    module = headed_module(init0=init0, first_half=first_half)
    assert both_ends(tmp_path, netlist(adder=module)) == ({TOP}, set())


# both tables are nonzero, but only where a constant input never goes
@pytest.mark.parametrize("init0, first_half", [
    (HEAD_INIT, ("1", "1", "1")),
    ("0000000010101010", (16, 17, "1")),
], ids=["chain head", "constant d"])
def test_constant_input_making_lut_zero_is_opened(tmp_path, init0, first_half):
    module = headed_module(init0=init0, first_half=first_half)
    assert both_ends(tmp_path, netlist(adder=module)) == ({TOP}, {HEAD})


def test_head_fed_by_another_chain_is_kept(tmp_path):
    module = headed_module()
    module["cells"]["lower_CCU2C_S0"] = carry("0", 20, [15, 16, 16, 17], [21, 22])
    module["cells"]["sum_CCU2C_S1"]["connections"]["CIN"] = [20]
    module["ports"]["lower"] = {"direction": "output", "bits": [21, 22]}
    assert both_ends(tmp_path, netlist(adder=module)) == ({TOP}, set())


def test_init_with_undefined_bits_is_kept(tmp_path):
    module = headed_module(init0="x000000000001010")
    assert both_ends(tmp_path, netlist(adder=module)) == ({TOP}, set())


def test_open_carry_in_is_left_alone(tmp_path):
    module = headed_module(cin="x")
    assert both_ends(tmp_path, netlist(adder=module)) == ({TOP}, set())


def test_summary_counts_both_kinds(tmp_path):
    source = netlist(adder=headed_module(), other=adder_module())
    result, output = run_step(tmp_path, source)
    assert result.returncode == 0, result.stderr
    carry_outs, carry_ins = opened_ends(source, json.loads(output.read_text()))
    assert (len(carry_outs), len(carry_ins)) == (2, 1)
    match = re.search(r"(\d+)\D*carry outs?\D*?(\d+)\D*carry ins?", result.stdout)
    assert match, f"no summary of both kinds: {result.stdout!r}"
    assert (int(match.group(1)), int(match.group(2))) == (2, 1)


# netlists the step cannot read

def remove_directions(source):
    del source["modules"]["adder"]["cells"]["carry_LUT4_Z"]["port_directions"]


def remove_carry_directions(source):
    del source["modules"]["adder"]["cells"]["sum_CCU2C_S0"]["port_directions"]


def remove_one_direction(source):
    del source["modules"]["adder"]["cells"]["carry_LUT4_Z"]["port_directions"]["D"]


def remove_port_direction(source):
    del source["modules"]["adder"]["ports"]["sum"]["direction"]


def remove_second_module_directions(source):
    source["modules"]["checker"] = adder_module()
    del source["modules"]["checker"]["cells"]["sum_CCU2C_S0"]["port_directions"]


def empty_modules(source):
    source["modules"] = {}


def no_modules(source):
    del source["modules"]


def no_carry_out(source):
    del source["modules"]["adder"]["cells"]["sum_CCU2C_S0_1"]["connections"]["COUT"]


def wide_carry_out(source):
    source["modules"]["adder"]["cells"]["sum_CCU2C_S0_1"]["connections"]["COUT"] = [15, 16]


def empty_carry_out(source):
    source["modules"]["adder"]["cells"]["sum_CCU2C_S0_1"]["connections"]["COUT"] = []


@pytest.mark.parametrize("defect", [
    remove_directions, remove_carry_directions, remove_one_direction, remove_port_direction,
    remove_second_module_directions, empty_modules, no_modules, no_carry_out, wide_carry_out, empty_carry_out,
])
def test_unreadable_netlist_stops(tmp_path, defect):
    source = netlist(adder=with_reader("lut"))
    defect(source)
    result, output = run_step(tmp_path, source)
    assert_stopped(result, output)


@pytest.mark.parametrize("text", ['{"creator": "Yosys", "modules": {"adder": ', "[]", ""],
                         ids=["truncated", "array", "empty"])
def test_malformed_file_stops(tmp_path, text):
    given = tmp_path / "netlist.json"
    given.write_text(text)
    assert_stopped(*run_file(given))


def test_missing_file_stops(tmp_path):
    output = tmp_path / "absent_ends.json"
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.json"), str(output)],
                            capture_output=True, text=True, timeout=120)
    assert_stopped(result, output)


def assert_stopped(result, output):
    assert result.returncode != 0
    assert "error" in result.stderr.lower(), f"no error message: {result.stderr!r}"
    assert "Traceback" not in result.stderr, f"crashed instead of reporting: {result.stderr}"
    assert not output.exists()


# a synthesized netlist packed by nextpnr

# the sum and wide chains leave their carry out unread and the comparison reads its own
ADDERS = """\
module adders (
    input clk,
    input [7:0] a, b, c, d,
    input [11:0] e, f,
    output reg [7:0] sum,
    output [12:0] wide,
    output less
);
    always @(posedge clk) sum <= a + b;
    assign wide = e + f;
    assign less = c < d;
endmodule
"""


def readers(module):
    bits = set()
    for cell in module["cells"].values():
        for port, connected in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                bits.update(connected)
    for port in module["ports"].values():
        if port["direction"] != "input":
            bits.update(port["bits"])
    return bits


def packed_logic_cells(tmp_path, source, name):
    log = tmp_path / f"{name}.log"
    result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", str(source), "--out-of-context", "--pack-only",
                             "-l", str(log), "-q"], capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, f"nextpnr-ecp5 failed on {source.name}: {result.stderr[-2000:]}"
    match = re.search(r"^Info:\s+TRELLIS_COMB:\s+(\d+)/\s*\d+", log.read_text(), re.MULTILINE)
    assert match, f"no TRELLIS_COMB line in {log}"
    return int(match.group(1))


def test_packing_drops_feed_out_cells(tmp_path):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not on PATH"
    design = tmp_path / "adders.v"
    design.write_text(ADDERS)
    synthesized = tmp_path / "synthesized.json"
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {design}; synth_ecp5 -nowidelut -json {synthesized}"],
                            capture_output=True, text=True, timeout=600, env=environment, cwd=tmp_path)
    assert result.returncode == 0, result.stderr

    before = json.loads(synthesized.read_text())
    result, ends = run_file(synthesized)
    assert result.returncode == 0, result.stderr
    opened = opened_carry_outs(before, json.loads(ends.read_text()))
    assert len(opened) == 2

    for module_name, module in before["modules"].items():
        read = readers(module)
        for cell_name, cell in module["cells"].items():
            if cell["type"] == "CCU2C":
                unread = cell["connections"]["COUT"][0] not in read
                assert unread == ((module_name, cell_name) in opened), f"{module_name}.{cell_name}"

    saved = packed_logic_cells(tmp_path, synthesized, "synthesized") - packed_logic_cells(tmp_path, ends, "ends")
    assert saved == 2 * len(opened)
