import copy
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

# ALU_MAP_FILE and CARRY_ENDS_SCRIPT point the tests at other copies of the map and the step, to see
# them catch a broken one
FLOW = Path(__file__).resolve().parents[1]
ALU_MAP = Path(os.environ.get("ALU_MAP_FILE", FLOW / "ecp5_alu.v")).resolve()
SCRIPT = Path(os.environ.get("CARRY_ENDS_SCRIPT", FLOW / "carry_ends.py")).resolve()
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
ENVIRONMENT = dict(os.environ, TMPDIR="/tmp")
TIMEOUT = 300

FLOW_COMMANDS = [
    "synth_ecp5 -nowidelut -top T -run begin:map_gates",
    "maccmap",
    "techmap -map {map}",
    "synth_ecp5 -nowidelut -top T -run map_gates:",
]

# every $alu width the designs must reach between them
ALU_WIDTHS = {5, 6, 7, 8, 13, 14, 16, 17, 24}

DESIGNS = {
    "add_unsigned": """
module T (input [7:0] a, b, input [4:0] c, e, output [8:0] sum, output [4:0] short_sum);
    assign sum = a + b;
    assign short_sum = c + e;
endmodule
""",
    "compare_unsigned": """
module T (input [12:0] a, b, output [12:0] difference,
          output less, less_equal, greater, greater_equal, equal);
    assign difference = a - b;
    assign less = a < b;
    assign less_equal = a <= b;
    assign greater = a > b;
    assign greater_equal = a >= b;
    assign equal = a == b;
endmodule
""",
    "compare_signed": """
module T (input signed [13:0] a, b, input signed [6:0] c, e, output signed [13:0] difference,
          output less, less_equal, greater, greater_equal, equal, short_less);
    assign difference = a - b;
    assign less = a < b;
    assign less_equal = a <= b;
    assign greater = a > b;
    assign greater_equal = a >= b;
    assign equal = a == b;
    assign short_less = c < e;
endmodule
""",
    "mixed_widths": """
module T (input signed [5:0] a, input signed [10:0] b, input [6:0] c, input signed [15:0] d,
          output signed [16:0] sum, output [15:0] difference, output signed [19:0] extended);
    assign sum = a + b;
    assign difference = c - b;
    assign extended = d + a;
endmodule
""",
    "narrow_result": """
module T (input [11:0] a, b, output [6:0] low, output signed [5:0] low_signed);
    assign low = a + b;
    assign low_signed = $signed(a[9:0]) - $signed(b[9:0]);
endmodule
""",
    "constant_operand": """
module T (input [7:0] a, input signed [12:0] b, output [7:0] sum, output above,
          output signed [12:0] offset);
    assign sum = a + 8'd37;
    assign above = a > 8'd200;
    assign offset = b - 13'sd1000;
endmodule
""",
    "three_terms": """
module T (input [6:0] a, b, c, output [6:0] sum, output [8:0] wide);
    assign sum = a + b + c;
    assign wide = a + b - c;
endmodule
""",
    "carry_in_bit": """
module T (input [23:0] a, b, input carry, input [15:0] c, e, input borrow,
          output [23:0] sum, output [16:0] wide);
    assign sum = a + b + carry;
    assign wide = c + e + borrow;
endmodule
""",
    "slice_compare": """
module T (input [15:0] a, b, output [15:0] difference, output low_less, top_borrow);
    wire [15:0] full = a - b;
    assign difference = full;
    assign low_less = a[9:0] < b[9:0];
    assign top_borrow = full[15] ^ a[15] ^ b[15];
endmodule
""",
}



def run(command, folder, what):
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=TIMEOUT, env=ENVIRONMENT)
    if result.returncode != 0:
        raise AssertionError(f"{what} failed in {folder}:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return result


def carry_ends(folder, given, output):
    result = run([sys.executable, str(SCRIPT), given, output], folder, "carry_ends")
    match = re.search(r"(\d+)\D*carry outs?\D*?(\d+)\D*carry ins?", result.stdout)
    if not match:
        raise AssertionError(f"carry_ends printed no summary of both kinds: {result.stdout!r}")
    return int(match.group(1)), int(match.group(2))


def top_module(path):
    return json.loads(Path(path).read_text())["modules"]["T"]


def carry_cells(module):
    return {name: cell for name, cell in module["cells"].items() if cell["type"] == "CCU2C"}


def packed_logic_cells(folder, netlist):
    log = folder / f"{Path(netlist).stem}_pack.log"
    run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--out-of-context", "--pack-only", "-l", str(log), "-q"],
        folder, f"nextpnr-ecp5 on {netlist}")
    match = re.search(r"^Info:\s+TRELLIS_COMB:\s+(\d+)/\s*\d+", log.read_text(), re.MULTILINE)
    if not match:
        raise AssertionError(f"no TRELLIS_COMB line in {log}")
    return int(match.group(1))


# proof copy: every open carry in becomes a primary input of its own, every open carry out a net
# of its own, so that no constant x is left for the solver to fix at one value
def proof_netlist(source, target):
    module = copy.deepcopy(top_module(source))
    bits = [bit for port in module["ports"].values() for bit in port["bits"]]
    bits += [bit for cell in module["cells"].values() for net in cell["connections"].values() for bit in net]
    fresh = max([bit for bit in bits if isinstance(bit, int)], default=1) + 1
    carry_inputs = []
    for name, cell in sorted(carry_cells(module).items()):
        for port in ("CIN", "COUT"):
            if cell["connections"][port] == ["x"]:
                cell["connections"][port] = [fresh]
                if port == "CIN":
                    input_name = f"open_carry_in_{len(carry_inputs)}"
                    module["ports"][input_name] = {"direction": "input", "bits": [fresh]}
                    carry_inputs.append(input_name)
                fresh += 1
    for name, cell in module["cells"].items():
        for port, net in cell["connections"].items():
            if cell["port_directions"][port] != "output" and any(bit in ("x", "z") for bit in net):
                raise AssertionError(f"undefined input {port} of {name} would be proved for one value only")
    Path(target).write_text(json.dumps({"creator": "proof copy", "modules": {"T": module}}))
    return carry_inputs


def prove(folder, carry_inputs):
    run(["yosys", "-q", "-l", "gate.log", "-p",
         "read_verilog -DNO_INCLUDES +/ecp5/cells_sim.v; read_json proof.json; "
         "hierarchy -top T; proc; flatten; write_rtlil gate.il"], folder, "reading the netlist for the proof")
    leftover = re.findall(r"^\s*cell \\(\w+) ", (folder / "gate.il").read_text(), re.MULTILINE)
    if leftover:
        raise AssertionError(f"cells left unflattened in the proof netlist: {sorted(set(leftover))}")
    unused = "".join(f"add -input {name} 1 gold; " for name in carry_inputs)
    result = subprocess.run(
        ["yosys", "-l", "proof.log", "-p",
         "read_rtlil gate.il; rename T gate; read_verilog design.v; proc; rename T gold; " + unused +
         "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
         "sat -verify -prove-asserts -timeout 120 -show-inputs miter"],
        cwd=folder, capture_output=True, text=True, timeout=TIMEOUT, env=ENVIRONMENT)
    log = (folder / "proof.log").read_text() if (folder / "proof.log").is_file() else ""
    return result.returncode == 0 and "SUCCESS!" in log, log


def build(name, folder):
    folder.mkdir(parents=True)
    (folder / "design.v").write_text(DESIGNS[name])
    read = "read_slang design.v --top T; "
    write = "; delete t:$scopeinfo; write_json {}"

    # the flow's mapping
    flow = "; ".join(FLOW_COMMANDS).format(map=ALU_MAP)
    run(["yosys", "-q", "-l", "flow.log", "-p", read + flow + write.format("synthesized.json")], folder, "flow synthesis")
    flow_ends = carry_ends(folder, "synthesized.json", "l1calo.json")

    # Yosys's own mapping, its $alu widths listed before map_gates
    stock = ("synth_ecp5 -nowidelut -top T -run begin:map_gates; tee -q -o alu.txt dump t:$alu; "
             "synth_ecp5 -nowidelut -top T -run map_gates:")
    run(["yosys", "-q", "-l", "stock.log", "-p", read + stock + write.format("stock.json")], folder, "stock synthesis")
    carry_ends(folder, "stock.json", "stock_ends.json")
    widths = [int(width) for width in re.findall(r"parameter \\Y_WIDTH (\d+)", (folder / "alu.txt").read_text())]

    carry_inputs = proof_netlist(folder / "l1calo.json", folder / "proof.json")
    proved, proof_log = prove(folder, carry_inputs)

    return {
        "folder": folder,
        "summary": flow_ends,
        "widths": widths,
        "proved": proved,
        "proof_log": proof_log,
        "carry_inputs": carry_inputs,
        "flow_comb": packed_logic_cells(folder, "l1calo.json"),
        "stock_comb": packed_logic_cells(folder, "stock_ends.json"),
    }


@pytest.fixture(scope="session")
def builds(tmp_path_factory):
    root = tmp_path_factory.mktemp("alu_map")

    def attempt(name):
        try:
            return build(name, root / name)
        except Exception as error:
            return error

    # two designs at a time, the share of the machine a test run may take
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(DESIGNS, pool.map(attempt, DESIGNS)))
    table = ["design            flow COMB  stock COMB  carry ins opened  proof"]
    for name, result in results.items():
        if isinstance(result, Exception):
            table.append(f"{name:<17} error: {str(result).splitlines()[0]}")
        else:
            table.append(f"{name:<17} {result['flow_comb']:>9}  {result['stock_comb']:>10}  "
                         f"{len(result['carry_inputs']):>16}  {'proved' if result['proved'] else 'FAILED'}")
    print("\n" + "\n".join(table))
    return results


def built(builds, name):
    result = builds[name]
    if isinstance(result, Exception):
        pytest.fail(f"{name} did not build: {result}")
    return result


def test_commands_follow_synthesis_script():
    script = (FLOW / "synth.sh").read_text()
    commands = [command.replace(" T ", " $TOP ").format(map="$alu") for command in FLOW_COMMANDS]
    positions = [script.find(command + ";") for command in commands]
    assert all(position >= 0 for position in positions), f"synth.sh no longer runs {commands}"
    assert positions == sorted(positions)
    assert re.search(r"carry_ends\.py\"? synthesized\.json l1calo\.json", script)


def test_designs_reach_every_width(builds):
    reached = set()
    for name in DESIGNS:
        reached.update(built(builds, name)["widths"])
    assert ALU_WIDTHS <= reached, f"no design has an $alu of width {sorted(ALU_WIDTHS - reached)}"


@pytest.mark.parametrize("name", DESIGNS)
def test_mapped_netlist_equals_rtl(builds, name):
    result = built(builds, name)
    assert result["proved"], f"proof failed for {name}, see {result['folder']}/proof.log:\n{result['proof_log'][-3000:]}"


@pytest.mark.parametrize("name", DESIGNS)
def test_constant_carry_ins_are_opened(builds, name):
    result = built(builds, name)
    before = carry_cells(top_module(result["folder"] / "synthesized.json"))
    after = carry_cells(top_module(result["folder"] / "l1calo.json"))
    opened = [cell for cell in after if after[cell]["connections"]["CIN"] == ["x"]
              and before[cell]["connections"]["CIN"] != ["x"]]
    constant = [cell for cell in after if after[cell]["connections"]["CIN"][0] in ("0", "1")]
    assert opened, f"carry_ends opened no carry in of {name}"
    assert len(opened) == result["summary"][1]
    assert not constant, f"constant carry ins left connected in {name}: {constant}"


@pytest.mark.parametrize("name", DESIGNS)
def test_packing_needs_no_more_logic_cells(builds, name):
    result = built(builds, name)
    assert result["flow_comb"] <= result["stock_comb"], \
        f"{name}: {result['flow_comb']} TRELLIS_COMB with the flow's map, {result['stock_comb']} with Yosys's own"


@pytest.mark.parametrize("name", sorted(DESIGNS))
def test_no_carry_out_is_read_by_logic(builds, name):
    module = top_module(built(builds, name)["folder"] / "l1calo.json")
    carries = carry_cells(module)
    read_elsewhere = set()
    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            for port, net in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    read_elsewhere.update(net)
    for port in module["ports"].values():
        if port["direction"] != "input":
            read_elsewhere.update(port["bits"])
    read = [cell_name for cell_name, cell in carries.items() if cell["connections"]["COUT"][0] in read_elsewhere]
    assert not read, f"carry outs of {name} read by logic, each a feed-out cell: {read}"
