#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
TRELLIS = "/usr/local/share/trellis/database/ECP5"

PIN_COLUMNS = ["port", "pin", "complement", "bank", "pair", "io_type", "direction", "special", "function"]
BANK_COLUMNS = ["bank", "vccio", "use"]
CLOCK_COLUMNS = ["clock", "kind", "mhz", "timed", "source"]

# supply of each standard and whether it takes a pair
IO_TYPES = {
    "LVDS": (2.5, True),
    "LVCMOS25": (2.5, False),
    "LVCMOS33": (3.3, False),
    "LVCMOS18": (1.8, False),
}

DIRECTION_PREFIX = {"input": "INPUT", "output": "OUTPUT", "inout": "BIDIR"}
PARTNER = {"A": "B", "C": "D"}
SIDE_BANKS = {2, 3, 6, 7}


class PlanError(Exception):
    pass


def read_table(path, columns):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        try:
            header = next(reader)
        except StopIteration:
            raise PlanError(f"{path}: empty file")
        if header != columns:
            raise PlanError(f"{path}: header is {header}, expected {columns}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(columns):
                raise PlanError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
            rows.append((number, dict(zip(columns, (field.strip() for field in row)))))
        return rows


class Device:
    def __init__(self, database):
        iodb_path = os.path.join(database, DEVICE, "iodb.json")
        with open(iodb_path) as handle:
            iodb = json.load(handle)
        self.pins = iodb["packages"][PACKAGE]
        self.meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.by_site = {(v["row"], v["col"], v["pio"]): name for name, v in self.pins.items()}
        with open(os.path.join(database, DEVICE, "tilegrid.json")) as handle:
            grid = json.load(handle)
        self.tile_types = {}
        for name, tile in grid.items():
            match = re.search(r"R(\d+)C(\d+)$", name.split(":")[0])
            if match:
                self.tile_types.setdefault((int(match.group(1)), int(match.group(2))), []).append(tile["type"])
        self.tiledata = os.path.join(database, "tiledata")
        self.base_types = {}
        self.height = max(v["row"] for v in self.pins.values())
        self.width = max(v["col"] for v in self.pins.values())

    def site(self, pin):
        entry = self.pins[pin]
        return entry["row"], entry["col"], entry["pio"]

    def bank(self, pin):
        return self.meta[self.site(pin)]["bank"]

    def function(self, pin):
        return self.meta[self.site(pin)].get("function", "")

    def pio_tile_type(self, pin):
        # the PIO configuration tile sits beside the site, as nextpnr's bitstream writer places it
        row, col, pio = self.site(pin)
        if row == 0:
            key, prefix = ((0, col), "PIOT0") if pio == "A" else ((0, col + 1), "PIOT1")
        elif col == 0:
            key, prefix = (row + 1, 0), "PICL1"
        elif col == self.width:
            key, prefix = (row + 1, col), "PICR1"
        elif pio == "A":
            key, prefix = (row, col), "PICB0"
        else:
            key, prefix = (row, col + 1), "PICB1"
        for tile_type in self.tile_types.get(key, []):
            if tile_type.startswith(prefix) or tile_type.endswith(prefix):
                return tile_type
        raise PlanError(f"pin {pin}: no PIO tile {prefix} at {key}")

    def legal_base_types(self, pin):
        tile_type = self.pio_tile_type(pin)
        pio = self.site(pin)[2]
        cache_key = (tile_type, pio)
        if cache_key not in self.base_types:
            options = set()
            with open(os.path.join(self.tiledata, tile_type, "bits.db")) as handle:
                inside = False
                for line in handle:
                    if line.startswith("."):
                        inside = line.split()[:2] == [".config_enum", f"PIO{pio}.BASE_TYPE"]
                    elif inside and line.strip():
                        options.add(line.split()[0])
            if not options:
                raise PlanError(f"pin {pin}: tile {tile_type} lists no PIO{pio}.BASE_TYPE")
            self.base_types[cache_key] = options
        return self.base_types[cache_key]


def check(pins, banks, clocks, device):
    errors = []
    bank_vccio = {}
    for number, row in banks:
        try:
            bank_vccio[int(row["bank"])] = float(row["vccio"])
        except ValueError:
            errors.append(f"banks line {number}: bad bank or vccio")

    seen_ports = {}
    used_pins = {}
    for number, row in pins:
        where = f"pins line {number} ({row['port'] or '?'})"
        port, pin = row["port"], row["pin"]
        if not port or not pin:
            errors.append(f"{where}: port and pin are required")
            continue
        if port in seen_ports:
            errors.append(f"{where}: port already placed on line {seen_ports[port]}")
        seen_ports[port] = number
        if pin not in device.pins:
            errors.append(f"{where}: pin {pin} is not a user pin of {PACKAGE}")
            continue
        io_type, direction = row["io_type"], row["direction"]
        if io_type not in IO_TYPES:
            errors.append(f"{where}: unknown I/O standard {io_type}")
            continue
        if direction not in DIRECTION_PREFIX:
            errors.append(f"{where}: direction must be input, output or inout")
            continue
        vccio, differential = IO_TYPES[io_type]

        bank = device.bank(pin)
        if row["bank"] != str(bank):
            errors.append(f"{where}: pin {pin} is in bank {bank}, the plan puts this port in bank {row['bank']}")
        if bank not in bank_vccio:
            errors.append(f"{where}: bank {bank} has no supply in the bank table")
        elif abs(bank_vccio[bank] - vccio) > 1e-6:
            errors.append(f"{where}: {io_type} needs {vccio} V, bank {bank} is at {bank_vccio[bank]} V")

        function = device.function(pin)
        if row["special"] and row["special"] != function:
            errors.append(f"{where}: needs pin function {row['special']}, pin {pin} is '{function or 'plain'}'")

        row_, col, pio = device.site(pin)
        for taken in [pin] + ([row["complement"]] if row["complement"] else []):
            if taken in used_pins:
                errors.append(f"{where}: pin {taken} already used by {used_pins[taken]}")
            used_pins[taken] = port

        if differential:
            if row["pair"] not in ("AB", "CD"):
                errors.append(f"{where}: a differential port needs pair AB or CD")
            elif pio != row["pair"][0]:
                errors.append(f"{where}: pin {pin} is PIO {pio}, the plan asks for the true pin of a {row['pair']} pair")
            if pio not in PARTNER:
                errors.append(f"{where}: pin {pin} is PIO {pio}, which is the complement side of its pair")
            else:
                partner = device.by_site.get((row_, col, PARTNER[pio]))
                if partner is None:
                    errors.append(f"{where}: pin {pin} has no bonded complement in {PACKAGE}")
                elif row["complement"] != partner:
                    errors.append(f"{where}: complement of {pin} is {partner}, the table gives '{row['complement']}'")
            if bank not in SIDE_BANKS:
                errors.append(f"{where}: differential pairs are only on the left and right banks")
            if direction != "input" and pio != "A":
                errors.append(f"{where}: a true LVDS driver exists only on A/B pairs")
        else:
            if row["complement"] or row["pair"]:
                errors.append(f"{where}: a single-ended port has no pair or complement")

        base = f"{DIRECTION_PREFIX[direction]}_{io_type}"
        try:
            if base not in device.legal_base_types(pin):
                errors.append(f"{where}: {base} is not a legal setting of pin {pin} (PIO {pio})")
        except (PlanError, OSError) as failure:
            errors.append(f"{where}: {failure}")

    directions = {row["port"]: row["direction"] for _, row in pins}
    for number, row in clocks:
        try:
            float(row["mhz"])
        except ValueError:
            errors.append(f"clocks line {number}: bad frequency '{row['mhz']}'")
        if row["kind"] == "port":
            if directions.get(row["clock"]) != "input":
                errors.append(f"clocks line {number}: clock port {row['clock']} is not an input of the pin table")
        elif row["kind"] != "net":
            errors.append(f"clocks line {number}: kind must be port or net")
        if row["timed"] not in ("yes", "no"):
            errors.append(f"clocks line {number}: timed must be yes or no")
    return errors


def compare_ports(pins, path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        return [f"netlist {path}: no module {top}"]
    module = design["modules"][top]
    netnames = module.get("netnames", {})
    expected = set()
    for name, port in module["ports"].items():
        width = len(port["bits"])
        # one-bit ports are taken as scalars, so the top must not declare [0:0] vectors
        if width == 1:
            expected.add(name)
        else:
            offset = netnames.get(name, {}).get("offset", 0)
            expected.update(f"{name}[{offset + index}]" for index in range(width))
    placed = {row["port"] for _, row in pins}
    errors = [f"port {name} of {top} has no pin" for name in sorted(expected - placed)]
    errors += [f"pin table port {name} is not a port of {top}" for name in sorted(placed - expected)]
    return errors


def write_lpf(path, pins, clocks):
    lines = ["# generated by constraints/pinplan.py from constraints/pins.csv and constraints/clocks.csv, do not edit", ""]
    lines.append("# clocks")
    for _, row in clocks:
        kind = "PORT" if row["kind"] == "port" else "NET"
        lines.append(f'FREQUENCY {kind} "{row["clock"]}" {row["mhz"]} MHZ;')
    lines.append("")
    groups = {}
    for _, row in pins:
        groups.setdefault(row["bank"], []).append(row)
    for bank in sorted(groups, key=int):
        lines.append(f"# bank {bank}")
        for row in groups[bank]:
            lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]}";')
            settings = [f"IO_TYPE={row['io_type']}"]
            if row["io_type"] == "LVDS" and row["direction"] == "input":
                settings.append("DIFFRESISTOR=100")
            lines.append(f'IOBUF PORT "{row["port"]}" {" ".join(settings)};')
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def rst_table(title, header, rows, widths=None):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [header] + rows:
        out.append(f"   * - {line[0]}")
        out.extend(f"     - {cell}" for cell in line[1:])
    out.append("")
    return out


def write_rst(path, pins, banks, clocks, device):
    out = [
        ".. generated by constraints/pinplan.py from constraints/pins.csv, do not edit",
        "",
        "Pins and banks",
        "==============",
        "",
        f"The design uses the {DEVICE} in the {PACKAGE} package, speed grade 8. Every",
        "bank is supplied at 2.5 V. The receive lanes take the true LVDS pins of the",
        "A/B pairs of banks 6 and 3, and the three clock inputs of those banks take",
        "C/D pairs, whose PIO C accepts the LVDS input standard. The output link uses",
        "true LVDS drivers, which exist only on the A pins of the left and right banks.",
        "LVDS inputs use the on-chip 100 ohm differential termination. The board",
        "oscillator, the board reset and the PHY signals are assumed to be 2.5 V LVCMOS.",
        "",
        "A differential port is constrained on its true pin, and the placer takes the",
        "complement pin with it.",
        "",
    ]
    out += ["Banks", "-----", ""]
    out += rst_table("Bank supplies", ["Bank", "VCCIO (V)", "Use"],
                     [[r["bank"], r["vccio"], r["use"]] for _, r in banks])
    out += ["Ports", "-----", ""]
    rows = []
    for _, r in pins:
        function = device.function(r["pin"])
        rows.append([f"``{r['port']}``", r["pin"], r["complement"] or "", r["bank"],
                     r["pair"] or "", r["io_type"], r["direction"], function or "", r["function"]])
    out += rst_table("Top-level ports", ["Port", "Pin", "Complement", "Bank", "Pair", "I/O standard",
                                         "Direction", "Pin function", "Use"], rows)
    out += ["Clock constraints", "-----------------", ""]
    out += ["Every clock below is given a FREQUENCY constraint. The placer times the nets",
            "marked as timed, and a routed build fails when one of them is missing from",
            "its timing report or misses its frequency. Edge clocks and clock pins drive only",
            "clock cells and I/O registers, which the placer does not time.", ""]
    out += rst_table("Clock frequencies", ["Clock", "Kind", "MHz", "Timed", "Source"],
                     [[f"``{r['clock']}``", r["kind"], r["mhz"], r["timed"], r["source"]] for _, r in clocks])
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="check the pin plan against the device database and write the LPF and pin table")
    parser.add_argument("--pins", default=os.path.join(here, "pins.csv"))
    parser.add_argument("--banks", default=os.path.join(here, "banks.csv"))
    parser.add_argument("--clocks", default=os.path.join(here, "clocks.csv"))
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", TRELLIS))
    parser.add_argument("--lpf", help="LPF to write")
    parser.add_argument("--rst", help="pin table section to write")
    parser.add_argument("--netlist", help="yosys JSON whose top ports must match the pin table")
    parser.add_argument("--top", default="l1calo_top")
    args = parser.parse_args()

    try:
        pins = read_table(args.pins, PIN_COLUMNS)
        banks = read_table(args.banks, BANK_COLUMNS)
        clocks = read_table(args.clocks, CLOCK_COLUMNS)
        device = Device(args.database)
        errors = check(pins, banks, clocks, device)
        if args.netlist:
            errors += compare_ports(pins, args.netlist, args.top)
    except (PlanError, OSError, KeyError, json.JSONDecodeError) as failure:
        print(f"pinplan: error: {failure}", file=sys.stderr)
        return 1

    if errors:
        for error in errors:
            print(f"pinplan: error: {error}", file=sys.stderr)
        print(f"pinplan: {len(errors)} errors, nothing written", file=sys.stderr)
        return 1

    if args.lpf:
        write_lpf(args.lpf, pins, clocks)
    if args.rst:
        write_rst(args.rst, pins, banks, clocks, device)
    print(f"pinplan: {len(pins)} ports checked against {DEVICE} {PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
