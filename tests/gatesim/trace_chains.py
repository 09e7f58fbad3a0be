# ============================================================================
# trace_chains.py  Scan chains of a netlist, traced from its ports
# ============================================================================

import argparse
import re
import sys

from netlist import NetlistError, read_netlist

CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?:_ASAP7_75t_(?:R|L|SL))$")


class TraceError(NetlistError):
    pass


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = 0
        self.latches = 0
        self.invert = 0
        self.first = None
        self.last = None
        self.members = []


def cell_kind(master, partitions):
    if master in partitions:
        return "partition"
    match = CELL.match(master)
    if not match:
        return "other"
    base = match.group("base")
    if base.startswith("SDFH"):
        return "flop"
    if base.startswith("SDFL"):
        return "falling"
    if base.startswith("DLL"):
        return "latch"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


class Level:
    # Every net's scan loads, one name for the bits joined by assigns
    def __init__(self, module, partitions):
        self.module = module
        self.root = {}
        for left, right in module.aliases:
            self.join(left, right)

        self.loads = {}
        self.flops = []
        for instance in module.instances:
            kind = cell_kind(instance.master, partitions)
            if kind == "other":
                continue
            if kind in ("flop", "falling"):
                self.flops.append(instance.name)
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if len(bits) > 1:
                        pin_bit = f"{pin}[{len(bits) - 1 - position}]"
                    else:
                        pin_bit = pin
                    self.loads.setdefault(self.name(bit), []).append((instance, kind, pin_bit))

        self.outputs = {}
        for bit in module.port_bits("output"):
            if not bit.startswith("scan_out["):
                continue
            self.outputs.setdefault(self.name(bit), []).append(bit)

    def name(self, bit):
        while bit in self.root:
            bit = self.root[bit]
        return bit

    def join(self, left, right):
        left, right = self.name(left), self.name(right)
        if left != right:
            self.root[left] = right

    def output_net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise TraceError(f"{instance.name} has no single net on {pin}")
        return self.name(bits[0])

    # Scan stages reached from a net through buffers and inverters
    def next_stages(self, net, invert, seen):
        found = []
        if net in self.outputs:
            found.extend(("port", port, invert) for port in self.outputs[net])
        for instance, kind, pin in self.loads.get(net, []):
            if kind in ("buffer", "inverter") and pin == "A":
                if instance.name in seen:
                    raise TraceError(f"buffers in a loop at {instance.name}")
                seen.add(instance.name)
                flip = invert ^ (kind == "inverter")
                found.extend(self.next_stages(self.output_net(instance, "Y"), flip, seen))
            elif kind == "flop" and pin == "SI":
                found.append(("flop", instance, invert))
            elif kind == "latch" and pin == "D":
                found.append(("latch", instance, invert))
            elif kind == "partition" and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), invert))
            elif kind == "falling" and pin == "SI":
                raise TraceError(f"falling-edge flip-flop {instance.name} in a chain, which this trace does not model")
        return found


def trace_level(level, chains_of):
    chains = []
    owner = {}
    in_bits = [bit for bit in level.module.port_bits("input") if bit.startswith("scan_in[")]
    if not in_bits:
        raise TraceError(f"{level.module.name} has no scan_in port")
    for port in sorted(in_bits, key=lambda bit: int(bit[8:-1])):
        chain = Chain(int(port[8:-1]))
        net = level.name(port)
        invert = 0
        while True:
            stages = level.next_stages(net, invert, set())
            if not stages:
                where = chain.last or port
                raise TraceError(f"chain {chain.bit} ends at {where}: no scan input or scan_out port on its net")
            if len(stages) > 1:
                names = ", ".join(stage_name(stage) for stage in stages)
                raise TraceError(f"chain {chain.bit} forks after {chain.last or port} into {names}")
            kind, element, invert = stages[0]
            if kind == "port":
                if element != f"scan_out[{chain.bit}]":
                    raise TraceError(f"chain {chain.bit} from {port} ends at {element}")
                chain.invert = invert
                break
            if kind == "partition":
                instance, pin = element
                inner = chains_of[instance.master].get(int(pin[8:-1]))
                if inner is None:
                    raise TraceError(f"{instance.master} has no chain on {pin}")
                tag = (instance.name, pin)
                if tag in owner:
                    raise TraceError(f"chain {chain.bit} reaches {instance.name}.{pin} of chain {owner[tag]}")
                owner[tag] = chain.bit
                chain.flops += inner.flops
                chain.latches += inner.latches
                invert ^= inner.invert
                chain.first = chain.first or f"{instance.name}.{inner.first}"
                chain.last = f"{instance.name}.{inner.last}"
                chain.members.append(instance.name)
                net = level.name(partition_pin(instance, "scan_out", int(pin[8:-1])))
                continue
            if element.name in owner:
                raise TraceError(f"chain {chain.bit} reaches {element.name} of chain {owner[element.name]} again")
            owner[element.name] = chain.bit
            chain.members.append(element.name)
            if kind == "flop":
                chain.flops += 1
                invert ^= 1
                chain.first = chain.first or element.name
                chain.last = element.name
                net = level.output_net(element, "QN")
            else:
                chain.latches += 1
                net = level.output_net(element, "Q")
        chains.append(chain)

    missing = [name for name in level.flops if name not in owner]
    if missing:
        sample = ", ".join(missing[:4])
        raise TraceError(f"{len(missing)} scan flip-flops of {level.module.name} lie on no chain ({sample})")
    for instance in level.module.instances:
        for bit in sorted(chains_of.get(instance.master, {})):
            if (instance.name, f"scan_in[{bit}]") not in owner:
                raise TraceError(f"chain {bit} of {instance.name} is reached from no scan_in port")
    return chains


def stage_name(stage):
    kind, element, _ = stage
    if kind == "port":
        return element
    if kind == "partition":
        return f"{element[0].name}.{element[1]}"
    return element.name


def partition_pin(instance, pin, index):
    bits = instance.pins.get(pin, [])
    if index >= len(bits):
        raise TraceError(f"{instance.name} has no net on {pin}[{index}]")
    return bits[len(bits) - 1 - index]


# Chains of a level, with the chains of its partitions traced first
def trace(netlist, top, partitions):
    chains_of = {}
    for name, path in partitions.items():
        modules = read_netlist(path)
        if name not in modules:
            raise TraceError(f"{path} has no module {name}")
        traced = trace_level(Level(modules[name], set()), {})
        chains_of[name] = {chain.bit: chain for chain in traced}
    modules = read_netlist(netlist)
    if top not in modules:
        raise TraceError(f"{netlist} has no module {top}")
    return trace_level(Level(modules[top], set(chains_of)), chains_of)


def write_chains(chains, path):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain.bit:2d} flops {chain.flops:5d} invert {chain.invert} "
                         f"latches {chain.latches} first {chain.first} last {chain.last}\n")


def figures(chains):
    lines = [
        f"FIGURE scan_chains {len(chains)}",
        f"FIGURE scan_flops {sum(chain.flops for chain in chains)}",
        f"FIGURE lockup_latches {sum(chain.latches for chain in chains)}",
    ]
    lines += [f"FIGURE chain_{chain.bit}_flops {chain.flops}" for chain in chains]
    lines += [
        f"FIGURE longest_chain {max(chain.flops for chain in chains)}",
        f"FIGURE shortest_chain {min(chain.flops for chain in chains)}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    partitions = dict(item.split("=", 1) for item in arguments.partition)
    try:
        chains = trace(arguments.netlist, arguments.top, partitions)
    except NetlistError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    write_chains(chains, arguments.out)
    print("\n".join(figures(chains)))


if __name__ == "__main__":
    main()
