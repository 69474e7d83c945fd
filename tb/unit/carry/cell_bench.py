#!/usr/bin/env python3
import argparse
import random
import re
import sys

INJECT_PAIRS = [("NO", "NO"), ("NO", "YES"), ("YES", "NO"), ("YES", "YES")]

# defaults of the cell when an instance leaves a parameter unset
DEFAULTS = {"INIT0": 0, "INIT1": 0, "INJECT1_0": "YES", "INJECT1_1": "YES"}


def parse_value(text, where):
    text = text.strip()
    match = re.fullmatch(r"(\d+)'([01]+)", text)
    if match:
        return int(match.group(2), 2)
    match = re.fullmatch(r'"([A-Z]+)"', text)
    if match:
        return match.group(1)
    sys.exit(f"cell_bench: cannot read parameter value {text!r} in {where}")


# parameter sets of the CCU2C cells in a yosys dump
def read_dump(path):
    cells = []
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "cell":
            current = dict(DEFAULTS) if words[1] == "\\CCU2C" else None
        elif words[0] == "parameter" and current is not None:
            name = words[1].lstrip("\\")
            if name not in DEFAULTS:
                sys.exit(f"cell_bench: unknown CCU2C parameter {name} at {path}:{number}")
            current[name] = parse_value(" ".join(words[2:]), f"{path}:{number}")
        elif words[0] == "end" and current is not None:
            cells.append(current)
            current = None
    if current is not None:
        sys.exit(f"cell_bench: {path} ends inside a cell")
    for cell in cells:
        for name in ("INIT0", "INIT1"):
            if not isinstance(cell[name], int) or not 0 <= cell[name] < 1 << 16:
                sys.exit(f"cell_bench: {name} {cell[name]!r} is not a 16-bit value")
        for name in ("INJECT1_0", "INJECT1_1"):
            if cell[name] not in ("YES", "NO"):
                sys.exit(f"cell_bench: {name} {cell[name]!r} is neither YES nor NO")
    return cells


# 16-bit literals of a source file, taken as INIT values
def read_literals(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    values = set()
    for base, digits in re.findall(r"16\s*'\s*([hHbB])\s*([0-9a-fA-F_]+)", text):
        values.add(int(digits.replace("_", ""), 16 if base in "hH" else 2))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", action="append", default=[], help="yosys dump of the elaborated RTL")
    parser.add_argument("--source", action="append", default=[], help="RTL file that instantiates CCU2C")
    parser.add_argument("--random", type=int, default=32, help="random INIT pairs per INJECT1 pair")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    configs = []
    seen = set()

    def add(label, init0, init1, inject0, inject1):
        key = (init0, init1, inject0, inject1)
        if key in seen:
            return False
        seen.add(key)
        configs.append((label,) + key)
        return True

    # parameter sets of the RTL as elaborated
    cells = []
    for path in options.dump:
        cells += read_dump(path)
    for cell in cells:
        add("rtl", cell["INIT0"], cell["INIT1"], cell["INJECT1_0"], cell["INJECT1_1"])

    # every INIT value of the RTL in either half, with every INJECT1 pair
    values = {cell["INIT0"] for cell in cells} | {cell["INIT1"] for cell in cells}
    for path in options.source:
        values |= read_literals(path)
    for init0 in sorted(values):
        for init1 in sorted(values):
            for inject0, inject1 in INJECT_PAIRS:
                add("rtl value", init0, init1, inject0, inject1)

    # yosys adder mapping and nextpnr chain feed-in
    for inject0, inject1 in INJECT_PAIRS:
        add("yosys adder", 0x96AA, 0x96AA, inject0, inject1)
    add("nextpnr feed-in", 0x000A, 0xFFFF, "NO", "YES")

    generator = random.Random(options.seed)
    for inject0, inject1 in INJECT_PAIRS:
        added = 0
        while added < options.random:
            added += add("random", generator.getrandbits(16), generator.getrandbits(16), inject0, inject1)

    count = len(configs)
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module tb_carry_cells;",
        "",
        "    reg  [8:0] in;",
        f"    wire [{3 * count - 1}:0] model_out, reference_out;",
        f"    integer mismatches [0:{count - 1}];",
        f"    reg  [8:0] first [0:{count - 1}];",
        "    integer vector, k, passed, failed;",
        "",
    ]
    for k, (label, init0, init1, inject0, inject1) in enumerate(configs):
        parameters = (f'.INIT0(16\'h{init0:04X}), .INIT1(16\'h{init1:04X}), '
                      f'.INJECT1_0("{inject0}"), .INJECT1_1("{inject1}")')
        pins = (".CIN(in[8]), .A0(in[0]), .B0(in[1]), .C0(in[2]), .D0(in[3]), "
                ".A1(in[4]), .B1(in[5]), .C1(in[6]), .D1(in[7]), "
                f".S0({{out}}[{3 * k}]), .S1({{out}}[{3 * k + 1}]), .COUT({{out}}[{3 * k + 2}])")
        lines.append(f"    CCU2C #({parameters}) u_model_{k} ({pins.format(out='model_out')});")
        lines.append(f"    REFERENCE_CCU2C #({parameters}) u_reference_{k} ({pins.format(out='reference_out')});")
    lines += [
        "",
        "    initial begin",
        f"        for (k = 0; k < {count}; k = k + 1) begin",
        "            mismatches[k] = 0;",
        "            first[k] = 0;",
        "        end",
        "",
        "        for (vector = 0; vector < 512; vector = vector + 1) begin",
        "            in = vector;",
        "            #1;",
        f"            for (k = 0; k < {count}; k = k + 1)",
        "                if (model_out[3 * k +: 3] !== reference_out[3 * k +: 3]) begin",
        "                    if (mismatches[k] == 0)",
        "                        first[k] = in;",
        "                    mismatches[k] = mismatches[k] + 1;",
        "                end",
        "        end",
        "",
        "        passed = 0;",
        "        failed = 0;",
    ]
    for k, (label, init0, init1, inject0, inject1) in enumerate(configs):
        name = f"{label} INIT0 16'h{init0:04X} INIT1 16'h{init1:04X} INJECT1 {inject0}/{inject1}"
        lines += [
            f"        if (mismatches[{k}] == 0) passed = passed + 1;",
            "        else begin",
            "            failed = failed + 1;",
            f'            $display("FAIL {name}: %0d of 512 inputs differ, first at CIN D1..A1 D0..A0 = %b %b %b",',
            f"                     mismatches[{k}], first[{k}][8], first[{k}][7:4], first[{k}][3:0]);",
            "        end",
        ]
    lines += [
        f'        $display("{len(cells)} carry cells in the elaborated RTL, {len(values)} INIT values, '
        f'{count} parameter sets");',
        '        $display("%0d passed, %0d failed", passed, failed);',
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{len(cells)} cells, INIT values {' '.join(f'{v:04X}' for v in sorted(values))}, {count} parameter sets")


if __name__ == "__main__":
    main()
