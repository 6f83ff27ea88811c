"""Cell library and flat gate-level netlist reader for the stuck-at ATPG."""

import itertools
import re

PHYSICAL_CELLS = re.compile(r"__(fill|tap|tapvpwrvgnd|decap|diode|lpflow_|fakediode)")
SCAN_FLOP = re.compile(r"__sdf(r|s|x)tp_\d+$")
PLAIN_FLOP = re.compile(r"__df(r|s|x)tp_\d+$")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")
TIE_CELL = re.compile(r"__conb_\d+$")
MACRO = re.compile(r"^sky130_sram_")

SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


def read_liberty(path):
    """Return {cell: {"inputs": [...], "outputs": {pin: function or None}}}."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        inputs = []
        outputs = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_name = pin.group(1)
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            if not direction or pin_name in SUPPLY_PINS:
                continue
            if direction.group(1) == "input":
                inputs.append(pin_name)
            elif direction.group(1) == "output":
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split("timing")[0])
                outputs[pin_name] = function.group(1) if function else None
        cells[name] = {"inputs": inputs, "outputs": outputs}
    return cells


def truth_table(function, inputs):
    """Truth table of a Liberty SOP function as an int over 2**len(inputs) rows."""
    expression = function.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    expression = re.sub(r"\b(\w+)'", r" not \1", expression)
    code = compile(expression, "<liberty>", "eval")
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: bool((row >> bit) & 1) for bit, name in enumerate(inputs)}
        if eval(code, {"__builtins__": {}}, values):
            table |= 1 << row
    return table


def support(function, inputs):
    used = set(re.findall(r"[A-Za-z_]\w*", function))
    return [name for name in inputs if name in used]


CELL_RE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^(){}\s]+(?:\s*\[\d+\])?)?\s*\)", re.S)
ASSIGN_RE = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
DECL_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def net_key(token):
    token = token.strip()
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def split_bits(token):
    token = token.strip()
    if token.startswith("{"):
        return [net_key(part) for part in token[1:-1].split(",")]
    return [net_key(token)]


def display_name(key):
    return key[1:] if key.startswith("\\") else key


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise SystemExit("netlist: no module %s in %s" % (top, path))
    end = text.index("endmodule", start.end())
    module = text[start.end():end]
    header_end = module.index(");") + 2
    body = module[header_end:]

    ports = []
    for direction, msb, lsb, names in DECL_RE.findall(body):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports.append((direction, "%s[%d]" % (name, bit)))
            else:
                ports.append((direction, name))

    alias = {}
    for left, right in ASSIGN_RE.findall(body):
        alias[net_key(left)] = net_key(right)

    instances = []
    for master, name, pins in CELL_RE.findall(body):
        if master in ("module", "assign", "input", "output", "inout", "wire", "endmodule"):
            continue
        connections = {}
        for pin, net in PIN_RE.findall(pins):
            if net is None or net == "":
                continue
            connections[pin] = split_bits(net)
        instances.append((master, net_key(name), connections))
    return ports, alias, instances
