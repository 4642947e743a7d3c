#!/usr/bin/env python3
# Scan flush testbench and verdict

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_xcheck import read_ports  # noqa: E402

SHIFT_PERIOD = 10000
MARKER = "11100010"
HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s*$")
MEMBER = re.compile(r"^\s+(\S+)\s+([01])\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def plain(name):
    return name.replace("\\", "").strip()


def read_instances(paths):
    cells = {}
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    cells.setdefault(plain(match.group(2)), match.group(1))
    return cells


def read_chains(path):
    chains = []
    errors = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index, scan_in, scan_out, length, tree = header.groups()
                chains.append({"index": int(index), "scan_in": scan_in, "scan_out": scan_out,
                               "length": int(length), "tree": tree, "members": []})
            elif member and chains:
                chains[-1]["members"].append((member.group(1), int(member.group(2))))
            else:
                errors.append("line %d not understood: %s" % (number, line.rstrip()))
    return chains, errors


def shift_pins(sdc_path, ports):
    with open(sdc_path) as sdc:
        for line in sdc:
            if re.match(r"^\s*create_clock\b.*-name\s+sclk\b", line):
                match = re.search(r"get_ports\s+\{?([^}\]]+)\}?\]", line)
                if match:
                    return [pin for pin in match.group(1).split() if pin in ports]
    return []


def prepare(args):
    ports = read_ports(args.netlist, args.level)
    if not ports:
        print("scan_flush: FAIL no ports of module %s in %s" % (args.level, args.netlist))
        return 1
    directions = {name: direction for direction, name, _ in ports}

    chains, errors = read_chains(args.chains)
    if errors:
        for error in errors:
            print("scan_flush: %s" % error)
        print("scan_flush: FAIL %d lines of %s not understood" % (len(errors), args.chains))
        return 1
    if not chains:
        print("scan_flush: FAIL no chains in %s" % args.chains)
        return 1

    # Add the partitions' chains at the top, numbered as in the interface
    if args.partition_chains:
        inner_chains, inner_errors = read_chains(args.partition_chains)
        if inner_errors or not inner_chains:
            print("scan_flush: FAIL partition chain file %s not understood" % args.partition_chains)
            return 1
        listed = {chain["index"] for chain in chains}
        added = 0
        for channel in range(8):
            for inner in inner_chains:
                index = 17 + 6 * channel + inner["index"]
                if index in listed:
                    continue
                tree = inner["tree"] + (str(channel) if inner["tree"] == "pclk" else "")
                members = [("u_chan%d/%s" % (channel, name), flag) for name, flag in inner["members"]]
                chains.append({"index": index, "scan_in": "scan_in%d" % index, "scan_out": "scan_out%d" % index,
                               "length": inner["length"], "tree": tree, "members": members})
                added += 1
        print("scan_flush: %d partition chains added from %s" % (added, args.partition_chains))

    # Check the chain file against the netlists
    fatal = False
    problems = []
    seen = set()
    cells = read_instances([args.netlist])
    partition_cells = read_instances(args.partition) if args.partition else {}
    for chain in chains:
        label = "chain %d" % chain["index"]
        if chain["index"] in seen:
            problems.append("%s listed twice" % label)
        seen.add(chain["index"])
        for port, direction in ((chain["scan_in"], "input"), (chain["scan_out"], "output")):
            if directions.get(port) != direction:
                problems.append("%s: %s is not an %s of %s" % (label, port, direction, args.level))
                fatal = True
        flops = latches = 0
        missing = []
        for name, _ in chain["members"]:
            cell = cells.get(plain(name))
            if cell is None:
                inner = re.sub(r"^u_chan\d+[./]", "", plain(name))
                cell = partition_cells.get(inner) if inner != plain(name) else None
            if cell is None:
                missing.append(name)
            elif re.match(r"D[LH]Lx", cell):
                latches += 1
            else:
                flops += 1
                if not re.match(r"SDF[HL]x", cell):
                    problems.append("%s: %s is a %s, not a scan flop" % (label, name, cell))
        if missing:
            problems.append("%s: %d listed instances not in the netlist, first %s" % (label, len(missing), missing[0]))
        if flops + len(missing) != chain["length"]:
            problems.append("%s: %d flops listed, length %d" % (label, flops + len(missing), chain["length"]))
        chain["parity"] = sum(flag for _, flag in chain["members"]) % 2
        chain["latches"] = latches
        del chain["members"]
    for problem in problems:
        print("scan_flush: %s" % problem)
    if fatal:
        print("scan_flush: FAIL chain ports missing from the netlist")
        return 1

    # Shift clock pins from the level's shift constraints
    clock_pins = shift_pins(args.sdc, directions)
    if not clock_pins:
        print("scan_flush: FAIL no port of %s carries sclk in %s" % (args.level, args.sdc))
        return 1
    print("scan_flush: sclk on %s, from %s" % (" ".join(clock_pins), args.sdc))

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 8
    body = "0011" * (cycles // 4 + 1)
    pattern = (MARKER + body)[:cycles]
    print("scan_flush: %d chains, longest %d flops, %d shift cycles" % (len(chains), longest, cycles))

    # Testbench
    lines = []
    emit = lines.append
    emit("`timescale 1ps/1ps")
    emit("")
    emit("module scan_flush_tb;")
    emit("")
    for direction, name, width in ports:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        emit("    %s %s%s;" % ("reg" if direction == "input" else "wire", vector, name))
    emit("    reg [%d:0] pattern = %d'b%s;" % (cycles - 1, cycles, pattern[::-1]))
    emit("    integer cycle;")
    emit("    integer trace;")
    emit("")
    emit("    %s dut (" % args.level)
    emit(",\n".join("        .%s(%s)" % (name, name) for _, name, _ in ports))
    emit("    );")
    emit("")
    emit("    // Hold shift mode, resets off and the other inputs at 0")
    emit("    initial begin")
    for direction, name, width in ports:
        if direction != "input":
            continue
        if name in clock_pins:
            value = "1'bx"
        elif name in ("test_mode", "scan_en") or re.match(r"rst_\w+_n$", name):
            value = "'1"
        else:
            value = "'0"
        emit("        %s = %s;" % (name, value))
    emit("        #1;")
    for pin in clock_pins:
        emit("        %s = 1'b0;" % pin)
    emit("    end")
    emit("")
    emit("    // Shift: scan_in changes after the falling edge, scan_out is sampled before the rising edge")
    emit("    initial begin")
    emit('        trace = $fopen("%s", "w");' % args.trace)
    emit("        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    emit("            #%d;" % (SHIFT_PERIOD // 20))
    for chain in chains:
        emit("            %s = pattern[cycle];" % chain["scan_in"])
    emit("            #%d;" % (SHIFT_PERIOD * 7 // 20))
    emit('            $fwrite(trace, "%%b\\n", {%s});' % ", ".join(chain["scan_out"] for chain in chains))
    emit("            #%d;" % (SHIFT_PERIOD // 10))
    for pin in clock_pins:
        emit("            %s = 1'b1;" % pin)
    emit("            #%d;" % (SHIFT_PERIOD // 2))
    for pin in clock_pins:
        emit("            %s = 1'b0;" % pin)
    emit("            if ((cycle + 1) % 500 == 0) begin")
    emit('                $display("scan_flush: %%0d of %d cycles shifted", cycle + 1);' % cycles)
    emit("                $fflush;")
    emit("            end")
    emit("        end")
    emit("        $fclose(trace);")
    emit('        $display("scan_flush: shift done");')
    emit("        $finish;")
    emit("    end")
    emit("")
    emit("endmodule")
    with open(args.testbench, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.plan, "w") as out:
        json.dump({"chains": chains, "pattern": pattern, "problems": len(problems)}, out)
    return 0


def matches(observed, pattern, delay, parity):
    compared = 0
    for cycle in range(delay, len(observed)):
        expected = str(int(pattern[cycle - delay]) ^ parity)
        if observed[cycle] != expected:
            return False
        compared += 1
    return compared >= len(MARKER)


def judge(args):
    with open(args.plan) as source:
        plan = json.load(source)
    chains = plan["chains"]
    pattern = plan["pattern"]
    with open(args.trace) as trace:
        rows = [line.strip().lower() for line in trace if line.strip()]
    if len(rows) != len(pattern):
        print("scan_flush: FAIL %d of %d cycles traced" % (len(rows), len(pattern)))
        return 1

    failures = 0
    for position, chain in enumerate(chains):
        observed = "".join(row[position] for row in rows)
        length = chain["length"]
        parity = chain["parity"]
        ok = matches(observed, pattern, length, parity)
        found = None
        for delay in range(0, len(observed) - len(MARKER) + 1):
            for guess in (0, 1):
                if matches(observed, pattern, delay, guess):
                    found = (delay, guess)
                    break
            if found:
                break
        if found:
            measured = "measured %d, parity %d" % found
        else:
            unknown = sum(1 for bit in observed[length:] if bit not in "01")
            measured = "no shift of the pattern seen (%d unknown bits after cycle %d)" % (unknown, length)
        latches = ", %d lockup latches" % chain["latches"] if chain["latches"] else ""
        print("scan_flush:   chain %-3d %-10s -> %-11s %-6s length %5d, parity %d%s, %s  %s"
              % (chain["index"], chain["scan_in"], chain["scan_out"], chain["tree"], length, parity,
                 latches, measured, "PASS" if ok else "FAIL"))
        failures += 0 if ok else 1

    if failures or plan["problems"]:
        print("scan_flush: FAIL %d of %d chains wrong, %d chain file problems"
              % (failures, len(chains), plan["problems"]))
        return 1
    print("scan_flush: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("level")
    first.add_argument("netlist")
    first.add_argument("chains")
    first.add_argument("--sdc", required=True)
    first.add_argument("--partition", nargs="*", default=[])
    first.add_argument("--partition-chains")
    first.add_argument("--testbench", required=True)
    first.add_argument("--trace", required=True)
    first.add_argument("--plan", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--plan", required=True)
    second.add_argument("--trace", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
