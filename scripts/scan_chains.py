#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 32
SEGMENTS = 8
LIMIT = 1500
PARTITION = "sgw_partition"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.=]")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = {}
        self.order = []
        self.driver = {}
        self.shorted = set()

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}

    def net(self, pin):
        if pin not in self.pins:
            raise ChainError(f"{self.name} ({self.master}) has no connection on {pin}")
        return self.pins[pin]


def clean(name):
    return name.strip()


# nets of a pin expression, most significant first
def parse_expression(tokens, position):
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] != ",":
                nets.append(clean(tokens[position]))
            position += 1
        return nets, position + 1
    if tokens[position] == ")":
        return [], position
    return [clean(tokens[position])], position + 1


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            module = Module(name)
            modules[name] = module
            continue
        if module is None:
            raise ChainError(f"{path}: unparsed text outside a module: {' '.join(statement.split())[:60]}")

        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = clean(name)
                if high is not None:
                    module.widths[name] = abs(int(high) - int(low)) + 1
                if kind == "input":
                    module.inputs.update(module.bits(name))
                elif kind == "output":
                    module.outputs.update(module.bits(name))
            continue

        tokens = TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != ("=" if tokens[0] == "assign" else "(") \
                or tokens[0] != "assign" and tokens[-1] != ")":
            raise ChainError(f"{path}: unparsed statement in {module.name}: {' '.join(statement.split())[:60]}")
        if tokens[0] == "assign":
            target = clean(tokens[1])
            source, _ = parse_expression(tokens, 3)
            if target in module.driver:
                module.shorted.add(target)
            module.driver[target] = ("assign", source[0])
            continue

        instance = Instance(tokens[0], clean(tokens[1]))
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                nets, position = parse_expression(tokens, position + 3)
                if len(nets) == 1:
                    instance.pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        instance.pins[f"{pin}[{bit}]"] = net
            position += 1
        module.instances[instance.name] = instance
        module.order.append(instance.name)
    return modules


def index_drivers(module, partition):
    for instance in module.instances.values():
        for pin, net in instance.pins.items():
            if instance.master == PARTITION:
                output = pin in partition.outputs
            else:
                output = pin in OUTPUT_PINS or instance.master.startswith("fakeregfile") and pin.startswith("rdata")
            if output:
                if net in module.driver:
                    module.shorted.add(net)
                module.driver[net] = ("pin", instance, pin)


def is_flop(master):
    return master.startswith("SDF")


# chains are followed backwards, since every net has one driver but may have many loads
def trace(module, net, segments=None, route=None):
    steps = []
    flops = []
    inversions = 0
    latches = []
    parts = []
    seen = set()
    while True:
        if net in module.inputs:
            flops.reverse()
            latches.reverse()
            parts.reverse()
            if route is not None:
                route.extend(reversed(steps))
            return net, flops, inversions, latches, parts
        if net in seen:
            raise ChainError(f"loop at net {net}")
        seen.add(net)
        source = module.driver.get(net)
        if net in module.shorted:
            raise ChainError(f"net {net} has more than one driver")
        if source is None:
            raise ChainError(f"net {net} has no driver")
        if source[0] == "assign":
            net = source[1]
            continue
        _, instance, pin = source
        master = instance.master
        if is_flop(master):
            if pin != "QN":
                raise ChainError(f"{instance.name} drives the chain from {pin}")
            flops.append(instance.name)
            steps.append(("flop", instance))
            inversions += 1
            net = instance.net("SI")
        elif master.startswith(("BUF", "HB")):
            net = instance.net("A")
        elif master.startswith("INV"):
            inversions += 1
            net = instance.net("A")
        elif master.startswith(("DLL", "DHL")):
            latches.append(instance.name)
            steps.append(("latch", instance))
            net = instance.net("D")
        elif master == PARTITION and segments is not None and pin.startswith("scan_out["):
            segment = int(pin[len("scan_out["):-1])
            start, length, segment_inversions = segments[segment]
            parts.append((instance.name, segment, length))
            steps.append(("segment", instance, segment, length))
            inversions += segment_inversions
            net = instance.net(start)
        else:
            raise ChainError(f"chain broken at {instance.name} ({master}) pin {pin}")


def check_cover(module, chains, label):
    owner = {}
    for chain, flops in chains.items():
        for flop in flops:
            if flop in owner:
                raise ChainError(f"{label}: flop {flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
    missing = [name for name in module.order if is_flop(module.instances[name].master) and name not in owner]
    if missing:
        raise ChainError(f"{label}: {len(missing)} scan flops on no chain, first {missing[0]}")
    return len(owner)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    try:
        partition = read_netlist(args.partition)[PARTITION]
        top = read_netlist(args.top)["sgw"]
        index_drivers(partition, partition)
        index_drivers(top, partition)

        segments = {}
        segment_flops = {}
        for segment in range(SEGMENTS):
            start, flops, inversions, _, _ = trace(partition, f"scan_out[{segment}]")
            if start != f"scan_in[{segment}]":
                raise ChainError(f"partition segment {segment} starts at {start}")
            segments[segment] = (start, len(flops), inversions)
            segment_flops[segment] = flops
        partition_flops = check_cover(partition, segment_flops, PARTITION)

        lengths = []
        polarities = []
        chain_flops = {}
        used = {}
        for chain in range(CHAINS):
            start, flops, inversions, latches, parts = trace(top, f"scan_out[{chain}]", segments)
            if start != f"scan_in[{chain}]":
                raise ChainError(f"chain {chain} ends at scan_out[{chain}] but starts at {start}")
            for name, segment, _ in parts:
                if (name, segment) in used:
                    raise ChainError(f"segment {segment} of {name} is on chains {used[name, segment]} and {chain}")
                used[name, segment] = chain
            chain_flops[chain] = flops
            length = len(flops) + sum(part[2] for part in parts)
            lengths.append(length)
            polarities.append(inversions % 2)
            route = ", ".join(f"{name} segment {segment} {count}" for name, segment, count in parts)
            print(f"chain {chain}: {length} flops ({route}, top {len(flops)}), "
                  f"{len(latches)} lockup latches, {'inverting' if inversions % 2 else 'non-inverting'}")
        top_flops = check_cover(top, chain_flops, "sgw")
        partitions = len({name for name, _ in used})
        if len(used) != partitions * SEGMENTS:
            raise ChainError(f"{len(used)} partition segments on chains, {partitions * SEGMENTS} expected")
    except ChainError as error:
        print(f"scan chains: {error}")
        return 1

    total = sum(lengths)
    expected = partitions * partition_flops + top_flops
    print(f"scan chains: {CHAINS} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{total} in all ({partitions} x {partition_flops} + {top_flops})")
    if total != expected:
        print(f"scan chains: the chains hold {total} flops, the netlists {expected}")
        return 1
    with open(args.chains, "w") as table:
        for chain in range(CHAINS):
            table.write(f"{chain} {lengths[chain]} {polarities[chain]}\n")
    long_chains = [chain for chain in range(CHAINS) if lengths[chain] > LIMIT]
    if long_chains:
        print(f"scan chains: chains {long_chains} are longer than {LIMIT} flops")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
