# ============================================================================
# break_netlist.py  Faulty netlist and RTL copies for the checks
# ============================================================================

import argparse
import re
import sys

import trace_chains
from netlist import NetlistError

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def text_name(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


# The span of one instance statement, from its name to its semicolon
def statement(text, name):
    match = re.search(r"\s" + re.escape(text_name(name)) + r"\s*\(", text)
    if not match:
        sys.exit(f"break_netlist: no instance {name}")
    end = text.find(";", match.end())
    return match.start(), end


def pin_span(text, start, end, pin):
    match = re.compile(r"\.\s*" + pin + r"\s*\(\s*([^()]*?)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"break_netlist: no pin {pin} in the instance at offset {start}")
    return match.start(1), match.end(1)


def set_pin(text, name, pin, connection):
    start, end = statement(text, name)
    first, last = pin_span(text, start, end, pin)
    return text[:first] + connection + text[last:]


def read_pin(text, name, pin):
    start, end = statement(text, name)
    first, last = pin_span(text, start, end, pin)
    return text[first:last]


def chain_flops(path, top, chain, partitions):
    try:
        chains = trace_chains.trace(path, top, partitions)
    except NetlistError as error:
        sys.exit(f"break_netlist: the netlist does not trace: {error}")
    found = [item for item in chains if item.bit == chain]
    if not found:
        sys.exit(f"break_netlist: no chain {chain}")
    modules = trace_chains.read_netlist(path)
    flops = {instance.name for instance in modules[top].instances
             if trace_chains.cell_kind(instance.master, set(partitions)) == "flop"}
    members = [name for name in found[0].members if name in flops]
    if len(members) < 3:
        sys.exit(f"break_netlist: chain {chain} has {len(members)} flip-flops of its own")
    return members


# Output port cut from its driver and driven unknown
def unknown_output(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(.*?\);", text, re.S)
    if not header:
        sys.exit(f"break_netlist: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    reference = re.compile(r"(?<![\w$.\\])" + re.escape(port) + r"(?![\w$\[])")
    lines = []
    count = 0
    for line in body.split("\n"):
        if re.match(r"\s*(input|output|wire)\b", line):
            lines.append(line)
            continue
        line, found = reference.subn(port + "_cut", line)
        count += found
        lines.append(line)
    if count == 0:
        sys.exit(f"break_netlist: {top} never drives {port}")
    addition = f" wire {port}_cut;\n assign {port} = 1'bx;\n"
    return text[:header.end()] + "\n".join(lines) + addition + text[end:]


# RTL output port taken off its submodule and driven unknown
def unknown_rtl_output(text, port):
    connection = re.compile(r"\.\s*" + re.escape(port) + r"\s*\(\s*" + re.escape(port) + r"\s*\)")
    text, count = connection.subn(f".{port} ()", text)
    if count != 1:
        sys.exit(f"break_netlist: {count} connections .{port}({port}) in the RTL file")
    end = text.rfind("endmodule")
    return text[:end] + f"  assign {port} = 1'bx;\n\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a netlist or RTL file")
    parser.add_argument("fault", choices=("cut", "swap", "enable", "unknown", "rtl-unknown"))
    parser.add_argument("--source", required=True)
    parser.add_argument("--top")
    parser.add_argument("--chain", type=int)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--port")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    if arguments.fault in ("cut", "swap", "enable"):
        partitions = dict(item.split("=", 1) for item in arguments.partition)
        flops = chain_flops(arguments.source, arguments.top, arguments.chain, partitions)
        middle = flops[len(flops) // 2]
        where = middle
        if arguments.fault == "cut":
            text = set_pin(text, middle, "SI", "1'b0")
        elif arguments.fault == "enable":
            text = set_pin(text, middle, "SE", "1'b0")
        else:
            early = flops[len(flops) // 3]
            late = flops[2 * len(flops) // 3]
            early_feed = read_pin(text, early, "SI")
            late_feed = read_pin(text, late, "SI")
            text = set_pin(text, early, "SI", late_feed)
            text = set_pin(text, late, "SI", early_feed)
            where = f"{early} and {late}"
        print(f"break_netlist: {arguments.fault} at {where} in chain {arguments.chain}")
    elif arguments.fault == "unknown":
        text = unknown_output(text, arguments.top, arguments.port)
    else:
        text = unknown_rtl_output(text, arguments.port)

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
