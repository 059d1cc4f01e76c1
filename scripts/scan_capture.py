#!/usr/bin/env python3
import argparse
import random
import re
import sys

import scan_chains
from scan_chains import PARTITION, ChainError

# the testbench drives these ports and holds every other input at a fixed value
TEST_PORTS = ["core_clk", "reg_clk", "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3",
              "core_rst_n", "reg_rst_n", "scan_mode", "scan_en", "scan_in", "scan_out"]
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
ROOT = "scan_capture_tb.u_dut.u_sgw"


def plain(name):
    return name[1:] if name.startswith("\\") else name


# flops of a chain from its output back to its input, each with its partition instance and the
# inversions between its QN and the output
def chain_flops(module, net, segments=None):
    flops = []
    inversions = 0
    seen = set()
    while net not in module.inputs:
        if net in seen:
            raise ChainError(f"loop at net {net}")
        seen.add(net)
        if net in module.shorted:
            raise ChainError(f"net {net} has more than one driver")
        source = module.driver.get(net)
        if source is None:
            raise ChainError(f"net {net} has no driver")
        if source[0] == "assign":
            net = source[1]
            continue
        _, instance, pin = source
        master = instance.master
        if scan_chains.is_flop(master):
            if pin != "QN":
                raise ChainError(f"{instance.name} drives the chain from {pin}")
            flops.append(("", instance, inversions))
            inversions += 1
            net = instance.net("SI")
        elif master.startswith(("BUF", "HB")):
            net = instance.net("A")
        elif master.startswith("INV"):
            inversions += 1
            net = instance.net("A")
        elif master.startswith(("DLL", "DHL")):
            net = instance.net("D")
        elif master == PARTITION and segments is not None and pin.startswith("scan_out["):
            segment_flops, segment_inversions = segments[int(pin[len("scan_out["):-1])]
            flops.extend((instance.name, flop, inversions + inverted) for _, flop, inverted in segment_flops)
            inversions += segment_inversions
            net = instance.net(pin.replace("scan_out", "scan_in"))
        else:
            raise ChainError(f"chain broken at {instance.name} ({master}) pin {pin}")
    return net, flops, inversions


def all_flops(top, partition):
    names = [plain(name) for name in partition.order if FLOP.match(partition.instances[name].master)]
    flops = []
    for name in top.order:
        instance = top.instances[name]
        if instance.master == PARTITION:
            flops.extend(f"{plain(name)}.{inner}" for inner in names)
        elif FLOP.match(instance.master):
            flops.append(plain(name))
    return flops


def write_wrapper(path, top, seed):
    draw = random.Random(seed)
    connections = []
    held = 0
    for name in sorted(top.widths.keys() | {bit for bit in top.inputs | top.outputs if "[" not in bit}):
        width = top.widths.get(name, 1)
        if name in TEST_PORTS:
            connections.append(f".{name}({name})")
        elif top.bits(name)[0] in top.inputs:
            connections.append(f".{name}({width}'h{draw.getrandbits(width):x})")
            held += width
        elif top.bits(name)[0] in top.outputs:
            connections.append(f".{name}()")
    with open(path, "w") as wrapper:
        wrapper.write("module scan_capture_dut (\n"
                      "  input  logic core_clk, reg_clk, scan_clk0, scan_clk1, scan_clk2, scan_clk3,\n"
                      "  input  logic core_rst_n, reg_rst_n, scan_mode, scan_en,\n"
                      "  input  logic [31:0] scan_in,\n"
                      "  output logic [31:0] scan_out\n"
                      ");\n\n")
        wrapper.write(f"  // functional inputs held at values drawn with seed {seed}\n")
        wrapper.write("  sgw u_sgw (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")
    return held


def reference(scope, net):
    if "'" in net:
        return net
    words = [ROOT] + [word for word in (scope, net) if word]
    return ".".join(word + " " if word.startswith("\\") else word for word in words)


# the testbench cannot name a flop from a string, so every D and clock net is written out here
def write_probes(path, flops, clocks):
    with open(path, "w") as probes:
        probes.write("module scan_capture_probes (\n  input logic sample,\n  input logic window\n);\n\n"
                     f"  localparam int FLOPS = {len(flops)};\n  localparam int CLOCKS = {len(clocks)};\n\n"
                     "  logic data [FLOPS];\n  int   edges [CLOCKS] = '{default: 0};\n\n"
                     "  always @(posedge sample) begin\n")
        for index, (scope, instance, _) in enumerate(flops):
            probes.write(f"    data[{index}] = {reference(scope, instance.net('D'))};\n")
        probes.write("  end\n\n")
        for index, (scope, net) in enumerate(clocks):
            probes.write(f"  always @(posedge {reference(scope, net)}) if (window) edges[{index}]++;\n")
        probes.write("\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        partition = scan_chains.read_netlist(args.partition)[PARTITION]
        top = scan_chains.read_netlist(args.top)["sgw"]
        scan_chains.index_drivers(partition, partition)
        scan_chains.index_drivers(top, partition)

        segments = {}
        for segment in range(scan_chains.SEGMENTS):
            start, flops, inversions = chain_flops(partition, f"scan_out[{segment}]")
            if start != f"scan_in[{segment}]":
                raise ChainError(f"partition segment {segment} starts at {start}")
            segments[segment] = (flops, inversions)

        chains = []
        for chain in range(scan_chains.CHAINS):
            start, flops, _ = chain_flops(top, f"scan_out[{chain}]", segments)
            if start != f"scan_in[{chain}]":
                raise ChainError(f"chain {chain} ends at scan_out[{chain}] but starts at {start}")
            chains.append(flops)

        owner = {}
        for chain, flops in enumerate(chains):
            for scope, instance, _ in flops:
                name = f"{plain(scope)}.{plain(instance.name)}" if scope else plain(instance.name)
                if name in owner:
                    raise ChainError(f"flop {name} is on chains {owner[name]} and {chain}")
                owner[name] = chain
        flops = all_flops(top, partition)
        missing = [name for name in flops if name not in owner]
        if missing:
            raise ChainError(f"{len(missing)} flops on no chain, first {missing[0]}")
        masters = {instance.master for module in (top, partition)
                   for instance in module.instances.values() if FLOP.match(instance.master)}
        other = sorted(master for master in masters if not scan_chains.is_flop(master))
        if other:
            raise ChainError(f"flops without scan input: {', '.join(other)}")
        missing_ports = [name for name in TEST_PORTS if top.bits(name)[0] not in top.inputs | top.outputs]
        if missing_ports:
            raise ChainError(f"the top has no port {missing_ports[0]}")

        ordered = [flop for chain_list in chains for flop in chain_list]
        clocks = {}
        for scope, instance, _ in ordered:
            instance.net("D")
            clocks.setdefault((scope, instance.net("CLK")), len(clocks))
    except (ChainError, KeyError) as error:
        print(f"scan capture: {error}")
        return 1

    # a line of chain, place counted from scan_out, inversions after the flop, clock and name
    with open(f"{args.out}/flops.txt", "w") as table:
        table.write(f"{len(ordered)}\n")
        for chain, chain_list in enumerate(chains):
            for place, (scope, instance, inversions) in enumerate(chain_list):
                name = f"{plain(scope)}.{plain(instance.name)}" if scope else plain(instance.name)
                clock = clocks[scope, instance.net("CLK")]
                table.write(f"{chain} {place} {inversions % 2} {clock} {name}\n")
    held = write_wrapper(f"{args.out}/dut.sv", top, args.seed)
    write_probes(f"{args.out}/probes.sv", ordered, list(clocks))

    lengths = [len(chain_list) for chain_list in chains]
    print(f"scan capture: {len(flops)} flops on {len(chains)} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(clocks)} clock nets, {held} input bits held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
