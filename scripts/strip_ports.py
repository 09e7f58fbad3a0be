# ============================================================================
# strip_ports.py  Copy of a flat netlist without some output ports
# ============================================================================

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"strip_ports: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    end = text.find("endmodule", body_start)
    if end < 0:
        sys.exit(f"strip_ports: module {top} has no end")
    body = text[body_start:end]

    # The port becomes a wire, so its drivers stay and read nothing
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: {port} is not declared once as an output of {top}")

    head = text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");"
    return head + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", required=True, dest="ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(strip(text, arguments.top, arguments.ports))


if __name__ == "__main__":
    main()
