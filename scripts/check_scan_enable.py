#!/usr/bin/env python3
# Scan enable of every scan flop

import argparse
import fnmatch
import gzip
import itertools
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def say(text):
    print("scan_enable: " + text, flush=True)


def fail(text):
    say("FAIL " + text)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


# Read each scan flop's pins and next state from Liberty
def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if not fnmatch.fnmatchcase(name, wanted) or name in cells:
                continue
            body = block_at(text, match.end() - 1)
            pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            state = re.search(r"\bff\s*\([^)]*\)\s*\{[^}]*?next_state\s*:\s*\"([^\"]+)\"", body, re.S)
            cells[name] = {"pins": pins, "next_state": state.group(1) if state else None, "file": path}
    return cells


def block_at(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[start:at + 1]
    raise ValueError("unbalanced braces in Liberty")


# Turn a Liberty function into a Python one
def compile_function(expression):
    if re.search(r"[\^']", expression):
        raise ValueError(f"operator not handled in '{expression}'")
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|]|\S", expression)
    words = []
    names = set()
    for token in tokens:
        if token in "*&":
            words.append(" and ")
        elif token in "+|":
            words.append(" or ")
        elif token == "!":
            words.append(" not ")
        elif token in "()":
            words.append(token)
        elif re.match(r"[A-Za-z_]\w*$", token):
            names.add(token)
            words.append(f"v[{token!r}]")
        elif token in "01":
            words.append(token == "1" and " True " or " False ")
        else:
            raise ValueError(f"token '{token}' not understood in '{expression}'")
    return eval("lambda v: bool(" + "".join(words) + ")"), names  # noqa: S307


# Find whether the function changes with pin, the fixed pins held
def depends_on(function, names, pin, fixed):
    free = sorted(names - {pin} - set(fixed))
    for values in itertools.product((False, True), repeat=len(free)):
        assignment = dict(zip(free, values)) | fixed
        if function(assignment | {pin: False}) != function(assignment | {pin: True}):
            return True
    return False


# Read the instances, buffers and inverters of each module
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise ValueError("no module found")
    return {plain(name): parse_module(body) for name, body in modules}


def parse_module(body):
    module = {"inputs": set(), "instances": [], "drivers": {}}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word == "input":
            declared = re.sub(r"\[[^\]]*\]", " ", statement[len(word):])
            module["inputs"].update(plain(name) for name in re.split(r"[\s,]+", declared) if name)
        elif word == "assign":
            left, _, right = statement[len(word):].partition("=")
            module["drivers"][plain(left)] = (plain(right), False, "assign")
        elif word not in KEYWORDS:
            match = STATEMENT.match(statement)
            if match:
                cell, name, pins = match.groups()
                connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
                module["instances"].append((plain(cell), plain(name), connections))
    for cell, name, connections in module["instances"]:
        if (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in connections and "Y" in connections:
            module["drivers"][connections["Y"]] = (connections["A"], bool(INVERTER.match(cell)), name)
    return module


# Follow a net back through buffers and inverters to an input
def trace(module, net, port):
    inverted = False
    seen = set()
    while net not in module["inputs"]:
        if net in seen or net not in module["drivers"]:
            return None, f"net {net} is driven by no buffer chain from an input"
        seen.add(net)
        net, flips, _ = module["drivers"][net]
        inverted ^= flips
    if net != port:
        return None, f"reaches the input {net}, not {port}"
    if inverted:
        return None, f"reaches {port} through an odd number of inverters"
    return len(seen), ""


def main():
    parser = argparse.ArgumentParser(description="Prove that every scan flop ignores D while the scan enable port is 1.")
    parser.add_argument("netlist", help="gate-level Verilog of the level")
    parser.add_argument("liberty", nargs="+", help="Liberty files that hold the scan flop cells (.lib or .lib.gz)")
    parser.add_argument("--cells", default="SDFH*", help="scan flop cells (glob), default SDFH*")
    parser.add_argument("--port", default="scan_en", help="scan enable port, default scan_en")
    parser.add_argument("--enable-pin", default="SE")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--top", help="module to check, default the one that instantiates the most scan flops")
    arguments = parser.parse_args()

    # Read the Liberty functions
    say(f"reading {len(arguments.liberty)} Liberty files for {arguments.cells}")
    try:
        cells = liberty_cells(arguments.liberty, arguments.cells)
    except (OSError, ValueError) as error:
        fail(f"cannot read Liberty: {error}")
    if not cells:
        fail(f"no cell matching {arguments.cells} in the Liberty files")

    # Check that D is ignored with the enable at 1, and used with it at 0
    enable, data = arguments.enable_pin, arguments.data_pin
    for name, cell in sorted(cells.items()):
        if not cell["next_state"] or not {enable, data} <= cell["pins"]:
            fail(f"{name} has no flip-flop group or lacks pin {enable} or {data}")
        try:
            function, names = compile_function(cell["next_state"])
        except ValueError as error:
            fail(f"{name}: {error}")
        if enable not in names or data not in names:
            fail(f"{name}: next_state \"{cell['next_state']}\" does not name {enable} and {data}")
        if depends_on(function, names, data, {enable: True}):
            fail(f"{name}: next_state \"{cell['next_state']}\" still depends on {data} with {enable} at 1")
        if not depends_on(function, names, data, {enable: False}):
            fail(f"{name}: next_state \"{cell['next_state']}\" ignores {data} even with {enable} at 0")
        say(f"{name}: next_state \"{cell['next_state']}\" ignores {data} with {enable} at 1")

    # Read the netlist
    say(f"reading {arguments.netlist}")
    try:
        modules = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        fail(f"cannot read the netlist: {error}")

    def flops_in(module):
        return [one for one in module["instances"] if fnmatch.fnmatchcase(one[0], arguments.cells)]

    top = arguments.top or max(modules, key=lambda name: len(flops_in(modules[name])))
    if top not in modules:
        fail(f"module {top} not in the netlist")
    module = modules[top]
    flops = flops_in(module)
    if not flops:
        fail(f"module {top} has no instance of {arguments.cells}")
    if arguments.port not in module["inputs"]:
        fail(f"module {top} has no input {arguments.port}")
    unknown = sorted({cell for cell, _, _ in flops} - cells.keys())
    if unknown:
        fail(f"no Liberty for {', '.join(unknown)}")
    say(f"{top}: {len(flops)} scan flops, {len(module['drivers'])} buffer, inverter and assign outputs")

    # Trace each enable pin back to the port
    wrong = []
    depth = 0
    for cell, name, connections in flops:
        net = connections.get(enable)
        if not net:
            wrong.append(f"{name} ({cell}) has no {enable} connection")
            continue
        hops, why = trace(module, net, arguments.port)
        if hops is None:
            wrong.append(f"{name}: {enable} on {net}: {why}")
        else:
            depth = max(depth, hops)
    for line in wrong[:20]:
        say(line)
    if wrong:
        fail(f"{len(wrong)} of {len(flops)} scan flops have an enable that is not {arguments.port}")
    say(f"pass: all {len(flops)} scan flops take {enable} from {arguments.port} through at most {depth} buffers, "
        f"so with {arguments.port} at 1 none of them captures {data}")


if __name__ == "__main__":
    main()
