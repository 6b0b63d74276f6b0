#!/usr/bin/env python3
# ============================================================================
# stitch_spef.py
# Join top and partition parasitics at the partition pins
# ============================================================================

import argparse
import sys
from pathlib import Path

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        self.read()

    def read(self):
        section = "header"
        block = None
        with open(self.path) as spef:
            for line in spef:
                text = line.rstrip("\n")
                if block is not None:
                    block.append(text)
                    if text.startswith("*END"):
                        self.nets.append(block)
                        block = None
                    continue
                if text.startswith("*D_NET"):
                    block = [text]
                    section = "nets"
                elif text.startswith("*R_NET"):
                    raise SystemExit(f"stitch_spef: {self.path} holds a reduced net, only *D_NET is read")
                elif text.startswith("*NAME_MAP"):
                    section = "names"
                elif text.startswith("*PORTS"):
                    section = "ports"
                elif section == "header":
                    self.header.append(text)
                elif section == "names" and text.startswith("*"):
                    index, name = text.split(None, 1)
                    self.names[index] = name.strip()
                elif text.strip() and section in ("names", "nets"):
                    raise SystemExit(f"stitch_spef: {self.path}: unexpected line {text!r}")
        if block is not None:
            raise SystemExit(f"stitch_spef: {self.path} ends inside {block[0]!r}")

    def units(self):
        return [line.split() for line in self.header if line.startswith(HEADER_KEYS)]

    def resolve(self, token):
        # *12:3 names node 3 of net *12, *12:A pin A of instance *12
        head, colon, tail = token.partition(":")
        if head.startswith("*"):
            if head not in self.names:
                raise SystemExit(f"stitch_spef: {self.path}: {head} not in the name map")
            head = self.names[head]
        return head + colon + tail


def sections(block):
    """Split one *D_NET block into its name, total cap and lines by section."""
    name, total = block[0].split()[1:3]
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for text in block[1:-1]:
        word = text.split()[0] if text.strip() else ""
        if word in parts:
            current = word
        elif word.startswith("*") and word not in ("*P", "*I", "*D", "*C", "*L", "*S"):
            raise SystemExit(f"stitch_spef: unexpected {word} in {block[0]}")
        elif text.strip():
            if current is None:
                raise SystemExit(f"stitch_spef: line before *CONN in {block[0]}")
            parts[current].append(text.split())
    return name, float(total), parts


class Net:
    def __init__(self, name):
        self.name = name
        self.total = 0.0
        self.connections = []
        self.ground = {}
        self.coupling = []
        self.resistors = []

    def add(self, total, parts, rename, drop_ports=False):
        self.total += total
        for fields in parts["*CONN"]:
            if drop_ports and fields[0] == "*P":
                continue
            self.connections.append([fields[0], rename(fields[1])] + fields[2:])
        for fields in parts["*CAP"]:
            if len(fields) == 3:
                node = rename(fields[1])
                self.ground[node] = self.ground.get(node, 0.0) + float(fields[2])
            elif len(fields) == 4:
                self.coupling.append((rename(fields[1]), rename(fields[2]), fields[3]))
            else:
                raise SystemExit(f"stitch_spef: capacitor line {' '.join(fields)} in {self.name}")
        for fields in parts["*RES"]:
            if len(fields) != 4:
                raise SystemExit(f"stitch_spef: resistor line {' '.join(fields)} in {self.name}")
            self.resistors.append((rename(fields[1]), rename(fields[2]), fields[3]))

    def write(self, out):
        out.write(f"*D_NET {self.name} {self.total:.6g}\n*CONN\n")
        for fields in self.connections:
            out.write(" ".join(fields) + "\n")
        out.write("*CAP\n")
        index = 0
        for node, value in self.ground.items():
            index += 1
            out.write(f"{index} {node} {value:.6g}\n")
        for first, second, value in self.coupling:
            index += 1
            out.write(f"{index} {first} {second} {value}\n")
        out.write("*RES\n")
        for index, (first, second, value) in enumerate(self.resistors, 1):
            out.write(f"{index} {first} {second} {value}\n")
        out.write("*END\n\n")


def write_without(spef, drop, path):
    with open(path, "w") as out:
        for line in spef.header:
            out.write(line + "\n")
        out.write("*NAME_MAP\n")
        for index, name in spef.names.items():
            out.write(f"{index} {name}\n")
        out.write("\n")
        for block in spef.nets:
            if id(block) in drop:
                continue
            out.write("\n".join(block) + "\n\n")


def main():
    parser = argparse.ArgumentParser(description="Join top and partition SPEF at the partition pins")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--cell", default="sfb_partition")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    top = Spef(arguments.top)
    partition = Spef(arguments.partition)
    if top.units() != partition.units():
        raise SystemExit(f"stitch_spef: units differ, {top.units()} against {partition.units()}")

    # Partition nets at its ports
    port_nets = {}
    for block in partition.nets:
        name, total, parts = sections(block)
        ports = [fields[1] for fields in parts["*CONN"] if fields[0] == "*P"]
        if len(ports) > 1:
            raise SystemExit(f"stitch_spef: partition net {partition.resolve(name)} reaches ports {ports}")
        if ports:
            port_nets[partition.resolve(ports[0])] = (block, name, total, parts)

    # Top nets at the partition pins
    copies = set()
    joined = {}
    top_drop = set()
    for block in top.nets:
        name, total, parts = sections(block)
        pins = []
        for fields in parts["*CONN"]:
            if fields[0] == "*I" and fields[-1] == arguments.cell:
                instance, _, port = top.resolve(fields[1]).rpartition(":")
                pins.append((instance, port))
                copies.add(instance)
        if pins:
            joined[top.resolve(name)] = (total, parts, pins)
            top_drop.add(id(block))
    if not copies:
        raise SystemExit(f"stitch_spef: no pin of a {arguments.cell} instance in {arguments.top}")

    def partition_name(instance):
        def rename(token):
            resolved = partition.resolve(token)
            if ":" in resolved:
                return f"{instance}/{resolved}"
            return f"{instance}:{resolved}"
        return rename

    # One net for each top net, with the partition's net behind every pin
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    used = set()
    missing = []
    pin_count = 0
    with open(output / "boundary.spef", "w") as out:
        for line in top.header:
            out.write(line + "\n")
        for top_name, (total, parts, pins) in joined.items():
            net = Net(top_name)
            net.add(total, parts, top.resolve)
            for instance, port in pins:
                pin_count += 1
                if port not in port_nets:
                    missing.append(f"{instance}:{port}")
                    continue
                block, name, port_total, port_parts = port_nets[port]
                net.add(port_total, port_parts, partition_name(instance), drop_ports=True)
                used.add((instance, port))
            net.write(out)

        # A partition port left open at the top keeps its own net.
        alone = 0
        for instance in sorted(copies):
            for port, (block, name, port_total, port_parts) in port_nets.items():
                if (instance, port) in used:
                    continue
                net = Net(f"{instance}/{partition.resolve(name)}")
                net.add(port_total, port_parts, partition_name(instance), drop_ports=True)
                net.write(out)
                alone += 1

    write_without(top, top_drop, output / "top_inner.spef")
    partition_drop = {id(entry[0]) for entry in port_nets.values()}
    write_without(partition, partition_drop, output / "partition_inner.spef")

    print(f"stitch_spef: {len(copies)} copies of {arguments.cell}, {len(port_nets)} port nets each")
    print(f"stitch_spef: {len(joined)} top nets reach {pin_count} partition pins, "
          f"{len(used)} joined, {alone} port nets open at the top")
    for pin in sorted(missing):
        print(f"stitch_spef: no partition net behind {pin}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
