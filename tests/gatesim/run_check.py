# ============================================================================
# run_check.py  Scan shift and four-state reset checks of a level
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import trace_chains
import write_bench
from netlist import NetlistError


class CheckError(Exception):
    pass


def read_list(path):
    try:
        return [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        raise CheckError(f"missing input {path}: {error.strerror}")


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")


def partitions_of(items):
    partitions = {}
    for item in items:
        name, _, path = item.partition("=")
        if not path:
            raise CheckError(f"partition {item!r} is not MODULE=NETLIST")
        partitions[name] = path
    return partitions


# One run of the simulator on a file list; the command names the list as {files}
def simulate(command, files, folder, timeout):
    os.makedirs(folder, exist_ok=True)
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(folder, "sim.log")
    arguments = [word.replace("{files}", listing) for word in shlex.split(command)]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            raise CheckError(f"simulator did not start: {error.strerror}")
    seconds = time.time() - start
    text = open(log, errors="replace").read()
    if status is None:
        raise CheckError(f"simulation timed out after {timeout} s ({log})")
    return status, text, seconds, log


def figures_of(text, prefix=""):
    return [f"FIGURE {prefix}{name} {value}"
            for name, value in re.findall(r"^FIGURE (\S+) (\S+)\s*$", text, re.M)]


def verdict(status, text, word, log, failure):
    if re.search(rf"^{word} PASS\s*$", text, re.M) and status == 0:
        return None
    found = re.findall(failure, text, re.M)
    if re.search(rf"^{word} FAIL\s*$", text, re.M) and found:
        return found
    raise CheckError(f"simulator exited {status} without a result ({log})")


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

def scan_check(arguments, lines):
    partitions = partitions_of(arguments.partition)
    require([arguments.netlist, *partitions.values(), arguments.models])
    models = read_list(arguments.models)
    require(models)

    try:
        chains = trace_chains.trace(arguments.netlist, arguments.design, partitions)
    except NetlistError as error:
        raise CheckError(f"trace: {error}")
    os.makedirs(arguments.work, exist_ok=True)
    chain_file = os.path.join(arguments.work, "chains.txt")
    trace_chains.write_chains(chains, chain_file)
    lines += trace_chains.figures(chains)

    bench = os.path.join(arguments.work, "scan_tb.sv")
    try:
        header = write_bench.read_header(arguments.netlist, arguments.design)
        write_bench.write(write_bench.scan_bench(header, write_bench.read_chains(chain_file), arguments.period),
                          bench)
    except write_bench.BenchError as error:
        raise CheckError(f"bench: {error}")

    files = [bench, arguments.netlist, *partitions.values(), *models]
    status, text, seconds, log = simulate(arguments.simulate, files, arguments.work, arguments.timeout)
    lines += figures_of(text)
    lines.append(f"FIGURE simulation_seconds {seconds:.0f}")
    failed = verdict(status, text, "SCAN", log, r"^scan: failed chain (\d+)")
    if failed:
        raise CheckError(f"chains {', '.join(failed)} do not shift back their pattern ({log})")


# ----------------------------------------------------------------------------
# Four states from unknown
# ----------------------------------------------------------------------------

def reset_run(arguments, label, header_source, files, command, lines):
    folder = os.path.join(arguments.work, label)
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "reset_tb.sv")
    try:
        header = write_bench.read_header(header_source, arguments.design)
        clocks = write_bench.read_clocks(arguments.description)
        write_bench.write(write_bench.reset_bench(header, clocks, arguments.window), bench)
    except write_bench.BenchError as error:
        raise CheckError(f"bench: {error}")
    status, text, seconds, log = simulate(command, [*files, bench], folder, arguments.timeout)
    lines += figures_of(text, f"{label}_")
    lines.append(f"FIGURE {label}_simulation_seconds {seconds:.0f}")
    unknown = verdict(status, text, "RESET", log, r"^reset: unknown output (\S+)")
    if unknown:
        return f"{label}: {len(unknown)} control outputs unknown after reset ({', '.join(unknown)})"
    return None


def four_state_check(arguments, lines):
    failures = []
    if arguments.only in (None, "rtl"):
        require([arguments.rtl_sources, arguments.description])
        sources = read_list(arguments.rtl_sources)
        require(sources)
        pattern = re.compile(r"^\s*module\s+" + re.escape(arguments.design) + r"\b", re.M)
        tops = [path for path in sources if path.endswith((".sv", ".v")) and pattern.search(open(path).read())]
        if len(tops) != 1:
            raise CheckError(f"{len(tops)} RTL files define module {arguments.design}")
        failure = reset_run(arguments, "rtl", tops[0], sources, arguments.simulate_rtl, lines)
        if failure:
            failures.append(failure)

    if arguments.only in (None, "netlist"):
        partitions = partitions_of(arguments.partition)
        require([arguments.netlist, *partitions.values(), arguments.models, arguments.description])
        models = read_list(arguments.models)
        require(models)
        files = [arguments.netlist, *partitions.values(), *models]
        failure = reset_run(arguments, "netlist", arguments.netlist, files, arguments.simulate_netlist, lines)
        if failure:
            failures.append(failure)

    if failures:
        raise CheckError("; ".join(failures))


def main():
    parser = argparse.ArgumentParser(description="Run the scan or four-state check of a level")
    parser.add_argument("check", choices=("scan", "four_state"))
    parser.add_argument("--design", required=True, help="module of the level")
    parser.add_argument("--description", help="design description with the clocks")
    parser.add_argument("--netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--models", help="list of cell and memory models for netlists")
    parser.add_argument("--rtl-sources", help="list of RTL files and their models")
    parser.add_argument("--only", choices=("rtl", "netlist"))
    parser.add_argument("--simulate", help="scan simulation command, with {files} for the list")
    parser.add_argument("--simulate-rtl")
    parser.add_argument("--simulate-netlist")
    parser.add_argument("--period", type=float, default=10.0, help="test clock period, ns")
    parser.add_argument("--window", type=int, default=400, help="core cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one simulation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--measure", required=True)
    arguments = parser.parse_args()

    lines = []
    start = time.time()
    try:
        if arguments.check == "scan":
            scan_check(arguments, lines)
        else:
            four_state_check(arguments, lines)
        result = "PASS"
    except CheckError as error:
        result = f"FAIL {error}"
    lines.append(f"FIGURE run_seconds {time.time() - start:.0f}")
    lines.append(result)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.measure)), exist_ok=True)
    with open(arguments.measure, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if result == "PASS" else 1)


if __name__ == "__main__":
    main()
