#!/usr/bin/env python3
# Pin list of a routed level

import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = {"hbmc": ROOT / "rtl/top/hbmc.sv", "hbmc_chan": ROOT / "rtl/chan/hbmc_chan.sv"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SHOWN = 50

# Port groups of the top, their clock and their hand-off group
TOP_RULES = [
    (r"req[0-7]_\w+", "fclk", "centre"),
    (r"rel(?P<c>[0-7])_\w+", "fclk", "channel {c}"),
    (r"(cmd|tag|ecc)(?P<c>[0-7])_\w+", "pclk{c}", "channel {c}"),
    (r"pclk(?P<c>[0-7])", "pclk{c}", "channel {c}"),
    (r"rst_pclk(?P<c>[0-7])_n", "async", "channel {c}"),
    (r"ring_(in|out)_\w+", "rclk", "centre"),
    (r"scan_(in|out)\d+", "sclk (shift)", "centre"),
    (r"(?P<clock>fclk|rclk|sclk)", "{clock}", "centre"),
    (r"rst_(fclk|rclk)_n", "async", "centre"),
    (r"test_mode|scan_en", "static", "centre"),
]

# Port groups of the partition, their clock and the row they are placed in
CHAN_RULES = [
    (r"line_\w+", "fclk", "south row"),
    (r"(cmd|tag)_\w+", "pclk", "south row"),
    (r"ring_in_\w+", "rclk", "west ring"),
    (r"ring_out_\w+", "rclk", "east ring"),
    (r"scan_(in|out)\d+", "sclk (shift)", "south row"),
    (r"(?P<clock>fclk|pclk|rclk)", "{clock}", "south row"),
    (r"rst_(fclk|pclk|rclk)_n", "async", "south row"),
    (r"test_mode|scan_en", "static", "south row"),
]

# Keep in step with the pin order of flow/floorplan.tcl
CHAN_SOUTH = """
    scan_in0 scan_in1 scan_in2 scan_in3 scan_in4 scan_in5
    scan_out0 scan_out1 scan_out2 scan_out3 scan_out4 scan_out5
    test_mode scan_en rst_rclk_n rclk rst_fclk_n fclk
    line_valid line_write line_mask line_slot line_bank line_row line_col
    line_credit line_open line_idle
    tag_valid tag_write tag_slot
    cmd_row_valid cmd_row_op cmd_row_bank cmd_row_addr
    cmd_col_valid cmd_col_write cmd_col_bank cmd_col_addr
    rst_pclk_n pclk
""".split()
RING = "valid write ack addr data".split()
TOP_GROUPS = [f"channel {c}" for c in range(4)] + ["centre"] + [f"channel {c}" for c in range(4, 8)]


class Failure(Exception):
    pass


def say(text):
    print("pin_list: " + text, flush=True)


def base_and_index(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def shorten(lines):
    if len(lines) > SHOWN:
        return lines[:SHOWN] + [f"... and {len(lines) - SHOWN} more"]
    return lines


# Read DESIGN, UNITS, DIEAREA and the PINS section
def read_def(path):
    header = {}
    pins = []
    declared = None
    statement = []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if declared is None:
                if not words or words[0].startswith("#"):
                    continue
                try:
                    if words[0] == "DESIGN":
                        header["design"] = words[1]
                    elif words[0] == "BUSBITCHARS" and words[1] != '"[]"':
                        raise Failure(f"{path}:{number}: bus bit characters {words[1]} are not handled")
                    elif words[0] == "UNITS":
                        if words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
                            raise ValueError
                        header["units"] = int(words[3])
                    elif words[0] == "DIEAREA":
                        header["die"] = die_box(words, f"{path}:{number}")
                    elif words[0] == "PINS":
                        declared = int(words[1])
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: unparsed {words[0]} line") from None
                continue
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word.startswith("#"):
                    break
                if word == ";":
                    pins.append(parse_pin(statement, f"{path}:{number}"))
                    statement = []
                else:
                    statement.append(word)
        else:
            if declared is None:
                raise Failure(f"{path} has no PINS section")
            raise Failure(f"{path} ends inside the PINS section")
    if statement:
        raise Failure(f"{path}: unterminated pin statement before END PINS: {' '.join(statement[:6])}")
    for key, section in (("design", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA")):
        if key not in header:
            raise Failure(f"{path} has no {section} line before its PINS section")
    if len(pins) != declared:
        raise Failure(f"{path} declares {declared} pins and holds {len(pins)}")
    seen = set()
    for pin in pins:
        if pin["name"] in seen:
            raise Failure(f"{path} lists pin {pin['name']} more than once")
        seen.add(pin["name"])
    return header, pins


def die_box(words, where):
    try:
        numbers = [int(word) for word in words[1:] if word not in "();"]
    except ValueError:
        raise Failure(f"{where}: unparsed DIEAREA line") from None
    points = list(zip(numbers[0::2], numbers[1::2]))
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise Failure(f"{where}: die area is not a rectangle")
    return xs[0], ys[0], xs[1], ys[1]


# Turn one pin statement into its name, direction, use and ports
def parse_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise Failure(f"{where}: unparsed pin line: {' '.join(words[:6])}")
    pin = {"name": words[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    at = 2

    def numbers(count):
        nonlocal at
        values = []
        while len(values) < 2 * count:
            if words[at] != "(" or words[at + 3] != ")":
                raise ValueError
            values += [int(words[at + 1]), int(words[at + 2])]
            at += 4
        return values

    try:
        while at < len(words):
            if words[at] != "+":
                raise ValueError
            keyword = words[at + 1]
            at += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[at]
                at += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                layer = words[at]
                at += 1
                if words[at] == "MASK":
                    at += 2
                if port is None:
                    port = {"shapes": [], "location": None}
                    pin["ports"].append(port)
                port["shapes"].append((layer, *numbers(2)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "location": None}
                    pin["ports"].append(port)
                x, y = numbers(1)
                port["location"] = (x, y, words[at])
                at += 1
            else:
                raise ValueError
    except (ValueError, IndexError):
        raise Failure(f"{where}: unparsed pin line for {pin['name']}: {' '.join(words[:12])} ...") from None
    return pin


# Place a shape given against the pin origin into die coordinates
def transform(dx, dy, orientation):
    table = {
        "N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
        "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx),
    }
    if orientation not in table:
        raise Failure(f"pin orientation {orientation} is not handled")
    return table[orientation]


def pin_box(pin):
    if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
        raise Failure(f"signal pin {pin['name']} has {len(pin['ports'])} ports; exactly one port with one shape is handled")
    port = pin["ports"][0]
    if port["location"] is None:
        raise Failure(f"pin {pin['name']} is not placed")
    x, y, orientation = port["location"]
    layer, x1, y1, x2, y2 = port["shapes"][0]
    corners = [transform(dx, dy, orientation) for dx, dy in ((x1, y1), (x2, y2))]
    return layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                   x + max(c[0] for c in corners), y + max(c[1] for c in corners))


def edge_of(box, die):
    if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
        return "outside"
    touched = [side for side, hit in (("south", box[1] == die[1]), ("north", box[3] == die[3]),
                                      ("west", box[0] == die[0]), ("east", box[2] == die[2])) if hit]
    if not touched:
        return "inside"
    return "-".join(touched)


# Read the port list of a module and expand it to bit names
def read_ports(path, module):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the RTL: {error}") from None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b\s*" % re.escape(module), text)
    if not match:
        raise Failure(f"{path} has no module {module}")
    at = match.end()
    if text[at] == "#":
        at = text.index("(", at)
        at = closing(text, at, path) + 1
        while text[at].isspace():
            at += 1
    if text[at] != "(":
        raise Failure(f"{path}: no port list after module {module}")
    body = text[at + 1:closing(text, at, path)]
    declaration = re.compile(r"^(input|output|inout)\s+(?:(?:var\s+)?(?:logic|wire|reg|bit)\s+)?(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")
    ports = {}
    current = None
    for item in body.split(","):
        item = " ".join(item.split())
        if not item:
            continue
        found = declaration.match(item)
        if found:
            current = found.groups()[:3]
            name = found.group(4)
        elif current and re.match(r"^[A-Za-z_]\w*$", item):
            name = item
        else:
            raise Failure(f"{path}: cannot parse the port declaration '{item}' of {module}")
        direction, high, low = current
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def closing(text, at, path):
    depth = 0
    for position in range(at, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise Failure(f"{path}: unbalanced parentheses in the module header")


def classify(name, rules):
    base = base_and_index(name)[0]
    for pattern, clock, group in rules:
        match = re.fullmatch(pattern, base)
        if match:
            fields = {key: value for key, value in match.groupdict().items() if value is not None}
            return clock.format(**fields), group.format(**fields)
    return None, None


def write_lists(rows, stem, title, source, die, units):
    digits = max(0, math.ceil(math.log10(units)))
    columns = ["name", "direction", "edge", "layer", "x_um", "y_um", "clock", "group"]
    table = [[row["name"], row["direction"], row["edge"], row["layer"],
              f"{row['x'] / units:.{digits}f}", f"{row['y'] / units:.{digits}f}", row["clock"], row["group"]]
             for row in rows]

    # Write the CSV
    with open(f"{stem}.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns)
        writer.writerows(table)

    # Write the same rows as a reStructuredText simple table
    widths = [max(len(column), *(len(line[i]) for line in table)) for i, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "=" * len(title), "",
             f"Made from {source} by scripts/pin_list.py. The die is {(die[2] - die[0]) / units:.{digits}f} x "
             f"{(die[3] - die[1]) / units:.{digits}f} um. The x and y of a signal pin give the centre of its "
             "shape, and those of a supply pin give its origin. Pins are listed along the south edge from west "
             "to east, then up the west and east edges, then the supply pins.", "",
             rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table]
    lines += [rule, ""]
    Path(f"{stem}.rst").write_text("\n".join(lines))


# Check that each group of the top lies between its neighbours
def check_top_order(rows):
    spans = {}
    for row in rows:
        if row["group"] in TOP_GROUPS and row["edge"] == "south":
            low, high = spans.get(row["group"], (row, row))
            spans[row["group"]] = (min(low, row, key=lambda r: r["x"]), max(high, row, key=lambda r: r["x"]))
    breaches = [f"order: {group} has no pin on the south edge" for group in TOP_GROUPS if group not in spans]
    present = [group for group in TOP_GROUPS if group in spans]
    for west, east in zip(present, present[1:]):
        last, first = spans[west][1], spans[east][0]
        if last["x"] >= first["x"]:
            breaches.append(f"order: {west} pin {last['name']} at x = {last['x_um']} um is not west of "
                            f"{east} pin {first['name']} at x = {first['x_um']} um")
    for group in present:
        low, high = spans[group]
        say(f"  {group}: x = {low['x_um']} to {high['x_um']} um")
    return breaches


# Check the partition's south row and ring rows against the floorplan order
def check_chan_order(rows, known):
    by_name = {row["name"]: row for row in rows}
    bits = {}
    for row in rows:
        base, index = base_and_index(row["name"])
        bits.setdefault(base, []).append((index, row["name"]))

    def ordered(bases):
        return [name for base in bases for _, name in sorted(bits.get(base, []))]

    breaches = []
    south = ordered(CHAN_SOUTH)
    rings = {side: ordered(f"ring_{side}_{field}" for field in RING) for side in ("in", "out")}
    placed = set(south) | set(rings["in"]) | set(rings["out"])
    for row in rows:
        if row["name"] not in placed and not known(row["name"]):
            breaches.append(f"order: pin {row['name']} has no place in the floorplan's pin order")

    # Walk each row in the intended order
    for names, axis, direction, label in ((south, "x", "east", "south row"),
                                          (rings["in"], "y", "north", "west ring row"),
                                          (rings["out"], "y", "north", "east ring row")):
        for before, after in zip(names, names[1:]):
            if by_name[after][axis] <= by_name[before][axis]:
                breaches.append(f"order: {label}: {after} at {axis} = {by_name[after][axis + '_um']} um is not "
                                f"{direction} of {before} at {axis} = {by_name[before][axis + '_um']} um")
        if names:
            say(f"  {label}: {len(names)} pins, {axis} = {by_name[names[0]][axis + '_um']} to "
                f"{by_name[names[-1]][axis + '_um']} um")

    # Pair each ring input with its output at the same height
    for inward, outward in zip(rings["in"], rings["out"]):
        if by_name[inward]["y"] != by_name[outward]["y"]:
            breaches.append(f"order: {inward} at y = {by_name[inward]['y_um']} um does not face {outward} "
                            f"at y = {by_name[outward]['y_um']} um")
    return breaches


def check_overlaps(rows):
    breaches = []
    layers = {}
    for row in rows:
        layers.setdefault(row["layer"], []).append(row)
    for shapes in layers.values():
        shapes.sort(key=lambda row: row["box"][0])
        active = []
        for row in shapes:
            box = row["box"]
            active = [other for other in active if other["box"][2] >= box[0]]
            for other in active:
                if other["box"][1] <= box[3] and box[1] <= other["box"][3]:
                    breaches.append(f"overlap: {other['name']} and {row['name']} touch on {row['layer']} "
                                    f"at ({row['x_um']}, {row['y_um']}) um")
            active.append(row)
    return breaches


def main():
    parser = argparse.ArgumentParser(description="Write the pin list of a level from its DEF and check it "
                                                 "against the port order of the interface.")
    parser.add_argument("def_file", help="DEF of hbmc or hbmc_chan")
    parser.add_argument("--out", required=True, help="output path without suffix; .csv and .rst are written")
    parser.add_argument("--run", default="", help="run that made the DEF, for the title of the table")
    parser.add_argument("--level", choices=sorted(RTL), help="level to check, default the DEF's DESIGN")
    parser.add_argument("--rtl", help="SystemVerilog file with the level's port list, default that of the level")
    parser.add_argument("--known", action="append", default=[], metavar="REGEX",
                        help="pin or port name that may be in only one of the DEF and the RTL (full match, repeatable)")
    arguments = parser.parse_args()

    try:
        # Read the DEF
        say(f"reading {arguments.def_file}")
        if not Path(arguments.def_file).is_file():
            raise Failure(f"no DEF at {arguments.def_file}")
        header, pins = read_def(arguments.def_file)
        level = arguments.level or header["design"]
        if level not in RTL:
            raise Failure(f"design {header['design']} is neither hbmc nor hbmc_chan; give --level")
        units, die = header["units"], header["die"]
        digits = max(0, math.ceil(math.log10(units)))
        say(f"design {header['design']}, checked as {level}, {units} units per um, die "
            f"{(die[2] - die[0]) / units:.{digits}f} x {(die[3] - die[1]) / units:.{digits}f} um, {len(pins)} pins")

        # Read the port list of the present RTL
        rtl = Path(arguments.rtl) if arguments.rtl else RTL[level]
        ports = read_ports(rtl, level)
        say(f"{os.path.relpath(rtl)}: {len(ports)} port bits of {level}")
        patterns = [re.compile(pattern) for pattern in arguments.known]

        def known(name):
            return any(pattern.fullmatch(name) for pattern in patterns)

        # Locate and classify every pin
        rules = TOP_RULES if level == "hbmc" else CHAN_RULES
        rows = []
        supplies = []
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append(pin)
                continue
            layer, box = pin_box(pin)
            clock, group = classify(pin["name"], rules)
            rows.append({"name": pin["name"], "direction": (pin["direction"] or "none").lower(),
                         "edge": edge_of(box, die), "layer": layer, "box": box,
                         "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
                         "clock": clock or "none", "group": group or "none"})
        for row in rows:
            row["x_um"] = f"{row['x'] / units:.{digits}f}"
            row["y_um"] = f"{row['y'] / units:.{digits}f}"
        for pin in supplies:
            port = pin["ports"][0] if pin["ports"] else {"shapes": [], "location": None}
            x, y = port["location"][:2] if port["location"] else (0, 0)
            rows.append({"name": pin["name"], "direction": (pin["direction"] or "none").lower(), "edge": "grid",
                         "layer": port["shapes"][0][0] if port["shapes"] else "none", "x": x, "y": y,
                         "clock": "supply", "group": f"{sum(len(p['shapes']) for p in pin['ports'])} straps"})
        say(f"{len(rows) - len(supplies)} signal pins, {len(supplies)} supply pins "
            f"({', '.join(pin['name'] for pin in supplies) or 'none'}), supply pins are listed and not checked")

        # Write the lists, sorted along the edges
        rank = {"south": 0, "west": 1, "east": 2, "north": 3}
        rows.sort(key=lambda row: (rank.get(row["edge"], 4), row["y"] if row["edge"] in ("west", "east") else row["x"],
                                   row["y"], row["name"]))
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        title = f"Pin list of {level}" + (f", {arguments.run}" if arguments.run else "")
        write_lists(rows, arguments.out, title, arguments.def_file, die, units)
        say(f"wrote {arguments.out}.csv and {arguments.out}.rst")
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)

    signals = [row for row in rows if row["clock"] != "supply"]
    breaches = []

    # Check that every pin belongs to a port group
    say("checking port groups")
    breaches += [f"rule: pin {row['name']} belongs to no port group of the interface"
                 for row in signals if row["clock"] == "none"]

    # Compare the pins with the ports of the RTL
    say(f"checking pins against the ports of {os.path.relpath(rtl)}")
    in_def = {row["name"]: row for row in signals}
    differences = [(name, f"pin {name} is in the DEF and not in the RTL") for name in sorted(in_def.keys() - ports.keys())]
    differences += [(name, f"port {name} is in the RTL and not in the DEF") for name in sorted(ports.keys() - in_def.keys())]
    for name, text in differences:
        if known(name):
            say(f"  known: {text}")
        else:
            breaches.append(f"ports: {text}")
    for name in sorted(in_def.keys() & ports.keys()):
        if in_def[name]["direction"] != ports[name]:
            breaches.append(f"ports: pin {name} is {in_def[name]['direction']} in the DEF and {ports[name]} in the RTL")
    for pattern in patterns:
        if not any(pattern.fullmatch(name) for name in in_def.keys() ^ ports.keys()):
            say(f"note: --known {pattern.pattern} matches no difference")

    # Check the edge of every pin
    say("checking edges")
    for row in signals:
        wanted = {"west ring": "west", "east ring": "east"}.get(row["group"], "south")
        where = {"inside": "lies inside the die", "outside": "reaches outside the die"}.get(
            row["edge"], f"is on the {row['edge']} edge")
        if row["edge"] != wanted:
            breaches.append(f"edge: pin {row['name']} {where} at ({row['x_um']}, {row['y_um']}) um, "
                            f"not on the {wanted} edge")
    counts = {}
    for row in signals:
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    say("  " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))

    # Check the order along the edges
    say("checking pin order")
    breaches += check_top_order(signals) if level == "hbmc" else check_chan_order(signals, known)

    # Check that no two pins touch
    say("checking overlaps")
    breaches += check_overlaps(signals)

    if breaches:
        for line in shorten(breaches):
            say("  " + line)
        kinds = sorted({line.split(":")[0] for line in breaches})
        count = f"{len(breaches)} breach" + ("es" if len(breaches) > 1 else "")
        say(f"FAIL {arguments.def_file}: {count} ({', '.join(kinds)})")
        sys.exit(1)
    say(f"PASS {arguments.def_file}: {len(signals)} pins of {level} on their edges and in order, no overlap")


if __name__ == "__main__":
    main()
