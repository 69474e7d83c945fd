import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import operators  # noqa: E402
from operators import OPERATORS, Source, apply_row  # noqa: E402


class FakeDevice:
    def __init__(self):
        # two banks, each with one A/B pair and one C/D pair, plus one single pin
        self.pins = {}
        for bank, row in ((6, 10), (3, 20)):
            for pio in "ABCD":
                self.pins[f"P{bank}{pio}"] = {"bank": bank, "pio": pio, "site": (row, 0, pio)}
            self.pins[f"Q{bank}A"] = {"bank": bank, "pio": "A", "site": (row + 1, 0, "A")}
            self.pins[f"Q{bank}B"] = {"bank": bank, "pio": "B", "site": (row + 1, 0, "B")}


def sv(line):
    return Source("rtl/x.sv", ["module x;\n", line + "\n", "endmodule\n"])


def py(line):
    return Source("model/x.py", ["import os\n", line + "\n"])


def sites(name, source, index=1):
    return OPERATORS[name].sites(source, index)


PINS_HEADER = "port,pin,complement,bank,pair,io_type,direction,special,function"


def pins(line):
    return Source("constraints/pins.csv", [PINS_HEADER + "\n", line + "\n"], device_loader=FakeDevice)


# comparisons

def test_lt_to_le():
    assert sites("lt-to-le", sv("    assign hit = energy < threshold;")) == ["    assign hit = energy <= threshold;"]
    assert sites("lt-to-le", sv("    assign x = a << 2;")) == []
    assert sites("lt-to-le", py("    if e < limit:")) == ["    if e <= limit:"]


def test_le_to_lt_skips_nonblocking():
    line = "        q <= (a <= b) ? c : d;"
    assert sites("le-to-lt", sv(line)) == ["        q <= (a < b) ? c : d;"]
    assert sites("le-to-lt", sv("        q <= d;")) == []
    assert sites("le-to-lt", sv("    assign ok = count <= limit;")) == ["    assign ok = count < limit;"]
    assert sites("le-to-lt", sv("        if (x) q <= a <= b;")) == ["        if (x) q <= a < b;"]
    assert sites("le-to-lt", py("    return a <= b")) == ["    return a < b"]


def test_gt_and_ge():
    assert sites("gt-to-ge", sv("    assign big = e > t;")) == ["    assign big = e >= t;"]
    assert sites("gt-to-ge", sv("    assign s = e >> 1;")) == []
    assert sites("ge-to-gt", sv("    assign big = e >= t;")) == ["    assign big = e > t;"]
    assert sites("ge-to-gt", py("    keep = e >= t")) == ["    keep = e > t"]


def test_eq_and_ne():
    assert sites("eq-to-ne", sv("    assign z = a == b;")) == ["    assign z = a != b;"]
    assert sites("eq-to-ne", sv("    assign z = a === b;")) == []
    assert sites("ne-to-eq", sv("    assign z = a != b;")) == ["    assign z = a == b;"]
    assert sites("ne-to-eq", py("    if a != b:")) == ["    if a == b:"]


# arithmetic

def test_add_and_sub():
    assert sites("add-to-sub", sv("    assign s = a + b;")) == ["    assign s = a - b;"]
    assert sites("add-to-sub", sv("    assign w = x[i +: 4];")) == []
    assert sites("sub-to-add", sv("    assign d = a - b;")) == ["    assign d = a + b;"]
    assert sites("sub-to-add", sv("    assign d = -b;")) == []
    assert sites("sub-to-add", sv("    assign w = x[i -: 4];")) == []
    assert sites("add-to-sub", py("    total = a + b")) == ["    total = a - b"]
    assert sites("sub-to-add", py("def f(x) -> int:")) == []


def test_drop_sum_term():
    assert sites("drop-sum-term", sv("    assign s = a + b[3] + c;")) == [
        "    assign s = a + c;", "    assign s = a + b[3];"]
    assert sites("drop-sum-term", sv("    assign s = a + b * c;")) == []
    assert sites("drop-sum-term", sv("    assign s = a + (b >> 1);")) == ["    assign s = a;"]
    assert sites("drop-sum-term", py("    total = row[0] + row[1] + edge")) == [
        "    total = row[0] + edge", "    total = row[0] + row[1]"]


def test_constants():
    assert sites("const-inc", sv("    assign full = count == 13'd119;")) == ["    assign full = count == 13'd120;"]
    assert sites("const-dec", sv("    assign m = x & 4'b0110;")) == ["    assign m = x & 4'b0101;"]
    assert sites("const-inc", sv("    assign m = x & 2'b11;")) == []
    assert sites("const-inc", sv("    assign y = x >> 3;")) == ["    assign y = x >> 4;"]
    assert sites("const-dec", sv("    assign y = 8'hFF;")) == ["    assign y = 8'hFE;"]
    assert sites("const-dec", sv("    assign y = 0;")) == []
    assert sites("const-inc", sv("    localparam int DEPTH = 36;")) == ["    localparam int DEPTH = 37;"]
    assert sites("const-inc", sv("    localparam logic [3:0] MAX = 4'd9;")) == ["    localparam logic [3:0] MAX = 4'd10;"]
    assert sites("const-inc", py("    limit = 0x1fff")) == ["    limit = 0x2000"]
    assert sites("const-inc", py("    ratio = 2.5")) == []


def test_constants_skip_identifiers_and_comments():
    assert sites("const-inc", sv("    assign lane0 = x; // 3 lanes")) == []
    assert sites("const-inc", py("    name = 'lane 3'")) == []


# control

def test_swap_ternary():
    assert sites("swap-ternary", sv("    assign y = s ? a : b;")) == ["    assign y = s ? b : a;"]
    assert sites("swap-ternary", sv("    assign y = f(s ? a[3:0] : b[3:0], c);")) == [
        "    assign y = f(s ? b[3:0] : a[3:0], c);"]
    assert sites("swap-ternary", sv("    assign y = s ? a : t ? b : c;")) == [
        "    assign y = s ? t ? b : c : a;", "    assign y = s ? a : t ? c : b;"]
    assert sites("swap-ternary", sv("    assign y = s ? a :")) == []


def test_invert_if():
    assert sites("invert-if", sv("        if (valid && ready) begin")) == ["        if (!(valid && ready)) begin"]
    assert sites("invert-if", sv("        end else if (x[1]) q <= 0;")) == ["        end else if (!(x[1])) q <= 0;"]
    assert sites("invert-if", py("    elif seed > limit:")) == ["    elif not (seed > limit):"]


def test_and_or():
    assert sites("and-to-or", sv("    assign g = a && b;")) == ["    assign g = a || b;"]
    assert sites("or-to-and", sv("    assign g = a || b;")) == ["    assign g = a && b;"]
    assert sites("and-to-or", py("    ok = a and b")) == ["    ok = a or b"]
    assert sites("or-to-and", py("    ok = a or b")) == ["    ok = a and b"]


def test_skipped_lines():
    for line in ["    input logic [12:0] energy,", "    for (i = 0; i < 4; i++) begin", "// a < b",
                 "    $display(\"a < b\");", "    logic [3:0] count;", "`define W 4"]:
        source = sv(line)
        assert all(sites(name, source) == [] for name in OPERATORS), line
    block = Source("rtl/x.sv", ["/* a < b\n", "   c < d */\n", "assign e = a < b;\n"])
    assert sites("lt-to-le", block, 1) == []
    assert sites("lt-to-le", block, 2) == ["assign e = a <= b;"]
    doc = Source("model/x.py", ['    """\n', "    a < b\n", '    """\n', "    c = a < b\n"])
    assert sites("lt-to-le", doc, 1) == []
    assert sites("lt-to-le", doc, 3) == ["    c = a <= b"]


# constraints

def test_pin_other_bank():
    source = pins("lane[0],P6A,P6B,6,AB,LVDS,input,,left lane 0")
    assert sites("pin-other-bank", source) == [
        "lane[0],P3A,P6B,6,AB,LVDS,input,,left lane 0", "lane[0],Q3A,P6B,6,AB,LVDS,input,,left lane 0"]


def test_pin_cd_pair():
    source = pins('lane[0],P6A,P6B,6,AB,LVDS,input,,"left lane 0, spare"')
    assert sites("pin-cd-pair", source) == ['lane[0],P6C,P6B,6,AB,LVDS,input,,"left lane 0, spare"']
    assert sites("pin-cd-pair", pins("clk,P6C,P6D,6,CD,LVDS,input,,clock")) == []


def test_io_standard():
    assert sites("io-standard", pins("lane[0],P6A,P6B,6,AB,LVDS,input,,lane")) == [
        "lane[0],P6A,P6B,6,AB,LVCMOS25,input,,lane"]
    lpf = Source("constraints/x.lpf", ['IOBUF PORT "led[0]" IO_TYPE=LVCMOS25;\n'])
    assert sites("io-standard", lpf, 0) == ['IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;']


def test_bank_vccio():
    source = Source("constraints/banks.csv", ["bank,vccio,use\n", '6,2.5,"left lanes, reference"\n'])
    assert sites("bank-vccio", source) == ['6,3.3,"left lanes, reference"']


def test_clock_operators():
    source = Source("constraints/clocks.csv", ["clock,kind,mhz,source\n", "core_clk,net,93.75,core PLL\n"])
    assert sites("clock-frequency", source) == ["core_clk,net,46.875,core PLL"]
    assert sites("drop-clock", source) == [""]
    lpf = Source("constraints/x.lpf", ['FREQUENCY PORT "ref_clk" 250 MHZ;\n'])
    assert sites("clock-frequency", lpf, 0) == ['FREQUENCY PORT "ref_clk" 125 MHZ;']
    assert sites("drop-clock", lpf, 0) == [""]


def test_flow_operators():
    line = "\tnextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf $(LPF) --json $< --textcfg $@"
    source = Source("flow/flow.mk", [line + "\n"])
    assert sites("flow-speed-grade", source, 0) == [line.replace("--speed 8", "--speed 6")]
    assert sites("flow-device", source, 0) == [line.replace("--85k", "--45k")]
    assert sites("flow-package", source, 0) == [line.replace("CABGA756", "CABGA381")]
    assert sites("flow-drop-option", source, 0) == [line.replace(" --lpf $(LPF)", "")]
    assert sites("flow-allow-fail", source, 0) == [line.replace("nextpnr-ecp5", "nextpnr-ecp5 --timing-allow-fail")]
    for other in ["need yosys nextpnr-ecp5 ecppack", "key=$(nextpnr-ecp5 --version)", "\tnextpnr-ecp5 --version",
                  "python3 pinplan.py --lpf out.lpf"]:
        elsewhere = Source("flow/x.sh", [other + "\n"])
        assert sites("flow-allow-fail", elsewhere, 0) == [] and sites("flow-drop-option", elsewhere, 0) == [], other
    freq = Source("flow/flow.mk", ["\tnextpnr-ecp5 --freq 93.75\n"])
    assert sites("flow-frequency", freq, 0) == ["\tnextpnr-ecp5 --freq 46.875"]


def test_every_operator_is_exercised():
    exercised = set()
    for name, value in globals().items():
        if name.startswith("test_") and name != "test_every_operator_is_exercised":
            code = value.__code__
            exercised.update(const for const in code.co_consts if isinstance(const, str) and const in OPERATORS)
    assert exercised == set(OPERATORS)


# application

def test_apply_row_keeps_indentation_and_deletes():
    lines = ["a\n", "        x <= y + 1;\n", "b\n"]
    assert apply_row(lines, 1, "    x <= y - 1;") == ["a\n", "        x <= y - 1;\n", "b\n"]
    assert apply_row(lines, 1, "") == ["a\n", "b\n"]


def test_missing_device_database_is_an_error(tmp_path):
    source = Source("constraints/pins.csv", [PINS_HEADER + "\n", "a,P1,,6,,LVCMOS25,input,,x\n"],
                    device_loader=lambda: operators.Device(str(tmp_path)))
    with pytest.raises(operators.OperatorError):
        sites("pin-other-bank", source)
