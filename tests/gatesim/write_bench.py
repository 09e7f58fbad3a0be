# ============================================================================
# write_bench.py  Testbenches of the scan and reset simulations
# ============================================================================

import argparse
import json
import re
import sys

CLOCK = re.compile(r"(?:^|_)clk\d*$")
RESET = re.compile(r"^rst_\w+_n$")
TEST_PORTS = {"scan_in", "scan_out", "scan_en", "test_mode"}

# Minimum reset lengths, interface specification section 7.1, in cycles of
# the named clock; the core reset's 32 ns is 36 core cycles
RESET_CYCLES = [
    (re.compile(r"^rst_core_n$"), "core_clk", 36),
    (re.compile(r"^rst_host(\d*)_n$"), r"host_clk\1", 32),
    (re.compile(r"^rst_mgmt_n$"), "mgmt_clk", 8),
]

DECLARATION = r"\b(input|output)\s+(?:(?:wire|logic|reg)\s+)?(\[[^\]]*\])?\s*([A-Za-z_]\w*)"


class BenchError(Exception):
    pass


class Port:
    def __init__(self, direction, span, name):
        self.direction = direction
        self.span = span.strip() if span else ""
        self.name = name

    def declaration(self):
        kind = "logic" if self.direction == "input" else "wire "
        span = f" {self.span}" if self.span else ""
        return f"  {kind}{span:<22} {self.name};"

    def single(self):
        return not self.span


class Header:
    def __init__(self, top, ports, package):
        self.top = top
        self.ports = ports
        self.package = package

    def inputs(self, pattern):
        return [port.name for port in self.ports if port.direction == "input" and pattern.search(port.name)]

    def names(self):
        return {port.name for port in self.ports}


# Ports of a module, from its ANSI header (RTL) or from the declarations
# after the header (netlists). RTL widths may name a package's parameters.
def read_header(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise BenchError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise BenchError(f"{path} has no module {top}")
    opening = text.find("(", start.end())
    if opening < 0:
        raise BenchError(f"{top} in {path} has no port list")
    package = re.search(r"\bimport\s+(\w+)::\*\s*;", text[start.end():opening])
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                break
    header = text[opening + 1:position]

    ports = [Port(*match.groups()) for match in re.finditer(DECLARATION, header)]
    if not ports:
        names = [name.strip() for name in header.split(",") if name.strip()]
        end = text.find("endmodule", position)
        found = {}
        for match in re.finditer(r"^\s*" + DECLARATION[2:] + r"\s*;", text[position:end], re.M):
            found[match.group(3)] = Port(*match.groups())
        missing = [name for name in names if name not in found]
        if missing:
            raise BenchError(f"{top} declares no direction for {', '.join(missing[:4])}")
        ports = [found[name] for name in names]
    if not ports:
        raise BenchError(f"{top} in {path} has no ports")
    return Header(top, ports, package.group(1) if package else None)


def banner(name, description):
    rule = "// " + "=" * 76
    return [rule, f"// {name}  {description}", rule, ""]


def opening(name, header, constants):
    lines = [
        f"module {name};",
        "",
        "  timeunit      1ns;",
        "  timeprecision 1ps;",
        "",
    ]
    if header.package:
        lines += [f"  import {header.package}::*;", ""]
    width = max(len(constant) for constant, _ in constants)
    lines += [f"  localparam {constant:<{width}} = {value};" for constant, value in constants]
    lines += ["", "  // Ports"]
    lines += [port.declaration() for port in header.ports]
    lines += ["", f"  {header.top} dut ("]
    for index, port in enumerate(header.ports):
        comma = "," if index < len(header.ports) - 1 else ""
        lines.append(f"    .{port.name:<22}({port.name}){comma}")
    lines += ["  );", ""]
    return lines


# Test and reset inputs as given, data inputs at 0 and every ready input
# high, as an idle host or PCS
def input_values(header, scan, reset):
    values = [("scan_en", scan), ("test_mode", scan), ("scan_in", "'0")]
    values += [(name, reset) for name in header.inputs(RESET)]
    for port in header.ports:
        if port.direction != "input" or port.name in TEST_PORTS:
            continue
        if CLOCK.search(port.name) or RESET.match(port.name):
            continue
        values.append((port.name, "'1" if port.name.endswith("_ready") else "'0"))
    return [f"    {name:<22} = {value};" for name, value in values]


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise BenchError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) < 6 or fields[0] != "chain" or fields[2] != "flops" or fields[4] != "invert":
            raise BenchError(f"unreadable chain line in {path}: {line!r}")
        chains.append((int(fields[1]), int(fields[3]), int(fields[5])))
    if not chains:
        raise BenchError(f"{path} lists no chain")
    return chains


def scan_bench(header, chains, period):
    for needed in sorted(TEST_PORTS):
        if needed not in header.names():
            raise BenchError(f"{header.top} has no {needed} port")
    if [bit for bit, _, _ in chains] != list(range(len(chains))):
        raise BenchError("the chains are not numbered from 0 without a gap")

    # Every flip-flop sees at least a chain's length of compared bits
    longest = max(length for _, length, _ in chains)
    cycles = 2 * longest + 16

    lines = banner("scan_tb.sv", f"Scan shift through every chain of {header.top}")
    lines += opening("scan_tb", header, [
        ("int  CHAINS", len(chains)),
        ("int  CYCLES", cycles),
        ("real PERIOD", period),
    ])
    lines += [
        "  // Traced length and inversion of each chain",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for _, length, _ in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(invert) for _, _, invert in chains) + "};",
        "",
        "  // One test clock on every clock port",
        "  logic test_clock = 1'b0;",
        "  always #(PERIOD / 2) test_clock = ~test_clock;",
        "",
    ]
    lines += [f"  assign {clock:<22} = test_clock;" for clock in header.inputs(CLOCK)]
    lines += [
        "",
        "  bit          pattern    [CHAINS][CYCLES];",
        "  int unsigned compared   [CHAINS];",
        "  int unsigned mismatched [CHAINS];",
        "",
        "  // Inputs change at the falling edge and outputs are sampled 1 ns",
        "  // before the rising one, while every lockup latch is open",
        "  initial begin",
        "    int unsigned failed_chains;",
        "    int unsigned total_compared;",
        "    int unsigned total_mismatched;",
        "",
    ]
    lines += input_values(header, "1'b1", "1'b1")
    lines += [
        "",
        "    // Pattern",
        "    foreach (pattern[chain, cycle]) begin",
        "      pattern[chain][cycle] = 1'($urandom);",
        "    end",
        "",
        "    // Shift",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge test_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "      #(PERIOD / 2 - 1.0);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          automatic bit expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (mismatched[chain] < 4) begin",
        "              $display(\"scan: chain %0d cycle %0d out %b, expected %b\", chain, cycle,",
        "                       scan_out[chain], expected);",
        "            end",
        "            mismatched[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    // Summary",
        "    failed_chains    = 0;",
        "    total_compared   = 0;",
        "    total_mismatched = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      total_compared   += compared[chain];",
        "      total_mismatched += mismatched[chain];",
        "      if (mismatched[chain] != 0) begin",
        "        failed_chains++;",
        "        $display(\"scan: failed chain %0d, %0d of %0d bits wrong\", chain, mismatched[chain],",
        "                 compared[chain]);",
        "      end",
        "    end",
        "    $display(\"FIGURE shift_cycles %0d\", CYCLES);",
        "    $display(\"FIGURE compared_bits %0d\", total_compared);",
        "    $display(\"FIGURE mismatched_bits %0d\", total_mismatched);",
        "    $display(\"FIGURE failed_chains %0d\", failed_chains);",
        "    if (failed_chains != 0) begin",
        "      $error(\"scan: %0d of %0d chains failed\", failed_chains, CHAINS);",
        "      $display(\"SCAN FAIL\");",
        "    end else begin",
        "      $display(\"SCAN PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return lines


# ----------------------------------------------------------------------------
# Reset from unknown state
# ----------------------------------------------------------------------------

def reset_length(reset, clocks):
    for pattern, clock, cycles in RESET_CYCLES:
        match = pattern.match(reset)
        if match:
            name = match.expand(clock)
            if name not in clocks:
                raise BenchError(f"reset {reset} is counted on {name}, which is not a clock of the design")
            return name, cycles
    raise BenchError(f"no minimum length is known for reset {reset}")


# Control outputs: every single-bit output and the credit counts
def control_outputs(header):
    return [port for port in header.ports if port.direction == "output"
            and port.name not in TEST_PORTS and (port.single() or "credit" in port.name)]


def reset_bench(header, clocks, window):
    missing = [name for name in clocks if name not in header.names()]
    if missing:
        raise BenchError(f"{header.top} has no clock port {', '.join(missing)}")
    if "core_clk" not in clocks:
        raise BenchError(f"{header.top} has no core_clk")
    resets = header.inputs(RESET)
    if not resets:
        raise BenchError(f"{header.top} has no reset port")
    controls = control_outputs(header)

    lines = banner("reset_tb.sv", f"Control outputs of {header.top} after reset from unknown")
    lines += opening("reset_tb", header, [
        ("int WINDOW", window),
        ("int CONTROLS", len(controls)),
    ])
    lines += [
        "  localparam string NAMES [CONTROLS] = '{",
        ",\n".join(f"    \"{port.name}\"" for port in controls),
        "  };",
        "",
        "  // Functional clocks, each at its own phase",
    ]
    for index, (clock, period) in enumerate(clocks.items()):
        high = round(period / 2, 3)
        low = round(period - high, 3)
        lines += [
            "  initial begin",
            f"    {clock} = 1'b0;",
            f"    #({0.137 * index:.3f});",
            "    forever begin",
            f"      #({low:.3f}) {clock} = 1'b1;",
            f"      #({high:.3f}) {clock} = 1'b0;",
            "    end",
            "  end",
            "",
        ]
    lines += [
        "  // Unknown control outputs, at the window's start and at every change",
        "  bit          checking;",
        "  bit          unknown [CONTROLS];",
        "  int unsigned events;",
        "",
        "  function automatic void note(int index, logic [7:0] value);",
        "    if (events < 20) begin",
        "      $display(\"reset: %s is %b at %0t\", NAMES[index], value, $time);",
        "    end",
        "    events++;",
        "    unknown[index] = 1'b1;",
        "  endfunction",
        "",
    ]
    for index, port in enumerate(controls):
        lines += [
            f"  always @({port.name} or checking) begin",
            f"    if (checking && $isunknown({port.name})) note({index}, 8'({port.name}));",
            "  end",
        ]
    lines += [
        "",
        "  // Every reset held for its minimum length with the clocks running",
        "  initial begin",
        "    int unsigned failed;",
        "",
    ]
    lines += input_values(header, "1'b0", "1'b0")
    lines += ["", "    fork"]
    for reset in resets:
        clock, cycles = reset_length(reset, clocks)
        lines.append(f"      begin repeat ({cycles}) @(posedge {clock}); {reset} = 1'b1; end")
    lines += [
        "    join",
        "",
        "    // Window",
        "    checking = 1'b1;",
        "    repeat (WINDOW) @(posedge core_clk);",
        "    checking = 1'b0;",
        "",
        "    // Summary",
        "    failed = 0;",
        "    foreach (unknown[index]) begin",
        "      if (unknown[index]) begin",
        "        $display(\"reset: unknown output %s\", NAMES[index]);",
        "        failed++;",
        "      end",
        "    end",
        "    $display(\"FIGURE control_outputs %0d\", CONTROLS);",
        "    $display(\"FIGURE window_core_cycles %0d\", WINDOW);",
        "    $display(\"FIGURE unknown_outputs %0d\", failed);",
        "    $display(\"FIGURE unknown_events %0d\", events);",
        "    if (failed != 0) begin",
        "      $error(\"reset: %0d of %0d control outputs unknown after reset\", failed, CONTROLS);",
        "      $display(\"RESET FAIL\");",
        "    end else begin",
        "      $display(\"RESET PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return lines


def read_clocks(path):
    try:
        design = json.load(open(path))
        return {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise BenchError(f"no clocks in {path}: {error}")


def write(lines, path):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan or reset testbench of a level")
    parser.add_argument("--check", choices=("scan", "reset"), required=True)
    parser.add_argument("--ports", required=True, help="source that holds the module header")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", help="design description, for the clocks of the reset bench")
    parser.add_argument("--chains", help="traced chains, for the scan bench")
    parser.add_argument("--period", type=float, default=10.0, help="test clock period, ns")
    parser.add_argument("--window", type=int, default=400, help="core cycles checked after reset")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        header = read_header(arguments.ports, arguments.top)
        if arguments.check == "scan":
            lines = scan_bench(header, read_chains(arguments.chains), arguments.period)
        else:
            lines = reset_bench(header, read_clocks(arguments.design), arguments.window)
    except BenchError as error:
        sys.exit(f"write_bench: {error}")
    write(lines, arguments.out)


if __name__ == "__main__":
    main()
