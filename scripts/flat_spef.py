#!/usr/bin/env python3
# Cloquet-MQE flat parasitics of both levels

import argparse
import os
import re
import sys

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NAMING_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
UNIT_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
REQUIRED_KEYS = ("*SPEF", "*DESIGN") + NAMING_KEYS + UNIT_KEYS
CONNECTION_FIELDS = {"*C": 2, "*L": 1, "*S": 2, "*D": 1}
DIRECTIONS = ("I", "O", "B")
MAPPED = re.compile(r"\*(\d+)$")


class SpefError(Exception):
    pass


def say(message):
    print(f"flat_spef: {message}", flush=True)


NUMBER = re.compile(r"[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")


def number(text, where):
    if not NUMBER.match(text):
        raise SpefError(f"{where}: '{text}' is no number")
    return float(text)


class Net:
    def __init__(self, name, total, line):
        self.name = name
        self.total = total
        self.line = line
        self.connections = []
        self.caps = []
        self.resistors = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.fields = {}
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()
        for key in REQUIRED_KEYS:
            if key not in self.fields:
                raise SpefError(f"{path}: no {key} line in the header")
        self.design = self.fields["*DESIGN"].strip('"')
        self.divider = self.fields["*DIVIDER"]
        self.delimiter = self.fields["*DELIMITER"]
        say(f"{path}: design {self.design}, {len(self.names)} mapped names, {len(self.ports)} ports, {len(self.nets)} nets")

    # Read every line, failing on any that fits no section
    def read(self):
        section = "header"
        net = None
        with open(self.path) as file:
            for count, line in enumerate(file, 1):
                where = f"{self.path}:{count}"
                tokens = line.split()
                if not tokens:
                    continue
                key = tokens[0]
                if key == "*NAME_MAP" and section == "header":
                    section = "map"
                elif key == "*PORTS" and section in ("header", "map"):
                    section = "ports"
                elif key == "*D_NET" and section in ("header", "map", "ports", "between"):
                    if len(tokens) != 3:
                        raise SpefError(f"{where}: cannot parse '{line.strip()}'")
                    number(tokens[2], where)
                    net = Net(tokens[1], tokens[2], count)
                    section = "net"
                elif section == "header":
                    if key not in HEADER_KEYS or len(tokens) < 2:
                        raise SpefError(f"{where}: cannot parse '{line.strip()}' in the header")
                    self.header.append(line.rstrip("\n"))
                    self.fields[key] = line.split(None, 1)[1].strip()
                elif section == "map":
                    match = MAPPED.match(key)
                    if not match or len(tokens) != 2:
                        raise SpefError(f"{where}: cannot parse '{line.strip()}' in the name map")
                    if int(match.group(1)) in self.names:
                        raise SpefError(f"{where}: {key} is mapped twice")
                    self.names[int(match.group(1))] = tokens[1]
                elif section == "ports":
                    if key.startswith("*") and not MAPPED.match(key) or len(tokens) < 2 or tokens[1] not in DIRECTIONS:
                        raise SpefError(f"{where}: cannot parse '{line.strip()}' in the ports")
                    self.fields_check(tokens[2:], where)
                    self.ports.append(tokens)
                elif section == "net" and key == "*CONN" and len(tokens) == 1:
                    section = "conn"
                elif section == "conn" and key in ("*P", "*I"):
                    if len(tokens) < 3 or tokens[2] not in DIRECTIONS:
                        raise SpefError(f"{where}: cannot parse '{line.strip()}' in the connections")
                    self.fields_check(tokens[3:], where)
                    net.connections.append(tokens)
                elif section == "conn" and key == "*CAP" and len(tokens) == 1:
                    section = "cap"
                elif section == "cap" and key.isdigit():
                    if len(tokens) not in (3, 4):
                        raise SpefError(f"{where}: cannot parse '{line.strip()}' in the capacitors")
                    number(tokens[-1], where)
                    net.caps.append(tokens)
                elif section in ("conn", "cap") and key == "*RES" and len(tokens) == 1:
                    section = "res"
                elif section == "res" and key.isdigit():
                    if len(tokens) != 4:
                        raise SpefError(f"{where}: cannot parse '{line.strip()}' in the resistors")
                    number(tokens[-1], where)
                    net.resistors.append(tokens)
                elif section in ("conn", "cap", "res") and key == "*END" and len(tokens) == 1:
                    self.nets.append(net)
                    net = None
                    section = "between"
                else:
                    raise SpefError(f"{where}: cannot parse '{line.strip()}'")
        if section != "between":
            raise SpefError(f"{self.path}: ends inside the {section} section")

    @staticmethod
    def fields_check(tokens, where):
        index = 0
        while index < len(tokens):
            size = CONNECTION_FIELDS.get(tokens[index])
            if size is None or index + size >= len(tokens):
                raise SpefError(f"{where}: cannot parse the field '{' '.join(tokens[index:])}'")
            index += size + 1

    def resolve(self, token):
        match = MAPPED.match(token)
        if not match:
            return token
        index = int(match.group(1))
        if index not in self.names:
            raise SpefError(f"{self.path}: {token} is not in the name map")
        return self.names[index]

    # Split a node into its prefix and its pin or node number
    def split(self, token):
        position = token.rfind(self.delimiter)
        while position > 0 and token[position - 1] == "\\":
            position = token.rfind(self.delimiter, 0, position - 1)
        if position <= 0:
            return None
        return token[:position], token[position + 1:]

    def unit(self, key):
        fields = self.fields[key].split()
        if len(fields) != 2:
            raise SpefError(f"{self.path}: cannot parse {key} {self.fields[key]}")
        return number(fields[0], f"{self.path} {key}"), fields[1].upper()


# Find the ports of an instance that the top netlist connects
# A port counts as open only when it is missing from the instance's connection list or
# written as .name(). A bus connected in part counts as connected, so any missing bit fails.
def connected_ports(netlist, design, instance):
    with open(netlist) as file:
        text = file.read()
    verilog = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance.replace("\\", "") + " "
    match = re.search(r"(?<![\w$\\])" + re.escape(design) + r"\s+" + re.escape(verilog) + r"\s*\(", text)
    if not match:
        raise SpefError(f"{netlist}: no instance {instance} of {design}")
    depth = 1
    position = match.end()
    while depth:
        if position >= len(text):
            raise SpefError(f"{netlist}: the connections of {instance} never close")
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        depth += {"(": 1, ")": -1}.get(character, 0)
        position += 1
    body = text[match.end():position - 1]
    connected = set()
    for name, expression in re.findall(r"\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
        if expression.strip():
            connected.add(name)
    return connected


def main():
    parser = argparse.ArgumentParser(description="Write one flat SPEF from a top SPEF and the SPEF of its slice block.")
    parser.add_argument("top", help="top level SPEF")
    parser.add_argument("slice", help="SPEF of the slice block")
    parser.add_argument("-o", "--output", required=True, help="flat SPEF to write")
    parser.add_argument("-i", "--instance", action="append", default=[],
                        help="slice instance of the top, all of them; found from the top SPEF when left out")
    parser.add_argument("--top-netlist", help="top Verilog netlist, read only to excuse slice ports left open at the top")
    arguments = parser.parse_args()
    try:
        flatten(arguments)
    except (SpefError, OSError) as error:
        print(f"flat_spef: error: {error}", file=sys.stderr, flush=True)
        if os.path.exists(arguments.output + ".partial"):
            os.remove(arguments.output + ".partial")
        return 1
    return 0


def flatten(arguments):
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    say(f"reading {arguments.top}")
    top = Spef(arguments.top)
    say(f"reading {arguments.slice}")
    block = Spef(arguments.slice)

    # Check that both files name and scale alike
    for key in NAMING_KEYS:
        if top.fields[key] != block.fields[key]:
            raise SpefError(f"{key} is {top.fields[key]} in the top and {block.fields[key]} in the slice")
    for key in UNIT_KEYS:
        if top.unit(key) != block.unit(key):
            raise SpefError(f"{key} is {top.fields[key]} in the top and {block.fields[key]} in the slice")

    # Find the slice instances
    # A pin whose connection names no cell still counts as a slice pin by its instance.
    instance_tokens = {}
    for net in top.nets:
        for connection in net.connections:
            if connection[0] == "*I" and connection[-2:] == ["*D", block.design]:
                parts = top.split(connection[1])
                if not parts:
                    raise SpefError(f"{top.path}:{net.line}: cannot split the pin {connection[1]}")
                instance_tokens[parts[0]] = top.resolve(parts[0])

    # Find the slice pins on the top nets
    boundary = {}
    joined = {}
    for net in top.nets:
        for connection in net.connections:
            parts = top.split(connection[1]) if connection[0] == "*I" else None
            if not parts or parts[0] not in instance_tokens:
                continue
            instance = instance_tokens[parts[0]]
            key = (instance, top.resolve(parts[1]))
            if key in boundary:
                raise SpefError(f"{top.path}: {instance}:{key[1]} is on two nets")
            boundary[key] = net
            joined.setdefault(net.name, []).append(key)
    found = sorted(set(instance_tokens.values()))
    instances = arguments.instance or found
    if sorted(instances) != found:
        raise SpefError(f"the top SPEF connects to the slice instances {' '.join(found)}, "
                        f"not to {' '.join(sorted(instances))}")
    if not instances:
        raise SpefError(f"{top.path} connects to no instance of {block.design}")
    say(f"slice instances {' '.join(instances)}, {len(boundary)} pins on {len(joined)} top nets")

    # Find the net of each slice port
    port_names = {block.resolve(port[0]) for port in block.ports}
    port_nets = {}
    for net in block.nets:
        ports = [block.resolve(connection[1]) for connection in net.connections if connection[0] == "*P"]
        if len(ports) > 1:
            raise SpefError(f"{block.path}:{net.line}: the net joins the ports {' '.join(ports)}, which is not handled")
        for port in ports:
            if port not in port_names:
                raise SpefError(f"{block.path}:{net.line}: {port} is not in the ports section")
            port_nets[port] = net
    say(f"{len(port_nets)} of {len(port_names)} slice ports have a net")

    # Check each pin against the other level
    for (instance, pin), net in boundary.items():
        if pin not in port_nets:
            raise SpefError(f"top net {top.resolve(net.name)} connects to {instance}:{pin}, "
                            f"which has no net in the slice SPEF")
    open_at_top = {}
    for instance in instances:
        missing = [port for port in port_nets if (instance, port) not in boundary]
        if not missing:
            continue
        if not arguments.top_netlist:
            raise SpefError(f"no top net connects to {instance}:{missing[0]} "
                            f"({len(missing)} ports of {instance} in all)")
        connected = connected_ports(arguments.top_netlist, block.design, instance)
        for port in missing:
            if port.split("[")[0] in connected:
                raise SpefError(f"{instance}:{port} is connected in {arguments.top_netlist} but has no top net")
        open_at_top[instance] = set(missing)
        say(f"{instance}: {len(missing)} ports open in the top netlist keep the slice's parasitics alone")

    # Number the joints and the slice parts of each boundary net
    # A slice's node numbers move past those already on the top net, so a net that joins
    # two slices keeps every node apart.
    def internal_ids(spef, net):
        name = spef.resolve(net.name)
        highest = 0
        for line in net.caps + net.resistors:
            for node in line[1:-1]:
                parts = spef.split(node)
                if parts and parts[1].isdigit() and spef.resolve(parts[0]) == name:
                    highest = max(highest, int(parts[1]))
        return highest

    block_highest = {port: internal_ids(block, net) for port, net in port_nets.items()}
    joints = {}
    offsets = {}
    for net in top.nets:
        if net.name not in joined:
            continue
        next_id = internal_ids(top, net) + 1
        for key in joined[net.name]:
            joints[key] = f"{net.name}{top.delimiter}{next_id}"
            next_id += 1
        for key in joined[net.name]:
            offsets[key] = (net.name, next_id)
            next_id += block_highest[key[1]] + 1

    top_highest = max(top.names, default=0)
    block_size = max(block.names, default=0)
    bases = {instance: top_highest + count * block_size for count, instance in enumerate(instances)}
    net_ports = {block.resolve(net.name): port for port, net in port_nets.items()}
    for instance, ports in open_at_top.items():
        for port in ports:
            name = prefixed(block, instance, bases[instance], port_nets[port].name)
            joints[(instance, port)] = f"{name}{block.delimiter}{block_highest[port] + 1}"
            offsets[(instance, port)] = (name, 0)

    # Rename the nodes of each level
    def top_node(token):
        parts = top.split(token)
        if parts and parts[0] in instance_tokens:
            key = (instance_tokens[parts[0]], top.resolve(parts[1]))
            if key not in joints:
                raise SpefError(f"{top.path}: node {token} is a slice pin on no top net")
            return joints[key]
        return token

    def block_node(instance, token):
        parts = block.split(token)
        if not parts:
            port = block.resolve(token)
            if (instance, port) not in joints:
                raise SpefError(f"{block.path}: node {token} is no slice port with a net")
            return joints[(instance, port)]
        prefix, suffix = parts
        port = net_ports.get(block.resolve(prefix))
        if port is not None and suffix.isdigit():
            name, offset = offsets[(instance, port)]
            return f"{name}{block.delimiter}{offset + int(suffix)}"
        return f"{prefixed(block, instance, bases[instance], prefix)}{block.delimiter}{suffix}"

    # Write the flat file
    partial = arguments.output + ".partial"
    say(f"writing {arguments.output}")
    counts = {"top": 0, "merged": 0, "slice": 0, "open": 0}
    with open(partial, "w") as file:
        for line in top.header:
            file.write(line + "\n")
        file.write("\n*NAME_MAP\n")
        for index, name in top.names.items():
            file.write(f"*{index} {name}\n")
        for instance in instances:
            for index, name in block.names.items():
                file.write(f"*{bases[instance] + index} {instance}{block.divider}{name}\n")
        file.write("\n*PORTS\n")
        for port in top.ports:
            file.write(" ".join(port) + "\n")

        for net in top.nets:
            rename = [(top_node, net)]
            connections = net.connections
            total = number(net.total, net.name)
            if net.name in joined:
                connections = [line for line in connections
                               if line[0] != "*I" or (top.split(line[1]) or ("",))[0] not in instance_tokens]
                for instance, port in joined[net.name]:
                    part = port_nets[port]
                    rename.append((lambda token, instance=instance: block_node(instance, token), part))
                    connections = connections + [block_connection(block, instance, bases[instance], line)
                                                 for line in part.connections if line[0] == "*I"]
                    total += number(part.total, part.name)
                counts["merged"] += 1
                write_net(file, net.name, f"{total:.6g}", connections, rename)
            else:
                counts["top"] += 1
                write_net(file, net.name, net.total, connections, rename)

        say(f"{counts['top']} top nets as they were, {counts['merged']} merged with {len(boundary)} slice port nets")
        for instance in instances:
            opened = open_at_top.get(instance, set())
            rename = lambda token, instance=instance: block_node(instance, token)
            written = counts["slice"]
            for net in block.nets:
                ports = [block.resolve(line[1]) for line in net.connections if line[0] == "*P"]
                if ports and ports[0] not in opened:
                    continue
                counts["open" if ports else "slice"] += 1
                connections = [block_connection(block, instance, bases[instance], line)
                               for line in net.connections if line[0] == "*I"]
                write_net(file, prefixed(block, instance, bases[instance], net.name), net.total, connections,
                          [(rename, net)])
            say(f"{instance}: {counts['slice'] - written} slice nets")
    os.replace(partial, arguments.output)
    say(f"wrote {counts['top'] + counts['merged'] + counts['slice'] + counts['open']} nets: {counts['top']} top, "
        f"{counts['merged']} top nets merged with {len(boundary)} slice port nets, {counts['slice']} slice, "
        f"{counts['open']} open at the top")


def prefixed(spef, instance, base, token):
    match = MAPPED.match(token)
    if match:
        return f"*{base + int(match.group(1))}"
    return f"{instance}{spef.divider}{token}"


def block_connection(spef, instance, base, line):
    parts = spef.split(line[1])
    if not parts:
        raise SpefError(f"{spef.path}: cannot split the pin {line[1]}")
    return [line[0], f"{prefixed(spef, instance, base, parts[0])}{spef.delimiter}{parts[1]}"] + line[2:]


# Write one net, its parts renamed and its capacitors and resistors numbered again
# Ground capacitors of one node add up, since the joint carries one from each level.
def write_net(file, name, total, connections, parts):
    file.write(f"\n*D_NET {name} {total}\n*CONN\n")
    for line in connections:
        file.write(" ".join(line) + "\n")
    grounded = {}
    coupled = []
    resistors = []
    for rename, net in parts:
        for line in net.caps:
            nodes = [rename(node) for node in line[1:-1]]
            if len(nodes) == 1:
                value, text, entries = grounded.get(nodes[0], (0.0, None, 0))
                grounded[nodes[0]] = (value + float(line[-1]), line[-1], entries + 1)
            else:
                coupled.append(nodes + [line[-1]])
        for line in net.resistors:
            resistors.append([rename(line[1]), rename(line[2]), line[3]])
    file.write("*CAP\n")
    count = 0
    for node, (value, text, entries) in grounded.items():
        count += 1
        file.write(f"{count} {node} {text if entries == 1 else repr(value)}\n")
    for line in coupled:
        count += 1
        file.write(f"{count} {' '.join(line)}\n")
    file.write("*RES\n")
    for count, line in enumerate(resistors, 1):
        file.write(f"{count} {' '.join(line)}\n")
    file.write("*END\n")


if __name__ == "__main__":
    sys.exit(main())
