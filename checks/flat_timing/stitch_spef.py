#!/usr/bin/env python3
import argparse
import os
import re
import sys

# the block's values are copied without scaling, so these must agree
SHARED_HEADER = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
REFERENCE = re.compile(r"^\*\d+$")


class SpefError(Exception):
    pass


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def readable(path):
    if not path or not os.path.isfile(path) or not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        fail(f"can't read '{path}'")


def split_node(token):
    # at the last delimiter that is not escaped, as the reader splits <instance>:<pin> and <net>:<index>
    position = len(token)
    while True:
        position = token.rfind(":", 0, position)
        if position <= 0:
            return token, None
        slashes = len(token[:position]) - len(token[:position].rstrip("\\"))
        if slashes % 2 == 0:
            return token[:position], token[position + 1:]


def escape_divider(name):
    out = []
    escaped = False
    for char in name:
        if escaped:
            out.append(char)
            escaped = False
        elif char == "\\":
            out.append(char)
            escaped = True
        elif char == "/":
            out.append("\\/")
        else:
            out.append(char)
    return "".join(out)


def plain(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.caps = []
        self.resistors = []
        self.ports = []

    def last_index(self):
        last = 0
        for nodes, _, _ in self.caps + self.resistors:
            for node in nodes:
                owner, index = split_node(node)
                if owner == self.name and index is not None and index.isdigit():
                    last = max(last, int(index))
        return last


def parse(path, keep_body):
    header = []
    names = {}
    ports = []
    nets = []
    section = "header"
    net = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            where = f"{path}:{line_number}"

            # sections
            if keyword == "*NAME_MAP" and section == "header":
                section = "names"
            elif keyword == "*PORTS" and section in ("header", "names"):
                section = "ports"
            elif keyword == "*D_NET" and net is None and len(fields) == 3 and NUMBER.match(fields[2]):
                net = Net(fields[1], float(fields[2]))
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword
            elif keyword == "*END" and net is not None:
                if not keep_body(net):
                    net.caps = None
                    net.resistors = None
                nets.append(net)
                net = None
                section = "between"

            # lines of a section
            elif section == "header" and re.match(r"^\*[A-Z_]+$", keyword):
                header.append((keyword, fields[1:], line.rstrip("\n")))
            elif section == "names" and len(fields) == 2 and REFERENCE.match(keyword):
                names[keyword] = fields[1]
            elif section == "ports" and len(fields) >= 2 and not keyword.startswith("*"):
                ports.append((keyword, fields[1]))
            elif section == "*CONN" and keyword in ("*P", "*I") and len(fields) >= 3:
                net.conn.append(fields)
                if keyword == "*P":
                    net.ports.append(plain(fields[1]))
            elif section == "*CAP" and len(fields) in (3, 4) and NUMBER.match(fields[-1]):
                net.caps.append((fields[1:-1], float(fields[-1]), fields[-1]))
            elif section == "*RES" and len(fields) == 4 and NUMBER.match(fields[3]):
                net.resistors.append((fields[1:3], float(fields[3]), fields[3]))
            else:
                raise SpefError(f"{where}: unparsed line '{line.strip()}'")
    if net is not None:
        raise SpefError(f"{path}: *D_NET {net.name} has no *END")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    return header, names, ports, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("block")
    parser.add_argument("block_cell")
    parser.add_argument("output")
    parser.add_argument("nets")
    parser.add_argument("figures")
    arguments = parser.parse_args()
    readable(arguments.top)
    readable(arguments.block)

    # block, every net
    try:
        block_header, block_names, block_ports, block_nets = parse(arguments.block, lambda net: True)
    except SpefError as error:
        fail(str(error))
    port_names = {plain(port) for port, _ in block_ports}
    port_nets = {}
    instance_references = set()
    for net in block_nets:
        if len(net.ports) > 1:
            fail(f"{arguments.block}: net {net.name} reaches {len(net.ports)} ports, which the stitch can't join")
        for port in net.ports:
            port_nets[port] = net
        for fields in net.conn:
            if fields[0] == "*I":
                instance_references.add(split_node(fields[1])[0])
    net_references = {net.name for net in block_nets}

    # top, with the bodies of the nets on a block pin
    def block_pin(fields):
        return fields[0] == "*I" and "*D" in fields[3:-1] and fields[fields.index("*D", 3) + 1] == arguments.block_cell

    try:
        top_header, top_names, top_ports, top_nets = parse(
            arguments.top, lambda net: any(block_pin(fields) for fields in net.conn))
    except SpefError as error:
        fail(str(error))
    top_values = {keyword: values for keyword, values, _ in top_header}
    block_values = {keyword: values for keyword, values, _ in block_header}
    for keyword in SHARED_HEADER:
        if top_values.get(keyword) != block_values.get(keyword):
            fail(f"{keyword} differs, {top_values.get(keyword)} in the top and {block_values.get(keyword)} in the block")

    # block instances and the name map index each starts at
    instances = {}
    for net in top_nets:
        for fields in net.conn:
            if block_pin(fields):
                reference = split_node(fields[1])[0]
                instances[reference] = top_names.get(reference, reference)
    if not instances:
        fail(f"no pin of {arguments.block_cell} in {arguments.top}")
    order = sorted(instances, key=lambda reference: instances[reference])
    top_last = max((int(reference[1:]) for reference in top_names), default=0)
    block_last = max((int(reference[1:]) for reference in block_names), default=0)
    base = {reference: top_last + index * block_last for index, reference in enumerate(order)}

    # each block pin on a top net brings the block's net of that port, numbered after the nodes already on the net
    joins = {}
    joined = {}
    unused_ports = []
    for net in top_nets:
        if net.caps is None:
            continue
        next_index = net.last_index()
        for fields in net.conn:
            if not block_pin(fields):
                continue
            reference, pin = split_node(fields[1])
            port = plain(pin or "")
            where = f"{instances[reference]}/{pin}"
            if port not in port_names:
                fail(f"{where} on top net {net.name} is not a port of {arguments.block_cell}")
            if (reference, port) in joined:
                fail(f"{where} is on top nets {joined[(reference, port)]} and {net.name}")
            joined[(reference, port)] = net.name
            inner = port_nets.get(port)
            if inner is None:
                unused_ports.append(where)
                continue
            joins.setdefault(net.name, []).append((reference, inner, fields[1], next_index))
            next_index += inner.last_index()
    unstitched = [f"{instances[reference]}/{port}" for reference in order for port in port_nets
                  if (reference, port) not in joined]
    if unstitched:
        fail(f"{len(unstitched)} block port nets not stitched to a top net, the first: {' '.join(unstitched[:5])}")
    stitched_nodes = {}
    for top_name, parts in joins.items():
        for reference, inner, joint, offset in parts:
            stitched_nodes[(reference, inner.name)] = (top_name, offset, joint)

    # names inside one block instance
    def renamer(reference):
        path = instances[reference]
        cache = {}

        def name(token):
            if REFERENCE.match(token):
                return f"*{base[reference] + int(token[1:])}"
            return f"{path}/{escape_divider(token)}"

        def node(token):
            if token in cache:
                return cache[token]
            owner, index = split_node(token)
            if index is None:
                inner = port_nets.get(plain(token))
                if inner is None:
                    raise SpefError(f"block node {token} is neither a port nor a pin or net node")
                result = stitched_nodes[(reference, inner.name)][2]
            elif owner in instance_references:
                result = f"{name(owner)}:{index}"
            elif owner in net_references and index.isdigit():
                if (reference, owner) in stitched_nodes:
                    top_name, offset, _ = stitched_nodes[(reference, owner)]
                    result = f"{top_name}:{offset + int(index)}"
                else:
                    result = f"{name(owner)}:{index}"
            else:
                raise SpefError(f"block node {token} is neither a pin nor a net node")
            cache[token] = result
            return result

        return name, node

    renamers = {reference: renamer(reference) for reference in order}

    def write_net(out, name, total, conn, caps, resistors):
        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for fields in conn:
            out.write(" ".join(fields) + "\n")
        out.write("*CAP\n")
        for index, (nodes, _, text) in enumerate(caps, 1):
            out.write(f"{index} {' '.join(nodes)} {text}\n")
        out.write("*RES\n")
        for index, (nodes, _, text) in enumerate(resistors, 1):
            out.write(f"{index} {' '.join(nodes)} {text}\n")
        out.write("*END\n\n")

    # a stitched net, and its capacitance as the reader sums it with couplings grounded on the net's own nodes
    def stitch(net):
        conn = [fields for fields in net.conn]
        caps = list(net.caps)
        resistors = list(net.resistors)
        block_pins = set()
        for reference, inner, _, _ in joins[net.name]:
            _, node = renamers[reference]
            for fields in inner.conn:
                if fields[0] == "*I":
                    conn.append(["*I", node(fields[1])] + fields[2:])
                    block_pins.add(conn[-1][1])
            for nodes, value, text in inner.caps:
                nodes = [node(token) for token in nodes]
                pins = [token for token in nodes if token in block_pins]

                # the reader grounds a coupling only on nodes whose net is the one it reads, and a pin inside
                # the block belongs to the block's net, so such couplings are written grounded on that pin
                if len(nodes) == 2 and pins:
                    caps += [([token], value, text) for token in pins]
                else:
                    caps.append((nodes, value, text))
            resistors += [([node(token) for token in nodes], value, text) for nodes, value, text in inner.resistors]
        own_pins = {fields[1] for fields in conn}
        capacitance = 0.0
        for nodes, value, _ in caps:
            if value <= 0:
                continue
            for token in nodes:
                owner, index = split_node(token)
                if len(nodes) == 1 or token in own_pins or (owner == net.name and index is not None and index.isdigit()):
                    capacitance += value
        total = net.total + sum(inner.total for _, inner, _, _ in joins[net.name])
        return conn, caps, resistors, total, capacitance

    temporary = arguments.output + ".partial"
    stitched = []
    try:
        with open(temporary, "w") as out:
            # header, names and ports of the top, then the block's names under each instance
            for _, _, line in top_header:
                out.write(line + "\n")
            out.write("\n*NAME_MAP\n")
            for reference, text in top_names.items():
                out.write(f"{reference} {text}\n")
            for reference in order:
                name, _ = renamers[reference]
                for block_reference, text in block_names.items():
                    out.write(f"{name(block_reference)} {instances[reference]}/{escape_divider(text)}\n")
            out.write("\n*PORTS\n")
            for port, direction in top_ports:
                out.write(f"{port} {direction}\n")
            out.write("\n")

            # top nets as they are, but stitched where a block pin is on one
            remaining = iter(top_nets)
            copying = False
            with open(arguments.top) as handle:
                for line in handle:
                    if line.startswith("*D_NET"):
                        net = next(remaining)
                        copying = net.name not in joins
                        if not copying:
                            conn, caps, resistors, total, capacitance = stitch(net)
                            write_net(out, net.name, total, conn, caps, resistors)
                            stitched.append((top_names.get(net.name, net.name), len(joins[net.name]), capacitance))
                    if copying:
                        out.write(line)
                        if line.startswith("*END"):
                            copying = False
                            out.write("\n")

            # the block's other nets, once for each instance
            for reference in order:
                name, node = renamers[reference]
                for net in block_nets:
                    if net.ports:
                        continue
                    write_net(out, name(net.name), net.total,
                              [[fields[0], node(fields[1])] + fields[2:] for fields in net.conn],
                              [([node(token) for token in nodes], value, text) for nodes, value, text in net.caps],
                              [([node(token) for token in nodes], value, text) for nodes, value, text in net.resistors])
    except SpefError as error:
        os.remove(temporary)
        fail(str(error))
    os.replace(temporary, arguments.output)

    # stitched nets in farads for the reader's check, then the figures
    unit = top_values.get("*C_UNIT", [])
    farads = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}
    if len(unit) != 2 or not NUMBER.match(unit[0]) or unit[1].upper() not in farads:
        fail(f"unknown *C_UNIT {' '.join(unit)}")
    scale = float(unit[0]) * farads[unit[1].upper()]
    with open(arguments.nets, "w") as out:
        for top_name, count, capacitance in stitched:
            out.write(f"{top_name} {count} {capacitance * scale:.6e}\n")
    figures = {
        "stitched_instances": len(order),
        "stitched_nets": len(stitched),
        "stitched_block_ports": sum(count for _, count, _ in stitched),
        "unused_block_ports": len(unused_ports),
    }
    with open(arguments.figures, "w") as out:
        for name, value in figures.items():
            out.write(f"{name} {value}\n")
            print(f"FIGURE {name} {value}")
    if unused_ports:
        print(f"note: block ports with no net inside the block, so nothing to join: {' '.join(sorted(unused_ports)[:8])}")


if __name__ == "__main__":
    main()
