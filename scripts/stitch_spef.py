#!/usr/bin/env python3
"""Joins the top's and the partition's parasitics on the nets that cross a partition's ports.

sta keeps one parasitic network for each top-level net. Read with -path, a partition's port
nets land on the same top nets as the top's own wires to the partition pins, so one of the
two halves is lost. This writes those nets once more, each as one network with both halves
joined at the partition pin, to be read after the partition and top SPEFs.

usage: stitch_spef.py [--unwired PORT ...] TOP_SPEF PARTITION_SPEF OUT_SPEF COPY [COPY ...]

A port that drives no wire inside the partition (--unwired) keeps the top's half alone.
"""

import re
import sys


def fail(message):
    print(f"FAIL {message}")
    print("spef stitch: 0 passed, 1 failed")
    sys.exit(1)


def read_spef(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"SPEF not read: {error}")
    header, names, ports, nets = [], {}, set(), []
    section = "header"
    net = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*NAME_MAP":
            section = "names"
        elif key == "*PORTS":
            section = "ports"
        elif key == "*D_NET":
            section = "net"
            net = {"name": words[1], "cap": float(words[2]), "conn": [], "cap_lines": [], "res_lines": []}
            nets.append(net)
        elif section == "net" and key in ("*CONN", "*CAP", "*RES"):
            net["part"] = key
        elif section == "net" and key == "*END":
            net = None
            section = "between"
        elif section == "net" and net is not None:
            part = {"*CONN": "conn", "*CAP": "cap_lines", "*RES": "res_lines"}.get(net.get("part"))
            if part is None:
                fail(f"{path}: line outside a section of {net['name']}: {line}")
            net[part].append(words)
        elif section == "header":
            header.append(line)
        elif section == "names":
            if len(words) != 2 or not key.startswith("*"):
                fail(f"{path}: unparsed name map line: {line}")
            names[key] = words[1]
        elif section == "ports":
            ports.add(key)
        elif section == "between":
            fail(f"{path}: line outside a net: {line}")
    if not nets:
        fail(f"{path}: no D_NET")
    return header, names, ports, nets


def full(token, names):
    """A SPEF token with its mapped prefix spelled out."""
    if token.startswith("*"):
        stem, colon, rest = token.partition(":")
        if stem not in names:
            fail(f"name {stem} is not in the name map")
        return names[stem] + colon + rest
    return token


def main():
    arguments = sys.argv[1:]
    unwired = set()
    while arguments[:1] == ["--unwired"] and len(arguments) > 1:
        unwired.add(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 4:
        fail("usage: stitch_spef.py [--unwired PORT ...] TOP_SPEF PARTITION_SPEF OUT_SPEF COPY [COPY ...]")
    top_path, partition_path, out_path = arguments[:3]
    copies = arguments[3:]
    header, top_names, _, top_nets = read_spef(top_path)
    _, part_names, part_ports, part_nets = read_spef(partition_path)

    # PARTITION PORT NETS
    port_net = {}
    for net in part_nets:
        for words in net["conn"]:
            if words[0] == "*P":
                port_net[words[1]] = net
    missing = sorted(port for port in part_ports if port not in port_net and port not in unwired)
    if missing:
        fail(f"{partition_path}: no net for ports {', '.join(missing[:5])}")

    copy_ids = {token: name for token, name in top_names.items() if name in copies}
    if sorted(copy_ids.values()) != sorted(copies):
        fail(f"{top_path}: copies not in the name map: {sorted(set(copies) - set(copy_ids.values()))}")

    stitched = []
    for net in top_nets:
        crossings = []
        for words in net["conn"]:
            if words[0] == "*I":
                stem, _, pin = words[1].partition(":")
                if stem in copy_ids:
                    crossings.append((copy_ids[stem], pin, words[1]))
        if not crossings:
            continue
        name = full(net["name"], top_names)
        crossing_tokens = {token for _, _, token in crossings}
        conn = [[words[0], full(words[1], top_names)] + words[2:]
                for words in net["conn"] if words[1] not in crossing_tokens]
        caps, resistors = [], []
        count = [0]

        def new_node():
            count[0] += 1
            return f"{name}:{1000000 + count[0]}"

        # NODES
        # Each net's own nodes get names on the stitched net; the partition pin becomes an
        # internal node that joins the two halves.
        top_pins = {words[1] for words in net["conn"]}
        junctions = {token: new_node() for token in crossing_tokens}
        top_map = {token: junctions.get(token) or full(token, top_names) for token in top_pins}

        def node_in(token, spef_net, mapping):
            if token in mapping:
                return mapping[token]
            if token.startswith(spef_net["name"] + ":"):
                mapping[token] = new_node()
                return mapping[token]
            return None

        def add_elements(spef_net, mapping, where):
            for words in spef_net["cap_lines"]:
                node = node_in(words[1], spef_net, mapping)
                if node is None and len(words) == 4:
                    # A coupling capacitor is grounded at the end that lies on this net.
                    node = node_in(words[2], spef_net, mapping)
                if node is None:
                    fail(f"{where}: capacitor on no node of the net: {' '.join(words)}")
                caps.append([node, words[-1]])
            for words in spef_net["res_lines"]:
                ends = [node_in(words[1], spef_net, mapping), node_in(words[2], spef_net, mapping)]
                if None in ends:
                    fail(f"{where}: resistor to a node off the net: {' '.join(words)}")
                resistors.append(ends + [words[3]])

        add_elements(net, top_map, name)
        total = net["cap"]

        for copy, pin, token in crossings:
            if pin in unwired and pin not in port_net:
                continue
            if pin not in port_net:
                fail(f"{copy}/{pin}: the partition SPEF has no net for this port")
            inner = port_net[pin]
            mapping = {pin: junctions[token]}
            for words in inner["conn"]:
                if words[0] == "*I":
                    mapping[words[1]] = f"{copy}/{full(words[1], part_names)}"
                    conn.append(["*I", mapping[words[1]]] + words[2:])
            add_elements(inner, mapping, f"{copy}/{pin}")
            total += inner["cap"]
        stitched.append((name, total, conn, caps, resistors))

    if not stitched:
        fail(f"{top_path}: no net reaches a partition pin")
    with open(out_path, "w") as stream:
        stream.write("\n".join(header) + "\n\n")
        for name, total, conn, caps, resistors in stitched:
            stream.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for words in conn:
                stream.write(" ".join(words) + "\n")
            stream.write("*CAP\n")
            for index, (node, value) in enumerate(caps, 1):
                stream.write(f"{index} {node} {value}\n")
            stream.write("*RES\n")
            for index, (first, second, value) in enumerate(resistors, 1):
                stream.write(f"{index} {first} {second} {value}\n")
            stream.write("*END\n\n")
    print(f"PASS {len(stitched)} nets stitched across {len(copies)} copies")
    print("spef stitch: 1 passed, 0 failed")


if __name__ == "__main__":
    main()
