import json
import os
import re

TRELLIS = "/usr/local/share/trellis/database/ECP5"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"


class OperatorError(Exception):
    pass


# file kinds

def file_kind(path, lines):
    name = os.path.basename(path)
    if name.endswith((".sv", ".svh", ".v")):
        return "sv"
    if name.endswith(".py"):
        return "python"
    if name.endswith(".lpf"):
        return "lpf"
    if name.endswith((".mk", ".tcl", ".sh")) or name == "Makefile":
        return "flow"
    if name.endswith(".csv") and lines:
        columns = csv_fields(lines[0])
        if "pin" in columns and "io_type" in columns:
            return "pins"
        if "vccio" in columns:
            return "banks"
        if "mhz" in columns:
            return "clocks"
    return None


class Device:
    def __init__(self, database=None):
        database = database or os.environ.get("TRELLIS_DB", TRELLIS)
        path = os.path.join(database, DEVICE, "iodb.json")
        try:
            with open(path) as handle:
                iodb = json.load(handle)
        except OSError as failure:
            raise OperatorError(f"device database not readable: {failure}")
        meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.pins = {}
        for name, site in iodb["packages"][PACKAGE].items():
            key = (site["row"], site["col"], site["pio"])
            self.pins[name] = {"bank": meta[key]["bank"], "pio": site["pio"], "site": key}


class Source:
    """One file as the operators see it."""

    def __init__(self, path, lines, kind=None, device_loader=None):
        self.path = path
        self.lines = lines
        self.kind = kind or file_kind(path, lines)
        self._device_loader = device_loader or Device
        self._device = None
        self.columns = csv_fields(lines[0]) if self.kind in ("pins", "banks", "clocks") else []
        self._used_pins = None
        self._skip = eligible_mask(self.kind, lines)

    @property
    def device(self):
        if self._device is None:
            self._device = self._device_loader()
        return self._device

    def used_pins(self):
        if self._used_pins is None:
            used = set()
            for line in self.lines[1:]:
                fields = csv_fields(line)
                if len(fields) != len(self.columns):
                    continue
                row = dict(zip(self.columns, fields))
                used.update(pin for pin in (row.get("pin"), row.get("complement")) if pin)
            self._used_pins = used
        return self._used_pins

    def eligible(self, index):
        return not self._skip[index]


# csv fields with their spans

def csv_spans(line):
    spans = []
    position = 0
    text = line.rstrip("\r\n")
    while True:
        if position < len(text) and text[position] == '"':
            end = position + 1
            while end < len(text):
                if text[end] == '"':
                    if end + 1 < len(text) and text[end + 1] == '"':
                        end += 2
                        continue
                    break
                end += 1
            end = min(end + 1, len(text))
        else:
            comma = text.find(",", position)
            end = len(text) if comma < 0 else comma
        spans.append((position, end))
        if end >= len(text) or text[end] != ",":
            break
        position = end + 1
    return spans


def csv_fields(line):
    fields = []
    for start, end in csv_spans(line):
        field = line[start:end]
        if field.startswith('"') and field.endswith('"') and len(field) >= 2:
            field = field[1:-1].replace('""', '"')
        fields.append(field.strip())
    return fields


def replace_field(line, columns, column, value):
    spans = csv_spans(line)
    start, end = spans[columns.index(column)]
    return line[:start] + value + line[end:]


# masking of comments, strings and literals

SV_LITERAL = re.compile(r"(?<![\w$'.])(\d+)?\s*'([sS]?)([dDbBhHoO])\s*([0-9a-fA-F_xXzZ?]+)")


def mask_sv(line):
    masked = list(line.rstrip("\n"))
    index = 0
    while index < len(masked):
        char = masked[index]
        if char == "/" and index + 1 < len(masked) and masked[index + 1] == "/":
            for rest in range(index, len(masked)):
                masked[rest] = " "
            break
        if char == '"':
            end = index + 1
            while end < len(masked) and masked[end] != '"':
                end += 2 if masked[end] == "\\" else 1
            for rest in range(index, min(end + 1, len(masked))):
                masked[rest] = "x"
            index = end + 1
            continue
        index += 1
    return "".join(masked)


def mask_python(line):
    masked = list(line.rstrip("\n"))
    index = 0
    while index < len(masked):
        char = masked[index]
        if char == "#":
            for rest in range(index, len(masked)):
                masked[rest] = " "
            break
        if char in "'\"":
            end = index + 1
            while end < len(masked) and masked[end] != char:
                end += 2 if masked[end] == "\\" else 1
            for rest in range(index, min(end + 1, len(masked))):
                masked[rest] = "x"
            index = end + 1
            continue
        index += 1
    return "".join(masked)


SV_SKIP_START = re.compile(
    r"^\s*(`|module\b|endmodule\b|package\b|endpackage\b|import\b|input\b|output\b|inout\b|logic\b|wire\b|reg\b|"
    r"bit\b|int\b|integer\b|genvar\b|typedef\b|parameter\b|function\b|endfunction\b|task\b|endtask\b|for\b|"
    r"initial\b|final\b|assert\b|\$)")
SV_SKIP_ANYWHERE = re.compile(r"\$(display|error|fatal|warning|info|finish|stop|write)\b|\bassert\b|\bfor\s*\(")
PYTHON_SKIP_START = re.compile(r"^\s*(def\b|class\b|import\b|from\b|@|\"\"\"|''')")


def eligible_mask(kind, lines):
    """True for every line that no operator may touch."""
    skip = [False] * len(lines)
    if kind == "sv":
        in_block = False
        for index, line in enumerate(lines):
            if in_block or "/*" in line or "*/" in line:
                skip[index] = True
                if "/*" in line and "*/" not in line.split("/*", 1)[1]:
                    in_block = True
                if "*/" in line:
                    in_block = False
                continue
            masked = mask_sv(line)
            if not masked.strip() or SV_SKIP_START.match(masked) or SV_SKIP_ANYWHERE.search(masked):
                skip[index] = True
    elif kind == "python":
        in_string = None
        for index, line in enumerate(lines):
            quotes = [q for q in ('"""', "'''") if q in line]
            if in_string:
                skip[index] = True
                if in_string in line:
                    in_string = None
                continue
            if quotes:
                skip[index] = True
                if line.count(quotes[0]) % 2 == 1:
                    in_string = quotes[0]
                continue
            masked = mask_python(line)
            if not masked.strip() or PYTHON_SKIP_START.match(masked):
                skip[index] = True
    elif kind in ("pins", "banks", "clocks"):
        skip[0] = True
        for index, line in enumerate(lines):
            if not line.strip() or line.lstrip().startswith("#"):
                skip[index] = True
    else:
        for index, line in enumerate(lines):
            if not line.strip() or line.lstrip().startswith("#"):
                skip[index] = True
    return skip


def masked_for(kind, line):
    return mask_python(line) if kind == "python" else mask_sv(line)


def depths(masked):
    """Bracket depth before each character."""
    result = []
    depth = 0
    for char in masked:
        if char in ")]}":
            depth -= 1
        result.append(depth)
        if char in "([{":
            depth += 1
    return result


def square_depths(masked):
    result = []
    depth = 0
    for char in masked:
        if char == "]":
            depth -= 1
        result.append(depth)
        if char == "[":
            depth += 1
    return result


def literal_spans(masked):
    return [match.span() for match in SV_LITERAL.finditer(masked)]


def inside(position, spans):
    return any(start <= position < end for start, end in spans)


def previous_char(masked, position):
    index = position - 1
    while index >= 0 and masked[index] in " \t":
        index -= 1
    return masked[index] if index >= 0 else ""


def previous_word(masked, position):
    match = re.search(r"(\w+)\s*$", masked[:position])
    return match.group(1) if match else ""


OPERAND_END = re.compile(r"[\w$)\]}'\"]")
KEYWORDS_BEFORE_UNARY = {"return", "begin", "else", "case", "if", "and", "or", "not", "in", "assign"}


def binary_at(masked, position):
    before = previous_char(masked, position)
    if not before or not OPERAND_END.match(before):
        return False
    return previous_word(masked, position) not in KEYWORDS_BEFORE_UNARY


def nonblocking_position(masked):
    """Column of the nonblocking assignment of an SV line, or -1."""
    level = depths(masked)
    index = 0
    while index < len(masked):
        if level[index] == 0:
            pair = masked[index:index + 2]
            if pair == "<=":
                return index
            if masked[index] == "=" and pair != "==" and (index == 0 or masked[index - 1] not in "=!<>"):
                return -1
        index += 1
    return -1


def token_sites(line, kind, pattern, replacement, accept=None):
    masked = masked_for(kind, line)
    literals = literal_spans(masked) if kind == "sv" else []
    declaration = kind == "sv" and is_declaration(masked)
    squares = square_depths(masked)
    sites = []
    for match in re.finditer(pattern, masked):
        start, end = match.span()
        if inside(start, literals):
            continue
        if declaration and squares[start] > 0:
            continue
        if accept and not accept(masked, start, end):
            continue
        sites.append(line[:start] + replacement + line[end:])
    return sites


def is_declaration(masked):
    return bool(re.match(r"^\s*(localparam|parameter|logic|wire|reg|bit|input|output|inout)\b", masked))


# operators

OPERATORS = {}


def operator(name, kinds, summary):
    def register(function):
        OPERATORS[name] = Operator(name, kinds, summary, function)
        return function
    return register


class Operator:
    def __init__(self, name, kinds, summary, function):
        self.name = name
        self.kinds = kinds
        self.summary = summary
        self.function = function

    def sites(self, source, index):
        if source.kind not in self.kinds or not source.eligible(index):
            return []
        line = source.lines[index].rstrip("\n")
        found = []
        for mutated in self.function(line, source):
            if mutated.strip() != line.strip() and mutated not in found:
                found.append(mutated)
        if line.strip() and any(mutated.strip() == "" for mutated in found) and self.name != "drop-clock":
            raise OperatorError(f"{self.name} emptied a line")
        return found


CODE = ("sv", "python")


@operator("lt-to-le", CODE, "comparison < becomes <=")
def lt_to_le(line, source):
    return token_sites(line, source.kind, r"(?<![<\-=])<(?![<=\-])", "<=")


@operator("le-to-lt", CODE, "comparison <= becomes <")
def le_to_lt(line, source):
    if source.kind == "python":
        return token_sites(line, source.kind, r"(?<!<)<=", "<")
    nonblocking = nonblocking_position(mask_sv(line))
    return token_sites(line, source.kind, r"(?<![<=!>])<=(?!=)", "<",
                       lambda masked, start, end: start != nonblocking)


@operator("gt-to-ge", CODE, "comparison > becomes >=")
def gt_to_ge(line, source):
    return token_sites(line, source.kind, r"(?<![>\-=])>(?![>=])", ">=")


@operator("ge-to-gt", CODE, "comparison >= becomes >")
def ge_to_gt(line, source):
    return token_sites(line, source.kind, r"(?<![>=!<])>=(?!=)", ">")


@operator("eq-to-ne", CODE, "equality == becomes !=")
def eq_to_ne(line, source):
    return token_sites(line, source.kind, r"(?<![=!<>])==(?![=?])", "!=")


@operator("ne-to-eq", CODE, "inequality != becomes ==")
def ne_to_eq(line, source):
    return token_sites(line, source.kind, r"!=(?![=?])", "==")


@operator("add-to-sub", CODE, "binary + becomes -")
def add_to_sub(line, source):
    return token_sites(line, source.kind, r"(?<![+])\+(?![+=:])", "-",
                       lambda masked, start, end: binary_at(masked, start))


@operator("sub-to-add", CODE, "binary - becomes +")
def sub_to_add(line, source):
    return token_sites(line, source.kind, r"(?<![\-])-(?![\-=:>])", "+",
                       lambda masked, start, end: binary_at(masked, start))


@operator("and-to-or", CODE, "logical and becomes or")
def and_to_or(line, source):
    if source.kind == "python":
        return token_sites(line, source.kind, r"\band\b", "or")
    return token_sites(line, source.kind, r"(?<!&)&&(?!&)", "||")


@operator("or-to-and", CODE, "logical or becomes and")
def or_to_and(line, source):
    if source.kind == "python":
        return token_sites(line, source.kind, r"\bor\b", "and")
    return token_sites(line, source.kind, r"(?<!\|)\|\|(?!\|)", "&&")


def constant_sites(line, source, step):
    masked = masked_for(source.kind, line)
    declaration = source.kind == "sv" and is_declaration(masked)
    squares = square_depths(masked)
    sites = []
    literals = []
    if source.kind == "sv":
        for match in SV_LITERAL.finditer(masked):
            literals.append(match.span())
            start, end = match.span()
            if declaration and squares[start] > 0:
                continue
            width, signed, base, digits = match.groups()
            clean = digits.replace("_", "")
            if re.search(r"[xXzZ?]", clean):
                continue
            radix = {"d": 10, "b": 2, "h": 16, "o": 8}[base.lower()]
            try:
                value = int(clean, radix)
            except ValueError:
                continue
            changed = value + step
            if changed < 0 or (width and changed >= 1 << int(width)):
                continue
            if radix == 10:
                text = str(changed)
            else:
                text = format(changed, {2: "b", 8: "o", 16: "x"}[radix]).zfill(len(clean))
                if radix == 16 and clean.upper() == clean and any(c.isalpha() for c in clean):
                    text = text.upper()
            digits_start = match.start(4)
            sites.append(line[:digits_start] + text + line[end:])
        plain = r"(?<![\w$'.])\d+(?![\w'.])"
    else:
        plain = r"(?<![\w.])(0[xX][0-9a-fA-F]+|\d+)(?![\w.])"
    for match in re.finditer(plain, masked):
        start, end = match.span()
        if inside(start, literals) or (declaration and squares[start] > 0):
            continue
        text = match.group(0)
        if source.kind == "python" and len(text) > 1 and text[0] == "0" and text[1] not in "xX":
            continue
        value = int(text, 16) if text[:2] in ("0x", "0X") else int(text)
        changed = value + step
        if changed < 0:
            continue
        new = (text[:2] + format(changed, "x")) if text[:2] in ("0x", "0X") else str(changed)
        sites.append(line[:start] + new + line[end:])
    return sites


@operator("const-inc", CODE, "an integer constant goes up by one")
def const_inc(line, source):
    return constant_sites(line, source, 1)


@operator("const-dec", CODE, "an integer constant goes down by one")
def const_dec(line, source):
    return constant_sites(line, source, -1)


def matching_close(masked, open_index):
    depth = 0
    for index in range(open_index, len(masked)):
        if masked[index] in "([{":
            depth += 1
        elif masked[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index
    return -1


@operator("swap-ternary", ("sv",), "the two branches of ?: are swapped")
def swap_ternary(line, source):
    masked = mask_sv(line)
    literals = literal_spans(masked)
    sites = []
    for question in [i for i, c in enumerate(masked) if c == "?" and not inside(i, literals)]:
        if masked[question - 1:question] in ("=",) or masked[question + 1:question + 2] in ("?",):
            continue
        depth = 0
        nested = 0
        colon = -1
        for index in range(question + 1, len(masked)):
            char = masked[index]
            if char in "([{":
                depth += 1
            elif char in ")]}":
                depth -= 1
                if depth < 0:
                    break
            elif depth == 0 and char == "?" and not inside(index, literals):
                nested += 1
            elif depth == 0 and char == ":":
                if nested == 0:
                    colon = index
                    break
                nested -= 1
            elif depth == 0 and char in ";,":
                break
        if colon < 0:
            continue
        depth = 0
        end = -1
        for index in range(colon + 1, len(masked)):
            char = masked[index]
            if char in "([{":
                depth += 1
            elif char in ")]}":
                depth -= 1
                if depth < 0:
                    end = index
                    break
            elif depth == 0 and char in ";,":
                end = index
                break
        if end < 0:
            continue
        then_part, else_part = line[question + 1:colon], line[colon + 1:end]
        if not then_part.strip() or not else_part.strip():
            continue

        def respace(template, text):
            lead = template[:len(template) - len(template.lstrip())]
            trail = template[len(template.rstrip()):]
            return lead + text.strip() + trail

        sites.append(line[:question + 1] + respace(then_part, else_part) + ":" +
                     respace(else_part, then_part) + line[end:])
    return sites


@operator("invert-if", CODE, "the condition of an if is inverted")
def invert_if(line, source):
    masked = masked_for(source.kind, line)
    sites = []
    if source.kind == "sv":
        for match in re.finditer(r"\bif\s*\(", masked):
            open_index = match.end() - 1
            close = matching_close(masked, open_index)
            if close < 0:
                continue
            condition = line[open_index + 1:close]
            sites.append(line[:open_index + 1] + "!(" + condition + ")" + line[close:])
    else:
        match = re.match(r"^(\s*(?:el)?if)\s+(.*?)\s*:\s*$", masked)
        if match and match.group(2):
            start, end = match.span(2)
            sites.append(line[:start] + "not (" + line[start:end] + ")" + line[end:])
    return sites


def operand_end(masked, position, kind):
    """End of the operand starting at position, or -1."""
    index = position
    while index < len(masked) and masked[index] in " \t":
        index += 1
    while index < len(masked) and masked[index] in "~!":
        index += 1
    start = index
    if index < len(masked) and masked[index] in "([{":
        close = matching_close(masked, index)
        if close < 0:
            return -1
        index = close + 1
    else:
        if kind == "sv":
            literal = SV_LITERAL.match(masked, index)
            if literal:
                return literal.end()
        match = re.compile(r"[A-Za-z_][\w$]*(?:(?:::|\.)[A-Za-z_][\w$]*)*|\d+").match(masked, index)
        if not match:
            return -1
        index = match.end()
    while index < len(masked) and masked[index] in "[(":
        close = matching_close(masked, index)
        if close < 0:
            return -1
        index = close + 1
        if kind == "python":
            attribute = re.compile(r"\.[A-Za-z_]\w*").match(masked, index)
            if attribute:
                index = attribute.end()
    return index if index > start else -1


@operator("drop-sum-term", CODE, "one added term of a sum is dropped")
def drop_sum_term(line, source):
    masked = masked_for(source.kind, line)
    literals = literal_spans(masked) if source.kind == "sv" else []
    sites = []
    for match in re.finditer(r"(?<![+])\+(?![+=:])", masked):
        plus = match.start()
        if inside(plus, literals) or not binary_at(masked, plus):
            continue
        end = operand_end(masked, plus + 1, source.kind)
        if end < 0:
            continue
        after = masked[end:].lstrip()
        if after[:1] in ("*", "/", "%", ".", "'") or after.startswith("**"):
            continue
        left = plus
        while left > 0 and masked[left - 1] in " \t":
            left -= 1
        sites.append(line[:left] + line[end:])
    return sites


# constraint operators

def pin_row(line, source):
    fields = csv_fields(line)
    if len(fields) != len(source.columns):
        return None
    return dict(zip(source.columns, fields))


@operator("pin-other-bank", ("pins",), "a port is moved to a free pin of another bank")
def pin_other_bank(line, source):
    row = pin_row(line, source)
    if not row or row.get("pin") not in source.device.pins:
        return []
    pins = source.device.pins
    bank = pins[row["pin"]]["bank"]
    pio = pins[row["pin"]]["pio"]
    used = source.used_pins()
    return [replace_field(line, source.columns, "pin", name) for name in sorted(pins)
            if name not in used and pins[name]["bank"] != bank and pins[name]["pio"] == pio]


@operator("pin-cd-pair", ("pins",), "a differential port is moved to the C pin of a free C/D pair in its bank")
def pin_cd_pair(line, source):
    row = pin_row(line, source)
    if not row or row.get("pair") != "AB" or row.get("pin") not in source.device.pins:
        return []
    pins = source.device.pins
    bank = pins[row["pin"]]["bank"]
    used = source.used_pins()
    sites = []
    for name in sorted(pins):
        entry = pins[name]
        if entry["bank"] != bank or entry["pio"] != "C" or name in used:
            continue
        row_, col, _ = entry["site"]
        partner = [other for other, value in pins.items() if value["site"] == (row_, col, "D")]
        if partner and partner[0] not in used:
            sites.append(replace_field(line, source.columns, "pin", name))
    return sites


IO_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVCMOS18": "LVCMOS25",
           "LVCMOS12": "LVCMOS25", "LVCMOS15": "LVCMOS25", "LVDS25": "LVCMOS25"}


@operator("io-standard", ("pins", "lpf"), "the I/O standard of a port is changed")
def io_standard(line, source):
    if source.kind == "lpf":
        match = re.search(r"IO_TYPE\s*=\s*(\w+)", line)
        if not match or match.group(1) not in IO_SWAP:
            return []
        return [line[:match.start(1)] + IO_SWAP[match.group(1)] + line[match.end(1):]]
    row = pin_row(line, source)
    if not row or row.get("io_type") not in IO_SWAP:
        return []
    return [replace_field(line, source.columns, "io_type", IO_SWAP[row["io_type"]])]


VCCIO_SWAP = {"2.5": "3.3", "3.3": "2.5", "1.8": "2.5", "1.5": "2.5", "1.2": "2.5"}


@operator("bank-vccio", ("banks",), "the supply voltage of a bank is changed")
def bank_vccio(line, source):
    row = pin_row(line, source)
    if not row or row.get("vccio") not in VCCIO_SWAP:
        return []
    return [replace_field(line, source.columns, "vccio", VCCIO_SWAP[row["vccio"]])]


def halved(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return format(value / 2, "g") if value > 0 else None


@operator("clock-frequency", ("clocks", "lpf"), "a clock frequency constraint is halved")
def clock_frequency(line, source):
    if source.kind == "lpf":
        match = re.search(r"^\s*FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)\s*MHZ", line, re.IGNORECASE)
        if not match or halved(match.group(1)) is None:
            return []
        return [line[:match.start(1)] + halved(match.group(1)) + line[match.end(1):]]
    row = pin_row(line, source)
    if not row or halved(row.get("mhz", "")) is None:
        return []
    return [replace_field(line, source.columns, "mhz", halved(row["mhz"]))]


@operator("drop-clock", ("clocks", "lpf"), "a clock constraint is deleted")
def drop_clock(line, source):
    if source.kind == "lpf":
        return [""] if re.match(r"^\s*FREQUENCY\b", line, re.IGNORECASE) else []
    row = pin_row(line, source)
    return [""] if row and row.get("mhz") else []


# flow setting operators

@operator("flow-speed-grade", ("flow",), "the speed grade given to place and route is changed")
def flow_speed_grade(line, source):
    match = re.search(r"--speed(\s+|=)(\d)\b", line)
    if not match:
        return []
    grade = {"8": "6", "7": "8", "6": "8"}.get(match.group(2))
    return [line[:match.start(2)] + grade + line[match.end(2):]] if grade else []


@operator("flow-device", ("flow",), "the device size given to place and route is changed")
def flow_device(line, source):
    match = re.search(r"--(um5g-|um-)?(25|45|85)k\b", line)
    if not match:
        return []
    size = {"85": "45", "45": "85", "25": "85"}[match.group(2)]
    return [line[:match.start(2)] + size + line[match.end(2):]]


@operator("flow-package", ("flow",), "the package given to place and route is changed")
def flow_package(line, source):
    match = re.search(r"--package(\s+|=)(CABGA\d+|CSFBGA\d+)\b", line)
    if not match:
        return []
    other = "CABGA381" if match.group(2) != "CABGA381" else "CABGA756"
    return [line[:match.start(2)] + other + line[match.end(2):]]


PNR_COMMAND = re.compile(r"^\s*(?:\S+=\S+\s+)*nextpnr-ecp5\b(?!\s+--(version|help)\b)")


@operator("flow-drop-option", ("flow",), "a constraint option of place and route is dropped")
def flow_drop_option(line, source):
    if not PNR_COMMAND.match(line):
        return []
    sites = []
    for match in re.finditer(r"\s--(lpf|freq|sdc|pre-pack|pre-place)(\s+|=)(\S+)", line):
        sites.append(line[:match.start()] + line[match.end():])
    return sites


@operator("flow-frequency", ("flow",), "the target frequency given to place and route is halved")
def flow_frequency(line, source):
    match = re.search(r"--freq(\s+|=)([\d.]+)", line)
    if not match or halved(match.group(2)) is None:
        return []
    return [line[:match.start(2)] + halved(match.group(2)) + line[match.end(2):]]


@operator("flow-allow-fail", ("flow",), "place and route is allowed to miss timing")
def flow_allow_fail(line, source):
    match = PNR_COMMAND.match(line)
    if not match or "--timing-allow-fail" in line:
        return []
    return [line[:match.end()] + " --timing-allow-fail" + line[match.end():]]


def apply_row(lines, index, mutated):
    """Lines of the file with line index replaced, keeping its indentation; an empty mutation deletes it."""
    current = lines[index]
    ending = current[len(current.rstrip("\r\n")):]
    if not mutated.strip():
        return lines[:index] + lines[index + 1:]
    indent = current[:len(current) - len(current.lstrip(" \t"))]
    return lines[:index] + [indent + mutated.strip() + ending] + lines[index + 1:]
