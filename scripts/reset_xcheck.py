#!/usr/bin/env python3
# Reset X-check testbench

import argparse
import re
import sys

# Clock periods in ps
PERIODS = {"fclk": 943, "pclk": 1250, "rclk": 5000, "sclk": 10000}

# First rising edges, apart so that no two clocks start together
OFFSETS = {"fclk": 10, "pclk": 137, "rclk": 311, "sclk": 53}

RESET_CYCLES = 6
RUN_CYCLES = 30
WINDOW_CYCLES = 10
SAMPLE_STEP = 50

CONTROL = re.compile(
    r"(req\d+_ready|req\d+_alloc_valid|rel\d+_valid"
    r"|cmd\d*_(row|col)_valid|tag\d*_valid"
    r"|ring_out_valid|ring_out_ack"
    r"|line_credit|line_open|line_idle)$"
)
GATED = re.compile(r".*(_valid|_ready|line_credit|line_open|line_idle)$")
SCAN_OUT = re.compile(r"scan_out\d+$")
DATA = re.compile(
    r"(req\d+_alloc_(seq|chan|slot)|rel\d+_(slot|port|host|write|mask|status)"
    r"|cmd\d*_row_(op|bank|addr)|cmd\d*_col_(write|bank|addr)"
    r"|tag\d*_(write|slot)|ring_out_(write|addr|data))$"
)


def read_ports(path, top):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(r"^\s*module\s+%s\b" % re.escape(top), line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                inside = False
                continue
            match = declaration.match(line)
            if match:
                width = 1
                if match.group(2):
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1
                ports.append((match.group(1), match.group(5), width))
    return ports


def clock_of(name):
    match = re.match(r"(fclk|pclk\d*|rclk|sclk)$", name)
    return match.group(1) if match else None


def reset_clock(name):
    match = re.match(r"rst_(fclk|pclk\d*|rclk)_n$", name)
    return match.group(1) if match else None


def period(clock):
    return PERIODS[re.sub(r"\d+$", "", clock)]


def offset(clock):
    base = re.sub(r"\d+$", "", clock)
    index = clock[len(base):]
    return OFFSETS[base] + (int(index) * 29 if index else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("testbench")
    parser.add_argument("--stitched", action="store_true")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.level)
    if not ports:
        print("reset_xcheck: FAIL no ports of module %s in %s" % (args.level, args.netlist))
        return 1

    clocks = [name for direction, name, _ in ports if direction == "input" and clock_of(name)]
    resets = [name for direction, name, _ in ports if direction == "input" and reset_clock(name)]
    for reset in resets:
        if reset_clock(reset) not in clocks:
            print("reset_xcheck: FAIL reset %s has no clock port" % reset)
            return 1
    if not resets:
        print("reset_xcheck: FAIL no reset ports on %s" % args.level)
        return 1

    # Sort the outputs by the rule that applies to them
    control = []
    gated = []
    constant = []
    data = []
    for direction, name, width in ports:
        if direction != "output":
            continue
        if SCAN_OUT.match(name) and not args.stitched:
            constant.append((name, width))
        elif CONTROL.match(name):
            control.append((name, width))
            if GATED.match(name):
                gated.append((name, width))
        elif DATA.match(name) or SCAN_OUT.match(name):
            data.append((name, width))
        else:
            print("reset_xcheck: output %s is not in the interface, checked as a control output" % name)
            control.append((name, width))
    print("reset_xcheck: %d clocks, %d resets, %d control, %d constant, %d data outputs"
          % (len(clocks), len(resets), len(control), len(constant), len(data)))

    lines = []
    emit = lines.append
    emit("`timescale 1ps/100fs")
    emit("")
    emit("module reset_xcheck_tb;")
    emit("")
    for direction, name, width in ports:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        emit("    %s %s%s;" % ("reg" if direction == "input" else "wire", vector, name))
    emit("")
    emit("    %s dut (" % args.level)
    emit(",\n".join("        .%s(%s)" % (name, name) for _, name, _ in ports))
    emit("    );")
    emit("")

    # Clocks start at X, settle low, then toggle
    emit("    // Drive the clocks")
    for clock in clocks:
        emit("    initial begin")
        emit("        %s = 1'bx;" % clock)
        emit("        #1 %s = 1'b0;" % clock)
        emit("        #%d;" % (offset(clock) - 1))
        emit("        forever begin")
        emit("            %s = 1'b1;" % clock)
        emit("            #%g %s = 1'b0;" % (period(clock) / 2, clock))
        emit("            #%g;" % (period(clock) / 2))
        emit("        end")
        emit("    end")
        emit("")

    # Inputs idle, resets asserted from the start
    emit("    // Hold the inputs idle and assert every reset")
    emit("    initial begin")
    for direction, name, width in ports:
        if direction != "input" or clock_of(name):
            continue
        emit("        %s = '0;" % name)
    emit("    end")
    emit("")

    last_release = max(offset(reset_clock(r)) + (RESET_CYCLES + 0.5) * period(reset_clock(r)) for r in resets)
    slowest = max(period(c) for c in clocks if c != "sclk")
    end_time = last_release + RUN_CYCLES * slowest
    window_start = end_time - WINDOW_CYCLES * slowest
    in_reset_time = min(offset(reset_clock(r)) + 3 * period(reset_clock(r)) for r in resets)

    # Release each reset at a falling edge after RESET_CYCLES cycles
    emit("    // Release each reset after %d cycles of its clock" % RESET_CYCLES)
    for reset in resets:
        clock = reset_clock(reset)
        emit("    initial begin")
        emit("        #2;")
        emit("        repeat (%d) @(posedge %s);" % (RESET_CYCLES, clock))
        emit("        @(negedge %s);" % clock)
        emit("        %s = 1'b1;" % reset)
        emit('        $display("reset_xcheck: %%0t %s released after %d %s cycles", $realtime);' % (reset, RESET_CYCLES, clock))
        emit("        $fflush;")
        emit("    end")
        emit("")

    # Gated outputs must already be 0 while every reset is held
    emit("    // Check the gated outputs with every reset held")
    emit("    integer in_reset_errors = 0;")
    emit("    integer in_reset_unknown = 0;")
    emit("    initial begin")
    emit("        #%d;" % in_reset_time)
    for name, width in gated:
        emit("        if (%s !== %d'b0) begin" % (name, width))
        emit('            $display("reset_xcheck: in reset %s = %%b, expected 0", %s);' % (name, name))
        emit("            in_reset_errors = in_reset_errors + 1;")
        emit("        end")
    emit('        $display("reset_xcheck: %%0t %d gated outputs checked in reset, %%0d wrong", $realtime, in_reset_errors);' % len(gated))
    for name, width in data:
        emit("        if ((^%s) === 1'bx) in_reset_unknown = in_reset_unknown + 1;" % name)
    emit('        $display("reset_xcheck: %%0t %%0d of %d data outputs unknown in reset", $realtime, in_reset_unknown);' % len(data))
    emit("    end")
    emit("")

    # Sample the checked outputs off the clock edges
    checked = control + constant
    emit("    // Sample the checked outputs every %d ps in the last %d cycles of the slowest clock" % (SAMPLE_STEP, WINDOW_CYCLES))
    for index in range(len(checked)):
        emit("    integer bad_count_%d = 0;" % index)
        emit("    real bad_first_%d = -1;" % index)
    emit("    initial begin")
    emit("        #%.1f;" % (window_start + 0.2))
    emit("        while ($realtime < %d) begin" % end_time)
    for index, (name, width) in enumerate(checked):
        if (name, width) in constant:
            condition = "%s !== %d'b0" % (name, width)
        else:
            condition = "(^%s) === 1'bx" % name
        emit("            if (%s) begin" % condition)
        emit("                if (bad_count_%d == 0) bad_first_%d = $realtime;" % (index, index))
        emit("                bad_count_%d = bad_count_%d + 1;" % (index, index))
        emit("            end")
    emit("            #%d;" % SAMPLE_STEP)
    emit("        end")
    emit("    end")
    emit("")

    # Report
    emit("    integer failures = 0;")
    emit("    integer data_unknown = 0;")
    emit("    initial begin")
    emit('        $timeformat(-12, 1, " ps", 0);')
    emit('        $display("reset_xcheck: %s, every clock running, test_mode and scan_en 0, inputs 0");' % args.level)
    emit("        #%d;" % (window_start))
    emit('        $display("reset_xcheck: %%0t sampling until %d ps", $realtime);' % end_time)
    emit("        $fflush;")
    emit("        #%d;" % (end_time - window_start + 1))
    for index, (name, width) in enumerate(checked):
        kind = "constant" if (name, width) in constant else "control"
        emit("        if (bad_count_%d != 0) begin" % index)
        emit('            $display("reset_xcheck:   %-22s %-8s %%b  FAIL, %%0d samples bad from %%0.1f ps", %s, bad_count_%d, bad_first_%d);'
             % (name, kind, name, index, index))
        emit("            failures = failures + 1;")
        if kind == "control":
            emit("        end else begin")
            emit('            $display("reset_xcheck:   %-22s %-8s %%b  ok", %s);' % (name, kind, name))
        emit("        end")
    if constant:
        emit('        $display("reset_xcheck:   %d constant outputs (%s) checked for 0");'
             % (len(constant), ", ".join(sorted({re.sub(r"\d+", "<n>", name) for name, _ in constant}))))
    for name, width in data:
        emit("        if ((^%s) === 1'bx) begin" % name)
        reason = "a scan output in functional mode" if SCAN_OUT.match(name) else "allowed while its valid is 0"
        emit('            if (data_unknown < 8) $display("reset_xcheck:   %-22s data     %%b  unknown, %s", %s);' % (name, reason, name))
        emit("            data_unknown = data_unknown + 1;")
        emit("        end")
    emit('        $display("reset_xcheck: %d control and constant outputs, %%0d unknown or wrong; %d data outputs, %%0d with unknown bits", failures, data_unknown);'
         % (len(checked), len(data)))
    emit("        if (failures == 0 && in_reset_errors == 0)")
    emit('            $display("reset_xcheck: PASS");')
    emit("        else")
    emit('            $display("reset_xcheck: FAIL %0d outputs unknown or wrong after reset, %0d gated outputs not 0 in reset", failures, in_reset_errors);')
    emit("        $finish;")
    emit("    end")
    emit("")
    emit("endmodule")

    with open(args.testbench, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("reset_xcheck: testbench %s, resets released by %.0f ps, sampled %.0f to %.0f ps"
          % (args.testbench, last_release, window_start, end_time))
    return 0


if __name__ == "__main__":
    sys.exit(main())
