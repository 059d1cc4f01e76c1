#!/usr/bin/env python3
import argparse
import re
import sys

import scan_chains


def find_statement(text, instance):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text)
    if match is None:
        raise scan_chains.ChainError(f"no instance {instance}")
    return match.start(), text.index(";", match.start())


def set_pin(text, instance, pin, net):
    start, end = find_statement(text, instance)
    statement = text[start:end]
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if bus:
        group = re.search(r"\." + bus.group(1) + r"\(\{([^}]*)\}\)", statement)
        if group is None:
            raise scan_chains.ChainError(f"{instance} has no bus {bus.group(1)}")
        nets = [name.strip() for name in group.group(1).split(",")]
        nets[len(nets) - 1 - int(bus.group(2))] = net
        edited = statement[:group.start(1)] + ", ".join(nets) + statement[group.end(1):]
    else:
        connection = re.search(r"\." + pin + r"\((\s*(?:\\\S+\s|[^()\s]+)\s*)\)", statement)
        if connection is None:
            raise scan_chains.ChainError(f"{instance} has no pin {pin}")
        edited = statement[:connection.start(1)] + net + " " + statement[connection.end(1):]
    return text[:start] + edited + text[end:]


def load(path, name, partition=None):
    module = scan_chains.read_netlist(path)[name]
    scan_chains.index_drivers(module, partition or module)
    return module


def escaped(name):
    return name if name.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = {"top": open(args.top).read(), "partition": open(args.partition).read()}
    try:
        partition = load(args.partition, scan_chains.PARTITION)
        top = load(args.top, "sgw", partition)
        modules = {"top": top, "partition": partition}
        for line in open(args.case):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # swap NETLIST INSTANCE PIN INSTANCE PIN: the two pins trade nets
            if words[0] == "swap":
                netlist, first, first_pin, second, second_pin = words[1:]
                module = modules[netlist]
                first, second = escaped(first), escaped(second)
                first_net = module.instances[first].net(first_pin)
                second_net = module.instances[second].net(second_pin)
                texts[netlist] = set_pin(texts[netlist], first, first_pin, second_net)
                texts[netlist] = set_pin(texts[netlist], second, second_pin, first_net)
                print(f"{netlist}: {first} {first_pin} and {second} {second_pin} swapped")

            # bypass SEGMENT POSITION: the partition flop at that place leaves its segment
            elif words[0] == "bypass":
                segment, position = int(words[1]), int(words[2])
                _, flops, _, _, _ = scan_chains.trace(partition, f"scan_out[{segment}]")
                removed = partition.instances[flops[position - 1]]
                following = flops[position]
                texts["partition"] = set_pin(texts["partition"], following, "SI", removed.net("SI"))
                print(f"partition: {removed.name} taken out of segment {segment}")

            # tie NETLIST INSTANCE PIN VALUE: the pin leaves its net for a constant
            elif words[0] == "tie":
                netlist, instance, pin, value = words[1:]
                instance = escaped(instance)
                modules[netlist].instances[instance].net(pin)
                texts[netlist] = set_pin(texts[netlist], instance, pin, value)
                print(f"{netlist}: {instance} {pin} tied to {value}")

            # gate NETLIST INSTANCE PIN NET: an AND2 cell with NET as its other input is put ahead of the pin
            elif words[0] == "gate":
                netlist, instance, pin, other = words[1:]
                instance = escaped(instance)
                net = modules[netlist].instances[instance].net(pin)
                if other not in modules[netlist].inputs and other not in modules[netlist].driver:
                    raise scan_chains.ChainError(f"no net {other}")
                texts[netlist] = set_pin(texts[netlist], instance, pin, "gated_by_edit")
                end = texts[netlist].index("endmodule", find_statement(texts[netlist], instance)[1])
                cell = f" AND2x2_ASAP7_75t_R u_gate_by_edit (.A({net}), .B({other}), .Y(gated_by_edit));\n"
                texts[netlist] = texts[netlist][:end] + " wire gated_by_edit;\n" + cell + texts[netlist][end:]
                print(f"{netlist}: {instance} {pin} gated by {other}")

            else:
                raise scan_chains.ChainError(f"unknown edit {words[0]}")
    except (scan_chains.ChainError, KeyError, ValueError, IndexError) as error:
        print(f"scan netlist edit: {error}")
        return 1

    for netlist, text in texts.items():
        with open(f"{args.out}/{netlist}.v", "w") as output:
            output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
